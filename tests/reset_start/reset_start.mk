# Core reset from every start value of its path registers

include tools/tools.mk

RESET_START_DIR ?= build/sims/reset_start
RESET_START_SEED ?= 1
RESET_START_RTL_DIR ?= rtl
RESET_START_TOP_NETLIST ?= build/pnr/a2a_top/5_final.v
RESET_START_SLICE_NETLIST ?= build/pnr/a2a_slice/5_final.v
RESET_START_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_START_SEQ_CELLS := $(RESET_START_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_START_CELLS := $(addprefix $(RESET_START_CELL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v) \
  $(RESET_START_SEQ_CELLS)
RESET_START_SRAM := tb/models/fakeram_256x64.sv
RESET_START_TB := tests/reset_start/reset_start_tb.sv
RESET_START_RTL = $(RESET_START_RTL_DIR)/a2a_pkg.sv $(sort $(wildcard $(RESET_START_RTL_DIR)/lib/*.sv)) \
  $(sort $(wildcard $(RESET_START_RTL_DIR)/slice/*.sv)) $(sort $(wildcard $(RESET_START_RTL_DIR)/spine/*.sv)) \
  $(RESET_START_RTL_DIR)/a2a_top.sv

.PHONY: reset-start reset-start-netlist

reset-start reset-start-netlist: SIM_THREADS := 2

# Simulate, show the bench's lines as they come, and judge the log: $(call reset_start_run,NAME,FOLDER,PLUSARGS,CELLS)
reset_start_run = \
  log=$(2)/sim.log; \
  echo "$(1): simulating, log in $$log"; \
  { $(call sim_run,$(2)/files.f,reset_start_tb,$(RESET_START_SEED),$(3),$(4)) 2>&1; echo $$? > $(2)/status; } \
    | tee $$log | grep --line-buffered '^reset-start: '; \
  status=$$(cat $(2)/status); \
  if [ "$$status" = 0 ] && grep -q '^reset-start: PASS' $$log; then \
    echo "$(1): PASS in $$(( $$(date +%s) - start )) s"; \
  else \
    grep -v '^reset-start: ' $$log | grep -m 10 -i 'error\|assert'; \
    echo "$(1): FAIL (exit $$status, $$log)"; exit 1; \
  fi

# Run on the RTL
reset-start:
	@start=$$(date +%s); folder=$(RESET_START_DIR)/rtl; mkdir -p $$folder; \
	test -f "$(RESET_START_SEQ_CELLS)" || { echo "reset-start: FAIL, no kit cell models at $(RESET_START_SEQ_CELLS)"; exit 1; }; \
	printf '%s\n' +incdir+tests/reset_start $(RESET_START_RTL) $(RESET_START_SRAM) $(RESET_START_TB) > $$folder/files.f; \
	echo "reset-start: RTL from $(RESET_START_RTL_DIR)"; \
	$(call reset_start_run,reset-start,$$folder,,$(RESET_START_SEQ_CELLS))

# Run on gate netlists, the final layout's unless RESET_START_TOP_NETLIST and RESET_START_SLICE_NETLIST name others
reset-start-netlist:
	@start=$$(date +%s); folder=$(RESET_START_DIR)/netlist; mkdir -p $$folder; \
	for model in $(RESET_START_CELLS); do \
	  test -f $$model || { echo "reset-start-netlist: FAIL, no kit cell model $$model"; exit 1; }; \
	done; \
	python3 tests/reset_start/reset_start_prep.py --out $$folder --top-netlist $(RESET_START_TOP_NETLIST) \
	  --slice-netlist $(RESET_START_SLICE_NETLIST) --cell-model $(RESET_START_SEQ_CELLS) \
	  || { echo "reset-start-netlist: FAIL, the netlists could not be prepared"; exit 1; }; \
	{ printf '%s\n' +define+RESET_START_NETLIST +incdir+$$folder $(RESET_START_SRAM); cat $$folder/netlists.f; \
	  echo $(RESET_START_TB); } > $$folder/files.f; \
	$(call reset_start_run,reset-start-netlist,$$folder,+nospecify,$(RESET_START_CELLS))
