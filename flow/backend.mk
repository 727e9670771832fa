# Layout targets after placement: clock tree, routing, final layout and the slice's views

ifndef PNR_LEVELS
include flow/flow.mk
endif

KLAYOUT ?= klayout
VIEWS_DIR ?= build/views
BACKEND_CORNERS = slow fast
PNR_ROUTE_PICTURE_RESOLUTION = 0.5

# Inputs of each stage
# Stage stamps hold the hash of these files, the thread count and the tool versions, as the
# placement stamps do.
BACKEND_COMMON_a2a_slice = $(PNR_SDC_FILES_a2a_slice) flow/common/corners.tcl flow/common/reports.tcl \
  flow/a2a_slice/settings.tcl flow/a2a_slice/backend_settings.tcl
BACKEND_INPUTS_3_cts = $(PNR_DIR)/a2a_slice/2_place.sha256 $(BACKEND_COMMON_a2a_slice) flow/common/cts.tcl
BACKEND_INPUTS_4_route = $(PNR_DIR)/a2a_slice/3_cts.sha256 $(BACKEND_COMMON_a2a_slice) flow/common/route.tcl
BACKEND_INPUTS_5_final = $(PNR_DIR)/a2a_slice/4_route.sha256 $(BACKEND_COMMON_a2a_slice) \
  flow/common/finish.tcl flow/common/gds_merge.py
BACKEND_INPUTS_views = $(PNR_DIR)/a2a_slice/5_final.sha256 $(BACKEND_COMMON_a2a_slice) flow/a2a_slice/views.tcl
BACKEND_STAMPS = $(foreach stage,3_cts 4_route 5_final views,$(PNR_DIR)/a2a_slice/$(stage).sha256)

backend_environment = $(call pnr_environment,$(1)) KLAYOUT=$(KLAYOUT) VIEWS_DIR=$(CURDIR)/$(VIEWS_DIR)/$(1)

.PHONY: backend-stamps pnr-a2a_slice-backend pnr-a2a_slice-cts pnr-a2a_slice-route pnr-a2a_slice-final \
  pnr-a2a_slice-views pnr-a2a_slice-route-picture
.PRECIOUS: $(BACKEND_STAMPS) $(PNR_DIR)/a2a_slice/3_cts.odb $(PNR_DIR)/a2a_slice/4_route.odb $(PNR_DIR)/a2a_slice/5_final.odb

pnr-a2a_slice-backend: pnr-a2a_slice-views pnr-a2a_slice-route-picture
pnr-a2a_slice-cts: $(PNR_DIR)/a2a_slice/3_cts.odb
pnr-a2a_slice-route: $(PNR_DIR)/a2a_slice/4_route.odb
pnr-a2a_slice-final: $(PNR_DIR)/a2a_slice/5_final.odb
pnr-a2a_slice-views: $(foreach process,ss tt ff,$(VIEWS_DIR)/a2a_slice/a2a_slice_$(process).lib)
pnr-a2a_slice-route-picture: $(PNR_DIR)/a2a_slice/a2a_slice_route_small.png

# Stamp the inputs of a stage by content
$(BACKEND_STAMPS): $(PNR_DIR)/a2a_slice/%.sha256: backend-stamps
	@mkdir -p $(@D)
	@{ sha256sum $(BACKEND_INPUTS_$*); echo "threads $(THREADS)"; $(PNR) -version; $(KLAYOUT) -v; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "pnr: a2a_slice $* inputs changed"; fi

backend-stamps:

# Stamps need the files that they hash
$(PNR_DIR)/a2a_slice/3_cts.sha256: $(PNR_DIR)/a2a_slice/2_place.odb
$(PNR_DIR)/a2a_slice/4_route.sha256: $(PNR_DIR)/a2a_slice/3_cts.odb
$(PNR_DIR)/a2a_slice/5_final.sha256: $(PNR_DIR)/a2a_slice/4_route.odb
$(PNR_DIR)/a2a_slice/views.sha256: $(PNR_DIR)/a2a_slice/5_final.odb

# Clock tree, timing repair at the slow and fast corners
$(PNR_DIR)/a2a_slice/3_cts.odb: $(PNR_DIR)/a2a_slice/3_cts.sha256
	@echo "pnr: a2a_slice clock tree, log in $(PNR_DIR)/a2a_slice/3_cts.log"
	@$(call backend_environment,a2a_slice) CORNERS="$(BACKEND_CORNERS)" \
	  $(PNR) -exit flow/common/cts.tcl > $(PNR_DIR)/a2a_slice/3_cts.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/a2a_slice/3_cts.log; exit 1; }
	@grep -E '^cts: (tree|repaired|mean)' $(PNR_DIR)/a2a_slice/3_cts.log

