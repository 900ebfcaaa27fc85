Power grid
==========

G1: where the VDD drop lies
---------------------------

Sign-off measured 2.34% (14.7 mV) of static drop on VDD and 1.98% (12.5 mV)
on VSS in R15, R18r and R19, so VDD was 2.1 mV over the block's share of
12.6 mV. The sign-off figure needs the final database, so G1 compares grids
on one placed database by ``flow/ir_estimate.tcl``: the placement of commit
``e5b9cf2``'s RTL (``make place``, 42,025 cells), timed at SS with
placement parasitics, an input activity of 0.2 (60.6 mW, against sign-off's
91.0 mW from the workload) and sign-off's layer resistances (0.401 ohm a
square on M8 and M9), fed at the bump points of the sign-off configuration.
Each grid was rebuilt by pdngen on the same placement, and the estimate reads
higher than sign-off for the grid that both measured (18.7 mV against
14.7 mV), so only its differences count.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD worst (mV)
     - VDD worst at a macro pin (mV)
     - VSS worst (mV)
   * - R19's grid (M8 and M9 at 21.6 um)
     - 18.7
     - 17.7 (``u_xbar.u_st2``)
     - 13.5
   * - M5 straps over the macros at 1.35 um in place of 2.7
     - 18.6
     - 17.6
     - 13.3
   * - M8 and M9 at 10.8 um, feed points written again for those straps
     - 10.9
     - 9.3
     - 10.1

The worst VDD cell is at (141.0, 130.4) um, and the worst VSS cell at (129.4,
119.9) um, both in the north half and about 25 um from the nearest bump of
their rail, and the macros' worst pins read only 1 mV better. The drop
therefore lies in M8 and M9 between the bumps, not in the macro band, and the
M5 straps over the macros change it by 0.1 mV. With M8 and M9 at half the
pitch, which costs no signal track since both carry power only, the estimate
falls by 42% on VDD and 25% on VSS. ``flow/skua_apm/pdn.tcl`` takes that grid,
and ``flow/power_sources.py`` wrote the feed points of both sign-off
configurations again from R22's floorplan, since each bump moves onto the
nearest strap of its rail. The 2% share is checked by
``flow/check_ir_share.py`` on the sign-off figures. Sign-off later
measured the new grid in R22: VDD 1.633% (11.4 mV in sign-off's figure)
and VSS 1.459% (10.2 mV), within the block's 2% (``route_passes.rst``,
R22).

On the flow's own databases, whose grids the floorplan stage built, the
estimate read 17.7 mV on VDD and 12.3 mV on VSS with the old grid (the
placement above) and 10.4 mV and 9.3 mV with the new one (R22's placement,
the same RTL and cell count), 1 mV or so below the grids that pdngen rebuilt
in another session.
