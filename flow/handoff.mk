# Hand-off views of the routed levels

ifndef PNR_LEVELS
include flow/flow.mk
endif

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_THREADS ?= 4
HANDOFF_TIMEOUT ?= 1800
HANDOFF_LEVELS = a2a_slice a2a_top
HANDOFF_PROCESSES = ss tt ff
handoff_corner_ss = slow
handoff_corner_tt = typical
handoff_corner_ff = fast
HANDOFF_MODES = func bist shift
HANDOFF_SLICE_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3
HANDOFF_EMPTY_CELLS = fakeram_256x64
HANDOFF_READER ?= $(PNR)
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
# Limits of a view against flat timing, in ps
# A view must never be optimistic. Its arcs carry a margin of 0.5 ps, and the linear interpolation
# of its tables in clock slew and load adds up to 1.5 ps of pessimism, so 3 ps leaves headroom.
HANDOFF_OPTIMISM_LIMIT ?= 0
HANDOFF_PESSIMISM_LIMIT ?= 3
HANDOFF_COMPARE_PROCESSES = ss ff

# Files of the hand-off
handoff_level_files = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v _power.v .spef \
  $(foreach process,$(HANDOFF_PROCESSES),_$(process).lib) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level)))
HANDOFF_COMPARE = $(HANDOFF_DIR)/port_compare.txt
HANDOFF_COMPARE_PARTS = $(foreach level,$(HANDOFF_LEVELS),$(foreach process,$(HANDOFF_COMPARE_PROCESSES),\
  $(HANDOFF_WORK)/compare_$(level)_$(process).txt))
# The make file that included this one, for the runs of each step
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

# Final databases and views that the hand-off copies or reads
# They are hashed, never made: a prerequisite on them would let their own rules rebuild a stage.
HANDOFF_INPUTS = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(PNR_DIR)/$(level)/,5_final.odb 5_final.gds 5_final.spef $(level).lef)) \
  $(SLICE_VIEWS) $(SLICE_NOMINAL_VIEWS) $(PNR_SDC_FILES_a2a_slice) $(PNR_SDC_FILES_a2a_top) $(HANDOFF_SDC_HELPER)
# Each pair is a file and a file that must not be newer than it
HANDOFF_AGES = $(foreach view,$(SLICE_VIEWS) $(SLICE_NOMINAL_VIEWS),$(view) $(PNR_DIR)/a2a_slice/5_final.odb) \
  $(foreach level,$(HANDOFF_LEVELS),$(PNR_DIR)/$(level)/$(level).lef $(PNR_DIR)/$(level)/5_final.odb) \
  $(PNR_DIR)/a2a_top/5_final.gds $(SLICE_GDS)

# Environment of the hand-off scripts, at the slow corner unless a rule names another
handoff_environment = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=$(1) \
  RESULTS_DIR=$(CURDIR)/$(PNR_DIR)/$(1) THREADS=$(HANDOFF_THREADS) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) CORNERS=$(or $(2),slow)
handoff_block = BLOCK_LEFS=$(CURDIR)/$(HANDOFF_DIR)/a2a_slice.lef \
  BLOCK_VIEWS="$(1) $(CURDIR)/$(HANDOFF_DIR)/a2a_slice_$(2).lib"
handoff_nominal_block = BLOCK_LEFS=$(CURDIR)/$(HANDOFF_DIR)/a2a_slice.lef \
  BLOCK_VIEWS="$(1) $(CURDIR)/$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_$(2).lib"
handoff_flat_a2a_slice = CHECK_TOP=a2a_slice CHECK_NETLISTS="$(CURDIR)/$(HANDOFF_DIR)/a2a_slice.v" \
  CHECK_SPEFS="- $(CURDIR)/$(HANDOFF_DIR)/a2a_slice.spef" HANDOFF_FLAT_DESIGN=$(CURDIR)/scripts/flat_design.tcl
