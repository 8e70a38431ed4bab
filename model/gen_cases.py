#!/usr/bin/env python3
# Directed case generator

import argparse
import random
from pathlib import Path

import mcs_model as m

OP_END = 0x00
OP_ENQUEUE = 0x01
OP_GRANT = 0x02
OP_WAIT = 0x03
OP_BACKGROUND = 0x04
OP_WRITE = 0x05
OP_DRAIN = 0x06
OP_EXPECT_COPY = 0x10
OP_EXPECT_ENTRY = 0x11
OP_EXPECT_RETURN = 0x12
OP_EXPECT_REGISTER = 0x13

RING_END = 0x00
RING_ACCESS = 0x01
RING_PASS = 0x02

# Allowance after the age limit for a partial copy to reach the port, in cycles
PARTIAL_SLACK = 48


def script_word(op, queue=0, desc=0, dest=0, aux=0):
    return (op << 120) | ((queue & 0xFF) << 112) | ((desc & (1 << 40) - 1) << 72) \
        | ((dest & m.ALL_DESTS) << 8) | (aux & 0xFF)


class Script:
    """Writes a case script and runs the same steps on the reference model."""

    def __init__(self, name, age_limit=64, drop_limit=2048):
        self.name = name
        self.model = m.Scheduler(age_limit=m.REGISTER_BY_NAME["AGE_LIMIT"].reset,
                                 drop_limit=m.REGISTER_BY_NAME["DROP_LIMIT"].reset)
        self.actions = []
        self.expects = []
        self.write("AGE_LIMIT", age_limit)
        self.write("DROP_LIMIT", drop_limit)

    def write(self, name, value):
        address = m.REGISTER_BY_NAME[name].address
        self.model.write_register(address, value)
        self.actions.append(script_word(OP_WRITE, address, value))

    def enqueue(self, dest, desc, queue):
        entry = self.model.enqueue(dest, desc, queue)
        self.actions.append(script_word(OP_ENQUEUE, queue, desc, dest))
        return entry

    def grant(self, mask, cycles=1):
        self.model.grant(mask, cycles)
        self.actions.append(script_word(OP_GRANT, 0, cycles, mask))

    def wait(self, cycles):
        self.model.advance(cycles)
        self.actions.append(script_word(OP_WAIT, 0, cycles))

    def background(self, mask):
        self.model.set_background(mask)
        self.actions.append(script_word(OP_BACKGROUND, 0, 0, mask))

    def drain(self):
        returned = self.model.drain()
        self.actions.append(script_word(OP_DRAIN))
        return returned

    def expect_copies(self, deadlines=None):
        deadlines = deadlines or {}
        for _, queue, dest, desc, _ in self.model.copies:
            aux = deadlines.get((desc, dest), 0)
            self.expects.append(script_word(OP_EXPECT_COPY, queue, desc, dest, aux))

    def expect_entry(self, entry, bound=0):
        aux = (bound + 15) // 16
        if aux > 0xFF:
            raise ValueError(f"latency bound {bound} does not fit")
        self.expects.append(script_word(OP_EXPECT_ENTRY, entry.queue, entry.desc, entry.copied, aux))

    def expect_returns(self, returned):
        by_count = {}
        for dest, count in enumerate(returned):
            by_count[count] = by_count.get(count, 0) | (1 << dest)
        for count, mask in sorted(by_count.items()):
            self.expects.append(script_word(OP_EXPECT_RETURN, 0, count, mask))

    def expect_registers(self, names):
        for name in names:
            register = m.REGISTER_BY_NAME[name]
            value = self.model.registers.value(name)
            self.expects.append(script_word(OP_EXPECT_REGISTER, register.address, value))

    def lines(self):
        return [f"{word:032x}" for word in self.actions + self.expects + [script_word(OP_END)]]


def random_dest(rng, low, high, allowed=m.ALL_DESTS):
    choices = [dest for dest in range(m.DESTS) if allowed >> dest & 1]
    mask = 0
    for dest in rng.sample(choices, rng.randint(low, high)):
        mask |= 1 << dest
    return mask


# Cases

