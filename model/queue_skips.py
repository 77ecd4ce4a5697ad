#!/usr/bin/env python3
# Write queue occupancy with the writer's skips, several clients sharing one reader

import argparse
import itertools
import multiprocessing
import sys
import time

from fxs_blocks import SLOTS
from fxs_phy_model import LEAD_SLOTS
from queue_bound import BANKS, BLOCKS, FastPhy, WriteQueue, bank_of, calendar_pair, crossing_bound

KIND_SEQUENCES = list(itertools.product(BLOCKS, repeat=2)) + [(kind,) for kind in BLOCKS]
READER_STEPS = (0, 1, 2)
BOUNDARY = 40
LAG = -1


class Writer:
    """The model's writer for one client, with its answers cached by state.

    Clients meet only through the reader's count, so each has a writer of its own, and a
    writer built for one slot set serves every calendar that holds it.
    """

    def __init__(self, slots_a, slots_b, bank, boundary=BOUNDARY):
        self.phy = FastPhy(calendar_pair({0: list(slots_a)}, {0: list(slots_b)}), boundary, n_clients=1)
        self.bank = bank
        self.cached_moves = {}
        self.cached_free = {}

    def own_positions(self, reader, first, end):
        self.phy.read_count = reader
        positions = []
        position = self.phy.next_own(0, first)
        while position is not None and position < end:
            positions.append(position)
            position = self.phy.next_own(0, position + 1)
        return positions

    # A next free position less than the lead ahead of the reader takes a skip on the
    # next block whatever its exact value, so all of them are one state.
    def canonical(self, reader, free):
        key = (reader, free)
        if key not in self.cached_free:
            found = LAG
            if free != LAG:
                self.phy.read_count = reader
                own = self.phy.next_own(0, max(free, reader))
                if own is not None and own >= reader + LEAD_SLOTS:
                    found = own
            self.cached_free[key] = found
        return self.cached_free[key]

    def moves(self, reader, free, inside):
        key = (reader, free, inside)
        if key not in self.cached_moves:
            found = {}
            for kinds in KIND_SEQUENCES:
                start = reader - 1 if free == LAG else free
                positions, after, packet = self.phy.pair(reader, 0, start, inside, kinds)
                entries = sum(1 for p in positions if bank_of(p) == self.bank)
                found.setdefault((entries, after, packet), (kinds, tuple(positions)))
            self.cached_moves[key] = [outcome + detail for outcome, detail in found.items()]
        return self.cached_moves[key]


