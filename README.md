# skua-apm

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It holds the address vectors, migration state and prebuilt
transmit header templates of 1,024 queue pairs in 13 single-port SRAM macros,
answers a header lookup for each of four transmit ports, checks the path of
every received packet, and moves every queue pair bound to a failed port onto
its alternate path. It is one flat ASAP7 block, clocked at 850 MHz.

![routed layout of run R5](runs/routed_r5.png)

## Targets and results

Figures come from run R5 unless the last column names another run
(`runs/README.rst`, `runs/route_passes.rst`). R5 is the flow and sign-off
configuration of commit `840b7cd`, built from an empty build folder on a new
machine: synthesis to GDS with the detailed route run to its end, the whole
`signoff run signoff/skua_apm.toml` and the project's own checks (`make
signoff`). It was run in the working checkout while the commits up to
`37c2e8e` landed; none of them changes an input of a stage that R5 ran.
Timing is sign-off's, with extracted parasitics. The two commits after
`e469179` change the flow: the power grid (`37165eb`) and the clock trees
(`2e1f531`, judged at global route in run R6). No run has yet taken them
through detailed routing and sign-off, so the figures below are those of the
flow before them.

| target | limit | result | run |
|---|---|---|---|
| core_clk 850 MHz setup, slow corner (SS, 0.63 V, 100 C, 5% OCV) | slack >= 0 | -96.5 ps, 234 endpoints, 4.79 ns in all | R5 |
| hold, every corner | slack >= 0 | -122.2 ps at FF (1,417 endpoints), -79.9 ps at SS | R5 |
| cfg_clk 425 MHz, generated from core_clk | slack >= 0 | timed with core_clk in the same slack checks | R5 |
| port budgets (tx 765 ps, rx 530 ps, port/evt 470 ps, s_axi 1,175 ps) | in the SDC from the mean clock arrival | in the SDC; port paths are part of the slack figures above | R5 |
| registers on port paths | within 30 ps of the mean clock arrival | 91.1 ps (slow) and 81.3 ps (fast) from the mean, `flow/check_clocks.tcl`; sign-off: 174 ps against its 58.8 ps | R5 |
| header lookup latency | at most 5 cycles | 4 cycles | R5, bench `latency` |
| 1,024-QP failover, stated load | at most 2,100 cycles | 1,549 cycles | R5, bench `workload` |
| SLVT share of cells | at most 35% | 8.0% of 55,948 cells | R5 |
| outline | about 1.6:1, south edge long | 1.60:1, 261.52 x 163.62 um core | R5 |
| starting utilization | 50% | 47.0% (see Open) | R5 (floorplan of P9) |
| cells and macros | about 50,000 and 13 | 55,948 in the final database (41,276 after synthesis), 13 | R5 |
| signal layers | M1 to M7, M8/M9 power only | M2 to M7; M8 and M9 carry only the power grid | R5 |
| power | from the workload | 87.9 mW over the failover window (74.8 mW of it the memories' stated power) | R5 |
| static IR drop | at most 3% per rail | VDD 2.39%, VSS 1.98% | R5 |
| DRC and LVS | clean | detailed route clean after pass 8; sign-off's DRC (no marker beyond the rules stock blocks break) and LVS pass | R5 |
| coverage | 90% of lines and branches | 99.6% of lines, 99.4% of branches | R5 |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 20 of 20 caught | R5 |

## Status

skua-apm is **not signed off**. Run R5 took the design from an empty build
folder to a GDS whose detailed route is clean, and through the whole
sign-off run and the project's own checks. Routing, DRC, LVS and IR drop now
pass; the run ended in `SIGNOFF FAIL` only because their pending rows, from
R3, still stood. With them taken out, the whole run on the same hand-off
(S2, which wrote `runs/signoff.csv`) ends in `SIGNOFF OPEN`: 25 checks pass,
and three are open, each in `signoff/pending` with its figure: slack, clocks
and electrical. All three come mainly from the clock trees, and trials C4 to
C7 with the global-route stage R6 cut the skew that causes them (below).
This is a flat block, so flat timing across a hierarchy does not apply.

Closed:
- RTL of every unit at full size, with four lanes (`LANES` 4, set at trial
  synthesis, `runs/trial_synthesis.rst`).
- The self-checking testbench: eleven runs pass on the RTL, on the
  synthesized netlist and on R5's final netlist (sign-off's bench and
  gatesim checks).
- Coverage from the testbench: 99.6% of lines and 99.4% of branches, with no
  exclusion. The four points left are the default arms of two case
  statements that no legal sequence reaches. Coverage is part of CI.
- Mutants: every drawn mutant is caught.
- Sign-off's equiv and rtl checks pass on R5's final netlist, with scan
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
  the placed netlist in CI and on R5's final netlist (1,912 cycles, no
  mismatch).
- Detailed routing: the route is clean after pass 8 of 11 allowed
  (31,277, 7,512, 6,676, 393, 40, 20, 18, 18, 0 violations after passes 0
  to 8; 2 hours 48 minutes on 12 threads), and sign-off's routing, DRC and
  LVS checks pass (`runs/route_passes.rst`).
- Static IR drop: VDD 2.39% and VSS 1.98%, with the block fed by flip-chip
  bumps over the whole die, 50 um apart for each rail, each a 16 um pad on
  its M9 strap (`flow/power_sources.py`). R3's 6.45% came from one point a
  bump over the core only, which left the east 57 um without a VDD bump.
- Floorplan, macros, power grid connection, placement, corners, parasitics,
  power and the constraints' checks (sdc, constrained, exceptions) pass in
  R5. Global route ends with no overflow.
- RTL freeze: the RTL of commit `64d18d2` is frozen. The runs so far called
  for no RTL change (their misses are in the clock trees), and the
  gate-level runs pass. A later RTL change needs a reason from a report, a
  review or a failing test, named in its commit.

Open (each is listed in `signoff/pending` with its figure):
- Clock skew. Sign-off times every register with a path to a port, 6,857
  of them, and 556 lie more than 58.8 ps from the mean at SS (up to 174 ps,
  a gated register-file word); clock slew reaches 183 ps at TT on gated
  register-file leaves against 60 ps. The project's own bound (30 ps on the
  1,023 registers next to the ports) is missed by 91.1 ps. The causes,
  found on R5's tree (`runs/clock_gate_clones.rst`): memories hung on
  register leaves, leaves fed over more than 100 um of wire from branch
  buffers across the macro row, and 65 clock gates each with a deep tree of its
  own over much of the core, whose long nets came out up to 114 ps later
  with global-route parasitics than with the estimate they were balanced
  with. The clock tree stage now sizes the gates up and splits them into
  clones of at most 24 nearby registers, gives each memory its own buffer
  beside its leaf buffer, and buffers long leaf feeds; the global-route
  stage balances cfg_clk against core_clk again with the routes'
  parasitics. On R5's placement that took the register spread at global
  route from 216 to 141 ps (slow) and 191 to 116 ps (fast), the port
  registers' largest distance from the mean from 90 to 48 ps, the two trees
  from 46 to 16 ps apart, and hold at global route from -103.9 to -7.1 ps
  (run R6). These changes are judged at global route only; no run has yet
  taken them through detailed routing and sign-off.
- Timing: setup -96.5 ps and hold -122.2 ps with extracted parasitics, most
  of the hold misses on scan inputs between gated and free registers.
  `make eco` (post-route repair: port buffers, slew, setup and hold with
  extracted parasitics, legalization of new cells only, detailed routing of
  the changed nets) ran on R5 as far as its detailed route: setup came to
  +7.4 ps and hold to -71.4 ps in the flow's timing, with 5,316 nets to
  route again; its detailed route revisits every region in its first pass,
  which took 8 minutes for 10% of the block, and it was stopped
  (`runs/route_passes.rst`). The flow's sign-off target uses the route
  without the repair (`FINAL=base`).
- Slew: 500 pins over 320 ps at SS, and 5 scan ports meet a flop with no
  port buffer, since the chains are stitched after the port buffers are
  placed; `make eco` buffers them.
- Starting utilization is 47.0% against 50%. At 50% the macro row allows
  only a 1.70:1 core, whose north band was too short for the ST macros to
  stand clear of their channels (`runs/floorplan_north_band.rst`).
- Review finding R3-3 (a port that falls again just before a migrate walk
  ends keeps the walk going past the bound) is open
  (`doc/design_review.rst`).
- The ECO revision and the hand-off views (LEF, Liberty, SPEF) do not exist
  yet.
- The power grid's M7 and M9 straps are now centred over the core (9.6 um
  from the west and east edges instead of 4.6 and 14.5); the feed points in
  `signoff/skua_apm.toml` follow that grid. R5 ran with the earlier grid and
  feed points; no run has routed the new grid yet. CI's placement with it
  (P10) came out at -59.3 ps and -139.6 ps TNS with ideal clocks, on four
  paths of one walker lane register, against +4.6 ps for R5's placement:
  the placer's result moved with the grid, and the clock tree stage's
  repair has not yet been run on it.

CI (`.ci/run`) runs the lock, design, bench, coverage and mutant checks,
the four-state reset check, the flow through detailed placement,
`signoff run --early` on the placed database, the floorplan and scan check,
and the scan shift simulation on the placed netlist. It passed all six
steps in a clean clone of a working commit whose files, other than the
records and this README, equal those of `2e1f531`, the last commit that
changes the flow (about an hour, at low priority beside other runs).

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
| `make cts`, `make grt`, `make route`, `make finish` | the flow through the clock tree, global route, detailed route (12 threads, until clean or after pass 10, `flow/skua_apm/route.mk`) and GDS |
| `make eco` | post-route repair on the detailed route, as the flow variant `eco`: extraction, port buffers, slew, setup and hold repair, legalization of new cells only, detailed routing of the changed nets, then fill, final report and GDS |
| `make route-image` | picture of the final database with its wires |
| `make handoff` | copies the netlists, database and GDS that `signoff/skua_apm.toml` names into `build/skua_apm` |
| `make signoff` | builds to GDS, runs `signoff run signoff/skua_apm.toml` whole, then the project's own checks: the floorplan and scan check on the final database, the scan shift simulation on the final netlist, the four-state reset check, and the clock check at both corners; `FINAL=eco` takes the post-route repair's result |

Each flow target up to global route, and `make eco`, first runs `flow/stale_stages.sh`, which
hashes every stage's inputs and cleans the first stage whose inputs changed in content, with
every stage after it, since the flow itself decides by file dates. The detailed route's own
settings (`route.mk`) and the post-route repair's (`eco.mk`) count only for their stages.
