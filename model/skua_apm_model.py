import sys
from dataclasses import dataclass, field

QP_COUNT = 1024
BANKS = 4
ROWS = 256
PORTS = 4
QUEUE_ENTRIES = 8
FIFO_ENTRIES = 8
EVENT_ENTRIES = 16
REPORT_ENTRIES = 12

MIGRATED = 0
REARM = 1
ARMED = 2

WALK_MIGRATE = 0
WALK_REARM = 1
WALK_REBUILD = 2
WALK_REPORT = 3

OP_READ = 1
OP_LOAD = 2
OP_LOAD_ALT = 3
OP_SET_STATE = 4
OP_BUILD = 5
OP_MIGRATE = 6

DONE = 0
STALE = 1
NO_EFFECT = 2

ACCEPT = 0
MIGRATE = 1
REJECT = 2
INVALID = 3

POST_MIGRATE = 0
POST_ARM = 1

EVENT_WALK_END = 1
EVENT_PORT_CHANGE = 2
EVENT_MIGRATIONS_PENDING = 3
EVENT_QP_REPORT = 4

OKAY = 0
SLVERR = 2

AV_FIELDS = {
    "dlid": (0, 16),
    "sl": (16, 4),
    "path_bits": (20, 7),
    "static_rate": (27, 6),
    "port": (33, 2),
    "sgid_index": (35, 8),
    "dgid_index": (43, 8),
    "pkey_index": (51, 7),
    "ack_timeout": (58, 5),
    "grh": (63, 1),
}

ST_FIELDS = {
    "valid": (0, 1),
    "state": (1, 2),
    "primary_port": (3, 2),
    "alternate_port": (5, 2),
    "count": (7, 8),
    "unreported": (15, 1),
}

TEMPLATE_FIELDS = {
    "vl": (0, 4),
    "sl": (4, 4),
    "lnh": (8, 2),
    "dlid": (10, 16),
    "slid": (26, 16),
    "tclass": (42, 8),
    "flow_label": (50, 20),
    "hop_limit": (70, 8),
    "sgid_index": (78, 8),
    "dgid_index": (86, 8),
    "port": (94, 2),
    "static_rate": (96, 6),
    "pkey_index": (102, 7),
    "ack_timeout": (109, 5),
    "migreq": (114, 1),
    "valid": (115, 1),
}


def get_field(word, fields, name):
    low, width = fields[name]
    return (word >> low) & ((1 << width) - 1)


def pack(fields, **values):
    word = 0
    for name, value in values.items():
        low, width = fields[name]
        if value >> width:
            raise ValueError(f"{name} = {value} does not fit in {width} bits")
        word |= value << low
    return word


def replace_field(word, fields, name, value):
    low, width = fields[name]
    mask = ((1 << width) - 1) << low
    return (word & ~mask) | ((value << low) & mask)


def make_av(**values):
    return pack(AV_FIELDS, **values)


def av_get(av, name):
    return get_field(av, AV_FIELDS, name)


def st_get(st, name):
    return get_field(st, ST_FIELDS, name)


def template_get(template, name):
    return get_field(template, TEMPLATE_FIELDS, name)


def primary_av(av_word):
    return av_word & ((1 << 64) - 1)


def alternate_av(av_word):
    return av_word >> 64


def effective_state(state):
    # code 3 is unused and behaves as Migrated
    return MIGRATED if state == 3 else state


@dataclass
class PortRegisters:
    lid: int = 0
    lmc: int = 0
    tclass: int = 0
    hop_limit: int = 0
    flow_label: int = 0
    sl2vl: int = 0


def build_template(primary, valid, state, registers):
    if not valid:
        return 0
    mask = (1 << registers.lmc) - 1
    grh = av_get(primary, "grh")
    sl = av_get(primary, "sl")
    return pack(
        TEMPLATE_FIELDS,
        vl=(registers.sl2vl >> (4 * sl)) & 0xF,
        sl=sl,
        lnh=3 if grh else 2,
        dlid=av_get(primary, "dlid"),
        slid=(registers.lid & ~mask & 0xFFFF) | (av_get(primary, "path_bits") & mask),
        tclass=registers.tclass if grh else 0,
        flow_label=registers.flow_label if grh else 0,
        hop_limit=registers.hop_limit if grh else 0,
        sgid_index=av_get(primary, "sgid_index"),
        dgid_index=av_get(primary, "dgid_index"),
        port=av_get(primary, "port"),
        static_rate=av_get(primary, "static_rate"),
        pkey_index=av_get(primary, "pkey_index"),
        ack_timeout=av_get(primary, "ack_timeout"),
        migreq=1 if effective_state(state) == MIGRATED else 0,
        valid=1,
    )


def walk_end_event(kind, ports, done, skipped):
    return (EVENT_WALK_END << 28) | (kind << 26) | (ports << 22) | (min(done, 2047) << 11) | min(skipped, 2047)


def port_change_event(port, up):
    return (EVENT_PORT_CHANGE << 28) | (int(up) << 2) | port


def qp_report_event(qpn, count, primary_port):
    return (EVENT_QP_REPORT << 28) | (count << 12) | (primary_port << 10) | qpn


@dataclass
class Walk:
    kind: int
    ports: int
    row: int = 0
    rows_left: int = ROWS
    done: int = 0
    skipped: int = 0


@dataclass
class Lane:
    op: str
    qpn: int
    walk: Walk = None
    reserved: bool = False
    command: dict = field(default_factory=dict)


class EventQueue:
    def __init__(self):
        self.entries = []
        self.reserved = 0
        self.overflow = 0
        self.enable = 0xF

    def free(self):
        return EVENT_ENTRIES - len(self.entries) - self.reserved

    def post_summary(self, event):
        if self.free() <= 0:
            self.overflow = min(self.overflow + 1, 255)
            return False
        self.entries.append(event)
        return True

    def report_entries(self):
        return self.reserved + sum(1 for event in self.entries if event >> 28 == EVENT_QP_REPORT)

    def can_reserve(self):
        return self.free() > 0 and self.report_entries() < REPORT_ENTRIES

    def reserve(self):
        if not self.can_reserve():
            raise RuntimeError("no event entry to reserve")
        self.reserved += 1

    def fill_reserved(self, event):
        self.reserved -= 1
        self.entries.append(event)

    def release(self):
        self.reserved -= 1

    def pending_unread(self):
        return any(event >> 28 == EVENT_MIGRATIONS_PENDING for event in self.entries)

    def pop(self):
        return self.entries.pop(0) if self.entries else 0

    def irq(self):
        return any(self.enable >> ((event >> 28) - 1) & 1 for event in self.entries)


