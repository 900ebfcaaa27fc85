ECO trial on R5's database (E1)
===============================

``make eco`` was tried on a copy of R5's final database, which has an older
floorplan than the base revision but the same netlist. The patched RTL was
synthesized by the flow as variant ``eco``, and ``flow/skua_apm/eco.tcl`` took
the patch from ``flow/skua_apm/eco_patch.py``, placed it, timed it and
repaired it. The detailed route of the changed nets did not run to its end,
so E1 has no routed database.

The patch
---------

``eco_patch.py`` simulates the routed netlist and the patched synthesis on
8,192 random patterns and matches nets by their values. With the new
counters held at zero, all 9,120 register, memory and port inputs of the two
netlists agree; with the counters free, 332 of them change. In topological
order, each base net that the patched synthesis holds with a new function of
one arbiter's counter is driven anew where its own gate does not already give
that function, and the cone of the new function is copied down to nets that
the base already has::

  eco_patch: 3585 base nets take a new function, 10 of them are driven anew
  eco_patch: 16 endpoints still differ after the substitutions
  eco_patch: net14825 gives 13 of 14 loads a new net
  eco_patch: 12 registers, 101 gates, 10 nets driven anew, 2 split, 15 load pins rewired, 0 gates removed
  eco_patch: all 9120 endpoints of the patched synthesis agree with the patched base

A first version drove the receive request's shared buffer nets anew with the
receive check's grant, which joins all four counters. That drew the new
gates of every bank to one place and put the walker's requests of all banks
in front of every bank's memory address, so functions of several counters
are now left to the loads that need them (the two split nets above, which
feed the receive check only).

Figures
-------

Slack is the flow's own timing at SS: R5's extracted parasitics for nets
that kept their pins and places, placement estimates for the others.

.. list-table::
   :header-rows: 1

   * - Figure
     - R5
     - E1, placed
     - E1, after sizing
   * - Cells added, moved
     -
     - 113, 0
     - 113, 0
   * - Nets to route again
     -
     - 191
     - 191
   * - WNS (ps)
     - -96.5
     - -175.6
     - -167.2
   * - TNS (ps)
     - -10,642
     - -25,340
     - -19,768
   * - Hold (ps, FF)
     - -122.2
     - -122.2
     - -122.2

The worst paths run from the walker lanes' QP registers through the new
walker request decode and grant (three gates, about 90 ps) into R5's write
data buffer trees. Repair may only size the new cells, since a buffer would
rewire held cells. Hold through the new gates is at least +20.5 ps.

The twelve counters hang on four free clock leaves and join chains 8, 9 and
10 (462, 462 and 459 flops). The scan shift simulation passed on all 16
chains of the placed netlist, and ``signoff run --only frozen,equiv``, with
a copy of ``skua_apm_eco.toml`` pointed at E1, passed both::

  PASS  equiv        6 of 6 items passed, 104 s
  PASS  frozen       6 of 6 items passed, 183 s
          note: clock_tree: frozen.except allows 12 changes

Sign-off counted 113 cells added and none moved.

The detailed route
------------------

The route of the 191 nets read all 718,703 guides and took 10.9 minutes for
pin access on 158,551 instances, fill included. Its pass 0 then grew from
5.6 GB to 15.3 GB on 4 threads within four minutes and was stopped. The
post-route repair meets the same behaviour, so the ECO's route waits for
that stage's bounded detailed route.

The steps after the route were run on a copy of the script without its
detailed route, so the 191 nets kept only their global routes. 1,977 of the
2,125 fill cells taken out around the new cells went back, the flow's fill
step placed 137 more, and the final report and GDS ran. Frozen and equiv
passed again on that database (113 cells added, none moved or removed), and
so did the scan shift simulation on its netlist. Not run on E1: a detailed
route of the changed nets, and every sign-off check but frozen and equiv.

E2 and E3: the ECO on R13's database
------------------------------------

``make eco-layout``, pointed by its variables at R13's final database and
its global-route SDC (in a work folder of its own, on 4 threads), ran the
patched synthesis, the extraction and ``flow/skua_apm/eco.tcl`` up to the
detailed route, which was stopped at its start to leave the memory to R15's
detailed route. Slack is the stage's own timing at SS, as for E1::

  eco_patch: 12 registers, 101 gates, 10 nets driven anew, 2 split, 15 load pins rewired, 0 gates removed
  eco_patch: all 9120 endpoints of the patched synthesis agree with the patched base
  eco: 113 cells added, 0 moved, 0 resized
  eco: 189 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure
     - R13 (sign-off)
     - E2, placed
     - E2, after sizing
   * - WNS (ps)
     - -107.4
     - -240.6
     - -201.9
   * - TNS (ps)
     - -4,227
     - -31,324
     - -22,988
   * - Hold (ps, FF)
     - -11.5
     - -11.5
     - -11.5

