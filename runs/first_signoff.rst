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
