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
# 3.6 ps short after the ECO, from +8.3 ps before it, and sign-off reads these
# inputs about 11 ps worse than the flow.
set eco_setup_margin 35
# The third layout kept two hold buffers on bd_req_data[77] that its final
# timing no longer needed (52.0 ps of hold at FF with them), so the ECO may
# also take buffers out.
set eco_setup_moves size,vt_swap,unbuffer

# Useful skew
# The response registers of the backdoor take bd_rsp_ready through a
# 160-register enable tree, which the second layout of the grade left 17.8 ps
# short, while their outputs to bd_rsp_* kept 64.6 ps. One buffer in front of
# their clock pins on each leaf moves that slack to the input side. A
# BUFx12f in SLVT gave 20 ps, which left the input 14.1 ps short in the flow
# on the top with the mended violation log, and a BUFx12f in LVT 25 ps, which
# sign-off read 4.9 ps short. A BUFx4f in LVT puts the outputs' slack to the
# inputs' side too.
set useful_skew_registers {u_backdoor.bd_rsp_data*}
set useful_skew_buffer BUFx4f_ASAP7_75t_L

# Keep 25 ps of setup through the ECO's hold repair
set eco_hold_setup_margin 25

# Add no hold margin at the core clock's inputs in the ECO
# The 25 ps of 1,100 MHz put three hold buffers on each backdoor request input,
# about 100 ps at SS, where the grade's 306 ps has no room for them. On the
# grade's fourth layout, with 15 ps, sign-off read 24.2 ps of hold or more at
# FF on every backdoor request input, its reference register's clock 15.6 ps
# later than the flow's, and setup 11 ps worse than the flow.
set eco_input_hold_extra 0

# Timing repair, in ps
# Hold is repaired to 10 ps ahead of the ECO, which adds its own margin on
# extracted wires, because the 20 ps of 1,100 MHz left hold buffers on the
# backdoor inputs that their final timing did not need.
set hold_margin 10
