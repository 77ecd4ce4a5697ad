# Unit tests of the reference model and of its checks

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from fxs_blocks import (ERROR, IDLE, POOL_ROUNDS, Calendar, classify, crc16, crc16_bits, crc16_columns,  # noqa: E402
                        make_block, overhead_block, payload_of)
from fxs_cases import configuration_sets, overhead_config, spread  # noqa: E402
from fxs_check import (Scoreboard, Skeleton, check_credit_latency, check_pcs, check_pools,  # noqa: E402
                       check_ready)
from fxs_phy_model import Command, MacModel, PhyModel, default_config, simulate  # noqa: E402
from gen_cases import CASES, write_all  # noqa: E402

PERIOD = 2
N_CLIENTS = 10


def run(cycles=3000, stop=2200, commands=(), ready=lambda t: True, hold=(), config=None):
    config = config or default_config()
    phy = PhyModel(config, period=PERIOD, n_clients=N_CLIENTS)
    clients = [c for c in range(N_CLIENTS) if config.tables[0].slot_count(c, N_CLIENTS)
               or config.tables[1].slot_count(c, N_CLIENTS)]
    mac = MacModel(clients, seed=7, hold=hold)
    result = simulate(phy, mac, cycles, ready=ready, commands=commands, stop=stop)
    return config, phy, mac, result


def pcs_errors(config, result, commands=()):
    scoreboard = Scoreboard()
    errors = check_pcs(result, Skeleton(config, PERIOD, N_CLIENTS, commands), scoreboard)
    return errors, scoreboard


# constants and CRC

def test_constants():
    assert IDLE == (2 << 64) | 0x1E
    assert payload_of(ERROR) >> 8 & 0x7F == 0x1E
    assert classify(IDLE) == "idle"
    assert classify(ERROR) == "other"
    assert classify(make_block(2, 0x78)) == "start"
    assert classify(make_block(2, 0xFF)) == "terminate"
    assert classify(make_block(1, 0x1E)) == "data"


def test_crc_check_value():
    bits = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    assert crc16_bits(bits) == 0x29B1


