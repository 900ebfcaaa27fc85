Detailed route to the end (R5) and the post-route repair (R5e)
==============================================================

R5 is the flow of R3 with the detailed route bounded at pass 10 instead of
pass 1 (``flow/skua_apm/route.mk``), run on a new machine from an empty
build folder: ``make grt``, then ``make route`` on 12 threads and
``make signoff``, in the working checkout while the commits from
``b31fe33`` to ``840b7cd`` landed. None of those commits changes an input of
a stage before the detailed route, and R5 repeated R3 figure for figure up
to the end of its second detailed pass: 42,428 placed cells, 6,153 hold
buffers at the clock tree stage, -23.9 / -806.6 / -103.9 ps at global route,
31,277 and 7,512 violations after passes 0 and 1.

Stage times, with clock tree trials on three other threads from the start of
the detailed route::

    synthesis to clock tree       34 min   (8 threads)
    global route                  44 min   (hold pass 31 min)
    detailed route              2 h 54 min  (12 threads, 31.4 GB at its peak)

The detailed route
------------------

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 31,277
     - 32.4
   * - 1
     - 7,512
     - 52.0
   * - 2
     - 6,676
     - 39.7
   * - 3
     - 393
     - 22.5
   * - 4
     - 40
     - 6.6
   * - 5
     - 20
     - 1.4
   * - 6
     - 18
     - 1.5
   * - 7
     - 18
     - 1.5
   * - 8
     - 0
     - 10.4

The route ended clean after pass 8, before the bound, with 873,662 um of
wire (M2 110,875, M3 199,790, M4 143,116, M5 144,057, M6 197,590, M7
78,231) and 765,256 vias. The first three passes took 124 of the 168
minutes; pass 3 removed 94% of what was left, and the passes after it ran
only where violations remained. R3's route, stopped after pass 1, needed
only more passes, as ``first_signoff.rst`` concluded.

Sign-off of R5
--------------

``make signoff`` then made the fill, the final report and the GDS, and ran
``signoff run signoff/skua_apm.toml`` whole on the hand-off files (about 31
minutes) and the project's own checks::

    SIGNOFF FAIL skua_apm (not signed off): 22 passed; failed: routing, ir,
    drc, lvs; open: slack, clocks, electrical

Routing, IR drop, DRC and LVS failed only on their pending rows from R3
("nothing fails under the pending row ... remove the row"): the route has no
violation, sign-off's DRC finds no marker outside the 16 rules that stock
blocks break too (56,296 markers there, not judged), LVS traces every net,
and the drop is 2.39% on VDD and 1.98% on VSS with the new feed points. The
rows were taken out. What stays open::

    slack      setup -96.5 ps at SS, 234 endpoints, 4.79 ns in all
               hold -122.2 ps at FF (1,417 endpoints), -106.3 at TT, -79.9 at SS
               worst hold: u_regfile.g_port[1].g_register[0].word[2] QN to
               u_walker.gen_lane[1].u_lane.offer_tpl[67] SI
    clocks     port skew 173.7 ps at SS against 58.8 (556 of 6,857 registers),
               161.3 at TT, 152.2 at FF; clock slew 183.2 ps at TT (185 pins)
    electrical slew over 320 ps at 500 pins at SS (worst 458 ps at a clock
               gate enable); 5 scan ports with no port buffer

Other figures: 55,948 cells (56,070 placed instances with the macros and
taps), 7,378 um2 of cells, 50.8% utilization with the macros, 87.9 mW over
the failover window, core_clk insertion 463 ps at SS. The project's own
checks: the floorplan and scan check passed, the scan shift simulation
passed on all 16 chains of the final netlist (1,912 cycles), the four-state
reset check passed, and the clock check failed at both corners (port
registers 91.1 ps from the mean at slow and 81.3 ps at fast against 30 ps;
trees 31.9 and 32.6 ps apart).

The same hand-off with the pending rows brought up to date went through the
whole run again (S2, ``signoff run signoff/skua_apm.toml --record``, which
wrote ``runs/signoff.csv``)::

    SIGNOFF OPEN skua_apm (not signed off): 25 passed; open: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Post-route repair (R5e)
-----------------------

``make eco`` ran on R5's routed database. Its timing, with R5's extracted
parasitics read for each corner, started at -96.5 ps setup, -10.6 ns TNS and
-122.2 ps hold, as sign-off's did. It buffered the five scan ports, fixed
131 slew violations (92 buffers, 13 resized cells), brought setup to
+7.4 ps (87 cells resized, 14 buffers) and hold to -71.4 ps (-1.18 ns in
all, 1.2% more cell area), and marked 5,316 nets to route again. The
incremental global route passed; its detailed route worked through every
region of the block in its first pass, reached 10% in 8 minutes with no
violation, and was stopped, since at that pace it would have taken longer
than the route itself. On the small example block of the kit the same script
routed its changes clean in four passes. Two traps were found and are
written into the scripts: a detailed route after an extraction in the same
OpenROAD process loses connections on nets it never touched, so extraction
runs in a process of its own (``flow/skua_apm/eco_extract.tcl``), and the stored
global routes must be loaded before the repair, or its rebuffering stops
(RSZ-0074).

R7 on the 50% outline, stopped after pass 1
-------------------------------------------

R7's detailed route (flow of commit ``0fe8c8d``, 12 threads) ran beside CI,
a global-route trial and the ECO trial, and was stopped after its second
pass, since at its pace it could not end, nor sign-off run, within the
session::

  [INFO DRT-0199]   Number of violations = 33822.
  [INFO DRT-0267] cpu time = 10:41:34, elapsed time = 00:57:22, memory = 23269.61 (MB), peak = 25479.87 (MB)
  [INFO DRT-0199]   Number of violations = 8903.
  [INFO DRT-0267] cpu time = 17:52:14, elapsed time = 01:34:38, memory = 24819.56 (MB), peak = 29552.93 (MB)

.. list-table::
   :header-rows: 1

   * - Pass
     - R5, violations after, minutes
     - R7, violations after, minutes
   * - 0
     - 31,277, 32
     - 33,822, 57
   * - 1
     - 7,512, 52
     - 8,903, 95