The worst path after the patch runs from a walker lane's state register
through the new walker request decode (four new gates, 275 ps) into the lane
write grant and on to a template memory's write data, where it meets R13's
chain of seven hold buffers at the memory pin (``wd_in`` needs 50 ps of hold
at every corner).

E3 tried the same function with the walker's grants written to take the
slot on the aging bit alone (each grant needs its own request, so the OR of
all walker requests is not needed in front of them). A proof by induction
(yosys ``sat -tempinduct`` on a miter of the two arbiters) showed the two
equivalent, and failed on a copy without the firmware grant's receive term;
the ECO bench passed 16 of 16 on it. But the synthesis of that RTL
restructured the crossbar's address selects, and the patch grew to 497 gates
and 56 nets driven anew, with 32 endpoints still different after the
substitutions, so the stage stopped before placing it. The rewrite was
reverted; the first patch stays.

E4: the ECO on R15's database
-----------------------------

``make eco-layout`` on R15's hand-off database, beside R15's sign-off run,
with a threshold voltage pass added after the sizing of the new cells
(commit ``ab821e1``). The patch was 12 registers and 101 gates, as in E2,
and the patched, placed design stood at -272.4 ps of setup against
R15's -38.8 ps at sign-off. Sizing the new cells resized 16; the threshold
voltage pass then resized 104 cells, 98 by swaps and 6 to a larger size,
and the legalization of the new cells stopped on its placement check
(DPL-0033), since the 6 larger cells are held cells that may not move. The
pass was reverted (``3dc4e41``). The ECO stage has not yet reached a routed
database on the 50% outline.

E5 to E8: repair of held cells by threshold voltage and size, in rounds
-----------------------------------------------------------------------

Four trials of ``flow/skua_apm/eco.tcl`` on R15's hand-off database, each
stopped once it had counted the nets to route again, so that none of them
has a routed database. The patch is the same 12 registers and 101 gates
(113 cells). Setup is the flow's own timing at SS: R15's extracted
parasitics for unchanged nets, placement estimates for the others.

======  =====================================================  ==============
trial   repair after the new cells are sized                    setup, ps
======  =====================================================  ==============
E5      threshold voltage pass; held cells that it sized         -131.1
        take their old masters again (93 swaps, 4 reverted)
E6      sized held cells kept and legalized like new cells      stopped
        (fill out 6 um around them): one buffer of a grant
        tree found no site (DPL-0036)
E7      as E6, fill out 20 x 5 um around sized cells; the        -93.1
        resizer's own figure was +0.6 ps
E8      as E7, in up to three rounds, each starting from the     -54.1, -48.3
        extraction and the new estimates after legalization
======  =====================================================  ==============

E8 ended with 152 held cells in another threshold voltage, 6 held cells
sized (2 of them moved by the legalization), 113 cells added and 201 nets to
route again: 115 of the 200 cells that the revision may add or move. Its
-48.3 ps compares with R15's -38.8 ps before any repair of the base.

The worst path of E5 and E7 runs from a lane's state or QPN register
through the new gates of the walker request (about 160 ps in four gates) to
the lane's write grant, whose buffer tree fans out to 128 write data selects
of a template memory (one BUFx3 of that tree, at the end of a long wire,
takes 172 to 185 ps), and through four hold buffers to ``wd_in``. The
resizer estimates the nets that it changes from their placement and rates
them better than the extraction does, which is why E7's single round
stopped 94 ps short of its own figure.

E9: the ECO routed and signed off on R15's database
---------------------------------------------------

``make eco`` at commit ``c2ea75d`` on R15's hand-off database, then the
sign-off steps of ``make signoff-eco`` (``signoff run
signoff/skua_apm_eco.toml --record``, the floorplan check and the clock
check at both corners) on its result. The stage repaired as in E8 (113
cells added, 2 moved, 156 resized; 201 nets routed again). Its detailed
route took 46 minutes on 14 threads over three starts, the first two
stopped by DRT-1231 at the same two lane registers' scan enable pins as in
R16r, and ended after pass 10 with 9,016 markers. The scan shift
simulation on its final netlist passed on all 16 chains.

