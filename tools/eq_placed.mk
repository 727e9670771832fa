# Equivalence of the placed netlist

ifndef EQCHECK
include tools/tools.mk
endif

EQ_PLACED_LEVELS = a2a_slice
EQ_PLACED_DIR ?= build/ci_checks/eq
PNR_DIR ?= build/pnr
EQ_PLACED_NETLIST_a2a_slice ?= $(PNR_DIR)/a2a_slice/2_place.v
EQ_PLACED_DATABASE_a2a_slice = $(PNR_DIR)/a2a_slice/2_place.odb
EQ_PLACED_SOURCES_a2a_slice = rtl/a2a_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
EQ_PLACED_CLOCKS_a2a_slice = 'core_clk'
EQ_PLACED_SCAN_ENABLE = test_se
EQ_PLACED_SCAN_OUTPUT = test_so
EQ_PLACED_BUDGET = 600

# Slow corner libraries, as synthesis reads them
EQ_PLACED_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_PLACED_LIBRARIES = $(foreach flavour,RVT LVT SLVT,$(patsubst %,$(EQ_PLACED_LIBRARY_DIR)/asap7sc7p5t_%, \
  AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib)) $(EQ_PLACED_LIBRARY_DIR)/fakeram_256x64.lib
eq_placed_comma = ,
eq_placed_space = $(subst ,, )
eq_placed_library_list = $(subst $(eq_placed_space),$(eq_placed_comma) ,$(strip $(patsubst %,'%',$(EQ_PLACED_LIBRARIES))))

.PHONY: $(addprefix eq-placed-,$(EQ_PLACED_LEVELS))

# Prove the placed netlist equal to the RTL
# The scan enable is held low, and the scan outputs are taken off the reference and off a copy of the
# netlist, because the RTL ties them off. The checker refuses a path through a symbolic link and inputs
# in its own folder, so it runs in the real folder with the level's files one folder below.
$(addprefix eq-placed-,$(EQ_PLACED_LEVELS)): eq-placed-%:
	@test -f $(EQ_PLACED_NETLIST_$*) || { echo "eq-placed: no placed netlist $(EQ_PLACED_NETLIST_$*)"; exit 1; }
	@test ! $(EQ_PLACED_DATABASE_$*) -nt $(EQ_PLACED_NETLIST_$*) \
	  || { echo "eq-placed: $(EQ_PLACED_NETLIST_$*) is older than $(EQ_PLACED_DATABASE_$*)"; exit 1; }
	@rm -rf $(EQ_PLACED_DIR)/$*
	@mkdir -p $(EQ_PLACED_DIR)/$*

# Write the reference from the RTL
	@echo "eq-placed: $* reference without $(EQ_PLACED_SCAN_OUTPUT), log in $(EQ_PLACED_DIR)/$*/reference.log"
	@$(SYNTH) ref --top $* $(addprefix --lib ,$(EQ_PLACED_LIBRARIES)) --remove-port $(EQ_PLACED_SCAN_OUTPUT) \
	  -o $(EQ_PLACED_DIR)/$*/reference.v --findings $(EQ_PLACED_DIR)/$*/reference.findings \
	  $(EQ_PLACED_SOURCES_$*) > $(EQ_PLACED_DIR)/$*/reference.log 2>&1 \
	  || { tail -20 $(EQ_PLACED_DIR)/$*/reference.log; exit 1; }

# Copy the netlist without the scan outputs
	@echo "eq-placed: $* netlist copy without $(EQ_PLACED_SCAN_OUTPUT)"
	@sed -E -e '/^\s*$(EQ_PLACED_SCAN_OUTPUT),$$/d' \
	  -e '/^\s*output\s+(\[[0-9]+:[0-9]+\]\s+)?$(EQ_PLACED_SCAN_OUTPUT);$$/d' \
	  -e '/^\s*assign\s+$(EQ_PLACED_SCAN_OUTPUT)(\[[0-9]+\])?\s*=/d' \
	  $(EQ_PLACED_NETLIST_$*) > $(EQ_PLACED_DIR)/$*/netlist.v
	@! grep -nw '$(EQ_PLACED_SCAN_OUTPUT)' $(EQ_PLACED_DIR)/$*/netlist.v | head -5 | grep . \
	  || { echo "eq-placed: $(EQ_PLACED_SCAN_OUTPUT) is still in the netlist copy"; exit 1; }

# Fill in the job
# Where the RTL leaves values open, an x of the reference may match either value, as for synthesis.
	@if grep -Eq '^(x|undriven|full_case|parallel_case) ' $(EQ_PLACED_DIR)/$*/reference.findings; \
	  then golden_x=dont_care; else golden_x=free; fi; \
	  sed -e "s|@LEVEL@|$*|g" -e "s|@LIBRARIES@|$(eq_placed_library_list)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@CLOCKS@|$(EQ_PLACED_CLOCKS_$*)|" -e "s|@SCAN_ENABLE@|$(EQ_PLACED_SCAN_ENABLE)|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_PLACED_BUDGET)|" \
	    tools/equivalence_placed.yaml > $(EQ_PLACED_DIR)/$*/equivalence.yaml; \
	  echo "eq-placed: $* job with golden_x $$golden_x, $(EQ_PLACED_SCAN_ENABLE) held at 0, budget $(EQ_PLACED_BUDGET) s"
	@! grep -n '@[A-Z_]*@' $(EQ_PLACED_DIR)/$*/equivalence.yaml || { echo "eq-placed: job left unfilled"; exit 1; }

# Run the proof, which passes only with exit 0
	@echo "eq-placed: $* with $(EQCHECK), log in $(EQ_PLACED_DIR)/$*/equivalence.out"
	@cd "$$(realpath $(EQ_PLACED_DIR))" && $(EQCHECK) --config $*/equivalence.yaml > $*/equivalence.out 2>&1; \
	  status=$$?; grep -h 'Verdict' $*/equivalence.out || echo "eq-placed: no verdict line"; \
	  if [ $$status -ne 0 ]; then echo "eq-placed: $* failed with exit $$status"; exit 1; fi
	@echo "eq-placed: $* equivalent"
