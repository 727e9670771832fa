# Layout targets

ifndef PNR
include tools/tools.mk
endif

PNR_DIR ?= build/pnr
# Layout runs repeat exactly only at one thread count, so it is fixed here and not taken from THREADS
PNR_THREADS := 8

# The slice's hand-off views, which the top reads
VIEWS_DIR ?= build/views
SLICE_VIEWS = $(foreach process,ss tt ff,$(VIEWS_DIR)/a2a_slice/a2a_slice_$(process).lib)
# Copies without derates on their delay arcs, which the top's layout, sign-off and views read
# under the top's own derates
SLICE_NOMINAL_VIEWS = $(foreach process,ss tt ff,$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_$(process).lib)
SLICE_LEF = $(PNR_DIR)/a2a_slice/a2a_slice.lef
SLICE_GDS = $(PNR_DIR)/a2a_slice/5_final.gds
PNR_LEVELS = a2a_slice a2a_top
PNR_PLATFORM = $(FLOW_HOME)/platforms/asap7
PNR_PICTURE_RESOLUTION_a2a_slice = 0.25
PNR_PICTURE_RESOLUTION_a2a_top = 0.25
# Small copy of each picture for the repository, under 150 KB
PNR_SHRINK ?= convert
PNR_SMALL_PICTURE_SIZE = 600x600

# Inputs of each stage
# Stage stamps hold the hash of these files, the thread count and the tool version, so that a
# stage reruns when their content changes and not when a file is only touched.
PNR_NETLIST_a2a_slice = build/synth/a2a_slice/netlist.v
PNR_NETLIST_a2a_top = build/synth/a2a_top/netlist.v
PNR_SDC_FILES_a2a_slice = $(sort $(wildcard constraints/a2a_slice/*.sdc))
PNR_SDC_FILES_a2a_top = $(sort $(wildcard constraints/a2a_top/*.sdc))
PNR_FLOORPLAN_INPUTS_a2a_slice = $(PNR_NETLIST_a2a_slice) $(PNR_SDC_FILES_a2a_slice) \
  flow/common/setup.tcl flow/common/scan_swap.tcl flow/a2a_slice/settings.tcl flow/a2a_slice/floorplan.tcl $(PNR_HOOKS)
PNR_FLOORPLAN_INPUTS_a2a_top = $(PNR_NETLIST_a2a_top) $(PNR_SDC_FILES_a2a_top) $(SLICE_LEF) \
  flow/common/setup.tcl flow/common/scan_swap.tcl flow/a2a_top/settings.tcl flow/a2a_top/floorplan.tcl $(PNR_HOOKS)
PNR_PLACE_INPUTS_a2a_slice = $(PNR_DIR)/a2a_slice/1_floorplan.sha256 $(PNR_SDC_FILES_a2a_slice) \
  flow/common/setup.tcl flow/common/place.tcl flow/common/scan_stitch.tcl flow/a2a_slice/settings.tcl $(PNR_HOOKS)
PNR_PLACE_INPUTS_a2a_top = $(PNR_DIR)/a2a_top/1_floorplan.sha256 $(PNR_SDC_FILES_a2a_top) $(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_ss.lib \
  flow/common/setup.tcl flow/common/place.tcl flow/common/scan_stitch.tcl flow/a2a_top/settings.tcl $(PNR_HOOKS)

# Environment of the layout scripts
pnr_environment = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=$(1) \
  RESULTS_DIR=$(CURDIR)/$(PNR_DIR)/$(1) THREADS=$(PNR_THREADS) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) \
  NETLIST=$(CURDIR)/$(PNR_NETLIST_$(1)) SDC=$(CURDIR)/constraints/$(1)/layout.sdc \
  $(if $(filter a2a_top,$(1)),BLOCK_LEFS=$(CURDIR)/$(SLICE_LEF))

.PHONY: pnr pnr-stamps pnr-check $(foreach level,$(PNR_LEVELS),pnr-$(level) pnr-$(level)-floorplan pnr-$(level)-place pnr-$(level)-picture)
.PRECIOUS: $(PNR_DIR)/%.sha256 $(PNR_DIR)/%/1_floorplan.odb $(PNR_DIR)/%/2_place.odb

pnr: $(foreach level,$(PNR_LEVELS),pnr-$(level))

$(foreach level,$(PNR_LEVELS),pnr-$(level)): pnr-%: pnr-%-place pnr-%-picture

$(foreach level,$(PNR_LEVELS),pnr-$(level)-floorplan): pnr-%-floorplan: $(PNR_DIR)/%/1_floorplan.odb

$(foreach level,$(PNR_LEVELS),pnr-$(level)-place): pnr-%-place: $(PNR_DIR)/%/2_place.odb

$(foreach level,$(PNR_LEVELS),pnr-$(level)-picture): pnr-%-picture: $(PNR_DIR)/%/2_place.png

# Stamp the inputs of a stage by content
$(PNR_DIR)/%.sha256: pnr-stamps
	@mkdir -p $(@D)
	@{ sha256sum $(PNR_$(call pnr_stage,$*)_INPUTS_$(notdir $(@D))); echo "threads $(PNR_THREADS)"; $(PNR) -version; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "pnr: $* inputs changed"; fi

pnr_stage = $(if $(findstring floorplan,$(1)),FLOORPLAN,$(if $(findstring view,$(1)),VIEW,PLACE))

pnr-stamps:

# Stamps need the files that they hash
$(PNR_DIR)/a2a_slice/1_floorplan.sha256: $(PNR_NETLIST_a2a_slice)
$(PNR_DIR)/a2a_top/1_floorplan.sha256: $(PNR_NETLIST_a2a_top) $(PNR_DIR)/a2a_slice/1_floorplan.odb
$(PNR_DIR)/a2a_slice/2_place.sha256: $(PNR_DIR)/a2a_slice/1_floorplan.odb
$(PNR_DIR)/a2a_top/2_place.sha256: $(PNR_DIR)/a2a_top/1_floorplan.odb $(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_ss.lib

# Floorplan, power grid and scan flops
$(PNR_DIR)/%/1_floorplan.odb: $(PNR_DIR)/%/1_floorplan.sha256
	@echo "pnr: $* floorplan, log in $(PNR_DIR)/$*/1_floorplan.log"
	@$(call pnr_environment,$*) $(PNR) -exit flow/$*/floorplan.tcl > $(PNR_DIR)/$*/1_floorplan.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/$*/1_floorplan.log; exit 1; }
	@grep -E '^(floorplan|scan):' $(PNR_DIR)/$*/1_floorplan.log

# Global placement, scan stitching and detailed placement
$(PNR_DIR)/%/2_place.odb: $(PNR_DIR)/%/2_place.sha256
	@echo "pnr: $* placement, log in $(PNR_DIR)/$*/2_place.log"
	@$(call pnr_environment,$*) $(if $(filter a2a_top,$*),BLOCK_LIBS=$(CURDIR)/$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_ss.lib) \
	  $(PNR) -exit flow/common/place.tcl > $(PNR_DIR)/$*/2_place.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/$*/2_place.log; exit 1; }
	@grep -E '^(place|scan):' $(PNR_DIR)/$*/2_place.log
	@sed -n '/^Design area/,/^----/p' $(PNR_DIR)/$*/2_place.rpt | head -3
	@grep -h 'GRT-9011' $(PNR_DIR)/$*/2_place.log || true