Sign-off::

  SIGNOFF FAIL skua_apm_eco (not signed off): 23 passed; failed: routing, drc, lvs,
  slack, clocks, electrical

  frozen: passed (ports, pins, pin order, outline, clock tree, the 12 loss counters excepted)
  goals: eco_cells 115 (113 added, 2 moved) against 200; loaded failover 4,109 cycles
       against 4,628
  routing: 42 violations and lvs 8 shorts, most of them within 2 um of (126.6, 117.8) um,
       among the new gates; drc: 9 markers (M4.S.1, M4.S.2, M4.AUX.3, M5.S.2, V4) there
  setup: -129.4 ps at SS, lane 2's qpn[0] through the new walker request gates (five
       levels, 304 ps) and the lane write grant's buffer tree to u_tpl3 wd_in[34];
       324 endpoints, 10.7 ns in all; the flow's own estimate after repair was -48.3 ps
  hold: -2.7 ps at SS, -1.5 ps at TT, -3.6 ps at FF, on 2 to 6 AXI read data endpoints
  clocks: port registers 67.5 ps from the mean at SS (22 over 58.8 ps)
  electrical: slew over 320 ps at 18 pins at SS, worst 565 ps (_40864_/A2), as R15
  IR drop 2.34%, power 91.0 mW, 55,798 cells

The project's floorplan and scan check failed on the ECO database: the 12
loss counters had all joined chain 9, which the arbiters' registers share,
so that it held 469 flops against 457 in the others. The stage now traces
the chains from their scan input ports and puts each new register into one
of the shortest chains of its clock, before the register of that chain
nearest to it; tried on R15's database to that point (E10), the counters
went to 12 different chains, 2.5 to 93 um from their new registers, and
the core chains came to 457 and 458 flops. The clock check gave 54.2 ps of
port register spread at the slow corner against the project's 30 ps.

E11: the ECO on R17r's database, routed and signed off
------------------------------------------------------

