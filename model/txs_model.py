from collections import deque
from dataclasses import dataclass, field

WAYS = 4
SETS = 256
BATCH_MAX = 8
SEQ_MASK = (1 << 24) - 1

CONFIG_WRITE = 0xF0
CONFIG_READ = 0xF1
CONFIG_FLUSH = 0xF2

OP_FILL = 1
OP_WRITEBACK = 2

STATUS_OK = 0x00
STATUS_NO_REG = 0x01
STATUS_RESERVED_OP = 0x02
STATUS_ABSENT = 0x10
STATUS_WRITTEN = 0x12
STATUS_PINNED = 0x13

REG_MTU_SHIFT = 0x0000
REG_PIN_LIMIT = 0x0001
COUNTERS = {
    0x0010: "DESC_ACCEPTED",
    0x0011: "DESC_ISSUED",
    0x0012: "LOOKUP_HIT",
    0x0013: "LOOKUP_MISS",
    0x0014: "WRITEBACKS",
    0x0015: "REL_UNKNOWN",
    0x0016: "REL_OVERCOUNT",
    0x0017: "FILL_UNEXPECTED",
}


# formats

def pack_descriptor(qpn, opcode=0, length=0, handle=0):
    return (handle << 64) | (length << 32) | (opcode << 24) | qpn


def unpack_descriptor(word):
    return {
        "qpn": word & 0xFFFFFF,
        "opcode": (word >> 24) & 0xFF,
        "length": (word >> 32) & 0xFFFFFFFF,
        "handle": word >> 64,
    }


def pack_context(psn=0, msn=0, credits=0, rate=0, key=0, reserved=0):
    return (reserved << 112) | (key << 80) | (rate << 64) | (credits << 48) | (msn << 24) | psn


def unpack_context(word):
    return {
        "psn": word & SEQ_MASK,
        "msn": (word >> 24) & SEQ_MASK,
        "credits": (word >> 48) & 0xFFFF,
        "rate": (word >> 64) & 0xFFFF,
        "key": (word >> 80) & 0xFFFFFFFF,
        "reserved": word >> 112,
    }


def pack_release(qpn, way, count):
    return (count << 26) | (way << 24) | qpn


def response_word(status, value=0):
    return (status << 32) | (value & 0xFFFFFFFF)


