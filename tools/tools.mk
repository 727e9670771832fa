# Tool commands for the project's make targets

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck
VIEWER ?= openroad
SIGNOFF ?= signoff

THREADS ?= 4