``make eco`` at commit ``ba72ea1`` (``FINAL=repair``: the base is R17r's
hand-off database), then the sign-off steps of ``make signoff-eco``
(``signoff run signoff/skua_apm_eco.toml --record``, the floorplan check,
the clock check at both corners). The patch was the same 113 cells. The
repair took three rounds, -255.6 ps patched and placed, then -90.5, -41.8
and -33.6 ps (flow's own timing), with 116 held cells in another threshold
voltage and 2 held cells sized; 113 cells added, 1 moved, 203 nets routed
again. The 12 loss counters joined 12 different chains (lengths 457 to 458
and 83). The base database no longer carried the clock tree's non-default
rule, and the detailed route ran in one start of 24 minutes: 6,357 markers
after pass 0, then 1,455, 1,180, 451, 252, 177, 142, 106, 102, 88 and 29
after pass 10. The scan shift simulation on its final netlist passed on all
16 chains.

Sign-off::

  SIGNOFF FAIL skua_apm_eco (not signed off): 23 passed; failed: routing, drc, lvs,
  slack, clocks, electrical

  frozen: passed; goals: eco_cells 114 (113 added, 1 moved) against 200, loaded failover
       4,109 cycles against 4,628
  routing: 23 violations and lvs 4 shorts, all but one within 2.5 um of (127.2, 118.2) um
       among the new gates, one at the AV2 memory's edge; drc: 4 markers (M4.S.2) there
  setup: -150.7 ps at SS, lane 3's qpn[0] through the new walker request gates to
       u_av1 wd_in[96]; 343 endpoints, 14.15 ns in all
  hold: -26.5 ps at SS, -36.2 ps at TT, -43.5 ps at FF, worst from a lane register to the
       scan input of u_xbar.u_arbiter0.lost_count[1]; at FF four loss counters' scan
       inputs and the base's one input path (s_axi_awvalid, -0.1 ps)
  electrical: slew over 320 ps at 20 pins at SS, worst 441 ps, on scan enable nets that
       now reach the new registers
  clocks: port registers 68.0 ps from the mean at SS (26 over 58.8 ps); clock slew at TT
       47.7 ps
  IR drop 2.34%, power 91.0 mW, 55,838 cells

  flow/check_floorplan.py: pass (chains balanced within one)
  flow/check_clocks.tcl: 54.3 ps at the slow corner, 47.4 ps at the fast one (bound 30): fail

E11 traded E9's chain imbalance for a hold miss: a counter placed beside
its arbiter now takes its scan input from a register up to 93 um away, on
another clock leaf, and joins that chain's scan enable net. The stage
repairs setup only, and neither the new scan inputs' hold nor the longer
scan enable nets were repaired. The setup miss is the patch's five gate
levels (about 300 ps) on the walker request into the lane write grants,
which the stage's sizing and threshold voltage swaps within the cell budget
did not recover.

E12: the ECO on R18r's database, not ended
------------------------------------------

``make eco`` at commit ``49a2323`` on R18r's hand-off database: the ECO
stage of E11 with the changes of ``3b03ffc`` to ``49a2323`` (a free site
each side of every new cell at legalization, fill taken out before the
stage writes its database, repair rounds at SS and at FF on the routed
ECO's extraction and a last threshold voltage round, and
``flow/eco_cells.tcl``, the count of cells against the budget). The
stage's own timing before its route::

  repair rounds: -84.4, -41.5 and -33.4 ps
  113 cells added, 1 moved, 117 resized (held cells by threshold voltage and size)
  204 nets to route again

Its detailed route was held (SIGSTOP) while R18r's sign-off ran, so that
the two would not exceed the machine's memory together, and went on
afterwards; the machine was then shut down before the route ended. E12 has
no routed or signed-off figure, and its logs and databases went with the
machine. The ECO revision's figures in the README and ``signoff/pending``
stay E11's.

E13 to E15: the ECO on R19's database
-------------------------------------

R19's build folder held its full base build, so the ECO stage could start
from R19's hand-off database directly. E13, ``make eco`` at ``b0d3a9a``,
was stopped in its synthesis after eight minutes to try a rewrite of the
patch first, and left no result.

E14 tried the rewrite of E3 once more at ``5a531c8``: the lane and scan
grants pass the receive check on the receive request and the walker's turn
alone (each of them is asked for only while the walker requests), and the
firmware grant keeps the base's function. yosys ``equiv_simple`` and
``equiv_induct`` proved every output and the loss counter equal to the
first patch, and the ECO configuration's lock, design, bench, coverage and
mutant checks passed on it. As in E3, its synthesis restructured the
crossbar's address selects, and ``eco_patch.py`` stopped::

  eco_patch: 12 registers, 539 gates, 68 nets driven anew, 2 split, 19 load pins rewired, 5 gates removed
  eco_patch: 3 endpoints differ after the patch

The rewrite was reverted (``e766287``), and E15 ran the first patch at that
commit, 77 minutes up to its last round::

  eco:   cells added 113, moved 1, resized 117
  eco:   nets routed again 204, detailed route 1344 s
  eco:   slack patched and placed, estimated: setup -256.5 ps, hold -36.6 ps
  eco:   slack after repair, estimated: setup -33.4 ps, hold -36.6 ps

.. list-table::
   :header-rows: 1

   * - Step of E15
     - Setup (ps)
     - Hold (ps)
     - Route violations after
   * - ECO route of the changed nets (pass 10)
     -
     -
     - 16
   * - round eco2, SS, extracted before it
     - -127.5
     - -26.0
     - 2 (48 nets)
   * - round eco3, FF, extracted before it
     - 132.4 (FF)
     - -22.2
     - 1 (10 nets)
   * - round eco4, SS, extracted before it
     - -107.1
     - 9.2
     -
   * - round eco4, after its threshold voltage pass
     - -42.7 (21 endpoints)
     -
     -

The eco2 round read +11.0 ps from its placement estimates of the nets it
changed, and the extraction after its route gave -107.1 ps, the same gap
that R18's repair rounds showed. Every worst path still runs from a lane's
state or QP register through the walker request gates of the patch into a
template memory's write data (``u_tpl3`` ``wd_in``). Two nets stayed over
the slew limit at SS (430 and 348 ps): the counters' increment gates sat at
(95, 90) um, 40 um from the arbiters, because the new registers were
created at the origin and drew their own gates towards it during the first
placement. The eco4 round then stopped with FLW-0931, since its threshold
voltage pass had sized one INVx1 up, which the round does not allow.

Three changes followed, all for the next run:

- ``eco_patch.py`` relaxes the patch. A load of a net driven anew that
  sees the new function only while one input of the net's new gate is
  constant takes that gate's cofactor instead, through up to two buffers or
  inverters, each change simulated on two seeds of its own. On R19's
  netlists, 20 load pins (the lanes' and the scan's grants) leave the
  walker request gates for 6 new gates that need only the walker's turn and
  the receive request (107 gates in all, 2,116 trials rejected by the
  simulation).
- Each new register starts at its anchor, as the gates do.
- ``repair_vt.tcl`` leaves a cell that its pass sizes up out of the swaps
  instead of stopping; the base's fifth round, which sized none, is redone
  by the stage hash.

E16: the relaxed patch, stopped in its route
--------------------------------------------

``make eco`` at ``8926b2c`` (the first relaxation, registers at their
anchors, the threshold voltage round that leaves size changes out). With
20 load pins on the cofactors the placed patch stood at -120.9 ps against
E15's -256.5, and the stage's repair reached +1.7 ps by its own estimate
in two rounds with 12 held cells in another threshold voltage::

  eco_patch: 12 registers, 107 gates, 10 nets driven anew, 2 split, 35 load pins rewired, 0 gates removed
  eco: round 1: ... setup -15.6 ps
  eco: round 2: ... setup 1.7 ps
  eco: 119 cells added, 0 moved, 7 resized
  eco: 206 nets to route again

The placed worst path still ran through one new gate of the AV2 bank's
arbiter (``eco_gate_29``) into an AO221 of the write select, a load that
needs the new function but whose own loads do not. E16 was stopped in
pass 8 of its detailed route, so that the next run could take the
relaxation one gate further (``94a16bf``: 29 load pins, 118 gates).

E17: the relaxed patch on R19's database, routed and signed off
---------------------------------------------------------------

``make eco`` at ``94a16bf`` on R19's hand-off database (R20's, byte for
byte), 102 minutes, then the sign-off steps of ``make signoff-eco`` run one
by one (``signoff run signoff/skua_apm_eco.toml --record``, the floorplan
check, the clock check at both corners). The patch was 12 registers and 118
gates, with 29 load pins on cofactors of the rule::

  eco:   cells added 130, moved 0, resized 1
  eco:   nets routed again 228, detailed route 1500 s
  eco:   slack patched and placed, estimated: setup -58.8 ps, hold -50.6 ps
  eco:   slack after repair, estimated: setup 1.7 ps, hold -50.6 ps
  eco cells: 160 added, 5 moved, 419 resized in place, 0 removed; added, moved and removed 165, at most 200