handoff_flat_a2a_top = CHECK_TOP=a2a_top CHECK_SLICE_INSTANCES="$(HANDOFF_SLICE_INSTANCES)" \
  CHECK_NETLISTS="$(CURDIR)/$(HANDOFF_DIR)/a2a_slice.v $(CURDIR)/$(HANDOFF_DIR)/a2a_top.v" \
  CHECK_SPEFS="- $(CURDIR)/$(HANDOFF_DIR)/a2a_top.spef $(foreach instance,$(HANDOFF_SLICE_INSTANCES),$(instance) $(CURDIR)/$(HANDOFF_DIR)/a2a_slice.spef)" \
  HANDOFF_FLAT_DESIGN=$(CURDIR)/scripts/flat_design.tcl

# Run one tool script into a log, and drop the target if it fails: $(call handoff_run,ENVIRONMENT,SCRIPT,LOG)
handoff_run = $(1) timeout $(HANDOFF_TIMEOUT) $(PNR) -exit $(2) > $(3) 2>&1 \
  || { rm -f $@; tail -20 $(3); echo "handoff: FAILED, log in $(3)"; exit 1; }

# Load one view in a fresh session: $(call handoff_load,KIND,LEVEL,VIEW,ENVIRONMENT)
# A load passes only on its own closing line, with no object of the view left unfound.
handoff_load = log=$(HANDOFF_WORK)/load_$(notdir $(3)).log; \
  $(call handoff_environment,$(2)) HANDOFF_KIND=$(1) HANDOFF_VIEW=$(CURDIR)/$(3) $(4) \
  timeout $(HANDOFF_TIMEOUT) $(HANDOFF_READER) -exit flow/common/handoff_load.tcl > $$log 2>&1; status=$$?; \
  grep '^handoff: ' $$log || tail -5 $$log; \
  if [ $$status -ne 0 ] || ! grep -q '^handoff: loaded ' $$log || grep -E 'not found|\[ERROR' $$log; then \
    echo "handoff: $(notdir $(3)) did not load, log in $$log"; exit 1; fi

.PHONY: handoff handoff-files handoff-inputs $(addprefix handoff-load-,$(notdir $(HANDOFF_FILES)))

# Build every view, then load each one and count the results
handoff:
	@echo "handoff: views of $(HANDOFF_LEVELS) into $(HANDOFF_DIR)"
	@$(MAKE) -f $(HANDOFF_MAKEFILE) --no-print-directory -k handoff-files || echo "handoff: some views were not made"
	@passed=0; failed=0; failures=""; \
	for view in $(notdir $(HANDOFF_FILES)); do \
	  if [ ! -f $(HANDOFF_DIR)/$$view ]; then \
	    echo "handoff: MISSING $$view"; failed=$$((failed + 1)); failures="$$failures $$view"; \
	  elif $(MAKE) -f $(HANDOFF_MAKEFILE) --no-print-directory handoff-load-$$view; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$view"; \
	  fi; \
	done; \
	if [ -f $(HANDOFF_COMPARE) ]; then \
	  echo "handoff: port comparison in $(HANDOFF_COMPARE)"; passed=$$((passed + 1)); \
	else \
	  echo "handoff: MISSING $(notdir $(HANDOFF_COMPARE))"; failed=$$((failed + 1)); failures="$$failures $(notdir $(HANDOFF_COMPARE))"; \
	fi; \
	if [ $$failed -ne 0 ]; then echo "handoff: failed:$$failures"; fi; \
	echo "handoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

handoff-files: $(HANDOFF_FILES) $(HANDOFF_COMPARE)

