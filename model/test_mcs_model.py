# Reference model tests

import random
import subprocess
import sys
import tempfile
import traceback
from pathlib import Path

import mcs_model as m

A = 1 << 5
B = 1 << 9
C = 1 << 40


def expect_error(action, text):
    try:
        action()
    except m.CheckError as error:
        assert text in str(error), f"wrong complaint: {error}"
        return
    raise AssertionError(f"no complaint, expected '{text}'")


# Frames and registers

def test_frame_round_trip():
    frame = m.encode_frame(1, 0, m.RING_NODE, 0x04, 0x12345678, 0)
    assert frame == [0xCD, 0x04, 0x12, 0x34, 0x56, 0x78, 0x00]
    fields = m.decode_frame(frame)
    assert fields == {"write": 1, "response": 0, "node": 0x0D, "address": 4, "data": 0x12345678, "status": 0}


def test_frame_without_header_bit_is_rejected():
    expect_error(lambda: m.decode_frame([0x4D, 0, 0, 0, 0, 0, 0]), "not a frame")


def test_register_reset_values():
    registers = m.RegisterFile()
    assert registers.read(0x00) == (m.STATUS_OK, 0x4D435301)
    assert registers.read(0x01) == (m.STATUS_OK, 64)
    assert registers.read(0x02) == (m.STATUS_OK, 2048)
    assert registers.read(0x03) == (m.STATUS_OK, 256)
    assert registers.read(0x04) == (m.STATUS_OK, 384)
    for address in range(0x05, 0x16):
        assert registers.read(address) == (m.STATUS_OK, 0)


def test_register_fields_and_kinds():
    registers = m.RegisterFile()
    assert registers.write(0x01, 0xFFFFFFFF) == (m.STATUS_OK, 0xFFFFFFFF)
    assert registers.read(0x01) == (m.STATUS_OK, 0xFFF)
    registers.write(0x04, 0xFFFFFFFF)
    assert registers.read(0x04) == (m.STATUS_OK, 0x1FF)
    assert registers.write(0x00, 0) == (m.STATUS_NO_REGISTER, 0)
    assert registers.read(0x00) == (m.STATUS_OK, 0x4D435301)
    assert registers.write(0x07, 5) == (m.STATUS_NO_REGISTER, 0)
    registers.set_status()
    registers.write(0x05, 0)
    assert registers.read(0x05) == (m.STATUS_OK, 1)
    registers.write(0x05, 1)
    assert registers.read(0x05) == (m.STATUS_OK, 0)
    assert registers.read(0x16) == (m.STATUS_NO_REGISTER, 0)
    assert registers.write(0xFF, 5) == (m.STATUS_NO_REGISTER, 0)


def test_ring_node_answers_and_passes():
    node = m.RingNode(m.RegisterFile())
    response = node.handle(m.encode_frame(0, 0, m.RING_NODE, 0x00, 0, 0))
    assert response == m.encode_frame(0, 1, m.RING_NODE, 0x00, 0x4D435301, 0)
    other = m.encode_frame(1, 0, 0x03, 0x01, 0xAA, 0)
    assert node.handle(other) == other
    passing = m.encode_frame(0, 1, m.RING_NODE, 0x01, 0x40, 0)
    assert node.handle(passing) == passing
    node.core_ready = False
    busy = node.handle(m.encode_frame(1, 0, m.RING_NODE, 0x01, 5, 0))
    assert m.decode_frame(busy)["status"] == m.STATUS_BUSY
    node.core_ready = True
    assert node.handle(m.encode_frame(0, 0, m.RING_NODE, 0x01, 0, 0))[2:6] == [0, 0, 0, 64]


# Scheduler outcomes

def test_unlimited_credits_give_full_copies_in_order():
    scheduler = m.Scheduler(age_limit=4095, drop_limit=4095)
    scheduler.set_background(m.ALL_DESTS)
    queue = m.queue_id(3, 2)
    for index in range(5):
        scheduler.enqueue(A | (1 << index), index, queue)
    assert [(lane, desc, partial) for lane, _, _, desc, partial in scheduler.copies] == \
        [(2, index, False) for index in range(5)]