.. list-table::
   :header-rows: 1

   * - Step of E17
     - Setup (ps)
     - Hold (ps)
     - Route violations after
   * - ECO route of the changed nets
     -
     -
     - 0 after pass 10
   * - round eco2, SS, extracted before it
     - -583.2
     - -23.2
     - 4 (82 nets, 1,781 s)
   * - round eco3, FF, extracted before it
     - 119.6 (FF)
     - -24.2
     - (28 nets)
   * - round eco4, SS, extracted before it
     - -133.8
     - 10.4
     -
   * - round eco4, after its threshold voltage pass (159 swaps kept, 6 size changes left out)
     - 5.3 by its own timing, which still counted the 6 size changes left out
     -
     -
   * - sign-off
     - -25.4 (19 endpoints)
     - -13.2 at FF (5 endpoints)
     - none

The extraction after the ECO route gave -583.2 ps and slews up to 869 ps:
the new loss counters take their scan inputs from registers up to 93 um
away and drive the scan inputs of others, and those registers' outputs are
functional nets, whose loads all saw the long wires. The eco2 round's
slew repair and buffers took these back. Sign-off::

  SIGNOFF FAIL skua_apm_eco (not signed off): 23 passed; failed: routing, drc, lvs;
  open: slack, clocks, electrical; not applicable: antenna, rebuilt, levels, faults, record

  routing, drc, lvs: no violation, marker or short; each failed only because its
       pending row no longer had anything to hold, and the rows were removed
  frozen, equiv, gatesim, bench (loaded failover 4,109 cycles against 4,628), coverage,
       mutants, ir, power (91.1 mW): pass; goals: eco_cells 165 against 200
  setup: -25.4 ps at SS, u_walker.gen_lane[0].u_lane.qpn[0] to u_xbar.u_st2.u_mem addr_in[4];
       19 of 23,357 endpoints, 204.5 ps in all
  hold: -13.2 ps at FF, u_walker.gen_lane[2].u_lane.qpn[2] to u_xbar.u_av2.u_mem addr_in[0];
       5 endpoints, 40.6 ps in all
  electrical: 3 pins over 320 ps at SS (441 ps at eco_gate_60/A2, a two-pin net from the new
       AND3x1 eco_gate_62), 1 at TT
  clocks: port registers within 56.1 ps of the mean at SS (58.8 ps): pass; clock slew at TT
       89.9 ps at 24 pins of clknet_leaf_30 (32 sinks, one of them a new loss counter)

  flow/check_floorplan.py: pass (chains 457 to 458 and 83)
  scan shift on the final netlist (in make eco): pass, 16 chains, 1,912 cycles
  flow/check_clocks.tcl: 49.2 ps at the slow corner, 51.6 ps at the fast one (bound 30): fail

Against E11, setup went from -150.7 to -25.4 ps, hold from -43.5 to -13.2
ps, and the routing, DRC and LVS misses are gone. The remaining setup
paths run from the lanes' QP registers through the receive grant, which
needs the rule's full function, into the memories' addresses. The clock
slew at TT is new: the leaf that a new counter joined now reaches it over a
long wire. ``make views VIEWS=build/skua_apm_eco`` then wrote the ECO
revision's hand-off views from this database.

Not tried yet, and each a cause read from E17: the counters could join
clock leaves and chains by wire length rather than by chain length alone
(the project keeps chains within one flop of each other, which sends 6 of
the 12 counters more than 40 um away); the last round could keep a size
change when its cell stays legal in place; the receive grant's address
paths could take the rule through a copy of the address select for the
lane's own rows.

Changes for the next run, and their trials up to the route (E18t)
------------------------------------------------------------------

