# Project checks of the routed levels

ifndef pnr_environment
include flow/flow.mk
endif

CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CHECK_LEVELS = a2a_slice a2a_top
CHECK_MODES = func bist shift
CHECK_CORNERS = slow fast
CHECK_SRAM = fakeram_256x64
SLICE_INSTANCES = u_slice0 u_slice1 u_slice2 u_slice3

# Limits of the specification
CLOCK_INSERTION_LIMIT ?= 600
CLOCK_SKEW_LIMIT ?= 100
CLOCK_SLICE_PIN_LIMIT ?= 250
SRAM_SLACK_LIMIT ?= 40
OUTLINE_UTILIZATION ?= 53
OUTLINE_ASPECT_TOLERANCE ?= 2
SLVT_LIMIT ?= 28
CHAIN_COUNT_a2a_slice = 12
CHAIN_COUNT_a2a_top = 8
CHAIN_SPREAD_LIMIT ?= 10
# Margin and snapping of the slice outline, as the specification derives it
OUTLINE_CORE_MARGIN ?= 1.08
OUTLINE_SNAP ?= 0.432 2.16

# Inputs, which the negative tests replace with tampered copies
CHECK_SDC_DIR ?= constraints
CHECK_SPECIFICATION ?= doc/specification.rst
CHECK_CHAINS_a2a_slice ?= $(PNR_DIR)/a2a_slice/chains.txt
CHECK_CHAINS_a2a_top ?= $(PNR_DIR)/a2a_top/chains.txt

# Netlists and wires of each level
# The top is timed flat: its netlist is linked with the slice's as the a2a_slice module, and the
# slice's wires are read once for each instance.
SLICE_FINAL = $(CURDIR)/$(PNR_DIR)/a2a_slice/5_final
TOP_FINAL = $(CURDIR)/$(PNR_DIR)/a2a_top/5_final
CHECK_NETLISTS_a2a_slice = $(SLICE_FINAL).v
CHECK_NETLISTS_a2a_top = $(SLICE_FINAL).v $(TOP_FINAL).v
CHECK_SPEFS_a2a_slice = - $(SLICE_FINAL).spef
CHECK_SPEFS_a2a_top = - $(TOP_FINAL).spef $(foreach instance,$(SLICE_INSTANCES),$(instance) $(SLICE_FINAL).spef)
CHECK_SLICE_INSTANCES_a2a_top = $(SLICE_INSTANCES)

# Environment of the check scripts
check_environment = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PNR_PLATFORM) LEVEL=$(1) \
  RESULTS_DIR=$(CURDIR)/$(CHECKS_DIR)/$(1) THREADS=$(CHECK_THREADS) PNR_HOOKS=$(CURDIR)/$(PNR_HOOKS) \
  CHECK_TOP=$(1) CHECK_NETLISTS="$(CHECK_NETLISTS_$(1))" CHECK_SPEFS="$(CHECK_SPEFS_$(1))" CHECK_SRAM=$(CHECK_SRAM) \
  CHECK_SLICE_INSTANCES="$(CHECK_SLICE_INSTANCES_$(1))" CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
  CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_SLICE_PIN_LIMIT=$(CLOCK_SLICE_PIN_LIMIT) SRAM_SLACK_LIMIT=$(SRAM_SLACK_LIMIT) \
  OUTLINE_UTILIZATION=$(OUTLINE_UTILIZATION) OUTLINE_CORE_MARGIN=$(OUTLINE_CORE_MARGIN) OUTLINE_SNAP="$(OUTLINE_SNAP)" \
  OUTLINE_ASPECT_TOLERANCE=$(OUTLINE_ASPECT_TOLERANCE) SLVT_LIMIT=$(SLVT_LIMIT) \
  CHAIN_COUNT=$(CHAIN_COUNT_$(1)) CHAIN_SPREAD_LIMIT=$(CHAIN_SPREAD_LIMIT) \
  CHECK_SPECIFICATION=$(abspath $(CHECK_SPECIFICATION)) CHECK_CHAINS=$(abspath $(CHECK_CHAINS_$(1)))