class AxiFrontEnd:
    def __init__(self):
        self.request_toggle = 0
        self.ack_toggle = 0
        self.outstanding = None
        self.response = None
        self.cfg_reset = False

    def ready(self, core_ready):
        return core_ready and not self.cfg_reset and self.outstanding is None

    def accept(self, write, address, data=0):
        self.outstanding = (write, address, data)
        self.response = None
        self.request_toggle ^= 1

    def answer(self, response):
        self.ack_toggle = self.request_toggle
        self.response = response
        self.outstanding = None

    def reset_toggles(self):
        self.request_toggle = 0
        self.ack_toggle = 0


class SkuaApm:
    def __init__(self, lanes=4):
        if not 2 <= lanes <= 4:
            raise ValueError("LANES is 2 to 4")
        self.lane_count = lanes
        self.gid = [0] * ROWS
        self.port_up = [True] * PORTS
        self.axi = AxiFrontEnd()
        self.core_reset()
        self.release_core_reset()

    # resets and sweep

    def core_reset(self):
        self.core_ready = False
        self.av = [0] * QP_COUNT
        self.st = [0] * QP_COUNT
        self.tpl = [0] * QP_COUNT
        self.ports = [PortRegisters() for _ in range(PORTS)]
        self.requests = []
        self.lanes = []
        self.walk = None
        self.candidates = []
        self.preempted = None
        self.firmware_walk = None
        self.source_pointer = 0
        self.events = EventQueue()
        self.qp_busy = False
        self.qp_command = None
        self.qp_opcode = 0
        self.qp_qpn = 0
        self.qp_result = DONE
        self.qp_count = 0
        self.qp_state = 0
        self.qp_av = [0, 0, 0, 0]
        self.qp_st = 0
        self.qp_tpl = [0, 0, 0, 0]
        self.gid_index = 0
        self.gid_data = [0, 0, 0, 0]
        self.port_reference = list(self.port_up)
        self.receive_holds = 0

        # the front end answers an open transfer with SLVERR and zeroes both toggles
        if self.axi.outstanding is not None:
            self.axi.answer((SLVERR, 0))
        self.axi.reset_toggles()

    def release_core_reset(self):
        # the sweep has written every AV, TPL and ST row to zero
        self.port_reference = list(self.port_up)
        self.core_ready = True

    def cfg_reset(self):
        self.axi.cfg_reset = True
        self.axi.outstanding = None
        self.axi.response = None
        self.axi.reset_toggles()

    def release_cfg_reset(self):
        self.axi.cfg_reset = False

    # tables

    def bank(self, qpn):
        return qpn & 3

    def row(self, qpn):
        return qpn >> 2

    def template_for(self, av_word, st):
        primary = primary_av(av_word)
        return build_template(primary, st_get(st, "valid"), st_get(st, "state"), self.ports[av_get(primary, "port")])

    def write_qp(self, qpn, av_word, st):
        self.av[qpn] = av_word
        self.st[qpn] = st
        self.tpl[qpn] = self.template_for(av_word, st)

    def lookup(self, qpn):
        if not self.core_ready:
            raise RuntimeError("lookup while txN_req_ready is low")
        return self.tpl[qpn]

    # receive check

    def receive_check(self, qpn, port, slid, migreq, grh=False, sgid=0):
        if not self.core_ready:
            raise RuntimeError("receive check while rx_req_ready is low")

        # a check held for queue room leaves the bank to the lanes
        while len(self.requests) >= QUEUE_ENTRIES:
            self.receive_holds += 1
            if not self.step():
                raise RuntimeError("receive check held with no lane able to drain the queue")

        av_word = self.av[qpn]
        st = self.st[qpn]
        valid = st_get(st, "valid")
        state = effective_state(st_get(st, "state"))
        primary = primary_av(av_word)
        alternate = alternate_av(av_word)
        match_primary = valid and port == av_get(primary, "port") and slid == av_get(primary, "dlid")
        match_alternate = valid and port == av_get(alternate, "port") and slid == av_get(alternate, "dlid")
        select_alternate = match_alternate and (not match_primary or (state == ARMED and migreq))
        selected = alternate if select_alternate else primary
        if av_get(selected, "grh"):
            gid_ok = grh and sgid == self.gid[av_get(selected, "dgid_index")]
        else:
            gid_ok = not grh

        if not valid:
            verdict = INVALID
        elif not select_alternate and match_primary and gid_ok:
            verdict = ACCEPT
            if state == REARM and not migreq:
                self.post_request(POST_ARM, qpn)
        elif select_alternate and gid_ok and state == ARMED and migreq:
            verdict = MIGRATE
            self.post_request(POST_MIGRATE, qpn)
        else:
            verdict = REJECT
        return verdict, int(select_alternate)

    def post_request(self, kind, qpn):
        # drop only a request that is still waiting; a held QP gets its request queued
        if (kind, qpn) in self.requests:
            return False
        self.requests.append((kind, qpn))
        return True

    # ports and walks

    def port_change(self, port, up):
        self.port_up[port] = up
        if not self.core_ready:
            return
        if self.port_reference[port] == up:
            return
        self.port_reference[port] = up
        self.events.post_summary(port_change_event(port, up))
        if not up:
            self.start_or_join_migrate(1 << port)

    def start_or_join_migrate(self, ports):
        if self.walk is not None and self.walk.kind == WALK_MIGRATE:
            # the walk wraps round to cover the rows it has passed
            self.walk.ports |= ports
            self.walk.rows_left = ROWS
            return
        if self.walk is not None:
            # the preempted walk keeps its counts, and its lanes in flight still count in it
            self.preempted = self.walk
            self.candidates = []
        self.walk = Walk(WALK_MIGRATE, ports)

    def walk_command(self, kind, ports):
        # a migrate walk is taken at once, as a port-down, and an empty port set does nothing
        if kind == WALK_MIGRATE:
            if ports:
                self.start_or_join_migrate(ports)
        elif self.walk is None:
            self.walk = Walk(kind, ports)
        else:
            self.firmware_walk = (kind, ports)

    def walk_filter(self, walk, st):
        if not st_get(st, "valid"):
            return False
        state = effective_state(st_get(st, "state"))
        if walk.kind == WALK_MIGRATE:
            return state == ARMED and walk.ports >> st_get(st, "primary_port") & 1
        if walk.kind == WALK_REARM:
            return state == MIGRATED and walk.ports >> st_get(st, "alternate_port") & 1
        if walk.kind == WALK_REBUILD:
            return bool(walk.ports >> st_get(st, "primary_port") & 1)
        return bool(st_get(st, "unreported"))

    def report_waits(self):
        return (self.walk is not None and self.walk.kind == WALK_REPORT and self.candidates
                and not self.events.can_reserve())

    def scan_row(self):
        walk = self.walk
        if walk is None or walk.rows_left == 0:
            return False
        if len(self.candidates) > FIFO_ENTRIES - BANKS or self.report_waits():
            return False
        for bank in range(BANKS):
            qpn = walk.row * BANKS + bank
            if self.walk_filter(walk, self.st[qpn]):
                self.candidates.append(qpn)
        walk.row = (walk.row + 1) % ROWS
        walk.rows_left -= 1
        return True

    def end_walk_if_done(self):
        walk = self.walk
        if walk is None or walk.rows_left or self.candidates:
            return False
        if any(lane.walk is walk for lane in self.lanes):
            return False
        self.events.post_summary(walk_end_event(walk.kind, walk.ports, walk.done, walk.skipped))
        self.walk = None
        if self.preempted is not None:
            self.walk = self.preempted
            self.preempted = None
            self.walk.row = 0
            self.walk.rows_left = ROWS
        elif self.firmware_walk is not None:
            kind, ports = self.firmware_walk
            self.firmware_walk = None
            self.walk = Walk(kind, ports)
        return True

    # lanes

    def held(self, qpn):
        return any(lane.qpn == qpn for lane in self.lanes)

    def dispatch(self):
        if len(self.lanes) >= self.lane_count:
            return None
        for offset in range(3):
            source = (self.source_pointer + offset) % 3
            lane = self.take_from(source)
            if lane is not None:
                self.source_pointer = (source + 1) % 3
                self.lanes.append(lane)
                return lane
        return None

    def take_from(self, source):
        if source == 0 and self.requests:
            kind, qpn = self.requests[0]
            if self.held(qpn):
                return None
            self.requests.pop(0)
            return Lane("migrate_rx" if kind == POST_MIGRATE else "arm_rx", qpn)
        if source == 1 and self.qp_command is not None and not self.qp_command.get("taken"):
            qpn = self.qp_command["qpn"]
            if self.held(qpn):
                return None
            self.qp_command["taken"] = True
            return Lane("firmware", qpn, command=self.qp_command)
        if source == 2 and self.candidates:
            qpn = self.candidates[0]
            if self.held(qpn):
                return None
            reserved = False
            if self.walk.kind == WALK_REPORT:
                # reserve before the lane, so a waiting REPORT never holds a lane
                if not self.events.can_reserve():
                    return None
                self.events.reserve()
                reserved = True
            self.candidates.pop(0)
            return Lane(("migrate_walk", "rearm_walk", "rebuild_walk", "report_walk")[self.walk.kind], qpn,
                        walk=self.walk, reserved=reserved)
        return None

    def migrate(self, av_word, st):
        av_word = (primary_av(av_word) << 64) | alternate_av(av_word)
        primary_port = st_get(st, "primary_port")
        st = replace_field(st, ST_FIELDS, "primary_port", st_get(st, "alternate_port"))
        st = replace_field(st, ST_FIELDS, "alternate_port", primary_port)
        st = replace_field(st, ST_FIELDS, "state", MIGRATED)
        st = replace_field(st, ST_FIELDS, "count", (st_get(st, "count") + 1) & 0xFF)
        st = replace_field(st, ST_FIELDS, "unreported", 1)
        return av_word, st

    def retire(self):
        lane = self.lanes.pop(0)
        qpn = lane.qpn
        av_word = self.av[qpn]
        st = self.st[qpn]
        valid = st_get(st, "valid")
        state = effective_state(st_get(st, "state"))
        walk = lane.walk
        outside_walk = False
        writes = False
        result = DONE

        if lane.op == "migrate_walk":
            if valid and state == ARMED and walk.ports >> st_get(st, "primary_port") & 1:
                if self.port_up[st_get(st, "alternate_port")]:
                    av_word, st = self.migrate(av_word, st)
                    writes = True
                    walk.done += 1
                else:
                    walk.skipped += 1
        elif lane.op == "rearm_walk":
            if valid and state == MIGRATED and walk.ports >> st_get(st, "alternate_port") & 1:
                st = replace_field(st, ST_FIELDS, "state", REARM)
                writes = True
                walk.done += 1
        elif lane.op == "rebuild_walk":
            if valid and walk.ports >> st_get(st, "primary_port") & 1:
                writes = True
                walk.done += 1
        elif lane.op == "report_walk":
            if valid and st_get(st, "unreported"):
                self.events.fill_reserved(qp_report_event(qpn, st_get(st, "count"), st_get(st, "primary_port")))
                st = replace_field(st, ST_FIELDS, "unreported", 0)
                writes = True
                walk.done += 1
            else:
                self.events.release()
        elif lane.op == "migrate_rx":
            if valid and state == ARMED:
                av_word, st = self.migrate(av_word, st)
                writes = True
                outside_walk = True
        elif lane.op == "arm_rx":
            if valid and state == REARM:
                st = replace_field(st, ST_FIELDS, "state", ARMED)
                writes = True
        else:
            av_word, st, result, outside_walk = self.firmware_lane(lane.command, av_word, st)
            writes = result == DONE

        # a lane that writes a QP and leaves it Armed on a dead primary with a live alternate migrates it in the same pass
        if (writes and st_get(st, "valid") and effective_state(st_get(st, "state")) == ARMED
                and not self.port_up[st_get(st, "primary_port")] and self.port_up[st_get(st, "alternate_port")]):
            av_word, st = self.migrate(av_word, st)
            outside_walk = True

        if outside_walk and not self.events.pending_unread():
            self.events.post_summary(EVENT_MIGRATIONS_PENDING << 28)
        self.write_qp(qpn, av_word, st)
        if lane.op == "firmware":
            self.qp_busy = False
            self.qp_command = None
            self.qp_result = result
        return lane

    def firmware_lane(self, command, av_word, st):
        opcode = command["opcode"]
        valid = st_get(st, "valid")
        state = effective_state(st_get(st, "state"))
        if opcode == OP_LOAD:
            av_word = command["av"]
            st = replace_field(st, ST_FIELDS, "valid", command["state"] >> 2 & 1)
            st = replace_field(st, ST_FIELDS, "state", command["state"] & 3)
            st = replace_field(st, ST_FIELDS, "primary_port", av_get(primary_av(av_word), "port"))
            st = replace_field(st, ST_FIELDS, "alternate_port", av_get(alternate_av(av_word), "port"))
            return av_word, st, DONE, False
        if opcode == OP_LOAD_ALT:
            if st_get(st, "count") != command["count"]:
                return av_word, st, STALE, False
            alternate = command["av"] >> 64
            av_word = (alternate << 64) | primary_av(av_word)
            st = replace_field(st, ST_FIELDS, "alternate_port", av_get(alternate, "port"))
            return av_word, st, DONE, False
        if opcode == OP_SET_STATE:
            if not valid:
                return av_word, st, NO_EFFECT, False
            if st_get(st, "count") != command["count"]:
                return av_word, st, STALE, False
            st = replace_field(st, ST_FIELDS, "state", command["state"] & 3)
            return av_word, st, DONE, False
        if opcode == OP_BUILD:
            return av_word, st, DONE, False
        if opcode == OP_MIGRATE:
            if valid and state == ARMED and self.port_up[st_get(st, "alternate_port")]:
                av_word, st = self.migrate(av_word, st)
                return av_word, st, DONE, True
            return av_word, st, NO_EFFECT, False
        return av_word, st, NO_EFFECT, False

    def step(self):
        if self.dispatch() is not None:
            return True
        if self.scan_row():
            return True
        if self.lanes:
            self.retire()
            return True
        return self.end_walk_if_done()

    def run(self, limit=200000):
        for _ in range(limit):
            if not self.step():
                return
        raise RuntimeError("walker did not settle")

    # registers

    def status(self):
        walk = self.walk
        word = int(self.core_ready)
        if walk is not None:
            word |= 1 << 1 | walk.kind << 2 | walk.ports << 4
        word |= sum(int(up) << port for port, up in enumerate(self.port_reference)) << 8
        word |= int(self.firmware_walk is not None) << 12
        word |= int(self.qp_busy) << 13
        return word

    def register_read(self, address):
        if address & 3:
            return 0, SLVERR
        if address == 0x000:
            return self.lane_count | QP_COUNT << 8, OKAY
        if address == 0x004:
            return self.status(), OKAY
        if address == 0x008:
            return 0, OKAY
        if address == 0x010:
            return self.qp_opcode | self.qp_qpn << 16 | int(self.qp_busy) << 28 | self.qp_result << 29, OKAY
        if address == 0x014:
            return self.qp_count, OKAY
        if address == 0x018:
            return self.qp_state, OKAY
        if 0x020 <= address <= 0x02C:
            return self.qp_av[(address - 0x020) >> 2], OKAY
        if address == 0x030:
            return self.qp_st, OKAY
        if 0x040 <= address <= 0x04C:
            return self.qp_tpl[(address - 0x040) >> 2], OKAY
        if address == 0x050:
            return self.gid_index, OKAY
        if 0x060 <= address <= 0x06C:
            return self.gid_data[(address - 0x060) >> 2], OKAY
        if address == 0x070:
            return self.events.pop(), OKAY
        if address == 0x074:
            return len(self.events.entries) | self.events.overflow << 8, OKAY
        if address == 0x078:
            return self.events.enable, OKAY
        if 0x100 <= address < 0x180 and (address & 0x1F) <= 0x10:
            registers = self.ports[(address - 0x100) >> 5]
            offset = address & 0x1F
            if offset == 0x00:
                return registers.lid | registers.lmc << 16, OKAY
            if offset == 0x04:
                return registers.tclass | registers.hop_limit << 8, OKAY
            if offset == 0x08:
                return registers.flow_label, OKAY
            if offset == 0x0C:
                return registers.sl2vl & 0xFFFFFFFF, OKAY
            return registers.sl2vl >> 32, OKAY
        return 0, SLVERR

    def register_write(self, address, data):
        if address & 3:
            return SLVERR
        if address in (0x000, 0x004, 0x030, 0x070) or 0x040 <= address <= 0x04C:
            return OKAY
        if address == 0x008:
            if self.firmware_walk is not None:
                return SLVERR
            kind = data & 3
            ports = data >> 4 & 0xF if kind == WALK_MIGRATE else 1 << (data >> 8 & 3)
            if kind == WALK_REPORT:
                ports = 0
            self.walk_command(kind, ports)
            return OKAY
        if address == 0x010:
            if self.qp_busy or not OP_READ <= data & 7 <= OP_MIGRATE:
                return SLVERR
            self.qp_command_write(data & 7, data >> 16 & 0x3FF)
            return OKAY
        if address == 0x014:
            self.qp_count = data & 0xFF
            return OKAY
        if address == 0x018:
            self.qp_state = data & 7
            return OKAY
        if 0x020 <= address <= 0x02C:
            self.qp_av[(address - 0x020) >> 2] = data
            return OKAY
        if address == 0x050:
            if data >> 8 & 1:
                self.gid[data & 0xFF] = sum(word << (32 * i) for i, word in enumerate(self.gid_data))
            else:
                self.gid_data = [self.gid[data & 0xFF] >> (32 * i) & 0xFFFFFFFF for i in range(4)]
            self.gid_index = data & 0xFF
            return OKAY
        if 0x060 <= address <= 0x06C:
            self.gid_data[(address - 0x060) >> 2] = data
            return OKAY
        if address == 0x074:
            self.events.overflow = 0
            return OKAY
        if address == 0x078:
            self.events.enable = data & 0xF
            return OKAY
        if 0x100 <= address < 0x180 and (address & 0x1F) <= 0x10:
            registers = self.ports[(address - 0x100) >> 5]
            offset = address & 0x1F
            if offset == 0x00:
                registers.lid = data & 0xFFFF
                registers.lmc = data >> 16 & 7
            elif offset == 0x04:
                registers.tclass = data & 0xFF
                registers.hop_limit = data >> 8 & 0xFF
            elif offset == 0x08:
                registers.flow_label = data & 0xFFFFF
            elif offset == 0x0C:
                registers.sl2vl = registers.sl2vl & ~0xFFFFFFFF | data
            else:
                registers.sl2vl = registers.sl2vl & 0xFFFFFFFF | data << 32
            return OKAY
        return SLVERR

    def qp_command_write(self, opcode, qpn):
        self.qp_opcode = opcode
        self.qp_qpn = qpn
        if opcode == OP_READ:
            self.qp_av = [self.av[qpn] >> (32 * i) & 0xFFFFFFFF for i in range(4)]
            self.qp_st = self.st[qpn]
            self.qp_tpl = [self.tpl[qpn] >> (32 * i) & 0xFFFFFFFF for i in range(4)]
            self.qp_count = st_get(self.st[qpn], "count")
            self.qp_state = st_get(self.st[qpn], "state") | st_get(self.st[qpn], "valid") << 2
            self.qp_result = DONE
            return
        self.qp_busy = True
        self.qp_command = {
            "opcode": opcode,
            "qpn": qpn,
            "count": self.qp_count,
            "state": self.qp_state,
            "av": sum(word << (32 * i) for i, word in enumerate(self.qp_av)),
        }

    # axi transfers through the toggles

    def axi_accept(self, write, address, data=0):
        if not self.axi.ready(self.core_ready):
            raise RuntimeError("AXI transfer while the ready signals are low")
        self.axi.accept(write, address, data)

    def axi_complete(self):
        write, address, data = self.axi.outstanding
        if write:
            response = (self.register_write(address, data), 0)
        else:
            value, resp = self.register_read(address)
            response = (resp, value if resp == OKAY else 0)
        self.axi.answer(response)
        return response

    def axi_write(self, address, data):
        self.axi_accept(True, address, data)
        return self.axi_complete()[0]

    def axi_read(self, address):
        self.axi_accept(False, address)
        resp, value = self.axi_complete()
        return value, resp

    # firmware sequences through the registers

    def firmware_read(self, qpn):
        self.axi_write(0x010, OP_READ | qpn << 16)
        return {
            "av": sum(self.axi_read(0x020 + 4 * i)[0] << (32 * i) for i in range(4)),
            "st": self.axi_read(0x030)[0],
            "template": sum(self.axi_read(0x040 + 4 * i)[0] << (32 * i) for i in range(4)),
            "count": self.axi_read(0x014)[0],
        }

    def firmware_command(self, opcode, qpn, av_word=None, state=None, count=None):
        if av_word is not None:
            for i in range(4):
                self.axi_write(0x020 + 4 * i, av_word >> (32 * i) & 0xFFFFFFFF)
        if state is not None:
            self.axi_write(0x018, state)
        if count is not None:
            self.axi_write(0x014, count)
        return self.axi_write(0x010, opcode | qpn << 16)

    def firmware_result(self):
        value = self.axi_read(0x010)[0]
        return value >> 28 & 1, value >> 29 & 3

    def drain_events(self):
        events = []
        while True:
            event = self.axi_read(0x070)[0]
            if event == 0:
                return events
            events.append(event)