# Hash the final databases and views, and refuse stale ones
$(HANDOFF_DIR)/inputs.sha256: handoff-inputs
	@mkdir -p $(HANDOFF_WORK)
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  test -f $$file || { echo "handoff: no $$file"; missing=1; }; done; test $$missing -eq 0
	@set -- $(HANDOFF_AGES); while [ $$# -gt 0 ]; do \
	  test ! $$2 -nt $$1 || { echo "handoff: $$1 is older than $$2"; exit 1; }; shift 2; done
	@sha256sum $(HANDOFF_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "handoff: final databases and views hashed"; fi

handoff-inputs:

# Copies of the constraints without the outside drivers
# The Liberty views are written from these, so that no arc counts a port's driving cell.
define handoff_constraints_rule
$$(HANDOFF_WORK)/constraints/$(1)/layout.sdc: $$(PNR_SDC_FILES_$(1))
	@mkdir -p $$(@D)
	@for file in $$^; do sed '/set_driving_cell/d' $$$$file > $$(@D)/$$$$(basename $$$$file); done
	@! grep -l set_driving_cell $$(@D)/*.sdc || { echo "handoff: a driving cell is left in $$(@D)"; exit 1; }
	@echo "handoff: $(1) constraints without outside drivers in $$(@D)"
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_constraints_rule,$(level))))

# Layout, abstract and wires, copied from the final run
# The flow extracts one SPEF from the final layout, which every corner reads.
$(HANDOFF_DIR)/%.gds: $(HANDOFF_DIR)/inputs.sha256
	@cp $(PNR_DIR)/$*/5_final.gds $@
	@echo "handoff: $@ from $(PNR_DIR)/$*/5_final.gds"

$(HANDOFF_DIR)/%.lef: $(HANDOFF_DIR)/inputs.sha256
	@cp $(PNR_DIR)/$*/$*.lef $@
	@echo "handoff: $@ from $(PNR_DIR)/$*/$*.lef"

$(HANDOFF_DIR)/%.spef: $(HANDOFF_DIR)/inputs.sha256
	@cp $(PNR_DIR)/$*/5_final.spef $@
	@echo "handoff: $@ from $(PNR_DIR)/$*/5_final.spef"

# Netlists, written from the final database
define handoff_netlist_rule
$$(HANDOFF_DIR)/$(1).v $$(HANDOFF_DIR)/$(1)_power.v &: $$(HANDOFF_DIR)/inputs.sha256 flow/common/handoff_netlist.tcl
	@echo "handoff: $(1) netlists, log in $$(HANDOFF_WORK)/netlist_$(1).log"
	@$$(call handoff_run,$$(call handoff_environment,$(1)) HANDOFF_NETLIST=$$(CURDIR)/$$(HANDOFF_DIR)/$(1).v \
	  HANDOFF_POWER_NETLIST=$$(CURDIR)/$$(HANDOFF_DIR)/$(1)_power.v,flow/common/handoff_netlist.tcl,$$(HANDOFF_WORK)/netlist_$(1).log)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist_rule,$(level))))

# Liberty views, one corner a run
# The slice's views are copied, since its constraints leave the drivers out under timing_views.
# The top's constraints set a driving cell in every case, so its views are written again from
# the copies without it, and from the slice's nominal views, which the derates reach as they reach
# every other cell.
$(HANDOFF_DIR)/a2a_slice_%.lib: $(HANDOFF_DIR)/inputs.sha256
	@cp $(VIEWS_DIR)/a2a_slice/a2a_slice_$*.lib $@
	@echo "handoff: $@ from $(VIEWS_DIR)/a2a_slice/a2a_slice_$*.lib"

$(HANDOFF_DIR)/a2a_top_%.lib: $(HANDOFF_DIR)/inputs.sha256 $(HANDOFF_DIR)/a2a_slice.lef \
  $(HANDOFF_WORK)/constraints/a2a_top/layout.sdc flow/common/views.tcl flow/common/corners.tcl
	@echo "handoff: a2a_top $(handoff_corner_$*) view, log in $(HANDOFF_WORK)/views_$*.log"
	@$(call handoff_run,$(call handoff_environment,a2a_top,$(handoff_corner_$*)) \
	  $(call handoff_nominal_block,$(handoff_corner_$*),$*) SDC=$(CURDIR)/$(HANDOFF_WORK)/constraints/a2a_top/layout.sdc \
	  VIEWS_DIR=$(CURDIR)/$(HANDOFF_DIR) NOMINAL_VIEWS_DIR=$(CURDIR)/$(HANDOFF_WORK)/nominal,flow/common/views.tcl,$(HANDOFF_WORK)/views_$*.log)
	@grep -E '^views: .*clock tree path' $(HANDOFF_WORK)/views_$*.log
	@if cmp -s $@ $(VIEWS_DIR)/a2a_top/a2a_top_$*.lib; then echo "handoff: $(notdir $@) equals $(VIEWS_DIR)/a2a_top/a2a_top_$*.lib"; \
	  else echo "handoff: $(notdir $@) differs from $(VIEWS_DIR)/a2a_top/a2a_top_$*.lib"; fi

