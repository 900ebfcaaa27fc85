===================
skua-apm interface
===================

skua-apm answers transmit header lookups for four ports, checks the path of
received packets, takes port status, posts events and holds its registers
behind an AXI4-Lite slave. This document gives what is seen at those ports and
registers. Every port is synchronous to core_clk (850 MHz) except the AXI4-Lite
slave, which runs on cfg_clk (425 MHz). cfg_clk is core_clk divided by two
outside the block, with every rising edge of cfg_clk aligned to a rising edge
of core_clk. Cycle counts are core_clk cycles unless marked otherwise. Path
migration follows the InfiniBand Architecture Specification, Volume 1,
section 17.2.8.


Ports
=====

The module ``skua_apm`` has one parameter, ``LANES`` (2 to 4, default 4), the
number of walker lanes. The module header lists the ports in the order of the
table below, with the four transmit ports in the order tx0, tx1, tx2, tx3.
That order is also the pin order. Every output of the AXI4-Lite slave comes
from a register.

.. list-table::
   :header-rows: 1
   :widths: 26 7 7 8 52

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.176 ns.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register clock, 2.352 ns, core_clk divided by two.
   * - ``core_rst_n``
     - in
     - 1
     - none
     - Core reset, active low, asynchronous at the pin.
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - Register front-end reset, active low, asynchronous at the pin.
   * - ``txN_req_valid``
     - in
     - 1
     - core
     - Lookup request of transmit port N (N = 0 to 3).
   * - ``txN_req_ready``
     - out
     - 1
     - core
     - Registered. The port accepts a request when valid and ready are both
       high at a rising edge. A request that is not accepted may be changed
       or withdrawn.
   * - ``txN_req_qpn``
     - in
     - 10
     - core
     - QP number to look up.
   * - ``txN_rsp_valid``
     - out
     - 1
     - core
     - Registered. High for one cycle per response, with no back pressure.
   * - ``txN_rsp_qpn``
     - out
     - 10
     - core
     - Registered. QP number of the response.
   * - ``txN_rsp_template``
     - out
     - 128
     - core
     - Registered. The QP's transmit template.
   * - ``rx_req_valid``
     - in
     - 1
     - core
     - Receive check request.
   * - ``rx_req_ready``
     - out
     - 1
     - core
     - Registered. A request is accepted when valid and ready are both high
       at a rising edge.
   * - ``rx_req_qpn``
     - in
     - 10
     - core
     - Destination QP of the packet.
   * - ``rx_req_port``
     - in
     - 2
     - core
     - Port the packet arrived on.
   * - ``rx_req_slid``
     - in
     - 16
     - core
     - SLID of the packet.
   * - ``rx_req_grh``
     - in
     - 1
     - core
     - The packet carries a GRH.
   * - ``rx_req_sgid``
     - in
     - 128
     - core
     - SGID of the packet, used only when ``rx_req_grh`` is high.
   * - ``rx_req_migreq``
     - in
     - 1
     - core
     - MigReq bit of the packet.
   * - ``rx_rsp_valid``
     - out
     - 1
     - core
     - Registered. High for one cycle per response, with no back pressure.
   * - ``rx_rsp_qpn``
     - out
     - 10
     - core
     - Registered. QP number of the response.
   * - ``rx_rsp_verdict``
     - out
     - 2
     - core
     - Registered. 0 ACCEPT, 1 MIGRATE, 2 REJECT, 3 INVALID.
   * - ``rx_rsp_path``
     - out
     - 1
     - core
     - Registered. Path that the verdict refers to, 0 primary, 1 alternate.
   * - ``port_up``
     - in
     - 4
     - core
     - Bit p is high while port p is up. Synchronous to core_clk.
   * - ``evt_irq``
     - out
     - 1
     - core
     - Registered. High while the event queue holds an enabled event.
   * - ``s_axi_awvalid``
     - in
     - 1
     - cfg
     - Write address valid.
   * - ``s_axi_awready``
     - out
     - 1
     - cfg
     - Write address ready, raised together with ``s_axi_wready``.
   * - ``s_axi_awaddr``
     - in
     - 12
     - cfg
     - Write byte address.
   * - ``s_axi_awprot``
     - in
     - 3
     - cfg
     - Ignored.
   * - ``s_axi_wvalid``
     - in
     - 1
     - cfg
     - Write data valid.
   * - ``s_axi_wready``
     - out
     - 1
     - cfg
     - Write data ready, raised together with ``s_axi_awready``.
   * - ``s_axi_wdata``
     - in
     - 32
     - cfg
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - cfg
     - Ignored. Every write writes the whole word.
   * - ``s_axi_bvalid``
     - out
     - 1
     - cfg
     - Write response valid.
   * - ``s_axi_bready``
     - in
     - 1
     - cfg
     - Write response ready.
   * - ``s_axi_bresp``
     - out
     - 2
     - cfg
     - Write response, 0 OKAY or 2 SLVERR.
   * - ``s_axi_arvalid``
     - in
     - 1
     - cfg
     - Read address valid.
   * - ``s_axi_arready``
     - out
     - 1
     - cfg
     - Read address ready.
   * - ``s_axi_araddr``
     - in
     - 12
     - cfg
     - Read byte address.
   * - ``s_axi_arprot``
     - in
     - 3
     - cfg
     - Ignored.
   * - ``s_axi_rvalid``
     - out
     - 1
     - cfg
     - Read data valid.
   * - ``s_axi_rready``
     - in
     - 1
     - cfg
     - Read data ready.
   * - ``s_axi_rdata``
     - out
     - 32
     - cfg
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - cfg
     - Read response, 0 OKAY or 2 SLVERR.
   * - ``test_mode``
     - in
     - 1
     - core
     - High in scan test. Low in functional operation.
   * - ``scan_en``
     - in
     - 1
     - core
     - High while the scan chains shift.
   * - ``scan_in``
     - in
     - 16
     - core
     - Scan chain inputs. Chain 15 is on cfg_clk.
   * - ``scan_out``
     - out
     - 16
     - core
     - Scan chain outputs. Tied low in the RTL, connected by scan insertion.


