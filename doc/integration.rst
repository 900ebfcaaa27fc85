==========================
skua-apm integration notes
==========================

skua-apm is one flat hard block with a die of 258.120 x 162.810 um (core
253.800 x 158.490 um, 2.16 um from each die edge) and its pins on the south,
north and west edges. It needs two related clocks, two asynchronous resets and
a power grid above its M9 pins. It is delivered in two revisions with the same
outline, pins and port timing. This document gives what the chip around it
must provide and what each neighbour can rely on. The ports and their cycle
timing are given in the interface document.


Revisions
=========

The base revision is the block as specified. The ECO revision adds the aging
rule of the specification (ECO revision) to the AV and ST bank grant of each
bank and changes nothing else. It is made from the base revision's routed
database and keeps its macros, pins, outline and clock tree, and its sign-off
configuration holds the ports, pins, pin order, outline and clock tree equal
to the base revision's. A chip can therefore take either revision into the
same place with the same wiring and budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Base revision
     - ECO revision
   * - Hand-off folder
     - ``build/skua_apm``
     - ``build/skua_apm_eco``
   * - AV and ST bank grant
     - A receive check always beats the walker
     - After four consecutive lost cycles the walker wins the next one
   * - Receive checks on one bank in every cycle
     - The walker stops on that bank for as long as the load lasts
     - The receive port accepts at least four checks in five cycles, and a
       stated failover ends within 4,628 cycles
   * - ``rx_req_ready``
     - Low during core reset and the sweep, and while the capture and skid
       entries are both full
     - As in the base revision, and the bank read stage also holds for each
       cycle in which the walker takes the bank grant, so ready can fall for
       one cycle
   * - Added logic
     - None
     - A 3-bit loss counter per bank, 12 flops on existing clock leaves and
       scan chains. Run E19 added 102 cells and moved 4, against at most 200
       added or moved, and resized 315 in place

The port signals, the order of responses and every budget below are the same
in both revisions. The loss counters clear on core reset, and a cfg reset alone
does not reach them. A receive neighbour that already honours
``rx_req_ready`` needs no change for the ECO revision. The timing views of
the two revisions differ, and each must be used with its own netlist.


Hand-off views
==============

``make handoff`` writes the views of both revisions, each into its revision's
folder. The ECO revision's folder is first written by ``make eco``. The ECO
revision's views come from run E19, whose sign-off misses setup inside the
block by 33.1 ps at SS on 13 memory write-data paths, so they are the best
routed database of that revision and not a signed-off one. Its port paths
meet their budgets.

.. list-table::
   :header-rows: 1
   :widths: 20 34 46

   * - View
     - File
     - Written by
   * - Verilog netlist
     - ``final.v``
     - The flow's final stage, without fill, tap and other physical-only cells
   * - Routed database
     - ``final.odb``
     - The flow's final stage
   * - GDS
     - ``final.gds``
     - The flow's final stage
   * - LEF abstract
     - ``skua_apm.lef``
     - ``write_abstract_lef``, from the routed database
   * - Liberty
     - ``skua_apm_SS.lib``, ``skua_apm_TT.lib``, ``skua_apm_FF.lib``
     - ``write_timing_model`` on the routed database and its SPEF, functional
       mode, one OpenROAD session per corner
   * - SPEF
     - ``skua_apm_SS.spef``, ``skua_apm_TT.spef``, ``skua_apm_FF.spef``
     - OpenRCX with the kit's extraction rules
   * - SDC
     - ``skua_apm_func.sdc``, ``skua_apm_shift.sdc``
     - ``write_sdc`` from each mode's constraints, read on the routed database
   * - Scan chains
     - ``scan_chains.txt``
     - Scan insertion
   * - South pin order
     - ``doc/south_pins.csv``, one file for both revisions
     - ``flow/pin_order.tcl`` (``make pin-order``), from the base revision's
       routed database

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The memory macros have a typical view only, which every corner
uses under a 10% derate, so the timing through a macro is an estimate at every
corner. The kit has one set of extraction rules, so the three SPEF files hold
the same parasitics. They are extracted as the flow's final report extracts
them, with the kit's via resistances, and agree with its SPEF.

The Liberty models are written from the functional constraints with their
``set_driving_cell`` removed, because ``write_timing_model`` counts the
clock port's driving cell into every arc. On run R5 the driving cell moved
the core_clk arcs of the SS model by 36 to 45 ps. Each corner is written in
a session of its own, because with several corners loaded the fast model got
the slow clock-to-output. The reset pins carry no hold arc, and the ignored
``s_axi_awprot``, ``s_axi_arprot`` and ``s_axi_wstrb`` inputs carry no arc
at all. ``write_timing_model`` lists VDD and VSS as input pins with no arc
and no capacitance. They are connected through the LEF's power pins.