def test_bad_enqueues_are_counted_and_dropped():
    scheduler = m.Scheduler()
    scheduler.set_background(m.ALL_DESTS)
    scheduler.enqueue(A, 1, m.queue_id(m.QUEUES, 0))
    scheduler.enqueue(0, 2, m.queue_id(0, 0))
    assert scheduler.copies == []
    assert scheduler.registers.value("BAD_COUNT") == 2
    assert scheduler.registers.value("ENQ_COUNT") == 2
    assert scheduler.registers.value("STATUS") == 1


def test_partial_copy_at_age_limit_then_remainder():
    scheduler = m.Scheduler(age_limit=40, drop_limit=4095)
    queue = m.queue_id(1, 1)
    scheduler.enqueue(A | B | C, 7, queue)
    scheduler.grant(A | B)
    scheduler.advance(39)
    assert scheduler.copies == []
    scheduler.advance(1)
    assert scheduler.copies == [(1, queue, A | B, 7, True)]
    scheduler.grant(C)
    assert scheduler.copies[-1] == (1, queue, C, 7, False)
    assert scheduler.registers.value("PARTIAL_COUNT1") == 1


def test_drop_gives_up_remaining_and_next_entry_starts_its_age():
    scheduler = m.Scheduler(age_limit=10, drop_limit=100)
    queue = m.queue_id(0, 3)
    scheduler.enqueue(A | B, 1, queue)
    scheduler.enqueue(C, 2, queue)
    scheduler.grant(A)
    scheduler.advance(100)
    assert scheduler.registers.value("DROP_COUNT3") == 1
    scheduler.advance(9)
    assert scheduler.copies == [(3, queue, A, 1, True)]
    scheduler.advance(2)
    assert scheduler.copies == [(3, queue, A, 1, True)]
    scheduler.grant(C)
    assert scheduler.copies[-1] == (3, queue, C, 2, False)


