Hold cells
==========

The platform keeps every xp67 cell out of the netlist, and with them the
kit's HB hold buffers, so hold repair chained BUFx2 cells. At the fast
corner, where hold is judged, HB4xp67 gives about 2.5 times the delay of
BUFx2 (about 37 ps against 15 ps at a light load) for 1.4 times its area
(0.102 against 0.073 um2), and the repair picks its buffer by delay over
area.

Commit ``a5d7680`` allowed the HB cells for the hold pass alone and took
them away again afterwards, so that no other repair buffered with them. The
clock tree stage repaired setup first and then hold with them, and so did
the hold pass at global route.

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
are slow at the slow corner.

Run R4 took C3 through global route, with the HB cells in the hold pass
there too, against R1 (the same stage on C2, with BUFx2)::

    figure, global-route parasitics     R1         R4
    setup WNS after the setup pass      -4.4       -53.1
    hold buffers in the hold pass       54         212
    setup WNS after the hold pass       -23.9      -115.5
    setup TNS after the hold pass       -806.6     -9,066
    hold WNS after the hold pass        -103.9     -79.8

The setup pass of R4 could not bring back what the HB cells had taken at
the clock tree (its worst endpoint is a clock gate's enable), and the hold
pass then took another 60 ps. The repair weighs a hold buffer's delay
against the setup slack as if it were the same at both corners, and an HB
cell is far slower at the slow corner than at the fast one. With hold 24 ps
better and setup five times worse, the change was taken out of the flow
again; its commit is ``a5d7680``. A hold pass that keeps a setup margin,
or allows only the smaller HB cells, is still to be tried.
