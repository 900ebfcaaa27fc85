North band and ST macros
========================

The global route of placement P6 overflowed by 1,221 after five congestion
iterations, at the feet of the ST macros. Each ST stood on the mouth of its
bank channel, centred on it, and left two gaps of 3.6 um beside it for the
channel's wiring to the north band and for the ST's own pins.

Run P8 moved each ST onto its AV macro, flush with the AV's east edge and
mirrored, so that its pins faced the open channel mouth. Overflow rose to
4,343 (M4 2,681, M6 1,108, M2 540). The report's gcells lie in two columns
over ST1 over AV1 and ST2 over AV2, on horizontal layers::

    violation type: Horizontal congestion
        srcs: ... net:u_xbar.u_av3.read_data\[115\] ...
        comment: capacity:2 usage:4 overflow:2
        bbox = (137.9400, 137.9400) - (138.5100, 138.5100) on Layer -

With ST on AV, the macros filled those columns from the macro band to the top
of the core. The macros block M1 to M4, so the crossbar's east-west nets had
only M6 there, where they had had every layer of the north band before.

Run P9 keeps ST on its channel and lifts it 10 um clear of the macro band.
The north band grows from 44 to 54 um, and the core from 154.17 to 163.62 um,
which makes it 1.6:1 at 47.0% starting utilization (the 50% of the
requirements would allow only 1.70:1 with this macro row). The channel now
opens into a corridor under each ST.

.. list-table::
   :header-rows: 1

   * - Figure
     - P6
     - P8
     - P9
   * - Core (um)
     - 261.52 x 154.17
     - 261.52 x 154.17
     - 261.52 x 163.62
   * - ST position
     - on the channel mouth
     - on AV, mirrored
     - over the channel, 10 um up
   * - Cells
     - 42,322
     - 42,293
     - 42,428
   * - WNS, ideal clocks (ps)
     - +7.6
     - +9.8
     - +4.6
   * - Overflow, 5 iterations
     - 1,221
     - 4,343
     - 237

P8 and P9 include the scan chains, stitched after global placement, so their
netlists carry 6,939 more shift connections than P6.
