Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C) with
5% derates and 30 ps of setup uncertainty. Placement runs are timed with
ideal clocks, so no hold figure exists before the clock tree. Overflow is
the total of a global route with five congestion iterations of the placed
design. Area is standard-cell area without macros (14,141 um2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - S3
     - LANES 3
     - synthesis
     - 35,333
     -
     -
     -
     -
     -
     - 4,406
   * - S4
     - LANES 4
     - synthesis
     - 40,833
     -
     -
     -
     -
     -
     - 5,150
   * - P1
     - LANES 3
     - detailed placement
     - 36,638
     - -49.6
     - -80.0
     - not timed
     - 998
     - not routed
     - 5,322
   * - P2
     - LANES 4
     - detailed placement
     - 41,750
     - -45.5
     - -4,595
     - not timed
     - 640
     - not routed
     - 6,103
   * - P3
     - LANES 4
     - detailed placement
     - 42,001
     - -77.1
     - -197.5
     - not timed
     - 659
     - not routed
     - 6,130
   * - P4
     - LANES 4
     - detailed placement
     - 42,004
     - -23.0
     - -57.2
     - not timed
     - 580
     - not routed
     - 6,130
   * - P5
     - commit 3f76706
     - detailed placement
     - 42,525
     - -0.9
     - -0.9
     - not timed
     - 1,094
     - not routed
     - 6,181
   * - P6
     - commit 1d39b35
     - detailed placement
     - 42,322
     - +7.6
     - 0.0
     - not timed
     - 1,221
     - not routed
     - 6,159
   * - P7
     - commit 464887a
     - detailed placement
     - 42,334
     - +3.7
     - 0.0
     - not timed
     - not routed
     - not routed
     - 6,157

   * - P8
     - commit 06c611f
     - detailed placement
     - 42,293
     - +9.8
     - 0.0
     - not timed
     - 4,343
     - not routed
     - 6,157
   * - C1
     - commit 7cf3c37
     - clock tree on P8
     -
     - -70.7
     - -205.3
     - +2.9
     -
     - not routed
     -
   * - P9
     - commit dafd21e
     - detailed placement
     - 42,428
     - +4.6
     - 0.0
     - not timed
     - 237
     - not routed
     - 6,165
   * - C2
     - commit dafd21e
     - clock tree on P9
     - 52,888
     - -1.3
     - -1.3
     - +1.4
     - 0 (global route, 30 iterations)
     - not routed
     - 6,678
   * - R1
     - commit 7d32926
     - global route, first detailed pass
     -
     - -23.9 (global route)
     - -806.6 (global route)
     - -103.9 (global route)
     - 0
     - 31,277 after the first detailed pass, stopped
     -

   * - R2
     - commit 16d6396 (hooks), padded trial
     - R1's clock tree, cells padded, two detailed passes
     -
     - not repaired
     - not repaired
     - not repaired
     - 0
     - 31,766 after pass 0, 7,804 after pass 1
     -
   * - R3
     - commit 16d6396, make signoff
     - clean checkout to GDS, two detailed passes
     - 55,948
     - -75.3 (sign-off)
     - -3,212 (sign-off)
     - -124.8 (sign-off, FF)
     - 0
     - 31,277 after pass 0, 7,512 after pass 1
     - 7,378
   * - C3
     - commit a5d7680
     - clock tree on P9, HB hold cells
     - 48,561
     - -14.0
     - -36.3
     - +5.2
     -
     - not routed
     -

   * - R4
     - commit a5d7680
     - global route on C3
     -
     - -115.5 (global route)
     - -9,066 (global route)
     - -79.8 (global route)
     - 0
     - not routed
     -
   * - R5
     - commit 840b7cd (flow of 16d6396, route to pass 10)
     - clean build folder to GDS, detailed route to its end
     - 55,948
     - -96.5 (sign-off)
     - -4,793 (sign-off)
     - -122.2 (sign-off, FF)
     - 0
     - 31,277 after pass 0, 7,512 after pass 1, 0 after pass 8
     - 7,378
   * - R5e
     - commit 840b7cd, make eco (now make repair)
     - post-route repair on R5, stopped in its detailed route
     -
     - +7.4 (flow, extracted)
     - 0 (flow)
     - -71.4 (flow, extracted)
     -
     - not routed to the end
     -
   * - C4
     - trial on R5's placement
     - clock tree, memories on buffers of their own
     -
     - -23.0
     - -47.6
     - -22.1
     -
     - not routed
     -
   * - C5
     - trial on R5's placement
     - clock tree, C4 and long leaf feeds buffered
     -
     - met
     - 0
     - -15.2
     -
     - not routed
     -
   * - C6
     - trial on R5's placement
     - clock tree, C5 and clock gates sized up and split into clones
     -
     - met
     - 0
     - -12.9
     -
     - not routed
     -
   * - C7
     - trial on R5's placement
     - clock tree, C6 with memory buffers beside their leaf buffers
     -
     - met
     - 0
     - +6.6
     -
     - not routed
     -
   * - R6
     - trial on R5's placement
     - global route on C7, cfg_clk balanced with the routes
     -
     - -27.5 (global route)
     - -400.7 (global route)
     - -7.1 (global route)
     - 0
     - not routed
     - 7,248
   * - P10
     - flow of commit 2e1f531 (grid centred), CI
     - detailed placement
     - 42,479
     - -59.3
     - -139.6
     - not timed
     -
     - not routed
     - 6,166
   * - P11
     - flow of commit 4adc51b (outline at 50%)
     - detailed placement
     - 42,335
     - +4.4
     - 0
     - not timed
     -
     - not routed
     - 6,155
   * - C8
     - P11, flow of c7c576e without the scan restitch
     - clock tree, clones within 60 um, leaves within 25 um
     - 52,693
     - met
     - 0
     - +2.2
     -
     - not routed
     - 7,258
   * - C9
     - P11, flow of commit c7c576e
     - clock tree, C8 with the scan chains restitched along the leaves
     - 49,964
     - met
     - 0
     - +0.8
     -
     - not routed
     - 7,059
   * - R7
     - C8, flow of commit 0fe8c8d
     - global route
     - 53,705
     - -2.2 (global route)
     - -6.6 (global route)
     - -1.1 (global route)
     - 0
     - 8,903 after pass 1, stopped
     - 7,410
   * - R8
     - C9, flow of commit c7c576e
     - global route
     - 51,630
     - -31.1 (global route; +4.7 in func mode)
     - -2,098.6 (global route)
     - -41.0 (global route)
     - 0
     - not routed
     - 7,260
   * - R9
     - C9, global-route stage with a second hold pass
     - global route
     - 51,649
     - -31.1 (global route; +4.7 in func mode)
     - -2,098.6 (global route)
     - 0.0 (global route)
     - 0
     - 64 after pass 6; ended in pass 7 with the session, no database
     - 7,262
   * - C10
     - P11, flow of commit d77291a
     - clock tree, C9 with the moved clock gates on buffers of their own
     - 50,270
     - met
     - 0
     - -9.2
     -
     - not routed
     - 7,096
   * - R10
     - C10
     - global route
     - 51,432
     - +2.5 (func mode)
     - 0 (global route)
     - -0.2 (func mode)
     - 0
     - 7,959 after pass 2; ended in pass 3 with the session, no database
     - 7,315
   * - R11
     - C11 (C10 with the port register leaves balanced at the clock tree stage)
     - global route
     - 51,528
     - +2.0 (func mode)
     - 0 (global route)
     - -1.2 (func mode)
     - 0
     - not routed
     - 7,264

   * - C13
     - P11 (R13's placement), flow of commit e2f0608 with far clock drivers moved at the tree stage
     - global route
     - 51,912
     - -113.0 (func mode)
     - -1,546.1 (global route)
     - +0.2 (global route)
     - 0
     - not routed
     -
   * - R13
     - P11, flow of commit e2f0608 (R10's flow, detailed route on 14 threads), from an empty build folder
     - sign-off
     - 51,432 at global route
     - -107.4 (sign-off; +2.5 at global route, func mode)
     - -4,204 (sign-off)
     - -11.5 (sign-off, FF)
     - 0
     - 0 after pass 8
     - 7,315
   * - R14
     - P11 (R13's placement), flow of R13 with the capacitance of ``flow/skua_apm/rc.tcl`` at the tree and global-route stages
     - global route
     - 52,164
     - +1.6 (func mode, scaled estimate)
     - -10.7 (global route)
     - -2.6 (func mode)
     - 0
     - not routed
     - 7,318 before the stage's repair
   * - C15
     - P11 (R13's placement), flow of R14 with clock gate clones within 40 um
     - global route
     - 54,456
     - -19.9 (func mode, scaled estimate)
     - -458.4 (global route)
     - -17.5 (func mode)
     - 0
     - not routed
     -
   * - R15
     - P11 (the same placement, rebuilt), flow of commit b101c9a (C15's tree, the constraints read again at global route, 10 ps hold margin, slew and setup repaired after hold), from an empty build folder
     - sign-off
     - 55,685 at global route
     - -38.8 (sign-off; -87.6 at global route, func mode, scaled estimate)
     - -1,764 (sign-off)
     - -4.8 (sign-off, SS; -4.5 at FF)
     - 0
     - 154 after pass 10
     - 7,767
   * - R16r
     - R15's routed database, post-route repair of commit b2bcd15 (threshold voltage first, hold to 3 ps, the route's 92 violation nets routed again, non-default rules off)
     - sign-off
     - 55,724
     - -15.0 (sign-off)
     - -680 (sign-off)
     - +0.014 (sign-off, FF)
     - 0
     - 1 short at sign-off, DRC clean (router: 4,411 markers)
     - 7,772
   * - R17r
     - R15's routed database, post-route repair of commit 0838b98 (as R16r, and the 102-load scan enable net split, the cell at the supply short moved)
     - sign-off
     - 55,725
     - -10.9 (sign-off)
     - -138 (sign-off)
     - -0.12 (sign-off, FF)
     - 0
     - none at sign-off (router: 4,458 markers)
     - 7,772
   * - R18r
     - R15's routed database, post-route repair of commits 3bb2bfb to 49a2323 in five rounds (both corners twice, then SS alone and FF alone on constraints written on the repaired tree, then threshold voltage swaps alone)
     - sign-off
     - 55,757
     - +1.68 (sign-off)
     - 0 (sign-off)
     - +3.22 (sign-off, FF)
     - 0
     - none at sign-off (router after round 1: 4,560 markers; rounds 2 and 3: 0)
     - 7,776
   * - R19
     - the flow of R15 and R18r's five repair rounds, commit d586cce, make signoff from an empty build folder
     - sign-off
     - 55,757
     - +1.68 (sign-off)
     - 0 (sign-off)
     - +3.22 (sign-off, FF)
     - 0
     - none at sign-off (router: 154 after pass 10, 4,560 after repair round 1, 0 after rounds 2 to 4)
     - 7,776
   * - R20
     - R19's build with its fifth repair round redone by commit 8926b2c (no cell sized up, the same 8 swaps), make signoff-base
     - sign-off
     - 55,757
     - +1.68 (sign-off)
     - 0 (sign-off)
     - +3.22 (sign-off, FF)
     - 0
     - none at sign-off
     - 7,776
   * - R21
     - the flow of commit b78658b, make signoff-base from an empty build folder on another machine; stopped in pass 3 of its detailed route (route_passes.rst)
     - global route
     - 55,685
     - -87.58 (scaled estimate, as R19)
     - -156.5
     - +4.70
     - -
     - 38,161 after pass 0 and 12,369 after pass 1, as R19
     - 7,604
   * - R22
     - commit e5b9cf2 (same-pass rule in every writing lane, M8 and M9 at 10.8 um), make signoff to repair round 4; rounds 5 to 7 and sign-off at 4339c41 (route_passes.rst)
     - sign-off
     - 53,594
     - +6.96 (sign-off; global route: -239.0, scaled estimate)
     - 0 (sign-off)
     - +3.25 (sign-off, FF)
     - 0
     - none at sign-off
     - 7,654

P7 and P10 are placements of CI's runs in a clean clone, which do not route
globally, so they have no overflow figure. C1 and C2 are timed with placement
parasitics after the stage's own repair, and R1 with global-route parasitics
after the global-route stage's repair. R3 and R5 are timed by the whole
sign-off run with extracted parasitics, setup at SS and hold at FF; R5e by the
flow's own timing with R5's extracted parasitics and estimates for the nets
it changed. C4 to C7 are clock tree trials on R5's placement, timed like C2,
and R6 the global-route stage on C7, timed like R1. C8 and C9 are the clock
tree stage on P11, timed like C2. R21 is the global-route stage of a rebuild,
timed like R1.

Records: ``trial_synthesis.rst`` (S3, S4), ``placement_trial.rst`` (P1 to P4),
``placement_closed.rst`` (P5, P6), ``floorplan_north_band.rst`` (P8, P9),
``clock_tree.rst`` (C1, C2), ``first_pass.rst`` (R1, R2),
``first_signoff.rst`` (R2's sign-off trial, R3), ``hold_cells.rst`` (C3, R4)
``route_passes.rst`` (R5, its sign-off runs, R5e, R7, R9, R10, R13 and its sign-off, R14, R15 and its sign-off, R16r, R17r, R18r, R19, R20, R21, R22), ``clock_slew.rst`` (C10, R10, R11, C13, C15), ``clock_gate_clones.rst``
(C4 to C7, R6, R7), ``outline_50.rst`` (P11), ``scan_by_leaf.rst`` (C8, C9,
R7, R8, R9) and ``eco_trial.rst`` (E1, the ECO revision's layout on R5's database; E2 and E3 on R13's, E4 to E10 on R15's, E11 on R17r's, E12 on R18r's, E13 to E17 on R19's, E18t on R21's clock tree and global route databases, E18 on R22's, whose patch was not laid out, and E19 and E20 on R22's)
and ``power_grid.rst`` (G1, static drop estimates of three grids on one
placement, which has no row here).