def ordering_case(rng):
    """Unlimited credits: every entry leaves as one full copy, in entry order per queue."""
    script = Script("ordering", age_limit=4095, drop_limit=4095)
    script.background(m.ALL_DESTS)
    busy = [m.queue_id(local, index) for index in range(m.SLICES) for local in rng.sample(range(m.QUEUES), 6)]
    for index in range(240):
        roll = rng.random()
        if roll < 0.03:
            queue = m.queue_id(rng.randint(m.QUEUES, 63), rng.randrange(m.SLICES))
            dest = random_dest(rng, 1, 8)
        elif roll < 0.06:
            queue = rng.choice(busy)
            dest = 0
        elif roll < 0.85:
            queue = rng.choice(busy)
            dest = random_dest(rng, 1, 12)
        else:
            queue = m.queue_id(rng.randrange(m.QUEUES), rng.randrange(m.SLICES))
            dest = random_dest(rng, 1, 64)
        script.enqueue(dest, 0x0A00000000 | index, queue)
    script.drain()
    script.expect_copies()
    script.expect_registers(["ENQ_COUNT", "BAD_COUNT", "STATUS"]
                            + [f"COPY_COUNT{index}" for index in range(m.SLICES)]
                            + [f"PARTIAL_COUNT{index}" for index in range(m.SLICES)]
                            + [f"DROP_COUNT{index}" for index in range(m.SLICES)])
    return script


DEAD_DEST = 17
AGE_DEAD = 24
DROP_DEAD = 400


def dead_destination_case(rng):
    """Destination 17 never grants: others keep flowing, entries with 17 give it up."""
    script = Script("dead_destination", age_limit=AGE_DEAD, drop_limit=DROP_DEAD)
    script.write("RETURN_TIMEOUT", 128)
    script.background(m.ALL_DESTS & ~(1 << DEAD_DEST))
    entries = []
    for index in range(240):
        slice_index = rng.randrange(m.SLICES)
        if rng.random() < 0.3:
            local = rng.randint(16, 23)
            dest = random_dest(rng, 1, 6)
            if rng.random() < 0.5:
                dest |= 1 << DEAD_DEST
        else:
            local = rng.randint(0, 15)
            dest = random_dest(rng, 1, 8, m.ALL_DESTS & ~(1 << DEAD_DEST))
        queue = m.queue_id(local, slice_index)
        entries.append((script.enqueue(dest, 0x0D00000000 | index, queue), local))
        script.wait(rng.randint(2, 5))
    script.drain()

    # Queues without destination 17 must never wait as long as the drop limit.
    for entry, local in entries:
        script.expect_entry(entry, bound=DROP_DEAD if local < 16 else 0)
    script.expect_registers(["ENQ_COUNT", "BAD_COUNT"]
                            + [f"DROP_COUNT{index}" for index in range(m.SLICES)])
    return script


def lost_credit_case(rng):
    """Slices wait on destinations 5 and 9 while the collector holds 6 credits for 5."""
    script = Script("lost_credit", age_limit=4095, drop_limit=4095)
    script.write("RETURN_TIMEOUT", 300)

    # one slice, then a second slice takes from the held credits
    script.enqueue((1 << 5) | (1 << 9), 0x0C00000001, m.queue_id(3, 0))
    script.wait(40)
    script.grant(1 << 5, 6)
    script.wait(40)
    script.grant(1 << 9)
    script.wait(40)
    script.enqueue(1 << 5, 0x0C00000002, m.queue_id(7, 1))
    script.wait(60)

    # all four slices wait on both
    for index in range(m.SLICES):
        script.enqueue((1 << 5) | (1 << 9), 0x0C00000010 | index, m.queue_id(10 + index, index))
    script.wait(40)
    script.grant(1 << 5, 6)
    script.wait(40)
    script.grant(1 << 9)
    script.wait(40)
    script.grant(1 << 9, 3)
    script.wait(60)

    returned = script.drain()
    script.expect_copies()
    script.expect_returns(returned)
    script.expect_registers(["GRANT_COUNT", "RETURN_COUNT"]
                            + [f"COPY_COUNT{index}" for index in range(m.SLICES)]
                            + [f"PARTIAL_COUNT{index}" for index in range(m.SLICES)])
    return script


AGE_PARTIAL = 40