R7 holds 8,194 hold buffers against R5's 6,153 at the clock tree stage and
sits in a core 6% smaller, and most of its pass 1 violations are on M2 and
M3 (eolKeepOut 2,619 on M2, metal spacing 1,233 on M3). R5 had the machine to
itself, while R7 shared its cores with other runs for most of both passes,
so their times are not comparable.

R9 on the 50% outline
---------------------

R9 (flow of commit ``d77291a``, run from a worktree at ``79973c1``, whose
stage inputs are the same) went from its global route into ``make signoff``
with 12 threads for the detailed route. Most of the time it shared the
machine with the clock tree and global-route trials C10 to R12 (3 threads
each) and CI::

  [INFO DRT-0199]   Number of violations = 35029.
  [INFO DRT-0267] cpu time = 10:38:07, elapsed time = 00:55:22, memory = 22878.99 (MB), peak = 25653.70 (MB)
  [INFO DRT-0199]   Number of violations = 9298.
  [INFO DRT-0267] cpu time = 16:58:55, elapsed time = 01:27:22, memory = 24679.39 (MB), peak = 29206.00 (MB)
  [INFO DRT-0199]   Number of violations = 8364.
  [INFO DRT-0267] cpu time = 12:46:01, elapsed time = 01:06:38, memory = 24201.89 (MB), peak = 29206.00 (MB)
  [INFO DRT-0199]   Number of violations = 744.
  [INFO DRT-0267] cpu time = 08:48:15, elapsed time = 00:46:41, memory = 23808.36 (MB), peak = 29206.00 (MB)
  [INFO DRT-0199]   Number of violations = 191.
  [INFO DRT-0267] cpu time = 02:55:44, elapsed time = 00:20:15, memory = 23363.00 (MB), peak = 29206.00 (MB)
  [INFO DRT-0199]   Number of violations = 89.
  [INFO DRT-0267] cpu time = 00:44:53, elapsed time = 00:10:48, memory = 23107.21 (MB), peak = 29206.00 (MB)
  [INFO DRT-0199]   Number of violations = 64.
  [INFO DRT-0267] cpu time = 00:28:26, elapsed time = 00:21:34, memory = 23107.21 (MB), peak = 29206.00 (MB)
  [INFO DRT-0195] Start 7th guides tiles iteration.
      Completing 80% with 32 violations.

.. list-table::
   :header-rows: 1

   * - Pass
     - R5, violations after, minutes
     - R9, violations after, minutes
   * - 0
     - 31,277, 32
     - 35,029, 55
   * - 1
     - 7,512, 52
     - 9,298, 87
   * - 2
     - 6,676, 40
     - 8,364, 67
   * - 3
     - 393, 23
     - 744, 47
   * - 4
     - 40, 7
     - 191, 20
   * - 5
     - 20, 1
     - 89, 11
   * - 6
     - 18, 2
     - 64, 22
   * - 7
     - 18, 2
     - running, 32 at 80%

R9 carries 6,130 hold buffers against R5's 6,153 in a core 6% smaller,
and its first three passes left more violations than R5's and took longer.
Pass 7 was still running when this record was written, about 5 h 26 min
after the route began. The run ended with the machine's session in pass 7
and left no routed database, so R9 has no final stage and no sign-off.

R10 on the 50% outline
----------------------

R10 (the clock tree stage of commit ``d77291a`` with the moved clock gates
on buffers of their own, ``clock_slew.rst``) went from its global route into
``make signoff`` on 12 threads, beside CI and global-route trials for part
of the time. The figures below were read off its log while it ran; the log
and the database were lost with the machine when its session ended in
pass 3, so R10 has no routed database either.

.. list-table::
   :header-rows: 1

   * - Pass
     - R10, violations after, minutes
   * - 0
     - 33,496, 57
   * - 1
     - 9,268, 106
   * - 2
     - 7,959, 69
   * - 3
     - running when the session ended

Peak memory was 29.4 GB. Three runs on the 50% outline (R7, R9, R10) have
now spent 57 to 106 minutes on each of their first passes with other runs
beside them, against R5's 32 to 52 minutes alone on the former outline, and
none reached its final stage within a session.

R13 on the 50% outline, from an empty build folder
--------------------------------------------------

R13 is ``make signoff-base`` at commit ``e2f0608`` (the flow of R10, with
the detailed route on 14 threads) on a new machine, from an empty build
folder. CI ran beside its first 26 minutes and the clock tree trial C13
(2 threads, low priority, ``clock_slew.rst``) beside its global route and
the first hour of its detailed route. It repeated R10 to the cell: 5,348
hold buffers at the clock tree stage, 51,432 cells and -0.2 ps of hold at
global route, and the same violation counts after passes 0 to 2 on 14
threads as R10 had on 12.

Stage times::

    synthesis to detailed placement    11 min
    clock tree                          9 min
    global route                       23 min
    detailed route                   2 h  4 min   (14 threads, 30.8 GB at its peak)

.. list-table::
   :header-rows: 1

   * - Pass
     - R13, violations after, minutes
   * - 0
     - 33,496, 16.8
   * - 1
     - 9,268, 29.3
   * - 2
     - 7,959, 25.6
   * - 3
     - 729, 15.5
   * - 4
     - 73, 6.2
   * - 5
     - 18, 5.1
   * - 6
     - 14, 2.3
   * - 7
     - 14, 2.0
   * - 8
     - 0, 18.8

The route ended clean after pass 8 with 858,464 um of wire (M2 110,235,
M3 197,546, M4 135,118, M5 139,066, M6 191,742, M7 84,755) and 756,276
vias. Alone on the machine its passes took a third to a half of R7's, R9's
and R10's, which shared their cores with other runs: the earlier routes
were slow for want of cores, not for the design.


Sign-off of R13
---------------