The machine of this record held no build folder, so no base database of
R19's kind existed while R21 (``route_passes.rst``) rebuilt it, and no ECO
ran to its route. The causes read from E17 were taken into the stage, and
the stage was tried up to its route on R21's databases as they came:

- ``flow/skua_apm/eco_scan.tcl`` (sourced by ``eco.tcl``) hangs each new
  register on the free leaf, among those of the twelve free registers
  nearest to it, whose loads see the least slew with the register on it,
  each leaf tried with its net estimated from placement. The register then
  joins the chain of its clock where its two scan links add the least wire,
  a change of clock leaf between neighbours counting as 5 um, and the
  chains are balanced again by registers that pass to the neighbouring
  band's chain, each the one whose move adds the least wire; the number of
  longer chains in each band comes from a dynamic program over the bands
  that moves the fewest registers.
- ``eco.tcl``: a new cell whose loads see more than ``ECO_SLEW_TARGET``
  (240 ps) by the estimates takes the next larger drive of its function,
  up to three steps, before the route.
- ``repair_vt.tcl``: a cell that the threshold voltage pass sizes up takes
  its master again and is held, and the pass runs again, up to three
  times; where ``REPAIR_VT_HOLD_MARGIN`` is set, a swapped cell on a path
  whose hold slack fell under that margin (or under the slack before the
  round) is treated the same way. The ECO's last round loads both corners
  and guards 3 ps; the base's fifth round sets no margin and runs as
  before.
- ``make signoff`` goes on to the ECO revision when the base revision's
  own checks fail, and fails at the end if either revision did.

Trials, none of them routed (``flow/skua_apm/eco_scan_trial.tcl`` for the
first, ``eco.tcl`` with ``ECO_STOP_BEFORE_ROUTE=1`` and an empty
``ECO_SPEF`` for the others, so that every net is timed from placement)::

  scan trial, R21's 4_cts.odb, 12 registers at the AV memories' chip enable drivers:
    leaves: estimated clock slew 32.0 to 36.7 ps at SS after each joined
    scan: 12 joins of 0 to 6.8 um of scan wire, 33 registers passed between neighbouring chains
    chains 457 to 458 and 83; flow/check_floorplan.py: pass;
    scan shift on the written netlist: pass, 16 chains, 1,912 cycles
  stage trial, R21's 5_1_grt.odb with the patched RTL's synthesis:
    eco_patch: 12 registers, 118 gates, 10 nets driven anew, 2 split, 44 load pins rewired (as E17)
    the 12 counters lie together near (131, 116) um; 7 of them take clknet_leaf_20_core_clk_regs
       (14 to 20 sinks, 35.6 to 40.5 ps estimated), the others leaves 22 and 30
    scan: 12 joins of 0 to 5.0 um, 32 registers passed between neighbouring chains, 309 nets changed
    setup from placement estimates: base -9.6 ps, patched -14.4 ps, after the stage's repair +4.9 ps;
       130 cells added, 0 moved, 2 resized; no new cell over 240 ps
  the same with ECO_SLEW_TARGET=100, to exercise the sizing: 5 new cells sized up
    (e.g. eco_gate_50 AND4x1 to AND4x2 for 185.9 ps)
  the hold guard's path search on 5_1_grt.odb, in a session of its own: one cell marked as swapped
    on a path under -20 ps was found as the one offender

The first stage trial stopped in ``eco_scan.tcl`` on a name that
``eco.tcl`` already used for a scalar; the fix (``scan_place``) came
before the second. These trials check the scripts, not the ECO's slack:
the global route database's placement estimates are not the routed base's
extraction. The worst placed path of the stage trial still runs from a
lane's QP register through four gates of the walker request and the new
receive grant gate (``eco_gate_29``, 13 loads) into nine levels of bank
2's address select. E17's leaf at 89.9 ps (``clknet_leaf_30``) is among
the leaves that a counter takes here too, at 41.4 ps by its estimate: the
estimate does not show the slew that the leaf's new route gave. The stage
routes a leaf with a new sink again as a whole; none of the 95 leaf nets
of R21's global route database carries a non-default rule, so the rule is
not the cause, and the new route's length and layers are the likely one,
which was not measured.
None of these changes has run on a routed database yet.

E18: the patch on R22's database, not laid out
----------------------------------------------

E18 is ``make signoff-eco`` at commit ``28a2d5e``, on R22's database after
its fifth repair round (the current RTL, with the same-pass rule in every
writing lane). The patched RTL's synthesis, the base's extraction and the
constraints on its tree ran; ``eco.tcl`` then stopped in
``flow/skua_apm/eco_patch.py``::

  ValueError: no base net for _05345_, driven by ('u_rx.read_valid$_SDFF_PP0_', 'QN')

