# Chomutov-A2A build

include tools/tools.mk
include tools/synth.mk
include tools/eq_placed.mk
include flow/flow.mk
include flow/backend.mk
include flow/ci.mk
include flow/checks.mk
include flow/handoff.mk
include flow/power.mk
include tb/bench.mk
include tb/timed.mk
include model/murphi/model.mk
include formal/formal.mk
include tests/unit/stage_xbar/unit.mk
include tests/unit/slice_smoke/unit.mk
include tests/unit/spine_smoke/unit.mk
include tests/bist_fault/bist_fault.mk
include tests/scan/scan.mk
include tests/long_peer/long_peer.mk
include tests/active_drain/active_drain.mk
include tests/ctrl_rules/ctrl_rules.mk
include tests/gather_queue/gather_queue.mk
include tests/reset_start/reset_start.mk
include doc/generated/generated.mk

.DEFAULT_GOAL := help
SIGNOFF_OUT := build/signoff
LEVELS := a2a_slice a2a_top

.PHONY: help unit signoff-ci signoff-ci-a2a_slice signoff-ci-a2a_top early early-a2a_slice early-a2a_top ci

help:
	@echo "tests:    make ci (what CI runs), unit, long-peer, active-drain, ctrl-rules, gather-queue, reset-start, reset-start-netlist, bench, bench-sim, bench-negative, bist-fault, model, formal, formal-negative, formal-ready, formal-ctrl, timed"
	@echo "build:    make synth, eq-a2a_slice, eq-a2a_top, pnr, pnr-check, ci-flow, handoff, handoff-negative, integration-tables"
	@echo "sign-off: make signoff (everything), signoff-ci, early, checks, scan-shift, reset-x, bist-cycles"

# Unit and project tests
unit: stage_xbar_unit slice_smoke spine_smoke bist-fault long-peer active-drain ctrl-rules gather-queue reset-start formal-ctrl

signoff-ci: signoff-ci-a2a_slice signoff-ci-a2a_top

# Sign-off groups that need only the sources: the lock, the design, the bench, coverage and mutants
SIGNOFF_CI_THREADS ?= 8
signoff-ci-a2a_slice signoff-ci-a2a_top: signoff-ci-%:
	@echo "ci: sign-off lock, design, bench, coverage and mutants of $*"
	@$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CI_THREADS) --out $(SIGNOFF_OUT)/$*.ci

# Constraints and taps before routing: the slice on its placed layout, the top on its netlist
# Sign-off takes a DEF here. The slice is never placed from this target: CI places it in an earlier
# step, and a DEF older than its database is refused.
EARLY_OUT ?= build/signoff_early
EARLY_DEF_a2a_slice ?= $(PNR_DIR)/a2a_slice/2_place.def
EARLY_NETLIST_a2a_top ?= $(SYNTH_DIR)/a2a_top/netlist.v

early: early-a2a_slice early-a2a_top

early-a2a_slice:
	@test -f $(EARLY_DEF_a2a_slice) || { echo "ci: no placed layout $(EARLY_DEF_a2a_slice)"; exit 1; }
	@test ! $(basename $(EARLY_DEF_a2a_slice)).odb -nt $(EARLY_DEF_a2a_slice) \
	  || { echo "ci: $(EARLY_DEF_a2a_slice) is older than its database"; exit 1; }
	@echo "ci: early sign-off of a2a_slice on $(EARLY_DEF_a2a_slice), reports in $(EARLY_OUT)/a2a_slice"
	@$(SIGNOFF) run signoff/a2a_slice.toml --early $(EARLY_DEF_a2a_slice) -j $(THREADS) --out $(EARLY_OUT)/a2a_slice

early-a2a_top: $(EARLY_NETLIST_a2a_top)
	@echo "ci: early sign-off of a2a_top on $(EARLY_NETLIST_a2a_top), reports in $(EARLY_OUT)/a2a_top"
	@$(SIGNOFF) run signoff/a2a_top.toml --early $(EARLY_NETLIST_a2a_top) -j $(THREADS) --out $(EARLY_OUT)/a2a_top

# Supply feed points of the top's sign-off, from the floorplan's feed list
# The sign-off configuration holds them as a generated file, which must match the floorplan.
FEEDS_LIST = $(PNR_DIR)/a2a_top/supply_feeds.txt
FEEDS_TOML = signoff/a2a_top.feeds.toml

.PHONY: signoff-feeds signoff-feeds-check
# Both read the feed list of the top's last floorplan and never rebuild it
signoff-feeds:
	@python3 scripts/supply_feeds.py $(FEEDS_LIST) $(FEEDS_TOML)

signoff-feeds-check:
	@mkdir -p build/feeds
	@python3 scripts/supply_feeds.py $(FEEDS_LIST) build/feeds/a2a_top.feeds.toml
	@if cmp -s build/feeds/a2a_top.feeds.toml $(FEEDS_TOML); then \
	  echo "feeds: $(FEEDS_TOML) matches the floorplan"; \
	else \
	  echo "feeds: FAIL $(FEEDS_TOML) differs from the floorplan's feed list, run make signoff-feeds"; exit 1; \
	fi

