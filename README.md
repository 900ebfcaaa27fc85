# skua-apm

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It holds the address vectors, migration state and prebuilt
transmit header templates of 1,024 queue pairs in 13 single-port SRAM macros,
answers a header lookup for each of four transmit ports, checks the path of
every received packet, and moves every queue pair bound to a failed port onto
its alternate path. It is one flat ASAP7 block, clocked at 850 MHz.

![routed layout of run R3](runs/routed.png)

## Targets and results

Figures come from run R3 unless the last column names another run
(`runs/README.rst`). R3 is `make signoff` from a clean checkout of commit
`16d6396`: synthesis to GDS, the whole `signoff run signoff/skua_apm.toml`
and the project's own checks, with detailed routing bounded at two passes
(`runs/first_signoff.rst`). Timing is sign-off's, with extracted
parasitics. Later commits change the sign-off configuration (`ec44b93`),
the pending list, the records and comments of the flow scripts; the flow
itself is that of `16d6396`.

| target | limit | result | run |
|---|---|---|---|
| core_clk 850 MHz setup, slow corner (SS, 0.63 V, 100 C, 5% OCV) | slack >= 0 | -75.3 ps, 174 endpoints, TNS -3.21 ns | R3 |
| hold at the fast corner | slack >= 0 | -124.8 ps, 1,469 endpoints | R3 |
| cfg_clk 425 MHz, generated from core_clk | slack >= 0 | timed with core_clk in the same slack checks | R3 |
| port budgets (tx 765 ps, rx 530 ps, port/evt 470 ps, s_axi 1,175 ps) | in the SDC from the mean clock arrival | in the SDC; port paths are part of the slack figures above | R3 |
| registers on port paths | within 30 ps of the mean clock arrival | 93.9 ps (slow) and 83.6 ps (fast) from the mean, `flow/check_clocks.tcl`; sign-off: 178 ps against its 58.8 ps | R3 |
| header lookup latency | at most 5 cycles | 4 cycles | R3, bench `latency` |
| 1,024-QP failover, stated load | at most 2,100 cycles | 1,549 cycles | R3, bench `workload` |
| SLVT share of cells | at most 35% | 8.0% of 55,948 cells | R3 |
| outline | about 1.6:1, south edge long | 1.60:1, 261.52 x 163.62 um core | R3 |
| starting utilization | 50% | 47.0% (see Open) | R3 (floorplan of P9) |
| cells and macros | about 50,000 and 13 | 55,948 in the final database (41,276 after synthesis), 13 | R3 |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7; M8 and M9 carry only the power grid | R3 |
| power | from the workload | 87.9 mW over the failover window | R3 |
| static IR drop | at most 3% per rail | VDD 6.45%, VSS 4.38% | R3 |
| DRC and LVS | clean | open: 7,512 route violations after two passes, 437 shorts in LVS | R3 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | R3 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught | R3 |

## Status

skua-apm is **not signed off**. The first full pass is done: `make signoff`
went from a clean checkout to a GDS and through the whole sign-off run and
the project's own checks (run R3, 4 hours 37 minutes). It ended in
`SIGNOFF FAIL`, partly on faults of the sign-off configuration and stale
pending rows, fixed since. The whole run made again on R3's hand-off files
with the current configuration (run S1, which wrote `runs/signoff.csv`)
passed 21 checks and left routing, ir, drc, lvs, slack, clocks and
electrical open; every miss is in `signoff/pending` with its figure.
This is a flat block, so flat timing across a hierarchy does not apply.

Closed:
- RTL of every unit at full size, with four lanes (`LANES` 4, set at trial
  synthesis, `runs/trial_synthesis.rst`).
- The self-checking testbench: eleven runs pass on the RTL, on the
  synthesized netlist and on R3's final netlist (sign-off's bench and
  gatesim checks).
- Coverage from the testbench: 99.6% of lines and 99.4% of branches, with no
  exclusion. The four points left are the default arms of two case
  statements that no legal sequence reaches. Coverage is part of CI.
- Mutants: every drawn mutant is caught.
- Sign-off's equiv and rtl checks pass on R3's final netlist, with scan
  held off.
- The Murphi models of the APM protocol and the lane pipeline pass, and each
  of their decisions, turned off, shows its counterexample (`make model`).