Queue pair words
================

A QP number q selects bank q[1:0] and row q[9:2], so consecutive QPs lie in
different banks. Each QP has an address vector word, a state word and a
template word, all three written together in one cycle.

Address vector
--------------

An address vector (AV) is 64 bits. The AV macro word holds the primary AV in
bits [63:0] and the alternate AV in bits [127:64].

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - [15:0]
     - ``dlid``
     - Destination LID.
   * - [19:16]
     - ``sl``
     - Service level.
   * - [26:20]
     - ``path_bits``
     - Source path bits.
   * - [32:27]
     - ``static_rate``
     - Static rate.
   * - [34:33]
     - ``port``
     - Local port of the path.
   * - [42:35]
     - ``sgid_index``
     - Index of the local GID.
   * - [50:43]
     - ``dgid_index``
     - Index of the remote GID in the GID table.
   * - [57:51]
     - ``pkey_index``
     - P_Key index.
   * - [62:58]
     - ``ack_timeout``
     - ACK timeout.
   * - [63]
     - ``grh``
     - The path uses a GRH.

State word
----------

The state (ST) word uses bits [15:0] of its 34-bit macro word. Bits [33:16]
are written as 0 and ignored on read.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - [0]
     - valid
     - The QP is in use.
   * - [2:1]
     - state
     - Migration state: 0 Migrated, 1 Rearm, 2 Armed. Code 3 acts as
       Migrated everywhere. READ returns the stored code, 3 included, in
       QP_STATE and QP_ST.
   * - [4:3]
     - primary port
     - Copy of the primary AV's ``port``.
   * - [6:5]
     - alternate port
     - Copy of the alternate AV's ``port``.
   * - [14:7]
     - migration count
     - Incremented by every migration, modulo 256.
   * - [15]
     - unreported
     - Set by every migration, cleared when a REPORT walk reports the QP
       without migrating it.

A row of zeros is an invalid QP in state Migrated. The reset sweep leaves
every QP in that condition.

Template
--------

The template is a function of the primary AV, the ST valid bit, the migration
state and the registers of the primary AV's port. The template of an invalid
QP is all zero.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [3:0]
     - VL, the port's SL-to-VL entry for the AV's SL
   * - [7:4]
     - SL
   * - [9:8]
     - LNH, 2'b11 when the AV's ``grh`` is set, else 2'b10
   * - [25:10]
     - DLID
   * - [41:26]
     - SLID = (port LID & ~mask) | (path bits & mask), with
       mask = (1 << LMC) - 1
   * - [49:42]
     - Traffic class of the port, 0 when ``grh`` is clear
   * - [69:50]
     - Flow label of the port, 0 when ``grh`` is clear
   * - [77:70]
     - Hop limit of the port, 0 when ``grh`` is clear
   * - [85:78]
     - SGID index
   * - [93:86]
     - DGID index
   * - [95:94]
     - Port
   * - [101:96]
     - Static rate
   * - [108:102]
     - P_Key index
   * - [113:109]
     - ACK timeout
   * - [114]
     - MigReq, 1 when the state is Migrated (code 0 or 3)
   * - [115]
     - Valid
   * - [127:116]
     - 0