# Constraints of each mode, written flat after the level's own are read
define handoff_sdc_rule
$$(HANDOFF_DIR)/$(1)_$(2).sdc: $$(HANDOFF_DIR)/inputs.sha256 $$(HANDOFF_DIR)/a2a_slice.v $$(HANDOFF_DIR)/a2a_slice.spef \
  $$(HANDOFF_DIR)/$(1).v $$(HANDOFF_DIR)/$(1).spef $$(PNR_SDC_FILES_$(1)) flow/common/handoff_sdc.tcl scripts/flat_design.tcl
	@echo "handoff: $(1) $(2) constraints, log in $$(HANDOFF_WORK)/sdc_$(1)_$(2).log"
	@$$(call handoff_run,$$(call handoff_environment,$(1)) $$(handoff_flat_$(1)) CHECK_MODE=$(2) \
	  CHECK_SDC=$$(CURDIR)/constraints/$(1)/$(2).sdc HANDOFF_SDC=$$(CURDIR)/$$@,flow/common/handoff_sdc.tcl,$$(HANDOFF_WORK)/sdc_$(1)_$(2).log)
	@grep '^handoff: ' $$(HANDOFF_WORK)/sdc_$(1)_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# Each level's views against its flat timing at the slow and fast corners
# A comparison that finds a view optimistic, or off by more than the limits, fails and leaves its
# table in the log.
handoff_compare = $(call handoff_environment,$(1),$(handoff_corner_$(2))) $(handoff_flat_$(1)) CHECK_MODE=layout \
  CHECK_SDC=$(CURDIR)/$(HANDOFF_WORK)/constraints/$(1)/layout.sdc HANDOFF_LIBERTY=$(CURDIR)/$(3) \
  HANDOFF_OPTIMISM_LIMIT=$(HANDOFF_OPTIMISM_LIMIT) HANDOFF_PESSIMISM_LIMIT=$(HANDOFF_PESSIMISM_LIMIT)
handoff_compare_flat_a2a_slice = $(HANDOFF_DIR)/a2a_slice.v $(HANDOFF_DIR)/a2a_slice.spef
handoff_compare_flat_a2a_top = $(handoff_compare_flat_a2a_slice) $(HANDOFF_DIR)/a2a_top.v $(HANDOFF_DIR)/a2a_top.spef

define handoff_compare_rule
$$(HANDOFF_WORK)/compare_$(1)_$(2).txt: $$(HANDOFF_DIR)/$(1)_$(2).lib $$(handoff_compare_flat_$(1)) \
  $$(HANDOFF_WORK)/constraints/$(1)/layout.sdc flow/common/handoff_ports.tcl scripts/flat_design.tcl
	@echo "handoff: $(1) $(2) view against flat timing, log in $$(HANDOFF_WORK)/compare_$(1)_$(2).log"
	@$$(call handoff_run,$$(call handoff_compare,$(1),$(2),$$(HANDOFF_DIR)/$(1)_$(2).lib) HANDOFF_COMPARE=$$(CURDIR)/$$@,\
	  flow/common/handoff_ports.tcl,$$(HANDOFF_WORK)/compare_$(1)_$(2).log)
	@grep -E '^handoff: (FAIL|port comparison)' $$(HANDOFF_WORK)/compare_$(1)_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach process,$(HANDOFF_COMPARE_PROCESSES),\
  $(eval $(call handoff_compare_rule,$(level),$(process)))))

