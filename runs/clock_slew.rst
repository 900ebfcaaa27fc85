Clock slew at TT: moved clock gates on buffers of their own (C10, R10)
======================================================================

Sign-off's clocks check holds the clock pins to 60 ps of slew at TT. R9's
tree was measured by ``flow/clock_slew.tcl`` (TT Liberty, func-mode
constraints, propagated clocks, the slew at every ``CLK`` pin of a register
or a clock gate) on its clock-tree database (placement parasitics) and on
its global-route database (global-route parasitics).

.. list-table::
   :header-rows: 1

   * - R9 (C9), TT
     - clock tree stage
     - global route
   * - Clock pins over 60 ps, of 7,367
     - 158
     - 166
   * - of them register clock pins
     - 0
     - 11
   * - Worst clock gate clock pin
     - 442 ps
     - 261 ps
   * - Worst register clock pin
     - 47 ps
     - 199 ps

The gates' clock pins took the slew from the clock gate balance
(``flow/skua_apm/clock_gates.tcl``): it moves each late gate's clock pin up
its path towards the root, 250 of 424 gates in C9, and each moved pin
joins the net of the branch buffer it reached, beside that buffer's other
loads. The worst net, ``clknet_3_1_0_core_clk``, had 28 gate clock pins and
16 buffers on one BUFx12. Behind those gates, at global route, the
registers of walker lane 3 saw up to 199 ps.

C10 is the clock tree stage on P11 with one change: the moved gates of each
net that a buffer drives are fed by new buffers of the same cell from that
buffer's own input net, at most 6 gates within 40 um (width and height
together) on each, placed at their centre, so they keep the level they
were moved to. C10 added 92 such buffers. R10 is the global-route stage on
C10. Both ran from R9's placement in a folder of their own, the clock tree
at 3 threads and global route at 3, beside R9's detailed route.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9 (C9)
     - R10 (C10)
   * - Clock pins over 60 ps at TT, clock tree stage
     - 158
     - 0
   * - Clock pins over 60 ps at TT, global route
     - 166 (11 register pins)
     - 7 (6 register pins)
   * - Worst clock pin at TT, global route
     - 261 ps (a gate), 199 ps (a register)
     - 85 ps (a register)
   * - Setup, func mode (SS), global route
     - +4.7 ps
     - +2.5 ps
   * - Hold, func mode (FF), global route
     - 0.0 ps
     - -0.2 ps
   * - Hold buffers in all
     - 6,130
     - 5,539
   * - Cells, area
     - 51,649, 7,262 um2
     - 51,432, 7,315 um2
   * - core_clk registers at the slow corner: mean, spread
     - 468.1 ps, 130.1 ps
     - 444.4 ps, 130.8 ps
   * - core_clk port registers from the mean, slow / fast
     - 55.6 ps / not measured
     - 52.3 ps / 49.0 ps
   * - Overflow
     - 0
     - 0

Setup and hold were read by ``flow/endpoint_classes.tcl`` (``CLASS_FUNC=1``)
and the clock arrivals by ``flow/check_clocks.tcl``, both with global-route
parasitics. The global-route stage's own report for R10::

  [INFO RSZ-0032] Inserted 189 hold buffers.
  [INFO RSZ-0032] Inserted 2 hold buffers.
  tns max 0.00
  wns max 0.00
  worst slack min -0.20

The seven clock pins left over 60 ps at global route are three registers
of walker lane 3 at 84 to 85 ps and four more below 71 ps. The three hang
on ``clknet_1_0__leaf_clkgate_clone_net_232``, a leaf that the tree builder
made behind one gate clone: its BUFx12 stands at x = 142 um, and three of
its four registers at x = 101 um, so their wire is 41 um long. The clone's
group kept to the 60 um bound of ``pre_clock.tcl``; the builder's leaf
buffer did not stand at its centre.

The change is in the clock tree stage (this commit). R10 has not been
routed in detail: R9 was already in its detailed route.
