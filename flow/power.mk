# Workload power by unit and group, read from each level's sign-off run
# The tables use the sign-off's layout, parasitics and workload activity. They are written twice,
# once with that activity and once with only the clock network moving, which gives the clock pin
# power of the registers apart from their data.

POWER_DIR ?= build/power
POWER_CLOCKS_a2a_slice = core_clk
POWER_CLOCKS_a2a_top = core_clk apb_clk

.PHONY: power-breakdown power-breakdown-a2a_slice power-breakdown-a2a_top
power-breakdown: power-breakdown-a2a_slice power-breakdown-a2a_top

power-breakdown-a2a_slice power-breakdown-a2a_top: power-breakdown-%:
	@test -f $(SIGNOFF_OUT)/$*/activity/activity.tcl -a -f $(SIGNOFF_OUT)/$*/power/power.tcl \
	  || { echo "power: no sign-off power run of $* in $(SIGNOFF_OUT)/$*"; exit 1; }
	@mkdir -p $(POWER_DIR)/$*
	@echo "power: $* from $(SIGNOFF_OUT)/$*, log in $(POWER_DIR)/$*/breakdown.log"
	@POWER_RUN=$(SIGNOFF_OUT)/$* POWER_OUT=$(POWER_DIR)/$* POWER_CLOCKS="$(POWER_CLOCKS_$*)" \
	  $(TIMER) -exit scripts/power_breakdown.tcl > $(POWER_DIR)/$*/breakdown.log 2>&1 \
	  && grep -q '^power: done' $(POWER_DIR)/$*/breakdown.log \
	  || { grep -v WARNING $(POWER_DIR)/$*/breakdown.log | tail -5; echo "power: $* FAILED"; exit 1; }
	@$(PYTHON) scripts/power_breakdown.py $(POWER_DIR)/$* $* --tsv $(POWER_DIR)/$*/units.tsv \
	  --instances $(SIGNOFF_OUT)/$*/power/instances.tsv \
	  > $(POWER_DIR)/$*/units.txt || { cat $(POWER_DIR)/$*/units.txt; exit 1; }
	@cat $(POWER_DIR)/$*/units.txt
