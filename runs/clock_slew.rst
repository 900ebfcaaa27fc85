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

C11, R11: port register leaves balanced at the clock tree stage
---------------------------------------------------------------

The registers on port paths must stand within 58.8 ps of the mean clock
arrival (sign-off) and within 30 ps (``flow/check_clocks.tcl``). In R9 and
R10 two leaves set the figure at the slow corner: the receive entry
registers' leaf (``clknet_leaf_8_core_clk_regs``) early and a leaf of the
transmit port 3 template registers (``clknet_leaf_70_core_clk_regs``) late.

C11 is C10 with one more step in the clock tree stage,
``flow/skua_apm/port_leaves.tcl``: every clock net that feeds port
registers is measured at the slow corner with placement estimates, and one
whose port registers' mean stands over 12 ps from the clock's mean is fed
from the net above its driver (late) or through BUFx4 delay buffers in
front of its driver (early), in passes until none is left. R11 is the
global-route stage on C11, from R9's placement like C10::

  clock: 17 port register nets, 4 fed a level higher, 13 delay buffers in 3 passes, worst net mean 11.2 ps from its clock's mean (was 39.4 ps)

.. list-table::
   :header-rows: 1

   * - Figure, global route
     - R10 (C10)
     - R11 (C11)
   * - Setup, func mode (SS)
     - +2.5 ps
     - +2.0 ps
   * - Hold, func mode (FF)
     - -0.2 ps
     - -1.2 ps
   * - core_clk registers at the slow corner: mean, spread
     - 444.4 ps, 130.8 ps
     - 446.7 ps, 174.9 ps
   * - core_clk port registers from the mean, slow / fast
     - 52.3 ps / 49.0 ps
     - 61.2 ps / 45.0 ps
   * - Clock pins over 60 ps at TT
     - 7, worst 85 ps
     - 9, worst 219 ps
   * - Hold buffers in all, cells
     - 5,539, 51,432
     - 5,939, 51,528

With placement estimates the receive entry leaf came within 11 ps of the
mean; with the global routes it stood 61.2 ps early again, and the
register spread grew by 44 ps. The clock wires' estimate at the clock tree
stage (M5's resistance) and the global routes disagree by more than the
bound, so a balance made at the clock tree stage does not hold. The step is
not part of the flow; ``port_leaves.tcl`` is kept as the script that made
C11.

R12: port register leaves balanced at global route (stopped)
------------------------------------------------------------

Since the clock tree stage's estimates do not hold, R12 moves the same
balance into the global-route stage, on C10, after the cfg_clk root
balance of ``global_route_repair.tcl``, timed with the global routes. This
form of ``port_leaves.tcl`` (the one in the repository; C11 ran an earlier
one that inserted its delay buffers with ``insert_buffer`` and timed with
placement estimates) makes its edits in the database between
``global_route -start_incremental`` and ``-end_incremental`` in each pass.
The hook lines of that run, ahead of the slew and capacitance repair::

  set fh [open $::env(BLOCK_DIR)/clock_gates.tcl]
  regexp {proc slow_latency \{pin\} \{.*?\n\}\n} [read $fh] slow_latency_proc
  close $fh
  eval $slow_latency_proc
  set ::port_leaves_routed 1
  source $::env(BLOCK_DIR)/port_leaves.tcl

The balance itself worked with the global routes::

  clock: 17 port register nets, 8 fed a level higher, 25 delay buffers in 7 passes, worst net mean 13.3 ps from its clock's mean (was 58.4 ps)

but the stage's next repair stopped on the parasitics estimator's state::

  [ERROR EST-0104] inconsistent parasitics state
  Error: global_route.tcl, 121 EST-0104

A first form, which mixed database edits with ``insert_buffer``, stopped
the same way before its first pass. R12 has no database, and the step is
not in the flow. The net means above are those of whole clock nets; the
registers' own spread within a net comes on top of them.

EST-0104: the cause
-------------------

A probe on R10's global-route database (SS libraries, the stage's own
constraints, propagated clocks) repeated the stop with one change: a
BUFx4 delay buffer made by database edits in front of
``clkbuf_leaf_8_core_clk_regs``, between ``global_route
-start_incremental`` and ``-end_incremental``, then ``estimate_parasitics
-global_routing`` and ``repair_design``::

  worst slack max 1.26
  driver clkbuf_leaf_8_core_clk_regs input net clkfeed_net_3
  worst slack max 2.54
  [ERROR EST-0104] inconsistent parasitics state

The same buffer made by ``insert_buffer -load_pins`` inside the
incremental route ended the session on signal 8. OpenROAD's public
estimator source explains the stop: ``estimate_parasitics`` registers the
estimator's database callbacks, which list every net that a connection
edit touches as invalid; a later ``estimate_parasitics`` estimates every
net again but keeps that list, and the next repair refuses to start while
it is not empty. A balance at global route therefore needs its connection
edits in a session of its own, or made by commands that keep the list
themselves; neither form has been run.

