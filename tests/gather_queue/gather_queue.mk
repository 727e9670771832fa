# Gather queue pops in the cycle of a new table result

include tools/tools.mk

ifndef BENCH_TB
include tb/bench.mk
endif

GATHER_QUEUE_DIR ?= build/sims/gather_queue
GATHER_QUEUE_SEED ?= 1

# RTL folder under test; another commit's RTL can be exported to a folder and named here
GATHER_QUEUE_RTL_DIR ?= rtl
GATHER_QUEUE_RTL = $(GATHER_QUEUE_RTL_DIR)/a2a_pkg.sv $(sort $(wildcard $(GATHER_QUEUE_RTL_DIR)/lib/*.sv)) \
  $(sort $(wildcard $(GATHER_QUEUE_RTL_DIR)/slice/*.sv)) $(sort $(wildcard $(GATHER_QUEUE_RTL_DIR)/spine/*.sv)) \
  $(GATHER_QUEUE_RTL_DIR)/a2a_top.sv tb/models/fakeram_256x64.sv
GATHER_QUEUE_TB := model/a2a_ref_pkg.sv tb/a2a_tb_pkg.sv tb/a2a_apb_master.sv tb/a2a_dma_model.sv \
  tb/a2a_mac_model.sv tb/a2a_port_checker.sv tests/gather_queue/gather_queue_tb.sv

.PHONY: gather-queue

gather-queue: SIM_THREADS := 2
gather-queue:
	@mkdir -p $(GATHER_QUEUE_DIR)
	@printf '%s\n' $(GATHER_QUEUE_RTL) $(GATHER_QUEUE_TB) > $(GATHER_QUEUE_DIR)/files.f
	@start=$$(date +%s); log=$(GATHER_QUEUE_DIR)/sim.log; \
	echo "gather-queue: simulating the top from $(GATHER_QUEUE_RTL_DIR), log in $$log"; \
	$(call sim_run,$(GATHER_QUEUE_DIR)/files.f,gather_queue_tb,$(GATHER_QUEUE_SEED),+seed=$(GATHER_QUEUE_SEED) +period_ns=$(BENCH_PERIOD_NS),$(BENCH_CELLS)) \
	  > $$log 2>&1; status=$$?; \
	grep -E '^(gather_queue: |ERROR)' $$log; \
	if [ $$status -eq 0 ] && grep -q '^gather_queue: PASS' $$log && ! grep -q '^ERROR' $$log; then \
	  echo "gather-queue: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  grep -v -E '^(gather_queue: |ERROR)' $$log | grep -m 10 -i 'error'; \
	  echo "gather-queue: FAIL in $$(( $$(date +%s) - start )) s (simulator exit $$status, $$log)"; exit 1; \
	fi