def test_aged_heads_of_a_set_are_copied_once_credits_come():
    scheduler = m.Scheduler(age_limit=16, drop_limit=600)
    members = [m.queue_id(member * 4, 0) for member in range(m.QUEUES // 4)]
    for member, queue in enumerate(members):
        scheduler.enqueue(1 << (2 + member), member, queue)
    scheduler.advance(150)
    assert scheduler.copies == []
    scheduler.grant(sum(1 << (2 + member) for member in range(len(members))), 8)
    assert sorted(desc for _, _, _, desc, _ in scheduler.copies) == list(range(len(members)))
    assert scheduler.registers.value("DROP_COUNT0") == 0


def test_held_credits_are_returned_not_lost():
    scheduler = m.Scheduler(age_limit=4095, drop_limit=4095)
    scheduler.enqueue(A | B, 1, m.queue_id(3, 0))
    scheduler.grant(A, 6)
    scheduler.grant(B)
    returned = scheduler.drain()
    assert returned[5] == 5 and returned[9] == 0
    assert scheduler.registers.value("RETURN_COUNT") == 5


# Port-level rules

def run_model_through_checker(seed):
    rng = random.Random(seed)
    scheduler = m.Scheduler(age_limit=30, drop_limit=200)
    checker = m.Checker(age_limit=30, drop_limit=200)
    cycle = 0
    seen = 0
    for index in range(200):
        dest = 0
        for _ in range(rng.randint(1, 4)):
            dest |= 1 << rng.randrange(8)
        queue = m.queue_id(rng.randrange(4), rng.randrange(m.SLICES))
        scheduler.enqueue(dest, index, queue)
        checker.enqueue(cycle, dest, index, queue)
        mask = rng.getrandbits(7)
        scheduler.grant(mask)
        checker.grant(cycle, mask)
        scheduler.advance(3)
        cycle += 3
        for lane, copy_queue, copy_dest, desc, _ in scheduler.copies[seen:]:
            checker.copy(cycle, lane, copy_dest, desc, copy_queue)
        seen = len(scheduler.copies)
    returned = scheduler.drain()
    cycle = scheduler.time + 1000
    for lane, copy_queue, copy_dest, desc, _ in scheduler.copies[seen:]:
        checker.copy(cycle, lane, copy_dest, desc, copy_queue)
    for dest, count in enumerate(returned):
        if count:
            checker.credit_return(cycle, dest, count)
    drops = [scheduler.registers.value(f"DROP_COUNT{index}") for index in range(m.SLICES)]
    return checker, drops


def test_checker_accepts_model_stream():
    for seed in range(5):
        checker, drops = run_model_through_checker(seed)
        checker.finish(drops)
        assert sum(checker.dropped) > 0


def test_checker_rejects_wrong_drop_count():
    checker, drops = run_model_through_checker(1)
    drops[2] += 1
    expect_error(lambda: checker.finish(drops), "dropped destinations")


def fresh_checker():
    checker = m.Checker(age_limit=50, drop_limit=500)
    checker.enqueue(0, A | B, 1, m.queue_id(2, 1))
    checker.enqueue(0, A, 2, m.queue_id(2, 1))
    checker.grant(0, A)
    checker.grant(1, A)
    checker.grant(2, B)
    return checker


def test_checker_rejects_wrong_lane():
    expect_error(lambda: fresh_checker().copy(10, 2, A | B, 1, m.queue_id(2, 1)), "lane 2 carries")


def test_checker_rejects_bad_queue_and_empty_copy():
    expect_error(lambda: fresh_checker().copy(10, 1, A, 1, m.queue_id(40, 1)), "bad queue")
    expect_error(lambda: fresh_checker().copy(10, 1, 0, 1, m.queue_id(2, 1)), "no destination")


def test_checker_rejects_out_of_order_copy():
    expect_error(lambda: fresh_checker().copy(10, 1, A, 2, m.queue_id(2, 1)), "before the drop limit")


def test_checker_rejects_early_partial():
    checker = fresh_checker()
    expect_error(lambda: checker.copy(20, 1, A, 1, m.queue_id(2, 1)), "before the age limit")
    checker = fresh_checker()
    checker.copy(60, 1, A, 1, m.queue_id(2, 1))
    assert checker.partials[1] == 1


def test_checker_rejects_duplicate_copy():
    checker = fresh_checker()
    checker.copy(10, 1, A | B, 1, m.queue_id(2, 1))
    checker.copy(11, 1, A, 2, m.queue_id(2, 1))
    expect_error(lambda: checker.copy(12, 1, A, 2, m.queue_id(2, 1)), "matches no waiting entry")


def test_checker_rejects_extra_destination():
    expect_error(lambda: fresh_checker().copy(10, 1, A | C, 1, m.queue_id(2, 1)), "matches no waiting entry")


def test_checker_rejects_credit_overdraw():
    checker = fresh_checker()
    checker.copy(10, 1, A | B, 1, m.queue_id(2, 1))
    checker.copy(11, 1, A, 2, m.queue_id(2, 1))
    expect_error(lambda: checker.credit_return(12, 5, 1), "destination 5 used")


def test_checker_rejects_return_counts_out_of_range():
    expect_error(lambda: fresh_checker().credit_return(5, 5, 0), "return count 0")
    expect_error(lambda: fresh_checker().credit_return(5, 5, 1024), "return count 1024")


def test_checker_rejects_lost_credit():
    checker = fresh_checker()
    checker.copy(10, 1, A | B, 1, m.queue_id(2, 1))
    checker.copy(11, 1, A, 2, m.queue_id(2, 1))
    checker.grant(20, A)
    expect_error(lambda: checker.finish([0, 0, 0, 0]), "destination 5: 3 granted")


# Committed cases

def test_cases_match_generator():
    here = Path(__file__).resolve().parent
    cases = here.parent / "tests" / "cases"
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, str(here / "gen_cases.py"), "--out", folder],
                       check=True, capture_output=True)
        fresh = sorted(path.name for path in Path(folder).iterdir())
        assert fresh == sorted(path.name for path in cases.glob("*.hex"))
        for name in fresh:
            assert (Path(folder) / name).read_text() == (cases / name).read_text(), f"{name} is stale"


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
