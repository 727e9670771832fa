# Tool commands for the project's make targets

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
VIEWER ?= openroad
SIGNOFF ?= signoff

THREADS ?= 4

# Synthesis
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_DIR ?= build/synth
SYNTH_LEVELS ?= a2a_slice a2a_top
