Clock trees
===========

The first tree (run C1, on placement P8) was built by the flow's tree
builder with BUFx12 buffers and clock wires estimated on M5. The memory clock
pins were taken off the net before the tree and hung on the leaf net of the
nearest ungated core_clk register after it, and a chain of 11 buffers at the
cfg_clk root brought its mean arrival to 417 ps against 420 ps for core_clk.
Hold repair then inserted 9,328 buffers::

    [INFO RSZ-0046] Found 4304 endpoints with hold violations.
    ...
    [INFO RSZ-0032] Inserted 9328 hold buffers.

The project's clock check (``flow/check_clocks.tcl``, placement parasitics)
showed the cause. core_clk reached its registers between 386 and 634 ps at
the slow corner, a spread of 247 ps, and its port registers lay up to 172 ps
from the mean. The tree builder hangs the 65 clock gates on a shallow tree of
their own, clustered in groups up to 168 um across::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 63 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and
                     with maximum cluster diameter of 168.0 um.

so the registers behind a gate came late. The builder's ``-balance_levels``
is obsolete in this version (CTS-0132) and changed nothing.

Run C2 (on placement P9) adds ``flow/skua_apm/clock_gates.tcl`` after the
tree. Each gate whose registers arrive late moves its clock pin up the tree,
towards the root, until it is early enough, and a chain of buffers then
brings its registers to the mean of the free registers. Eight of the 65
gates moved, 29 buffers were added, and every gate's registers came within
24 ps of the free registers' mean.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, placement parasitics
     - C1
     - C2
   * - core_clk registers, min / mean / max (ps)
     - 386 / 461 / 634
     - 425 / 469 / 583
   * - core_clk port registers, spread (ps)
     - 231
     - 127
   * - core_clk port register farthest from the mean (ps)
     - 172
     - 96
   * - cfg_clk mean against core_clk mean (ps)
     - 41
     - 30
   * - Hold buffers
     - 9,328
     - 6,153
   * - Setup WNS after repair (ps)
     - -70.7
     - -1.3
   * - Hold WNS after repair (ps)
     - +2.9
     - +1.4
   * - Cells after the tree
     -
     - 52,888

At the fast corner C2's port registers spread by 107 ps, the farthest 80 ps
from the mean, and the two trees' means differ by 45 ps, since the cfg_clk
root chain was sized at the slow corner. The remaining late registers sit on
leaves at the ends of long branches of the register tree, such as the north
west corner, where one leaf stage alone takes about 175 ps. Both misses are
listed in ``signoff/pending``.
