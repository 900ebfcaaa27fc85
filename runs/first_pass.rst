First routed pass
=================

Run R1 takes clock tree C2 through global route and into detailed route.

Global route
------------

With the platform's 25% reserve on every layer, global route of C2 still
overflowed by 1,384 after five congestion iterations. The overflowing gcells
lay over the middle macros, AV1, TPL1 and AV2, and were horizontal. The
macros block M1 to M4, so the crossbar's east-west nets cross the macro band
on M6 alone, and M6 also carries a supply strap pair every 5.4 um. M6 and
M7 have no pins over the macros, so they now keep 95% of their tracks
(``flow/skua_apm/global_route.tcl``). Overflow then fell to 86 after five
iterations and 11 after ten, and the route ended clean::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M6              939884        339950           36.17%             0 /  0 /  0
    Total          5556523       1520972           27.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1003132 um

The flow's own repair at this stage ran its hold pass for over 40 minutes on
2,006 endpoints without ending, so the stage's hook repairs setup in full and
then makes one hold pass. With global-route parasitics, setup went from
-247 ps (at a TPL0 write-data pin) to -4.4 ps. The hold pass inserted 54
buffers, setup then stood at -23.9 ps (TNS -806.6 ps), and hold at
-103.9 ps. The hold pass stayed on one endpoint throughout::

    1420 | 3 | 41 | 0 | +1.1% | -103.971 | -14818.747 | u_walker.gen_lane[1].u_lane.offer_tpl[67]$_SDFF_PN0_/SI

Hold at this stage comes from clock skew, since the trees of C2 still spread
their registers over about 150 ps (``clock_tree.rst``).

.. image:: congestion_global_route.png

The picture marks the overflowing gcells of the first global route, after
five iterations with the platform's reserve, on the clock tree database.

Detailed route
--------------

Detailed routing started from this global route with the flow's settings
on 8 threads. Its first pass took 59.5 minutes, peaked at 25.3 GB and ended
with 31,277 violations, most of them on M2::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   1699      0    508      0    280      0     48      0     23      0      2
    Metal Spacing      253      0    772      0   1799      0    580      0    283      0    126      0     22
    Short                0      1   2777    151    961     15    620     57    320     34    361      5     36
    eolKeepOut           0      0   8832      0   1668      0   1375      0    261      0    102      0      6

The second pass reached 10% in eight minutes and was stopped there, so R1
has no routed database, no GDS and no sign-off figures.

Cell padding trial (R2)
-----------------------

Global route had left M2 at 29% of its capacity after the reserve, so the
M2 violations did not come from a shortage of M2 tracks, and raising the
reserve was not tried. The other likely cause was pin access between
neighbouring cells, whose M2 stubs meet at the row. R2 took R1's clock tree
database, padded every cell by one site on each side in detailed placement,
and routed it again, globally and then for two detailed passes on 10
threads, with no repair at global route. The violation count of the first
pass followed R1's at every step the router prints::

    progress of pass 0     30%      60%      end
    R1, no padding        8,089   14,975   31,277
    R2, padded            7,971   15,019   31,766

so padding was dropped. The first pass took 44 minutes on 10 threads.
The second pass of R2 is in ``first_signoff.rst``.

Not run: detailed routing to the end, fill, GDS, extraction, and the whole
sign-off run with the project's own checks on the final netlist.
