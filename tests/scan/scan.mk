# Scan shift, reset and BIST cycle checks

include tools/tools.mk

SCAN_DIR ?= build/sims/scan
SCAN_SEED ?= 1
SCAN_PNR ?= build/pnr
SCAN_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELLS := $(addprefix $(SCAN_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
SCAN_SRAM := tb/models/fakeram_256x64.sv

# Broken copies for the negative runs: a chain cut before an element (port, index from scan in),
# the scan inputs of two chains of equal length exchanged at one index, and one element's scan
# enable held low, so that it takes its D input in shift as the shift constraints assume it never does
SCAN_BREAKS_slice ?= cut:5:400 cross:1:2:300 capture:7:500
SCAN_BREAKS_top ?= cut:48:200 cross:49:50:600 capture:52:700

SCAN_SLICE_FILES = --slice-netlist $(SCAN_PNR)/a2a_slice/5_final.v --slice-chains $(SCAN_PNR)/a2a_slice/chains.txt
SCAN_PREP_slice = $(SCAN_SLICE_FILES) --ports 12
SCAN_PREP_top = $(SCAN_SLICE_FILES) --top-netlist $(SCAN_PNR)/a2a_top/5_final.v \
  --top-chains $(SCAN_PNR)/a2a_top/chains.txt --ports 56
SCAN_DEFINE_slice := +define+SCAN_PORTS=12
SCAN_DEFINE_top := +define+SCAN_PORTS=56 +define+SCAN_TOP

.PHONY: scan-shift scan-shift-slice scan-shift-top scan-shift-negative scan-shift-negative-slice scan-shift-negative-top

scan-shift: scan-shift-slice scan-shift-top
scan-shift-negative: scan-shift-negative-slice scan-shift-negative-top

# Copy the routed netlist, list the chains and run the shift testbench: $(call scan_run,LEVEL,FOLDER,CHANGE)
scan_run = \
  mkdir -p $(2) && \
  python3 tests/scan/scan_prep.py --out $(2) $(SCAN_PREP_$(1)) $(if $(3),--mutate $(3)) && \
  { printf '%s\n' $(SCAN_DEFINE_$(1)) $(SCAN_SRAM); cat $(2)/netlists.f; echo tests/scan/scan_shift_tb.sv; } > $(2)/files.f && \
  echo "scan: simulating $(1) in $(2), log in $(2)/sim.log" && \
  $(call sim_run,$(2)/files.f,scan_shift_tb,$(SCAN_SEED),+nospecify +chains=$(2)/chains.mem,$(SCAN_CELLS)) > $(2)/sim.log 2>&1

scan-shift-slice scan-shift-top: SIM_THREADS := 2
scan-shift-slice scan-shift-top: scan-shift-%:
	@start=$$(date +%s); \
	if $(call scan_run,$*,$(SCAN_DIR)/$*) && grep -q '^scan: PASS' $(SCAN_DIR)/$*/sim.log; then \
	  grep -E '^scan: (port|PASS)' $(SCAN_DIR)/$*/sim.log; \
	  echo "scan-shift-$*: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -E '^scan: |rror' $(SCAN_DIR)/$*/sim.log | grep -v ' pass,' | head -40; \
	  echo "scan-shift-$*: FAIL in $$(( $$(date +%s) - start )) s ($(SCAN_DIR)/$*/sim.log)"; exit 1; \
	fi

# The same run on broken copies, each of which must fail on the broken chains alone
scan-shift-negative-slice scan-shift-negative-top: SIM_THREADS := 2
scan-shift-negative-slice scan-shift-negative-top: scan-shift-negative-%:
	@missed=""; \
	for change in $(SCAN_BREAKS_$*); do \
	  start=$$(date +%s); kind=$${change%%:*}; folder=$(SCAN_DIR)/$*_$$kind; \
	  expected=$$(echo $$change | cut -d: -f2- | tr ':' '\n' | head -n $$([ $$kind = cross ] && echo 2 || echo 1) | sort -n | tr '\n' ' '); \
	  $(call scan_run,$*,$$folder,$$change); \
	  found=$$(sed -n 's/^scan: port \([0-9]*\) FAIL.*/\1/p' $$folder/sim.log | sort -n | tr '\n' ' '); \
	  if grep -q '^scan: FAIL, ' $$folder/sim.log && [ "$$found" = "$$expected" ]; then \
	    grep '^scan: port .* FAIL' $$folder/sim.log; \
	    echo "scan-shift-negative-$*: $$change caught on ports $$found in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep -E '^scan: (FAIL|PASS|port .* FAIL)|rror' $$folder/sim.log | head -20; \
	    echo "scan-shift-negative-$*: $$change NOT caught as expected: ports failing '$$found', expected '$$expected' ($$folder/sim.log)"; \
	    missed="$$missed $$change"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "scan-shift-negative-$*: FAIL, missed:$$missed"; exit 1; fi; \
	echo "scan-shift-negative-$*: PASS, every broken copy failed"

# Reset release in four states: no control output of the top is unknown at any edge after it
RESET_X_DIR ?= $(SCAN_DIR)/reset_x
RESET_X_RTL := rtl/a2a_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/spine/*.sv)) rtl/a2a_top.sv $(SCAN_SRAM) tests/scan/reset_x_tb.sv
RESET_X_CELLS := $(SCAN_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_X_FLOATS ?= core apb

.PHONY: reset-x reset-x-negative

reset-x reset-x-negative: SIM_THREADS := 2

# Run the reset testbench: $(call reset_x_run,LOG,PLUSARGS)
reset_x_run = \
  mkdir -p $(RESET_X_DIR) && printf '%s\n' $(RESET_X_RTL) > $(RESET_X_DIR)/files.f && \
  $(call sim_run,$(RESET_X_DIR)/files.f,reset_x_tb,$(SCAN_SEED),$(2),$(RESET_X_CELLS)) > $(1) 2>&1

reset-x:
	@start=$$(date +%s); log=$(RESET_X_DIR)/reset_x.log; \
	echo "reset-x: simulating the top RTL through its resets, log in $$log"; \
	$(call reset_x_run,$$log,); status=$$?; \
	grep '^reset-x: ' $$log; \
	if [ $$status -eq 0 ] && grep -q '^reset-x: PASS' $$log; then \
	  echo "reset-x: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -m 10 -i 'error' $$log; echo "reset-x: FAIL (exit $$status, $$log)"; exit 1; \
	fi

# Each reset left undriven in turn, which the check must catch with an unknown valid, ready or PSLVERR,
# or with a read that gets no answer, beyond what the normal run shows
reset-x-negative:
	@missed=""; \
	for reset in $(RESET_X_FLOATS); do \
	  log=$(RESET_X_DIR)/float_$$reset.log; \
	  echo "reset-x-negative: $${reset}_rst_n left undriven, log in $$log"; \
	  $(call reset_x_run,$$log,+float_reset=$$reset); status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^reset-x: FAIL' $$log \
	     && grep -q -E '^reset-x: (unknown [a-z_]*(valid|ready|apb_pslverr) |ERROR read )' $$log; then \
	    { grep '^reset-x: unknown ' $$log; grep '^reset-x: ERROR read ' $$log; } | head -4; \
	    echo "reset-x-negative: undriven $${reset}_rst_n caught"; \
	  else \
	    echo "reset-x-negative: undriven $${reset}_rst_n NOT caught (exit $$status, $$log)"; missed="$$missed $$reset"; \
	  fi; \
	done; \
	if [ -n "$$missed" ]; then echo "reset-x-negative: FAIL, missed:$$missed"; exit 1; fi; \
	echo "reset-x-negative: PASS"

# BIST length from the bench's bist run, in its own folder
ifndef BENCH_TB
include tb/bench.mk
endif

BIST_CYCLES_DIR ?= build/sims/bist_cycles
BIST_CYCLES_LIMIT ?= 5000
BIST_CYCLES_NEGATIVE_LIMIT ?= 2000
BIST_CYCLES_LOG := $(BIST_CYCLES_DIR)/bist.log

.PHONY: bist-cycles bist-cycles-negative

# Run the bist entry of the bench; a failed run keeps its log under another name
$(BIST_CYCLES_LOG): SIM_THREADS := 2
$(BIST_CYCLES_LOG): $(BENCH_RTL) $(BENCH_TB) design.json
	@mkdir -p $(BIST_CYCLES_DIR)
	@printf '%s\n' $(BENCH_RTL) $(BENCH_TB) > $(BIST_CYCLES_DIR)/files.f
	@echo "bist-cycles: running the bench's bist run, log in $@"
	@start=$$(date +%s); \
	$(call sim_run,$(BIST_CYCLES_DIR)/files.f,a2a_tb,1,+test=bist $(call bench_args,bist) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_CELLS)) \
	  > $@.run 2>&1; status=$$?; \
	last=$$(grep -v '^- ' $@.run | grep -v '^$$' | tail -1); \
	echo "bist-cycles: run took $$(( $$(date +%s) - start )) s, exit $$status, last line '$$last'"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  mv $@.run $(BIST_CYCLES_DIR)/bist_failed.log; grep -m 5 -E '^ERROR|BENCH FAIL|rror' $(BIST_CYCLES_DIR)/bist_failed.log; \
	  echo "bist-cycles: FAIL, the bist run did not pass ($(BIST_CYCLES_DIR)/bist_failed.log)"; exit 1; \
	fi; \
	mv $@.run $@

# Read the figure and hold it under the limit
bist-cycles: $(BIST_CYCLES_LOG)
	@figures=$$(grep -c '^FIGURE bist_cycles ' $<); \
	cycles=$$(sed -n 's/^FIGURE bist_cycles \([0-9][0-9]*\)$$/\1/p' $<); \
	if [ "$$figures" != 1 ] || [ -z "$$cycles" ]; then \
	  echo "bist-cycles: FAIL, expected one 'FIGURE bist_cycles N' line in $<, found $$figures"; exit 1; \
	elif [ $$cycles -ge $(BIST_CYCLES_LIMIT) ]; then \
	  echo "bist-cycles: FAIL, BIST took $$cycles cycles, limit $(BIST_CYCLES_LIMIT)"; exit 1; \
	else \
	  echo "bist-cycles: PASS, BIST took $$cycles cycles, under $(BIST_CYCLES_LIMIT)"; \
	fi

# The same figure against a lower limit, which must fail
bist-cycles-negative: $(BIST_CYCLES_LOG)
	@if $(MAKE) --no-print-directory bist-cycles BIST_CYCLES_LIMIT=$(BIST_CYCLES_NEGATIVE_LIMIT); then \
	  echo "bist-cycles-negative: FAIL, a limit of $(BIST_CYCLES_NEGATIVE_LIMIT) was not refused"; exit 1; \
	fi; \
	echo "bist-cycles-negative: PASS, a limit of $(BIST_CYCLES_NEGATIVE_LIMIT) was refused"
