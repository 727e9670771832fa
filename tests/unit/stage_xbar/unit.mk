# Staging crossbar unit test

include tools/tools.mk

STAGE_XBAR_DIR ?= build/unit_staging
STAGE_XBAR_FILES := tests/unit/stage_xbar/files.f
STAGE_XBAR_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
STAGE_XBAR_SEEDS ?= 1 2 3
STAGE_XBAR_STUCK := stage_xbar_tb.u_dut.gen_bank[5].u_bank.u_sram.u_macro

.PHONY: stage_xbar_unit stage_xbar_sim stage_xbar_read_lead stage_xbar_write_lag stage_xbar_bist_fault \
  stage_xbar_verilator

stage_xbar_unit: stage_xbar_sim stage_xbar_read_lead stage_xbar_write_lag stage_xbar_bist_fault stage_xbar_verilator
	@echo "stage_xbar unit: every run passed"

# Run the crossbar test at each seed
stage_xbar_sim:
	@mkdir -p $(STAGE_XBAR_DIR)
	@test -f $(STAGE_XBAR_CELLS) || { echo "missing clock gate cell model $(STAGE_XBAR_CELLS)"; exit 1; }
	@for seed in $(STAGE_XBAR_SEEDS); do \
	  echo "stage_xbar unit: simulator, test xbar, seed $$seed"; \
	  $(SIM) sim -f $(STAGE_XBAR_FILES) $(STAGE_XBAR_CELLS) --top stage_xbar_tb --seed $$seed +test=xbar \
	    > $(STAGE_XBAR_DIR)/xbar_$$seed.log 2>&1; \
	  status=$$?; \
	  grep -E '^(PASS|FAIL|ERROR|FIGURE|RESULT)' $(STAGE_XBAR_DIR)/xbar_$$seed.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/xbar_$$seed.log; then \
	    echo "stage_xbar unit: seed $$seed failed, see $(STAGE_XBAR_DIR)/xbar_$$seed.log"; exit 1; \
	  fi; \
	done

# Hold the scatter read's even half off bank 0 twice and expect every read back
stage_xbar_read_lead:
	@mkdir -p $(STAGE_XBAR_DIR)
	@test -f $(STAGE_XBAR_CELLS) || { echo "missing clock gate cell model $(STAGE_XBAR_CELLS)"; exit 1; }
	@echo "stage_xbar unit: simulator, test read_lead"
	@$(SIM) sim -f $(STAGE_XBAR_FILES) $(STAGE_XBAR_CELLS) --top stage_xbar_tb --seed 1 +test=read_lead \
	  > $(STAGE_XBAR_DIR)/read_lead.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|RESULT)' $(STAGE_XBAR_DIR)/read_lead.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/read_lead.log; then \
	  echo "stage_xbar unit: read_lead failed, see $(STAGE_XBAR_DIR)/read_lead.log"; exit 1; \
	fi

# Hold the gather write's even half on bank 6 and start each transmit read at the write's report
stage_xbar_write_lag:
	@mkdir -p $(STAGE_XBAR_DIR)
	@test -f $(STAGE_XBAR_CELLS) || { echo "missing clock gate cell model $(STAGE_XBAR_CELLS)"; exit 1; }
	@echo "stage_xbar unit: simulator, test write_lag"
	@$(SIM) sim -f $(STAGE_XBAR_FILES) $(STAGE_XBAR_CELLS) --top stage_xbar_tb --seed 1 +test=write_lag \
	  > $(STAGE_XBAR_DIR)/write_lag.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|RESULT)' $(STAGE_XBAR_DIR)/write_lag.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/write_lag.log; then \
	  echo "stage_xbar unit: write_lag failed, see $(STAGE_XBAR_DIR)/write_lag.log"; exit 1; \
	fi

# Give bank 5 a stuck bit and expect BIST to flag that bank alone
stage_xbar_bist_fault:
	@mkdir -p $(STAGE_XBAR_DIR)
	@echo "stage_xbar unit: simulator, test bist_fault, stuck bit in bank 5"
	@$(SIM) sim -f $(STAGE_XBAR_FILES) $(STAGE_XBAR_CELLS) --top stage_xbar_tb --seed 1 +test=bist_fault \
	  +stuck_bank=5 '+sram_stuck=$(STAGE_XBAR_STUCK)' > $(STAGE_XBAR_DIR)/bist_fault.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|RESULT)|mb_fail' $(STAGE_XBAR_DIR)/bist_fault.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/bist_fault.log; then \
	  echo "stage_xbar unit: bist_fault failed, see $(STAGE_XBAR_DIR)/bist_fault.log"; exit 1; \
	fi

# Build and run the same bench in Verilator, as the sign-off bench does
stage_xbar_verilator:
	@mkdir -p $(STAGE_XBAR_DIR)/verilator
	@echo "stage_xbar unit: Verilator build"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(THREADS) \
	  --top-module stage_xbar_tb -Mdir $(STAGE_XBAR_DIR)/verilator -o stage_xbar_tb \
	  -f $(STAGE_XBAR_FILES) $(STAGE_XBAR_CELLS) > $(STAGE_XBAR_DIR)/verilator_build.log 2>&1 \
	  || { tail -20 $(STAGE_XBAR_DIR)/verilator_build.log; echo "stage_xbar unit: Verilator build failed"; exit 1; }
	@echo "stage_xbar unit: Verilator run, test xbar"
	@$(STAGE_XBAR_DIR)/verilator/stage_xbar_tb +test=xbar > $(STAGE_XBAR_DIR)/verilator_xbar.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|FIGURE|RESULT)' $(STAGE_XBAR_DIR)/verilator_xbar.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/verilator_xbar.log; then \
	  echo "stage_xbar unit: Verilator run failed"; exit 1; \
	fi
	@echo "stage_xbar unit: Verilator run, test read_lead"
	@$(STAGE_XBAR_DIR)/verilator/stage_xbar_tb +test=read_lead > $(STAGE_XBAR_DIR)/verilator_read_lead.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|RESULT)' $(STAGE_XBAR_DIR)/verilator_read_lead.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/verilator_read_lead.log; then \
	  echo "stage_xbar unit: Verilator run of read_lead failed"; exit 1; \
	fi
	@echo "stage_xbar unit: Verilator run, test write_lag"
	@$(STAGE_XBAR_DIR)/verilator/stage_xbar_tb +test=write_lag > $(STAGE_XBAR_DIR)/verilator_write_lag.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|ERROR|RESULT)' $(STAGE_XBAR_DIR)/verilator_write_lag.log; \
	if [ $$status -ne 0 ] || ! grep -q '^RESULT PASS' $(STAGE_XBAR_DIR)/verilator_write_lag.log; then \
	  echo "stage_xbar unit: Verilator run of write_lag failed"; exit 1; \
	fi
