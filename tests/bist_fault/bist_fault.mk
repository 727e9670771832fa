# BIST with a stuck bit in one SRAM model

include tools/tools.mk

ifndef BENCH_TB
include tb/bench.mk
endif

BIST_FAULT_DIR ?= $(BENCH_DIR)/bist_fault
BIST_FAULT_SEED ?= 3

# SRAM 11 is bank 3 of slice 1, named by its path, and SRAM 33 is table 1, named by its BIST index
BIST_FAULT_BANK := a2a_tb.dut.u_slice1.u_stage.gen_bank[3].u_bank.u_sram.u_macro
BIST_FAULT_TABLE := 33

BIST_FAULT_SIM = $(call sim_run,$(BENCH_DIR)/files.f,a2a_tb,$(BIST_FAULT_SEED),+test=bist,$(BENCH_CELLS))

.PHONY: bist-fault

# Two faults that BIST must flag, and one wrong expectation that the bench must refuse
bist-fault: bench-filelist
	@mkdir -p $(BIST_FAULT_DIR)
	@echo "bist-fault: stuck bit in SRAM 11 (slice 1 bank 3)"
	@$(BIST_FAULT_SIM) '+sram_stuck=$(BIST_FAULT_BANK)' +expect_fail=11 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BIST_FAULT_DIR)/bank.log 2>&1; \
	if grep -v '^- ' $(BIST_FAULT_DIR)/bank.log | tail -1 | grep -q '^BENCH PASS'; then \
	  echo "bist-fault: SRAM 11 flagged alone, pass"; \
	else \
	  echo "bist-fault: SRAM 11 FAIL ($(BIST_FAULT_DIR)/bank.log)"; grep -m 5 '^ERROR' $(BIST_FAULT_DIR)/bank.log; exit 1; \
	fi
	@echo "bist-fault: stuck bit in SRAM 33 (table 1)"
	@$(BIST_FAULT_SIM) '+sram_stuck=$(BIST_FAULT_TABLE)' +expect_fail=33 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BIST_FAULT_DIR)/table.log 2>&1; \
	if grep -v '^- ' $(BIST_FAULT_DIR)/table.log | tail -1 | grep -q '^BENCH PASS'; then \
	  echo "bist-fault: SRAM 33 flagged alone, pass"; \
	else \
	  echo "bist-fault: SRAM 33 FAIL ($(BIST_FAULT_DIR)/table.log)"; grep -m 5 '^ERROR' $(BIST_FAULT_DIR)/table.log; exit 1; \
	fi
	@echo "bist-fault: stuck bit in SRAM 11 with SRAM 12 expected, which the bench must refuse"
	@$(BIST_FAULT_SIM) '+sram_stuck=$(BIST_FAULT_BANK)' +expect_fail=12 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(BIST_FAULT_DIR)/wrong.log 2>&1; \
	if grep -q '^BENCH FAIL' $(BIST_FAULT_DIR)/wrong.log && grep -q 'BIST_FAIL0 00000800, expected 00001000' $(BIST_FAULT_DIR)/wrong.log; then \
	  echo "bist-fault: wrong expectation refused, pass"; \
	else \
	  echo "bist-fault: wrong expectation not refused ($(BIST_FAULT_DIR)/wrong.log)"; exit 1; \
	fi
	@echo "bist-fault: all cases pass"