# self-checks

class CheckFailed(Exception):
    pass


def expect(actual, wanted, what):
    if actual != wanted:
        raise CheckFailed(f"{what}: got {actual!r}, expected {wanted!r}")


def path(port, dlid, grh=0, dgid_index=0):
    return make_av(dlid=dlid, sl=3, path_bits=1, static_rate=2, port=port, sgid_index=1,
                   dgid_index=dgid_index, pkey_index=5, ack_timeout=14, grh=grh)


def load_qp(model, qpn, primary, alternate, state, valid=1):
    model.firmware_command(OP_LOAD, qpn, av_word=alternate << 64 | primary, state=state | valid << 2)
    model.run()
    expect(model.firmware_result(), (0, DONE), f"LOAD of QP {qpn}")


def check_template():
    registers = PortRegisters(lid=0x1234, lmc=2, tclass=0x5A, hop_limit=64, flow_label=0xABCDE,
                              sl2vl=0x7 << 12)
    primary = make_av(dlid=0x0042, sl=3, path_bits=0x7F, static_rate=9, port=1, sgid_index=2,
                      dgid_index=7, pkey_index=3, ack_timeout=18, grh=1)
    template = build_template(primary, 1, ARMED, registers)
    expect(template_get(template, "vl"), 7, "VL from SL2VL")
    expect(template_get(template, "slid"), 0x1237, "SLID from LID, LMC and path bits")
    expect(template_get(template, "lnh"), 3, "LNH with GRH")
    expect(template_get(template, "flow_label"), 0xABCDE, "flow label")
    expect(template_get(template, "migreq"), 0, "MigReq when Armed")
    expect(template_get(template, "valid"), 1, "valid")
    expect(template >> 116, 0, "upper bits")
    expect(template_get(build_template(primary, 1, MIGRATED, registers), "migreq"), 1, "MigReq when Migrated")
    expect(template_get(build_template(primary, 1, 3, registers), "migreq"), 1, "MigReq for state code 3")
    expect(build_template(primary, 0, ARMED, registers), 0, "template of an invalid QP")
    plain = build_template(replace_field(primary, AV_FIELDS, "grh", 0), 1, ARMED, registers)
    expect((template_get(plain, "lnh"), template_get(plain, "tclass"), template_get(plain, "hop_limit")),
           (2, 0, 0), "fields without GRH")


