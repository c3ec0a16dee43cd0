# Top settings, DDR5-4800 grade
# settings.tcl reads this file last, for the grade only, so that each line
# here overrides the 1,100 MHz grade's setting of the same name.

# Cells kept out of repair
# SLVT is open to timing repair, which swaps it into the failing cones; the
# specification caps it at 28% of the cells, and the SLVT share check counts it.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ECO
# Size and swap Vt on the paths that the ECO's hold buffers took below this
# setup slack, in ps. The first layout of the grade left the backdoor inputs
# 3.6 ps short after the ECO, from +8.3 ps before it.
set eco_setup_margin 20
