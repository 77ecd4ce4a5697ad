# Write queue occupancy with skips, two clients sharing the reader

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fxs_phy_model import LEAD_SLOTS  # noqa: E402
from queue_skips import Writer, case_settings, no_skip_bound, replay, search  # noqa: E402

REACH = LEAD_SLOTS + 144


def test_two_switch_clients_fill_one_bank_without_skips():
    shapes = [((0,), (3,)), ((7,), (6,))]
    writers = [Writer(slots_a, slots_b, 3) for slots_a, slots_b in shapes]
    found, trace = search(writers, range(640, 643), 12, REACH)
    assert found == 2 == no_skip_bound(shapes, 3, True)
    assert [cycle["client"] for cycle in trace] == [0, 1]
    assert replay(shapes, 3, trace) == found


def test_skip_pair_of_a_low_mark_above_the_lead_is_gone():
    # With the low mark above the lead, these two clients skipped into bank 2 in turn
    shapes = [((0,), (2,)), ((3,), (1,))]
    writers = [Writer(slots_a, slots_b, 2) for slots_a, slots_b in shapes]
    found, _ = search(writers, range(640, 800), 12, REACH)
    assert found == 0 == no_skip_bound(shapes, 2, True)


def test_three_slot_client_with_reader_spread():
    settings = case_settings(False, 12, 8, spread=True)
    writer = Writer((0, 1, 4), (0, 1, 4), 0)
    found, trace = search([writer], settings["readers"], 12, settings["reach"], settings["steps"], settings["spread"])
    assert found == 1
    assert replay([((0, 1, 4), (0, 1, 4))], 0, trace) == found
