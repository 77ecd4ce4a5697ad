# Write queue bound across a calendar switch and with skips

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from queue_bound import (BANKS, STORE_ENTRIES, WriteQueue, bank_of, client_bound, no_switch_case,  # noqa: E402
                         search, switch_case)


def test_bank_map():
    assert [bank_of(20 * 39 + s) for s in (1, 4, 11, 14, 17)] == [0] * 5
    assert [bank_of(20 * 40 + s) for s in (0, 7, 10, 13, 16)] == [0] * 5
    assert bank_of(20 * 41) == 1


def test_store_drops_only_when_full():
    queue = WriteQueue()
    for cycle in range(STORE_ENTRIES - 1):
        queue.cycle([0, 0])
    assert queue.dropped == 0 and queue.count[0] == 28 and queue.peak == STORE_ENTRIES
    queue.cycle([0, 0])
    assert queue.dropped == 1 and queue.count[0] == 28


def test_freed_entry_waits_a_cycle():
    queue = WriteQueue()
    queue.count = [14, 15, 0, 0]
    assert queue.cycle([0]) == [13, 14, 0, 0]
    assert queue.dropped == 1
    assert queue.cycle([0]) == [13, 13, 0, 0]
    assert queue.dropped == 1


def test_empty_bank_takes_block_zero_straight():
    queue = WriteQueue()
    queue.count = [14, 15, 0, 0]
    assert queue.cycle([2, 3]) == [13, 14, 0, 0]
    assert queue.dropped == 0
    queue.count = [14, 15, 0, 0]
    assert queue.cycle([2, 2]) == [13, 14, 0, 0]
    assert queue.dropped == 1


def test_bypass_and_drain():
    queue = WriteQueue()
    assert queue.cycle([1]) == [0, 0, 0, 0]
    assert queue.cycle([1, 1]) == [0, 1, 0, 0]
    assert queue.cycle([]) == [0, 0, 0, 0]


def test_store_never_keeps_more_than_one_bank_reached():
    rand = random.Random(11)
    queue = WriteQueue(entries=10 ** 6)
    favourite = 0
    for cycle in range(20000):
        if cycle % 37 == 0:
            favourite = rand.randrange(BANKS)
        banks = [favourite if rand.random() < 0.8 else rand.randrange(BANKS) for _ in range(rand.choice((0, 1, 2, 2)))]
        queue.cycle(banks)
        assert sum(queue.count) <= queue.largest
    assert queue.largest >= 20
    assert queue.peak <= queue.largest + 2


def test_store_needs_two_entries_above_one_bank():
    queue = WriteQueue()
    for cycle in range(27):
        queue.cycle([0, 0])
    assert queue.cycle([1, 1]) == [26, 1, 0, 0]
    assert queue.cycle([0, 1]) == [26, 1, 0, 0]
    assert queue.largest == 27 and queue.peak == STORE_ENTRIES and queue.dropped == 0


def test_no_switch_case_reaches_ten():
    queue, trace = no_switch_case()
    assert all(banks == [0, 0] for _, _, banks, _ in trace)
    assert queue.largest == 10 and queue.dropped == 0


def test_switch_case_keeps_every_block():
    queue, trace = switch_case()
    assert len(trace) == 17
    assert all(banks == [0, 0] for _, _, banks, _ in trace)
    assert [counts[0] for *_, counts in trace] == list(range(1, 18))
    assert queue.largest == 17 and queue.largest_total == 17 and queue.peak == 18
    assert queue.dropped == 0


def test_switch_case_positions_match_the_table():
    # first and last position of each client in the specification's table
    table = {3: ((36, 7), (36, 16)), 2: ((37, 3), (37, 12)), 1: ((38, 2), (38, 15)), 0: ((39, 1), (40, 16)),
             6: ((41, 3), (41, 12)), 5: ((42, 2), (42, 15)), 4: ((43, 1), (43, 14))}
    _, trace = switch_case()
    written = {}
    for client, positions, _, _ in trace:
        written.setdefault(client, []).extend(positions)
    assert {client: (positions[0], positions[-1]) for client, positions in written.items()} == table


def test_bound_catches_a_larger_count():
    assert client_bound((1,), (0,), 40) == 1
    assert client_bound((0, 7), (3, 6), 40) == 2
    assert client_bound((0,), (2,), 40) == 0


def test_search_without_skips_within_bound():
    results = search([(1, 1)], skips=False)
    assert len(results) == 16
    assert max(found for found, *_ in results) == 1
    assert all(found <= bound for found, bound, *_ in results)


def test_search_with_skips_within_bound():
    results = search([(1, 1)], skips=True)
    assert max(found for found, *_ in results) == 1
    assert max(found - bound for found, bound, *_ in results) == 0
