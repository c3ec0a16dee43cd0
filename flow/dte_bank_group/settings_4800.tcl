# Bank-group partition settings, DDR5-4800 grade
# The grade keeps every setting of the 1,100 MHz grade and changes only those
# below, which the grade's closure at 833 ps needs.
source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Cells kept out of repair
# SLVT is open to timing repair, which swaps it into the failing cones; the
# specification caps it at 28% of the cells, and the SLVT share check counts it.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}

# Timing repair, in ps
# Repair aims 30 ps past zero at 833 ps, because the first layout of the grade
# kept 10 ps of aim and ended routed at +0.8 ps, with the layout's and
# sign-off's extraction apart by about 5 ps.
set setup_margin 30
# Hold is repaired to 12 ps, because hold buffers of 20 ps sat on the output
# paths of cfg_rdata and viol_* at 35 ps each at SS, where the grade's budgets
# leave 130 ps and less. Flat hold inside a partition has read 4 to 6 ps below
# its own.
set hold_margin 12
