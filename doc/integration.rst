==========================
skua-apm integration notes
==========================

skua-apm is one flat hard block with a die of 265.842 x 167.940 um (core
261.522 x 163.620 um) and its pins on the south, north and west edges. It
needs two related clocks, two asynchronous resets and a power grid above its
M9 pins. This document gives what the chip around it must provide and what
each neighbour can rely on. The ports and their cycle timing are given in the
interface document.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Requirement
   * - ``core_clk``
     - 1.176 ns
     - 850 MHz. Every port except the AXI4-Lite slave is timed against it.
   * - ``cfg_clk``
     - 2.352 ns
     - core_clk divided by two outside the block, with every rising edge of
       cfg_clk aligned to a rising edge of core_clk. The AXI4-Lite slave is
       timed against it.

The block times cfg_clk as a clock generated from core_clk with no offset
between the two pins, and times every transfer between the domains as a
one-cycle path. The divider and the two clock routes to the pins must
therefore keep the rising edges aligned, and the chip's flat timing must
include any offset between the two pins. Inside the block the two trees are
balanced against each other.

In scan shift both clock ports run at 100 MHz. No chain crosses between the
two clocks, so their phase is free in shift.


Resets
======

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each may be asserted and released at any time, alone or with the other. Each
goes only into a two-flop synchronizer in its own domain, which passes
assertion and release alike, so the clock must run while the reset is low. A
reset must stay low for at least four cycles of its own clock. A shorter
``core_rst_n`` pulse that the synchronizer takes still gives a full core
reset and sweep. The path from each reset pin to its synchronizer is bounded
at 1.176 ns and has no hold check.

After ``core_rst_n`` rises the block sweeps its tables for 256 cycles, and
the transmit, receive and AXI ready signals stay low until the sweep ends. A
reset of either domain alone is allowed, and its effects are given in the
interface document under Resets. In scan shift both reset pins must be held
high.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 12 58 10 20

   * - Edge
     - Ports, in order
     - Pins
     - Layer
   * - South
     - tx0, tx1, tx2, tx3, from west to east
     - 604
     - M5
   * - North
     - ``rx_req_*``, then ``rx_rsp_*``, from west to east, in the east 117 um
       of the edge
     - 174
     - M5
   * - West
     - ``core_rst_n``, ``cfg_rst_n``, ``port_up``, ``evt_irq``, ``s_axi_*``,
       ``scan_in``, ``scan_out``, from north to south, with ``core_clk``,
       ``cfg_clk``, ``scan_en`` and ``test_mode`` in the middle of the edge
     - 155
     - M4
   * - East
     - none
     - 0
     -

Each transmit port takes a segment of a quarter of the core width on the south
edge, 65.38 um, with tx0 in the west quarter. Within a segment the pins run
from west to east in the order ``txN_req_valid``, ``txN_req_ready``,
``txN_req_qpn``, ``txN_rsp_valid``, ``txN_rsp_qpn``, ``txN_rsp_template``, each
bus from bit 0, at a pitch of about 0.43 um. The pin positions of the hand-off
LEF are the reference for the south neighbour. On the north edge the pins
follow the module header order at 0.672 um pitch, ending at the east end of
the core over the GID macro. On the west edge they follow the module header
order at about 0.99 um pitch, except that the two clocks, ``scan_en`` and
``test_mode`` sit together in the middle of the edge, inside the
``s_axi_araddr`` bus. The bits of a bus run from bit 0 at the west or north
end.


Port timing
===========

Each budget below is the delay allowed outside the block, counted from the
mean arrival of the clock at the block's registers. The minimum external delay
is 0 ps on every port. Every input is timed as driven by a
BUFx2_ASAP7_75t_L, and every output into a load of 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Mode
     - Clock
     - Input and output delay
     - Left inside the block
   * - ``tx*``
     - func
     - core_clk
     - 765 ps
     - 411 ps
   * - ``rx_*``
     - func
     - core_clk
     - 530 ps
     - 646 ps
   * - ``port_up``, ``evt_irq``
     - func
     - core_clk
     - 470 ps
     - 706 ps
   * - ``s_axi_*``
     - func
     - cfg_clk
     - 1,175 ps
     - 1,177 ps
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - func
     - core_clk
     - 588 ps
     - 588 ps
   * - every port
     - shift
     - 100 MHz
     - 5 ns
     - 5 ns

A neighbour whose output drives more than a BUFx2_ASAP7_75t_L would, or
whose input and wire load a block output with more than 10 fF, must buffer
at its own side. Every output of the block comes from a register, so no path
runs from an input pin to an output pin.


Scan
====

The block has 16 scan chains with full scan. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``. Chains 0 to 14 are clocked by core_clk and chain 15 by
cfg_clk. In shift, ``test_mode`` and ``scan_en`` are high, both clocks run at
100 MHz and both reset pins are held high. In capture ``scan_en`` is low and
``test_mode`` stays high, which keeps every clock gate open. In functional
operation ``test_mode`` and ``scan_en`` are low. The four reset synchronizer
flops are not in any chain. The chain lengths and order are given by the
scan insertion report of each build.


Power
=====

VDD and VSS leave the block as pins on M9. M8 and M9 inside the block carry
power only, and every signal is routed on M1 to M7. M7 also carries power
straps at 21.6 um pitch under the M9 straps. The chip must not route signals
across the block on M8 or M9. The static IR drop limit of 3% of the
supply per rail (18.9 mV at 0.63 V) is divided between the levels. The block
keeps 12.6 mV for its own grid, from its M9 pins inward, and the grid that
feeds its M9 pins must drop no more than 6.3 mV per rail. The block draws
about 62 mW at first estimate, 42 mW of it in macros. The macro powers come
from the abstract SRAM model, so these figures are estimates.


What the neighbours must guarantee
==================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Guarantee
   * - Transmit send pipeline, south
     - Consumes each template in the cycle it arrives. ``txN_rsp_valid`` has
       no back pressure.
   * - Receive path, north
     - Consumes each verdict in the cycle it arrives. ``rx_rsp_valid`` has no
       back pressure. Drives ``rx_req_sgid`` whenever ``rx_req_grh`` is high.
   * - Port logic, west
     - Drives ``port_up`` from a core_clk register, synchronous to core_clk.
       A falling edge starts a migrate walk.
   * - AXI4-Lite master, west
     - Asserts ``s_axi_wvalid`` without waiting for ``s_axi_awready``, as
       AXI requires, because the block accepts a write's address and data in
       the same cycle. Accepts ready low for 256 cycles and more after a
       core reset, while the sweep runs. Accepts SLVERR for a transfer that a
       core reset interrupts, and for one accepted in the first cfg_clk cycle
       of a core reset, as the interface document gives under Resets. After
       a cfg reset it does not assume that a transfer whose response was
       lost had no effect.
   * - Tester
     - Holds both reset pins high during shift and keeps ``test_mode`` high
       through shift and capture.