The models are abstracts for planning the parent's setup, and they are not
the reference for the boundary. On run R5's routed database (the previous
outline; the comparison has not been made again on the views of later runs)
a parent timed against them was compared with flat timing
of the netlist and SPEF, both without driving cells and with 0 ps external
delays on every functional port. The table gives the model's slack less the
flat slack, so a positive figure is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Check, model against flat
     - SS
     - FF
   * - Setup at the inputs
     - 22 to 43 ps
     - 13 to 25 ps
   * - Hold at the inputs
     - 23 to 36 ps
     - 14 to 21 ps
   * - Setup at the outputs
     - -1 to 23 ps
     - 3 to 16 ps
   * - Hold at the outputs
     - 62 to 340 ps
     - 35 to 213 ps

The model's input checks leave out the 5% on-chip variation derates of the
constraints, and the model keeps one clock-to-output for each output, the
latest, which it also gives as the earliest. ``scan_en`` and ``test_mode``
reach registers of both clocks, and a model keeps the checks of one of the
two clocks only, which is not the same clock from one run to the next.

The SDC files are the block's own constraints for timing it alone with its
netlist and SPEF. Each port budget is written with the reference register
that the constraints choose at the routed clock tree, the one nearest the mean
clock arrival at all three corners.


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
       cfg_clk aligned to a rising edge of core_clk at the pins. The AXI4-Lite
       slave is timed against it.

The block times cfg_clk as a clock generated from the core_clk pin with no
offset between the two pins, and times every transfer between the domains as
a one-cycle path. The divider and the two clock routes to the pins must
therefore keep the rising edges aligned, and the chip's flat timing must
include any offset between the two pins. Inside the block the two trees are
balanced against each other. A parent that times the block by its Liberty
model must define cfg_clk at the block's cfg_clk pin in the same way, since
the model has two clock pins and no path between them.

In scan shift both clock ports run at 100 MHz from one tester source. The
shift constraints time cfg_clk as core_clk undivided, with their rising edges
aligned at the pins as in functional operation.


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
   :widths: 12 50 10 10 18

   * - Edge
     - Ports, in order
     - Pins
     - Layer
     - Pitch
   * - South
     - tx0, tx1, tx2, tx3, from west to east
     - 604
     - M5
     - about 0.42 um
   * - North
     - ``rx_req_*``, then ``rx_rsp_*``, from west to east, in the east
       117 um of the edge
     - 174
     - M5
     - 0.672 um
   * - West
     - ``core_rst_n``, ``cfg_rst_n``, ``port_up``, ``evt_irq``, ``s_axi_*``,
       ``scan_in``, ``scan_out``, from north to south, with ``core_clk``,
       ``cfg_clk``, ``scan_en`` and ``test_mode`` in the middle of the edge
     - 155
     - M4
     - about 1.02 um
   * - East
     - none
     - 0
     -
     -

Each pin lies on the routing track nearest its even share of its edge
segment. On the north edge the pins follow the module header order and end at
the east end of the core, over the GID macro. On the west edge they follow the
module header order, except that the two clocks, ``scan_en`` and
``test_mode`` sit together in the middle of the edge, inside the
``s_axi_araddr`` bus. The bits of a bus run from bit 0 at the west or north
end. The pin positions of each revision's LEF are the reference, and the two
revisions' pins are the same.

South edge
----------

Each transmit port takes a quarter of the core width, 63.45 um, with tx0 in
the west quarter. Within a segment the pins run from west to east in the
order below, each bus from bit 0, 151 pins at a mean pitch of 0.420 um on the
0.048 um M5 track grid. Every south pin is on M5 and timed against core_clk
with a budget of 765 ps outside the block and a minimum external delay of
0 ps. Positions are measured from the die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Port
     - Segment
     - Pins in order, west to east
   * - tx0
     - 2.16 to 65.61 um
     - ``txN_req_valid`` (input), ``txN_req_ready`` (output),
       ``txN_req_qpn[0:9]`` (input), ``txN_rsp_valid`` (output),
       ``txN_rsp_qpn[0:9]`` (output), ``txN_rsp_template[0:127]`` (output)
   * - tx1
     - 65.61 to 129.06 um
     - as tx0
   * - tx2
     - 129.06 to 192.51 um
     - as tx0
   * - tx3
     - 192.51 to 255.96 um
     - as tx0

