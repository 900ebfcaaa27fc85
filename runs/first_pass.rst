First routed pass
=================

Run R1 takes clock tree C2 through global route, detailed route, fill and
GDS, and the sign-off command then judges its files whole.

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
