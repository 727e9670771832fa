# Tool commands for the project's make targets

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
VIEWER ?= openroad
TIMER ?= openroad -no_splash -no_init -threads 1
SIGNOFF ?= signoff

THREADS ?= 4

# Router commands that the layout scripts reach through named steps
PNR_HOOKS ?= tools/pnr_hooks.tcl
ECO_HOOKS ?= tools/eco_hooks.tcl

# Synthesis
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_DIR ?= build/synth
SYNTH_LEVELS ?= a2a_slice a2a_top

# Simulation run: $(call sim_run,FILE_LIST,TOP,SEED,PLUSARGS,LIBRARY_FILES)
SIM_THREADS ?= 3
sim_run = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --timescale 1ns/1ps \
  -f $(1) $(addprefix -v ,$(5)) --top $(2) --seed $(3) $(4)
# Start of the simulator's line for a failed timing check, ahead of the time in ticks
SIM_TIMING_CHECK_LINE = timing check .* at tick
