Top clock tree: the tree builder's root buffer
===============================================

Run closing-1 missed the plan's insertion shares at SS, 323.5 to 329.0 ps to
the partition clock pins against 300 ps and 550.0 ps to the spine's worst flop
against 530 ps, although the cap of 590 ps held. Run grid-top-3 had read 273
to 287 ps on the same grid with one buffer level fewer.

Cause
-----

The trunk ends at the die's centre (x 349.7 um). The tree builder put a root
buffer of its own, ``clkbuf_0_clk_trunk_2`` (BUFx24, the trunk's cell), where
its two halves balance, at x 362.1 um, and split from there. That put one
more level in front of every sink. On the extracted final layout of
closing-1::

    clk_trunk_buffer_2/Y    (350.5,165.5)  late 159.8
    clkbuf_0_clk_trunk_2/A  (362.1,165.2)  late 160.5
    clkbuf_0_clk_trunk_2/Y                 late 205.1

With the trunk moved 4.5 um south, where ``clk`` was before the byte-lane DFI
order, the builder still placed the buffer there, so the pin move is not the
cause. With the trunk ending at x 362.1 um the builder split straight from the
trunk. The partition's timing view changed between the two runs and is the
likely trigger, but the old view was not kept and this was not tried.

The insertion report of the CTS stage reads about 50 ps early, because the
stage's estimate prices long clock wires cheaply (8.6 ps on the trunk's second
segment against 26.0 ps extracted). Trials were therefore judged after
routing and extraction.

Fix
---

After the tree is built, ``flow/dte_top/4_cts.tcl`` moves the loads of such a
root buffer to the trunk's last buffer and removes it. The tree below stays as
the builder balanced it. Run cts-root-1 applied this to a copy of the
closing-1 build.

.. list-table:: SS unless marked (ps)
   :header-rows: 1

   * - Figure
     - closing-1
     - cts-root-1
   * - insertion to the partition pins (final report)
     - 323.5 to 329.0
     - 292.6 to 298.5
   * - insertion to the spine's worst flop
     - 550.0
     - 522.9
   * - flat skew over the core's flops, SS and FF
     - 75.6, 45.6
     - 79.7, 48.1
   * - final setup, FF hold
     - +10.3, +16.9
     - +14.8, +16.7
   * - cells of the top
     - 38,990
     - 36,767
   * - flat setup and hold, functional mode, SS
     - 42.5, 46.2
     - 47.5, 46.2

The clock slews at the first split were unchanged (84.5 and 87.4 ps against
84.2 and 85.8 ps). Three other trials were dropped: a first split built by
hand (the flops lost their balance with the partitions, 75 ps apart), a trunk
of two buffers (an 86 ps edge at its end), and a wide M4 rule on the trunk's
nets (about 5 ps better on the trunk, but the routing stage's repair added
10,497 buffers when the rule also covered the branches).

Layout budgets-2, built on the partition of the second port budget revision,
came out of the builder with no root buffer (the trunk's end drives three
buffers of the first split), so the step changes nothing there. Its final
report reads 294.4 ps to the partition pins and 513.0 ps to the flops.

Not run: sign-off of cts-root-1, flat timing at TT and in shift mode, and any
DRC beyond the router's own count (0).
