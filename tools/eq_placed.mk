# Equivalence of the layout netlists

ifndef EQCHECK
include tools/tools.mk
endif
ifndef SYNTH_INPUTS_a2a_slice
include tools/synth.mk
endif

EQ_PLACED_LEVELS = a2a_slice a2a_top
EQ_PLACED_DIR ?= build/eq_placed
PNR_DIR ?= build/pnr
SYNTH_DIR ?= build/synth
PYTHON ?= python3

# Netlist under proof, for instance the routed one (5_final.v) or one of the top with the slices as macros
EQ_PLACED_NETLIST_a2a_slice ?= $(PNR_DIR)/a2a_slice/2_place.v
EQ_PLACED_NETLIST_a2a_top ?= $(PNR_DIR)/a2a_top/2_place.v

# Database that eq-placed-netlist-LEVEL writes the netlist from
EQ_PLACED_DATABASE_a2a_slice ?= $(PNR_DIR)/a2a_slice/2_place.odb
EQ_PLACED_DATABASE_a2a_top ?= $(PNR_DIR)/a2a_top/2_place.odb

EQ_PLACED_CLOCKS_a2a_slice = 'core_clk'
EQ_PLACED_CLOCKS_a2a_top = 'core_clk', 'apb_clk'
EQ_PLACED_CONTROL_RULE_a2a_slice = on
EQ_PLACED_CONTROL_RULE_a2a_top = off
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

.PHONY: $(addprefix eq-placed-,$(EQ_PLACED_LEVELS)) $(addprefix eq-placed-netlist-,$(EQ_PLACED_LEVELS))

# Write a level's netlist from a layout database, without physical-only cells
$(addprefix eq-placed-netlist-,$(EQ_PLACED_LEVELS)): eq-placed-netlist-%:
	@test -f $(EQ_PLACED_DATABASE_$*) || { echo "eq-placed: no database $(EQ_PLACED_DATABASE_$*)"; exit 1; }
	@mkdir -p $(dir $(EQ_PLACED_NETLIST_$*))
	@echo "eq-placed: $* netlist $(EQ_PLACED_NETLIST_$*) from $(EQ_PLACED_DATABASE_$*)"
	@EQ_DATABASE=$(EQ_PLACED_DATABASE_$*) EQ_NETLIST=$(EQ_PLACED_NETLIST_$*) \
	  $(PNR) -exit tools/eq_netlist.tcl > $(basename $(EQ_PLACED_NETLIST_$*)).netlist.log 2>&1 \
	  || { tail -20 $(basename $(EQ_PLACED_NETLIST_$*)).netlist.log; exit 1; }
	@grep '^eq-netlist:' $(basename $(EQ_PLACED_NETLIST_$*)).netlist.log

# Prove the layout netlist equal to the RTL, in two steps
# eq-LEVEL proves the synthesized netlist equal to the RTL, and this target proves the layout netlist
# equal to the synthesized one. A direct proof against the RTL ends undecided, because the checker's
# register search takes the stored bit of an SDFH scan flop at the wrong polarity. Against the
# synthesized netlist the flops keep their instance names and are paired at once.
# The scan enable is held low, and the scan outputs become plain wires in both copies, because
# synthesis ties them off and layout stitches the chains to them.
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with the level's files one folder below.
$(addprefix eq-placed-,$(EQ_PLACED_LEVELS)): eq-placed-%: eq-%
	@test -f $(EQ_PLACED_NETLIST_$*) || { echo "eq-placed: no layout netlist $(EQ_PLACED_NETLIST_$*)"; exit 1; }
	@test ! $(basename $(EQ_PLACED_NETLIST_$*)).odb -nt $(EQ_PLACED_NETLIST_$*) \
	  || { echo "eq-placed: $(EQ_PLACED_NETLIST_$*) is older than its database"; exit 1; }
	@test ! $(SYNTH_DIR)/$*/netlist.v -nt $(EQ_PLACED_NETLIST_$*) \
	  || { echo "eq-placed: $(EQ_PLACED_NETLIST_$*) is older than $(SYNTH_DIR)/$*/netlist.v, so it was laid out from another"; exit 1; }
	@rm -rf $(EQ_PLACED_DIR)/$*
	@mkdir -p $(EQ_PLACED_DIR)/$*

# Copy both netlists with the scan outputs as wires
	@echo "eq-placed: $* copies of $(SYNTH_DIR)/$*/netlist.v and $(EQ_PLACED_NETLIST_$*) without $(EQ_PLACED_SCAN_OUTPUT)"
	@$(PYTHON) tools/eq_port_drop.py --top $* --port $(EQ_PLACED_SCAN_OUTPUT) \
	  $(SYNTH_DIR)/$*/netlist.v $(EQ_PLACED_DIR)/$*/synthesized.v
	@$(PYTHON) tools/eq_port_drop.py --top $* --port $(EQ_PLACED_SCAN_OUTPUT) \
	  $(EQ_PLACED_NETLIST_$*) $(EQ_PLACED_DIR)/$*/layout.v
	@cp $(SYNTH_DIR)/$*/reference.v.boxes $(EQ_PLACED_DIR)/$*/boxes.v

# Fill in the job
	@sed -e "s|@LEVEL@|$*|g" -e "s|@LIBRARIES@|$(eq_placed_library_list)|" \
	  -e "s|@CLOCKS@|$(EQ_PLACED_CLOCKS_$*)|" -e "s|@CONTROL_RULE@|$(EQ_PLACED_CONTROL_RULE_$*)|" \
	  -e "s|@SCAN_ENABLE@|$(EQ_PLACED_SCAN_ENABLE)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@BUDGET@|$(EQ_PLACED_BUDGET)|" \
	  tools/equivalence_placed.yaml > $(EQ_PLACED_DIR)/$*/equivalence.yaml
	@! grep -n '@[A-Z_]*@' $(EQ_PLACED_DIR)/$*/equivalence.yaml || { echo "eq-placed: job left unfilled"; exit 1; }
	@echo "eq-placed: $* job with $(EQ_PLACED_SCAN_ENABLE) held at 0, budget $(EQ_PLACED_BUDGET) s"

# Run the proof, which passes only with exit 0
	@echo "eq-placed: $* with $(EQCHECK), log in $(EQ_PLACED_DIR)/$*/equivalence.out"
	@cd "$$(realpath $(EQ_PLACED_DIR))" && $(EQCHECK) --config $*/equivalence.yaml > $*/equivalence.out 2>&1; \
	  status=$$?; grep -h 'Verdict' $*/equivalence.out || echo "eq-placed: no verdict line"; \
	  if [ $$status -ne 0 ]; then echo "eq-placed: $* failed with exit $$status"; exit 1; fi
	@echo "eq-placed: $* layout netlist equivalent to the RTL, through $(SYNTH_DIR)/$*/netlist.v"
