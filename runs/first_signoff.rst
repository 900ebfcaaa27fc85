First sign-off runs
===================

Two routed databases went through fill, GDS and the whole sign-off run:
R2, the padded trial of ``first_pass.rst``, as a trial of the steps after
routing, and R3, ``make signoff`` from a clean checkout.

R2: second detailed pass and a sign-off trial
---------------------------------------------

R2's second detailed pass (10 threads, 53 minutes) took the violations from
31,766 to 7,804. ``flow/drc_map.py`` tallies the router's report::

    7804 violations
    M2     Lef58EolKeepOut                 2550
    M3     Metal Spacing                    886
    M4     Lef58EolKeepOut                  660
    M2     Lef58SpacingEndOfLine            579
    M3     Lef58EolKeepOut                  519
    M2     Short                            459
    M3     Short                            322

They are spread over the whole core (the busiest 20 um bin holds 335), and
1,117 of them touch a supply net. The second pass removed three quarters of
the first pass's violations, global route has no overflow, and M2 is at 29%
of its capacity there, so the route needs more passes rather than another
floorplan.

The steps after routing (fill, GDS, the hand-off copies, ``signoff run``
whole and the project's own checks) then ran on R2 from a scratch checkout
of commit ``16d6396``, one by one as the Makefile's ``signoff`` target runs
them. R2 had no repair at global route, so its timing figures do not stand
for the flow. The run took 45 minutes and ended in ``SIGNOFF FAIL``. It
found three faults of the sign-off configuration, fixed in ``ec44b93``
and in ``signoff/pending``:

- Two constant outputs (``s_axi_bresp[0]``, ``s_axi_rresp[0]``) and ten
  unread inputs (``s_axi_awprot``, ``s_axi_arprot``, ``s_axi_wstrb``),
  which ``doc/interface.rst`` specifies as such, were not listed.
- The shift mode is not searched for crossings, so its reset entry matched
  nothing.
- Thirteen pending rows (antenna, placement, grid, macros, equiv, rtl,
  gatesim, power, corners, parasitics, sdc, constrained, exceptions) stood
  over checks that passed.

The project's own checks ran on R2's final database and netlist: the
floorplan and scan check passed, the scan shift simulation passed on all 16
chains of the final netlist in 94 s, and the clock check with extracted
parasitics failed at the slow corner, with a port register 75.4 ps from the
mean against 30 ps.

R3: make signoff from a clean checkout
--------------------------------------

R3 is ``make signoff`` in a fresh clone of commit ``16d6396`` with an empty
build folder, started at 04:20. It repeated P9, C2 and R1 figure for figure
up to global route (42,428 placed cells, WNS +4.6 ps ideal; 6,153 hold
buffers at the clock tree; -23.9 ps, -806.6 ps and -103.9 ps at global
route), and its first detailed pass ended, as R1's did, at 31,277
violations, although it ran on 12 threads instead of 8. Stage times, with
other runs on the machine at the same time::

    synthesis            3 min 23 s
    floorplan            3 min 13 s
    placement           17 min  0 s   (global placement 8 min 51 s)
    clock tree          20 min 28 s
    global route      1 h  4 min  3 s  (hold pass 38 min)
    detailed route    2 h  3 min 30 s  (12 threads, 30.7 GB at its peak)

The detailed route stops after its passes 0 and 1, as the configuration
bounds it, and the second pass took the violations from 31,277 to 7,512::

    7512 violations
    M2     Lef58EolKeepOut                 2388
    M3     Metal Spacing                    875
    M4     Lef58EolKeepOut                  621
    M2     Lef58SpacingEndOfLine            540
    M3     Lef58EolKeepOut                  512
    M2     Short                            460
    M3     Short                            279

As in R2 they lie over the whole core (the busiest 20 um bin holds 275),
and 1,099 of them touch a supply net.

Fill, GDS and the hand-off copies followed. ``signoff run`` whole took 23
minutes and ended in ``SIGNOFF FAIL``. Its checks, with R3's figures:

.. list-table::
   :header-rows: 1

   * - Verdict
     - Checks
   * - pass
     - lock, size, design, bench (15 of 15), coverage, mutants, goals
   * - fail only on a pending row that no longer fails
     - gatesim, equiv, rtl, placement, macros, grid, antenna (the kit has
       no antenna rules), power (87.9 mW over the failover window), corners,
       parasitics, sdc, constrained, exceptions; the rows are removed
   * - open, configuration
     - structure (two constant and ten unread AXI bits), crossings (an
       unused shift-mode entry); fixed in ``ec44b93``, where both pass on
       R2's netlist with ``--only``
   * - open, design
     - slack: setup -75.3 ps at SS (174 endpoints, TNS -3.21 ns), hold
       -124.8 ps at FF (1,469 endpoints); clocks: port registers up to
       178 ps from the mean at SS against 58.8 ps, clock slew up to 182 ps
       at TT on gated-clock leaves; electrical: 544 pins over the 320 ps
       slew limit at SS, and 5 scan ports with no port buffer; ir: VDD
       6.45%, VSS 4.38%; routing, drc and lvs: the 7,512 violations of the
       unfinished route, which the DRC deck sees as 468 markers in nine
       rules that stock blocks do not break (M4 spacing 170 and 94, M4 may
       not bend 138, V4 spacing 32, M5 spacing 22 and four smaller), beside
       54,707 markers in the 16 rules that stock blocks break too, and LVS
       as 437 shorts; record: no runs/signoff.csv
   * - not applicable
     - frozen, rebuilt, levels, faults

The worst setup path runs from a lane's QPN register into a crossbar
template register (``u_walker.gen_lane[3].u_lane.qpn[6]`` to
``u_xbar.gen_bank[3].tpl_register[97]``), and the worst hold path ends at a
scan input, from a port register of ``u_regfile`` to
``u_walker.gen_lane[1].u_lane.offer_tpl[67]``, whose clock arrives late on
its gated lane tree. The VDD drop peaks at the GID memory on the east edge,
50 um from the nearest VDD feed point (``flow/power_sources.py`` starts its
pattern at the west edge and leaves the east 60 um without a VDD point).

The project's own checks then ran on the final database and netlist: the
floorplan and scan check passed (SLVT 8.0% of 55,948 cells, 16 chains
traced), the scan shift simulation passed on all 16 chains of the final
netlist in 99 s, the four-state reset check passed, and the clock check
with extracted parasitics failed at the slow corner, with a core_clk port
register 93.9 ps from the mean and the two trees 32.9 ps apart, both
against 30 ps, and at the fast corner, with 83.6 ps and 33.7 ps. ``make
signoff`` therefore ended with exit status 1, 4 hours 37 minutes after it
started.

.. image:: routed.png

The routed layout of R3 (``make route-image``). ``drc_routed.png`` marks the
7,512 violations on the cells of the same database (``flow/drc_map.py``).

The whole sign-off run was then made again on R3's hand-off files with the
configuration and pending list of commit ``d91a802`` and ``--record``, which
wrote ``runs/signoff.csv`` (run S1, 23 minutes). Its verdict was ``SIGNOFF
FAIL`` only because the record row was still pending: 21 checks passed
(structure and crossings among them), and routing, ir, drc, lvs, slack,
clocks and electrical were open on their pending rows, with R3's figures.
With the file committed and the row removed, nothing fails outside the
pending list.

Next: more detailed passes on the saved global route until the violations
end, then a scripted repair stage on the routed database
for setup, hold and slew; port-register skew and the gated leaves' slew in
the clock tree; a VDD feed point on the east edge and a denser lower grid
for IR drop; port buffers on the scan ports after stitching.
