# skua-apm

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It holds the address vectors, migration state and prebuilt
transmit header templates of 1,024 queue pairs in 13 single-port SRAM macros,
answers a header lookup for each of four transmit ports, checks the path of
every received packet, and moves every queue pair bound to a failed port onto
its alternate path. It is one flat ASAP7 block, clocked at 850 MHz, delivered
in two revisions: the base revision, and an ECO revision that adds the
specification's aging rule to the AV and ST bank arbiters.

![routed layout of run R22](runs/routed_r22.png)

The picture shows the base revision's final database of run R22 with its
wires (`flow/skua_apm/image.tcl`, as `make route-image` runs it, scaled to
800 pixels): the macro row across the middle of the core, the ST memories
above it, the west strip and the GID memory on the east edge.

## Targets and results

The base revision's figures come from run R22 and are of the current RTL
and grid: `make signoff` at commit `e5b9cf2` from a nearly empty build
folder, which ended after its fourth post-route repair round, then continued
on the same build folder with the fifth to seventh rounds and `make
signoff-base` at commit `4339c41`, which ran `signoff run
signoff/skua_apm.toml --record` whole and the project's own checks
(`runs/route_passes.rst`, R22). The synthesis was of `e5b9cf2`, whose lane
file differs from the current one in indentation alone; the current RTL
synthesizes to the same netlist byte for byte. `runs/signoff.csv` holds
R22's recorded figures and E19's.

The ECO revision's figures come from run E19, `make signoff-eco` at
commit `0340d8e` on R22's database, which ran the ECO stage, its three
repair rounds, `signoff run signoff/skua_apm_eco.toml --record` and the
project's own checks (`runs/eco_trial.rst`, E19); the patch generator of
the current commit is the same as at `0340d8e`. Records of every run:
`runs/README.rst`.

