# skua-apm

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It holds the address vectors, migration state and prebuilt
transmit header templates of 1,024 queue pairs in 13 single-port SRAM macros,
answers a header lookup for each of four transmit ports, checks the path of
every received packet, and moves every queue pair bound to a failed port onto
its alternate path. It is one flat ASAP7 block, clocked at 850 MHz.

![layout after the clock tree, run C2](runs/placed.png)

## Targets and results

Figures come from the runs named in the last column (`runs/README.rst`).
R1 is the first routed pass, built from the scripts of commit `7d32926`.
Its detailed route was stopped after the first pass (31,277 violations,
mostly on M2), so its figures come from its global route and clock tree
stages, and no whole sign-off run has been made on it. Bench, coverage and
mutant figures come from CI's run of commit `cf42daa` in a clean clone.

| target | limit | result | run |
|---|---|---|---|
| core_clk 850 MHz setup, slow corner (SS, 0.63 V, 100 C, 5% OCV) | slack >= 0 | -23.9 ps at global route (global-route parasitics); not yet judged by sign-off | R1 |
| hold at the fast corner | slack >= 0 | -103.9 ps at global route; not yet judged by sign-off | R1 |
| cfg_clk 425 MHz, generated from core_clk | slack >= 0 | timed with core_clk | R1 |
| port budgets (tx 765 ps, rx 530 ps, port/evt 470 ps, s_axi 1,175 ps) | in the SDC from the mean clock arrival | not yet judged on R1 | R1 |
| registers on port paths | within 30 ps of the mean clock arrival | 96 ps from the mean at the slow corner after the tree (placement parasitics, C2) | R1 |
| header lookup latency | at most 5 cycles | 4 cycles | bench `latency` |
| 1,024-QP failover, stated load | at most 2,100 cycles | 1,549 cycles | bench `workload` |
| SLVT share of cells | at most 35% | 8.4% after the tree | R1 |
| outline | about 1.6:1, south edge long | 1.60:1, 261.52 x 163.62 um core | P9 |
| starting utilization | 50% | 47.0% (see Open) | P9 |
| cells and macros | about 50,000 and 13 | 52,888 after the tree and hold repair, 13 | R1 |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7 in global route; M8 and M9 carry only the power grid | R1 |
| static IR drop | at most 3% per rail | not measured yet | R1 |
| DRC and LVS | clean | not run yet (detailed route stopped) | R1 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | function checks |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught | function checks |

## Status

skua-apm is **not signed off**. The first pass has taken the design through
scan stitching, clock trees and global routing without overflow. Its
detailed route (run R1) ended its first pass with 31,277 violations, most of
them on M2, and was stopped there (`runs/first_pass.rst`). The GDS and the
whole sign-off run are still to come.

Closed:
- RTL of every unit at full size, with four lanes (`LANES` 4, set at trial
  synthesis, `runs/trial_synthesis.rst`).
- The self-checking testbench: eleven runs pass on the RTL through
  `signoff run --only design,bench`, in about 10 s of simulation.
- Coverage from the testbench: 99.6% of lines and 99.4% of branches, with no
  exclusion. The four points left are the default arms of two case
  statements that no legal sequence reaches. Coverage is part of CI.
- Mutants: every drawn mutant is caught.
- The Murphi models of the APM protocol and the lane pipeline pass, and each
  of their decisions, turned off, shows its counterexample (`make model`).
- The four-state reset check (`make reset-x`, also in CI): no control
  output is unknown after reset in Icarus. Icarus 13 rejects some RTL
  constructs (enum from a conditional, a variable index followed by a
  constant select), so the check simulates the Yosys `read_slang`
  elaboration of the RTL rather than the source itself.
- Scan: 16 chains stitched by location after placement (15 of 457 to 458
  flops on core_clk, one of 83 on cfg_clk), no chain touching a reset
  synchronizer. The scan shift simulation (`tests/scan_shift`) shifts a
  pattern through every chain of a netlist and passes on the placed netlist
  in CI.
- Floorplan: 1.6:1 with the ST macros lifted over their channels
  (`runs/floorplan_north_band.rst`). Global route ends with no overflow.
- RTL freeze: the RTL of commit `64d18d2` is frozen. The runs so far called
  for no RTL change (their misses are in the clock trees and the layout),
  and the gate-level runs on the synthesized netlist pass. A later RTL change
  needs a reason from a report, a review or a failing test, named in its
  commit.

Open (each is listed in `signoff/pending` with its figure):
- Detailed routing: the first pass of R1 left 31,277 violations, most of
  them end-of-line keep-outs, shorts and spacing on M2, and a second pass
  (run R2) took them to 7,804, spread over the whole core. Global route
  leaves M2 at 29% of its capacity, and padding every cell by a site changed
  nothing, so the route needs more passes (`runs/first_pass.rst`,
  `runs/first_signoff.rst`). `make signoff` bounds it at two passes, so
  that a run ends in a known time.
- GDS and the whole sign-off run, with the project's own checks on the final
  netlist, have not been made, so every layout, timing, power, IR and deck
  check of `signoff` is open.
- Clock skew: the registers of core_clk spread over about 150 ps, and port
  registers lie up to 96 ps from the mean at the slow corner against the
  30 ps that the port budgets need (`runs/clock_tree.rst`). Most hold
  buffers and the hold misses come from it.
- `make signoff` from a clean checkout (run R3, commit `16d6396`) has not
  yet ended. The steps after routing were tried on R2 first: fill, GDS, the
  whole sign-off run and the project's own checks ran to the end there,
  and what they found in the sign-off configuration is fixed in `ec44b93`
  (`runs/first_signoff.rst`).
- Hold buffers: the repair chains BUFx2 cells (6,153 at the clock tree).
  The kit's HB hold cells took 2,642 instead, but left setup at -115.5 ps at
  global route against -23.9 ps, so they were taken out of the flow again
  (runs C3 and R4, `runs/hold_cells.rst`).
- Starting utilization is 47.0% against 50%. At 50% the macro row allows
  only a 1.70:1 core, whose north band was too short for the ST macros to
  stand clear of their channels (`runs/floorplan_north_band.rst`).
- Review finding R3-3 (a port that falls again just before a migrate walk
  ends keeps the walk going past the bound) is open
  (`doc/design_review.rst`).
- The ECO revision and the hand-off views (LEF, Liberty, SPEF) do not exist
  yet.
- This is a flat block, so flat timing across a hierarchy does not apply.

CI (`.ci/run`) runs the lock, design, bench, coverage and mutant checks,
the four-state reset check, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the scan shift simulation on the placed netlist. In a clean clone of
commit `cf42daa` it passed all six steps in about 25 minutes.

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
| `make cts`, `make grt`, `make route`, `make finish` | the flow through the clock tree, global route, detailed route and GDS |
| `make handoff` | copies the netlists, database and GDS that `signoff/skua_apm.toml` names into `build/skua_apm` |
| `make signoff` | builds to GDS, runs `signoff run signoff/skua_apm.toml` whole, then the project's own checks: the floorplan and scan check on the final database, the scan shift simulation on the final netlist, the four-state reset check, and the clock check at both corners |

Each flow target first runs `flow/stale_stages.sh`, which hashes every
stage's inputs and cleans the first stage whose inputs changed in content,
with every stage after it, since the flow itself decides by file dates.