``make signoff-base`` then made the fill, the final report and the GDS,
ran ``signoff run signoff/skua_apm.toml --record`` whole on the hand-off
files (about 10 minutes; it wrote ``runs/signoff.csv``) and the project's
own checks::

  SIGNOFF OPEN skua_apm (not signed off): 25 passed; open: slack, clocks,
  electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

  fail setup/func/SS: -0.10738 ns (at least 0), u_walker.gen_lane[3].u_lane.qpn[8]$_DFFE_PP_/QN
       to u_xbar.gen_bank[3].tpl_register[112]$_DFF_P_/D; 188 of 22967 endpoints miss, by 4.204 ns in all
  fail hold/func/FF: -0.011535 ns (at least 0), u_xbar.gen_bank[3].av_register[26]$_DFF_P_/QN
       to u_regfile.g_qp_av[0].word[26]$_SDFF_PP0_/D; 192 of 22965 endpoints miss, by 0.7372 ns in all
  fail hold/func/SS: -0.000284 ns, scan_in[11] to u_regfile.u_event_queue.g_entry[5].word[3]$_DFF_P_/SI; 2 endpoints
  fail slew/func/SS: 134 pins over; worst _52244_/B 0.6148 ns (at most 0.32),
       u_tx0.rsp_template[48]$_SDFF_PN0_/SE 0.4984 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.077849 ns (at most 0.0588), u_regfile.g_qp_av[2].word[15]$_SDFF_PP0_/CLK
       at 0.482, mean 0.4042; 259 of 6857 port registers over
  fail slew/func/TT: 85.112 ps (at most 60), u_walker.gen_lane[3].u_lane.offer_av[107]$_DFF_P_/CLK; 5 of 6943 pins over

Routing, DRC, LVS, IR drop (VDD 2.32%, VSS 1.95%), gate simulation,
equivalence, power (89.5 mW over the failover window) and the rest passed.
The project's own checks: the floorplan and scan check passed (53.8%
utilization, SLVT 8.5% of 51,310 cells), the scan shift simulation passed
on all 16 chains of the final netlist (1,912 cycles), the four-state reset
check passed, and the clock check failed at both corners (port registers
56.6 ps from the mean at slow and 53.5 ps at fast, against 30 ps).

Setup: the estimate at global route against the extraction
----------------------------------------------------------

R13's global route showed +2.5 ps of setup in func mode, sign-off -107.4 ps.
The same worst path, timed by the flow's own libraries on the global-route
database with the global-route estimate and on the final database with
sign-off's SS extraction, splits the loss::

  path: u_walker.gen_lane[3].u_lane.qpn[8] -> u_xbar.gen_bank[3].tpl_register[112]
                          launch clock  capture clock  data path  slack
  global-route estimate      479.3 ps      425.8 ps    1,046 ps   +9.8 ps
  sign-off extraction        447.2 ps      386.7 ps    1,155 ps   -107.4 ps

The clocks' skew on the path is about the same (53.5 and 60.5 ps); the data
path is 108 ps slower, stage by stage, in the larger loads of the
extraction (the OR4 that drives the compare result into the bank sees
12.8 fF estimated and 21.5 fF extracted). Over every net of 0.5 fF or more
(22,208 nets), the extraction has 8.8% more capacitance in all than the
estimate, with medians of 1.09 to 1.15 for the nets of 2 fF and more, and
7% less resistance. The kit's per-layer values (``setRC.tcl``) came from
other designs; on this block they leave the repair at the clock tree and
global-route stages short of what sign-off sees. The same estimate with the
signal capacitances scaled by 1.12 gives -39.5 ps on this path and -55.4 ps
in all: the scale explains about half of the loss. The rest was not
traced; the detailed routes' length against the global routes and the
coupling capacitance that the extraction counts are the candidates. This
was measured with ``flow/endpoint_classes.tcl``'s way of reading the
libraries and a script of one ``report_checks`` (not committed); R14
(below) is the global-route stage with the scaled capacitances.

R14: the correlated capacitance at the clock tree and global-route stages
-------------------------------------------------------------------------