# Add the two levels' static IR drops at each slice and hold the sum to 3% a rail
# The slice's own worst drop is added to the top's drop at each slice instance, both from the last
# whole sign-off of each level.
IR_SUM_LIMIT ?= 3
IR_SUPPLY ?= 0.7
IR_SUM_INPUTS = $(SIGNOFF_OUT)/a2a_top/ir $(SIGNOFF_OUT)/a2a_slice/report.json

.PHONY: ir-sum ir-sum-negative
ir-sum:
	@python3 scripts/ir_sum.py $(IR_SUM_INPUTS) $(IR_SUM_LIMIT) $(IR_SUPPLY)

# Ask for 1% across both levels, which the slice's own drop and the top's cannot meet together
ir-sum-negative:
	@mkdir -p build/checks
	@if python3 scripts/ir_sum.py $(IR_SUM_INPUTS) 1 $(IR_SUPPLY) > build/checks/ir_sum_negative.log 2>&1; then \
	  echo "ir-sum: negative test FAILED, a 1% limit passed the check"; exit 1; fi
	@grep -q '^ir-sum: FAIL' build/checks/ir_sum_negative.log \
	  || { echo "ir-sum: negative test FAILED, the check failed but not on the sum"; exit 1; }
	@echo "ir-sum: negative test passed, a 1% limit fails the check"

# Rebuild every level to GDS, sign off each level, and run the project's own checks
# The slice's sign-off runs beside the top's layout, and the project's checks beside the top's
# sign-off, each side in a log of its own. Each pair fits in the machine's memory, the top's
# sign-off taking about 13 GB.
SIGNOFF_THREADS ?= 4
SIGNOFF_THREADS_a2a_slice ?= 4
SIGNOFF_THREADS_a2a_top ?= 8
SIGNOFF_CHECKS := unit checks pnr-check scan-shift reset-x reset-start-netlist bist-cycles integration-tables-check handoff \
  checks-negative scan-shift-negative reset-x-negative bist-cycles-negative handoff-negative
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs

# Run make targets in turn into a log, and list the failed ones in a file: $(call signoff_steps,NAME,TARGETS)
signoff_steps = for step in $(2); do \
    echo "signoff: step $$step"; \
    $(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_LOGS)/$(1).failed; \
  done > $(SIGNOFF_LOGS)/$(1).log 2>&1

.PHONY: signoff signoff-full-a2a_slice signoff-full-a2a_top
signoff:
	@rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); start=$$(date +%s); \
	echo "signoff: slice layout, log in $(SIGNOFF_LOGS)/slice_layout.log"; \
	$(call signoff_steps,slice_layout,pnr-a2a_slice-backend); \
	echo "signoff: top layout and slice sign-off side by side, logs in $(SIGNOFF_LOGS)"; \
	( $(call signoff_steps,top_layout,pnr-a2a_top-backend) ) & \
	$(call signoff_steps,slice_signoff,signoff-full-a2a_slice); \
	wait; \
	$(call signoff_steps,feeds,signoff-feeds-check); \
	echo "signoff: top sign-off and project checks side by side, logs in $(SIGNOFF_LOGS)"; \
	( $(call signoff_steps,checks,$(SIGNOFF_CHECKS)) ) & \
	$(call signoff_steps,top_signoff,signoff-full-a2a_top); \
	wait; \
	$(call signoff_steps,ir_sum,ir-sum ir-sum-negative); \
	for log in slice_layout top_layout slice_signoff feeds top_signoff checks ir_sum; do \
	  grep -hE '^(signoff: step|SIGNOFF|checks: (negative tests )?[0-9]|check: a2a_(slice|top), [0-9]|scan-shift-|reset-x|reset-start|long-peer|active-drain|ctrl-rules|gather-queue|formal-ctrl: [0-9]|bist-cycles|feeds:|handoff: ([0-9]|PASS the nominal|FAIL the)|integration|RESULT|bist-fault: all|SPINE SMOKE|PASS slice_smoke|ir-sum: ([0-9]|pass|FAIL|negative))' $(SIGNOFF_LOGS)/$$log.log; \
	done; \
	failed=$$(cat $(SIGNOFF_LOGS)/*.failed 2>/dev/null | tr '\n' ' '); \
	echo "signoff: took $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every level signed off and every check passed"

signoff-full-a2a_slice signoff-full-a2a_top: signoff-full-%:
	@echo "signoff: whole run of $*, reports in $(SIGNOFF_OUT)/$*"
	@$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS_$*) --out $(SIGNOFF_OUT)/$*

# Everything that continuous integration runs, with a count at the end
CI_STEPS := slice_smoke spine_smoke long-peer active-drain ctrl-rules gather-queue reset-start formal-ctrl signoff-ci-a2a_slice signoff-ci-a2a_top synth-a2a_slice eq-a2a_slice \
  pnr-a2a_slice-place ci-checks-a2a_slice eq-placed-a2a_slice pnr-check-a2a_slice pnr-check-negative-a2a_slice \
  early-a2a_slice synth-a2a_top early-a2a_top

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	    echo "ci: step $$step FAILED"; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "ci: failed steps:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