def check_receive_verdicts():
    model = SkuaApm()
    model.axi_write(0x060, 0x11111111)
    model.axi_write(0x050, 0x100 | 9)
    load_qp(model, 5, path(0, 0x10, grh=1, dgid_index=9), path(1, 0x20), ARMED)
    expect(model.receive_check(5, 0, 0x10, False, grh=True, sgid=0x11111111), (ACCEPT, 0), "primary path")
    expect(model.receive_check(5, 0, 0x10, False, grh=True, sgid=0x22), (REJECT, 0), "primary, wrong SGID")
    expect(model.receive_check(5, 1, 0x20, False), (REJECT, 1), "alternate without MigReq")
    expect(model.receive_check(5, 2, 0x10, False), (REJECT, 0), "unknown port")
    expect(model.requests, [], "no posts yet")
    expect(model.receive_check(5, 1, 0x20, True), (MIGRATE, 1), "alternate with MigReq")
    expect(model.requests, [(POST_MIGRATE, 5)], "MIGRATE posted")
    expect(model.receive_check(6, 0, 0x10, False), (INVALID, 0), "invalid QP")
    model.run()
    expect(st_get(model.st[5], "primary_port"), 1, "migrated onto port 1")
    expect(model.drain_events(), [EVENT_MIGRATIONS_PENDING << 28], "one pending event")