Cell moves are not on that list in the installed OpenROAD: the same probe
with the four clock drivers that ``flow/clock_slew.tcl`` names on R10
moved by ``setLocation`` (the post-route repair's step), before or after
``estimate_parasitics -placement``, ran ``repair_design`` to its end.

Post-route repair: clock drivers moved
--------------------------------------

``make repair`` now measures the routed database's clock pins at TT
(``flow/clock_slew.tcl`` with ``SLEW_DRIVERS``, on the repair's own
extraction) and moves each cell that drives a pin over 60 ps to the centre
of its sinks' extent, when that shortens its longest wire by 5 um or more
(``flow/skua_apm/repair_route.tcl``). The moved cells are legalized with
the repair's new cells, and their nets are routed again with the other
changed nets. On R10's global-route database (global-route estimates, not
the routed database) the measurement named four drivers and the step
moved all four::

  repair: clock driver clkbuf_1_0__f_clkgate_clone_net_232 (3 pins over) moved by -19.6, 5.9 um, longest wire 52.2 to 26.7 um
  repair: clock driver clkbuf_leaf_61_core_clk (1 pins over) moved by -18.7, 1.9 um, longest wire 48.4 to 28.9 um
  repair: clock driver clkbuf_1_0__f_clkgate_clone_net_258 (1 pins over) moved by -17.4, 4.9 um, longest wire 44.3 to 28.5 um
  repair: clock driver clkbuf_1_0__f_clkgate_clone_net_270 (2 pins over) moved by -0.5, 31.5 um, longest wire 57.8 to 25.8 um
  repair: 4 clock drivers moved

The slew after the move has not been measured: that needs the repair's
detailed route, which has not run on a routed database of this outline.

C13: far drivers moved at the clock tree stage
----------------------------------------------

C13 tried the same move before routing: the clock tree stage
(``clock.tcl``, ahead of the long leaf feeds) moved every buffer whose
farthest register or gate clock pin lay 30 um or more away to the centre
of its pins' extent, where that shortened the farthest wire by 5 um or
more. It ran on R13's placement (the flow of commit ``e2f0608`` with only
that step added, 2 threads at low priority beside R13's detailed route)
through global route, and was measured like R10::

  clock: 49 drivers moved to the centre of their clock pins
  clock: 7 long leaf feeds buffered
  [INFO RSZ-0032] Inserted 5378 hold buffers.
  register clock pins  6943, over 60 ps: 5
  gate     clock pins   424, over 60 ps: 1
      126.2 ps  register u_walker.gen_lane[3].u_lane.offer_av[33]$_DFF_P_/CLK
  core_clk port register farthest from the mean: u_regfile.g_qp_av[1].word[5]$_SDFF_PP0_, 61.3 ps, bound 30.0 ps
  u_rx -> memory tpl                                                  46      -113.0

.. list-table::
   :header-rows: 1

   * - Global route
     - R10 (and R13)
     - C13
   * - Drivers moved at the tree stage
     - 0
     - 49
   * - Clock pins over 60 ps at TT, worst
     - 7, 85.0 ps
     - 6, 126.2 ps
   * - Port registers from the mean (slow)
     - 52.3 ps
     - 61.3 ps
   * - Setup, func mode (SS)
     - +2.5 ps
     - -113.0 ps (receive unit into the template memories, 46 endpoints)
   * - Hold buffers at the tree stage
     - 5,348
     - 5,378

The move made every figure worse. A moved buffer's arrival changes after
the tree builder has balanced its level, which is the likely cause of the
port spread and of the receive-to-template setup loss; the paths and the
new slew pins were not traced further. The step is not in the flow; the
post-route repair keeps its narrower form, the drivers that the routed
database's own measurement names.

C15: clock gate clones within 40 um
-----------------------------------

In R13's sign-off and in R14 at global route, the worst clock pins at TT
were lane 3's offer registers, on the leaf net of a clock gate clone: the
tree builder's buffer behind clone 232 drove five registers up to 53 um
away (R14: 171 ps at TT). C15 is R14's flow with the clones' span bound
(width and height of a clone's register group together,
``pre_clock.tcl``) lowered from 60 to 40 um, run from R13's placement
through global route (4 threads, beside R13's post-route repair) and
measured with the scaled capacitance of ``flow/skua_apm/rc.tcl``::

  clock: 65 clock gates split into 536 more clones of at most 24 registers within 40 um
  [INFO RSZ-0032] Inserted 2835 hold buffers.                  (clock tree stage, worst slack min 6.59)
  [INFO RSZ-0038] Inserted 1023 buffers in 546 nets.           (global route, slew)
  [INFO RSZ-0032] Inserted 591 hold buffers.
  register clock pins  6943, over 60 ps: 0
  gate     clock pins   601, over 60 ps: 0
  core_clk port register farthest from the mean: u_tx3.rsp_template[65]$_SDFF_PN0_, 53.1 ps, bound 30.0 ps

.. list-table::
   :header-rows: 1

   * - Global route, scaled capacitance
     - R14 (60 um)
     - C15 (40 um)
   * - Clone gates
     - 359
     - 536
   * - Hold buffers, tree stage and global route
     - 5,458 and 379
     - 2,835 and 600
   * - Cells
     - 52,164
     - 54,456
   * - Clock pins over 60 ps at TT, worst
     - 19, 170.9 ps
     - 0, 57.4 ps (a clone's clock pin)
   * - Port registers from the mean (slow)
     - 59.6 ps
     - 53.1 ps
   * - Setup, func mode (SS)
     - +1.6 ps
     - -19.9 ps (core reset synchronizer to a tx3 output), -3.9 ps lane to lane
   * - Hold, func mode (FF)
     - -2.6 ps
     - -17.5 ps (a scan input port), -17.3 ps (receive port, 58 endpoints)

The tighter clones cleared the clock slew at TT and halved the hold buffers
of the tree stage, since registers on one clone now sit closer to one
another in arrival. The global-route stage buffered 1,023 more nets for
slew, so the block has 2,300 more cells, and it left input-port hold paths
and a reset output 18 to 20 ps short; the cause of those was not traced.
The 40 um bound is in the flow from the commit after C15; no run with it
has been routed.
