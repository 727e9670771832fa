# Timed slice runs of the top bench

TIMED_DIR ?= build/timed
TIMED_CORNER ?= SS
TIMED_INSTANCE ?= u_slice2
TIMED_NETLIST ?= build/pnr/a2a_slice/5_final.v
TIMED_SPEF ?= build/pnr/a2a_slice/5_final.spef
TIMED_RUNS ?= workload staging backpressure
# Slice clock gate that gets an inverter on its clock pin, for a mutant run
TIMED_GATE ?=
TIMED_STA ?= sta

TIMED_OUT := $(TIMED_DIR)/$(TIMED_CORNER)$(if $(TIMED_GATE),_gate)
TIMED_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TIMED_CELL_GROUPS := SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
TIMED_CELLS = $(foreach group,$(TIMED_CELL_GROUPS),$(foreach vt,R L SL,$(TIMED_DIR)/cells/$(group)_$(vt).v))

.PHONY: timed timed-sdf timed-cells timed-sources

# Write the slice netlist and its delays at the corner
timed-sdf:
	@mkdir -p $(TIMED_OUT)
	@echo "timed: delays of $(TIMED_NETLIST) at $(TIMED_CORNER) into $(TIMED_OUT)"
	TIMED_CORNER=$(TIMED_CORNER) TIMED_OUT=$(TIMED_OUT) TIMED_NETLIST=$(TIMED_NETLIST) TIMED_SPEF=$(TIMED_SPEF) \
	  TIMED_GATE='$(TIMED_GATE)' $(TIMED_STA) -no_splash -exit tb/timed/sdf.tcl > $(TIMED_OUT)/sdf.log 2>&1 \
	  || { tail -20 $(TIMED_OUT)/sdf.log; exit 1; }
	@grep '^timed:' $(TIMED_OUT)/sdf.log

# Copy the cell models once for each threshold voltage. The primitives stay in the RVT copy only, so that
# copy must come first among the simulator's library files.
timed-cells:
	@mkdir -p $(TIMED_DIR)/cells
	@for group in $(TIMED_CELL_GROUPS); do \
	  cp $(TIMED_CELL_DIR)/asap7sc7p5t_$$group.v $(TIMED_DIR)/cells/$${group}_R.v; \
	  for vt in L SL; do \
	    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' \
	      $(TIMED_CELL_DIR)/asap7sc7p5t_$$group.v > $(TIMED_DIR)/cells/$${group}_$$vt.v; \
	  done; \
	done

# Top with one slice instance routed and timed
timed-sources: bench-filelist
	python3 tb/timed/prepare.py --netlist $(TIMED_OUT)/slice.v --top rtl/a2a_top.sv --instance $(TIMED_INSTANCE) \
	  --input-arrival $$(cat $(TIMED_OUT)/input_arrival.txt) --out $(TIMED_OUT)/src
	@grep -v -x rtl/a2a_top.sv $(BENCH_DIR)/files.f > $(TIMED_OUT)/files.f
	@printf '%s\n' $(TIMED_OUT)/src/a2a_top.sv tb/timed/fakeram_256x64_timed.sv $(TIMED_OUT)/src/a2a_slice_timed.sv \
	  $(TIMED_OUT)/src/slice_routed.v >> $(TIMED_OUT)/files.f

# Run the bench with the timed slice. Timing checks fail in the first cycles while the slice starts from X,
# so only a check after 100 ns (reset ends at cycle 60) fails a run.
timed: timed-sdf timed-cells timed-sources
	@mkdir -p $(TIMED_OUT)/logs
	@failed=""; \
	for run in $(TIMED_RUNS); do \
	  log=$(TIMED_OUT)/logs/$$run.log; \
	  $(call sim_run,$(TIMED_OUT)/files.f,a2a_tb,1,+test=$$run $(call bench_args,$$run) +period_ns=$(BENCH_PERIOD_NS) \
	    +sdf=$(TIMED_OUT)/slice.sdf,$(TIMED_CELLS)) > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | grep -v '^$$' | tail -1); \
	  late=$$(grep -c '$(SIM_TIMING_CHECK_LINE) [0-9]\{6,\}' $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && [ $$late -eq 0 ] && grep -q '^\[timed\].*annotating' $$log; then \
	    echo "timed: $(TIMED_CORNER) $$run pass"; \
	  else \
	    echo "timed: $(TIMED_CORNER) $$run FAIL ($$log, $$late timing checks after reset)"; \
	    grep -m 5 -E '^ERROR|BENCH FAIL|rror|timing check' $$log | sed 's/^/         /'; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "timed: failed runs:$$failed"; exit 1; fi; \
	echo "timed: all runs pass at $(TIMED_CORNER)"