def partial_copy_case(rng):
    """Entries split at the age limit, and the entry behind waits its turn."""
    script = Script("partial_copy", age_limit=AGE_PARTIAL, drop_limit=4095)
    script.write("RETURN_TIMEOUT", 128)
    deadlines = {}
    groups = []
    for index in range(m.SLICES):
        base = 20 + 12 * index
        dests = [base, base + 3, base + 7]
        queue = m.queue_id(5 + index, index)
        first = script.enqueue(sum(1 << dest for dest in dests), 0x0B00000000 | index, queue)
        second = script.enqueue(1 << (base + 1), 0x0B00000100 | index, queue)
        groups.append((dests, first, second))
    script.wait(20)

    # two of three destinations, then the age limit splits the entry
    script.grant(sum((1 << dests[0]) | (1 << dests[1]) for dests, _, _ in groups))
    script.grant(sum(1 << (dests[0] + 1) for dests, _, _ in groups))
    for dests, first, _ in groups:
        deadlines[(first.desc, (1 << dests[0]) | (1 << dests[1]))] = (AGE_PARTIAL + PARTIAL_SLACK + 7) // 8
    script.wait(AGE_PARTIAL + 100)
    script.grant(sum(1 << dests[2] for dests, _, _ in groups))
    script.wait(60)

    # a full copy just before the age limit
    queue = m.queue_id(9, 2)
    script.enqueue(1 << 2, 0x0B00000200, queue)
    script.wait(AGE_PARTIAL - 25)
    script.grant(1 << 2)
    script.wait(60)

    returned = script.drain()
    script.expect_copies(deadlines)
    script.expect_returns(returned)
    script.expect_registers([f"PARTIAL_COUNT{index}" for index in range(m.SLICES)]
                            + [f"COPY_COUNT{index}" for index in range(m.SLICES)])
    return script


def ring_case(rng):
    """Every register read and written, bad addresses and frames that pass the node."""
    registers = m.RegisterFile()
    node = m.RingNode(registers)
    steps = []

    def access(write, address, data=0):
        request = m.encode_frame(write, 0, m.RING_NODE, address, data, 0)
        response = node.handle(request)
        steps.append((RING_ACCESS, request, response))

    def passing(write, response, node_number, address, data, status):
        frame = m.encode_frame(write, response, node_number, address, data, status)
        steps.append((RING_PASS, frame, node.handle(frame)))

    # reset values
    for register in m.REGISTERS:
        access(0, register.address)

    # read-write fields
    for register in m.REGISTERS:
        if register.access == "RW":
            for pattern in (0xFFFFFFFF, rng.getrandbits(32)):
                access(1, register.address, pattern)
                access(0, register.address)

    # clear-on-one status with nothing pending
    access(1, 0x05, 0xFFFFFFFF)
    access(0, 0x05)

    # read-only registers ignore writes
    for name in ("ID", "COPY_COUNT2"):
        address = m.REGISTER_BY_NAME[name].address
        access(1, address, 0xFFFFFFFF)
        access(0, address)

    # addresses with no register
    access(0, 0x16)
    access(1, 0x3F, 0x12345678)
    access(0, 0xFF)

    # frames that are not this node's requests
    passing(0, 0, 0x03, 0x01, 0xDEADBEEF, 0x00)
    passing(1, 0, 0x1F, 0x02, 0x01020304, 0x00)
    passing(0, 1, m.RING_NODE, 0x01, 0x00000040, 0x00)
    passing(1, 1, 0x0C, 0x7F, 0xFFFFFFFF, 0x02)

    # leave the limits at their reset values
    for register in m.REGISTERS:
        if register.access == "RW":
            access(1, register.address, register.reset)

    lines = []
    for kind, request, expected in steps:
        word = (kind << 112) | (m.frame_word(request) << 56) | m.frame_word(expected)
        lines.append(f"{word:030x}")
    lines.append(f"{RING_END:030x}")
    return lines


def write_file(path, lines, title):
    header = f"// Generated by model/gen_cases.py: {title}; do not edit"
    path.write_text("\n".join([header] + lines) + "\n")
    print(f"wrote {path} ({len(lines)} words)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    write_file(out / "ring_frames.hex", ring_case(rng), "ring frames and expected responses")
    for build in (ordering_case, dead_destination_case, lost_credit_case, partial_copy_case):
        script = build(rng)
        write_file(out / f"{script.name}.hex", script.lines(), f"{script.name} script and expectations")


if __name__ == "__main__":
    main()