- The four-state reset check (`make reset-x`, also in CI): no control
  output is unknown after reset in Icarus. Icarus 13 rejects some RTL
  constructs (enum from a conditional, a variable index followed by a
  constant select), so the check simulates the Yosys `read_slang`
  elaboration of the RTL rather than the source itself.
- Scan: 16 chains stitched by location after placement (15 of 457 to 458
  flops on core_clk, one of 83 on cfg_clk), no chain touching a reset
  synchronizer. The scan shift simulation (`tests/scan_shift`) passes on
  the placed netlist in CI and on R3's final netlist.
- Floorplan, macros, power grid connection, placement, corners, parasitics,
  power and the constraints' checks (sdc, constrained, exceptions) pass in
  R3. Global route ends with no overflow.
- RTL freeze: the RTL of commit `64d18d2` is frozen. The runs so far called
  for no RTL change (their misses are in the clock trees and the layout),
  and the gate-level runs pass. A later RTL change needs a reason from a
  report, a review or a failing test, named in its commit.

Open (each is listed in `signoff/pending` with its figure):
- Detailed routing: bounded at two passes, the route leaves 7,512
  violations (31,277 after the first pass), spread over the whole core,
  most of them end-of-line keep-outs on M2; DRC and LVS (437 shorts) follow
  from them. Global route leaves M2 at 29% of its capacity, and padding
  every cell by a site changed nothing (run R2), so the route needs more
  passes (`runs/first_pass.rst`, `runs/first_signoff.rst`).
- Timing: setup -75.3 ps and hold -124.8 ps with extracted parasitics.
  There is no repair stage on the routed database yet.
- Clock skew: core_clk port registers lie up to 93.9 ps from the mean
  against 30 ps, and the two trees are 32.9 ps apart; clock slew reaches
  182 ps on gated-clock leaves against 60 ps. Most hold buffers and hold
  misses come from the skew (`runs/clock_tree.rst`). The kit's HB hold
  cells cut hold buffers from 6,153 to 2,642 but left setup at -115.5 ps at
  global route, so they were taken out again (`runs/hold_cells.rst`).
- Slew: 544 pins over 320 ps at the slow corner, and 5 scan ports meet a
  flop with no port buffer, since the chains are stitched after the port
  buffers are placed.
- IR drop: VDD 6.45% at the GID memory, whose east edge has no VDD feed
  point within 50 um; VSS 4.38%.
- Starting utilization is 47.0% against 50%. At 50% the macro row allows
  only a 1.70:1 core, whose north band was too short for the ST macros to
  stand clear of their channels (`runs/floorplan_north_band.rst`).
- Review finding R3-3 (a port that falls again just before a migrate walk
  ends keeps the walk going past the bound) is open
  (`doc/design_review.rst`).
- The ECO revision and the hand-off views (LEF, Liberty, SPEF) do not exist
  yet.

CI (`.ci/run`) runs the lock, design, bench, coverage and mutant checks,
the four-state reset check, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the scan shift simulation on the placed netlist. In a clean clone of
commit `10e4361` it passed all six steps in about 32 minutes; the commits
after it change only the pending list, the run records, `runs/signoff.csv`
and this README.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench, eleven runs |
| `model/` | Murphi models of the APM protocol and the lane pipeline, Python reference model |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | block flow on OpenROAD-flow-scripts: setup, floorplan, pins, power grid, scan swap and stitching, clock tree and routing hooks; the floorplan and clock checks |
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
| `make reset-x` | the four-state reset check in Icarus |
| `make model` | both Murphi models and their counterexample variants (about 7 minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to a stage, in `build/flow` |
| `make place-report` | placement figures, worst paths and a global route for congestion |
| `make place-image` | picture of the placed design |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift` | the scan shift simulation on the placed netlist |
| `make cts`, `make grt`, `make route`, `make finish` | the flow through the clock tree, global route, detailed route (12 threads, two passes) and GDS |
| `make route-image` | picture of the final database with its wires |
| `make handoff` | copies the netlists, database and GDS that `signoff/skua_apm.toml` names into `build/skua_apm` |
| `make signoff` | builds to GDS, runs `signoff run signoff/skua_apm.toml` whole, then the project's own checks: the floorplan and scan check on the final database, the scan shift simulation on the final netlist, the four-state reset check, and the clock check at both corners |

Each flow target up to global route first runs `flow/stale_stages.sh`, which hashes every
stage's inputs and cleans the first stage whose inputs changed in content,
with every stage after it, since the flow itself decides by file dates.