def check_migrate_walk():
    model = SkuaApm()
    for qpn in (0, 1, 6, 700):
        load_qp(model, qpn, path(0, 0x100 + qpn), path(1, 0x200 + qpn), ARMED)
    load_qp(model, 9, path(0, 0x109), path(2, 0x209), ARMED)
    load_qp(model, 10, path(3, 0x10A), path(1, 0x20A), ARMED)
    model.port_change(2, False)
    model.run()
    model.drain_events()
    model.port_change(0, False)
    model.run()
    for qpn in (0, 1, 6, 700):
        expect(st_get(model.st[qpn], "state"), MIGRATED, f"QP {qpn} migrated")
        expect(template_get(model.tpl[qpn], "port"), 1, f"QP {qpn} template on port 1")
        expect(st_get(model.st[qpn], "count"), 1, f"QP {qpn} count")
    expect(st_get(model.st[9], "state"), ARMED, "QP 9 skipped, alternate down")
    expect(st_get(model.st[10], "state"), ARMED, "QP 10 on another port")
    expect(model.drain_events(), [port_change_event(0, False), walk_end_event(WALK_MIGRATE, 1, 4, 1)],
           "port change and walk end")


def check_join_and_wrap():
    model = SkuaApm()
    load_qp(model, 8, path(1, 0x18), path(2, 0x28), ARMED)
    load_qp(model, 900, path(0, 0x19), path(2, 0x29), ARMED)
    model.port_change(0, False)
    while model.walk.row <= 100:
        model.step()
    model.port_change(1, False)
    model.run()
    expect(st_get(model.st[8], "state"), MIGRATED, "row passed before the join is covered by the wrap")
    expect(st_get(model.st[900], "state"), MIGRATED, "port 0 QP")
    events = model.drain_events()
    expect(events[-1], walk_end_event(WALK_MIGRATE, 3, 2, 0), "one walk end for the joined set")
    expect(sum(1 for event in events if event >> 28 == EVENT_WALK_END), 1, "one walk")