The inputs of a port are the first 12 pins of its segment, apart from
``txN_req_ready``, and its 128 template bits take the east 54 um of it.
``doc/south_pins.csv`` lists every south pin with its direction, layer,
position, order, clock and budget, as read from the base revision's routed
database and the functional constraints (``make pin-order``; the committed
file was written from run R13's final database, flow of commit ``e2f0608``,
and written again unchanged from R15's, R17r's, R19's and R22's; its 604 pins
stand 0.384 to 0.432 um apart, 151 in each port's segment). The file and the LEF are the
reference for the south neighbour's pin placement.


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

Hold at the boundary
--------------------

The block closes hold on its own input registers with a minimum external
delay of 0 ps from the mean clock arrival and 8 ps of hold uncertainty. A
neighbour register clocked at that mean arrival may therefore change its
output at once, and the hold margin of the block's inputs is inside the
block. The hold margin of the neighbours' inputs is the earliest change of a
block output after the mean clock arrival at the FF corner. In the base
revision's sign-off (run R22) hold is met on every path at every corner,
the worst by 3.25 ps at FF (a lane's offer register into the AV2 memory's
write data), 9.1 ps at TT and 12.4 ps at SS (both from ``rx_req_sgid[60]``),
so each input path keeps at least that margin, and the outputs' hold slack
against their budgets is 26.7 ps at FF, 41.5 ps at TT and 68.1 ps at SS
(``u_tx3.rsp_template[116]`` to ``tx3_rsp_template[116]``). The ECO
revision's sign-off (run E19, on R22's database) met hold on every path at
every corner, the worst by 3.16 ps at FF (a scan link in the event queue). Hold across the
boundary is judged in flat timing with each revision's netlist and SPEF,
because the Liberty models overstate the earliest clock-to-output (Hand-off
views).


Scan
====

The block has 16 scan chains with full scan. Chain k runs from ``scan_in[k]``
to ``scan_out[k]``. Chains 0 to 14 are clocked by core_clk and chain 15 by
cfg_clk. In shift, ``test_mode`` and ``scan_en`` are high, both clocks run at
100 MHz and both reset pins are held high. In capture ``scan_en`` is low and
``test_mode`` stays high, which keeps every clock gate open. In functional
operation ``test_mode`` and ``scan_en`` are low. The four reset synchronizer
flops are not in any chain. The chain lengths and order of each revision are
in its ``scan_chains.txt``. The ECO revision's 12 loss counter flops join the
existing core_clk chains, so its chains are longer than the base revision's.


Power
=====

VDD and VSS leave the block as pins on M9. M8 and M9 inside the block carry
power only, and every signal is routed on M1 to M7. M7 also carries power
straps at 21.6 um pitch under every other pair of M9 straps, which stand at
10.8 um pitch. The chip must not route signals
across the block on M8 or M9. The static IR drop limit of 3% of the
supply per rail (18.9 mV at 0.63 V) is divided between the levels. The block
keeps 12.6 mV for its own grid, from its M9 pins inward, and the grid that
feeds its M9 pins must drop no more than 6.3 mV per rail.

The block's drop analysis assumes flip-chip bumps over the whole die, which
the chip's bump map must provide. The bumps of each rail stand 50 um apart in
both directions, VDD from 12.5 um and VSS from 37.5 um east and north of the
die's south-west corner, so the two rails are offset by half the pitch. Each
bump sits on the M9 strap of its own net nearest its nominal site, moved
across the strap only. Its pad is 16 um square and touches the strap along
its whole length, so the analysis feeds the strap at points 2 um apart under
the pad. On this die the rule gives 20 VDD bumps and 15 VSS bumps.
``flow/power_sources.py`` writes the feed points from the database's grid
into the ``[power]`` sources of the sign-off configuration, and the ECO
revision keeps the base revision's die and grid, so it uses the same points.

The base revision's sign-off (run R22) measured 91.4 mW over the failover
window of the workload, and a static drop of 1.633% on VDD (11.4 mV in
sign-off's figure) and 1.459% on VSS (10.2 mV), both within the block's 2%.
With the feeding grid's 1% the drop at the cells stays within the 3%. The
ECO revision keeps the base revision's die and grid; its sign-off (run E19)
measured 91.5 mW, 1.633% on VDD and 1.458% on VSS. The macro
powers come from the abstract SRAM model, so these figures are estimates.


What the neighbours must guarantee
==================================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Neighbour
     - Guarantee
   * - Transmit send pipeline, south
     - Consumes each template in the cycle it arrives. ``txN_rsp_valid`` has
       no back pressure. A request that is not accepted may be changed or
       withdrawn. Places its pins to ``doc/south_pins.csv``.
   * - Receive path, north
     - Consumes each verdict in the cycle it arrives. ``rx_rsp_valid`` has no
       back pressure. Drives ``rx_req_sgid`` whenever ``rx_req_grh`` is high.
       Holds a request while ``rx_req_ready`` is low, in either revision.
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
   * - Clock and reset source
     - Delivers cfg_clk as core_clk divided by two with rising edges aligned
       at the pins, and runs both clocks while either reset is low.
   * - Chip power grid and bumps
     - Feeds VDD and VSS at the bump sites above, with at most 6.3 mV of drop
       per rail up to the block's M9 pins.
   * - Tester
     - Holds both reset pins high during shift and keeps ``test_mode`` high
       through shift and capture.