$(HANDOFF_COMPARE): $(HANDOFF_COMPARE_PARTS)
	@{ for part in $^; do cat $$part; echo; done; } > $@
	@echo "handoff: views against flat timing in $@"

# Show that the comparison fails on an optimistic view
# The slice's nominal slow view leaves the derates off its delay arcs, so it must fail.
.PHONY: handoff-negative
handoff-negative: $(HANDOFF_WORK)/constraints/a2a_slice/layout.sdc $(handoff_compare_flat_a2a_slice)
	@echo "handoff: negative comparison of the nominal slow view, log in $(HANDOFF_WORK)/compare_negative.log"
	@if $(call handoff_compare,a2a_slice,ss,$(VIEWS_DIR)/a2a_slice/nominal/a2a_slice_ss.lib) \
	  HANDOFF_COMPARE=$(CURDIR)/$(HANDOFF_WORK)/compare_negative.txt timeout $(HANDOFF_TIMEOUT) $(PNR) -exit \
	  flow/common/handoff_ports.tcl > $(HANDOFF_WORK)/compare_negative.log 2>&1; then \
	  echo "handoff: FAIL the nominal view passed the comparison"; exit 1; \
	elif ! grep -q '^handoff: FAIL .* output late' $(HANDOFF_WORK)/compare_negative.log; then \
	  tail -5 $(HANDOFF_WORK)/compare_negative.log; echo "handoff: FAIL the comparison did not run to its table"; exit 1; \
	else \
	  grep '^handoff: FAIL' $(HANDOFF_WORK)/compare_negative.log | head -4; \
	  echo "handoff: PASS the nominal view failed the comparison, as it must"; \
	fi

# Load checks, one view a session
define handoff_load_rules
handoff-load-$(1).gds:
	@$$(HANDOFF_PYTHON) flow/common/handoff_gds.py $$(HANDOFF_DIR)/$(1).gds $(1) --empty $$(HANDOFF_EMPTY_CELLS) \
	  $$(if $$(filter a2a_top,$(1)),--filled a2a_slice)

handoff-load-$(1).lef:
	@$$(call handoff_load,lef,$(1),$$(HANDOFF_DIR)/$(1).lef)

$$(foreach process,$$(HANDOFF_PROCESSES),handoff-load-$(1)_$$(process).lib):
	@$$(call handoff_load,liberty,$(1),$$(HANDOFF_DIR)/$$(patsubst handoff-load-%,%,$$@))

handoff-load-$(1).v:
	@$$(call handoff_load,netlist,$(1),$$(HANDOFF_DIR)/$(1).v,HANDOFF_SUPPLY=0 HANDOFF_LINK= \
	  $$(if $$(filter a2a_top,$(1)),$$(call handoff_block,slow,ss)))

handoff-load-$(1)_power.v:
	@$$(call handoff_load,netlist,$(1),$$(HANDOFF_DIR)/$(1)_power.v,HANDOFF_SUPPLY=1 HANDOFF_LINK= \
	  $$(if $$(filter a2a_top,$(1)),$$(call handoff_block,slow,ss)))

handoff-load-$(1).spef:
	@$$(call handoff_load,spef,$(1),$$(HANDOFF_DIR)/$(1).spef,HANDOFF_NETLISTS="$$(CURDIR)/$$(HANDOFF_DIR)/$(1).v" HANDOFF_LINK= \
	  $$(if $$(filter a2a_top,$(1)),$$(call handoff_block,slow,ss)))

$$(foreach mode,$$(HANDOFF_MODES),handoff-load-$(1)_$$(mode).sdc):
	@$$(call handoff_load,sdc,$(1),$$(HANDOFF_DIR)/$$(patsubst handoff-load-%,%,$$@),HANDOFF_LINK=-hier \
	  HANDOFF_NETLISTS="$$(addprefix $$(CURDIR)/$$(HANDOFF_DIR)/,$$(if $$(filter a2a_top,$(1)),a2a_slice.v) $(1).v)")
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_load_rules,$(level))))
