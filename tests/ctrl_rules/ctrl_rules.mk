# CTRL write rules at the APB port

include tools/tools.mk

ifndef BENCH_TB
include tb/bench.mk
endif

CTRL_RULES_DIR ?= build/sims/ctrl_rules
CTRL_RULES_SEED ?= 1

# RTL folder under test; another commit's RTL can be exported to a folder and named here
CTRL_RULES_RTL_DIR ?= rtl
CTRL_RULES_RTL = $(CTRL_RULES_RTL_DIR)/a2a_pkg.sv $(sort $(wildcard $(CTRL_RULES_RTL_DIR)/lib/*.sv)) \
  $(sort $(wildcard $(CTRL_RULES_RTL_DIR)/slice/*.sv)) $(sort $(wildcard $(CTRL_RULES_RTL_DIR)/spine/*.sv)) \
  $(CTRL_RULES_RTL_DIR)/a2a_top.sv tb/models/fakeram_256x64.sv
CTRL_RULES_TB := model/a2a_ref_pkg.sv tb/a2a_tb_pkg.sv tb/a2a_apb_master.sv tb/a2a_dma_model.sv \
  tb/a2a_mac_model.sv tb/a2a_port_checker.sv tests/ctrl_rules/ctrl_rules_tb.sv

.PHONY: ctrl-rules

ctrl-rules: SIM_THREADS := 2
ctrl-rules:
	@mkdir -p $(CTRL_RULES_DIR)
	@printf '%s\n' $(CTRL_RULES_RTL) $(CTRL_RULES_TB) > $(CTRL_RULES_DIR)/files.f
	@start=$$(date +%s); log=$(CTRL_RULES_DIR)/sim.log; \
	echo "ctrl-rules: simulating the top from $(CTRL_RULES_RTL_DIR), log in $$log"; \
	$(call sim_run,$(CTRL_RULES_DIR)/files.f,ctrl_rules_tb,$(CTRL_RULES_SEED),+seed=$(CTRL_RULES_SEED) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_CELLS)) \
	  > $$log 2>&1; status=$$?; \
	grep -E '^(ctrl_rules: |ERROR)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^ctrl_rules: PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  echo "ctrl-rules: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -v -E '^(ctrl_rules: |ERROR)' $$log | grep -m 10 -i 'error'; \
	  echo "ctrl-rules: FAIL in $$(( $$(date +%s) - start )) s (simulator exit $$status, $$log)"; exit 1; \
	fi
