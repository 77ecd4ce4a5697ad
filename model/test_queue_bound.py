# Write queue bound across a calendar switch and with skips

import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from queue_bound import (QUEUE_DEPTH, WriteQueue, bank_of, client_bound, no_switch_case,  # noqa: E402
                         search, switch_case)


def test_bank_map():
    assert [bank_of(20 * 39 + s) for s in (1, 4, 11, 14, 17)] == [0] * 5
    assert [bank_of(20 * 40 + s) for s in (0, 7, 10, 13, 16)] == [0] * 5
    assert bank_of(20 * 41) == 1


def test_fifo_drops_on_the_seventeenth_full_cycle():
    queue = WriteQueue()
    for cycle in range(QUEUE_DEPTH):
        queue.cycle([0, 0])
    assert queue.dropped == 0 and queue.count[0] == QUEUE_DEPTH
    queue.cycle([0, 0])
    assert queue.dropped == 1 and queue.count[0] == QUEUE_DEPTH


def test_fifo_bypass_and_drain():
    queue = WriteQueue()
    assert queue.cycle([1]) == [0, 0, 0, 0]
    assert queue.cycle([1, 1]) == [0, 1, 0, 0]
    assert queue.cycle([]) == [0, 0, 0, 0]


def test_no_switch_case_reaches_ten():
    queue, trace = no_switch_case()
    assert all(banks == [0, 0] for _, _, banks, _ in trace)
    assert queue.largest == 10 and queue.dropped == 0


def test_switch_case_reaches_seventeen():
    queue, trace = switch_case(depth=64)
    assert len(trace) == 17
    assert all(banks == [0, 0] for _, _, banks, _ in trace)
    assert queue.largest == 17


@pytest.mark.xfail(strict=True, reason="with a switch in flight seven clients that keep to their credits put "
                                       "two writes into bank 0 in 17 cycles running, and the 16-entry FIFO "
                                       "drops the last one")
def test_switch_case_keeps_every_block():
    queue, _ = switch_case()
    assert queue.dropped == 0


def test_bound_catches_a_larger_count():
    assert client_bound((1,), (0,), 40) == 1
    assert client_bound((0, 7), (3, 6), 40) == 2
    assert client_bound((0,), (2,), 40) == 0


def test_search_without_skips_within_bound():
    results = search([(1, 1)], skips=False)
    assert len(results) == 16
    assert max(found for found, *_ in results) == 1
    assert all(found <= bound for found, bound, *_ in results)


def test_search_with_skips_one_above():
    results = search([(1, 1)], skips=True)
    excess = [found - bound for found, bound, *_ in results]
    assert max(excess) == 1