| target | limit | base revision (R22, sign-off) | ECO revision (E19, sign-off) |
|---|---|---|---|
| core_clk 850 MHz setup, slow corner (SS, 0.63 V, 100 C, 5% OCV) | slack >= 0 | +6.96 ps (+96.3 at TT, +140.9 at FF) | -33.1 ps, 13 endpoints, 149.7 ps in all (memory write data behind the new receive grant) |
| hold, every corner | slack >= 0 | +12.4 ps at SS, +9.1 at TT, +3.25 at FF | +3.16 ps at FF, a scan link in the event queue (pass) |
| registers on port paths | within 58.8 ps of the mean clock arrival (project: 30 ps) | 54.1 ps at SS, 49.8 at TT, 50.1 at FF (pass); `flow/check_clocks.tcl`: 51.3 ps slow, 50.1 ps fast (over the project's 30 ps) | within 58.8 ps at every corner (pass); `flow/check_clocks.tcl`: 51.4 ps slow, 49.9 ps fast |
| clock slew at TT | at most 60 ps | 55.6 ps (pass) | within 60 ps (pass) |
| signal slew and capacitance | at most 320 ps | no pin over, worst 312.1 ps at SS (pass) | no pin over (pass) |
| routing, DRC, LVS | clean | clean (pass) | clean (pass) |
| header lookup latency | at most 5 cycles | 4 cycles (bench `latency`) | 4 cycles |
| 1,024-QP failover, stated load | at most 2,100 cycles | 1,549 cycles (bench `workload`) | 1,549 cycles |
| failover under a receive check on one bank each cycle | ECO revision: at most 4,628 cycles | not bounded (listed) | 4,109 cycles (pass) |
| ECO cells added and moved | at most 200 | - | 106 (102 added, 4 moved; pass), and 315 resized in place |
| frozen ports, pins, pin order, outline, clock tree | unchanged from the base | - | pass (the 12 new loss counters excepted) |
| SLVT share of cells | at most 35% | 9.9% of 53,594 cells | 10.6% of 53,574 cells (`flow/check_floorplan.py`) |
| outline | about 1.6:1, south edge long, die at most 42,100 um2 | 1.60:1, core 253.80 x 158.49 um, die 42,024 um2 | the same |
| starting utilization | 50% | 50.05% (20,132 um2 of cells and macros); 54.7% after routing | the same start |
| cells and macros | about 50,000 and 13 | 53,594 (41,082 after synthesis), 13 | 53,574 in `flow/check_floorplan.py`'s count (53,472 in the base's, and 102 added), 13 |
| hold buffers | (project: as few as the skew allows) | 5,968 at the clock tree stage | the base's |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7; M8 and M9 carry only the power grid | the same |
| power | from the workload | 91.4 mW over the failover window | 91.5 mW |
| static IR drop | 3% per rail, of which the block keeps 2% (12.6 mV) | VDD 1.633% (11.4 mV in sign-off's figure), VSS 1.459% (10.2 mV), within the block's 2% (pass, `flow/check_ir_share.py`) | VDD 1.633%, VSS 1.458%, within the block's 2% (pass, `flow/check_ir_share.py`) |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches (bench) | pass on the patched RTL |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught (bench) | pass on the patched RTL |
| gate simulation, equivalence | pass | pass | pass (equivalence with the patched RTL's synthesis) |

## Status

skua-apm is **not signed off** as a design: the base revision of the
current RTL and grid passed the sign-off command (`SIGNOFF PASS` in run
R22), but its own clock check is open, and the ECO revision of the current
RTL (run E19, on R22's database) misses setup at SS by 33.1 ps on 13
memory write-data endpoints; its other sign-off checks and the project's
own checks but the clock check pass.

The last sign-off runs gave these verdicts, as they came:

- Base revision, R22 (`make signoff-base` at commit `4339c41` on R22's
  build folder): `SIGNOFF PASS skua_apm: 28 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults, record`. Of the project's own
  checks in the same target, the IR drop share (VDD 1.633%, VSS 1.459%,
  within 2%), the floorplan and scan check, the scan shift simulation on
  the final netlist and the four-state reset check passed, and the clock
  check failed at both corners (51.3 and 50.1 ps against the project's 30
  ps), so the make target failed. Three earlier sign-offs of R22, on the
  fifth round's result and on two forms of the sixth round, failed on
  slack and slew (`runs/route_passes.rst`, R22).
- ECO revision, E19 (`make signoff-eco` at commit `0340d8e` on R22's
  database): `SIGNOFF FAIL skua_apm_eco (not signed off): 26 passed;
  failed: clocks, electrical; open: slack`. Clocks and electrical failed
  only on pending rows of run E17 that no longer held anything, since
  removed. `signoff run signoff/skua_apm_eco.toml --record` again on the
  same database with those rows removed: `SIGNOFF OPEN skua_apm_eco (not
  signed off): 28 passed; open: slack`. Of the project's own checks in
  `make signoff-eco`, the IR drop share (VDD 1.633%, VSS 1.458%), the
  floorplan and scan check, the scan shift simulation on the final netlist
  (in `make eco`) and the four-state reset check on the patched RTL (`make
  reset-x-eco`) passed, and the clock check failed (51.4 and 49.9 ps
  against 30 ps).
- ECO revision, E20 (`make signoff-eco` at commit `319f3fc`, a patch
  generator that moved loads of the receive request to earlier nets): the
  last repair round started from -290.7 ps at SS, against E19's -32.7 ps,
  so the change was taken out again (`727b8aa`) and E20 was stopped
  before its sign-off (`runs/eco_trial.rst`, E20).

This is a flat block, so flat timing across a hierarchy does not apply.
Release 1.0 has not been made: the ECO revision is not signed off, and no
`make signoff` from a clean checkout of one commit has run both revisions
to their end (`signoff run --release` was not run on either configuration).

Closed:
- RTL of every unit at full size, with four lanes (`LANES` 4,
  `runs/trial_synthesis.rst`). RTL freeze at commit `64d18d2`; the one
  change since, the same-pass rule in every lane that writes a QP
  (`e5b9cf2`), is in R22's layout. The ECO revision's RTL is a patch in
  `eco/`.
- The self-checking testbench: eleven runs pass on the RTL, and sign-off's
  gate simulation passes on R22's synthesized and final netlists. The walks
  run also covers review finding R3-3 (three ports falling late in a walk):
  the walk ends within 660 + N cycles of the last join, measured 647
  (specification, Failover).
- Coverage 99.58% of lines and 99.42% of branches, with no exclusion; every
  drawn mutant is caught (30 of 30, 20 of 20). Sign-off's equivalence and
  rtl checks pass on R22.
- The Murphi models of the APM protocol and the lane pipeline (`make model`).
- The four-state reset check (`make reset-x`, on the base revision's RTL,
  and `make reset-x-eco`, on the ECO revision's patched RTL; both in CI),
  passed in R22's `make signoff-base`.
- Outline: the core follows from 50% starting utilization and a 1.6:1
  aspect (253.80 x 158.49 um, die 42,024 um2 against the 42,100 um2 goal).
  The macro row keeps 16 um channels and gets its width back from 1 um gaps
  and a 20.3 um west strip (`runs/outline_50.rst`);
  `flow/check_floorplan.py` holds the aspect to 1.5 to 1.7 and the
  starting utilization to 49.5% or more, and passed on R22's final
  database.
- Scan: 16 chains (15 of 457 to 458 flops on core_clk, one of 83 on
  cfg_clk), each scan port behind its own buffer, restitched along the
  clock leaves at the clock tree stage (`runs/scan_by_leaf.rst`); the scan
  shift simulation passes on the placed netlist in CI and on R22's final
  netlist.
- Base revision, every sign-off check (R22). After the detailed route
  (9 violations), seven post-route repair rounds, each routing in detail
  only the nets it changed: two at both corners on the flow's constraints
  (-142.4 ps, then -42.6 ps by their input's extraction), one at SS and one
  at FF alone on constraints written on the repaired tree, a round of
  threshold voltage swaps made on the routed database so that every wire
  stays, then a sixth round that rebuilds the test_mode port's tree (692
  clock gate test enables, which the rounds before had grown into chains
  410 ps long across the block) as two spines of repeaters along the free
  bands south and north of the macro row, buffers the far loads of the
  nets over the slew limit and splits a failing path's last net of many
  loads, and a seventh round of threshold voltage swaps. The sixth round
  took five forms; the first three failed once routed, as their placement
  estimates misled, and each later form was checked first with its changed
  nets routed globally (`runs/route_passes.rst`, R22). Sign-off found no
  routing violation, DRC marker or short, no pin over the slew and
  capacitance limits, port registers within 54.1 ps of the mean (58.8 ps),
  clock slew 55.6 ps at TT, and 91.4 mW.
- Static IR drop on the grid with M8 and M9 straps at 10.8 um: VDD 1.633%
  and VSS 1.459% in R22, within the block's 2% share of the 3% limit
  (`flow/check_ir_share.py`, in `make signoff-base`).
- ECO revision of the current RTL on R22's database (E19): the patch
  generator puts the rule at the receive unit's bank request register,
  which alone gives the patched function at all 9,120 endpoints (12
  registers and 83 gates). Every sign-off check but setup passed: the
  frozen check, the cell budget (106 of 200), hold (+3.16 ps at FF), clock slew,
  port registers, slew and capacitance, the loaded failover bound (4,109
  cycles against 4,628), bench, coverage, mutants, equivalence with the
  patched RTL's synthesis, gate simulation, routing, DRC, LVS, IR drop
  (VDD 1.633%, VSS 1.458%) and power (91.5 mW); so did the floorplan
  check, the scan shift simulation and the four-state reset check of the
  patched RTL.
- Hand-off views of the base revision: `make views VIEWS=build/skua_apm`
  wrote R22's LEF abstract, Liberty (SS, TT, FF, one session each), SPEF of
  each corner and the SDC of both modes beside its netlist, database and
  GDS (not committed); the ECO revision's were written from E19's
  database in the same way (not committed).
- South-edge pin order: `doc/south_pins.csv`, written by `make pin-order`
  from R13's final database and written again unchanged from R15's,
  R17r's, R19's and R22's (604 pins, 151 a port).

Open (each is listed in `signoff/pending` with its figure):
- The project's clock check, both revisions: port registers 51.3 ps from
  the mean at the slow corner in R22 and 51.4 ps in E19 (49.1 ps in R19)
  against the project's 30 ps; sign-off's own bound of 58.8 ps holds.
  Three attempts: clone and leaf bounds with long-feed buffers (R7 to R9,
  `runs/clock_gate_clones.rst`), a balance of the port register leaves at
  the clock tree stage (R11: 61.2 ps, since the global routes undo the
  placement estimate's balance), and the same balance at global route (R12:
  stopped with EST-0104, whose cause is in `runs/clock_slew.rst`).
  `flow/skua_apm/port_leaves.tcl` is not in the flow.
- Setup of the ECO revision: -33.1 ps at SS in E19, on 13 write-data
  endpoints of the AV0, TPL0 and AV3 memories (149.7 ps in all). With the
  rule at the request register, every load of the request sees the
  lanes' late requests through the new grant, also the lane write grants
  that select the write data, which need only the walker's turn. E20 gave
  those loads earlier nets found by simulation and was worse once routed
  (-290.7 ps before its last round), since 19 of the loads it moved were
  inputs of the base's buffer trees, driven then by small new gates.
  A patch that keeps the full function for the receive grant alone and
  gives the lane grants the turn has not been tried. E19's layout is the
  ECO revision's best routed database.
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
- `flow/skua_apm/repair_last.tcl` repeats about 40 lines of
  `flow/skua_apm/repair_route.tcl` and `repair_vt.tcl` (the snapshot of
  cells and pins, the legalization of changed cells and the choice of nets
  to route again). Moving them into `post_route.tcl` changes the hashed
  inputs of the whole post-route repair, which would have to run again on
  R22; it was left for the next rebuild.
- R22's base revision has not been built from an empty build folder in
  one run: its first make ended after the fourth repair round, and the
  rounds after it, in their current form, ran on its build folder. Its
  synthesis, the flow's stage hash and file dates are described in
  `runs/route_passes.rst` (R22).

## Rebuild

A `make signoff` of both revisions from an empty build folder takes about
7 hours on R19's machine (5 h 20 min for the base, and about 1 h 45 min
for the ECO stage and its sign-off, E17; E19 took 1 h 52 min), and more on a slower one (R21,
below), longer than one working session can hold with its records;
release 1.0 needs that run from a clean checkout of one commit, and it has
not been made. The ECO revision can be built only from a build folder that
holds a routed base revision.

Run R22, `make signoff` at commit `e5b9cf2`, ran on this kind of machine at
R19's speed: floorplan to detailed placement 13 min, clock tree 14 min,
global route 28 min, detailed route 2 h 58 min (9 violations at its end),
repair rounds 1 to 4 in 67 min. On its build folder, the fifth round
(threshold voltages) took 2 min, each form of the sixth round about 22 min
(13 to 18 of them in the detailed route of its changed nets), the seventh
round with fill, final report and GDS 8 min, and `make signoff-base` 14
min. With the ECO revision (1 h 52 min in E19), a whole `make
signoff` of the current flow would take about 6 h 45 min here.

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
shift simulation on the placed netlist. It passed all seven steps in 16
minutes in a clean clone, with an empty HOME, of commit `319f3fc`. The
commits after it take the patch generator back to its form of `0340d8e`,
which CI does not run, and change only documents and records besides.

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
| `make repair` | post-route repair on the detailed route, as the flow variant `repair`, in seven rounds, each on its input's extraction (made in a session of its own) and each routing in detail only the nets it changed (`flow/skua_apm/repair_route.tcl`, bounds in `flow/skua_apm/repair.mk`). Round 1, at SS and FF on the flow's constraints: the drivers of clock pins over 60 ps at TT moved to their sinks, a clock delay buffer for registers more than 50 ps early at SS, a second driver for any net of more than 96 loads, port buffers, the cell at each supply short of the route moved by two sites, slew repair, setup repair by threshold voltage swaps and then size, hold repair to 3 ps, legalization of new and moved cells only, the clock tree's non-default rule taken off, and the nets of the route's remaining violations routed again. Round 2 repeats it on round 1's result; rounds 3 (SS) and 4 (FF) time one corner each on constraints written on the repaired tree (`flow/write_constraints.tcl`); round 5 swaps threshold voltages alone at SS (`flow/skua_apm/repair_vt.tcl`) and makes the swaps on the routed database by odb, which keeps every wire (`flow/skua_apm/repair_vt_apply.tcl`); round 6 (`flow/skua_apm/repair_last.tcl`), by odb alone, rebuilds the test_mode port's tree as two spines of repeaters along the free bands south and north of the macro row, with branch and leaf buffers, puts a buffer halfway to the far loads of each net over the slew limit, and splits in two the last net, of 16 loads or more, of each path under 5 ps; round 7 swaps threshold voltages again; then fill, final report and GDS |
| `make route-image` | picture of the final database with its wires (of the variant that `FINAL` names) |
| `make handoff-files` | copies the netlists, database and GDS that `signoff/skua_apm.toml` names into `build/skua_apm` |
| `make eco-rtl`, `make eco-bench` | the ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco`, and its bench |
| `make eco` | the ECO revision's layout on the base revision's final database (`FINAL`), into `build/skua_apm_eco`: the patched RTL's synthesis, the patch (`flow/skua_apm/eco_patch.py`, with the grants that need only the walker's turn on the rule's cofactors) placed beside its arbiters with a free site each side of every new cell, its registers on existing clock leaves and in the shortest scan chains, setup repair by threshold voltage and size in up to three rounds within 200 cells added or moved, a detailed route of the changed nets, then repair rounds at SS and at FF on its extraction and a threshold voltage round, `flow/eco_cells.tcl` (cells added, moved and removed against the 200-cell budget), fill, final report, GDS and the scan shift simulation on its final netlist |
| `make handoff` | the hand-off views of both revisions (LEF abstract, Liberty and SPEF at SS, TT and FF, SDC of each mode) beside their netlist, database and GDS, then the south-edge pin order |
| `make pin-order` | `doc/south_pins.csv` from the final database |
| `make signoff` | both revisions: `make signoff-base` builds to GDS and runs the post-route repair (`FINAL=repair`, the default; `FINAL=base` takes the detailed route's result), runs `signoff run signoff/skua_apm.toml --record` whole, then the project's own checks (the block's 2% share of the IR drop on each rail, the floorplan and scan check on the final database, the scan shift simulation on the final netlist, the four-state reset check, the clock check at both corners); `make signoff-eco` builds the ECO revision on that database (`make eco`) and runs `signoff run signoff/skua_apm_eco.toml --record`, the IR drop share, the floorplan check and the clock check at both corners on it, and the four-state reset check on the ECO revision's patched RTL; the ECO revision is built and signed off even where the base revision's checks fail, and the target fails if either revision does |

Each flow target up to global route, and `make repair`, first runs `flow/stale_stages.sh`, which
hashes every stage's inputs and cleans the first stage whose inputs changed in content, with
every stage after it, since the flow itself decides by file dates; the inputs of every stage
that keeps its results are then dated back to a fixed day, so that a new checkout, which dates
every file at its own time, does not make the flow redo kept stages. The detailed route's own
settings (`route.mk`) and the post-route repair's (`repair.mk`) count only for their stages, and
the sixth repair round's script (`repair_last.tcl`) only for that round and those after it.
