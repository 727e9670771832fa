# Spine smoke test

include tools/tools.mk

SPINE_SMOKE_FILES := tests/unit/spine_smoke/files.f
SPINE_SMOKE_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SPINE_SMOKE_ARGS ?=

# The clock gates are kit cells, so the kit's cell models are read at run time
.PHONY: spine_smoke
spine_smoke:
	@test -f "$(SPINE_SMOKE_CELLS)" || { echo "spine_smoke: no kit cell models at '$(SPINE_SMOKE_CELLS)'"; exit 1; }
	$(SIM) sim -f $(SPINE_SMOKE_FILES) $(SPINE_SMOKE_CELLS) --top spine_smoke_tb --seed 1 $(SPINE_SMOKE_ARGS)