Every lane write rebuilds the template from the words it writes and from the
port registers as they stand in the lane's evaluate cycle. A change of port
registers rebuilds nothing by itself. Firmware follows it with a REBUILD walk.


Transmit lookup
===============

Each transmit port accepts one request a cycle into a two-entry queue and
answers in request order. ``txN_req_ready`` is low during core reset and the
reset sweep. After the sweep it is high whenever the queue can take one more
request in the next cycle. A lookup reads the QP's template word with
forwarding from the walker lanes.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Action
   * - t
     - Request on the pins with valid and ready high, captured at the end of
       the cycle.
   * - t+1
     - Arbitration for the TPL bank and address into the macro.
   * - t+2
     - Macro read and forward select into a register beside the bank.
   * - t+3
     - Bank select into the output register at the pins.
   * - t+4
     - ``txN_rsp_valid``, ``txN_rsp_qpn`` and ``txN_rsp_template`` on the pins.

Without contention the latency is 4 cycles. Contention is a lane write to the
same TPL bank or another port's lookup that wins the round robin on that bank.
Each lost arbitration delays the request, and every request behind it on the
same port, by one cycle. The returned template is the TPL word at the read,
with forwarding, so it is never older than a lane write that completed before
the read's data-out cycle.


Receive check
=============

The receive check accepts one request a cycle and answers in request order.
``rx_req_ready`` comes from a register and is low during core reset and the
reset sweep. A skid entry behind the capture register takes the request that
arrives in the cycle ready falls, so ready falls only while the capture and
skid entries are both full.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - t
     - Request on the pins, captured at the end of the cycle.
   * - t+1
     - AV and ST bank arbitration and address. This stage may hold.
   * - t+2
     - AV and ST data out and forward select. Port and SLID are compared with
       both AVs of the macro word and of each lane's offer, and the match bits
       pass the forward select.
   * - t+3
     - Match bits of the QP's bank, path select and GID address.
   * - t+4
     - GID data out.
   * - t+5
     - SGID compare and verdict into the output register, request to the
       walker.
   * - t+6
     - ``rx_rsp_valid``, ``rx_rsp_qpn``, ``rx_rsp_verdict`` and ``rx_rsp_path``
       on the pins.

Without a hold the latency is 6 cycles. The bank read stage holds, without
requesting the bank, while the number of free entries in the walker request
queue (8 entries) is at most the number of requests after it that can still
post. Those are the requests granted in the cycle, in data out and in path
select, and the later ones whose verdict posts. The hold is decided a cycle
ahead, from that cycle's free entries, so it can last a cycle longer than the
queue needs. The stage also holds for each cycle it loses the bank grant,
which never happens in the base revision. A hold keeps every earlier stage.

The verdict uses the AV and ST words read with forwarding. With ``pri`` and
``alt`` for the primary and alternate AVs:

- match_pri = valid and ``rx_req_port`` = pri.port and ``rx_req_slid`` =
  pri.dlid. match_alt is formed the same way from alt.
- sel_alt = match_alt and (not match_pri, or state = Armed and
  ``rx_req_migreq`` = 1). The selected AV, sel, is alt when sel_alt is set and
  pri otherwise.
- gid_ok = (``rx_req_grh`` = 1 and ``rx_req_sgid`` = GID[sel.dgid_index]) when
  sel.grh is set, and ``rx_req_grh`` = 0 when sel.grh is clear. The GID macro
  is read only when sel.grh and ``rx_req_grh`` are both set and the verdict
  can be ACCEPT or MIGRATE.

.. list-table::
   :header-rows: 1
   :widths: 40 15 10 35

   * - Condition, first match wins
     - Verdict
     - Code
     - Request to the walker
   * - valid = 0
     - INVALID
     - 3
     - none
   * - not sel_alt, match_pri and gid_ok
     - ACCEPT
     - 0
     - ARM when the state is Rearm and ``rx_req_migreq`` = 0
   * - sel_alt, gid_ok, state Armed and ``rx_req_migreq`` = 1
     - MIGRATE
     - 1
     - MIGRATE
   * - any other case
     - REJECT
     - 2
     - none

