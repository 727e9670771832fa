# Slice smoke test

SLICE_SMOKE_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
SLICE_SMOKE_ROOT := $(abspath $(SLICE_SMOKE_DIR)/../../..)

include $(SLICE_SMOKE_ROOT)/tools/tools.mk

SLICE_SMOKE_SEED ?= 1
SLICE_SMOKE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: slice_smoke
slice_smoke:
	@test -f $(SLICE_SMOKE_CELLS) || { echo "slice_smoke: missing clock gate cell model $(SLICE_SMOKE_CELLS)"; exit 1; }
	@echo "slice_smoke: compiling and running the slice smoke test"
	cd $(SLICE_SMOKE_ROOT) && $(SIM) sim -f tests/unit/slice_smoke/files.f -v $(SLICE_SMOKE_CELLS) \
	  --top slice_smoke_tb --seed $(SLICE_SMOKE_SEED)
