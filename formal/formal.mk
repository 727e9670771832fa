# Property checks of the staging write port

FORMAL_DIR ?= build/formal
FORMAL_TIMEOUT ?= 600

.PHONY: formal formal-negative formal-ready

# Prove the write port's streams on the port itself and with each surviving mutant applied
# The exact jobs add that the chunk count holds the ready low only with four chunks in the tag
# store, which mutant 95 does not keep.
FORMAL_PROOFS := original:prove mutant95:prove mutant105:prove original:prove_exact mutant105:prove_exact

formal:
	@mkdir -p $(FORMAL_DIR)
	@passed=0; failed=0; \
	for job in $(FORMAL_PROOFS); do \
	  port=$${job%%:*}; task=$${job##*:}; \
	  if FORMAL_DIR=$(FORMAL_DIR) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) sh formal/formal_job.sh $${port}_$$task $$port $$task PASS; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Run the same checks on bad ports, each of which must give a counterexample
# The whole proof fails within its first six cycles on two of them, so it runs there as well as
# the port-level checks alone. The third needs more cycles than the proof's base case covers.
FORMAL_BAD_JOBS := unbounded:prove unbounded:contract three_tags:prove three_tags:contract stuck_count:contract

formal-negative:
	@mkdir -p $(FORMAL_DIR)
	@passed=0; failed=0; \
	for job in $(FORMAL_BAD_JOBS); do \
	  port=$${job%%:*}; task=$${job##*:}; \
	  if FORMAL_DIR=$(FORMAL_DIR) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) sh formal/formal_job.sh $${port}_$$task $$port $$task FAIL; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal: negative tests $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Compare each mutant's outputs with the unchanged port's, cycle by cycle, from the same inputs
# Both must differ. The counterexamples show the ready differing first, which is why make formal
# proves the streams of each mutant rather than its cycles.
formal-ready:
	@mkdir -p $(FORMAL_DIR)
	@passed=0; failed=0; \
	for job in mutant95 mutant105; do \
	  if FORMAL_DIR=$(FORMAL_DIR) FORMAL_TIMEOUT=$(FORMAL_TIMEOUT) sh formal/formal_job.sh $${job}_ready $$job ready FAIL; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal: ready comparisons $$passed differ as expected, $$failed failed"; \
	test $$failed -eq 0

# Compare edits of the CTRL conflict term with the register block
# START with BIST_START is refused by the two commands' own rules whatever MBIST_MODE is, so
# dropping that pair changes no output and no register, and no test can see it. Joining the last
# two pairs with a logical and must differ, which shows that the comparison can fail.
FORMAL_CTRL_JOBS := no_start_bist:equal swap_bist_and:differ

.PHONY: formal-ctrl

formal-ctrl:
	@passed=0; failed=0; \
	for job in $(FORMAL_CTRL_JOBS); do \
	  if FORMAL_DIR=$(FORMAL_DIR) sh formal/ctrl_decode.sh $${job%%:*} $${job##*:}; then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "formal-ctrl: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
