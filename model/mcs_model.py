# Multicast credit scheduler reference model

import re
from collections import deque
from pathlib import Path

PACKAGE = Path(__file__).resolve().parent.parent / "rtl" / "mcs_pkg.sv"


def package_size(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise ValueError(f"{PACKAGE} has no size {name}")
    return int(match.group(1))


# Queues per slice follow the design's package, so the cases track a resize.
QUEUES = package_size("QUEUES")
SLICES = 4
DESTS = 64
DESC_BITS = 40
COUNTER_MAX = 1023
RING_NODE = 0x0D
FRAME_BYTES = 7
PASS_DELAY = 2

STATUS_OK = 0x00
STATUS_BUSY = 0x01
STATUS_NO_REGISTER = 0x02

ALL_DESTS = (1 << DESTS) - 1


class CheckError(Exception):
    pass


def popcount(value):
    return bin(value).count("1")


def queue_slice(queue_id):
    return queue_id & 0x3


def queue_local(queue_id):
    return queue_id >> 2


def queue_id(local, slice_index):
    return (local << 2) | slice_index


def is_bad_enqueue(dest, queue):
    return dest == 0 or queue_local(queue) >= QUEUES


# Register map

class Register:
    def __init__(self, address, name, access, reset, mask):
        self.address = address
        self.name = name
        self.access = access
        self.reset = reset
        self.mask = mask


REGISTERS = [
    Register(0x00, "ID", "RO", 0x4D435301, 0xFFFFFFFF),
    Register(0x01, "AGE_LIMIT", "RW", 64, 0xFFF),
    Register(0x02, "DROP_LIMIT", "RW", 2048, 0xFFF),
    Register(0x03, "RETURN_TIMEOUT", "RW", 256, 0xFFF),
    Register(0x04, "HIGH_WATER", "RW", 384, 0x1FF),
    Register(0x05, "STATUS", "RW1C", 0, 0x1),
    Register(0x06, "BAD_COUNT", "RO", 0, 0xFFFFFFFF),
    Register(0x07, "ENQ_COUNT", "RO", 0, 0xFFFFFFFF),
]
for index in range(SLICES):
    REGISTERS.append(Register(0x08 + index, f"COPY_COUNT{index}", "RO", 0, 0xFFFFFFFF))
for index in range(SLICES):
    REGISTERS.append(Register(0x0C + index, f"PARTIAL_COUNT{index}", "RO", 0, 0xFFFFFFFF))
for index in range(SLICES):
    REGISTERS.append(Register(0x10 + index, f"DROP_COUNT{index}", "RO", 0, 0xFFFFFFFF))
REGISTERS.append(Register(0x14, "GRANT_COUNT", "RO", 0, 0xFFFFFFFF))
REGISTERS.append(Register(0x15, "RETURN_COUNT", "RO", 0, 0xFFFFFFFF))

REGISTER_BY_ADDRESS = {register.address: register for register in REGISTERS}
REGISTER_BY_NAME = {register.name: register for register in REGISTERS}


class RegisterFile:
    """Core-domain registers as the ring sees them."""

    def __init__(self):
        self.values = {}
        self.reset()

    def reset(self):
        self.values = {register.address: register.reset for register in REGISTERS}

    def value(self, name):
        return self.values[REGISTER_BY_NAME[name].address]

    def count(self, name, amount=1):
        address = REGISTER_BY_NAME[name].address
        self.values[address] = (self.values[address] + amount) & 0xFFFFFFFF

    def set_status(self):
        self.values[REGISTER_BY_NAME["STATUS"].address] |= 1

    def read(self, address):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return STATUS_NO_REGISTER, 0
        return STATUS_OK, self.values[address]

    def write(self, address, data):
        register = REGISTER_BY_ADDRESS.get(address)
        if register is None:
            return STATUS_NO_REGISTER, 0

        # apply the access kind
        if register.access == "RO":
            return STATUS_NO_REGISTER, 0
        if register.access == "RW":
            self.values[address] = data & register.mask
        else:
            self.values[address] &= ~(data & register.mask)
        return STATUS_OK, data


# Ring frames

def encode_frame(write, response, node, address, data, status):
    header = 0x80 | (int(write) << 6) | (int(response) << 5) | (node & 0x1F)
    return [header, address & 0xFF,
            (data >> 24) & 0xFF, (data >> 16) & 0xFF, (data >> 8) & 0xFF, data & 0xFF,
            status & 0xFF]


def decode_frame(frame):
    if len(frame) != FRAME_BYTES or not frame[0] & 0x80:
        raise CheckError(f"not a frame: {frame}")
    header = frame[0]
    return {
        "write": (header >> 6) & 1,
        "response": (header >> 5) & 1,
        "node": header & 0x1F,
        "address": frame[1],
        "data": (frame[2] << 24) | (frame[3] << 16) | (frame[4] << 8) | frame[5],
        "status": frame[6],
    }


def frame_word(frame):
    word = 0
    for byte in frame:
        word = (word << 8) | byte
    return word


class RingNode:
    """Ring node at transaction level: a frame in, the frame that leaves."""

    def __init__(self, registers, node=RING_NODE):
        self.registers = registers
        self.node = node
        self.core_ready = True

    def handle(self, frame):
        fields = decode_frame(frame)

        # pass responses and other nodes' frames unchanged
        if fields["response"] or fields["node"] != self.node:
            return list(frame)

        # answer busy while the core is in reset
        if not self.core_ready:
            return encode_frame(fields["write"], 1, self.node, fields["address"], 0, STATUS_BUSY)

        # perform the access
        if fields["write"]:
            status, data = self.registers.write(fields["address"], fields["data"])
        else:
            status, data = self.registers.read(fields["address"])
        return encode_frame(fields["write"], 1, self.node, fields["address"], data, status)


# Queues and credits

class Entry:
    def __init__(self, dest, desc, queue, time):
        self.dest = dest
        self.desc = desc
        self.queue = queue
        self.remaining = dest
        self.copied = 0
        self.dropped = 0
        self.enqueue_time = time
        self.head_time = None
        self.done = False


class Scheduler:
    """Transaction-level scheduler: queues, entries and one credit pool per destination.

    Time is in core cycles and pipeline latency is ignored, so a directed case must keep
    every grant and wait well clear of the age and drop limits.

    Every head is served at once, as if each queue had a slot of its own. A case must
    therefore not leave a queue waiting behind a set-mate until the drop limit, which the
    interface allows. The interface's give-turn rule has no counterpart here. Its 12 cycles
    count only while the slice presents a head, which covers the credit round trip, so an
    aged head whose credits are in the collector is copied, as it is here, and a head that
    gives the turn keeps the rest of its pending set.
    """

    def __init__(self, age_limit=64, drop_limit=2048):
        self.registers = RegisterFile()
        self.registers.write(REGISTER_BY_NAME["AGE_LIMIT"].address, age_limit)
        self.registers.write(REGISTER_BY_NAME["DROP_LIMIT"].address, drop_limit)
        self.queues = {queue_id(local, index): deque()
                       for index in range(SLICES) for local in range(QUEUES)}
        self.entries = []
        self.pool = [0] * DESTS
        self.granted = [0] * DESTS
        self.consumed = [0] * DESTS
        self.background = 0
        self.time = 0
        self.copies = []

    @property
    def age_limit(self):
        return self.registers.value("AGE_LIMIT")

    @property
    def drop_limit(self):
        return self.registers.value("DROP_LIMIT")

    def available(self):
        mask = self.background
        for dest in range(DESTS):
            if self.pool[dest]:
                mask |= 1 << dest
        return mask

    def enqueue(self, dest, desc, queue):
        self.registers.count("ENQ_COUNT")
        if is_bad_enqueue(dest, queue):
            self.registers.count("BAD_COUNT")
            self.registers.set_status()
            return None
        entry = Entry(dest, desc, queue, self.time)
        fifo = self.queues[queue]
        if not fifo:
            entry.head_time = self.time
        fifo.append(entry)
        self.entries.append(entry)
        self.settle()
        return entry

    def grant(self, mask, cycles=1):
        for dest in range(DESTS):
            if mask >> dest & 1:
                self.pool[dest] += cycles
                self.granted[dest] += cycles
                self.registers.count("GRANT_COUNT", cycles)
        self.settle()

    def set_background(self, mask):
        self.background = mask
        self.settle()

    def write_register(self, address, data):
        return self.registers.write(address, data)

    def advance(self, cycles):
        end = self.time + cycles
        while True:
            upcoming = [time for time in self.thresholds() if self.time < time <= end]
            if not upcoming:
                break
            self.time = min(upcoming)
            self.settle()
        self.time = end
        self.settle()

    def thresholds(self):
        for fifo in self.queues.values():
            if fifo:
                head = fifo[0]
                yield head.head_time + self.age_limit
                yield head.head_time + self.drop_limit

    def consume(self, mask):
        for dest in range(DESTS):
            if mask >> dest & 1:
                self.consumed[dest] += 1
                if not self.background >> dest & 1:
                    self.pool[dest] -= 1

    def settle(self):
        progress = True
        while progress:
            progress = False
            for queue, fifo in self.queues.items():
                while fifo and self.serve_head(queue, fifo):
                    progress = True

    def serve_head(self, queue, fifo):
        head = fifo[0]
        usable = head.remaining & self.available()
        age = self.time - head.head_time
        slice_index = queue_slice(queue)

        # full copy, then drop, then partial
        if usable == head.remaining:
            self.issue(head, usable, partial=False)
        elif age >= self.drop_limit:
            head.dropped = head.remaining
            self.registers.count(f"DROP_COUNT{slice_index}", popcount(head.remaining))
            head.remaining = 0
        elif age >= self.age_limit and usable:
            self.issue(head, usable, partial=True)
            return True
        else:
            return False

        # retire the entry
        head.done = True
        fifo.popleft()
        if fifo:
            fifo[0].head_time = self.time
        return True

    def issue(self, entry, mask, partial):
        slice_index = queue_slice(entry.queue)
        self.consume(mask)
        entry.remaining &= ~mask
        entry.copied |= mask
        self.copies.append((slice_index, entry.queue, mask, entry.desc, partial))
        self.registers.count(f"COPY_COUNT{slice_index}")
        if partial:
            self.registers.count(f"PARTIAL_COUNT{slice_index}")

    def drain(self):
        """Run until every entry is finished or dropped, then stop the grants and return what is left.

        Background grants go on until the queues are empty, as the testbench keeps them.
        """
        self.settle()
        while any(self.queues.values()):
            upcoming = [time for time in self.thresholds() if time > self.time]
            self.time = min(upcoming) if upcoming else self.time + 1
            self.settle()
        self.background = 0
        returned = list(self.pool)
        for dest in range(DESTS):
            self.registers.count("RETURN_COUNT", self.pool[dest])
            self.pool[dest] = 0
        return returned


# Port-level rules

class Checker:
    """The rules that a copy-issue stream must follow, seen from the ports."""

    def __init__(self, age_limit=64, drop_limit=2048):
        self.age_limit = age_limit
        self.drop_limit = drop_limit
        self.queues = {}
        self.by_desc = {}
        self.granted = [0] * DESTS
        self.copied = [0] * DESTS
        self.returned = [0] * DESTS
        self.copies = [0] * SLICES
        self.partials = [0] * SLICES
        self.dropped = [0] * SLICES
        self.enqueues = 0
        self.bad = 0

    def enqueue(self, cycle, dest, desc, queue):
        self.enqueues += 1
        if is_bad_enqueue(dest, queue):
            self.bad += 1
            return
        entry = Entry(dest, desc, queue, cycle)
        self.queues.setdefault(queue, deque()).append(entry)

    def grant(self, cycle, mask):
        for dest in range(DESTS):
            if mask >> dest & 1:
                self.granted[dest] += 1

    def credit_return(self, cycle, dest, count):
        if not 1 <= count <= COUNTER_MAX:
            raise CheckError(f"cycle {cycle}: return count {count} for destination {dest}")
        self.returned[dest] += count
        self.check_conservation(cycle)

    def copy(self, cycle, lane, dest, desc, queue):
        # lane and record fields
        if queue_slice(queue) != lane:
            raise CheckError(f"cycle {cycle}: lane {lane} carries queue {queue:#x}")
        if queue_local(queue) >= QUEUES:
            raise CheckError(f"cycle {cycle}: lane {lane} carries bad queue {queue:#x}")
        if dest == 0:
            raise CheckError(f"cycle {cycle}: lane {lane} copy with no destination")

        # find the entry, older ones must have been dropped
        fifo = self.queues.get(queue, deque())
        skipped = []
        for entry in fifo:
            if entry.desc == desc and dest & ~entry.remaining == 0:
                break
            skipped.append(entry)
        else:
            raise CheckError(f"cycle {cycle}: copy {desc:#x} of queue {queue:#x} matches no waiting entry")
        for entry in skipped:
            if cycle - entry.enqueue_time < self.drop_limit:
                raise CheckError(f"cycle {cycle}: entry {entry.desc:#x} passed over before the drop limit")
            self.dropped[lane] += popcount(entry.remaining)
            entry.dropped = entry.remaining
            entry.remaining = 0
            fifo.popleft()

        # take the destinations
        head = fifo[0]
        if dest != head.remaining:
            if cycle - head.enqueue_time < self.age_limit:
                raise CheckError(f"cycle {cycle}: partial copy of {desc:#x} before the age limit")
            self.partials[lane] += 1
        head.remaining &= ~dest
        head.copied |= dest
        self.copies[lane] += 1
        for bit in range(DESTS):
            if dest >> bit & 1:
                self.copied[bit] += 1
        if head.remaining == 0:
            fifo.popleft()
        self.check_conservation(cycle)

    def check_conservation(self, cycle):
        for dest in range(DESTS):
            if self.copied[dest] + self.returned[dest] > self.granted[dest]:
                raise CheckError(f"cycle {cycle}: destination {dest} used {self.copied[dest]} "
                                 f"and returned {self.returned[dest]} of {self.granted[dest]} credits")

    def finish(self, drop_counts):
        """After the final drain: every waiting entry was dropped and credits balance."""
        for fifo in self.queues.values():
            for entry in fifo:
                self.dropped[queue_slice(entry.queue)] += popcount(entry.remaining)
                entry.dropped = entry.remaining
                entry.remaining = 0
            fifo.clear()
        if list(drop_counts) != self.dropped:
            raise CheckError(f"dropped destinations {self.dropped}, registers {list(drop_counts)}")
        for dest in range(DESTS):
            if self.copied[dest] + self.returned[dest] != self.granted[dest]:
                raise CheckError(f"destination {dest}: {self.granted[dest]} granted, "
                                 f"{self.copied[dest]} copied, {self.returned[dest]} returned")