``rx_rsp_path`` equals sel_alt. The walker request queue holds 8 entries of
kind and QP number. A request is dropped only when an entry of the same kind
and QP number is still waiting in the queue. Otherwise it is queued, even when
a lane holds the QP, and the lane that takes it evaluates it on the words
current at that time.


QP changes
==========

Lanes are the only writers of the AV, ST and TPL macros. A lane holds one QP,
reads its AV and ST words with forwarding, evaluates its operation and writes
all three words in one cycle. A lane never starts on a QP that another lane
holds, so the operations on one QP run one after the other. Every operation
evaluates its condition on the words it reads, not on the state seen when it
was queued.

A migration swaps the primary and alternate AVs and their ports, sets the
state to Migrated, adds one to the migration count (modulo 256) and sets the
unreported bit.

.. list-table::
   :header-rows: 1
   :widths: 17 16 33 34

   * - Operation
     - Source
     - Condition on the current words
     - Change
   * - migrate walk
     - port down, WALK_CMD
     - valid, Armed, primary port in the walk's set
     - Migrate when ``port_up`` of the alternate port is high. Otherwise no
       change, counted as skipped.
   * - rearm walk
     - WALK_CMD
     - valid, Migrated, alternate port = p
     - State Rearm.
   * - rebuild walk
     - WALK_CMD
     - valid, primary port = p
     - Template rebuilt.
   * - report walk
     - WALK_CMD
     - valid, unreported
     - QP_REPORT event posted, unreported cleared.
   * - receive MIGRATE
     - receive check
     - valid, Armed
     - Migrate.
   * - receive ARM
     - receive check
     - valid, Rearm
     - State Armed.
   * - LOAD
     - QP_CMD
     - none
     - Both AVs from QP_AV0 to QP_AV3, valid and state from QP_STATE, ports from
       the AVs' ``port`` fields. Count and unreported bit kept.
   * - LOAD_ALT
     - QP_CMD
     - count = QP_COUNT, else STALE
     - Alternate AV from QP_AV2 and QP_AV3, alternate port from its ``port``.
   * - SET_STATE
     - QP_CMD
     - Valid, else NO_EFFECT. Then count = QP_COUNT, else STALE.
     - State from QP_STATE.
   * - BUILD
     - QP_CMD
     - none
     - Template rebuilt.
   * - MIGRATE
     - QP_CMD
     - valid, Armed and ``port_up`` of the alternate port high, else NO_EFFECT
     - Migrate.

A lane that writes a QP and leaves it valid and Armed, while ``port_up`` of
its primary port is low and ``port_up`` of its alternate port is high,
migrates it in the same pass. This covers a QP that becomes Armed after a
migrate walk's scan has passed it. A migration by this rule, by a receive
MIGRATE or by a firmware MIGRATE posts one MIGRATIONS_PENDING event, unless
such an event is already in the queue unread. It is not counted as a
migration in any walk, and a REBUILD or REPORT walk counts the QP as rebuilt
or reported. A REPORT lane that migrates its QP by this rule posts the
QP_REPORT with the count and primary port that it read, and the QP stays
unreported.

Walks
-----

One walk runs at a time. A walk scans the ST words row by row in QP order,
puts every QP that passes its filter (the condition in the table above) into
an 8-entry candidate FIFO and hands the candidates to lanes. A walk ends when
its scan is complete and its last lane has retired, and then posts WALK_END.

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - Walk
     - Kind code
     - Started by
     - WALK_END counts
   * - MIGRATE
     - 0
     - falling edge of ``port_up``, WALK_CMD
     - done = QPs migrated, skipped = skips. A QP skipped before and after a
       join is counted at each skip.
   * - REARM
     - 1
     - WALK_CMD
     - done = QPs moved to Rearm, skipped = 0.
   * - REBUILD
     - 2
     - WALK_CMD
     - done = templates rebuilt, skipped = 0. A template rebuilt before and
       after a preemption is counted at each rebuild.
   * - REPORT
     - 3
     - WALK_CMD
     - done = QP_REPORT events posted, skipped = 0.

A falling edge of ``port_up`` bit p, after the reset sweep, posts PORT_CHANGE
and either starts a MIGRATE walk of port p or joins the running MIGRATE walk.
``port_up`` is sampled into a register, so the walker sees a change one cycle
after the pin. A port that joins is added to the walk's set, and the walk then
runs until it has scanned 256 rows since the last join, wrapping round from
row 255 to row 0. A firmware MIGRATE walk starts, joins or preempts in the
same way as a falling edge, with its port set. A rising edge of ``port_up``
posts PORT_CHANGE only.

