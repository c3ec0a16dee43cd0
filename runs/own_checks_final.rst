Own checks on the final layouts
===============================

``make measures`` (4 threads, about 85 minutes beside a sign-off run) on the partition's final
layout (flow of commit 9e505ba) and the top's final layout (run eco-top-2,
flow of commit c00c631), reading each level's final netlist and the SPEF
of each corner from its hand-off views. The lines below are excerpts of the
logs in ``build/own_checks/``, copied by hand. Every check passed.

Flat timing across both levels (``scripts/flat_timing``), the top's
functional constraints, both netlists and every placement's parasitics::

    flat timing: SS setup WNS 61.5 ps, TNS 0.0 ps: PASS
    flat timing: SS hold WNS 22.0 ps, TNS 0.0 ps: PASS
    flat timing: FF setup WNS 206.2 ps, TNS 0.0 ps: PASS
    flat timing: FF hold WNS 8.2 ps, TNS 0.0 ps: PASS
    flat timing: TT setup WNS 160.3 ps, TNS 0.0 ps: PASS
    flat timing: TT hold WNS 15.1 ps, TNS 0.0 ps: PASS

The worst slack of paths across each partition's boundary at FF (ps)::

    flat timing: partition   setup in  setup out    hold in   hold out
    flat timing: u_bg0       470.3      468.0      119.1       42.0
    flat timing: u_bg2       551.2      551.2      107.6       38.1
    flat timing: u_bg5       528.2      478.5       77.7       51.0

On the layout of run eco-top-1, before the second ECO, flat timing at FF read
-17.3 ps of hold on ``bd_req_data[96]`` and four more backdoor inputs, where
the top's sign-off read 0.0 ps: the inputs' budget counts from the mean clock
arrival, which flat timing takes over the partitions' registers too.

Clock insertion from the clock pin to every flop and SRAM of the top and of
all eight placements (``scripts/clock_insertion.tcl``), at SS::

    clock insertion: placement  sinks   min late   max late  min early     status
    clock insertion: top      6934      550.3      568.2      480.6       PASS
    clock insertion: u_bg0    7780      485.9      530.2      428.7       PASS
    clock insertion: u_bg2    7780      503.5      547.8      444.7       PASS
    clock insertion: u_bg6    7780      503.7      548.0      444.9       PASS
    clock insertion: SS insertion 568.2 ps at u_mode_registers.g_register[38].u_register.data_out[7]$_SDFF_PP0_/CLK (limit 590 ps): PASS
    clock insertion: SS core skew 82.5 ps (limit 100 ps): PASS
    clock insertion: FF insertion 374.2 ps at u_crossbar.pair[1][127]$_DFF_P_/CLK (limit 590 ps): PASS
    clock insertion: FF core skew 52.8 ps (limit 100 ps): PASS
    clock insertion: TT insertion 445.0 ps at u_scheduler.return_valid$_SDFF_PP0_/CLK (limit 590 ps): PASS
    clock insertion: TT core skew 58.5 ps (limit 100 ps): PASS

Scan shift through every chain (``scripts/scan_shift``), the partition alone
and the top with its eight partitions::

    scan shift: 7772 scan flops, 7772 on chains, 0 on none, 0 on two: PASS
    scan shift: 69231 scan flops, 69231 on chains, 0 on none, 0 on two: PASS
    scan shift: chain 8 length 6930 parity 0, 1354 bits compared: PASS
    scan shift: chain 9 length 125 parity 1, 8159 bits compared: PASS

Reset X check (``scripts/xcheck``) on the RTL, the synthesized netlists and
the final netlists, each ending in ``XCHECK PASS``; on the final netlists::

    xcheck: bd_rsp_data known while bd_rsp_valid is low: 176 samples: PASS
    xcheck: reg_rdata known while reg_ack is low: 38 samples: PASS

SLVT share (``scripts/slvt_share.py``)::

    slvt share: partition: 843 of 31378 cells, 2.69% (limit 28%): PASS
    slvt share: top: 0 of 37528 cells, 0.00% (limit 28%): PASS
    slvt share: design (8 partitions and top): 6744 of 288552 cells, 2.34% (limit 28%): PASS
