# Layout checks of continuous integration

ifndef pnr_environment
include flow/flow.mk
endif

CI_DIR ?= build/ci_checks

# Override these to check another database, constraint folder or netlist file
CI_DATABASE ?=
CI_SDC ?=
CI_NETLIST ?=

.PHONY: ci-flow ci-checks-a2a_slice pnr-check-a2a_slice pnr-check-negative-a2a_slice

# Run the slice through placement, its checks and the placed equivalence
ci-flow:
	@start=$$(date +%s); \
	  echo "ci: synthesis of a2a_slice"; \
	  $(MAKE) --no-print-directory -f tools/tools.mk -f tools/synth.mk synth-a2a_slice || exit 1; \
	  echo "ci: layout of a2a_slice through placement"; \
	  $(MAKE) --no-print-directory -f flow/flow.mk pnr-a2a_slice-place || exit 1; \
	  echo "ci: checks of the placed a2a_slice"; \
	  $(MAKE) --no-print-directory -f flow/ci.mk ci-checks-a2a_slice || exit 1; \
	  $(MAKE) --no-print-directory -f flow/ci.mk pnr-check-a2a_slice || exit 1; \
	  echo "ci: equivalence of the placed a2a_slice"; \
	  $(MAKE) --no-print-directory -f tools/eq_placed.mk eq-placed-a2a_slice || exit 1; \
	  echo "ci: a2a_slice flow passed in $$(( $$(date +%s) - start )) s"

# Check constraints, macros and supplies, and write the placed netlist
ci-checks-a2a_slice:
	@mkdir -p $(CI_DIR)/a2a_slice
	@echo "ci: checks of a2a_slice, log in $(CI_DIR)/a2a_slice/ci_checks.log"
	@$(call pnr_environment,a2a_slice) $(if $(CI_SDC),SDC=$(abspath $(CI_SDC))) \
	  $(if $(CI_DATABASE),CHECK_DATABASE=$(abspath $(CI_DATABASE))) $(if $(CI_NETLIST),CHECK_NETLIST=$(abspath $(CI_NETLIST))) \
	  $(PNR) -exit flow/ci_checks.tcl > $(CI_DIR)/a2a_slice/ci_checks.log 2>&1; \
	  status=$$?; grep '^ci:' $(CI_DIR)/a2a_slice/ci_checks.log || tail -20 $(CI_DIR)/a2a_slice/ci_checks.log; \
	  if [ $$status -ne 0 ]; then echo "ci: checks of a2a_slice failed with exit $$status"; exit 1; fi

# Hold the placed slice to the floorplan and scan targets
# Only the slice is placed in CI, so this runs the floorplan check on it alone, with its log under
# the check folder. The database must already exist: this target never starts a placement.
CHECK_FLOORPLAN_DATABASE ?= $(PNR_DIR)/a2a_slice/2_place.odb

pnr-check-a2a_slice:
	@test -f $(CHECK_FLOORPLAN_DATABASE) || { echo "check: no placed database $(CHECK_FLOORPLAN_DATABASE)"; exit 1; }
	@mkdir -p $(CI_DIR)/a2a_slice
	@echo "check: floorplan of a2a_slice, log in $(CI_DIR)/a2a_slice/check_floorplan.log"
	@$(call pnr_environment,a2a_slice) CHECK_DATABASE=$(abspath $(CHECK_FLOORPLAN_DATABASE)) \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(CI_DIR)/a2a_slice/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check:' $(CI_DIR)/a2a_slice/check_floorplan.log || tail -20 $(CI_DIR)/a2a_slice/check_floorplan.log; \
	  if [ $$status -ne 0 ]; then echo "check: a2a_slice failed with exit $$status"; exit 1; fi

# Show that the floorplan check fails on a slice with one SRAM turned
# A copy of the placed database gets one SRAM turned a half turn in place. The check must then
# fail, and fail on the SRAM orientation that passed on the placed database, or this target fails.
CHECK_NEGATIVE_DIR = $(CI_DIR)/a2a_slice/negative

pnr-check-negative-a2a_slice:
	@test -f $(CHECK_FLOORPLAN_DATABASE) || { echo "check: no placed database $(CHECK_FLOORPLAN_DATABASE)"; exit 1; }
	@rm -rf $(CHECK_NEGATIVE_DIR)
	@mkdir -p $(CHECK_NEGATIVE_DIR)
	@echo "check: negative test, a2a_slice with one SRAM turned, logs in $(CHECK_NEGATIVE_DIR)"
	@$(call pnr_environment,a2a_slice) CHECK_SOURCE=$(abspath $(CHECK_FLOORPLAN_DATABASE)) \
	  CHECK_DATABASE=$(abspath $(CHECK_NEGATIVE_DIR))/turned.odb \
	  $(PNR) -exit scripts/check_floorplan_negative.tcl > $(CHECK_NEGATIVE_DIR)/turn.log 2>&1 \
	  || { tail -20 $(CHECK_NEGATIVE_DIR)/turn.log; exit 1; }
	@grep '^check:' $(CHECK_NEGATIVE_DIR)/turn.log
	@grep -q '^check: PASS sram_orientation' $(CI_DIR)/a2a_slice/check_floorplan.log \
	  || { echo "check: negative test needs a pass of the SRAM orientation from pnr-check-a2a_slice first"; exit 1; }
	@$(call pnr_environment,a2a_slice) CHECK_DATABASE=$(abspath $(CHECK_NEGATIVE_DIR))/turned.odb \
	  $(PNR) -exit scripts/check_floorplan.tcl > $(CHECK_NEGATIVE_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep '^check: FAIL' $(CHECK_NEGATIVE_DIR)/check_floorplan.log; \
	  if [ $$status -eq 0 ]; then echo "check: negative test FAILED, the turned SRAM passed the check"; exit 1; fi; \
	  if ! grep -q '^check: FAIL sram_orientation' $(CHECK_NEGATIVE_DIR)/check_floorplan.log; then \
	    echo "check: negative test FAILED, the check failed but not on the SRAM orientation"; exit 1; fi; \
	  echo "check: negative test passed, the turned SRAM fails the check"