# Picture of the placed layout
$(PNR_DIR)/%/2_place.png: $(PNR_DIR)/%/2_place.odb flow/common/picture.tcl
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) PICTURE_DEF=$(PNR_DIR)/$*/2_place.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PNR_PICTURE_RESOLUTION_$*) \
	  $(if $(filter a2a_top,$*),BLOCK_LEFS=$(SLICE_LEF)) \
	  $(VIEWER) -exit -no_init flow/common/picture.tcl > $(PNR_DIR)/$*/picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*/picture.log; exit 1; }
	@echo "pnr: picture $@"
	@$(PNR_SHRINK) $@ -resize $(PNR_SMALL_PICTURE_SIZE) -colors 32 $(@D)/$*_place_small.png
	@echo "pnr: small picture $(@D)/$*_place_small.png, $$(stat -c %s $(@D)/$*_place_small.png) bytes"

# Hold the placed designs to the floorplan and scan targets
pnr-check: $(foreach level,$(PNR_LEVELS),$(PNR_DIR)/$(level)/2_place.odb)
	@$(foreach level,$(PNR_LEVELS),$(call pnr_environment,$(level)) $(PNR) -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/$(level)/check_floorplan.log 2>&1; status=$$?; grep '^check:' $(PNR_DIR)/$(level)/check_floorplan.log; \
	  test $$status -eq 0 &&) true