def search(writers, readers, cycles, reach, steps=READER_STEPS, spread=None):
    """Largest A - T of one bank over every stretch of up to `cycles` cycles.

    A state is the reader's count and each client's next free position and packet state.
    The count of a state is the bank's queue count after the cycle, which is the largest A - T
    of the stretches that end there. Only states with a positive count are carried, since
    one with a count of 0 is covered by the stretch that starts from it.
    """
    clients = len(writers)

    # With a spread the reader may jump between cycles, standing for the cycles of clients
    # left out, and the state keeps where it started so that the whole stretch moves it by
    # no more than the spread.

    # every start
    best = (0, None)
    seen = {}
    parent = {}
    frontier = {}
    for reader in readers:
        choices = []
        for client in range(clients):
            frees = [LAG] + writers[client].own_positions(reader, reader + LEAD_SLOTS, reader + reach)
            choices.append([(free, inside) for free in frees for inside in (False, True)])

        # A stretch with the largest A - T starts with a cycle of two entries, so the first
        # cycle is taken from those alone.
        for client in range(clients):
            others = choices[:client] + choices[client + 1:]
            for free, inside in choices[client]:
                for entries, after, packet, kinds, positions in writers[client].moves(reader, free, inside):
                    if entries < 2:
                        continue
                    for rest in itertools.product(*others):
                        before = rest[:client] + ((free, inside),) + rest[client:]
                        state = (reader,) + before
                        changed = list(before)
                        changed[client] = (after, packet)
                        for step in steps:
                            moved = reader + step
                            if spread is not None and step > spread:
                                continue
                            key = (moved,) + tuple((writers[c].canonical(moved, f), i)
                                                   for c, (f, i) in enumerate(changed))
                            if spread is not None:
                                key += (reader + spread,)
                            if key not in seen:
                                seen[key] = 1
                                frontier[key] = 1
                                parent[key] = (state, client, (kinds, positions), step, 1)
                                if best[0] == 0:
                                    best = (1, key)

    for cycle in range(1, cycles):
        following = {}
        for state, count in frontier.items():
            reader = state[0]
            end = state[-1] if spread is not None else None
            body = state[1:1 + clients]
            actions = [(None, 0, body, None)]
            for client in range(clients):
                free, inside = state[1 + client]
                for entries, after, packet, kinds, positions in writers[client].moves(reader, free, inside):
                    changed = list(body)
                    changed[client] = (after, packet)
                    actions.append((client, entries, changed, (kinds, positions)))

            for client, entries, changed, detail in actions:
                value = count + entries - 1
                if value <= 0:
                    continue
                for step in steps:
                    moved = reader + step
                    if end is not None and moved > end:
                        continue
                    key = (moved,) + tuple((writers[c].canonical(moved, free), inside)
                                           for c, (free, inside) in enumerate(changed))
                    if end is not None:
                        key += (end,)
                    if seen.get(key, 0) >= value:
                        continue
                    seen[key] = value
                    following[key] = value
                    parent[key] = (state, client, detail, step, value)
                    if value > best[0]:
                        best = (value, key)
        frontier = following
        if not frontier:
            break
    return best[0], trace_of(best[1], parent)


def trace_of(key, parent):
    trace = []
    while key in parent:
        state, client, detail, step, value = parent[key]
        kinds, positions = detail if detail else ((), ())
        trace.append({"reader": state[0], "client": client, "kinds": kinds, "positions": positions,
                      "banks": [bank_of(p) for p in positions], "count": value, "states": state[1:]})
        key = state
    trace.reverse()
    return trace


# Calendar shapes

def rotations_by_four(slots):
    """The five rotations of a slot set by multiples of four slots, which keep every bank."""
    return [tuple(sorted((s + shift) % SLOTS for s in slots)) for shift in range(0, SLOTS, 4)]


def slot_sets(size, up_to_rotation=False):
    sets = []
    for slots in itertools.combinations(range(SLOTS), size):
        if up_to_rotation and min(rotations_by_four(slots)) != slots:
            continue
        sets.append(slots)
    return sets


# Jobs, each a calendar of one or more client shapes in one bank

WRITERS = {}


def writer_of(shape, bank):
    key = (shape, bank)
    if key not in WRITERS:
        WRITERS[key] = Writer(shape[0], shape[1], bank)
    return WRITERS[key]


def run_job(job):
    shapes, bank, settings = job[:3]
    began = time.time()
    writers = [writer_of(shape, bank) for shape in shapes]
    found, trace = search(writers, settings["readers"], settings["cycles"], settings["reach"],
                          settings.get("steps", READER_STEPS), settings.get("spread"))
    return shapes, bank, found, trace, time.time() - began


