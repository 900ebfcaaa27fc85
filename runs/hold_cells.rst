Hold cells
==========

The platform keeps every xp67 cell out of the netlist, and with them the
kit's HB hold buffers, so hold repair chained BUFx2 cells. At the fast
corner, where hold is judged, HB4xp67 gives about 2.5 times the delay of
BUFx2 (about 37 ps against 15 ps at a light load) for 1.4 times its area
(0.102 against 0.073 um2), and the repair picks its buffer by delay over
area.

``flow/skua_apm/hold_cells.tcl`` allows the HB cells for the hold pass alone
and takes them away again afterwards, so that no other repair buffers with
them. The clock tree stage now repairs setup first and then hold with them,
and so does the hold pass at global route.

Run C3 is the clock tree stage of placement P9 with this change, against C2,
the same stage without it. Both are timed with placement parasitics::

    figure                              C2        C3
    endpoints with hold violations      3,714     3,714
    hold buffers inserted               6,153     2,642
    setup and hold repair (s)           324       283
    cells after the stage               52,888    48,561
    setup WNS after repair (ps)         -1.3      -14.0
    setup TNS after repair (ps)         -1.3      -36.3
    hold WNS after repair (ps)          +1.4      +5.2

Most of the worst hold endpoints are the write-data pins of the memories,
as the review expected (DR-15). Setup ends 14 ps worse, since the HB cells
are slow at the slow corner; the setup pass at global route repairs it.