A falling edge of ``port_up`` or a firmware MIGRATE walk preempts a running
REARM, REBUILD or REPORT walk. Its scan stops, its queued candidates are
discarded and its lanes in flight finish and count in it. The MIGRATE walk
starts once those lanes have retired, and the preempted walk restarts from
row 0 when the MIGRATE walk ends. The preempted walk posts one WALK_END, at
its final end, and its counts cover both runs.

A REPORT walk reserves an event queue entry for a candidate as it enters a
lane. The reservation is taken from a register in the cycle after the
candidate starts, so a REPORT candidate cannot start in the cycle right after
another one, and it starts only while the queue holds at most 14 entries
(queued and reserved) and REPORT holds at most 11. A summary event posted in
the start cycle therefore never takes the reservation's entry. Otherwise the
candidate waits at the head of the FIFO and the scan stops, while preemption
still works. A REPORT walk holds at most 12 of the 16 entries, queued and
reserved together. If the lane
finds the condition no longer true, the reservation is released.


Events
======

Events are 32-bit words with the kind in bits [31:28]. A word of 0 means that
the queue was empty.

.. list-table::
   :header-rows: 1
   :widths: 8 24 68

   * - Kind
     - Name
     - Payload
   * - 1
     - WALK_END
     - [27:26] walk kind, [25:22] ports (the MIGRATE set, one bit for REARM and
       REBUILD, 0 for REPORT), [21:11] done count, [10:0] skipped count,
       each count saturates at 2,047
   * - 2
     - PORT_CHANGE
     - [2] 1 for up and 0 for down, [1:0] port
   * - 3
     - MIGRATIONS_PENDING
     - none
   * - 4
     - QP_REPORT
     - [19:12] migration count, [11:10] primary port, [9:0] QP number

The queue holds 16 entries and returns events in the order they were posted.
QP_REPORT events go into entries reserved for them and are never dropped. A
summary event (kinds 1 to 3) that arrives while queued and reserved entries
together number 16 is dropped, and the 8-bit overflow count, which saturates
at 255, counts it. The entries are counted as they stand at the start of the
cycle, with a reservation granted in the same cycle, so a reservation wins
the last free entry and a pop in the same cycle frees its entry for the next
cycle. A summary and a QP_REPORT posted in one cycle take two consecutive
entries, the summary first.

The walker posts at most one summary event a cycle: a PORT_CHANGE first,
lowest port first, then WALK_END, then MIGRATIONS_PENDING. A PORT_CHANGE
reports the level of ``port_up`` whenever it differs from the level last
reported for that port. A port that falls and rises again while lower ports'
changes are posted therefore posts nothing, although the fall still starts or
joins a MIGRATE walk. A PORT_CHANGE dropped for a full queue counts as
reported. ``evt_irq`` is high while the queue holds an event whose kind is
enabled in EVT_ENABLE. Disabled kinds are still queued.


Registers
=========