def test_crc_columns_match():
    base, columns = crc16_columns()
    rand = random.Random(3)
    for _ in range(20):
        words = [rand.getrandbits(64), rand.getrandbits(64)]
        crc = base
        for bit in range(128):
            if words[bit // 64] >> (bit % 64) & 1:
                crc ^= columns[bit]
        assert crc == crc16(words)


def test_overhead_fields():
    config = overhead_config(configuration_sets()[0][3], 3)
    word0 = payload_of(overhead_block(config, 8 * 17, 2, 1, True))
    assert word0 & 0xFF == 0x4B
    assert (word0 >> 8) & 0x1F == 0b11001
    assert (word0 >> 36) & 0xF == 5
    assert (word0 >> 40) & 0xFF == 3
    assert (word0 >> 48) & 0xF == 2
    assert (word0 >> 52) & 0x1F == 17
    assert overhead_block(config, 8 * 17 + 5, 2, 1, True) == 1 << 64


def test_spread_counts():
    owners = spread({0: 8, 1: 4, 2: 4, 3: 2, 4: 2})
    assert [owners.count(c) for c in range(5)] == [8, 4, 4, 2, 2]


# closed loop

def test_clean_run_passes_every_check():
    config, phy, mac, result = run()
    errors, scoreboard = pcs_errors(config, result)
    assert errors == []
    assert check_ready(result) == []
    latency_errors, worst = check_credit_latency(result, scoreboard)
    assert latency_errors == [] and worst <= 6
    assert check_pools(mac, config, N_CLIENTS, 0) == []
    assert phy.overflow == 0 and scoreboard.underruns == phy.underrun


def test_full_rate_with_pool():
    config = default_config()
    config.tables[0] = config.tables[1]
    _, phy, mac, result = run(cycles=2000, stop=None, config=config)
    accepted = sum(len(b) for t, _, b in result["sent"] if 1000 <= t < 2000)
    assert accepted / 1000 > 1.9


def test_switch_shrink_revokes_and_settles():
    config = default_config()
    config.tables[1] = Calendar.from_owners([0] * 5 + [4] * 5 + [1] * 5 + [2] * 3 + [3] * 2)
    commands = [Command(300, 2, switch=True)]
    config, phy, mac, result = run(cycles=16000, stop=14000, commands=commands, config=config)
    revokes = sum(1 for _, slots in result["credits"] for s in slots if s and s[1])
    assert revokes > 0
    errors, _ = pcs_errors(config, result, commands)
    assert errors == []
    assert phy.active == 1
    assert check_pools(mac, config, N_CLIENTS, 1) == []


def burst_after_drain():
    # A 5G client that drained to empty jumps to the low mark, then spends its
    # whole pool at once.
    config = default_config()
    config.tables[0] = Calendar.from_owners([0] * 19 + [1])
    config.tables[1] = config.tables[0]
    phy = PhyModel(config, period=PERIOD, n_clients=N_CLIENTS)
    mac = MacModel([1], seed=5, packet_blocks=(60, 60), hold=(1,))
    simulate(phy, mac, 400, events={150: lambda p, m: m.hold.clear()})
    return phy


def test_single_slot_burst_after_drain_fits():
    assert burst_after_drain().overflow == 0


def test_pool_of_22_rounds_overflows_after_drain(monkeypatch):
    # The plan's pool of 22 rounds puts the last blocks of such a burst 480 or
    # more slots ahead, which is why the pool is 20 rounds.
    import fxs_phy_model
    monkeypatch.setattr(fxs_phy_model, "POOL_ROUNDS", 22)
    assert burst_after_drain().overflow > 0


def straddle_burst(blocks):
    # Client 0 on slot 0 in table A and slot 19 in table B, the boundary 10
    # rounds ahead and the reader standing at (R, 1): the window from 80 to
    # 479 slots ahead holds 19 of the client's positions.
    config = default_config()
    config.tables[0] = Calendar.from_owners([0] + [1] * 19)
    config.tables[1] = Calendar.from_owners([1] * 19 + [0])
    phy = PhyModel(config, period=PERIOD, n_clients=N_CLIENTS)
    phy.read_count = 20 * 30 + 1
    phy.command = Command(0, 0, switch=True)
    phy.boundary_round = 40
    for _ in range(blocks):
        phy.write(0, make_block(1, 0x55))
    return phy


def test_pending_pool_fits_a_window_across_the_boundary():
    phy = straddle_burst(0)
    assert phy.pending_pool(0) == 19
    assert straddle_burst(19).overflow == 0
    assert straddle_burst(20).overflow == 1


@pytest.mark.parametrize("inside", (True, False))
def test_skip_goes_to_the_first_own_position_of_the_lead(inside):
    # Reader at (R, 19) and client on slot 0 free at (R+4, 0), 61 slots ahead
    config = default_config()
    config.tables[0] = Calendar.from_owners([0] + [1] * 19)
    phy = PhyModel(config, period=PERIOD, n_clients=N_CLIENTS)
    phy.read_count = 20 * 30 + 19
    phy.next_free[0] = 20 * 34
    phy.ingress_inside[0] = inside
    phy.write(0, make_block(1, 0x55) if inside else make_block(2, 0x78))
    assert list(phy.buffer) == [20 * 35]

    phy.read_count = 20 * 31
    phy.write(0, make_block(1, 0x55))
    assert list(phy.buffer) == [20 * 35, 20 * 36]


def test_held_client_keeps_pool():
    config, phy, mac, result = run(hold=(3,))
    assert mac.counter[3] == POOL_ROUNDS * config.tables[0].slot_count(3, N_CLIENTS)


# each check fails once on a bad input

def corrupt_pcs(result, predicate, change):
    pcs = []
    done = False
    for cycle, items in result["pcs"]:
        items = list(items)
        for k, entry in enumerate(items):
            if not done and predicate(cycle, entry):
                items[k] = change(entry)
                done = True
        pcs.append((cycle, items))
    assert done
    return dict(result, pcs=pcs)


def test_bad_overhead_block_fails():
    config, _, _, result = run()
    bad = corrupt_pcs(result, lambda c, e: e[1][0] == "overhead" and e[1][1] % 8 == 2,
                      lambda e: (e[0] ^ 1, e[1]))
    errors, _ = pcs_errors(config, bad)
    assert any("overhead" in e for e in errors)


def test_swapped_blocks_fail():
    config, _, _, result = run()
    pcs = [(c, list(items)) for c, items in result["pcs"]]
    for cycle, items in pcs:
        if all(i[1][0] == "slot" and i[1][3] == 0 and classify(i[0]) == "data" for i in items):
            items[0], items[1] = (items[1][0], items[0][1]), (items[0][0], items[1][1])
            break
    errors, _ = pcs_errors(config, dict(result, pcs=pcs))
    assert any("out of order" in e for e in errors)


def test_idle_inside_packet_fails():
    config, _, _, result = run()
    bad = corrupt_pcs(result, lambda c, e: e[1][0] == "slot" and classify(e[0]) == "data",
                      lambda e: (IDLE, e[1]))
    errors, _ = pcs_errors(config, bad)
    assert any("idle inside" in e for e in errors)


def test_unused_slot_fails():
    config = default_config()
    config.tables[0].entries[19] = (0, False)
    config.tables[1].entries[0] = (0, False)
    config, _, _, result = run(config=config)
    bad = corrupt_pcs(result, lambda c, e: e[1][0] == "slot" and e[1][3] is None,
                      lambda e: (IDLE, e[1]))
    errors, _ = pcs_errors(config, bad)
    assert any("unused slot" in e for e in errors)


def test_ready_mismatch_fails():
    _, _, _, result = run()
    ready = dict(result["ready"])
    ready[500] = False
    assert check_ready(dict(result, ready=ready))


def test_late_credit_fails():
    config, _, _, result = run()
    _, scoreboard = pcs_errors(config, result)
    credits = []
    delayed = {}
    for cycle, slots in result["credits"]:
        slots = list(slots)
        if 1000 <= cycle < 1010:
            for k in range(2):
                if slots[k] is not None:
                    delayed.setdefault(cycle + 4, []).append(slots[k])
                    slots[k] = None
        for k, slot in enumerate(delayed.pop(cycle, [])):
            slots[k] = slot
        credits.append((cycle, slots))
    errors, _ = check_credit_latency(dict(result, credits=credits), scoreboard)
    assert any("late" in e for e in errors)


def test_lost_credit_fails():
    config, _, mac, result = run()
    mac.counter[0] -= 1
    assert check_pools(mac, config, N_CLIENTS, 0)


@pytest.mark.parametrize("set_number", range(4))
def test_sets_fit_calendar(set_number):
    for pair in configuration_sets()[set_number]:
        if pair is not None:
            assert len(pair[0]) == 20 and len(pair[1]) == 20


def test_committed_cases_are_current(tmp_path):
    write_all(tmp_path)
    for name in ("calendars.hex", "overhead_main.hex", "crc16_columns.hex"):
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name


def test_vectors_hold_crc_of_their_frame():
    lines = [line for line in (CASES / "overhead_main.hex").read_text().splitlines() if not line.startswith("//")]
    for frame_start in range(0, len(lines), 4 * 97):
        word0 = int(lines[frame_start], 16) & ((1 << 64) - 1)
        word1 = int(lines[frame_start + 1], 16) & ((1 << 64) - 1)
        assert int(lines[frame_start + 2], 16) & 0xFFFF == crc16([word0, word1])
