# Layout targets after placement: clock tree, routing, final layout and views

ifndef PNR_LEVELS
include flow/flow.mk
endif

KLAYOUT ?= klayout
BACKEND_CORNERS = slow fast
PNR_ROUTE_PICTURE_RESOLUTION_a2a_slice = 0.5
PNR_ROUTE_PICTURE_RESOLUTION_a2a_top = 0.25
BACKEND_STAGES = 3_cts 4_route 5_final
# The top takes an engineering change stage between routing and the final layout
ROUTED_STAGE_a2a_slice = 4_route
ROUTED_STAGE_a2a_top = 4_eco

# Inputs of each stage
# Stage stamps hold the hash of these files, the thread count and the tool versions, as the
# placement stamps do.
BACKEND_COMMON_a2a_slice = $(PNR_SDC_FILES_a2a_slice) flow/common/corners.tcl flow/common/reports.tcl $(PNR_HOOKS) \
  flow/a2a_slice/settings.tcl flow/a2a_slice/backend_settings.tcl
BACKEND_COMMON_a2a_top = $(PNR_SDC_FILES_a2a_top) flow/common/corners.tcl flow/common/reports.tcl $(PNR_HOOKS) \
  flow/a2a_top/settings.tcl flow/a2a_top/backend_settings.tcl $(SLICE_NOMINAL_VIEWS) $(SLICE_LEF)
BACKEND_CTS_SCRIPT_a2a_slice = flow/common/cts.tcl flow/common/macro_clock.tcl
BACKEND_CTS_SCRIPT_a2a_top = flow/a2a_top/cts.tcl flow/common/macro_clock.tcl
BACKEND_INPUTS_3_cts = $(PNR_DIR)/$(1)/2_place.sha256 $(BACKEND_COMMON_$(1)) $(BACKEND_CTS_SCRIPT_$(1))
BACKEND_INPUTS_4_route = $(PNR_DIR)/$(1)/3_cts.sha256 $(BACKEND_COMMON_$(1)) flow/common/route.tcl
BACKEND_INPUTS_4_eco = $(PNR_DIR)/$(1)/4_route.sha256 $(BACKEND_COMMON_$(1)) flow/common/eco.tcl flow/$(1)/eco_settings.tcl \
  flow/common/markers.tcl $(ECO_HOOKS)
# Only the top's final layout reads the slice's GDS, which it merges
BACKEND_INPUTS_5_final = $(PNR_DIR)/$(1)/$(ROUTED_STAGE_$(1)).sha256 $(BACKEND_COMMON_$(1)) \
  flow/common/finish.tcl flow/common/markers.tcl flow/common/gds_merge.py $(if $(filter a2a_top,$(1)),$(SLICE_GDS))
BACKEND_INPUTS_views = $(PNR_DIR)/$(1)/5_final.sha256 $(BACKEND_COMMON_$(1)) flow/common/views.tcl
BACKEND_STAMPS = $(foreach level,$(PNR_LEVELS),$(foreach stage,$(BACKEND_STAGES) views,$(PNR_DIR)/$(level)/$(stage).sha256)) \
  $(PNR_DIR)/a2a_top/4_eco.sha256

# The top reads the slice's views at each corner, and its abstract and layout
backend_environment = $(call pnr_environment,$(1)) KLAYOUT=$(KLAYOUT) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/$(1) \
  $(if $(filter a2a_top,$(1)),BLOCK_VIEWS="slow $(CURDIR)/$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_ss.lib fast $(CURDIR)/$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_ff.lib" \
  BLOCK_GDS=$(CURDIR)/$(SLICE_GDS))

.PHONY: backend-stamps $(foreach level,$(PNR_LEVELS),pnr-$(level)-backend pnr-$(level)-cts pnr-$(level)-route \
  pnr-$(level)-final pnr-$(level)-route-picture pnr-$(level)-views)
.PRECIOUS: $(BACKEND_STAMPS) $(foreach level,$(PNR_LEVELS),$(foreach stage,$(BACKEND_STAGES),$(PNR_DIR)/$(level)/$(stage).odb)) \
  $(PNR_DIR)/a2a_top/4_eco.odb