The register file is reached through the AXI4-Lite slave with a 12-bit byte
address and 32-bit data. Every write writes the whole word. An address
outside the map, including every address whose bits [1:0] are not zero,
answers SLVERR, with read data 0, and a write to it has no effect. A write to a read-only register answers
OKAY and has no effect, and a read of the write-only WALK_CMD returns 0 with
OKAY. Every writable register resets to 0 on core reset, except EVT_ENABLE.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - CONFIG
     - RO
     - [2:0] LANES, [18:8] QP count (1024)
   * - 0x004
     - STATUS
     - RO
     - [0] ready (sweep done), [1] walk active, low for one cycle at each
       hand-over between a preempted walk and the MIGRATE walk (a walk has
       ended when its WALK_END is posted), [3:2] walk kind, [7:4] walk
       ports, [11:8] ``port_up`` as last sampled, [12] firmware walk pending,
       [13] QP command busy, [14] GID command busy
   * - 0x008
     - WALK_CMD
     - WO
     - [1:0] kind (0 MIGRATE, 1 REARM, 2 REBUILD, 3 REPORT), [7:4] port set
       for MIGRATE, [9:8] port for REARM and REBUILD
   * - 0x010
     - QP_CMD
     - RW
     - Write: [2:0] opcode, [25:16] QP number. Read: [2:0] opcode, [25:16] QP
       number, [28] busy, [30:29] result (0 DONE, 1 STALE, 2 NO_EFFECT)
   * - 0x014
     - QP_COUNT
     - RW
     - [7:0] expected migration count
   * - 0x018
     - QP_STATE
     - RW
     - [1:0] state, [2] valid
   * - 0x020 to 0x02C
     - QP_AV0 to QP_AV3
     - RW
     - Primary AV [31:0] and [63:32], alternate AV [31:0] and [63:32]
   * - 0x030
     - QP_ST
     - RO
     - [15:0] ST word from the last READ
   * - 0x040 to 0x04C
     - QP_TPL0 to QP_TPL3
     - RO
     - Template [31:0], [63:32], [95:64] and [127:96] from the last READ
   * - 0x050
     - GID_CMD
     - RW
     - Write: [7:0] index, [8] 1 to write GID_DATA to the table and 0 to read
       the table into GID_DATA. Read: [7:0] index, [9] busy
   * - 0x060 to 0x06C
     - GID_DATA0 to GID_DATA3
     - RW
     - GID [31:0], [63:32], [95:64] and [127:96]
   * - 0x070
     - EVT_DATA
     - RO
     - Oldest event, removed by the read. 0 when the queue is empty
   * - 0x074
     - EVT_STATUS
     - RW
     - Read: [4:0] queued events, [15:8] overflow count. Any write clears the
       overflow count
   * - 0x078
     - EVT_ENABLE
     - RW
     - [3:0] enable of event kinds 1 to 4 (kind k in bit k-1), reset value
       4'hF
   * - 0x100 + 0x20 p
     - PORTp_LID
     - RW
     - [15:0] LID, [18:16] LMC of port p (p = 0 to 3)
   * - 0x104 + 0x20 p
     - PORTp_GRH
     - RW
     - [7:0] traffic class, [15:8] hop limit
   * - 0x108 + 0x20 p
     - PORTp_FLOW
     - RW
     - [19:0] flow label
   * - 0x10C + 0x20 p
     - PORTp_SL2VL0
     - RW
     - VL of SL 0 to 7, four bits each, SL 0 in [3:0]
   * - 0x110 + 0x20 p
     - PORTp_SL2VL1
     - RW
     - VL of SL 8 to 15, SL 8 in [3:0]

Bits not listed read as 0.

Commands
--------

A write to WALK_CMD, QP_CMD or GID_CMD starts a command. A write to WALK_CMD
while a firmware walk is pending, whatever its kind, to QP_CMD while it is
busy, or to GID_CMD while it is busy answers SLVERR and is dropped. A QP_CMD
opcode outside 1 to 6 answers SLVERR and is dropped.

A firmware REARM, REBUILD or REPORT walk stays pending (STATUS bit 12) until
the walker starts it, when no walk runs, no walk waits to restart after a
preemption and no MIGRATE walk is pending. A firmware MIGRATE walk that is
accepted is taken at once. It starts a MIGRATE walk, joins the running one,
or preempts a running REARM, REBUILD or REPORT walk, as a falling edge of
``port_up`` does.
A MIGRATE walk command with an empty port set, written while no firmware walk
is pending, is answered OKAY and does nothing: no walk starts and no WALK_END
is posted.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Opcode
     - Command
     - Effect
   * - 1
     - READ
     - Copies the QP's AV, ST and template words, with forwarding, in one
       cycle in which it holds the AV and ST bank grant and the TPL grant
       together. Sets QP_AV0 to QP_AV3, QP_ST, QP_TPL0 to QP_TPL3, QP_COUNT and
       QP_STATE. Result DONE.
   * - 2 to 6
     - LOAD, LOAD_ALT, SET_STATE, BUILD, MIGRATE
     - Run as lane operations, as given under QP changes. Result DONE unless
       the table gives STALE or NO_EFFECT. SET_STATE of an invalid QP answers
       NO_EFFECT whatever QP_COUNT holds.

Busy falls when the result is set. GID_CMD reads or writes the GID macro
directly and clears busy when done. A command takes the data registers
(QP_COUNT, QP_STATE, QP_AV0 to QP_AV3, GID_DATA0 to GID_DATA3) as they stand
when it runs. Firmware must not write them while the command that uses them
is busy, because the command then sees either value of each register.

AXI4-Lite front end
-------------------

