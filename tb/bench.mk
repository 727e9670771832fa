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
BENCH_RUNS := workload bist core_reset apb_reset operations credits rx_errors backpressure apb_regs

comma := ,
space := $(subst x, ,x)

# The bist run gives one staging bank of every bank number and table 1 a stuck cell that heals
# after the first pass: SRAMs 0, 4, 9, 13, 18, 22, 27, 31 and 33
BENCH_STUCK_BANKS := u_slice0.u_stage.gen_bank[0] u_slice1.u_stage.gen_bank[1] u_slice2.u_stage.gen_bank[2] \
                     u_slice3.u_stage.gen_bank[3] u_slice0.u_stage.gen_bank[4] u_slice1.u_stage.gen_bank[5] \
                     u_slice2.u_stage.gen_bank[6] u_slice3.u_stage.gen_bank[7]
BENCH_STUCK := $(patsubst %,a2a_tb.dut.%.u_bank.u_sram.u_macro,$(BENCH_STUCK_BANKS)) \
               a2a_tb.dut.u_spine.u_table_store.g_table[1].u_collar.u_sram.u_macro
BENCH_BIST_ARGS := +sram_stuck=$(subst $(space),$(comma),$(strip $(BENCH_STUCK))) +sram_stuck_reads=5 \
                   +expect_fail=0,4,9,13,18,22,27,31,33 +second_pass_clean

# Extra plusargs of a run
bench_args = $$(if [ $(1) = bist ]; then echo '$(BENCH_BIST_ARGS)'; fi)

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
bench-build: bench-filelist
	@echo "bench: building in $(BENCH_DIR)/verilator"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS) --top-module a2a_tb \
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

# Runs with traffic corrupted on purpose, each of which must fail with its own message
BENCH_NEGATIVE := gather:transmit.peer.*data lane_rule:MAC.started.a.chunk receive:host.write.address.*data

.PHONY: bench-negative

bench-negative: bench-build
	@mkdir -p $(BENCH_DIR)/negative
	@failed=""; \
	for case in $(BENCH_NEGATIVE); do \
	  name=$${case%%:*}; pattern=$${case#*:}; \
	  log=$(BENCH_DIR)/negative/$$name.log; \
	  $(BENCH_DIR)/verilator/a2a_tb +test=workload +corrupt=$$name +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if grep -q '^BENCH FAIL' $$log && grep -q -E "^ERROR.*$$pattern" $$log; then \
	    echo "bench-negative: corrupt $$name caught"; \
	  else \
	    echo "bench-negative: corrupt $$name NOT caught ($$log)"; failed="$$failed $$name"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-negative: missed:$$failed"; exit 1; fi; \
	echo "bench-negative: every corruption caught"