def check_rearm_and_arm():
    model = SkuaApm()
    load_qp(model, 12, path(0, 0x31), path(1, 0x32), ARMED)
    model.port_change(0, False)
    model.run()
    model.port_change(0, True)
    model.axi_write(0x008, WALK_REARM | 0 << 8)
    model.run()
    expect(st_get(model.st[12], "state"), REARM, "re-armed")
    expect(template_get(model.tpl[12], "migreq"), 0, "template rebuilt without MigReq")
    expect(model.receive_check(12, 1, 0x32, False), (ACCEPT, 0), "packet on the new primary")
    model.run()
    expect(st_get(model.st[12], "state"), ARMED, "armed by the receive check")
    events = model.drain_events()
    expect(events[-1], walk_end_event(WALK_REARM, 1, 1, 0), "re-arm walk end")


def check_rebuild_after_port_change():
    model = SkuaApm()
    load_qp(model, 3, path(2, 0x40), path(3, 0x41), ARMED)
    model.axi_write(0x100 + 0x20 * 2, 0x0055)
    expect(template_get(model.lookup(3), "slid"), 0, "template keeps the old SLID")
    model.axi_write(0x008, WALK_REBUILD | 2 << 8)
    model.run()
    expect(template_get(model.lookup(3), "slid"), 0x0055, "rebuilt SLID")


def check_firmware_commands():
    model = SkuaApm()
    load_qp(model, 20, path(0, 0x50), path(1, 0x51), ARMED)
    read = model.firmware_read(20)
    expect(read["template"], model.tpl[20], "READ returns the template")
    model.port_change(0, False)
    model.run()
    new_alternate = path(2, 0x52)
    model.firmware_command(OP_LOAD_ALT, 20, av_word=new_alternate << 64, count=read["count"])
    model.run()
    expect(model.firmware_result(), (0, STALE), "LOAD_ALT after a migration")
    expect(alternate_av(model.av[20]), path(0, 0x50), "alternate kept")
    read = model.firmware_read(20)
    model.firmware_command(OP_LOAD_ALT, 20, av_word=new_alternate << 64, count=read["count"])
    model.run()
    expect(model.firmware_result(), (0, DONE), "LOAD_ALT with the current count")
    expect(st_get(model.st[20], "alternate_port"), 2, "alternate port bound")
    model.firmware_command(OP_SET_STATE, 21, state=REARM, count=0)
    model.run()
    expect(model.firmware_result(), (0, NO_EFFECT), "SET_STATE on an invalid QP")
    model.firmware_command(OP_SET_STATE, 20, state=REARM, count=read["count"])
    model.run()
    expect(model.firmware_result(), (0, DONE), "SET_STATE")
    expect(template_get(model.tpl[20], "migreq"), 0, "SET_STATE rebuilds the template")
    model.firmware_command(OP_MIGRATE, 20)
    model.run()
    expect(model.firmware_result(), (0, NO_EFFECT), "MIGRATE of a QP in Rearm")
    expect(model.axi_write(0x010, OP_BUILD | 20 << 16), OKAY, "BUILD accepted")
    expect(model.axi_write(0x010, OP_BUILD | 20 << 16), SLVERR, "QP_CMD write while busy")
    model.run()


def check_case_held_check_leaves_bank():
    model = SkuaApm()
    qpns = [4 * i for i in range(12)]
    for qpn in qpns:
        load_qp(model, qpn, path(0, 0x60), path(1, 0x61), ARMED)
    for qpn in qpns:
        expect(model.receive_check(qpn, 1, 0x61, True), (MIGRATE, 1), f"check of QP {qpn}")
    model.run()
    expect(model.receive_holds > 0, True, "checks held for queue room")
    for qpn in qpns:
        expect(st_get(model.st[qpn], "state"), MIGRATED, f"QP {qpn} migrated")


def check_case_armed_behind_scan():
    model = SkuaApm()
    load_qp(model, 30, path(0, 0x70), path(1, 0x71), REARM)
    expect(model.receive_check(30, 0, 0x70, False), (ACCEPT, 0), "ARM posted")
    model.port_change(0, False)
    model.dispatch()
    while model.walk.rows_left:
        model.scan_row()
    expect(model.candidates, [], "QP 30 behind the scan")
    model.run()
    expect(st_get(model.st[30], "state"), MIGRATED, "ARM with primary down migrates in the same pass")
    expect(st_get(model.st[30], "primary_port"), 1, "on the alternate")
    load_qp(model, 31, path(0, 0x72), path(1, 0x73), ARMED)
    expect(st_get(model.st[31], "state"), MIGRATED, "LOAD Armed with primary down migrates")
    model.port_change(2, False)
    model.run()
    load_qp(model, 33, path(0, 0x76), path(2, 0x77), ARMED)
    expect(st_get(model.st[33], "state"), ARMED, "both ports down: stays Armed")


def fall_together(model, qpns):
    model.port_change(0, False)
    model.port_change(1, False)
    model.run()
    for qpn in qpns:
        expect(st_get(model.st[qpn], "state"), ARMED, f"QP {qpn} skipped with both ports down")
    model.port_change(1, True)
    model.run()
    model.drain_events()


def pending_count(events):
    return sum(1 for event in events if event >> 28 == EVENT_MIGRATIONS_PENDING)


def expect_migrated(model, qpn, count, what):
    expect(st_get(model.st[qpn], "state"), MIGRATED, f"{what} migrates QP {qpn} in the same pass")
    expect(st_get(model.st[qpn], "primary_port"), 1, f"{what} leaves QP {qpn} on the live port")
    expect(st_get(model.st[qpn], "count"), count, f"{what} counts the migration of QP {qpn}")
    expect(st_get(model.st[qpn], "unreported"), 1, f"QP {qpn} unreported")
    expect(template_get(model.lookup(qpn), "migreq"), 1, f"template of QP {qpn} from the new primary")