def run_jobs(jobs, workers):
    if workers == 1:
        return [run_job(job) for job in jobs]
    with multiprocessing.Pool(workers) as pool:
        return pool.map(run_job, jobs, chunksize=max(1, len(jobs) // (workers * 16)))


def single_jobs(switch, sizes, settings):
    jobs = []
    for size_a, size_b in sizes:
        if switch:
            shapes = [(a, b) for a in slot_sets(size_a) for b in slot_sets(size_b)]
            banks = range(BANKS)
        else:
            shapes = [(a, a) for a in slot_sets(size_a, up_to_rotation=True)]
            banks = (0,)
        jobs += [([shape], bank, settings) for shape in shapes for bank in banks]
    return jobs


def pair_jobs(first, second, settings):
    """Every calendar of two client shapes whose bounds add up to more than 0.

    `first` and `second` map (shape, bank) to the single-client bound. Without a switch
    the first client is taken up to rotation by four slots, and the second in every place.
    Pairs that share a slot in either table are left out, because no calendar holds them.
    """
    jobs = []
    for (one, bank), bound_one in first.items():
        for (two, other_bank), bound_two in second.items():
            if other_bank != bank or bound_one + bound_two <= 0 or one == two:
                continue
            if set(one[0]) & set(two[0]) or set(one[1]) & set(two[1]):
                continue
            jobs.append(([one, two], bank, settings, bound_one + bound_two))
    return jobs


def run_pairs(jobs, workers):
    """Pair jobs in falling order of their bounds, stopping once no bound is above the best."""
    jobs = sorted(jobs, key=lambda job: -job[3])
    results = []
    best = 0
    while jobs:
        batch, jobs = jobs[:workers * 16], jobs[workers * 16:]
        results += run_jobs(batch, workers)
        best = max(result[2] for result in results)
        jobs = [job for job in jobs if job[3] > best]
    return results


# Check of a trace on a fresh writer and the model's write queue

def replay(shapes, bank, trace):
    writers = [Writer(shape[0], shape[1], bank) for shape in shapes]
    states = [(LAG if free == LAG else free, inside) for free, inside in trace[0]["states"][:len(shapes)]]
    queue = WriteQueue(entries=64)
    for cycle in trace:
        positions = []
        if cycle["client"] is not None:
            client = cycle["client"]
            free, inside = states[client]
            start = cycle["reader"] - 1 if free == LAG else free
            found, after, packet = writers[client].phy.pair(cycle["reader"], 0, start, inside, cycle["kinds"])
            assert tuple(found) == tuple(cycle["positions"]), (found, cycle)
            states[client] = (after, packet)
            positions = found
        queue.cycle([bank_of(p) for p in positions])
    return queue.largest


# Cases

def no_skip_bound(shapes, bank, switch):
    """The specification's bound without skips for these clients, steps 2 and 3."""
    total = 0
    for slots_a, slots_b in shapes:
        single = max(len(slots_a), len(slots_b)) // 2
        crossing = crossing_bound(slots_a, slots_b, BOUNDARY, bank) if switch else 0
        total += max(single, crossing)
    return total


def case_settings(switch, cycles, rounds_before, spread=False):
    settings = {"cycles": cycles, "reach": LEAD_SLOTS + 120 + 2 * cycles}
    if switch:
        settings["readers"] = range(SLOTS * (BOUNDARY - rounds_before), SLOTS * BOUNDARY)
    else:
        settings["readers"] = range(SLOTS * 20, SLOTS * 24)
    if spread:
        settings["steps"] = range(0, 2 * cycles - 1)
        settings["spread"] = 2 * (cycles - 1)
    return settings


def summarize(name, switch, cycles, results, seconds):
    largest = max(results, key=lambda r: (r[2], r[2] - no_skip_bound(r[0], r[1], switch)))
    excess = max(r[2] - no_skip_bound(r[0], r[1], switch) for r in results)
    return {"name": name, "switch": switch, "cycles": cycles, "calendars": len(results),
            "largest": largest[2], "excess": excess, "worst": largest, "seconds": seconds}


def every_place(bounds):
    """Single-client bounds of every rotation of the shapes found up to rotation."""
    placed = {}
    for ((slots_a, slots_b), bank), bound in bounds.items():
        for rotated in rotations_by_four(slots_a):
            placed[((rotated, rotated), bank)] = bound
    return placed


def run_cases(args):
    rows = []

    def timed(name, switch, cycles, function):
        began = time.time()
        results = function()
        rows.append(summarize(name, switch, cycles, results, time.time() - began))
        print(f"  {name}: {rows[-1]['largest']} in {rows[-1]['seconds']:.0f} s", flush=True)
        return results

    def bounds_of(results):
        return {(result[0][0], result[1]): result[2] for result in results}

    # one client, no switch
    for size in range(1, args.largest_no_switch + 1):
        exact = case_settings(False, args.cycles, args.rounds_before)
        timed(f"no switch, one client of {size}", False, args.cycles,
              lambda: run_jobs(single_jobs(False, [(size, size)], exact), args.workers))
        spread = case_settings(False, args.cycles, args.rounds_before, spread=True)
        timed(f"no switch, one client of {size}, reader spread", False, args.cycles,
              lambda: run_jobs(single_jobs(False, [(size, size)], spread), args.workers))

    # two clients, no switch
    spread = case_settings(False, args.cycles, args.rounds_before, spread=True)
    exact = case_settings(False, args.cycles, args.rounds_before)
    bounds = bounds_of(run_jobs(single_jobs(False, [(2, 2)], spread), args.workers))
    timed("no switch, two clients of 2 and 2", False, args.cycles,
          lambda: run_pairs(pair_jobs(bounds, every_place(bounds), exact), args.workers))

    # one client with one slot in each table, switch
    exact = case_settings(True, args.cycles, args.rounds_before)
    timed("switch, one client of 1 and 1", True, args.cycles,
          lambda: run_jobs(single_jobs(True, [(1, 1)], exact), args.workers))
    spread = case_settings(True, args.cycles, args.rounds_before, spread=True)
    singles = timed("switch, one client of 1 and 1, reader spread", True, args.cycles,
                    lambda: run_jobs(single_jobs(True, [(1, 1)], spread), args.workers))

    # two such clients, switch
    bounds = bounds_of(singles)
    jobs = [job for job in pair_jobs(bounds, bounds, exact) if job[0][0] < job[0][1]]
    timed("switch, two clients of 1 and 1", True, args.cycles, lambda: run_pairs(jobs, args.workers))
    return rows


def show_trace(row):
    shapes, bank, found, trace, _ = row["worst"]
    print(f"worst of '{row['name']}': bank {bank}, count {found}, replayed {replay(shapes, bank, trace)}")
    for number, (slots_a, slots_b) in enumerate(shapes):
        print(f"  client {number}: slots {list(slots_a)} in A, {list(slots_b)} in B")
    for number, cycle in enumerate(trace, 1):
        where = [f"({p // SLOTS}, {p % SLOTS}) bank {bank_of(p)}" for p in cycle["positions"]]
        reader = divmod(cycle["reader"], SLOTS)
        state = cycle["states"][cycle["client"]] if cycle["client"] is not None else None
        before = "" if state is None else (" lagging" if state[0] == LAG else f" free at {divmod(state[0], SLOTS)}") \
            + (" inside" if state[1] else " outside")
        print(f"  cycle {number}: reader {reader}, client {cycle['client']}{before}, "
              f"{', '.join(cycle['kinds']) or 'no write'} -> {', '.join(where)}, count {cycle['count']}")


def main():
    parser = argparse.ArgumentParser(description="Largest write queue count with skips, clients sharing the reader")
    parser.add_argument("--cycles", type=int, default=12)
    parser.add_argument("--rounds-before", type=int, default=8,
                        help="rounds before the boundary in which the reader starts")
    parser.add_argument("--largest-no-switch", type=int, default=3, help="most slots of a client without a switch")
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()

    began = time.time()
    rows = run_cases(args)
    print()
    print(f"lead {LEAD_SLOTS} slots, stretches of up to {args.cycles} cycles, switch at round {BOUNDARY} with the "
          f"reader in the {args.rounds_before} rounds before it")
    print(f"{'case':48} {'calendars':>9} {'largest A - T':>14} {'excess':>7} {'time':>6}")
    for row in rows:
        print(f"{row['name']:48} {row['calendars']:9} {row['largest']:14} {row['excess']:7} {row['seconds']:5.0f}s")
    print(f"total {time.time() - began:.0f} s")
    print()
    for row in rows:
        if row["largest"] > 0 and "spread" not in row["name"] and "two" in row["name"]:
            show_trace(row)
    worst = max((row for row in rows if "spread" in row["name"]), key=lambda row: row["excess"])
    if worst["largest"] > 0:
        show_trace(worst)
    return 0


if __name__ == "__main__":
    sys.exit(main())