The front end handles one transfer at a time. It raises ``s_axi_awready`` and
``s_axi_wready`` together for one cycle once it has seen ``s_axi_awvalid`` and
``s_axi_wvalid`` both high, and ``s_axi_arready`` for one cycle once it has
seen ``s_axi_arvalid`` high. When a write and a read are both presented, the
write goes first. The ready signals are low while either reset is active,
until the reset sweep ends, and while a transfer is outstanding, except in the
one window given under Resets. The transfer
crosses to core_clk by a toggle and its response returns by a toggle. A read
of EVT_DATA removes exactly one event per AXI read.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Case
     - Response
     - Read data
   * - Mapped address
     - OKAY (0)
     - Register contents
   * - Address outside the map
     - SLVERR (2)
     - 0
   * - Command write while busy or pending, or unknown opcode
     - SLVERR (2)
     -
   * - Transfer outstanding when a core reset begins
     - SLVERR (2)
     - 0


Resets
======

Each reset pin passes through a two-flop synchronizer in its own domain, for
assertion and release alike. The core synchronizer's output
(``core_reset_sync``) drives only the retiming flop ``core_reset``, which is
the synchronous reset of all other core logic, a flop ``pin_reset_hold`` that
copies it one cycle later, and their OR, ``pin_reset``. ``pin_reset`` gates
``txN_req_ready`` and ``rx_req_ready``, clears the ``txN_rsp_valid``,
``rx_rsp_valid`` and ``evt_irq`` flops, and closes the AXI ready registers. It
stays high until ``core_reset`` has taken effect, and the sweep then keeps
every ready low. Even a ``core_rst_n`` pulse across a single core_clk edge
therefore keeps every port from accepting a request until the sweep ends, and
no response valid or ``evt_irq`` is raised without a real response. Within 3
core_clk cycles of ``core_rst_n`` falling, ``txN_req_ready``,
``txN_rsp_valid``, ``rx_req_ready``, ``rx_rsp_valid`` and ``evt_irq`` are low.
Within 3 cfg_clk cycles of ``cfg_rst_n`` falling, the AXI ready and valid
outputs are low. Each domain sees the other's synchronized reset as a level.

One window remains on the AXI side. When the core synchronizer asserts at a
core_clk edge that is also a cfg_clk edge, the AXI ready registers sample the
value from before that edge. ``s_axi_awready`` and ``s_axi_wready``, or
``s_axi_arready``, can then still be high in that core_clk cycle and the next.
A handshake at the end of that cfg_clk cycle, the edge where the core logic
takes its reset, is answered with SLVERR two core_clk cycles later and never
reaches the core. The window cannot be closed, because every AXI output comes
from a cfg_clk register.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Core reset alone
     - cfg reset alone
   * - Reset
     - Every core_clk register: walker, lanes, lookups, receive check, the core
       side of the register file, event queue, port registers.
     - The AXI front end only.
   * - Memories
     - The sweep writes every AV, TPL and ST row to 0 in 256 cycles. The GID
       table keeps its contents.
     - Unchanged.
   * - Ready signals
     - ``txN_req_ready``, ``rx_req_ready`` and the AXI ready signals stay low
       until the sweep ends, apart from the AXI window above.
     - The AXI ready signals stay low during the reset.
   * - Work in flight
     - Lookups, receive checks, walks, lane operations and events are
       discarded. ``txN_rsp_valid`` and ``rx_rsp_valid`` stay low. An AXI
       transfer that was accepted and not answered completes with SLVERR.
     - The response of the transfer in flight is dropped. Its effect in the
       core may have happened. Walks, lookups, receive checks and events go
       on.
   * - ``port_up``
     - Changes during the reset and the sweep post nothing. At the end of the
       sweep the walker takes ``port_up`` as its reference.
     - Handled as in normal operation.
   * - Toggles
     - Both toggles return to 0 before the AXI ready signals rise.
     - Both toggles return to 0 before the AXI ready signals rise.

The ready signals of the core domain rise no earlier than 256 cycles and no
later than 264 cycles after ``core_rst_n`` rises at the pin. The first request
accepted after a core reset finds every QP invalid. A lookup returns an
all-zero template, a receive check answers INVALID with path 0, a READ returns
zeros, EVT_DATA returns 0, EVT_ENABLE reads 4'hF and STATUS shows ready. The
first AXI transfer after a cfg reset alone is answered normally, against core
state that the reset did not touch.


Where requests meet
===================

