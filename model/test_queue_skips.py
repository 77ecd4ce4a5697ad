# Write queue occupancy with skips, two clients sharing the reader

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from queue_skips import Writer, replay, search  # noqa: E402

SHAPES = [((0,), (2,)), ((3,), (1,))]


def test_two_switch_clients_skip_into_one_bank():
    writers = [Writer(slots_a, slots_b, 4, 2) for slots_a, slots_b in SHAPES]
    found, trace = search(writers, range(720, 723), 12, 184)
    assert found == 2
    assert [cycle["client"] for cycle in trace] == [0, 1]
    assert replay(SHAPES, 2, 4, trace) == found


def test_low_mark_of_two_leaves_no_pair():
    writers = [Writer(slots_a, slots_b, 2, 2) for slots_a, slots_b in SHAPES]
    found, _ = search(writers, range(720, 723), 12, 184)
    assert found == 0