On this database one of the patch's splits moves the D pin of the receive
unit's ``read_valid`` register, whose new next state reads that register's
own output. The split context left out every output of the loads it
moves, so that a copied cone cannot read what it feeds; a register ends
that loop. Only combinational loads' outputs are now left out (commit
``46c98a4``). ``eco_patch.py`` was then run alone on E18's two netlists
(the base's ``eco_base.tsv`` and the patched synthesis' ``eco_synth.tsv``,
77 s)::

  eco_patch: 12 registers, 260 gates, 33 nets driven anew, 4 split, 41 load pins rewired, 22 gates removed
  eco_patch: all 9120 endpoints of the patched synthesis agree with the patched base
  largest copies: 42 gates (a split of _35895_), 34 gates (read_valid's next state), 25 gates
     (u_xbar.avst_addr[22]), 13 and 11 gates (two nets driven anew)

The patch agrees with the patched synthesis, but its 272 cells exceed the
budget of 200 cells added and moved before any repair, so ``eco.tcl``
would stop at its own count (FLW-923); E17's patch on R19's database had
12 registers and 118 gates with 10 nets driven anew. The new lane RTL
changes the base's synthesis around the receive grant and the bank
address selects, so that fewer nets of the base equal nets of the patched
synthesis and the patch copies larger cones. The ECO stage was not run
further on R22, and no ECO layout of the current RTL exists.

One trial on the same two netlists, not in the tree: each split left out
only the fan-out of its own moved loads, in place of all splits' together.
The copy of ``read_valid``'s next state fell from 34 gates to 1, but the
split of ``_35895_`` grew from 42 to 73 gates (12 registers and 291 gates in
all), and where a split reused another split's copies the netlist had a
combinational loop through 67 cells. The patch's size is the open point of
the ECO revision on the current RTL.

E19: the patch at the receive request register, routed and signed off
---------------------------------------------------------------------

The rule changes only what the four bank arbiters read of the receive
unit's bank request: every grant, loss and select follows from
``receive_request && !(walker_turn && walker_request)`` in place of the
request. ``eco_patch.py`` now tries, ahead of its other steps, the
register outputs in the fan-in of the changed endpoints that equal a
changed net of the patched synthesis while the rule is off (commit
``423db8d``). On R22's database one is enough::

  eco_patch: 1372 of 9108 endpoints change
  eco_patch: 1 register outputs with a changed counterpart in the patched synthesis
  eco_patch: register output _05217_ takes the function of _10306_, 0 endpoints still differ
  eco_patch: _05217_ takes the function of _10306_, 46 new gates
  eco_patch: 12 registers, 83 gates, 1 nets driven anew, 0 split, 9 load pins rewired, 0 gates removed
  eco_patch: all 9120 endpoints of the patched synthesis agree with the patched base

``_05217_`` is the output of ``u_rx.bank_req``. The first ``make
signoff-eco`` at ``423db8d`` was stopped in the ECO stage after 17
minutes: the register also drives the scan input of ``u_rx.match_valid``
through a buffer, so that scan input read the new function, the trace of
chain 11 ended after 74 flops, and the chain balance was about to pass 383
registers between chains. A scan input behind a substituted register
output now reads the register again, and the stage stops (FLW-948) when
its trace misses a scan flop (``0340d8e``).
``flow/skua_apm/eco_scan_trial.tcl`` with ``TRIAL_BREAK`` on R22's final
database shows that stop: 6,556 of 6,939 scan flops reached.

E19 is ``make signoff-eco`` at ``0340d8e`` on R22's hand-off database, 112
minutes with the sign-off:

.. list-table::
   :header-rows: 1

   * - Step of E19
     - Setup (ps)
     - Hold (ps)
     - Route violations after
   * - ECO stage, patched and placed (estimates)
     - -319.2
     - -38.3
     -
   * - ECO stage, after its repair (95 cells added, 155 resized)
     - -24.6
     - -38.3
     - 0 (274 nets, 1,401 s)
   * - round eco2, SS, extracted before it
     - -74.6
     - -27.8
     - 408 (32 nets, 1,873 s)
   * - round eco3, FF, extracted before it
     - 140.9 (FF)
     - -6.9
     - 0 (8 nets, 820 s)
   * - round eco4, SS, extracted before it
     - -32.7
     - 2.9
     -
   * - round eco4, after its threshold voltage pass (58 swaps)
     - -18.5 by its own timing, with both corners loaded
     - 2.9
     -
   * - sign-off
     - -33.1 (13 endpoints)
     - +3.16
     - none

::

  eco cells: 5_2_route.odb against final.odb: 102 added, 4 moved, 315 resized in place, 0 removed;
       added, moved and removed 106, at most 200
  SIGNOFF FAIL skua_apm_eco (not signed off): 26 passed; failed: clocks, electrical; open: slack;
       not applicable: antenna, rebuilt, levels, faults, record
  clocks, electrical: nothing fails under their pending rows (E17's clock slew and slew misses),
       so only the rows fail
  slack: setup/func/SS -33.1 ps, u_walker.slot_tail to u_xbar.u_av0.u_mem wd_in[22];
       13 of 23,539 endpoints miss, by 149.7 ps in all
  frozen, equiv, gatesim, bench (loaded failover 4,109 cycles), coverage, mutants, drc, lvs,
       routing, ir, power (91.5 mW): pass; hold +3.16 ps
  flow/check_ir_share.py: VDD 1.633%, VSS 1.458%: pass
  flow/check_floorplan.py: pass (chains 457 to 458 and 83)
  scan shift on the final netlist: pass, 16 chains, 1,912 cycles
  make reset-x-eco: pass
  flow/check_clocks.tcl: 51.4 ps at the slow corner, 49.9 ps at the fast one (bound 30): fail

All 13 endpoints are write data of the AV0, TPL0 and AV3 memories. Their
paths run from the lanes' registers through the lane requests into the
new gates of the walker's request, then through the bank's own receive
test (``_37889_``, ``_44700_``) into the lane write grant and its select
tree of 36 loads. With the new function on the register's output, every
load of the request sees the walker's request, also those that the rule
reaches only while a lane requests, where the walker's turn alone decides.
The fourth round's own figure was 14.7 ps better than sign-off's: a
session of the same database and parasitics with the slow corner alone
read -33.1 ps, as sign-off did.

The pending rows of E17's clock slew and slew misses were then removed,
and ``signoff run signoff/skua_apm_eco.toml --record`` ran again on E19's
database: ``SIGNOFF OPEN skua_apm_eco (not signed off): 28 passed; open:
slack``, with the same figures. ``make views VIEWS=build/skua_apm_eco``
wrote the ECO revision's hand-off views from this database.

E20: loads of the request take earlier nets, not kept
------------------------------------------------------

``eco_patch.py`` at ``319f3fc`` kept E19's substitution and then looked at
every load within four gates of the substituted net, deepest first. For
each load it found, on three seeds of its own, the patterns in which the
load is seen at an endpoint, and gave the load the net of fewest levels
that equals its input on those patterns: a net of the patched base, one new
gate over a new counter's output and such a net, or a copy of at most three
gates of the patched synthesis. A load had to be seen in at least 256 of
the 24,576 patterns. Each change was made on the patched base as it stood,
so that the next load's patterns already followed it, and the fourth
seed's check compared all endpoints at the end::

  eco_patch: 92 of 231 loads within 4 gates of the substituted nets take an earlier net
  eco_patch: 12 registers, 120 gates, 1 nets driven anew, 0 split, 101 load pins rewired, 0 gates removed
  eco_patch: all 9120 endpoints of the patched synthesis agree with the patched base

E19's worst path read the new net ``eco_net_99`` (6 levels) at ``_37906_``
in place of 12 levels. E20 is ``make signoff-eco`` at ``319f3fc``:

.. list-table::
   :header-rows: 1

   * - Step of E20
     - Setup (ps)
     - Hold (ps)
   * - ECO stage, patched and placed (estimates)
     - -177.7
     - -38.3
   * - ECO stage, after its repair (132 cells added, 17 resized)
     - +0.4
     - -38.3
   * - round eco2, SS, extracted before it
     - -461.8
     - -27.5
   * - round eco3, FF, extracted before it
     - 139.6 (FF)
     - -6.7
   * - round eco4, SS, extracted before it
     - -290.7
     - -3.6
   * - round eco4, after its threshold voltage pass, both corners loaded
     - -197.1
     - -3.6

::

  eco cells: 141 added, 4 moved, 1138 resized in place, 0 removed; added, moved and removed 145, at most 200

Before the second round, place12101/A and three other buffers read up to
643 ps of slew: 19 of the 92 loads moved are inputs of the base's
placement and repair buffers, whose trees were sized for their old drivers
and then hung on small new gates placed among their other loads. The estimates did not show it, and two
repair rounds left 443 endpoints failing. E20 was stopped after the
fourth round's cell count, before its fill and sign-off, and the step was
taken out again (``727b8aa``), so that the flow gives E19's patch. Two
earlier forms of the step, in which a gate kept its old inputs for its
loads, were tried on the netlists alone: one differed from the patched
synthesis at 60 endpoints on the fourth seed, the other at 177 on the
checker's own, and neither was laid out.

A patch that keeps the full function for the receive grant alone, and
gives the lane write grants the walker's turn ahead of the buffer trees
rather than in their place, is the next change for the ECO revision's
setup; it has not been tried.
