# Tool commands

THREADS ?= 4

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck

# Run one place-and-route stage script: $(PNR_RUN) -log LOG SCRIPT
PNR_RUN = $(PNR) -no_init -no_splash -exit -threads $(THREADS)

# Run the synthesis script, with its SYNTH_* settings in the environment
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Synthesis version for stage stamps
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
