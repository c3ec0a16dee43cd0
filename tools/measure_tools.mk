# Simulator commands of the checks

SIM ?= poppy

# Reset check on RTL
# It is compiled and run at once, in four states from X. The simulator takes
# the file list last and exits non-zero on $error.
XCHECK_RUN = $(SIM) sim --seed 1 --top xcheck_tb -f

# Reset check on a netlist
# It reads the kit's cell models without their timing.
XCHECK_NETLIST_RUN = $(SIM) sim -nospecify --seed 1 --top xcheck_tb -f
