# Simulator command line

SIM ?= poppy

# Four-state run of one bench: $(SIM_RUN) -f FILELIST --top TOP PLUSARGS
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --seed 1 --threads 1

# Dump every signal of the run to a VCD file: $(SIM_RUN) $(SIM_TRACE) FILE ...
SIM_TRACE = -vcd
