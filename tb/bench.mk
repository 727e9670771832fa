# Top-level testbench runs

include tools/tools.mk

BENCH_DIR := build/bench
BENCH_JOBS ?= 3
BENCH_PERIOD_NS ?= 0.941

# Sources in compile order
BENCH_RTL := rtl/a2a_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
             $(sort $(wildcard rtl/spine/*.sv)) rtl/a2a_top.sv tb/models/fakeram_256x64.sv
BENCH_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_TB := model/a2a_ref_pkg.sv tb/a2a_tb_pkg.sv tb/a2a_apb_master.sv tb/a2a_dma_model.sv \
            tb/a2a_mac_model.sv tb/a2a_port_checker.sv tb/a2a_tb.sv

# Runs and their plusargs as design.json gives them to the sign-off bench, so that both run the same
BENCH_PLUSARGS_OF = python3 -c 'import json, sys; \
  runs = json.load(open("design.json"))["bench"]["plusargs"]; \
  [print(" ".join(entry.split()[1:])) for entry in runs if entry.split()[0] == "+test=" + sys.argv[1]]'
BENCH_RUNS := $(shell python3 -c 'import json; \
  print(" ".join(entry.split()[0].removeprefix("+test=") for entry in json.load(open("design.json"))["bench"]["plusargs"]))')

# Extra plusargs of a run
bench_args = $$($(BENCH_PLUSARGS_OF) $(1))

.PHONY: bench bench-sim bench-build bench-filelist bench-plusargs

# Print the plusargs of every run, one line each
bench-plusargs:
	@for run in $(BENCH_RUNS); do echo "+test=$$run $(call bench_args,$$run)" | sed 's/ *$$//'; done

# Rewrite the file list only when its content changes
bench-filelist:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/files.f.new
	@cmp -s $(BENCH_DIR)/files.f.new $(BENCH_DIR)/files.f || mv $(BENCH_DIR)/files.f.new $(BENCH_DIR)/files.f
	@rm -f $(BENCH_DIR)/files.f.new

# Build the bench as the sign-off does, with the clock gate cell model
# Force 1 ps precision, since the cell model's 10 ps timescale rounds the 0.941 ns clock to 0.94 ns.
bench-build: bench-filelist
	@echo "bench: building in $(BENCH_DIR)/verilator"
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top-module a2a_tb \
	  -Mdir $(BENCH_DIR)/verilator -o a2a_tb -f $(BENCH_DIR)/files.f -v $(BENCH_CELLS) \
	  > $(BENCH_DIR)/build.log 2>&1 || { tail -30 $(BENCH_DIR)/build.log; exit 1; }

# Run every bench run and fail at the end if any failed
bench: bench-build
	@mkdir -p $(BENCH_DIR)/logs
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/logs/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/verilator/a2a_tb +test=$$run $(call bench_args,$$run) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    printf 'bench: %-13s pass  %6d ms  %s\n' $$run $$milliseconds "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    printf 'bench: %-13s FAIL  %6d ms  (%s)\n' $$run $$milliseconds $$log; \
	    grep -m 5 -E '^ERROR|BENCH FAIL|%Error' $$log | sed 's/^/         /'; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench: failed runs:$$failed"; exit 1; fi; \
	echo "bench: all runs pass"

# The same runs in the project simulator
bench-sim: bench-filelist
	@mkdir -p $(BENCH_DIR)/sim
	@failed=""; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_DIR)/sim/$$run.log; \
	  $(call sim_run,$(BENCH_DIR)/files.f,a2a_tb,1,+test=$$run $(call bench_args,$$run) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_CELLS)) \
	    > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench-sim: $$run pass $$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    echo "bench-sim: $$run FAIL ($$log)"; \
	    grep -m 5 -E '^ERROR|BENCH FAIL|rror' $$log | sed 's/^/         /'; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-sim: failed runs:$$failed"; exit 1; fi; \
	echo "bench-sim: all runs pass"

# Runs with traffic corrupted or an expectation flipped on purpose, each of which must fail with its own
# message: case, run and the pattern of the message
BENCH_NEGATIVE := gather:workload:transmit.peer.*data lane_rule:workload:MAC.started.a.chunk \
                  receive:workload:host.write.address.*data lane_hold:rx_errors:took.beat.*before.the.TLAST \
                  lane_order:rx_errors:ended.a.chunk.for.slice pick:backpressure:picked.peer.*while.peer.*waited \
                  slice_ready:workload:net_rx_slice_ready.*was.0.after.lane \
                  bank_overflow:credits:ERR_2.reads bist_done:bist:after.the.core.reset.that.ends.BIST \
                  bist_clear:bist:traffic.offered:.BIST_FAIL0.77bbddee,.expected.ffffffff \
                  rate:workload:above.the.limit.of.1333 bank_reset:core_reset:ERR_0.reads.00020000,.expected.00030010

.PHONY: bench-negative

bench-negative: bench-build
	@mkdir -p $(BENCH_DIR)/negative
	@failed=""; \
	for case in $(BENCH_NEGATIVE); do \
	  name=$${case%%:*}; rest=$${case#*:}; run=$${rest%%:*}; pattern=$${rest#*:}; \
	  log=$(BENCH_DIR)/negative/$$name.log; \
	  $(BENCH_DIR)/verilator/a2a_tb +test=$$run $(call bench_args,$$run) +corrupt=$$name +period_ns=$(BENCH_PERIOD_NS) \
	    > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && grep -q -E "^ERROR.*$$pattern" $$log; then \
	    echo "bench-negative: corrupt $$name in run $$run caught"; \
	  else \
	    echo "bench-negative: corrupt $$name in run $$run NOT caught ($$log)"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-negative: missed:$$failed"; exit 1; fi; \
	echo "bench-negative: every corruption caught"

# Mutant runs of both levels, one level at a time, each emptying its own folder. At -j 4 the last runs
# into build/signoff_mut took 11 to 12 minutes for the top and 3.5 to 4 for the slice.
MUTANT_DIR ?= build/signoff_mut
MUTANT_LEVELS := a2a_slice a2a_top

.PHONY: bench-mutants $(addprefix bench-mutants-,$(MUTANT_LEVELS))

bench-mutants:
	@failed=""; \
	for level in $(MUTANT_LEVELS); do $(MAKE) --no-print-directory bench-mutants-$$level || failed="$$failed $$level"; done; \
	if [ -n "$$failed" ]; then echo "bench-mutants: failed:$$failed"; exit 1; fi

$(addprefix bench-mutants-,$(MUTANT_LEVELS)): bench-mutants-%:
	@echo "bench-mutants: $* in $(MUTANT_DIR)/$*"
	@$(SIGNOFF) run signoff/$*.toml --only mutants -j $(THREADS) --out $(MUTANT_DIR)/$*