pnr-a2a_slice-backend: pnr-a2a_slice-views pnr-a2a_slice-route-picture
pnr-a2a_top-backend: pnr-a2a_top-views pnr-a2a_top-route-picture
$(foreach level,$(PNR_LEVELS),pnr-$(level)-cts): pnr-%-cts: $(PNR_DIR)/%/3_cts.odb
$(foreach level,$(PNR_LEVELS),pnr-$(level)-route): pnr-%-route: $(PNR_DIR)/%/4_route.odb
$(foreach level,$(PNR_LEVELS),pnr-$(level)-final): pnr-%-final: $(PNR_DIR)/%/5_final.odb
$(foreach level,$(PNR_LEVELS),pnr-$(level)-route-picture): pnr-%-route-picture: $(PNR_DIR)/%/route_small.png
pnr-a2a_slice-views: $(SLICE_VIEWS)
pnr-a2a_top-views: $(foreach process,ss tt ff,$(VIEWS_DIR)/a2a_top/a2a_top_$(process).lib)

# Stamp the inputs of a stage by content
$(BACKEND_STAMPS): $(PNR_DIR)/%.sha256: backend-stamps
	@mkdir -p $(@D)
	@{ sha256sum $(call BACKEND_INPUTS_$(notdir $*),$(notdir $(@D))); echo "threads $(PNR_THREADS)"; $(PNR) -version; \
	  $(KLAYOUT) -v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "pnr: $* inputs changed"; fi

backend-stamps:

# Stamps need the files that they hash
# These are plain rules, since a second pattern rule would change the stem that the stamp reads.
$(PNR_DIR)/a2a_slice/3_cts.sha256: $(PNR_DIR)/a2a_slice/2_place.odb
$(PNR_DIR)/a2a_slice/4_route.sha256: $(PNR_DIR)/a2a_slice/3_cts.odb
$(PNR_DIR)/a2a_slice/5_final.sha256: $(PNR_DIR)/a2a_slice/4_route.odb
$(PNR_DIR)/a2a_top/3_cts.sha256: $(PNR_DIR)/a2a_top/2_place.odb
$(PNR_DIR)/a2a_top/4_route.sha256: $(PNR_DIR)/a2a_top/3_cts.odb
$(PNR_DIR)/a2a_top/4_eco.sha256: $(PNR_DIR)/a2a_top/4_route.odb
$(PNR_DIR)/a2a_top/5_final.sha256: $(PNR_DIR)/a2a_top/4_eco.odb
$(PNR_DIR)/a2a_slice/views.sha256: $(PNR_DIR)/a2a_slice/5_final.odb
$(PNR_DIR)/a2a_top/views.sha256: $(PNR_DIR)/a2a_top/5_final.odb
$(PNR_DIR)/a2a_top/3_cts.sha256: $(SLICE_NOMINAL_VIEWS) $(SLICE_LEF)
$(PNR_DIR)/a2a_top/5_final.sha256: $(SLICE_GDS)

# Clock tree, timing repair at the slow and fast corners
$(PNR_DIR)/%/3_cts.odb: $(PNR_DIR)/%/3_cts.sha256
	@echo "pnr: $* clock tree, log in $(PNR_DIR)/$*/3_cts.log"
	@$(call backend_environment,$*) CORNERS="$(BACKEND_CORNERS)" \
	  $(PNR) -exit $(firstword $(BACKEND_CTS_SCRIPT_$*)) > $(PNR_DIR)/$*/3_cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/$*/3_cts.log; exit 1; }
	@grep -E '^cts: (tree|repaired|mean|slice|spine|trunk)' $(PNR_DIR)/$*/3_cts.log

# Global and detailed routing and fill
$(PNR_DIR)/%/4_route.odb: $(PNR_DIR)/%/4_route.sha256
	@echo "pnr: $* routing, log in $(PNR_DIR)/$*/4_route.log"
	@$(call backend_environment,$*) CORNERS="$(BACKEND_CORNERS)" \
	  $(PNR) -exit flow/common/route.tcl > $(PNR_DIR)/$*/4_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/$*/4_route.log; exit 1; }
	@grep -E '^route: .*(wns|violations|insertion|skew|SRAM)' $(PNR_DIR)/$*/4_route.log
	@grep -h 'GRT-9011' $(PNR_DIR)/$*/4_route.log || true

