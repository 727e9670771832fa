# Peer of 2^24 chunks at the top level

include tools/tools.mk

LONG_PEER_DIR ?= build/sims/long_peer
LONG_PEER_SEED ?= 1
LONG_PEER_WINDOWS ?= 8
LONG_PEER_ARGS = +seed=$(LONG_PEER_SEED) +windows=$(LONG_PEER_WINDOWS)
LONG_PEER_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
LONG_PEER_FILES := rtl/a2a_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/spine/*.sv)) rtl/a2a_top.sv tb/models/fakeram_256x64.sv \
  model/a2a_ref_pkg.sv tb/a2a_tb_pkg.sv tb/a2a_apb_master.sv tb/a2a_dma_model.sv tb/a2a_mac_model.sv \
  tb/a2a_port_checker.sv tests/long_peer/long_peer_tb.sv

.PHONY: long-peer

# Show the bench's progress while it runs, then judge its log and exit status
long-peer: SIM_THREADS := 2
long-peer:
	@test -f $(LONG_PEER_CELLS) || { echo "long-peer: FAIL, no clock gate cell model $(LONG_PEER_CELLS)"; exit 1; }
	@mkdir -p $(LONG_PEER_DIR)
	@printf '%s\n' $(LONG_PEER_FILES) > $(LONG_PEER_DIR)/files.f
	@rm -f $(LONG_PEER_DIR)/sim.log $(LONG_PEER_DIR)/status
	@echo "long-peer: simulating the top with peer 58 of length 0xfffffff0, log in $(LONG_PEER_DIR)/sim.log"
	@start=$$(date +%s); log=$(LONG_PEER_DIR)/sim.log; \
	{ $(call sim_run,$(LONG_PEER_DIR)/files.f,long_peer_tb,$(LONG_PEER_SEED),$(LONG_PEER_ARGS),$(LONG_PEER_CELLS)); \
	  echo $$? > $(LONG_PEER_DIR)/status; } 2>&1 | tee $$log | grep --line-buffered -E '^(long_peer|ERROR)'; \
	status=$$(cat $(LONG_PEER_DIR)/status 2>/dev/null || echo none); \
	if [ "$$status" = 0 ] && grep -q '^long_peer: PASS' $$log && ! grep -q -E '^ERROR|long_peer: FAIL' $$log; then \
	  echo "long-peer: PASS in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "long-peer: FAIL in $$(( $$(date +%s) - start )) s (exit $$status, $$log)"; exit 1; \
	fi
