=======================
skua-apm specification
=======================

skua-apm is the automatic path migration engine of a four-port InfiniBand host
channel adapter. It caches 1,024 queue pairs (QPs), each with a primary and an
alternate address vector, a migration state and a prebuilt transmit header
template. It answers header lookups for four transmit ports and checks the
path of every received packet. When a port goes down, it moves every QP bound
to that port onto its alternate path. Path migration follows the InfiniBand
Architecture Specification, Volume 1, section 17.2.8.

The block is one flat ASAP7 block of about 50,000 cells and 13 single-port
SRAM macros. It runs at 850 MHz on core_clk, with its AXI4-Lite register port
on cfg_clk at half that rate. Ports, words, registers and their timing are
given in the interface document.


Function
========

Tables
------

The QP tables are interleaved on the low QP number bits. A QP number q selects
bank q[1:0] and row q[9:2], so consecutive QPs fall in different banks. Every
macro is single-port and does one read or one write a cycle. Its clock to
output is 218 ps in the kit's typical view, which is its only view.

.. list-table::
   :header-rows: 1
   :widths: 20 22 10 48

   * - Table
     - Macro
     - Count
     - Word
   * - Address vectors (AV)
     - fakeram_256x128
     - 4
     - Alternate AV in [127:64], primary AV in [63:0]
   * - Templates (TPL)
     - fakeram_256x128
     - 4
     - The QP's 128-bit transmit template
   * - State (ST)
     - fakeram7_256x34
     - 4
     - Valid, migration state, primary and alternate port, migration count,
       unreported bit
   * - Remote GIDs (GID)
     - fakeram_256x128
     - 1
     - Remote GID, by the 8-bit DGID index

An AV holds DLID, SL, source path bits, static rate, port, SGID and DGID
indices, P_Key index, ACK timeout and a GRH flag in 64 bits. The ST word
repeats the ports of both AVs so that the walker scans the narrow ST macros
only. A template holds the LRH fields, the GRH fields with GIDs by index, the
send fields and the outbound MigReq bit. It is a pure function of the primary
AV, the migration state and the registers of the primary AV's port, so the
reference model computes it independently. The bit positions of every word
are given in the interface document.

Migration states
----------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - State
     - Outbound MigReq
     - Leaves on
   * - Migrated (after reset)
     - 1
     - A re-arm walk or a firmware SET_STATE, to Rearm.
   * - Rearm
     - 0
     - A packet on the primary path with MigReq = 0, to Armed.
   * - Armed
     - 0
     - A migrate walk of its primary port, a firmware MIGRATE, or a packet on
       the alternate path with MigReq = 1. The paths are swapped, the template
       is rebuilt and the state becomes Migrated.

The requirement to swap the paths, rebuild the template and re-arm is served
by two walks. A migrate walk, started by a port-down or by firmware, migrates
every Armed QP whose primary port is a failed port and keeps the old primary
as the alternate. A re-arm walk, started by firmware once the port is back
and the remote side has the path, moves every Migrated QP whose alternate port
is that port to Rearm and rebuilds its template with MigReq = 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Unit
     - Contents
     - Cells (plan estimate)
   * - Transmit lookup, four copies
     - Request capture and two-entry queue, lookup pipeline, response register
       at the south pins
     - 4 x 1,500
   * - Receive check
     - Capture with skid entry, AV and ST read with the port and SLID
       compares, GID read of the selected path, SGID compare, verdict,
       requests to the walker
     - 4,000
   * - Migration walker
     - Request queues, state scan, candidate FIFO, ``LANES`` lanes, event
       posting, reset sweep
     - 2,000 + LANES x 6,000
   * - Bank arbiter and crossbar
     - One arbiter per macro, address and write data muxes, forward selects and
       read data registers
     - 9,000
   * - Register file
     - AXI4-Lite front end on cfg_clk, registers, port registers and the
       16-entry event queue on core_clk
     - 4,500

The plan estimated 25,500 + 6,000 x LANES cells. ``LANES`` (2 to 4) was set
at trial synthesis to the value that brings the netlist nearest 50,000 cells.
The synthesis report counted 35,333 cells with three lanes and 40,833 with
four, macros included, so a lane costs about 5,500 cells and ``LANES`` is 4.
The scan flops replace plain flops one for one, and the clock trees and the
hold buffers on the macro inputs are added later. The failover bound needs 3
or 4 lanes, and four leave it a margin of more than 500 cycles.

Transmit lookup
---------------

Each transmit port captures a request at its pins, queues it in a two-entry
queue, wins the TPL bank of the QP and reads the template with forwarding. The
response leaves from a register at the pins four cycles after the request.
Responses stay in request order on each port. The south neighbour consumes a
response in the cycle it arrives, so responses have no back pressure.

Receive check
-------------

The receive check compares the packet's port and SLID with both AVs of the
QP. It reads the remote GID of the selected path, compares the packet's SGID,
and answers ACCEPT, MIGRATE, REJECT or INVALID. The GID macro is read only
when the verdict depends on it, that is for a would-be ACCEPT or MIGRATE whose
selected AV and packet both carry a GRH. An ACCEPT of a Rearm QP with
MigReq = 0 posts an ARM request to the walker, and a MIGRATE verdict posts a
MIGRATE request.

The request queue has 8 entries. The receive check holds its bank read stage
while the free entries are no more than the requests past that stage that can
still post. A held check does not request the bank, so the lanes can drain
the queue. A post is dropped only when the same request is still waiting in
the queue. A post for a QP that a lane holds is queued and evaluated again by
the lane that takes it.

Migration walker
----------------

