# Layout checks of continuous integration

ifndef pnr_environment
include flow/flow.mk
endif

CI_DIR ?= build/ci_checks

# Override these to check another database, constraint folder or netlist file
CI_DATABASE ?=
CI_SDC ?=
CI_NETLIST ?=

.PHONY: ci-flow ci-checks-a2a_slice

# Run the slice through placement, its checks and the placed equivalence
ci-flow:
	@start=$$(date +%s); \
	  echo "ci: synthesis of a2a_slice"; \
	  $(MAKE) --no-print-directory -f tools/tools.mk -f tools/synth.mk synth-a2a_slice || exit 1; \
	  echo "ci: layout of a2a_slice through placement"; \
	  $(MAKE) --no-print-directory -f flow/flow.mk pnr-a2a_slice-place || exit 1; \
	  echo "ci: checks of the placed a2a_slice"; \
	  $(MAKE) --no-print-directory -f flow/ci.mk ci-checks-a2a_slice || exit 1; \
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
