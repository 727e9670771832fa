# Synthesis and equivalence targets

ifndef SYNTH
include tools/tools.mk
endif

SYNTH_RTL_COMMON = rtl/a2a_pkg.sv $(sort $(wildcard rtl/lib/*.sv))
SYNTH_INPUTS_a2a_slice = $(SYNTH_RTL_COMMON) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard constraints/a2a_slice/*.sdc))
SYNTH_INPUTS_a2a_top = $(SYNTH_RTL_COMMON) $(sort $(wildcard rtl/spine/*.sv)) rtl/slice/a2a_slice.sv \
  rtl/a2a_top.sv $(sort $(wildcard constraints/a2a_top/*.sdc))
SYNTH_SETTINGS = $(SYNTH_SCRIPT) tools/equivalence.yaml /opt/signoff/sdc.tcl

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) $(addprefix eq-,$(SYNTH_LEVELS)) synth-stamps

synth: $(addprefix synth-,$(SYNTH_LEVELS))

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: $(SYNTH_DIR)/%/netlist.v

# Stamp the inputs by content
# The stamp is rewritten only when the hash of the sources, constraints and script, the tool's
# version or the platform's place changes, so the netlist follows content and not file dates.
$(SYNTH_DIR)/%/inputs.sha256: synth-stamps
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS_$*) $(SYNTH_SETTINGS); $(SYNTH) --version; echo "platform $(FLOW_HOME)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synth: $* inputs changed"; fi

synth-stamps:

.PRECIOUS: $(SYNTH_DIR)/%/inputs.sha256 $(SYNTH_DIR)/%/netlist.v

# Synthesize one level
$(SYNTH_DIR)/%/netlist.v: $(SYNTH_DIR)/%/inputs.sha256
	@echo "synth: $* with $(SYNTH), log in $(SYNTH_DIR)/$*/synth.log"
	@$(SYNTH) $(SYNTH_SCRIPT) $* > $(SYNTH_DIR)/$*/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/$*/synth.log; exit 1; }
	@grep -h '^synth:\|FLOW-040' $(SYNTH_DIR)/$*/synth.log

# Prove the netlist equal to the RTL
# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real synthesis folder with each level's files one folder below.
$(addprefix eq-,$(SYNTH_LEVELS)): eq-%: $(SYNTH_DIR)/%/netlist.v
	@echo "eq: $* with $(EQCHECK), log in $(SYNTH_DIR)/$*/equivalence.out"
	@cd $(realpath $(SYNTH_DIR)) && $(EQCHECK) --config $*/equivalence.yaml > $*/equivalence.out 2>&1; \
	  status=$$?; grep -h 'Verdict' $*/equivalence.out; \
	  if [ $$status -ne 0 ]; then echo "eq: $* failed with exit $$status"; exit 1; fi