The walker owns every write to the AV, ST and TPL macros, so a QP's three
words always change together in one cycle. It takes work from three sources:
the receive request queue, the firmware QP command and the candidates of the
running walk. Dispatch is round robin among ready sources with at most one
lane start a cycle, into the lowest free lane. The head of a source waits
while a lane holds its QP, so a lane never starts on a QP that another lane
holds.

A lane holds one QP for seven cycles without stalls, from its dispatch to its
retire cycle. A busy lane counts as free in its retire cycle, so the next
dispatch overlaps the retire and each lane starts a QP every six cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Lane step
   * - 0
     - Dispatch. The lane takes a command from a source.
   * - 1
     - Request the AV and ST bank and present the read address.
   * - 2
     - AV and ST data out, forward select into the bank's read data register.
   * - 3
     - Select the lane's bank among the four read data registers into the
       lane's own read register.
   * - 4
     - Evaluate the operation on the current words and build the new AV, ST
       and template into the lane's offer registers.
   * - 5
     - Write AV, TPL and ST in one cycle. An operation that changes nothing
       skips this cycle.
   * - 6
     - Retire. Walk counts, the QP_REPORT event and the firmware result are
       posted, and the next dispatch may land here.

A lane that loses a bank grant stalls that cycle and keeps its forwarding
offer. Lanes retire one a cycle, the lowest lane first, and a lane that waits
to retire keeps its offer too. Every lane operation evaluates its condition
again on the words it reads, so the scan and the receive check act only as
filters. The operations, their conditions and their effects are tabled in the
interface document under QP changes.

Firmware changes a QP only through lane commands. LOAD writes a whole QP,
LOAD_ALT writes the alternate AV, SET_STATE sets the state, BUILD rebuilds the
template and MIGRATE migrates it. LOAD_ALT and SET_STATE carry the migration
count that firmware last read and fail with STALE if a migration has changed
it since, so a firmware read-modify-write never undoes a migration. Firmware
READ goes straight to the macros with forwarding. The GID table is written by
firmware directly, because only the receive check reads it.

A lane that writes a QP and leaves it valid and Armed while its primary port
is down and its alternate port is up migrates the QP in the same pass,
whatever its operation. Without this rule a QP that becomes Armed after the
migrate walk's scan has passed it, or that firmware gives a live alternate
after the walk has skipped it, would stay on the dead port. Such a migration
posts MIGRATIONS_PENDING and is not counted as a migration in any walk, as
the interface document gives under QP changes.

Walks
-----

