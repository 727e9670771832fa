# ACTIVE held over the last host writes and late chunks

include tools/tools.mk

ifndef BENCH_TB
include tb/bench.mk
endif

ACTIVE_DRAIN_DIR ?= build/sims/active_drain
ACTIVE_DRAIN_SEED ?= 1

# RTL folder under test; another commit's RTL can be exported to a folder and named here
ACTIVE_DRAIN_RTL_DIR ?= rtl
ACTIVE_DRAIN_RTL = $(ACTIVE_DRAIN_RTL_DIR)/a2a_pkg.sv $(sort $(wildcard $(ACTIVE_DRAIN_RTL_DIR)/lib/*.sv)) \
  $(sort $(wildcard $(ACTIVE_DRAIN_RTL_DIR)/slice/*.sv)) $(sort $(wildcard $(ACTIVE_DRAIN_RTL_DIR)/spine/*.sv)) \
  $(ACTIVE_DRAIN_RTL_DIR)/a2a_top.sv tb/models/fakeram_256x64.sv
ACTIVE_DRAIN_TB := model/a2a_ref_pkg.sv tb/a2a_tb_pkg.sv tb/a2a_apb_master.sv tb/a2a_dma_model.sv \
  tb/a2a_mac_model.sv tb/a2a_port_checker.sv tests/active_drain/active_drain_tb.sv

.PHONY: active-drain

active-drain: SIM_THREADS := 2
active-drain:
	@mkdir -p $(ACTIVE_DRAIN_DIR)
	@printf '%s\n' $(ACTIVE_DRAIN_RTL) $(ACTIVE_DRAIN_TB) > $(ACTIVE_DRAIN_DIR)/files.f
	@start=$$(date +%s); log=$(ACTIVE_DRAIN_DIR)/sim.log; \
	echo "active-drain: simulating the top from $(ACTIVE_DRAIN_RTL_DIR), log in $$log"; \
	$(call sim_run,$(ACTIVE_DRAIN_DIR)/files.f,active_drain_tb,$(ACTIVE_DRAIN_SEED),+seed=$(ACTIVE_DRAIN_SEED) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_CELLS)) \
	  > $$log 2>&1; status=$$?; \
	grep -E '^(active_drain: |ERROR)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^active_drain: PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  echo "active-drain: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -v -E '^(active_drain: |ERROR)' $$log | grep -m 10 -i 'error'; \
	  echo "active-drain: FAIL in $$(( $$(date +%s) - start )) s (simulator exit $$status, $$log)"; exit 1; \
	fi
