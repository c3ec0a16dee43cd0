# Simulator commands of the checks

SIM ?= poppy

# Reset check, compiled and run at once in four states from X
# The simulator takes the file list last and exits non-zero on $error.
XCHECK_RUN = $(SIM) sim --seed 1 --top xcheck_tb -f

# The same on a netlist, with the kit's cell models and their timing left out
XCHECK_NETLIST_RUN = $(SIM) sim -nospecify --seed 1 --top xcheck_tb -f