def packet_count(length, mtu_shift, one_minimum=True):
    count = -(-length // (1 << mtu_shift))
    if one_minimum:
        return max(1, count)
    return count


def update_context(context, length, mtu_shift, one_minimum=True):
    psn = (context + packet_count(length, mtu_shift, one_minimum)) & SEQ_MASK
    msn = (((context >> 24) + 1) & SEQ_MASK) << 24
    return (context & ~((1 << 48) - 1)) | msn | psn


@dataclass
class Beat:
    context: int
    descriptor: int
    last: bool
    way: int

    @property
    def data(self):
        return (self.context << 128) | self.descriptor


@dataclass
class Line:
    tag: int
    state: int = 0
    pins: int = 0
    dirty: bool = True
    filling: bool = True
    recent: bool = False


# requests are served in order, and a writeback's data is taken with its request
class ContextMemory:
    def __init__(self, contexts=None):
        self.contexts = dict(contexts or {})

    def read(self, qpn):
        return self.contexts.get(qpn, 0)

    def write(self, qpn, data):
        self.contexts[qpn] = data


@dataclass
class Connection:
    waiting: deque = field(default_factory=deque)
    need_lookup: bool = True
    prepinned: bool = False


class Txs:
    def __init__(self, memory=None, auto_fill=True, one_packet_minimum=True):
        self.memory = memory if memory is not None else ContextMemory()
        self.auto_fill = auto_fill
        self.one_packet_minimum = one_packet_minimum
        self.reset()

    def reset(self):
        self.mtu_shift = 10
        self.pin_limit = 64
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.lines = [[None] * WAYS for _ in range(SETS)]
        self.ingress = deque()
        self.connections = {}
        self.accepted = 0
        self.pending_fills = deque()
        self.beats = []
        self.requests = []
        self.writebacks = []

    # ports

    def send(self, word, run=True):
        self.ingress.append(word)
        if run:
            self.run()

    def send_descriptor(self, qpn, length=0, opcode=0, handle=0, run=True):
        self.send(pack_descriptor(qpn, opcode, length, handle), run)

    def release(self, word):
        qpn = word & 0xFFFFFF
        way = (word >> 24) & 0x3
        count = word >> 26
        line = self.lines[qpn & 0xFF][way]
        if line is None or line.tag != qpn >> 8:
            self.counters["REL_UNKNOWN"] += 1
        else:
            if count > line.pins:
                self.counters["REL_OVERCOUNT"] += 1
            line.pins = max(0, line.pins - count)
        self.run()

    def fill(self, data):
        self.write_fill(data)
        self.run()

    def write_fill(self, data):
        if not self.pending_fills:
            self.counters["FILL_UNEXPECTED"] += 1
            return
        qpn, way = self.pending_fills.popleft()
        line = self.lines[qpn & 0xFF][way]
        line.state = data
        line.filling = False

    # cache

    def find(self, qpn):
        for way, line in enumerate(self.lines[qpn & 0xFF]):
            if line is not None and line.tag == qpn >> 8:
                return way, line
        return None, None

    def victim(self, qpn):
        ways = self.lines[qpn & 0xFF]
        start = (qpn >> 8) & 0x3
        order = [(start + step) % WAYS for step in range(WAYS)]
        for way in order:
            if ways[way] is None:
                return way
        candidates = [way for way in order if ways[way].pins == 0 and not ways[way].filling]
        for way in candidates:
            if not ways[way].recent:
                return way
        return candidates[0] if candidates else None

    def write_back(self, qpn, line):
        self.requests.append((OP_WRITEBACK, qpn))
        self.writebacks.append(line.state)
        self.memory.write(qpn, line.state)
        self.counters["WRITEBACKS"] += 1

    def lookup(self, qpn, connection):
        way, line = self.find(qpn)
        if line is not None:
            self.counters["LOOKUP_HIT"] += 1
            line.recent = True
            if line.pins < self.pin_limit:
                line.pins += 1
                line.dirty = True
                connection.prepinned = True
            return True
        way = self.victim(qpn)
        if way is None:
            return False
        self.counters["LOOKUP_MISS"] += 1
        old = self.lines[qpn & 0xFF][way]
        if old is not None and old.dirty:
            self.write_back((old.tag << 8) | (qpn & 0xFF), old)
        self.lines[qpn & 0xFF][way] = Line(tag=qpn >> 8, pins=1)
        connection.prepinned = True
        self.requests.append((OP_FILL, qpn))
        self.pending_fills.append((qpn, way))
        if self.auto_fill:
            self.write_fill(self.memory.read(qpn))
        return True

    # scheduling

    def run(self):
        progress = True
        while progress:
            progress = self.take_ingress() or self.issue_batch()

    def take_ingress(self):
        if not self.ingress:
            return False
        word = self.ingress[0]
        opcode = (word >> 24) & 0xFF
        if opcode >= 0xF0:
            if not self.idle():
                return False
            self.ingress.popleft()
            self.configure(word)
            return True
        self.ingress.popleft()
        self.counters["DESC_ACCEPTED"] += 1
        qpn = word & 0xFFFFFF
        connection = self.connections.setdefault(qpn, Connection())
        if not connection.waiting:
            connection.need_lookup = True
        connection.waiting.append((self.accepted, word))
        self.accepted += 1
        return True

    def idle(self):
        return not self.pending_fills and all(not c.waiting for c in self.connections.values())

    def ready(self, qpn, connection):
        way, line = self.find(qpn)
        if line is None:
            return None
        if line.filling:
            return None
        if not connection.prepinned and line.pins >= self.pin_limit:
            return None
        return way

    def issue_batch(self):
        waiting = sorted((c.waiting[0][0], qpn) for qpn, c in self.connections.items() if c.waiting)
        for _, qpn in waiting:
            connection = self.connections[qpn]
            way, line = self.find(qpn)
            if line is None or connection.need_lookup:
                # first entry of the connection, or its line was replaced
                if self.lookup(qpn, connection):
                    connection.need_lookup = False
                    return True
                continue
            way = self.ready(qpn, connection)
            if way is None:
                continue
            line = self.lines[qpn & 0xFF][way]
            if connection.prepinned:
                connection.prepinned = False
            else:
                line.pins += 1
            line.dirty = True
            count = min(BATCH_MAX, len(connection.waiting))
            members = [connection.waiting.popleft()[1] for _ in range(count)]
            for index, descriptor in enumerate(members):
                length = (descriptor >> 32) & 0xFFFFFFFF
                self.beats.append(Beat(line.state, descriptor, index == count - 1, way))
                line.state = update_context(line.state, length, self.mtu_shift,
                                            self.one_packet_minimum)
                self.counters["DESC_ISSUED"] += 1
            return True
        return False

    # configuration packets

    def configure(self, word):
        fields = unpack_descriptor(word)
        opcode = fields["opcode"]
        address = fields["handle"] & 0xFFFF
        if opcode == CONFIG_WRITE:
            status, value = self.write_register(address, fields["length"])
        elif opcode == CONFIG_READ:
            status, value = self.read_register(address)
        elif opcode == CONFIG_FLUSH:
            status, value = self.flush(fields["qpn"]), 0
        else:
            status, value = STATUS_RESERVED_OP, 0
        self.beats.append(Beat(response_word(status, value), word, True, 0))

    def read_register(self, address):
        if address == REG_MTU_SHIFT:
            return STATUS_OK, self.mtu_shift
        if address == REG_PIN_LIMIT:
            return STATUS_OK, self.pin_limit
        if address in COUNTERS:
            return STATUS_OK, self.counters[COUNTERS[address]] & 0xFFFFFFFF
        return STATUS_NO_REG, 0

    def write_register(self, address, value):
        if address == REG_MTU_SHIFT:
            self.mtu_shift = value & 0xF
            return STATUS_OK, self.mtu_shift
        if address == REG_PIN_LIMIT:
            self.pin_limit = (value & 0xFF) or 1
            return STATUS_OK, self.pin_limit
        if address in COUNTERS:
            self.counters[COUNTERS[address]] = 0
            return STATUS_OK, 0
        return STATUS_NO_REG, 0

    def flush(self, qpn):
        way, line = self.find(qpn)
        if line is None:
            return STATUS_ABSENT
        if line.pins:
            return STATUS_PINNED
        self.lines[qpn & 0xFF][way] = None
        self.write_back(qpn, line)
        return STATUS_WRITTEN