A walk is MIGRATE (a set of ports), REARM (one port), REBUILD (every template
on one port, after firmware changes that port's registers) or REPORT. One walk
runs at a time. The scan reads one row of the four ST banks, each bank
granted on its own and read with forwarding, and keeps up to two rows in
flight. The QPs of a row that pass the walk's filter enter the 8-entry
candidate FIFO together, in QP order, once they all fit. The scan thus runs
ahead while one bank holds every candidate, and in-order candidates put
concurrent lanes in different banks.

A falling edge of ``port_up`` starts a MIGRATE walk or joins the running one.
The port is added to the set, and the walk runs on until it has scanned all
256 rows since the last join, wrapping round once to cover the rows it had
passed. Two ports that fail together are therefore served by one walk. A
firmware MIGRATE walk is taken at once and starts, joins or preempts in the
same way as a port-down. A QP whose alternate port is down is skipped and
counted.

A port-down or a firmware MIGRATE walk preempts a REARM, REBUILD or REPORT
walk. Its scan stops, its queued candidates are discarded, and its lanes in
flight finish and count in it. The MIGRATE walk starts once they have
retired, and the preempted walk restarts from row 0 when the MIGRATE walk
ends, ahead of any pending firmware walk. Its single WALK_END counts both
runs. A REARM or REPORT walk counts a QP once, because a QP that it changed
fails its filter on the restart. A REBUILD walk rebuilds again, and counts
again, the templates it rebuilt before the preemption.

Forwarding
----------

Each lane offers its QP number and its new AV, TPL and ST words from its write
cycle until its retire cycle, the cycle after its write. Every read path
(transmit lookups, receive check, lanes, scan and firmware READ) registers the
QP number of its access. In the data-out cycle it compares that number with
each lane's offer and selects the lane's word in place of the macro's output,
then registers the result beside the bank. At most one lane offers a given
QP. A read whose data-out cycle comes before the offer reads the macro before
the lane's write, so every read returns the words of one side of the write.
The forward select is the compare-and-select that sits on every read data
bit, next to the macro's output.

Arbitration
-----------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Macro
     - Priority, highest first (base revision)
   * - AV and ST, one bank grant
     - Receive check, lane write, lane read, scan, firmware READ. The scan is
       placed above lane reads while the candidate FIFO holds fewer than 2
       entries. Lanes of one class go lowest lane first.
   * - TPL
     - Lane write, transmit lookups in round robin, firmware READ.
   * - GID
     - Receive check, firmware.

The receive check reads AV and ST of a bank together, and a lane reads them
together and writes AV, TPL and ST together, so one grant covers the AV and
ST macros of a bank. A lane write takes the TPL macro in the cycle it holds
that grant. The receive check therefore always beats the walker on a bank in
the base revision. Per bank, ``walker_lost[b]`` is high in a cycle in which
the walker requested bank b and the receive check won. The base revision uses
it for nothing else, and the ECO builds its aging rule on it.

Firmware READ needs the AV and ST grant and the TPL macro in one cycle. It
requests the bank only in a cycle in which no transmit port requests that
bank's TPL macro, so READ waits as long as lookups, lanes, receive checks or
the scan keep the bank busy. The reset sweep owns every banked macro while it
runs.

Events
------

Events are summaries, so a mass migration cannot flood the 16-entry queue.
They report a walk's end with its counts, a port change, and one
MIGRATIONS_PENDING, while such an event is unread, for migrations that no
MIGRATE walk counts. The walker posts one summary event a cycle, port changes
first (lowest port first), then WALK_END, then MIGRATIONS_PENDING. A
PORT_CHANGE reports a port's level whenever it differs from the level last
reported. A port that falls and rises again while lower ports' changes are
posted therefore posts nothing, although its fall still starts or joins a
migrate walk.

Every migration sets the QP's unreported bit, and a REPORT walk later posts
one QP_REPORT event for each unreported QP and clears the bit, unless the
same lane migrates the QP. A REPORT walk
reserves a queue entry for a candidate as it enters a lane and leaves the
candidate at the head of the FIFO when it cannot, so it never holds a lane
while it waits. The reservation is registered, so a REPORT candidate cannot
start in the cycle right after another one, and it starts only with two
entries free, because a summary event posted in its start cycle must not take
the entry that its reservation needs a cycle later. REPORT holds at most 12 entries,
which keeps 4 for summary events. A summary event that finds the queue full
is dropped and counted in a sticky overflow count.

Reset sweep
-----------

After a core reset the walker writes rows 0 to 255 of all twelve banked
macros to zero in parallel, in 256 cycles. A zero row is an invalid QP in
Migrated with an all-zero template. Every request ready (transmit, receive and
AXI) stays low until the sweep ends, so no request reads a word from before
the reset and no lane writes after the sweep. The GID table is not swept,
because only a valid AV points into it. Port changes during reset and the
sweep post nothing, and at the sweep's end the walker takes ``port_up`` as its
reference.

Clocks and resets
-----------------

cfg_clk is core_clk divided by two outside the block, with rising edges
aligned. The SDC declares it as a clock generated from core_clk, so every
transfer between the AXI front end and the core_clk registers is timed as a
one-cycle path and no crossing needs a synchronizer. A cfg_clk cycle spans two
core_clk edges, so a one-cycle strobe would be seen twice in one direction and
missed in the other. Transfers therefore use a toggle in each direction, with
the request toggle and address and data from cfg_clk registers and the
response toggle and read data from core_clk registers.

``core_rst_n`` and ``cfg_rst_n`` are asynchronous at the pins. Each goes only
into a two-flop synchronizer of plain flops in its own domain
(``skua_apm_reset_sync``), which passes assertion and release alike. No other
flop has an asynchronous reset, because the kit's scan flops have none. The
cfg synchronizer's output is the synchronous reset of the AXI front end. The
core synchronizer's output (``core_reset_sync``) drives only the retiming flop
``core_reset``, a flop ``pin_reset_hold`` that copies it one cycle later, and
their OR, ``pin_reset``. ``core_reset`` is the synchronous reset of every
other core_clk register. ``pin_reset`` gates the transmit and receive ready
outputs, clears the response valid flops and ``evt_irq``, and closes the AXI
ready registers. It stays high until ``core_reset`` has taken effect, after
which the sweep holds every ready low. Even a ``core_rst_n`` pulse across a
single core_clk edge therefore keeps every port from accepting a request until
the sweep ends, and no response valid or ``evt_irq`` is raised without a real
response. The pin paths see a net of a few loads rather than the buffer tree
of the core reset. Ready and response valids fall within 3 cycles of
``core_rst_n`` falling, and ready rises 256 to 264 cycles after its release.
Each domain sees the other's synchronized reset as a timed level.

A core reset resets every core_clk register and runs the sweep. The AXI front
end holds its ready signals low while the core is in reset or sweeping, and
answers a transfer it had accepted with SLVERR. One window remains, because
every AXI output is a cfg_clk register. When the synchronizer asserts at a
core_clk edge that is also a cfg_clk edge, the AXI ready registers sample the
old value, so ``s_axi_awready`` and ``s_axi_wready``, or ``s_axi_arready``,
can be high in that core_clk cycle and the next. A handshake at the edge where
the core logic takes its reset is answered with SLVERR two core_clk cycles
later and never reaches the core. A cfg reset alone resets only
the AXI front end, and the core side drops the half-finished transfer. Both
toggles return to zero before the ready signals rise again, so no transfer is
lost in silence or performed twice. Walks, lookups and receive checks go on
through a cfg reset.


Pipelines and performance
=========================

Lookup latency
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Cycle
     - Step
     - Place
   * - t
     - Request captured at the pins
     - South band, port segment
   * - t+1
     - TPL arbitration and address mux into the macro pins
     - Bank channel
   * - t+2
     - Macro read and forward select into the bank's read register
     - Macro, south band below the channel
   * - t+3
     - Bank select and wire to the output register
     - South band
   * - t+4
     - Response on the pins
     - South pins

The latency is 4 cycles without contention, one under the bound of 5, and the
latency run measured 4 cycles on every port. The spare cycle is kept for an
address register in case placement needs one. A lane write or another port
on the same TPL bank is contention and costs a cycle for each lost
arbitration.

The macro read cycle carries 218 ps of clock to output, derated by 10% to
240 ps because the macro has a typical view only, then about 40 um of wire to
the south band, the forward select and the register. The next cycle carries
the select among four banks and up to 200 um of wire to the port's output
register. Both fit well within the 1,146 ps left after uncertainty. These
figures rest on the macro's typical view and are estimates.

Receive latency
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Cycle
     - Stage
     - Place
   * - t
     - Request captured at the pins, with the skid entry behind it
     - North band
   * - t+1
     - AV and ST bank arbitration and address. The stage may hold.
     - Bank channel
   * - t+2
     - Data out and forward select. Each bank compares port and SLID with
       both AVs of its macro word, each lane's offer is compared once, and
       the two match bits pass the same forward select into a register
       beside the bank.
     - Macro, bank channel
   * - t+3
     - Select the bank's two match bits, choose the path and address the GID
       macro.
     - North band
   * - t+4
     - GID data out into a register
     - GID macro
   * - t+5
     - SGID compare and verdict into the output register, post to the walker
     - North band
   * - t+6
     - Response on the pins
     - North pins

The latency is 6 cycles, and the latency run measured 6. The compares sit in
the data-out cycle so that the GID address stage selects two match bits
rather than two 128-bit words before it crosses to the GID macro.
``rx_req_ready`` comes from a register, and the capture stage has a skid
entry, so a hold decided inside the block loses no request. The bank read
stage holds when it loses the bank grant, which never happens in the base
revision, and when the request queue has too few free entries. The ECO uses
the same hold.

Failover
--------

The stated failover load is 1,024 Armed QPs on one port, each transmit port
looking up a random QP every 4 cycles and no receive traffic. It is measured
from the fall of ``port_up`` at the pin to the rise of ``evt_irq`` for the
walk's WALK_END, with only WALK_END enabled. Each lane starts a QP every six
cycles and at most one lane starts in a cycle, so the lanes start a QP every
6 / LANES cycles on average. Four lanes start on four consecutive cycles and
again six cycles later, so their starts lie 1, 1, 1 and 3 cycles apart. Lane
writes beat lookups on TPL, and the in-order candidates keep concurrent lanes
in different banks, so the lanes run at that rate.

.. list-table::
   :header-rows: 1
   :widths: 10 16 40 34

   * - LANES
     - One QP every
     - 1,024-QP failover, derived
     - Measured
   * - 2
     - 3 cycles
     - 3,072 + 20 = 3,092 cycles, over the 2,100-cycle bound
     -
   * - 3
     - 2 cycles
     - 2,048 + 20 = 2,068 cycles
     -
   * - 4
     - 1.5 cycles
     - 1,536 + 20 = 1,556 cycles
     - 1,549 cycles (workload run, ``FIGURE failover_cycles``)

At most about 20 cycles of fill cover sampling ``port_up``, starting the walk,
the first scan row, the last lane, the WALK_END post and the ``evt_irq``
register.

Receive traffic beats the walker on a bank. With receive checks at r a cycle
spread over four banks, a lane request meets one with probability r/4. A lane
makes two requests per QP, so it stalls about r/2 cycles per QP and holds the
QP for 6 + r/2 cycles. Four lanes then finish a QP every 1.5 + r/8 cycles,
and a 1,024-QP failover takes 1,024 x r/8, about 128 x r, cycles longer, 26
cycles at 0.2 checks a cycle. The derivation leaves out the scan reads, which
lose to receive checks as well. The receive run measured 1,598 cycles at 0.2
checks a cycle, 49 cycles more than the workload run and well within the
bound. The bound is claimed for the stated load.

When every QP of a walk sits in one bank, that bank's AV and ST grant serves
the lane read, the lane write and the scan read of each QP. With four lanes
the walk then migrates one QP every 3 cycles. A bank holds 256 QPs, so such a
walk takes 768 cycles plus fill, and the banks run measured 780 cycles. The
scan outranks lane reads while the candidate FIFO is nearly empty, so it is
not starved. A walk whose QPs lie in two banks keeps those banks busy with
three accesses per QP, and the banks run measured 910 cycles for 512 QPs in
banks 0 and 2.

A port-down that joins a running walk, or a second port that fails in the same
cycle, adds its QPs to the same walk, and one WALK_END covers every port of
the walk. The 2,100-cycle bound is therefore measured from the last join. At
the stated load and with four lanes a MIGRATE walk ends, and ``evt_irq``
rises for its WALK_END, within 660 + N cycles of the fall of ``port_up`` for
the last port that joined it, where N is the number of QPs still Armed on the
walk's ports at that fall.
After a join the walk scans 256 rows. A row without candidates takes 2.5
cycles, because each of the two row slots is held for 5 cycles from its start
to its merge, so the scan alone takes 640 cycles, and the usual 20 cycles of
fill follow. Each QP adds at most one cycle. A lone candidate's lane write
takes a bank cycle from the scan, and a row of four candidates keeps four
lanes busy for 6 cycles, 3.5 more than its scan. With N at most 1,024 the walk
ends within 1,684 cycles of the last join, inside the 2,100-cycle bound.

The walks run measured 1,710 cycles for 1,024 QPs when port 1 fell 400 cycles
into the walk of port 0, and 1,549 cycles when ports 2 and 3 fell in one
cycle. With 1,024 QPs on port 0 and ports 1, 2 and 3 falling 1,520, 1,770 and
2,020 cycles after it, every QP of port 0 had migrated within 1,556 cycles of
its fall, and WALK_END raised ``evt_irq`` 647 cycles after the last join
(N = 0), 2,667 cycles after port 0 fell.

A pending REARM, REBUILD or REPORT walk starts only when the MIGRATE walk has
ended. A port that rises and falls again less than 660 cycles after each join
therefore keeps the walk running, and the firmware walk pending, without
bound. The migrations themselves are not held up. With four lanes each QP of
a failed port is migrated, or skipped, within 1,684 cycles of that port's
fall, because the scan reaches every row within 256 rows of each join.


Floorplan
=========

Core size
---------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Area
   * - fakeram_256x128, 16.72 x 84.0 um
     - 1,404.5 um2, 9 of them 12,640.3 um2
   * - fakeram7_256x34, 8.93 x 42.0 um
     - 375.1 um2, 4 of them 1,500.2 um2
   * - Macros
     - 14,140.6 um2
   * - Standard cells of the synthesized netlist of the frozen RTL, flops
       at the size of their scan twins
     - 5,991 um2
   * - Total
     - 20,132 um2

The core follows from the starting utilization and the aspect. At 50% the
cells and macros need 40,264 um2, and a 1.6:1 core of that area is
sqrt(40,264 x 1.6) = 253.82 um wide and 158.64 um tall. Both are rounded down,
to 4,700 sites at 253.800 um and to 587 rows at 158.490 um, so that the
starting utilization is never under 50%. The core is 253.800 x 158.490 um
(1.60:1, 50.05%), and the die, with a margin of 2.16 um, is 258.120 x
162.810 um, 42,024 um2.

Run P11 was placed in this outline. Its setup slack is taken at the slow
corner with ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Run P11, placed
   * - Cells
     - 42,335
   * - Standard-cell area
     - 6,155 um2
   * - Utilization, cells and macros without tap and tie cells
     - 50.5%
   * - Worst setup slack
     - +4.4 ps

Bands
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Band, south to north
     - Height
     - Contents
   * - South band
     - 20.49 um
     - Transmit capture and response registers in four port segments (port 0
       at the west), lanes, forward selects and read data registers, the bank
       select to each port
   * - Macro band
     - 84.00 um
     - Four bank groups and the GID column, register file, walker control and
       event queue in the west strip
   * - North band
     - 54.00 um
     - Receive check, ST macros above their bank channels, GID compare

The macro band is the height of a 256x128 macro. The north band holds the
42 um ST macros 10 um above the macro band, with 2 um of halo at the top.
The south band takes the rest of the height, 158.49 - 84.00 - 54.00 =
20.49 um, so every transmit port register can sit within 21 um of the south
edge (the port budget below asks for 40 um at most). The south band of run
R5, 25.6 um tall, held its cells at a density of 0.22, which the lower band
raises to about 0.28.

Macro row
---------

Macros stand upright with their pins on a vertical edge, because every signal
pin of the kit macros is on M4 along one side. A bank group is AV, a channel,
then TPL. Groups stand 1 um apart, their pinless edges facing, so that the
2 um halos of the two macros cover the gap and no cell is placed in it. The
four bank channels and the GID channel are 16 um wide, and the west strip
takes the width that is left, 253.80 - 4 x (16.72 + 16 + 16.72) - 3 x 1 - 16 -
16.72 = 20.32 um. Macro x positions are rounded down to the 0.054 um site
grid.

.. list-table::
   :header-rows: 1
   :widths: 34 20 46

   * - Item
     - Width
     - x from the west core edge
   * - West strip
     - 20.30 um
     - 0 to 20.30
   * - Bank group 0: AV0, channel 0, TPL0
     - 49.44 um
     - 20.30 to 69.75
   * - Gap
     - 0.99 um
     - 69.75 to 70.74
   * - Bank group 1
     - 49.44 um
     - 70.74 to 120.18
   * - Gap
     - 0.99 um
     - 120.18 to 121.18
   * - Bank group 2
     - 49.44 um
     - 121.18 to 170.62
   * - Gap
     - 0.99 um
     - 170.62 to 171.61
   * - Bank group 3
     - 49.44 um
     - 171.61 to 221.06
   * - GID column: GID channel, GID
     - 32.72 um
     - 221.06 to 253.78

The west strip holds the register file, walker control and event queue
beside the AXI and port status pins.

.. list-table::
   :header-rows: 1
   :widths: 18 14 20 48

   * - Macro
     - Orientation
     - Pins face
     - Reason
   * - AV0 to AV3
     - MY
     - east, into the channel
     - Read data leaves the lower third of the macro, towards the south band.
   * - TPL0 to TPL3
     - R0
     - west, into the channel
     - Read data leaves the lower third, towards the transmit ports.
   * - GID
     - MX
     - west, into its channel
     - At the east core edge (0.02 um inside it, on the site grid), mirrored top to bottom so its read data
       leaves its top towards the receive check in the north band.
   * - ST0 to ST3
     - R0
     - west
     - Stands in the north band centred on its bank channel and 10 um above
       it, pins towards the AV half, since AV and ST share one bank grant.
       The corridor under it carries the channel's wiring to the north band.
       Standing on the channel mouth, it overflowed global routing at its
       foot. Standing on its AV macro, it closed the north band to the
       crossbar's east-west wiring at that column.

Channels
--------

Each bank channel holds that bank's AV and ST grant and TPL arbiter, beside
the AV macro, and the address and write data muxes of the bank. The forward
selects and read data registers sit at the foot of the channel in the south
band, next to the lanes that supply the forwarded words.

The channel widths rest on the routed design of run R5, whose channels were
16 um wide and whose groups stood 2 um apart, measured with
``flow/channel_demand.py``. The table counts the signal wires that cross the
south edge of the macro band over each group, against the free vertical
tracks there: M3 in the channel, and M5 and M7 over the channel and both
macros, whose blockages stop at M4. Wires across the north edge were at most
4% above these. Horizontal wiring between groups crosses the macros on M6 only.

.. list-table::
   :header-rows: 1
   :widths: 14 16 14 20 18 18

   * - Channel
     - Cells
     - Cell density
     - South edge wires, of free tracks
     - M3 in the channel
     - M6 across its edges
   * - Bank 0
     - 691 um2
     - 0.51
     - 489 of 2,148 (23%)
     - 43%
     - 54%
   * - Bank 1
     - 656 um2
     - 0.49
     - 1,014 of 2,163 (47%)
     - 70%
     - 71%
   * - Bank 2
     - 604 um2
     - 0.45
     - 954 of 2,163 (44%)
     - 66%
     - 65%
   * - Bank 3
     - 608 um2
     - 0.45
     - 741 of 2,160 (34%)
     - 67%
     - 63%
   * - GID
     - 618 um2
     - 0.46
     - 226 of 1,608 (14%)
     - 43%
     - 49%

The busiest group carries 20.5 wires per um of its width against 43.7 free
tracks per um, so the vertical demand would fit a narrower channel. The
channel's own content does not: its cells fill half of it, and its M3 tracks,
which alone reach the macro pins' M4 stubs and the cells between them, are up
to 70% used. At 15 um these would rise to 0.55 and 75%, so the channels stay
at 16 um. The gaps between groups carry no pins and hold no cells, so they
shrink to 1 um. The west strip held its cells at a density of 0.21 over 25 um,
and 20.3 um raises that to about 0.26.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 12 22

   * - Edge
     - Ports, in pin order
     - Pins
     - Layer
     - Pitch
   * - South
     - tx0 to tx3, tx0 at the west, each port in a quarter of the core width
       (63.45 um)
     - 604
     - M5
     - about 0.42 um
   * - North
     - ``rx_req_*`` then ``rx_rsp_*``, west to east, gathered in the east
       117 um of the edge and ending over the GID column
     - 174
     - M5
     - 0.672 um
   * - West
     - reset pins, ``port_up``, ``evt_irq``, ``s_axi_*``, ``scan_in``,
       ``scan_out``, north to south, with ``core_clk``, ``cfg_clk``,
       ``scan_en`` and ``test_mode`` in the middle of the edge
     - 155
     - M4
     - about 1.02 um
   * - East
     - none
     - 0
     -
     -

Within each edge the pins follow the module header order, except the four
west pins that reach every flop or clock gate, which take the middle of the
west edge, nearest the centre of the die. The bits of a bus run from bit 0 at
the west (south and north edges) or at the north (west edge). The receive
pins sit at the east end so that the 128-bit SGID compare sits beside the GID
read data. Pins snap to the nearest routing track. The integration notes give
the sides and budgets to the neighbours.

Port budgets
------------

The external delays in the limits leave the rest of the period inside the
block. Budgets count from the mean clock arrival at the block's registers,
and the port registers are held within 30 ps of that mean. Each internal path
also pays 30 ps of setup uncertainty and a 5% late derate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 20 36

   * - Ports
     - Period
     - External
     - Inside
     - Inside, less uncertainty and derate
   * - tx
     - 1,176 ps
     - 765 ps
     - 411 ps
     - (411 - 30) / 1.05 = 363 ps
   * - rx
     - 1,176 ps
     - 530 ps
     - 646 ps
     - (646 - 30) / 1.05 = 587 ps
   * - port, evt
     - 1,176 ps
     - 470 ps
     - 706 ps
     - (706 - 30) / 1.05 = 644 ps
   * - s_axi
     - 2,352 ps
     - 1,175 ps
     - 1,177 ps
     - (1,177 - 30) / 1.05 = 1,092 ps

The transmit ports are the tight case. In the kit's slow LVT library a flop's
clock to output is about 47 ps and a BUFx4 driving the 10 fF pin load about
45 ps, while an input buffer and the capture flop's setup take about 35 ps.
The rest of the 363 ps covers the port register's offset from the mean clock
arrival, the enable logic at the capture register, any hold buffer that the
0 ps minimum input delay needs, and the wire. The transmit capture and
response registers are therefore placed within 40 um of their pins, and
template data reaches the response register from the bank read registers in
a cycle of its own. The ready outputs are gated by ``pin_reset`` rather than
by ``core_reset``, for the reason given under Clocks and resets.

Power grid
----------

M1 and M2 rails, 0.018 um wide, follow the cell rows. Vertical M5 straps
(0.12 um at 5.4 um pitch) and horizontal M6 straps (0.288 um at 5.4 um pitch)
cover the core. Over each macro, with a 2 um halo, more M5 straps at 2.7 um
pitch cross the macro's horizontal M4 supply bars, which repeat every
0.768 um for each net across its full width, and tie up to M6. M7 straps,
0.544 um wide at 21.6 um pitch, lie under every other pair of M9 straps,
because pdngen cannot join M6 to M8 without them. They take under a tenth of
the M7 tracks. Horizontal M8 and vertical M9 straps are 1.6 um wide at
10.8 um pitch, and the block pins for VDD and VSS are on M9. M8 and M9 carry
power only, and signals are routed on M2 to M7.

Static IR drop is held to 3% of the supply per rail, 0.03 x 0.63 V = 18.9 mV.
That limit is divided with the level above, whose drops add to this block's.
This block keeps 2%, 12.6 mV per rail from its M9 pins to any cell or macro
pin, and leaves 1%, 6.3 mV, to the grid that feeds those pins. The sign-off
command holds the block to the 3% of the limits, since its configuration
cannot tighten a limit that the locked file sets, so ``make signoff`` checks
the sign-off figure of each rail against the 2% after the sign-off command.
The macros draw
4 x 4 mW (AV) + 4 x 4 mW (TPL) + 1 x 4 mW (GID) + 4 x 1.5 mW (ST) = 42 mW.
These powers come from the abstract SRAM model and are estimates. With an
allowance of 20 mW for the logic, the first estimate of the block is about
62 mW, about 98 mA per rail at 0.63 V. Sign-off measured 91.4 mW over the
failover window of the workload run (run R22).

The bumps feed each rail's M9 straps 50 um apart, so most of the drop lies in
M8 and M9 between bumps, and the worst cells are those farthest from a bump of
their rail. The M8 and M9 pitch is therefore the setting that governs the
drop. With straps at 21.6 um pitch sign-off measured 14.7 mV on VDD (run R19),
over the block's share, and an estimate on a placed database gave 18.7 mV
with that grid, 18.6 mV with the M5 straps over the macros at half their
pitch, and 10.9 mV with M8 and M9 at 10.8 um (run G1). With M8 and M9 at
10.8 um sign-off measured 1.633% on VDD and 1.459% on VSS (run R22), within
the block's 2%.

Clock plan
----------

Each clock port drives one tree. The core_clk tree reaches every core
register, the clock gates and all 13 macros, and the macros are balanced with
the registers rather than given a tree of their own. The cfg_clk tree reaches
the AXI front end at the west end and is balanced against the core_clk tree,
because the transfers between the two are timed as one-cycle paths.
Integrated clock gates (the kit's ICGx1 behind ``skua_apm_clock_gate``) gate
every wide register group with an enable, such as the bank read data
registers, each lane's read and offer registers, the port registers, the
event queue storage and the AXI data registers. ``test_mode`` drives the
gates' test enable, so gated clocks run in test mode. Since a gate's clock
arrives before the mean register arrival that the port's budget counts
from, the test enable has the least time of any port path: the last repair
round builds its distribution again from the port's buffer, as two spines
of repeaters every 50 um along the free bands south and north of the macro
row, a branch buffer per strip and a leaf buffer per 30 um square of gates.

In the layout each gate of the RTL is sized up to ICGx3 and split into
clones with the same inputs, one for each group of at most 24 of its
registers whose box is at most 40 um in width plus height, placed at the
group's centre. The tree builder then reaches every clone, and each clone
drives a short tree of its own, with leaves no wider than 25 um. Each macro gets a clock buffer of its
own beside the leaf buffer of its nearest free registers, a leaf buffer more
than 20 ps of wire from its branch gets a buffer midway, and a chain of
buffers at the cfg_clk root brings that tree's mean arrival to within a
buffer of core_clk's, measured again with the global routes.

Scan plan
---------

The design has full scan with 16 chains. Chains 0 to 14 hold the core_clk
flops and chain 15 holds the cfg_clk flops, so no chain crosses a clock
domain. Every plain flop is replaced by its scan twin after the floorplan, and
until the chains are stitched after placement each flop shifts into itself,
so that the scan enable and scan input are timed as in a chain. The placement
run swapped in 6,947 scan flops, about 460 for each core chain, so a load
takes about 4.6 us at 100 MHz. Chains are stitched by location and balanced
in length, and the scan insertion report gives the actual lengths. Each
``scan_in`` and ``scan_out`` port meets a buffer of its own beside its pin.

The four reset synchronizer flops stay plain and out of the chains, as the
placement run shows. Their first stage samples an asynchronous pin, and a
scan mux in front of it would lengthen the path in which it must resolve.
Kept out, they leave each domain's reset under the control of its reset pin in
test, as in the chip, so the tester holds the reset pins inactive during
shift and applies reset through them.

Vt plan
-------

The LVT library is read first, so flops and the clock tree are LVT. Timing
repair moves cells to SLVT only where setup slack needs it, up to 35% of the
cells, and RVT is used where hold or leakage allows, chiefly for hold
buffers. The share of each Vt class is counted on the final netlist. In the
placed design of run P6, 31.2% of the cells are LVT, 57.3% RVT and 11.4%
SLVT.


Model checking
==============

The APM state protocol and the lane pipeline are checked in two Murphi
models, run by ``make model`` outside CI. The protocol model holds one QP and
its remote end as messages between the receive check, the walker, two lanes
and firmware. The pipeline model holds one bank with two QPs cycle by cycle,
with two lanes, the receive check, one transmit port, firmware, the scan and
the event queue. Together they check that AV, ST and TPL agree, that two
lanes never hold one QP, that every read returns the newest word, that the
stale check is exact, that no receive request is lost and that nothing
deadlocks. The rules
below came out of them, each with a testbench case in the review_cases run.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Rule
     - What the models found without it
   * - A receive check held for queue room does not request the bank.
     - The held check won the bank every cycle, the lane that had to drain
       the queue never read it, and the block deadlocked.
   * - A lane that writes a QP and leaves it Armed on a dead primary with a
       live alternate migrates it in the same pass.
     - A QP armed after the migrate scan had passed its row stayed on the dead
       port.
   * - A receive post is dropped only while an identical request still waits
       in the queue.
     - A post for a QP held by a lane was dropped as a duplicate, and an ARM or
       MIGRATE was lost.
   * - A core reset answers an accepted transfer with SLVERR, and both
       toggles return to zero.
     - Ready rose with the toggles out of step, so the next transfer was
       missed or the old one repeated.
   * - A REPORT walk reserves its event entry before a lane and keeps 4
       entries for summary events.
     - A REPORT lane waiting for space held up the migrate walk of a failed
       port, and a PORT_CHANGE was dropped.

The models also settled that a REPORT reservation beats a summary event on
the last free entry, that a lane write takes the TPL macro only with its bank
grant, and that a QP command and a later WALK_CMD are not ordered, so
firmware waits for QP_CMD busy to clear when the order matters.

The models run at the smallest size at which requests collide. They leave out
banks 1 to 3, more than two ports and two lanes, a second input in the same
cycle, the GID stages of the receive check, REARM and REBUILD walks in the
pipeline model, REBUILD and REPORT walks in the protocol model, the sweep,
the ECO aging rule, and migration counts wider than 2 bits. The Python
reference model implements the same rules at the level of whole operations
and keeps no cycle timing.

Three questions remain open. A receive MIGRATE that waits across a LOAD_ALT
migrates the QP onto the newly loaded alternate, because receive requests
carry no migration count. A lane that leaves a QP Armed with both ports down
posts nothing outside a walk. The 8-bit stale check misses a command issued
after exactly a multiple of 256 migrations since its READ.


ECO provision
=============

After netlist freeze the AV and ST bank grant gains an aging rule. After four
consecutive cycles in which the walker requested a bank and lost it to the
receive check, the walker wins the next one, and the receive check holds one
cycle at its bank read stage. This takes a 3-bit counter per bank, about 60
gates and 12 flops.

The base design provides for it now, so the ECO only overrides the grant. The
receive check's bank-stage hold, its skid entry and the registered
``rx_req_ready`` exist already. ``walker_lost[b]`` exists per bank. Each bank's
grant logic is placed beside its AV macro with placement room kept around it.
The ECO adds or moves at most 200 cells. It uses the frozen macros, pins and
clock tree, hangs its flops on existing clock leaves and scan chains, and is
proved equivalent to the patched RTL.


ECO revision
============

The ECO revision adds the aging rule to the AV and ST bank grant of each bank
and changes nothing else. ``make eco-rtl`` applies the patches in ``eco/`` to
a copy of the base revision's RTL and testbench, and the revision is signed
off with ``signoff/skua_apm_eco.toml`` under the same limits.

Aging rule
----------

Each bank arbiter counts in a 3-bit register the consecutive cycles in which
``walker_lost[b]`` is high, that is, in which the walker requested bank b and
the receive check won it. A walker request is a lane read, a lane write or a
scan read of the bank. In a cycle in which the count is four and the walker
requests the bank, the walker wins the grant and the receive check loses it.
The walker requester that takes the slot is the one that the base order ranks
first among the walker's requests: the lowest lane with a write, then the scan
while it outranks lane reads, then the lowest lane with a read, then the scan.
Firmware READ is not a walker request and never takes the slot.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - In a cycle in which
     - The count becomes
   * - The walker requests the bank and the receive check wins it
     - The count plus one
   * - The walker wins the bank, after four losses or with no receive request
     - 0
   * - The walker does not request the bank
     - 0
   * - ``core_reset`` is high
     - 0

The count therefore never exceeds four. A cfg reset alone does not reach the
bank arbiters, so the count runs on through it, as walks and receive checks
do. A walker requester keeps its request until it is granted, so the walker
wins a bank within five cycles of any cycle in which it requests it.

The receive check that loses the grant holds at its bank read stage for that
cycle and requests the bank again in the next, which it wins because the
walker's win cleared the count. The skid entry takes a request that arrives
in the held cycle, and ``rx_req_ready`` is then low for one cycle, so the
receive port loses no request. Under back-to-back checks each slot that the
walker takes costs the receive port one cycle of ``rx_req_ready`` and the
held check one cycle of latency. The port signals and the order of responses
do not change.

Bounds
------

Under receive checks on one bank in every cycle, the walker wins at least one
slot in every five cycles in which it requests that bank, and the receive
check keeps at least four. The receive port then accepts at least four checks
in five cycles.

The stated failover of 1,024 QPs, with a receive check on the QPs of one bank
in every cycle, is bounded by that bank. It serves 768 walker grants, a scan
read, a lane read and a lane write for each of its 256 rows, and each comes
within five cycles of its request. A lane requests its write four cycles
after its read is granted, and three of those cycles carry no request of its
own. The in-order candidates put concurrent lanes in different banks, so the
work of the other three banks overlaps that of the loaded bank. The failover
therefore ends within 256 x (3 x 5 + 3) + 20 = 4,628 cycles. In the base
revision the same load stops the walker on the loaded bank for as long as it
lasts.

With receive checks spread over all QPs, the count seldom reaches four. The
receive runs measure 1,599 and 1,604 cycles for the failover at 0.2 checks a
cycle, against 1,598 and 1,597 in the base revision, so the cost of spread
receive load given under Failover stands.

Verification
------------

The ECO testbench is the base testbench with one more run, aging. Its checks
post nothing, so ``rx_req_ready`` falls while a check waits only after a bank
grant that the walker took. The table calls such a cycle a hold.

.. list-table::
   :header-rows: 1
   :widths: 38 38 24

   * - Case
     - Checked
     - Measured
   * - A firmware MIGRATE of a QP in bank 0 under a receive check on bank 0
       in every cycle
     - Two holds, eight cycles apart
     - As checked
   * - A walk of 256 QPs of bank 0 under a receive check on bank 0 in every
       cycle, with lanes waiting on the bank
     - 768 holds, exactly five cycles apart while the lanes wait, every check
       answered in order, every QP migrated
     - 3,850 cycles
   * - A scan of all rows under a receive check on bank 0 in every cycle, with
       a cfg reset in mid-count and an AXI read in the first cycle after it
     - 256 holds, exactly six cycles apart throughout, because the scan asks
       for the next row a cycle after each grant
     - 1,543 cycles
   * - The stated failover of 1,024 QPs under a receive check on bank 1 in
       every cycle
     - At most 4,628 cycles, 768 holds at least five cycles apart
     - 4,109 cycles
   * - A core reset in mid-count, then a check taken in the first cycle after
       the sweep and a scan under load from a cleared count
     - 256 holds, exactly six cycles apart, every check INVALID
     - 1,543 cycles

The aging run covers review finding DR-6 in the ECO revision, and the base
revision's receive run shows the walker starved under the same kind of load.
All twelve runs, coverage and mutants pass on the patched RTL.

In a trial synthesis with the read_slang frontend and the kit's LVT cells,
each bank arbiter grows from 27 to 42 cells, by 3 flops and 12 gates, so the
rule adds 12 flops and 48 gates to the block. These counts are estimates
until the ECO is placed.