# Run one check script: $(call check_run,PREFIX,LEVEL,SCRIPT,LOG,MORE_ENVIRONMENT)
# A run passes only when it exits 0 and ends on its own summary line with no failures, so a
# crash, a time-out or a missing file fails.
check_run = echo "$(1): $(2), log in $(4)"; \
  $(call check_environment,$(2)) $(5) timeout $(CHECK_TIMEOUT) $(PNR) -exit $(3) > $(4) 2>&1; status=$$?; \
  grep '^$(1): ' $(4) || tail -5 $(4); \
  if [ $$status -ne 0 ] || ! tail -1 $(4) | grep -q '^$(1): .*, 0 failures$$'; then \
    echo "$(1): $(2) FAILED with exit $$status, log in $(4)"; failed=$$((failed + 1)); fi

CHECK_KINDS = flat clock sram outline slvt chains
CHECK_TARGETS = $(foreach kind,$(CHECK_KINDS),$(foreach level,$(CHECK_LEVELS),check-$(kind)-$(level)))
CHECK_NEGATIVE_TARGETS = $(foreach kind,$(CHECK_KINDS),check-$(kind)-negative)

.PHONY: checks checks-negative $(CHECK_TARGETS) $(CHECK_NEGATIVE_TARGETS)

# Time every mode at both corners, one corner a run
$(foreach level,$(CHECK_LEVELS),check-flat-$(level)): check-flat-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@failed=0; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    $(call check_run,flat,$*,scripts/flat_timing.tcl,$(CHECKS_DIR)/$*/flat_$${mode}_$${corner}.log,\
	      CORNERS=$$corner CHECK_MODE=$$mode CHECK_SDC=$(abspath $(CHECK_SDC_DIR))/$*/$$mode.sdc); \
	  done; \
	done; \
	test $$failed -eq 0

# Measure insertion delay and skew at both corners
$(foreach level,$(CHECK_LEVELS),check-clock-$(level)): check-clock-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@failed=0; \
	for corner in $(CHECK_CORNERS); do \
	  $(call check_run,clock,$*,scripts/clock_check.tcl,$(CHECKS_DIR)/$*/clock_$${corner}.log,\
	    CORNERS=$$corner CHECK_MODE=func CHECK_SDC=$(abspath $(CHECK_SDC_DIR))/$*/func.sdc); \
	done; \
	test $$failed -eq 0

# Measure the SRAM path slack in the functional mode at SS
$(foreach level,$(CHECK_LEVELS),check-sram-$(level)): check-sram-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@failed=0; \
	$(call check_run,sram,$*,scripts/sram_slack.tcl,$(CHECKS_DIR)/$*/sram.log,\
	  CORNERS=slow CHECK_MODE=func CHECK_SDC=$(abspath $(CHECK_SDC_DIR))/$*/func.sdc); \
	test $$failed -eq 0

# Hold the outline to its derivation from the frozen netlist, and report the utilization
outline_inputs = CHECK_DATABASE=$(CURDIR)/$(PNR_DIR)/$(1)/5_final.odb CHECK_PLACE_REPORT=$(CURDIR)/$(PNR_DIR)/$(1)/2_place.rpt \
  CHECK_SYNTH_NETLIST=$(CURDIR)/$(SYNTH_DIR)/$(1)/netlist.v
$(foreach level,$(CHECK_LEVELS),check-outline-$(level)): check-outline-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@failed=0; \
	$(call check_run,outline,$*,scripts/outline_check.tcl,$(CHECKS_DIR)/$*/outline.log,$(call outline_inputs,$*)); \
	test $$failed -eq 0

# Count SLVT cells of each level
$(foreach level,$(CHECK_LEVELS),check-slvt-$(level)): check-slvt-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@failed=0; \
	$(call check_run,slvt,$*,scripts/slvt_share.tcl,$(CHECKS_DIR)/$*/slvt.log,CORNERS=slow); \
	test $$failed -eq 0