def check_case_writing_lanes_migrate():
    model = SkuaApm()
    load_qp(model, 70, path(0, 0xA0), path(1, 0xA1), ARMED)
    load_qp(model, 71, path(0, 0xA2), path(1, 0xA3), ARMED)
    model.drain_events()
    fall_together(model, (70, 71))
    read = model.firmware_read(70)
    model.firmware_command(OP_LOAD_ALT, 70, av_word=path(1, 0xA4) << 64, count=read["count"])
    model.run()
    expect(model.firmware_result(), (0, DONE), "LOAD_ALT")
    expect_migrated(model, 70, 1, "LOAD_ALT")
    model.firmware_command(OP_BUILD, 71)
    model.run()
    expect(model.firmware_result(), (0, DONE), "BUILD")
    expect_migrated(model, 71, 1, "BUILD")
    expect(pending_count(model.drain_events()), 1, "one MIGRATIONS_PENDING for both")

    # a lane that writes nothing leaves the QP as it is
    model = SkuaApm()
    load_qp(model, 72, path(0, 0xA6), path(1, 0xA7), ARMED)
    fall_together(model, (72,))
    model.firmware_command(OP_LOAD_ALT, 72, av_word=path(1, 0xA8) << 64, count=5)
    model.run()
    expect(model.firmware_result(), (0, STALE), "stale LOAD_ALT")
    expect(st_get(model.st[72], "state"), ARMED, "stale LOAD_ALT writes nothing")

    model = SkuaApm()
    load_qp(model, 73, path(0, 0xAA), path(1, 0xAB), ARMED)
    fall_together(model, (73,))
    model.axi_write(0x008, WALK_REBUILD | 0 << 8)
    model.run()
    expect_migrated(model, 73, 1, "REBUILD walk")
    events = model.drain_events()
    expect(pending_count(events), 1, "REBUILD walk posts MIGRATIONS_PENDING")
    expect([event for event in events if event >> 28 == EVENT_WALK_END],
           [walk_end_event(WALK_REBUILD, 1, 1, 0)], "REBUILD walk counts the QP as rebuilt")

    # a REPORT lane reports what it read, and the QP stays unreported
    model = SkuaApm()
    load_qp(model, 74, path(2, 0xAC), path(3, 0xAD), ARMED)
    model.port_change(2, False)
    model.run()
    load_qp(model, 74, path(0, 0xAE), path(1, 0xAF), ARMED)
    expect(st_get(model.st[74], "unreported"), 1, "LOAD keeps the unreported bit")
    fall_together(model, (74,))
    model.axi_write(0x008, WALK_REPORT)
    model.run()
    expect_migrated(model, 74, 2, "REPORT walk")
    events = model.drain_events()
    expect([event for event in events if event >> 28 == EVENT_QP_REPORT],
           [qp_report_event(74, 1, 0)], "QP_REPORT with the count and port read")
    expect(pending_count(events), 1, "REPORT walk posts MIGRATIONS_PENDING")


def check_case_receive_migrate_while_held():
    model = SkuaApm()
    load_qp(model, 40, path(0, 0x80), path(1, 0x81), ARMED)
    read = model.firmware_read(40)
    model.firmware_command(OP_LOAD_ALT, 40, av_word=path(1, 0x81) << 64, count=read["count"])
    lane = model.dispatch()
    expect((lane.op, lane.qpn), ("firmware", 40), "lane holds QP 40 for LOAD_ALT")
    expect(model.receive_check(40, 1, 0x81, True), (MIGRATE, 1), "check during LOAD_ALT")
    expect(model.requests, [(POST_MIGRATE, 40)], "request queued although the QP is held")
    expect(model.post_request(POST_MIGRATE, 40), False, "identical waiting request dropped")
    expect(model.dispatch(), None, "queue head waits while the QP is held")
    model.run()
    expect(model.firmware_result(), (0, DONE), "LOAD_ALT done")
    expect(st_get(model.st[40], "state"), MIGRATED, "receive MIGRATE applied after LOAD_ALT")
    expect(st_get(model.st[40], "count"), 1, "one migration")


def check_case_core_reset_during_transfer():
    model = SkuaApm()
    load_qp(model, 50, path(0, 0x90), path(1, 0x91), ARMED)
    model.axi_accept(True, 0x010, OP_READ | 50 << 16)
    expect(model.axi.request_toggle != model.axi.ack_toggle, True, "transfer open on the toggles")
    model.core_reset()
    expect(model.axi.response, (SLVERR, 0), "transfer answered with SLVERR")
    expect((model.axi.request_toggle, model.axi.ack_toggle), (0, 0), "toggles at zero")
    expect(model.axi.ready(model.core_ready), False, "ready low during reset and sweep")
    model.release_core_reset()
    expect(model.axi.ready(model.core_ready), True, "ready after the sweep")
    expect(model.axi_read(0x004)[0] & 1, 1, "first access after the sweep")
    expect(model.st[50], 0, "QP swept")
    model.axi_accept(False, 0x000)
    model.cfg_reset()
    expect(model.axi.response, None, "cfg reset drops the response")
    model.release_cfg_reset()
    expect(model.axi_read(0x000), (4 | QP_COUNT << 8, OKAY), "first access after the cfg reset")


def check_case_report_waits_outside_lanes():
    model = SkuaApm()
    qpns = [4 * i + 1 for i in range(20)]
    for qpn in qpns:
        load_qp(model, qpn, path(0, 0xA0), path(1, 0xA1), ARMED)
    load_qp(model, 2, path(2, 0xA2), path(3, 0xA3), ARMED)
    model.port_change(0, False)
    model.run()
    expect(len(model.events.entries), 2, "port change and walk end")
    model.axi_write(0x008, WALK_REPORT)
    model.run()
    expect(model.walk.kind, WALK_REPORT, "REPORT waits for event space")
    expect(model.lanes, [], "no lane held while REPORT waits")
    expect(model.events.report_entries(), REPORT_ENTRIES, "REPORT holds 12 entries")
    model.port_change(2, False)
    model.run()
    expect(st_get(model.st[2], "state"), MIGRATED, "failover runs while REPORT waits")
    expect(model.events.overflow, 0, "summary events kept")
    reported = []
    for _ in range(100):
        for event in model.drain_events():
            if event >> 28 == EVENT_QP_REPORT:
                reported.append(event & 0x3FF)
        model.run()
        if model.walk is None and not model.events.entries:
            break
    expect(sorted(reported), sorted(qpns + [2]), "every migrated QP reported once")


