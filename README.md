# skua-apm

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It holds the address vectors, migration state and prebuilt
transmit header templates of 1,024 queue pairs in 13 single-port SRAM macros,
answers a header lookup for each of four transmit ports, checks the path of
every received packet, and moves every queue pair bound to a failed port onto
its alternate path. It is one flat ASAP7 block, clocked at 850 MHz, delivered
in two revisions: the base revision, and an ECO revision that adds the
specification's aging rule to the AV and ST bank arbiters.

![routed layout of run R19](runs/routed_r19.png)

The picture shows the base revision's final database of run R19 with its
wires (`make route-image`, scaled to 800 pixels): the macro row across the
middle of the core, the west strip and the GID memory on the east edge.

## Targets and results

The base revision's figures come from run R19, `make signoff` in a clean
clone of commit `d586cce` from an empty build folder, which repeated run
R18r figure for figure: its `signoff run --record` wrote the same
`runs/signoff.csv` (`runs/route_passes.rst`, R19). R18r was `make repair` in five
rounds on the routed database of run R15 (`make signoff-base` from an
empty build folder, flow of commit `b101c9a`), with the post-route repair
of commits `3bb2bfb` to `49a2323`, then `make FINAL=repair signoff-base`,
which ran `signoff run signoff/skua_apm.toml --record` whole and the
project's own checks (`runs/route_passes.rst`, R15 and R18r). Run R20
(`make signoff-base` at commit `8926b2c` on R19's build, whose fifth repair
round the stage hash redid with a byte-equal database) gave the same
verdict and figures. The ECO revision's come from run E17: `make eco` at
commit `94a16bf` on R19's database, then the sign-off steps of `make
signoff-eco` run one by one (`runs/eco_trial.rst`, E17). `runs/signoff.csv`
holds R19's recorded figures, equal to R18r's and R20's, and E17's. Run
R21, a rebuild of the base revision on another machine, was not ended and
gives no figure here. Records of every run: `runs/README.rst`.

R19 and E17 are layouts of the RTL before commit `e5b9cf2` and of the grid
with M8 and M9 straps at 21.6 um pitch. Commit `e5b9cf2` applies the
same-pass rule in every lane that writes a QP, which that RTL applied only
in receive ARM, LOAD and SET_STATE lanes, and halves the M8 and M9 pitch.
No layout of the current RTL and grid has reached sign-off: run R22, `make
signoff` at that commit from an empty build folder, routed clean in
detail and was stopped in the third of its five post-route repair rounds
so that the records could land: by round 2's extraction the func mode
misses setup by 37.7 ps at SS, on 23 paths of the lanes' evaluation stage,
which the same-pass change lengthens (`runs/route_passes.rst`, R22).

| target | limit | base revision (R19 = R18r = R20, sign-off) | ECO revision (E17, sign-off) |
|---|---|---|---|
| core_clk 850 MHz setup, slow corner (SS, 0.63 V, 100 C, 5% OCV) | slack >= 0 | +1.68 ps (+96.1 at TT, +135.6 at FF; R15 before the repair: -38.8 ps) | -25.4 ps, 19 endpoints, 204.5 ps in all (E11: -150.7 ps) |
| hold, every corner | slack >= 0 | +5.38 ps at SS, +4.96 at TT, +3.22 at FF | +10.4 ps at SS, +8.2 at TT, -13.2 at FF (5 endpoints, lanes' QP registers to the AV2 memory's address) |
| registers on port paths | within 58.8 ps of the mean clock arrival (project: 30 ps) | 53.2 ps at SS, 50.2 at TT, 48.3 at FF (pass); `flow/check_clocks.tcl`: 49.1 ps slow, 47.4 ps fast (over the project's 30 ps) | 56.1 ps at SS, 55.2 at TT, 54.6 at FF (pass); `flow/check_clocks.tcl`: 49.2 ps slow, 51.6 ps fast |
| clock slew at TT | at most 60 ps | 40.3 ps (pass) | 89.9 ps at 24 pins of one leaf that a new counter joined |
| signal slew and capacitance | at most 320 ps | no pin over (pass) | 3 pins over at SS (worst 441 ps), 1 at TT |
| routing, DRC, LVS | clean | clean (pass; the deck drew 89 of the die's 442 windows) | clean (pass) |
| header lookup latency | at most 5 cycles | 4 cycles (bench `latency`) | 4 cycles |
| 1,024-QP failover, stated load | at most 2,100 cycles | 1,549 cycles (bench `workload`) | 1,549 cycles |
| failover under a receive check on one bank each cycle | ECO revision: at most 4,628 cycles | not bounded (listed) | 4,109 cycles (pass) |
| ECO cells added and moved | at most 200 | - | 165 (160 added, 5 moved; pass), and 419 resized in place |
| frozen ports, pins, pin order, outline, clock tree | unchanged from the base | - | pass (the 12 new loss counters excepted) |
| SLVT share of cells | at most 35% | 8.0% of 55,635 cells | 8.8% of 55,795 cells |
| outline | about 1.6:1, south edge long, die at most 42,100 um2 | 1.60:1, core 253.80 x 158.49 um, die 42,024 um2 | the same |
| starting utilization | 50% | 50.05% (20,132 um2 of cells and macros); 55.0% after routing | the same start |
| cells and macros | about 50,000 and 13 | 55,757 (41,276 after synthesis), 13 | the base's and 160 added, 13 |
| hold buffers | (project: as few as the skew allows) | 2,835 at the clock tree stage, 558 at global route, 20 in the repair | the base's |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7; M8 and M9 carry only the power grid | the same |
| power | from the workload | 91.0 mW over the failover window | 91.1 mW |
| static IR drop | 3% per rail, of which the block keeps 2% (12.6 mV) | VDD 2.34% (14.7 mV), over the block's 12.6 mV; VSS 1.98% (12.5 mV) | 2.34%, VDD, over the block's 12.6 mV |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (bench) | pass on the patched RTL |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught (bench) | pass on the patched RTL |
| gate simulation, equivalence | pass | pass | pass (equivalence with the patched RTL's synthesis) |

## Status

skua-apm is **not signed off** as a design: no layout of the current RTL
has been signed off (R22 is the first, above), the ECO revision is not
signed off, the base revision's own clock check is open, and in R19 and
E17 the VDD drop is over the block's share of the IR-drop limit. The base
revision of the earlier RTL passed the sign-off command, `SIGNOFF PASS` in
run R19, a `make signoff` from an empty build folder at commit `d586cce`,
and again in R20 at commit `8926b2c`.

The last sign-off runs gave these verdicts, as they came:

- Base revision, R19 (and R18r before it and R20 after it, with the same figures):
  `SIGNOFF PASS skua_apm: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record`. Of the project's own
  checks in `make signoff-base`, the floorplan and scan check, the scan
  shift simulation on the final netlist and the four-state reset check
  passed, and the clock check failed at both corners (49.1 and 47.4 ps
  against the project's 30 ps), so the make target failed, and `make
  signoff` stopped there: R19 did not build the ECO revision. `make
  signoff` now goes on to the ECO revision in that case and fails at the
  end (commit `6d18060`); no run of it has been made since.
- ECO revision, E17: `SIGNOFF FAIL skua_apm_eco (not signed off): 23
  passed; failed: routing, drc, lvs; open: slack, clocks, electrical`.
  Routing, DRC and LVS failed only because their pending rows from E11 no
  longer held anything (no violation, marker or short); the rows are
  removed. Slack, clocks and electrical are listed in `signoff/pending`
  with E17's figures. Of the project's own checks, the floorplan and scan
  check and the scan shift simulation passed, and the clock check failed
  (49.2 and 51.6 ps against 30 ps).

This is a flat block, so flat timing across a hierarchy does not apply.
Release 1.0 has not been made: the ECO revision is not signed off, and no
`make signoff` from a clean checkout of one commit has run both revisions
to their end (`signoff run --release` was not run on either configuration).

Closed:
- RTL of every unit at full size, with four lanes (`LANES` 4,
  `runs/trial_synthesis.rst`). RTL freeze at commit `64d18d2`. The one
  change since, the same-pass rule in every lane that writes a QP, has
  one layout, R22, which did not reach sign-off; R19 and E17 were built
  from the RTL before it. The ECO
  revision's RTL is a patch in `eco/`.
- The self-checking testbench: eleven runs pass on the RTL and on the
  synthesized netlist, and sign-off's gate simulation passed on R18r's, R20's,
  E11's and E17's final netlists. The walks run also covers review finding R3-3 (three
  ports falling late in a walk): the walk ends within 660 + N cycles of the
  last join, measured 647 (specification, Failover).
- Coverage 99.6% of lines and 99.4% of branches, with no exclusion; every
  drawn mutant is caught. Sign-off's equiv and rtl checks pass on R18r.
- The Murphi models of the APM protocol and the lane pipeline (`make model`).
- The four-state reset check (`make reset-x`, also in CI), passed in R18r's
  sign-off.
- Outline: the core follows from 50% starting utilization and a 1.6:1
  aspect (253.80 x 158.49 um, die 42,024 um2 against the 42,100 um2 goal).
  The macro row keeps 16 um channels and gets its width back from 1 um gaps
  and a 20.3 um west strip (`runs/outline_50.rst`);
  `flow/check_floorplan.py` holds the aspect to 1.5 to 1.7 and the
  starting utilization to 49.5% or more, and passed on R19's and E17's
  final databases.
- Scan: 16 chains (15 of 457 to 458 flops on core_clk, one of 83 on
  cfg_clk), each scan port behind its own buffer, restitched along the
  clock leaves at the clock tree stage (`runs/scan_by_leaf.rst`); the scan
  shift simulation passes on the placed netlist in CI and on R19's and
  E17's final netlists.
- Base revision, every sign-off check (R18r). Setup went from -38.8 ps
  (R15) to +1.68 ps and hold to +3.22 ps at FF over five repair rounds,
  each routing only the nets it changed: two at both corners on the flow's
  constraints, one at SS and one at FF alone on constraints written on the
  repaired tree (the flow's count every port budget from the register
  nearest the mean clock arrival at global route, and read 2.9 ps better
  than sign-off's timing), then a round of threshold voltage swaps alone, made on the
  routed database so that every wire stays (`runs/route_passes.rst`, R16r
  to R18r). The first round also routes again the nets of R15's 154 route
  violations, takes the clock tree's non-default rule off before its route,
  splits the one net of over 96 loads and moves the cell at the one supply
  short; its registers more than 50 ps early get a clock delay buffer.
  Sign-off found no routing violation, DRC marker or short, no pin over the
  slew and capacitance limits, port registers within 53.2 ps of the mean
  (58.8 ps), clock slew 40.3 ps at TT, and 91.0 mW.
- ECO revision: the frozen check (ports, pins, pin order, outline, clock
  tree), the cell budget (165 of 200), the loaded failover bound (4,109
  cycles against 4,628), bench, coverage, mutants, equivalence with the
  patched RTL's synthesis, gate simulation, routing, DRC, LVS and power
  pass in E17's sign-off; the floorplan and scan check passes on its
  final database. The stage's patch generator gives the lanes' and the
  scan's grants, which are asked for only while the walker requests, the
  aging rule's cofactor on the walker's turn, so that the lanes' late
  requests no longer pass through the rule's gates (29 load pins, 11 gates;
  `runs/eco_trial.rst`, E16 and E17); the sign-off equivalence proves the
  result.
- Hand-off views: `make views` wrote both revisions' LEF abstracts, Liberty
  (SS, TT, FF, one session each), SPEF of each corner and the SDC of both
  modes, from R19's and E17's final databases, into `build/skua_apm` and
  `build/skua_apm_eco` (not committed); these are the steps of `make
  handoff` after `make eco`.
- South-edge pin order: `doc/south_pins.csv`, written by `make pin-order`
  from R13's final database and written again unchanged from R15's,
  R17r's and R19's (604 pins, 151 a port).

Open (each is listed in `signoff/pending` with its figure):
- The project's clock check, both revisions: port registers 49.1 ps from
  the mean at the slow corner in R18r and R19 (49.2 ps in E17) against the
  project's 30 ps; sign-off's own bound of 58.8 ps holds in R18r. Three
  attempts: clone and leaf bounds with long-feed buffers (R7 to R9,
  `runs/clock_gate_clones.rst`), a balance of the port register leaves at
  the clock tree stage (R11: 61.2 ps, since the global routes undo the
  placement estimate's balance), and the same balance at global route (R12:
  stopped with EST-0104, whose cause is in `runs/clock_slew.rst`).
  `flow/skua_apm/port_leaves.tcl` is not in the flow.
- Static IR drop, both revisions: VDD 2.34% (14.7 mV) in R19, and the
  same on the same grid in E17, against the block's 12.6 mV (2% of the
  supply, its share of the 3% limit in the specification); VSS 1.98%
  (12.5 mV, R19) is within it. The drop lies in M8 and M9 between the
  bumps, not in the macro band (run G1, `runs/power_grid.rst`). M8 and M9
  now carry straps at 10.8 um pitch in place of 21.6 um, 10.9 mV on VDD
  against 18.7 mV by G1's placement estimate; no sign-off has measured
  that grid yet.
- ECO setup and hold: -25.4 ps at SS (19 endpoints) and -13.2 ps at FF (5
  endpoints) in E17, both from the lanes' QP registers into the memories'
  addresses through the receive grant, which needs the rule's full
  function. A rewrite of the arbiter's RTL that keeps the walker request
  off the grants (E3, E14) makes the patch over 500 gates, since its
  synthesis restructures the address selects.
- ECO clock slew at TT: 89.9 ps at 24 pins of the clock leaf that one new
  loss counter joined, against 60 ps. ECO slew: 3 pins over at SS (worst
  441 ps) and 1 at TT. To keep the chains within one flop of each other,
  6 of the 12 counters join chains more than 40 um away, and their scan
  wires load functional nets; the stage's repair rounds buffer most of
  them within the cell budget.
- Changes for the next ECO run, tried only up to the stage's route on
  databases that are not routed (`runs/eco_trial.rst`, E18t), so not yet
  shown to close anything: each counter takes the nearby leaf with the
  least estimated clock slew and joins the chain where its scan links add
  the least wire (0 to 5 um in the trial), and the chains are balanced
  again by registers passing between neighbouring bands (32 in the
  trial); a new cell over 240 ps of estimated slew takes a larger drive;
  the last threshold voltage round reruns without the cells it sized up
  and keeps no swap that takes hold at FF under 3 ps (E17's 159 swaps came
  after the FF round). The counters' leaf in E17 (`clknet_leaf_30`) still
  reads low by its estimate, so the leaf choice may not hold the clock
  slew once the leaf is routed again.
- The current RTL and grid (R22): setup -37.7 ps at SS in the func mode
  after two of five post-route repair rounds, on the lanes' evaluation
  stage from the command and read registers through the migrate decision,
  which now waits for each operation's write condition, to the template
  offer. Decoding the write conditions in the select stage, so that the
  decision sees them from a register, is the next change; it has not been
  made.
- Testbench limits found with the same-pass case: the bench predicts the
  rule from `port_up` as it stands when it predicts, so a port change
  racing a writing lane is not predicted, and no run makes one beyond the
  raced walk of the collisions run, where a BUILD racing the walk leaves
  the walk's count one of two values; the random mutant draw did not fall
  on the rule's line (two mutants of it made by hand, the old walk
  exclusion and the rule without the write condition, were caught by
  `review_cases`).
- Receive load bound of the base revision, and the aging run: the base
  keeps the receive check ahead of the walker (review finding DR-6); both
  belong to the ECO revision.

## Rebuild

A `make signoff` of both revisions from an empty build folder takes about
7 hours on R19's machine (5 h 20 min for the base, and about 1 h 45 min
for the ECO stage and its sign-off, E17), and more on a slower one (R21,
below), longer than one working session can hold with its records;
release 1.0 needs that run from a clean checkout of one commit, and it has
not been made. The ECO revision can be built only from a build folder that
holds a routed base revision.

Run R22, `make signoff` at commit `e5b9cf2`, ran on this kind of machine at
R19's speed: floorplan to detailed placement 13 min, clock tree 14 min,
global route 28 min, detailed route 2 h 58 min (9 violations at its end),
two repair rounds of 21 min each; it was stopped in the third round, 5 h
in.

Run R19, `make signoff` in a clean clone of commit `d586cce` from an empty
build folder (8 threads, 14 for the detailed route and the repair's
routes), took 5 h 20 min to the end of the base revision's sign-off:
synthesis to the clock tree 16 min, global route 29 min, detailed route
2 h 56 min (154 violations after pass 10, as R15), the five repair rounds
with fill, final report and GDS 1 h 23 min, sign-off and the project's
checks 14 min. Every figure checked along the way equals R15's and R18r's
(`runs/route_passes.rst`, R19).

Run R21, `make signoff-base` at commit `b78658b` from an empty build
folder on another machine, ran the single-threaded steps at about half
R19's speed (global route 73 min against 29, detailed route passes 0 to 2
in 43, 70 and 57 min) and was stopped in pass 3 of its detailed route, 5
h 24 min in, so that its records could land within the working session.
Every figure it reached equals R19's: the global route's, and the
detailed route's violation counts after passes 0 and 1 (38,161 and
12,369) (`runs/route_passes.rst`, R21). A rebuild of the base revision
alone takes over 10 hours on such a machine.

CI (`.ci/run`) runs the lock, design, bench, coverage and mutant checks,
the four-state reset check on the base revision's RTL and on the ECO
revision's patched RTL, the flow through detailed placement, `signoff run
--early` on the placed database, the floorplan and scan check, and the scan
shift simulation on the placed netlist. It passed all seven steps in 20
minutes (beside R22's clock tree and global route) in a clean clone, with
an empty HOME, of commit `16b316c`, which has every RTL, flow, constraint
and test file of the latest commit; the commits after it change only the
README, the documents, `signoff/pending` and `runs/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, eleven runs |
| `model/` | Murphi models of the APM protocol and the lane pipeline, Python reference model |
| `constraints/` | SDC for the func and shift modes |
| `eco/` | the ECO revision's RTL and testbench changes, as patches, and the generator of its design list |
| `flow/` | block flow on OpenROAD-flow-scripts: setup, floorplan, pins, power grid, scan swap and stitching, clock tree and routing hooks, post-route repair, the ECO stage and the hand-off views; the floorplan and clock checks and measurement scripts |
| `signoff/` | sign-off configuration, locked limits and the list of open items |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tests/` | the four-state reset check, the scan shift simulation, and (`tests/cases/`) inputs the project's own checks are shown to fail on |

## Tools

The project needs the installed `signoff` command (the sign-off checks),
OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with the ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` also needs Debian's `rumur`.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: runs `.ci/run`, as CI does |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | testbench and mutants through `signoff` |
| `make reset-x`, `make reset-x-eco` | the four-state reset check in Icarus, on the base revision's RTL or on the ECO revision's patched RTL |
| `make model` | both Murphi models and their counterexample variants (about 7 minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to a stage, in `build/flow` |
| `make place-report` | placement figures, worst paths and a global route for congestion |
| `make place-image` | picture of the placed design |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift` | the scan shift simulation on the placed netlist |
| `make cts`, `make grt`, `make route`, `make finish` | the flow through the clock tree, global route, detailed route (14 threads, until clean or after pass 10, `flow/skua_apm/route.mk`) and GDS |
| `make repair` | post-route repair on the detailed route, as the flow variant `repair`, in five rounds, each on its input's extraction (made in a session of its own) and each routing in detail only the nets it changed (`flow/skua_apm/repair_route.tcl`, bounds in `flow/skua_apm/repair.mk`). Round 1, at SS and FF on the flow's constraints: the drivers of clock pins over 60 ps at TT moved to their sinks, a clock delay buffer for registers more than 50 ps early at SS, a second driver for any net of more than 96 loads, port buffers, the cell at each supply short of the route moved by two sites, slew repair, setup repair by threshold voltage swaps and then size, hold repair to 3 ps, legalization of new and moved cells only, the clock tree's non-default rule taken off, and the nets of the route's remaining violations routed again. Round 2 repeats it on round 1's result; rounds 3 (SS) and 4 (FF) time one corner each on constraints written on the repaired tree (`flow/write_constraints.tcl`); round 5 swaps threshold voltages alone at SS (`flow/skua_apm/repair_vt.tcl`) and makes the swaps on the routed database by odb, which keeps every wire (`flow/skua_apm/repair_vt_apply.tcl`); then fill, final report and GDS |
| `make route-image` | picture of the final database with its wires (of the variant that `FINAL` names) |
| `make handoff-files` | copies the netlists, database and GDS that `signoff/skua_apm.toml` names into `build/skua_apm` |
| `make eco-rtl`, `make eco-bench` | the ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco`, and its bench |
| `make eco` | the ECO revision's layout on the base revision's final database (`FINAL`), into `build/skua_apm_eco`: the patched RTL's synthesis, the patch (`flow/skua_apm/eco_patch.py`, with the grants that need only the walker's turn on the rule's cofactors) placed beside its arbiters with a free site each side of every new cell, its registers on existing clock leaves and in the shortest scan chains, setup repair by threshold voltage and size in up to three rounds within 200 cells added or moved, a detailed route of the changed nets, then repair rounds at SS and at FF on its extraction and a threshold voltage round, `flow/eco_cells.tcl` (cells added, moved and removed against the 200-cell budget), fill, final report, GDS and the scan shift simulation on its final netlist |
| `make handoff` | the hand-off views of both revisions (LEF abstract, Liberty and SPEF at SS, TT and FF, SDC of each mode) beside their netlist, database and GDS, then the south-edge pin order |
| `make pin-order` | `doc/south_pins.csv` from the final database |
| `make signoff` | both revisions: `make signoff-base` builds to GDS and runs the post-route repair (`FINAL=repair`, the default; `FINAL=base` takes the detailed route's result), runs `signoff run signoff/skua_apm.toml --record` whole, then the project's own checks (the block's 2% share of the IR drop on each rail, the floorplan and scan check on the final database, the scan shift simulation on the final netlist, the four-state reset check, the clock check at both corners); `make signoff-eco` builds the ECO revision on that database (`make eco`) and runs `signoff run signoff/skua_apm_eco.toml --record`, the IR drop share, the floorplan check and the clock check at both corners on it, and the four-state reset check on the ECO revision's patched RTL; the ECO revision is built and signed off even where the base revision's checks fail, and the target fails if either revision does |

Each flow target up to global route, and `make repair`, first runs `flow/stale_stages.sh`, which
hashes every stage's inputs and cleans the first stage whose inputs changed in content, with
every stage after it, since the flow itself decides by file dates. The detailed route's own
settings (`route.mk`) and the post-route repair's (`repair.mk`) count only for their stages.