# Follow the chains of the chain file through the routed netlist
$(foreach level,$(CHECK_LEVELS),check-chains-$(level)): check-chains-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@failed=0; \
	$(call check_run,chains,$*,scripts/chain_check.tcl,$(CHECKS_DIR)/$*/chains.log,CORNERS=slow); \
	test $$failed -eq 0

# Run every check on every level and count the results
checks:
	@passed=0; failed=0; failures=""; \
	for target in $(CHECK_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks: failed:$$failures"; fi; \
	echo "checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Negative tests
# Each feeds its check a tampered copy or a limit that the slice cannot meet, and passes only when
# the check fails on the expected item. They run on the slice, whose results come first.
NEGATIVE_LEVEL ?= a2a_slice
NEGATIVE_DIR = $(CHECKS_DIR)/$(NEGATIVE_LEVEL)/negative

# Expect a failed run with a given failure line: $(call expect_failure,PREFIX,LOG,PATTERN,WHAT)
expect_failure = if [ $$failed -eq 0 ]; then echo "$(1): negative test FAILED, $(4) passed the check"; exit 1; fi; \
  if ! grep -qE '$(3)' $(2); then echo "$(1): negative test FAILED, the check failed but not on $(4)"; exit 1; fi; \
  echo "$(1): negative test passed, $(4) fails the check"

# Shorten the functional period to 400 ps in a copy of the constraints
check-flat-negative:
	@rm -rf $(NEGATIVE_DIR)/flat
	@mkdir -p $(NEGATIVE_DIR)/flat/sdc
	@cp -r constraints/$(NEGATIVE_LEVEL) $(NEGATIVE_DIR)/flat/sdc/
	@sed -i 's/^set core_period 941$$/set core_period 400/' $(NEGATIVE_DIR)/flat/sdc/$(NEGATIVE_LEVEL)/func.sdc
	@! cmp -s constraints/$(NEGATIVE_LEVEL)/func.sdc $(NEGATIVE_DIR)/flat/sdc/$(NEGATIVE_LEVEL)/func.sdc \
	  || { echo "flat: negative test FAILED, the period was not changed in the copy"; exit 1; }
	@failed=0; \
	$(call check_run,flat,$(NEGATIVE_LEVEL),scripts/flat_timing.tcl,$(NEGATIVE_DIR)/flat/flat.log,\
	  CORNERS=slow CHECK_MODE=func CHECK_SDC=$(abspath $(NEGATIVE_DIR))/flat/sdc/$(NEGATIVE_LEVEL)/func.sdc); \
	$(call expect_failure,flat,$(NEGATIVE_DIR)/flat/flat.log,^flat: FAIL setup func slow,a 400 ps functional period)

# Lower the insertion and skew limits below the slice's own figures
check-clock-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@failed=0; \
	$(call check_run,clock,$(NEGATIVE_LEVEL),scripts/clock_check.tcl,$(NEGATIVE_DIR)/clock.log,\
	  CORNERS=slow CHECK_MODE=func CHECK_SDC=$(abspath $(CHECK_SDC_DIR))/$(NEGATIVE_LEVEL)/func.sdc \
	  CLOCK_INSERTION_LIMIT=100 CLOCK_SKEW_LIMIT=10); \
	$(call expect_failure,clock,$(NEGATIVE_DIR)/clock.log,^clock: FAIL skew slow,a skew limit of 10 ps); \
	$(call expect_failure,clock,$(NEGATIVE_DIR)/clock.log,^clock: FAIL insertion slow,an insertion limit of 100 ps)

# Ask for 200 ps of slack at the SRAMs
check-sram-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@failed=0; \
	$(call check_run,sram,$(NEGATIVE_LEVEL),scripts/sram_slack.tcl,$(NEGATIVE_DIR)/sram.log,\
	  CORNERS=slow CHECK_MODE=func CHECK_SDC=$(abspath $(CHECK_SDC_DIR))/$(NEGATIVE_LEVEL)/func.sdc SRAM_SLACK_LIMIT=200); \
	$(call expect_failure,sram,$(NEGATIVE_DIR)/sram.log,^sram: FAIL .*into the SRAM,a 200 ps slack limit)

# State another slice outline in a copy of the specification, and size it at 60%
check-outline-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@sed 's/Slice 123\.552 x 185\.760 um/Slice 123.552 x 190.080 um/; s/die 307\.6 x 410\.4 um/die 307.6 x 414.7 um/' \
	  $(CHECK_SPECIFICATION) > $(NEGATIVE_DIR)/specification.rst
	@! cmp -s $(CHECK_SPECIFICATION) $(NEGATIVE_DIR)/specification.rst \
	  || { echo "outline: negative test FAILED, the outline was not changed in the copy"; exit 1; }
	@failed=0; \
	$(call check_run,outline,$(NEGATIVE_LEVEL),scripts/outline_check.tcl,$(NEGATIVE_DIR)/outline.log,\
	  $(call outline_inputs,$(NEGATIVE_LEVEL)) CHECK_SPECIFICATION=$(abspath $(NEGATIVE_DIR))/specification.rst); \
	$(call expect_failure,outline,$(NEGATIVE_DIR)/outline.log,^outline: FAIL outline,a stated outline 4.32 um taller)
	@failed=0; \
	$(call check_run,outline,$(NEGATIVE_LEVEL),scripts/outline_check.tcl,$(NEGATIVE_DIR)/outline_utilization.log,\
	  $(call outline_inputs,$(NEGATIVE_LEVEL)) OUTLINE_UTILIZATION=60); \
	$(call expect_failure,outline,$(NEGATIVE_DIR)/outline_utilization.log,^outline: FAIL derived,an outline sized at 60% utilization)

# Lower the SLVT limit to 1%
check-slvt-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@failed=0; \
	$(call check_run,slvt,$(NEGATIVE_LEVEL),scripts/slvt_share.tcl,$(NEGATIVE_DIR)/slvt.log,CORNERS=slow SLVT_LIMIT=1); \
	$(call expect_failure,slvt,$(NEGATIVE_DIR)/slvt.log,^slvt: FAIL ,an SLVT limit of 1%)

# Swap two neighbours of chain 3 in a copy of the chain file
check-chains-negative:
	@mkdir -p $(NEGATIVE_DIR)
	@awk '/^chain /{chain = $$2; position = 0; print; next} \
	  chain == 3 && /^  /{position++; if (position == 2) {held = $$0; next} if (position == 3) {print; print held; next}} {print}' \
	  $(CHECK_CHAINS_$(NEGATIVE_LEVEL)) > $(NEGATIVE_DIR)/chains.txt
	@! cmp -s $(CHECK_CHAINS_$(NEGATIVE_LEVEL)) $(NEGATIVE_DIR)/chains.txt \
	  || { echo "chains: negative test FAILED, the copy was not changed"; exit 1; }
	@failed=0; \
	$(call check_run,chains,$(NEGATIVE_LEVEL),scripts/chain_check.tcl,$(NEGATIVE_DIR)/chains.log,\
	  CORNERS=slow CHECK_CHAINS=$(abspath $(NEGATIVE_DIR))/chains.txt); \
	$(call expect_failure,chains,$(NEGATIVE_DIR)/chains.log,^chains: FAIL chain 3: .*element 1 is,a chain file with two flops swapped)

# Run every negative test and count the results
checks-negative:
	@passed=0; failed=0; failures=""; \
	for target in $(CHECK_NEGATIVE_TARGETS); do \
	  if $(MAKE) --no-print-directory $$target; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$target"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "checks: failed negative tests:$$failures"; fi; \
	echo "checks: negative tests $$passed passed, $$failed failed"; \
	test $$failed -eq 0