The table gives the outcome wherever two requests can meet on one QP, bank or
register. Where the order is free, either order is correct, and the outcome of
each order is given.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Meeting
     - Outcome
   * - A lookup of a QP that a lane holds
     - Order free. A lane offers its new words from its write cycle until its
       retire cycle, the cycle after its write. A lookup whose data-out cycle falls in that
       window or after it returns the new template, and an earlier one returns
       the old template. On one port, once a response carries the new
       template, no later response for that QP carries the old one.
   * - A receive check of a QP that a lane holds
     - Order free, by the same forwarding window. The verdict is formed on the
       old or the new words. A request that it posts is evaluated again by
       the lane that takes it, so a MIGRATE posted on the old words of a QP
       that the lane has just migrated changes nothing.
   * - Two transmit ports on one TPL bank
     - Round robin among the ports that request in the cycle. A lane write
       wins over both. The loser retries the next cycle. Which port goes
       first is free, and no port waits for more than three other ports'
       lookups on that bank, plus the lane writes between them. Each port
       keeps its own response order.
   * - The receive check against the walker on an AV and ST bank
     - The receive check wins the bank grant, which covers the AV and ST
       macros together. The lane read, lane write or scan read waits a cycle
       and a lane keeps its forwarding offer. In the base revision a receive
       check on one bank in every cycle stops the walker on that bank. A
       receive check held for queue room does not request the bank.
   * - Firmware LOAD, LOAD_ALT, SET_STATE, BUILD or MIGRATE against a walk on
       the same QP
     - Order free between the walk's candidate and the firmware command. The
       second to take a lane runs on the words the first wrote. LOAD after a
       migration replaces the migrated words, and a walk after LOAD evaluates
       the loaded words. LOAD_ALT and SET_STATE whose QP_COUNT was read
       before the migration answer STALE and change nothing. A migration
       after LOAD_ALT moves the QP onto the new alternate. BUILD gives the
       same template in either order. Firmware MIGRATE and a migrate walk
       migrate the QP once, and the second answers NO_EFFECT or changes
       nothing.
   * - Duplicate receive requests for one QP
     - A request of the same kind for a QP still waiting in the queue is
       dropped. Once a lane has taken the first, a second is queued and is
       evaluated on the new words, so a QP is migrated or armed once.
   * - A port-down or a firmware MIGRATE walk during a MIGRATE walk
     - The ports join the walk, as given under Walks. One WALK_END covers
       the whole walk, with every port in its set.
   * - A port-down or a firmware MIGRATE walk during a REARM, REBUILD or
       REPORT walk
     - The walk is preempted and restarts from row 0 after the MIGRATE walk,
       as given under Walks. A QP that a REARM or REPORT walk has already
       changed fails the filter on the restart and is not counted twice. A
       REBUILD walk rebuilds and counts again the templates it rebuilt before
       the preemption.
   * - A firmware REARM, REBUILD or REPORT walk during any walk
     - The command waits as the pending firmware walk and starts after the
       running walk and any preempted walk have ended.
   * - Port changes in one cycle, or a port flap during other port changes
     - One PORT_CHANGE a cycle, lowest port first, each reporting the level
       at the time of its post. A fall and rise of one port that both happen
       before its turn post nothing. Every fall after the sweep starts or
       joins a MIGRATE walk.
   * - A summary event while the queue is full
     - The event is dropped and counted in the overflow count. QP_REPORT
       events wait for a reserved entry and are never dropped.
   * - A core reset alone in mid-traffic
     - As given under Resets. No request is accepted until the sweep ends.
   * - A cfg reset alone in mid-traffic
     - As given under Resets. Core traffic is not disturbed.
   * - The first access after each reset
     - As given under Resets.
   * - A port register write during a template build
     - Order free. A lane builds its template from the port registers as
       they stand in its evaluate cycle. Templates already written keep the
       values they were built with until a REBUILD walk, BUILD or another
       lane operation rebuilds them. A write that lands during a REBUILD walk
       reaches only the templates built after it.
   * - Firmware READ against lane writes
     - Order free. READ copies the AV, ST and template words in one cycle with
       forwarding, so the three words are all from before or all from after
       a lane's write. READ has the lowest priority on both grants. It
       requests the bank only in a cycle in which no transmit port requests
       that bank's TPL macro, and it waits while receive checks, lanes, the
       scan or lookups use the bank, without a bound.
   * - Firmware GID command against a receive check
     - The receive check wins the GID macro. A receive check that reads the
       entry being written sees the old or the new GID.