def check_event_queue():
    model = SkuaApm()
    # ten falls post a port change and a walk end each, ten rises a port change
    for i in range(20):
        model.port_change(3, i % 2 == 1)
        model.run()
    expect(len(model.events.entries), EVENT_ENTRIES, "queue full")
    expect(model.events.overflow, 14, "overflow count")
    expect(model.axi_read(0x074)[0], EVENT_ENTRIES | 14 << 8, "EVT_STATUS")
    model.axi_write(0x074, 0)
    expect(model.axi_read(0x074)[0] >> 8, 0, "overflow cleared")
    model.axi_write(0x078, 0)
    expect(model.events.irq(), False, "irq masked")
    model.axi_write(0x078, 1 << (EVENT_PORT_CHANGE - 1))
    expect(model.events.irq(), True, "irq for port changes")


def check_registers():
    model = SkuaApm(lanes=3)
    expect(model.axi_read(0x000), (3 | QP_COUNT << 8, OKAY), "CONFIG")
    expect(model.axi_read(0x07C), (0, SLVERR), "unmapped read")
    expect(model.axi_read(0x102), (0, SLVERR), "unaligned read")
    expect(model.axi_write(0x200, 1), SLVERR, "unmapped write")
    expect(model.axi_write(0x010, 7 | 5 << 16), SLVERR, "unknown QP_CMD opcode")
    expect(model.axi_write(0x010, 0 | 5 << 16), SLVERR, "QP_CMD opcode 0")
    expect(model.qp_busy, False, "unknown opcode dropped")
    expect(model.axi_write(0x000, 1), OKAY, "write to a RO register")
    model.axi_write(0x100 + 0x20 * 3 + 0x10, 0x89ABCDEF)
    expect(model.axi_read(0x100 + 0x20 * 3 + 0x10)[0], 0x89ABCDEF, "SL2VL1")
    expect(model.ports[3].sl2vl >> 60, 0x8, "VL of SL 15")
    model.axi_write(0x060, 0xCAFE)
    model.axi_write(0x050, 0x100 | 200)
    model.axi_write(0x060, 0)
    model.axi_write(0x050, 200)
    expect(model.axi_read(0x060)[0], 0xCAFE, "GID read back")
    model.port_change(1, False)
    expect(model.axi_write(0x008, WALK_REARM | 1 << 8), OKAY, "walk command while a walk runs")
    expect(model.axi_read(0x004)[0] >> 12 & 1, 1, "firmware walk pending")
    expect(model.axi_write(0x008, WALK_REBUILD), SLVERR, "second walk command while one is pending")


def run_until(model, condition, limit=10000):
    for _ in range(limit):
        if condition():
            return
        if not model.step():
            break
    raise CheckFailed("condition never reached")


def lanes_of(model, walk):
    return sum(1 for lane in model.lanes if lane.walk is walk)


def check_preempted_walk_counts():
    model = SkuaApm()
    qpns = [4 * i + 2 for i in range(8)]
    for qpn in qpns:
        load_qp(model, qpn, path(0, 0xB0), path(1, 0xB1), MIGRATED)
    model.drain_events()

    # a rearm walk counts each qp once across its two runs
    model.axi_write(0x008, WALK_REARM | 1 << 8)
    run_until(model, lambda: model.walk.done >= 2)
    model.port_change(2, False)
    expect(model.walk.kind, WALK_MIGRATE, "port-down preempts the rearm walk")
    model.run()
    expect(model.drain_events(), [port_change_event(2, False), walk_end_event(WALK_MIGRATE, 4, 0, 0),
                                  walk_end_event(WALK_REARM, 2, 8, 0)], "rearm walk counted once")

    # a rebuild walk counts the templates of its first run again
    model.axi_write(0x008, WALK_REBUILD | 0 << 8)
    run_until(model, lambda: model.walk.done >= 3)
    first_run = model.walk.done + lanes_of(model, model.walk)
    model.port_change(3, False)
    model.run()
    expect(model.drain_events(), [port_change_event(3, False), walk_end_event(WALK_MIGRATE, 8, 0, 0),
                                  walk_end_event(WALK_REBUILD, 1, first_run + 8, 0)],
           "rebuild walk counts both runs")


def check_firmware_migrate_walk():
    model = SkuaApm()
    load_qp(model, 60, path(0, 0xC0), path(1, 0xC1), ARMED)
    load_qp(model, 61, path(2, 0xC2), path(3, 0xC3), MIGRATED)
    model.drain_events()
    expect(model.axi_write(0x008, WALK_MIGRATE | 0 << 4), OKAY, "empty migrate walk accepted")
    expect((model.walk, model.axi_read(0x004)[0] >> 12 & 1), (None, 0), "empty migrate walk does nothing")
    model.run()
    expect(model.drain_events(), [], "no walk end for an empty set")

    # a firmware migrate walk preempts a rearm walk as a port-down does
    model.axi_write(0x008, WALK_REARM | 3 << 8)
    expect(model.axi_write(0x008, WALK_MIGRATE | 1 << 4), OKAY, "migrate walk during a rearm walk")
    expect((model.walk.kind, model.axi_read(0x004)[0] >> 12 & 1), (WALK_MIGRATE, 0), "taken at once")
    model.run()
    expect(st_get(model.st[60], "state"), MIGRATED, "QP 60 migrated")
    expect(st_get(model.st[61], "state"), REARM, "QP 61 re-armed after the restart")
    expect(model.drain_events(), [walk_end_event(WALK_MIGRATE, 1, 1, 0), walk_end_event(WALK_REARM, 8, 1, 0)],
           "migrate walk, then the restarted rearm walk")


CHECKS = [
    check_template,
    check_receive_verdicts,
    check_migrate_walk,
    check_join_and_wrap,
    check_rearm_and_arm,
    check_rebuild_after_port_change,
    check_firmware_commands,
    check_case_held_check_leaves_bank,
    check_case_armed_behind_scan,
    check_case_writing_lanes_migrate,
    check_case_receive_migrate_while_held,
    check_case_core_reset_during_transfer,
    check_case_report_waits_outside_lanes,
    check_event_queue,
    check_registers,
    check_preempted_walk_counts,
    check_firmware_migrate_walk,
]


def main():
    failures = 0
    for check in CHECKS:
        try:
            check()
        except (CheckFailed, RuntimeError) as failure:
            failures += 1
            print(f"FAIL {check.__name__}: {failure}")
        else:
            print(f"pass {check.__name__}")
    print(f"{len(CHECKS) - failures} of {len(CHECKS)} checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