R14 is the flow of R13 with ``flow/skua_apm/rc.tcl`` sourced at the clock
tree stage (``pre_clock.tcl``) and the global-route stage
(``global_route.tcl``): the kit's layer values with every signal
capacitance times 1.12. It ran from R13's placement through global route
(4 threads, beside R13's post-route repair) and was measured by the
scripts of ``flow/``, which now estimate with the same values::

  clock tree stage:    [INFO RSZ-0032] Inserted 5458 hold buffers.   wns max -5.29
  global-route stage:  [WARNING RSZ-0062] Unable to repair all setup violations.
                       [INFO RSZ-0032] Inserted 374 hold buffers.
                       [INFO RSZ-0032] Inserted 5 hold buffers.
                       tns max -10.70  wns max -8.65  worst slack min 0.00

.. list-table::
   :header-rows: 1

   * - Global route
     - R13 (kit's capacitance)
     - R14 (capacitance times 1.12)
   * - Cells
     - 51,432
     - 52,164
   * - Hold buffers, tree stage and global route
     - 5,348 and 191
     - 5,458 and 379
   * - Setup, func mode (SS), own estimate
     - +2.5 ps
     - +1.6 ps
   * - Setup on R13's database with the scaled estimate
     - -55.4 ps
     -
   * - Hold, func mode (FF)
     - -0.2 ps
     - -2.6 ps (receive port into the receive unit)
   * - Port registers from the mean (slow)
     - 52.3 ps
     - 59.6 ps
   * - Clock pins over 60 ps at TT, worst
     - 7, 85.0 ps
     - 19, 170.9 ps (lane 3's offer registers)

With the larger capacitance the stages repaired what R13's estimate had
hidden: R14 reaches global route at +1.6 ps by a measure that put R13's
database at -55.4 ps. Its clock tree came out worse on slew at lane 3's
offer registers, the pins that are worst in R13's sign-off as well (85.1 ps
there); the clock leaves of that lane are the next fix. R14 has not been
routed, so how close its sign-off comes to +1.6 ps is not known.

Post-route repair on R13 (R13r)
-------------------------------

``make repair`` ran on a copy of R13's build folder (the flow of commit
``943300d``: R13's with the new repair bounds). It extracted the routed
database, measured the clock pins at TT, moved the four drivers that fed
pins over 60 ps, and repaired slew, setup and hold against the extraction::

  repair: routed, before repair
  worst slack max -107.38
  worst slack min -11.54
  repair: clock driver clkbuf_leaf_61_core_clk (1 pins over) moved by -18.7, 1.9 um, longest wire 48.4 to 28.9 um
  repair: clock driver clkbuf_1_0__f_clkgate_clone_net_232 (3 pins over) moved by -19.6, 5.9 um, longest wire 52.2 to 26.7 um
  repair: clock driver clkbuf_1_0__f_clkgate_clone_net_258 (1 pins over) moved by -17.4, 4.9 um, longest wire 44.3 to 28.5 um
  repair: clock driver clkbuf_1_0__f_clkgate_clone_net_178 (1 pins over) moved by -17.9, -2.2 um, longest wire 45.6 to 25.5 um
  [INFO RSZ-0038] Inserted 27 buffers in 51 nets.
      final |       0 |      96 |        3 |      0 |     1 |    +0.0% |   11.196 |   -16229.1 |        0.0 |      0 | u_regfile.bus_rdata\[29\]$_SDFF_PP0_/D
  [INFO RSZ-0051] Resized 96 instances: 11 up, 0 up match, 0 down, 85 VT
  [INFO RSZ-0046] Found 699 endpoints with hold violations.
      final |       0 |       0 |            0 |    +0.4% |  -3.744 |  -4.146 | u_tx3.skid_qpn[9]$_DFF_P_/D
  repair: 871 cells new, moved or with other pin shapes, 6 of them moved
  repair: 1736 nets to route again

Setup repair met the extraction's setup with resized cells alone, most of
them swapped to a faster threshold voltage. Hold repair left -3.7 ps at a
transmit port's skid register. Two earlier tries on the same database
stopped at the bounds then in ``repair.mk``: 0.2% of the cells in buffers
(hold repair ran out of buffers with 699 endpoints to fix, 969 nets touched)
and, with 0.5%, 800 and then 1,500 nets (1,736 touched); the bounds are now
0.5% and 2,000 nets.

The detailed route of the 1,736 nets worked through every region of the
die in each pass, as a full route does, with every other wire in place::

  [INFO DRT-0199]   Number of violations = 11836.    (pass 0, 20.8 min)
  [INFO DRT-0199]   Number of violations = 3626.     (pass 1, 19.2 min)
  [ERROR DRT-1231] Pin u_walker.gen_lane\[2\].u_lane.offer_tpl\[78\]$_SDFF_PN0_/SI does not have access point
  repair: no access point at u_walker.gen_lane\[2\].u_lane.offer_tpl\[78\]$_SDFF_PN0_/SI, the wires of 5 nets on its cell are routed again
  [INFO DRT-0199]   Number of violations = 15314.    (pass 0 of the second attempt, 19.9 min)

In pass 2 the router stopped at a lane register's scan input that it found
no access point for. The script's retry freed that
cell's five nets and started the route again from pass 0, which costs the
passes already done.


R15: the global-route stage of commit b101c9a, routed and signed off
--------------------------------------------------------------------

R15 is ``make signoff-base`` from an empty build folder. Synthesis to the
clock tree ran at the flow of ``b70c77d`` (R14's capacitance, C15's 40 um
clones); the global-route stage was then stopped twice in its first
minutes, and ran to its end with the changes of ``b101c9a``: the
constraints read again on the global routes (so that the port budgets'
reference register follows the tree there), hold repaired with 10 ps of
margin, and slew, setup and hold repaired once more after the hold passes.
Beside it ran CI twice (low priority), the ECO trials E2 and E3 up to
their routes, and E4 beside its sign-off (``eco_trial.rst``).

Stage times::

    synthesis to detailed placement    9 min
    clock tree                         7 min
    global route                      38 min
    detailed route                  3 h 12 min   (14 threads, 32.0 GB at its peak)
    fill, final report and GDS         7 min

At global route the stage's own timing, with the constraints read again on
the final routes, showed setup at -87.6 ps on 4 endpoints (a crossbar
template register whose last gate drives 26 fF after the stage's last
legalization), 0.7 ps or more on every other endpoint, and hold at +4.4 ps.
The block had 55,685 cells: 2,835 hold buffers at the clock tree stage,
451, 97 and 10 in the global-route stage's three hold passes, and 1,023
and 91 slew buffers in its two slew passes. Global routing had no overflow.

.. list-table::
   :header-rows: 1

   * - Pass
     - R15, violations after, minutes
   * - 0
     - 38,161, 20.3
   * - 1
     - 12,369, 35.2
   * - 2
     - 10,863, 28.3
   * - 3
     - 1,795, 25.2
   * - 4
     - 719, 14.2
   * - 5
     - 537, 11.9
   * - 6
     - 397, 10.3
   * - 7
     - 297, 9.6
   * - 8
     - 261, 10.6
   * - 9
     - 193, 12.6
   * - 10
     - 154, 13.4

The route ended after pass 10 with 154 violations (859,489 um of wire).
130 of them lie in one 20 um square of the macro band's west half, at about
(92 to 98, 94 to 98) um, and 19 more at (40 to 60, 80 to 100) um; from pass
5 on each pass used under four of its 14 threads, working through those
spots alone. R13, with 4,250 fewer cells, was clean after pass 8.

The main spot lies in the 16 um channel between ``u_xbar.u_av1.u_mem`` and
``u_xbar.u_tpl1.u_mem`` (x 89.6 to 105.6 um), near its north end, where the
template memory's pins on its west edge take their hold buffers. Cells
that reach into a 14 x 12 um window around it (x 88 to 102, y 90 to 102 um,
counted on the final database by name): 224 hold buffers, 149 repair
buffers, 70 clock tree cells, 381 logic cells and 47 registers, beside fill
and taps.

Sign-off of R15 (``signoff run signoff/skua_apm.toml --record``, whole,
on the hand-off files; it wrote ``runs/signoff.csv``)::

  SIGNOFF FAIL skua_apm (not signed off): 22 passed; failed: routing, drc, lvs;
  open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

  fail setup/func/SS: -0.038841 ns (at least 0), u_walker.gen_lane[0].u_lane.qpn[0]$_DFFE_PP_/QN
       to u_xbar.u_tpl3.u_mem/wd_in[35]; 139 of 23321 endpoints miss, by 1.764 ns in all
  fail hold/func/SS: -0.004808 ns, scan_en to u_axi_front.s_axi_rdata[7]$_SDFF_PP0_/SE; 4 endpoints
  fail hold/func/FF: -0.004525 ns, u_regfile.bus_rdata[9]$_SDFF_PP0_/QN
       to u_axi_front.s_axi_rdata[9]$_SDFF_PP0_/D; 6 of 23319 endpoints miss
  fail slew/func/SS: 10 pins over; worst _40864_/A2 0.5611 ns (at most 0.32)
  fail port_skew/func/SS/core_clk: 0.067365 ns (at most 0.0588); 22 of 6857 port registers over
  pass slew/func/TT (clocks): 40.311 ps (at most 60); 0 of 6943 pins over
  fail shorts (lvs): 18 shorts
  fail drc: M4.S.2 (8), V4.S.1-2-3 (2), V5.S.1-2-3 (1), at (92.99 to 97.84, 94.19 to 97.84) um
  fail routing: the route's violations (cut spacing, end of line, shorts, metal spacing)

LVS, DRC and routing fail on the route's unfinished spots. Against R13,
setup went from -107.4 to -38.8 ps (188 to 139 endpoints, 4.20 to 1.76 ns
in all), hold from -11.5 to -4.5 ps at FF (192 to 6 endpoints; -4.8 ps at SS on 4),
slew from 134 pins to 10 at SS, port registers from 77.8 to 67.4 ps (259 to
22 over) at SS, within the bound at TT (51.9 ps) and FF (48.9 ps), and clock
slew at TT from 85.1 ps to 40.3 ps. IR drop (VDD 2.33%, VSS 1.98%), power
(91.0 mW), gate simulation, equivalence, bench, coverage and mutants passed.

The project's own checks on R15: the floorplan and scan check passed
(55.0% utilization after routing, SLVT 7.9% of 55,563 cells), the scan
shift simulation passed on all 16 chains of the final netlist (1,912
cycles), the four-state reset check passed, and the clock check failed at
both corners (port registers 53.9 ps from the mean at slow and 47.6 ps at
fast, against 30 ps).

A trial of the post-route repair's first pass on R15, in a session of its
own (R15's final database with sign-off's SS and FF parasitics, func-mode
constraints, ``repair_timing -setup -sequence vt_swap -setup_margin 5``),
swapped 47 cells and took setup from -38.8 to -24.1 ps (59 endpoints left,
the worst the scan enable into a receive check register's scan enable
pin). Its result was not written back; the repair stage was not run on
R15.

R16r: the post-route repair on R15's routed database
----------------------------------------------------

R16r is ``make repair`` on R15's ``5_2_route.odb`` with the flow of
commit ``b2bcd15``: threshold voltage swaps first, then sizing, hold to
3 ps, slew, and the 92 nets of R15's 154 route violations routed again
with the 81 nets that the repair changed. A first start that kept the
clock tree's non-default rule was stopped in the router's pass 0, at 4,467
markers after 70% of the block in 15 minutes; the run below takes the rule
off its 1,078 nets before the route.

Repair figures (flow's own timing, R15's extraction for unchanged nets)::

  routed, before repair: setup -38.8 ps, hold -15.2 ps, TNS -984.9 ps
  slew: 19 nets over, 10 buffers
  setup: 165 endpoints, 31 cells resized (29 by threshold voltage, 2 larger), +10.8 ps
  hold: 42 endpoints, 14 hold buffers, +3.0 ps
  41 cells new, moved or with other pin shapes; 173 nets routed again

The router stopped twice with DRT-1231 at the scan enable pins of two lane
registers (``offer_tpl[1]`` of lane 0 and ``offer_tpl[88]`` of lane 1),
whose nets it had not been given; each time the wires of the nets on that
cell were taken off as well and the route started again. The third route
ran its 11 passes: 7,858 markers after pass 0, then 4,874, 4,686, 4,451,
4,433 and 4,411 from pass 5 on, in 26.8 minutes for all three starts; it
changed the wires of 1,518 nets outside the repair. Most markers lie on
wires that the repair did not touch, and sign-off found one of them.

Sign-off of R16r (``signoff run signoff/skua_apm.toml``, whole, without
``--record``, in a worktree of ``b2bcd15`` whose hand-off files are the
repair's)::

  SIGNOFF FAIL skua_apm (not signed off): 22 passed; failed: drc, record;
  open: routing, lvs, slack, clocks, electrical

  drc: no marker in the 89 windows that the deck drew of the die's 442; it failed on
       its pending row (skua_apm:drc), under which nothing fails
  routing, lvs: 1 short, VDD to _10172_ on M3 at (72.81, 123.39) um, where a VDD via
       stack from the rails to the M5 strap stands between its two cells, _37566_
       and _37567_; R15's route had the same short
  setup: -15.0 ps at SS, scan_en to u_rx.check[126]$_DFF_P_/SE, 68 endpoints, 0.680 ns
  hold: met at every corner, +5.7 ps at SS, +5.2 ps at TT, +0.014 ps at FF
  clocks: port registers 67.8 ps from the mean at SS (25 over 58.8 ps)
  electrical: slew over 320 ps at the receive check registers' scan enable pins,
       6 pins at TT (321.8 ps) and 39 at FF (340.9 ps)
  record: setup differs from runs/signoff.csv (R15's), as the run was not recorded
  IR drop 2.33%, power 91.0 mW, cell area 7,771.7 um2, 55,724 cells

The receive check registers' scan enable is one net of 102 loads on a
BUFx24, the only signal net of more than 96 loads.

R17r: the post-route repair with the net split and the supply-short move
------------------------------------------------------------------------

R17r is ``make repair`` on R15's ``5_2_route.odb`` with the flow of commit
``0838b98``, then ``make FINAL=repair signoff-base``. Beside R16r's steps
the repair gives the receive check registers' scan enable net (102 loads)
a second BUFx24 for its 51 loads east of the median, and moves
``_37566_``, whose net ``_10172_`` ends in the short to the VDD via stack,
0.108 um west. A first start stopped on EST-0104, since the split, made
after the estimator had started, left the estimator's list of invalid nets
full; the split now comes between the loading of the global routes and the
first estimate. A second start was killed by the machine's memory limit in
the router's pass 0, while the ECO's sign-off (E9) ran beside it; the third
ran alone.

Repair figures (flow's own timing)::

  routed, before repair (with the split): setup -38.8 ps, hold -15.2 ps, TNS -899.5 ps
  slew: 18 nets over, 10 buffers
  setup: 119 endpoints, 30 cells resized (28 by threshold voltage, 2 larger), +10.8 ps
  hold: 42 endpoints, 14 hold buffers, +3.0 ps
  42 cells new, moved or with other pin shapes; 176 nets routed again

The router stopped with DRT-1231 at the same two scan enable pins as in
R16r and passed on its third start: 7,995 markers after pass 0, then
4,851, 4,742, 4,531, 4,467 and 4,458 from pass 5 on, in 33.3 minutes for
all three starts. It changed the wires of 1,441 nets outside the repair.

Sign-off of R17r (``make FINAL=repair signoff-base``: ``signoff run
signoff/skua_apm.toml --record`` on the repair's hand-off files, then the
project's own checks; it wrote ``runs/signoff.csv``)::

  SIGNOFF FAIL skua_apm (not signed off): 22 passed; failed: routing, drc, lvs,
  electrical; open: slack, clocks

  routing, drc, lvs, electrical: each failed only on its own pending row, under which
       nothing failed any more (the rows were R15's); the routing check found no
       violation and no open, the deck no marker in its 89 windows, the layout no short,
       and no pin is over the slew or capacitance limits
  setup: -10.9 ps at SS, lane 3's source[1] to its offer_tpl[60] register, 21 endpoints,
       0.138 ns in all; +91.5 ps at TT, +136.3 ps at FF
  hold: +5.3 ps at SS, +4.9 ps at TT, -0.12 ps at FF on one input path (s_axi_awvalid
       to u_axi_front.write_window)
  output hold at FF +35.3 ps (u_tx0.data_qpn[2] to scan_out[1])
  clocks: port registers 67.8 ps from the mean at SS (25 of 6,857 over 58.8 ps), 52.3 ps
       at TT, 48.5 ps at FF; clock slew at TT 40.4 ps
  IR drop 2.33%, power 91.0 mW, cell area 7,772.1 um2, 55,725 cells, 858,983 um of wire

  flow/check_floorplan.py: pass (aspect 1.601, starting utilization 50.05%, 55.0% now,
       SLVT 7.9% of 55,603 cells, chains 457 to 458 and 83)
  scan shift on the final netlist: pass, 16 chains, 1,912 cycles
  four-state reset: pass
  flow/check_clocks.tcl: 54.3 ps at the slow corner, 47.5 ps at the fast one (bound 30): fail

Sign-off's routing check and layout trace found none of the router's own
4,458 markers, nor did the deck in the 89 windows that it drew; the other
353 windows were not checked by the deck. The markers stand on wires that
the repair did not touch; R13r's, 3,446 of them, stood mostly at the
clock tree's drivers, whose nets then carried the non-default rule.

A threshold voltage pass tried on R17r after its sign-off, in a session of
its own (not part of the flow): R17r's final database with sign-off's SS
and FF parasitics read per corner and the functional constraints gave
-10.86 ps setup and -0.14 ps hold before any change, as sign-off did;
``repair_timing -setup -sequence vt_swap -setup_margin 10`` then resized
24 cells (21 swaps, 3 larger) and reached -8.34 ps, TNS -54.3 ps. Most
cells of the worst paths already are SLVT, so the rest needs sizing or
buffers in the lanes' select trees, and with them a detailed route.

R18r: the post-route repair in five rounds
------------------------------------------

R18r is ``make repair`` on R15's ``5_2_route.odb`` in five rounds, then
``make FINAL=repair signoff-base``. The rounds were made one after another
as commits ``3bb2bfb`` (rounds 1 and 2), ``02b2a2c`` (rounds 3 and 4) and
``5b6edc3`` to ``49a2323`` (round 5) added them, each on the database the
round before had written; R19 (below) rebuilds the whole chain from an
empty build folder. Each round extracts its input in a session of its own
and routes only the nets it changed. Figures are the flow's own timing,
with the input's extraction for unchanged nets and placement estimates for
changed ones::

  round 1 (flow constraints, SS and FF in one session)
    before: setup -38.84 ps, hold -15.23 ps, TNS -899.5 ps
    the receive check scan enable (102 loads) split; 6 clock delay buffers (BUFx12)
      ahead of 70 registers more than 50 ps early at SS; 10 slew buffers
    setup: 30 cells resized (28 by threshold voltage, 2 larger); hold: 13 buffers
    47 cells new or changed, 186 nets routed again (92 of them the nets of R15's
      route violations); detailed route 1,990 s with two DRT-1231 restarts, 4,560
      router markers left
    after, estimated: setup +10.53 ps, hold +3.02 ps
  round 2 (round 1's extraction, SS and FF)
    before: setup -12.34 ps, hold -1.64 ps
    12 port buffers (round 1's hold repair had put HB4xp67 delay cells at those ports),
      1 clock delay buffer, 15 threshold voltage swaps and 2 larger cells, 6 hold buffers
    22 cells, 44 nets; detailed route 834 s, 0 violations
    after, estimated: setup +11.04 ps, hold +3.27 ps; the flow's final report -0.46 ps
  round 3 (SS alone, constraints written on round 2's tree at SS)
    before: setup -3.40 ps (the test mode port into clock gate enables), hold +5.28 ps
    5 port buffers, 3 swaps, 1 larger cell, 1 clone; 15 nets; detailed route 657 s,
      0 violations; estimated +11.0 ps, routed -0.21 ps
  round 4 (FF alone, constraints on round 3's tree at FF)
    before: hold +0.01 ps; 1 hold buffer, 2 nets; detailed route 656 s; FF hold +3.22 ps
  round 5 (SS alone, threshold voltage only, no route)
    7 threshold voltage swaps, and one slew driver (BUFx5, L to SL); setup +1.68 ps

Rounds 3 and 4 time one corner in a session, on constraints written on the
tree as they find it (``flow/write_constraints.tcl`` with
``VIEW_CORNERS``). The flow's constraints count each port budget from the
register that stood nearest the mean clock arrival at global route, and
with them the flow's timing differed from sign-off's (round 2: -0.46 ps in
the flow's final report, -3.40 ps at SS in a session of one corner, which
gives sign-off's figure). A session of one corner reproduced sign-off's
setup and hold exactly on R17r (-10.86 ps at SS, -0.12 ps hold at FF).

Three tries that did not stand:

- Sign-off after round 4: ``SIGNOFF FAIL``, 25 passed, setup -0.21 ps at
  SS and 2 pins over the slew limit (321.2 and 320.6 ps).
- A fifth round of round 3's kind (sizing and buffers) with 20 ps of
  margin: +20.1 ps by its estimate, -21.0 ps once routed and extracted. The
  routes of the nets it changed came out slower than their placement
  estimates, so the last round keeps every wire.
- The first threshold voltage round swapped cells through the resizer,
  which destroyed the wires of the swapped cells' nets: 28 opens. The swaps
  are now found in the timing session (``flow/skua_apm/repair_vt.tcl``)
  and made by odb's ``swapMaster`` on the routed database
  (``flow/skua_apm/repair_vt_apply.tcl``), which keeps each wire.

Sign-off of R18r (``make FINAL=repair signoff-base``: ``signoff run
signoff/skua_apm.toml --record`` whole on the repair's hand-off files, then
the project's own checks; it wrote ``runs/signoff.csv``)::

  SIGNOFF PASS skua_apm: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

  setup: +1.68 ps at SS, +96.1 ps at TT, +135.6 ps at FF
  hold: +5.38 ps at SS, +4.96 ps at TT, +3.22 ps at FF; output hold at FF +35.8 ps
  clocks: port registers 53.2 ps from the mean at SS, 50.2 at TT, 48.3 at FF (bound
       58.8 ps); clock slew at TT 40.3 ps
  electrical: no pin over the slew or capacitance limits
  routing, drc, lvs, parasitics: pass
  IR drop 2.34%, power 91.0 mW, cell area 7,776.0 um2, 55,757 placed cells,
  859,180 um of wire

  flow/check_floorplan.py: pass (aspect 1.601, starting utilization 50.05%, 55.0% now,
       SLVT 8.0% of 55,635 cells, chains 457 to 458 and 83)
  scan shift on the final netlist: pass, 16 chains, 1,912 cycles
  four-state reset: pass
  flow/check_clocks.tcl: 49.1 ps at the slow corner, 47.4 ps at the fast one (bound 30),
       u_tx1.rsp_template[61]: fail

The repair added 20 hold buffers, 7 clock delay buffers and 17 port
buffers over its five rounds. The project's clock check stays open
(``signoff/pending``, clock_port_skew).

R19: the base revision rebuilt from an empty build folder
---------------------------------------------------------

R19 is ``make signoff`` in a clean clone of commit ``d586cce`` (the flow of
R18r's last round) from an empty build folder, on a machine whose build
folder held nothing of R15 or R18r: 8 threads, and 14 for the detailed
route and the repair's routes. Stage times, alone on the machine but for
CI's first 17 minutes::

    synthesis to the clock tree          16 min
    global route                         29 min
    detailed route                     2 h 56 min   (31.5 GB at its peak)
    repair rounds 1 to 5, fill, GDS    1 h 23 min
    sign-off and the project's checks    14 min

Every figure read along the way equals R15's or R18r's: 55,685 cells and
-87.58 ps (func mode, scaled estimate) at global route; 38,161 and 12,369
violations after the detailed route's passes 0 and 1, and 154 after pass
10; in the repair, the split of the 102-load net, 6 clock delay buffers,
30 cells resized and 13 hold buffers in round 1 with 4,560 router markers
left, +10.53 / +3.02 ps (round 1), +11.04 / +3.27 ps (round 2) and +11.02 /
+5.28 ps (round 3) by the rounds' own estimates, 0 violations after the
routes of rounds 2 to 4, and 8 cells in another threshold voltage in
round 5 (7 swaps and one slew driver).

Sign-off (``make signoff``: ``signoff run signoff/skua_apm.toml --record``
whole, then the project's own checks)::

  SIGNOFF PASS skua_apm: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

  runs/signoff.csv: written again with the same figures as R18r's (no line changed)
  flow/check_floorplan.py: pass (aspect 1.601, starting utilization 50.05%, 55.0% now,
       SLVT 8.0% of 55,635 cells)
  scan shift on the final netlist: pass, 16 chains, 1,912 cycles
  four-state reset: pass
  flow/check_clocks.tcl: 49.1 ps at the slow corner, 47.4 ps at the fast one (bound 30),
       u_tx1.rsp_template[61]: fail

The failed clock check failed ``make signoff-base``, and ``make signoff``
stopped before the ECO revision. ``make route-image`` made
``routed_r19.png`` from R19's final database, and ``make pin-order`` wrote
``doc/south_pins.csv`` again with no change.

R20: R19's fifth repair round redone
------------------------------------

Commit ``8926b2c`` changed ``flow/skua_apm/repair_vt.tcl`` (a cell that its
pass sizes up is left out of the swaps instead of stopping the round), so
the stage hash cleaned the base's fifth repair round and the steps after it
in R19's build folder, and ``make eco`` redid them. The round swapped the
same 8 cells as in R19 and sized none up; the final database and netlist
came out byte for byte equal to R19's, and only the GDS file was written
again. ``make signoff-base`` then ran on it::

  SIGNOFF PASS skua_apm: 28 passed; not applicable: frozen, antenna, rebuilt,
  levels, faults, record

  runs/signoff.csv: no line changed
  flow/check_floorplan.py, scan shift (16 chains, 1,912 cycles), four-state reset: pass
  flow/check_clocks.tcl: 49.1 ps at the slow corner (u_tx1.rsp_template[61]): fail

R21: the base revision rebuilt on another machine, not ended
------------------------------------------------------------

R21 is ``make signoff-base`` in the repository's checkout at commit
``b78658b`` from an empty build folder, on a machine that held no build
folder of an earlier run: 8 threads, and 14 for the detailed route. Commits
``6d18060`` to ``c6fdb83`` and the ones after them, made while it ran,
change the ECO stage, the ``signoff`` target and
``flow/skua_apm/repair_vt.tcl``, whose new code the base's fifth round does
not reach (it sets no hold margin, and R19's and R20's fifth rounds sized no
cell up); none of them changes an input of a stage before the post-route
repair. Stage times, with CI's 16 minutes and the trials of
``eco_trial.rst`` (E18t) beside it::

    synthesis to detailed placement     20 min   (R19: 16 min to the end of the clock tree)
    clock tree                          20 min
    global route                        73 min   (R19: 29 min)
    detailed route, pass 0              43 min   38,161 violations (R19: 38,161)
    detailed route, pass 1              70 min   12,369 violations (R19: 12,369)
    detailed route, pass 2              57 min   10,863 violations (R19: not recorded)
    detailed route, pass 3              stopped at 60% (6,396 violations on its way)

This machine ran the single-threaded steps at about half the speed of
R19's. The figures up to the global route equal R19's: -87.58 ps (func
mode, scaled estimate) and 558 hold buffers (451, 97 and 10) at global
route, and the detailed route's passes 0 and 1 closed with R19's counts
(DRT-0199; the progress line at 100% of pass 0 read 31,421). The run was
stopped in pass 3 of the detailed route, 5 h 24 min after it began, so
that the session's records could land in time; the build folder keeps
every stage up to the global route, and the detailed route starts again
from it.

R22: the base revision with the same-pass rule in every writing lane and M8 and M9 at 10.8 um
--------------------------------------------------------------------------------------------

R22 is ``make signoff`` in the repository's checkout at commit ``e5b9cf2``
(the lane's same-pass rule for every lane that writes a QP, and M8 and M9
straps at 10.8 um pitch), from a build folder that held only a ``make
place`` of the same RTL made 20 minutes before, whose synthesis the stage
hash kept: 8 threads, and 14 for the detailed route. The commits after it
change the testbench, the documents, ``runs/`` and the lane's indentation,
which the run's checkout keeps as ``e5b9cf2`` had it. Stage times, with
CI's 20 minutes and the estimates of ``power_grid.rst`` beside the first
hour::

    floorplan to detailed placement     13 min
    clock tree                          14 min   5,968 hold buffers
    global route                        28 min
    detailed route, pass 0              36 min   36,986 violations (R19: 38,161)
    detailed route, pass 1                       10,894 violations (R19: 12,369)
    detailed route, passes 2 to 7                9,620, 1,011, 255, 48, 11, 10
    detailed route in all             2 h 58 min   9 violations at its end (R19: 154 after pass 10)
    post-route repair round 1         21 min   -142.40 ps before (extraction, SS and FF, the flow's
                                               constraints), +4.37 ps after by its estimate; 36 hold
                                               buffers, 8 slew buffers, 197 nets routed again, 0 violations
    post-route repair round 2         21 min   -42.59 ps before (extraction), +10.03 ps after by its
                                               estimate, RSZ-0062 on the flow's shift-enable paths;
                                               23 port buffers, 1 clock delay buffer, 0 violations
    post-route repair round 3                  -43.54 ps before (extraction, SS alone); stopped in its route

The run was stopped in the third of the five repair rounds, 5 h after
it began, so that the session's records could land within six hours; no
sign-off ran on R22. Rounds 1 and 2 each ended positive by their own
estimates, and the extractions after them read -42.59 and -43.54 ps, so the
second round gained nothing once routed; R19's rounds read +10.5 to +11.0 ps
by their estimates and its sign-off +1.68 ps. Whether rounds 3 to 5 would
have closed it was not seen.

At the placement, the new RTL gives the same figures as before the grid
changed (42,025 cells, +1.2 ps with ideal clocks, the lanes' evaluation
paths +96 ps). At global route (``flow/endpoint_classes.tcl``, func mode,
scaled estimate) setup is -239.0 ps against R19's -87.58 ps, and hold at FF
-2.1 ps (22 endpoints, a lane's QP register into an AV memory's address),
with 53,485 cells against R19's 55,685::

  class, start -> end                                          endpoints   worst, ps
  u_walker.gen_lane -> u_xbar.gen_bank                                 4      -239.0
  u_walker.gen_lane -> u_walker.gen_lane                              34       -72.3
  u_walker.gen_lane -> memory av                                      10        -4.9

The worst path runs from lane 3's QP register through the bank compare to
``_64915_``, a NAND2x1 that drives a 2-pin net of 47.3 fF at 778 ps of slew
into bank 3's template register. Its two pins stand in the channels on
either side of the TPL1 and AV2 memories, 47 um apart at the same height
(y 44.5 um), and its global route leaves the macro row to the south (down
to y 8.5 um) on M2 and M3, 238 guides, rather than crossing the memories on
M5 to M7, although the global route has no overflow; the stage's slew
repair left it. The lanes' own paths (a lane's command
code through the evaluation to its template offer, -72.3 ps) are the ones
that the same-pass change lengthens, since every lane's migrate decision
now waits for its write condition, and they lose 34 ps more to the tree's
skew.

Round 2's database on round 3's extraction, func mode at SS
(``flow/endpoint_classes.tcl``, ``CLASS_SPEF``)::

  class, start -> end                                          endpoints   worst, ps
  u_walker.gen_lane -> u_walker.gen_lane                              23       -37.7
  port tx2 -> u_tx                                                    11        -1.2
  u_walker.gen_lane -> memory av                                       5         3.9
  u_walker.gen_lane -> u_xbar.gen_bank                                 7        12.4

The detoured net of the global route no longer limits (bank paths +12.4
ps). What is left lies in the lanes' evaluation stage, from a lane's command
and read registers through the migrate decision, which now waits for each
operation's write condition (the count compare of LOAD_ALT and SET_STATE
among them), to the lane's template offer. The next step is in the RTL: the
write conditions can be decoded a stage earlier, in the select stage, from
the bank's read data, so that the migrate decision sees them from a
register; it was not made or tried.
