# skua-apm

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It holds the address vectors, migration state and prebuilt
transmit header templates of 1,024 queue pairs in 13 single-port SRAM macros,
answers a header lookup for each of four transmit ports, checks the path of
every received packet, and moves every queue pair bound to a failed port onto
its alternate path. It is one flat ASAP7 block, clocked at 850 MHz.

![cells and macros of run R9 at global route](runs/placed_r9.png)

The picture shows run R9's database after global route, cells and macros
only (`flow/skua_apm/image.tcl`, scaled to 800 pixels); `runs/routed_r5.png`
shows R5's routed layout on the former outline.

## Targets and results

The last run through sign-off is R5 (flow of commit `840b7cd`, on the former
47% outline), so the sign-off figures below are R5's. On the locked 50%
outline, run R9 (the flow of commit `d77291a`; the stage inputs are the same
at `79973c1`) met timing at global route and was then routed in detail
(`runs/route_passes.rst`); its final stage and sign-off have not run. The
flow at this commit differs from R9 in the clock tree stage (moved clock
gates on buffers of their own), which R10 judged at global route
(`runs/clock_slew.rst`). Figures at global route use global-route
parasitics with `scan_en` and `test_mode` held low, as in the func mode.
Records: `runs/README.rst`.

| target | limit | result | run |
|---|---|---|---|
| core_clk 850 MHz setup, slow corner (SS, 0.63 V, 100 C, 5% OCV) | slack >= 0 | sign-off: -96.5 ps, 234 endpoints (R5); at global route, func mode: +4.7 ps (R9), +2.5 ps (R10) | R5, R9, R10 |
| hold, every corner | slack >= 0 | sign-off: -122.2 ps at FF, 1,417 endpoints (R5); at global route, func mode at FF: 0.0 ps (R9), -0.2 ps (R10) | R5, R9, R10 |
| registers on port paths | within 30 ps of the mean clock arrival (sign-off: 58.8 ps) | at global route, slow corner, `flow/check_clocks.tcl`: 55.6 ps (R9), 52.3 ps (R10); sign-off: 174 ps (R5) | R9, R10, R5 |
| clock slew at TT | at most 60 ps | at global route, `flow/clock_slew.tcl`: 166 clock pins over, worst 261 ps (R9); 7 over, worst 85 ps (R10); sign-off: 183 ps (R5) | R9, R10, R5 |
| header lookup latency | at most 5 cycles | 4 cycles | bench `latency` |
| 1,024-QP failover, stated load | at most 2,100 cycles | 1,549 cycles | bench `workload` |
| SLVT share of cells | at most 35% | 9.7% of 42,335 placed cells | P11 |
| outline | about 1.6:1, south edge long, die at most 42,100 um2 | 1.60:1, core 253.80 x 158.49 um, die 258.12 x 162.81 um (42,024 um2) | P11 |
| starting utilization | 50% | 50.05% (20,132 um2 of cells and macros) | P11 |
| cells and macros | about 50,000 and 13 | 51,649 at global route (41,276 after synthesis), 13 | R9 |
| hold buffers | (project: as few as the skew allows) | 6,130 (R9), 5,539 (R10) | R9, R10 |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7; M8 and M9 carry only the power grid | R5 |
| power | from the workload | 87.9 mW over the failover window (74.8 mW of it the memories' stated power) | R5 |
| static IR drop | at most 3% per rail | VDD 2.39%, VSS 1.98% | R5 |
| DRC and LVS | clean | sign-off's DRC (no marker beyond the rules stock blocks break) and LVS pass | R5 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | bench |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught | bench |

## Status

skua-apm is **not signed off**. The last whole sign-off run (S2 on R5)
ended in `SIGNOFF OPEN` with 25 checks passing and slack, clocks and
electrical open, each in `signoff/pending` with its figure. No run on the
locked outline has been through sign-off. This is a flat block, so flat
timing across a hierarchy does not apply.

Closed:
- RTL of every unit at full size, with four lanes (`LANES` 4,
  `runs/trial_synthesis.rst`). RTL freeze at commit `64d18d2`; no RTL
  change since.
- The self-checking testbench: eleven runs pass on the RTL, on the
  synthesized netlist and on R5's final netlist. The walks run now also
  covers review finding R3-3 (three ports falling late in a walk): the walk
  ends within 660 + N cycles of the last join, measured 647
  (`doc/specification.rst`, Failover).
- Coverage 99.6% of lines and 99.4% of branches, with no exclusion; every
  drawn mutant is caught. Sign-off's equiv and rtl checks pass on R5.
- The Murphi models of the APM protocol and the lane pipeline (`make model`).
- The four-state reset check (`make reset-x`, also in CI).
- Outline: the core follows from 50% starting utilization and a 1.6:1
  aspect (253.80 x 158.49 um, die 42,024 um2 against the 42,100 um2 goal).
  The macro row keeps 16 um channels, which the routed R5 showed to be
  needed by the channels' own cells and M3 (`flow/channel_demand.py`), and
  gets its width back from 1 um gaps and a 20.3 um west strip
  (`runs/outline_50.rst`). Its placement P11 met setup with ideal clocks
  (+4.4 ps), and `flow/check_floorplan.py` holds the aspect to 1.5 to 1.7
  and the starting utilization to 49.5% or more.
  A review of the new outline worked its area, row, band, track, pin and
  budget figures through and found three low faults, all fixed
  (`doc/design_review.rst`, O-1 to O-3).
- Scan: 16 chains (15 of 457 to 458 flops on core_clk, one of 83 on
  cfg_clk), each scan port behind its own buffer; the scan shift
  simulation passes on the placed netlist in CI and on R5's final netlist.
  The clock tree stage restitches the chains along the clock leaves
  (`flow/skua_apm/scan_reorder.tcl`), which cut its hold buffers from
  7,876 to 5,138 (C9, `runs/scan_by_leaf.rst`).
- Detailed routing of R5 was clean after pass 8, and its routing, DRC, LVS
  and IR drop passed sign-off.
- ECO revision, function: the aging rule is a patch in `eco/`, applied by
  `make eco-rtl` to a copy; on the patched RTL, bench (with the new aging
  run), coverage and mutants pass in `signoff/skua_apm_eco.toml`.

Open (each is listed in `signoff/pending` with its figure):
- Sign-off of the new outline. R9 met setup (+4.7 ps, func mode) and hold
  (0.0 ps) at global route, with no overflow, and its detailed route
  (12 threads, beside the clock trials) left 35,029 violations after pass 0,
  9,298 after pass 1, 8,364 after pass 2, 744 after pass 3, 191 after
  pass 4, 89 after pass 5 and 64 after pass 6, and was in pass 7 (32 at
  80%) when this commit was made, 5 h 26 min after it began
  (`runs/route_passes.rst`). Its final stage and sign-off have not run.
- Clock slew at TT. R9's clock gate balance piled moved gates onto branch
  nets (28 gates and 16 buffers on one BUFx12), 166 clock pins over 60 ps at
  global route. The clock tree stage now feeds the moved gates through
  buffers of their own; R10 left 7 pins over, the worst 85 ps, on a leaf
  whose buffer the tree builder placed 41 um from three of its registers
  (`runs/clock_slew.rst`). R10 has not been routed.
- Port registers from the mean clock arrival: 55.6 ps (R9) and 52.3 ps
  (R10) at global route, against the project's 30 ps and sign-off's
  58.8 ps; a receive entry leaf is early and a transmit template leaf late.
  Three attempts: clone and leaf bounds with long-feed buffers (R7 to R9,
  `runs/clock_gate_clones.rst`), a balance of the port register leaves at
  the clock tree stage (R11: 61.2 ps, since the global routes undo the
  placement estimate's balance), and the same balance at global route
  (R12: net means 58.4 to 13.3 ps, but the stage then stopped with
  EST-0104). `flow/skua_apm/port_leaves.tcl` is not in the flow.
- Post-route repair (`make repair`): bounded to 0.2% of the cells in
  buffers and 800 rerouted nets; no run of it has finished. A detailed
  route that stops at a pin without access point (DRT-1231) now routes that
  cell's nets again and retries (`flow/skua_apm/post_route.tcl`); not yet
  run.
- ECO revision, layout: `make eco` (the patch placed and routed on the base
  revision's routed database) and its sign-off (`make signoff-eco`, part of
  `make signoff`) have not run on a routed base of the new outline. On R5's
  database (E1) it added 113 cells and moved none (`runs/eco_trial.rst`).
- Hand-off views: `make handoff` writes LEF, Liberty (SS, TT, FF, one
  session each), SPEF and SDC for both revisions; it was tried on R5's
  database only. The south-edge pin order (`doc/south_pins.csv`) is written
  by `make pin-order` from the final database and is not yet generated
  from the new outline.

CI (`.ci/run`) runs the lock, design, bench, coverage and mutant checks,
the four-state reset check, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the scan shift simulation on the placed netlist. It passed all six
steps in a clean clone of commit `7d1ac81` (about 25 minutes at low
priority beside R9's detailed route), and its placement equalled P11 to the
cell (42,335 cells, +4.4 ps). The commits after `7d1ac81` change records,
documents and `signoff/pending` only.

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
| `make reset-x` | the four-state reset check in Icarus |
| `make model` | both Murphi models and their counterexample variants (about 7 minutes, outside CI) |
| `make synth`, `make floorplan`, `make place` | the flow up to a stage, in `build/flow` |
| `make place-report` | placement figures, worst paths and a global route for congestion |
| `make place-image` | picture of the placed design |
| `make check-floorplan` | holds the placed design and the flow settings to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make scan-shift` | the scan shift simulation on the placed netlist |
| `make cts`, `make grt`, `make route`, `make finish` | the flow through the clock tree, global route, detailed route (14 threads, until clean or after pass 10, `flow/skua_apm/route.mk`) and GDS |
| `make repair` | post-route repair on the detailed route, as the flow variant `repair`: extraction, port buffers, slew, setup and hold repair within a bounded number of buffers and nets (`flow/skua_apm/repair.mk`), legalization of new cells only, detailed routing of the changed nets alone, then fill, final report and GDS |
| `make route-image` | picture of the final database with its wires |
| `make handoff-files` | copies the netlists, database and GDS that `signoff/skua_apm.toml` names into `build/skua_apm` |
| `make eco-rtl`, `make eco-bench` | the ECO revision's RTL and testbench: the patches in `eco/` applied to a copy in `build/eco`, and its bench |
| `make eco` | the ECO revision's layout on the base revision's routed database, into `build/skua_apm_eco` |
| `make handoff` | the hand-off views of both revisions (LEF abstract, Liberty and SPEF at SS, TT and FF, SDC of each mode) beside their netlist, database and GDS, then the south-edge pin order |
| `make pin-order` | `doc/south_pins.csv` from the final database |
| `make signoff` | both revisions: `make signoff-base` builds to GDS, runs `signoff run signoff/skua_apm.toml --record` whole, then the project's own checks (the floorplan and scan check on the final database, the scan shift simulation on the final netlist, the four-state reset check, the clock check at both corners; `FINAL=repair` takes the post-route repair's result); `make signoff-eco` builds the ECO revision (`make eco`) and runs `signoff run signoff/skua_apm_eco.toml --record`, the floorplan check and the clock check at both corners on it |

Each flow target up to global route, and `make repair`, first runs `flow/stale_stages.sh`, which
hashes every stage's inputs and cleans the first stage whose inputs changed in content, with
every stage after it, since the flow itself decides by file dates. The detailed route's own
settings (`route.mk`) and the post-route repair's (`repair.mk`) count only for their stages.