# Engineering change on the routed top
$(PNR_DIR)/a2a_top/4_eco.odb: $(PNR_DIR)/a2a_top/4_eco.sha256
	@echo "pnr: a2a_top engineering change, log in $(PNR_DIR)/a2a_top/4_eco.log"
	@$(call backend_environment,a2a_top) CORNERS="$(BACKEND_CORNERS)" CONSTRAINT_DIR=$(CURDIR)/constraints/a2a_top ECO_HOOKS=$(CURDIR)/$(ECO_HOOKS) \
	  ECO_MODE=func ECO_FROM=4_route.odb ECO_TO=4_eco_func.odb \
	  $(PNR) -exit flow/common/eco.tcl > $(PNR_DIR)/a2a_top/4_eco_func.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/a2a_top/4_eco_func.log; exit 1; }
	@grep -E '^eco:' $(PNR_DIR)/a2a_top/4_eco_func.log
	@$(call backend_environment,a2a_top) CORNERS="$(BACKEND_CORNERS)" CONSTRAINT_DIR=$(CURDIR)/constraints/a2a_top ECO_HOOKS=$(CURDIR)/$(ECO_HOOKS) \
	  ECO_MODE=shift ECO_FROM=4_eco_func.odb ECO_TO=4_eco.odb \
	  $(PNR) -exit flow/common/eco.tcl > $(PNR_DIR)/a2a_top/4_eco.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/a2a_top/4_eco.log; exit 1; }
	@grep -E '^eco:' $(PNR_DIR)/a2a_top/4_eco.log

# Final database, DEF, netlist, SPEF and GDS
$(PNR_DIR)/%/5_final.odb: $(PNR_DIR)/%/5_final.sha256
	@echo "pnr: $* final layout, log in $(PNR_DIR)/$*/5_final.log"
	@$(call backend_environment,$*) CORNERS="$(BACKEND_CORNERS)" ROUTED_DB=$(ROUTED_STAGE_$*).odb \
	  $(PNR) -exit flow/common/finish.tcl > $(PNR_DIR)/$*/5_final.log 2>&1 \
	  || { rm -f $@ $(PNR_DIR)/$*/5_final.gds; tail -20 $(PNR_DIR)/$*/5_final.log; exit 1; }
	@grep -E '^(final|gds):' $(PNR_DIR)/$*/5_final.log

# Abstract and timing views, one corner a run
# The slow run also writes the abstract, and each run a nominal copy without derates on its delay
# arcs. The top is laid out, signed off and written from those copies under its own derates,
# since the sign-off holds every cell to a 5% derate and the derated views would take it twice.
view_corner_ss = slow
view_corner_tt = typical
view_corner_ff = fast
define views_rule
$$(VIEWS_DIR)/$(1)/$(1)_%.lib: $$(PNR_DIR)/$(1)/views.sha256
	@mkdir -p $$(@D)
	@echo "pnr: $(1) $$(view_corner_$$*) view, log in $$(@D)/views_$$*.log"
	@$$(call backend_environment,$(1)) CORNERS="$$(view_corner_$$*)" \
	  $$(if $$(filter a2a_top,$(1)),BLOCK_VIEWS="$$(view_corner_$$*) $$(CURDIR)/$$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_$$*.lib") \
	  $$(if $$(filter ss,$$*),ABSTRACT_LEF=$$(CURDIR)/$$(PNR_DIR)/$(1)/$(1).lef) \
	  $$(PNR) -exit flow/common/views.tcl > $$(@D)/views_$$*.log 2>&1 \
	  || { rm -f $$@; tail -20 $$(@D)/views_$$*.log; exit 1; }
	@grep -E '^views:' $$(@D)/views_$$*.log
endef
$(foreach level,$(PNR_LEVELS),$(eval $(call views_rule,$(level))))

$(SLICE_LEF): $(VIEWS_DIR)/a2a_slice/a2a_slice_ss.lib
$(SLICE_NOMINAL_VIEWS): $(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_%.lib: $(VIEWS_DIR)/a2a_slice/a2a_slice_%.lib
	@test -f $@ || { echo "pnr: no nominal view $@"; exit 1; }
$(SLICE_GDS): $(PNR_DIR)/a2a_slice/5_final.odb

# Small picture of the routed layout
$(PNR_DIR)/%/route_small.png: $(PNR_DIR)/%/5_final.odb flow/common/route_picture.tcl
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) PICTURE_DEF=$(PNR_DIR)/$*/5_final.def \
	  PICTURE_PNG=$(PNR_DIR)/$*/route.png PICTURE_RESOLUTION=$(PNR_ROUTE_PICTURE_RESOLUTION_$*) \
	  $(if $(filter a2a_top,$*),BLOCK_LEFS=$(SLICE_LEF)) \
	  $(VIEWER) -exit -no_init flow/common/route_picture.tcl > $(PNR_DIR)/$*/route_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/$*/route_picture.log; exit 1; }
	@$(PNR_SHRINK) $(PNR_DIR)/$*/route.png -resize $(PNR_SMALL_PICTURE_SIZE) -colors 32 $@
	@echo "pnr: small picture $@, $$(stat -c %s $@) bytes"