# Global and detailed routing and fill
$(PNR_DIR)/a2a_slice/4_route.odb: $(PNR_DIR)/a2a_slice/4_route.sha256
	@echo "pnr: a2a_slice routing, log in $(PNR_DIR)/a2a_slice/4_route.log"
	@$(call backend_environment,a2a_slice) CORNERS="$(BACKEND_CORNERS)" \
	  $(PNR) -exit flow/common/route.tcl > $(PNR_DIR)/a2a_slice/4_route.log 2>&1 \
	  || { rm -f $@; tail -20 $(PNR_DIR)/a2a_slice/4_route.log; exit 1; }
	@grep -E '^route: .*(wns|violations|insertion|skew|SRAM)' $(PNR_DIR)/a2a_slice/4_route.log
	@grep -h 'GRT-9011' $(PNR_DIR)/a2a_slice/4_route.log || true

# Final database, DEF and GDS
$(PNR_DIR)/a2a_slice/5_final.odb: $(PNR_DIR)/a2a_slice/5_final.sha256
	@echo "pnr: a2a_slice final layout, log in $(PNR_DIR)/a2a_slice/5_final.log"
	@$(call backend_environment,a2a_slice) CORNERS="$(BACKEND_CORNERS)" \
	  $(PNR) -exit flow/common/finish.tcl > $(PNR_DIR)/a2a_slice/5_final.log 2>&1 \
	  || { rm -f $@ $(PNR_DIR)/a2a_slice/5_final.gds; tail -20 $(PNR_DIR)/a2a_slice/5_final.log; exit 1; }
	@grep -E '^(final|gds):' $(PNR_DIR)/a2a_slice/5_final.log

# Abstract and timing views, one corner a run
# The slow run also writes the abstract.
view_corner_ss = slow
view_corner_tt = typical
view_corner_ff = fast
$(VIEWS_DIR)/a2a_slice/a2a_slice_%.lib: $(PNR_DIR)/a2a_slice/views.sha256
	@mkdir -p $(@D)
	@echo "pnr: a2a_slice $(view_corner_$*) view, log in $(@D)/views_$*.log"
	@$(call backend_environment,a2a_slice) CORNERS="$(view_corner_$*)" \
	  $(if $(filter ss,$*),ABSTRACT_LEF=$(CURDIR)/$(PNR_DIR)/a2a_slice/a2a_slice.lef) \
	  $(PNR) -exit flow/a2a_slice/views.tcl > $(@D)/views_$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/views_$*.log; exit 1; }
	@grep -E '^views:' $(@D)/views_$*.log

# Small picture of the routed slice
$(PNR_DIR)/a2a_slice/a2a_slice_route_small.png: $(PNR_DIR)/a2a_slice/5_final.odb flow/common/route_picture.tcl
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(PNR_PLATFORM) PICTURE_DEF=$(PNR_DIR)/a2a_slice/5_final.def \
	  PICTURE_PNG=$@ PICTURE_RESOLUTION=$(PNR_ROUTE_PICTURE_RESOLUTION) \
	  $(VIEWER) -exit -no_init flow/common/route_picture.tcl > $(PNR_DIR)/a2a_slice/route_picture.log 2>&1 \
	  || { tail -20 $(PNR_DIR)/a2a_slice/route_picture.log; exit 1; }
	@echo "pnr: picture $@, $$(stat -c %s $@) bytes"
