# Integration tables generated from the routed layouts

PNR_DIR ?= build/pnr
INTEGRATION_TABLES_DIR ?= doc/generated
INTEGRATION_BUILD_DIR ?= build/integration_tables
INTEGRATION_TIMEOUT ?= 900
INTEGRATION_SCRIPTS = gen_bist_map gen_scan_chains gen_pin_map
INTEGRATION_TABLES = bist_map.rst scan_chains.rst scan_chains.txt pin_map.rst clock_pins.rst

integration_environment = TABLES_DIR=$(CURDIR)/$(INTEGRATION_BUILD_DIR)/tables RTL_DIR=$(CURDIR)/rtl \
  TOP_DATABASE=$(CURDIR)/$(PNR_DIR)/a2a_top/5_final.odb SLICE_DATABASE=$(CURDIR)/$(PNR_DIR)/a2a_slice/5_final.odb \
  TOP_CHAINS=$(CURDIR)/$(PNR_DIR)/a2a_top/chains.txt SLICE_CHAINS=$(CURDIR)/$(PNR_DIR)/a2a_slice/chains.txt \
  SRAM_MASTER=fakeram_256x64

.PHONY: integration-tables integration-tables-check integration-tables-build

# Generate every table into a fresh folder
# A script that fails, times out or leaves a table unwritten fails the target, so a partial set
# never reaches the documents.
integration-tables-build:
	@rm -rf $(INTEGRATION_BUILD_DIR)/tables $(INTEGRATION_BUILD_DIR)/logs
	@mkdir -p $(INTEGRATION_BUILD_DIR)/tables $(INTEGRATION_BUILD_DIR)/logs
	@failed=0; \
	for script in $(INTEGRATION_SCRIPTS); do \
	  log=$(INTEGRATION_BUILD_DIR)/logs/$$script.log; \
	  echo "tables: $$script, log in $$log"; \
	  $(integration_environment) timeout $(INTEGRATION_TIMEOUT) $(PNR) -exit scripts/$$script.tcl > $$log 2>&1; status=$$?; \
	  grep -E '^(bist_map|scan_chains|pin_map): ' $$log || tail -5 $$log; \
	  if [ $$status -ne 0 ]; then echo "tables: $$script FAILED with exit $$status"; failed=1; fi; \
	done; \
	for table in $(INTEGRATION_TABLES); do \
	  test -s $(INTEGRATION_BUILD_DIR)/tables/$$table || { echo "tables: $$table was not written"; failed=1; }; \
	done; \
	test $$failed -eq 0

# Regenerate the committed tables
integration-tables: integration-tables-build
	@mkdir -p $(INTEGRATION_TABLES_DIR)
	@for table in $(INTEGRATION_TABLES); do cp $(INTEGRATION_BUILD_DIR)/tables/$$table $(INTEGRATION_TABLES_DIR)/; done
	@echo "tables: $(words $(INTEGRATION_TABLES)) tables written to $(INTEGRATION_TABLES_DIR)"

# Compare the committed tables with the routed layouts
integration-tables-check: integration-tables-build
	@differ=0; \
	for table in $(INTEGRATION_TABLES); do \
	  if [ ! -f $(INTEGRATION_TABLES_DIR)/$$table ]; then \
	    echo "tables: FAIL $(INTEGRATION_TABLES_DIR)/$$table is missing"; differ=$$((differ + 1)); \
	  elif ! cmp -s $(INTEGRATION_BUILD_DIR)/tables/$$table $(INTEGRATION_TABLES_DIR)/$$table; then \
	    echo "tables: FAIL $(INTEGRATION_TABLES_DIR)/$$table differs from the layouts:"; \
	    diff $(INTEGRATION_TABLES_DIR)/$$table $(INTEGRATION_BUILD_DIR)/tables/$$table | head -8; \
	    differ=$$((differ + 1)); \
	  else \
	    echo "tables: PASS $$table"; \
	  fi; \
	done; \
	echo "tables: $$differ of $(words $(INTEGRATION_TABLES)) tables differ"; \
	test $$differ -eq 0
