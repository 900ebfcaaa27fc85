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
Pass 7 was still running when this record was written (05:03 UTC, about
5 h 26 min after the route began); the route, the final stage and the
sign-off run go on in ``make signoff``'s folder, and their results are not
part of this record.
