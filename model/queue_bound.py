#!/usr/bin/env python3
# Write queue occupancy with a calendar switch in flight and with skips

import argparse
import itertools
import sys
import time

from fxs_blocks import (HEADER_CONTROL, HEADER_DATA, IDLE, SLOTS, START_TYPE, Calendar, OverheadConfig,
                        make_block)
from fxs_phy_model import BUFFER_POSITIONS, LEAD_SLOTS, Command, PhyModel

BANKS = 4
STORE_ENTRIES = 29

BLOCKS = {
    "data": make_block(HEADER_DATA, 0x5555),
    "start": make_block(HEADER_CONTROL, START_TYPE),
    "terminate": make_block(HEADER_CONTROL, 0x87),
    "idle": IDLE,
}


def slot_class(slot):
    return (slot + slot // 4) % BANKS


def bank_of(position):
    return (slot_class(position % SLOTS) + position // SLOTS) % BANKS


class WriteQueue:
    """The write queue's shared store, with each bank's waiting entries counted in arrival order."""

    def __init__(self, entries=STORE_ENTRIES):
        self.entries = entries
        self.count = [0] * BANKS
        self.largest = 0
        self.largest_total = 0
        self.peak = 0
        self.dropped = 0

    def cycle(self, banks):
        # An entry written to its bank in this cycle is free again only in the next one
        free = self.entries - sum(self.count)
        busy = [count > 0 for count in self.count]
        kept = [count - 1 if count else 0 for count in self.count]

        # arrivals, block 0 first
        for bank in banks:
            if not busy[bank]:
                busy[bank] = True
            elif free:
                free -= 1
                kept[bank] += 1
            else:
                self.dropped += 1

        self.peak = max(self.peak, self.entries - free)
        self.count = kept
        self.largest = max(self.largest, max(kept))
        self.largest_total = max(self.largest_total, sum(kept))
        return list(kept)


class FastPhy(PhyModel):
    """The model's writer with the tables fixed, so that own positions can be looked up."""

    def __init__(self, config, boundary_round, high=18, n_clients=10):
        super().__init__(config, period=8, n_clients=n_clients, high=high)
        self.command = Command(0, 0, switch=True)
        self.boundary_round = boundary_round
        self.old_table = self.active
        self.horizon = SLOTS * (boundary_round + 30)
        owners = [self.owner(position) for position in range(self.horizon)]
        self.following = {}
        for client in range(n_clients):
            table = [None] * (self.horizon + 1)
            for position in range(self.horizon - 1, -1, -1):
                table[position] = position if owners[position] == client else table[position + 1]
            self.following[client] = table

    def next_own(self, client, position):
        found = self.following[client][min(position, self.horizon)]
        if found is None or found >= self.read_count + BUFFER_POSITIONS:
            return None
        return found

    def pair(self, reader, client, next_free, inside, kinds):
        """Both blocks of one ingress cycle, from a given state; returns positions and the new state."""
        self.read_count = reader
        self.next_free[client] = next_free
        self.ingress_inside[client] = inside
        positions = []
        for kind in kinds:
            before = (self.overflow, self.idle_deleted)
            self.write(client, BLOCKS[kind])
            if (self.overflow, self.idle_deleted) == before:
                positions.append(self.next_free[client] - 1)
        self.buffer.clear()
        return positions, self.next_free[client], self.ingress_inside[client]


def calendar_pair(table_a, table_b):
    def owners(slot_map):
        result = [None] * SLOTS
        for client, slots in slot_map.items():
            for slot in slots:
                assert result[slot] is None, f"slot {slot} given twice"
                result[slot] = client
        return result
    return OverheadConfig(0, 0, Calendar.from_owners(owners(table_a)), Calendar.from_owners(owners(table_b)))


def run_schedule(config, boundary_round, reader, start, schedule, entries=STORE_ENTRIES):
    """Drives the writer and the queue; schedule holds (client, kinds, reader advance) for each cycle."""
    phy = FastPhy(config, boundary_round)
    state = {client: (SLOTS * round_number + slot, inside) for client, (round_number, slot, inside) in start.items()}
    queue = WriteQueue(entries)
    trace = []
    for client, kinds, advance in schedule:
        positions = []
        if client is not None:
            next_free, inside = state[client]
            positions, next_free, inside = phy.pair(reader, client, next_free, inside, kinds)
            state[client] = (next_free, inside)
        counts = queue.cycle([bank_of(p) for p in positions])
        trace.append((client, [divmod(p, SLOTS) for p in positions], [bank_of(p) for p in positions], counts))
        reader += advance
    return queue, trace


# With a switch: seven clients keep two writes a cycle in bank 0 for 17
# cycles. Every client holds slots in both tables, so each has a pool of at
# least 19 credits while the switch is pending, and no block exceeds it.

SWITCH_BOUNDARY = 40
SWITCH_READER = SLOTS * 32
SWITCH_TABLE_A = {0: [1, 4, 11, 14, 17], 1: [2, 5, 8, 15], 2: [3, 6, 9, 12], 3: [7, 10, 13, 16],
                  4: [0], 5: [18], 6: [19]}
SWITCH_TABLE_B = {0: [0, 7, 10, 13, 16], 4: [1, 4, 11, 14], 5: [2, 5, 8, 15], 6: [3, 6, 9, 12],
                  1: [17], 2: [18], 3: [19]}
SWITCH_START = {3: (36, 7, True), 2: (37, 3, True), 1: (38, 2, True), 0: (39, 1, True),
                6: (41, 3, True), 5: (42, 2, True), 4: (43, 1, True)}
SWITCH_ORDER = [3, 3, 2, 2, 1, 1, 0, 0, 0, 0, 0, 6, 6, 5, 5, 4, 4]


def switch_case(entries=STORE_ENTRIES):
    config = calendar_pair(SWITCH_TABLE_A, SWITCH_TABLE_B)
    schedule = [(client, ("data", "data"), 0) for client in SWITCH_ORDER]
    return run_schedule(config, SWITCH_BOUNDARY, SWITCH_READER, SWITCH_START, schedule, entries)


# Without a switch: the four clients of the specification's worst case

NO_SWITCH_TABLE = {0: [0, 1, 4, 11, 14, 17], 1: [2, 3, 6, 9, 12, 19], 2: [7, 10, 13, 16], 3: [5, 8, 15, 18]}
NO_SWITCH_START = {0: (23, 1, True), 1: (21, 3, True), 2: (20, 7, True), 3: (22, 5, True)}
NO_SWITCH_ORDER = [0, 0, 0, 1, 1, 1, 2, 2, 3, 3]


def no_switch_case():
    config = calendar_pair(NO_SWITCH_TABLE, NO_SWITCH_TABLE)
    schedule = [(client, ("data", "data"), 0) for client in NO_SWITCH_ORDER]
    return run_schedule(config, 30, SLOTS * 16, NO_SWITCH_START, schedule)


# Derived bound

def crossing_bound(slots_a, slots_b, boundary_round, bank):
    """Largest gain of one client's run across the boundary into one bank."""
    old_class = (bank - (boundary_round - 1)) % BANKS
    new_class = (bank - boundary_round) % BANKS
    old = sum(1 for s in slots_a if slot_class(s) == old_class)
    new = sum(1 for s in slots_b if slot_class(s) == new_class)
    return (old + new) // 2


def client_bound(slots_a, slots_b, boundary_round):
    """Bound of one client's gain A - T over a stretch, old rounds, new rounds or across."""
    single = max(len(slots_a), len(slots_b)) // 2
    crossing = max(crossing_bound(slots_a, slots_b, boundary_round, bank) for bank in range(BANKS))
    return max(single, crossing)


# Exhaustive search at the smallest size

ADVANCES = (0, 2, 10, 40)
KIND_PAIRS = list(itertools.product(BLOCKS, repeat=2)) + [(kind,) for kind in BLOCKS]


def class_sets(size):
    """One slot set for each ordered sequence of classes, the lowest slots that give it."""
    sets = []
    for classes in itertools.product(range(BANKS), repeat=size):
        slots = []
        for wanted in classes:
            slot = next(s for s in range(slots[-1] + 1 if slots else 0, SLOTS) if slot_class(s) == wanted)
            slots.append(slot)
        sets.append(tuple(slots))
    return sets


def search_client(slots_a, slots_b, boundary_round, cycles, rounds_before, skips=True):
    """Every reader start, next free position, packet state, block kinds and reader step of one client.

    The client writes in consecutive cycles. Between them the reader stands
    or moves 2, 10 or 40 slots, which other clients' cycles would allow.
    Returns the largest count of one bank's queue and the state that reached it.
    """
    config = calendar_pair({0: list(slots_a)}, {0: list(slots_b)})
    phy = FastPhy(config, boundary_round, n_clients=1)
    first_reader = SLOTS * (boundary_round - rounds_before)
    boundary = SLOTS * boundary_round
    largest = (0, None)

    frontier = set()
    for reader in range(first_reader, boundary):
        phy.read_count = reader
        frontier.add((reader, reader - 1, False, (0,) * BANKS))
        frontier.add((reader, reader - 1, True, (0,) * BANKS))
        for position in range(reader + LEAD_SLOTS, boundary + LEAD_SLOTS + 2 * SLOTS):
            if phy.next_own(0, position) == position:
                frontier.add((reader, position, False, (0,) * BANKS))
                frontier.add((reader, position, True, (0,) * BANKS))

    seen = set(frontier)
    for step in range(cycles):
        following = set()
        for reader, next_free, inside, counts in frontier:
            for kinds in KIND_PAIRS:
                positions, free, packet = phy.pair(reader, 0, next_free, inside, kinds)
                if not skips:
                    expected = phy.next_own(0, max(next_free, reader))
                    if positions and positions[0] != expected:
                        continue
                    if len(positions) == 2 and positions[1] != phy.next_own(0, positions[0] + 1):
                        continue
                queue = WriteQueue(entries=64)
                queue.count = list(counts)
                after = tuple(queue.cycle([bank_of(p) for p in positions]))
                if max(after) > largest[0]:
                    largest = (max(after), (reader, next_free, inside, kinds, step))
                for advance in ADVANCES:
                    state = (reader + advance, free, packet, after)
                    if state not in seen and reader + advance < boundary:
                        seen.add(state)
                        following.add(state)
        frontier = following
    return largest


def search(sizes, boundary_round=40, cycles=4, rounds_before=8, skips=True):
    """Largest count of every client shape, with the bound derived without skips."""
    results = []
    for size_a, size_b in sizes:
        for slots_a in class_sets(size_a):
            for slots_b in class_sets(size_b):
                found, where = search_client(slots_a, slots_b, boundary_round, cycles, rounds_before, skips)
                results.append((found, client_bound(slots_a, slots_b, boundary_round), slots_a, slots_b, where))
    return results


def main():
    parser = argparse.ArgumentParser(description="Largest write queue count of one client across a switch")
    parser.add_argument("--largest", type=int, default=2, help="most slots of the client in a table")
    parser.add_argument("--cycles", type=int, default=4)
    parser.add_argument("--rounds-before", type=int, default=8,
                        help="rounds before the boundary in which the reader starts")
    args = parser.parse_args()

    sizes = [(a, b) for a in range(1, args.largest + 1) for b in range(1, args.largest + 1)]
    failed = False
    for skips in (False, True):
        began = time.time()
        results = search(sizes, cycles=args.cycles, rounds_before=args.rounds_before, skips=skips)
        worst = max(results, key=lambda r: (r[0] - r[1], r[0]))
        excess = max(r[0] - r[1] for r in results)
        allowed = 1 if skips else 0
        failed |= excess > allowed
        print(f"{'with' if skips else 'without'} skips: {len(results)} client shapes, "
              f"largest count {max(r[0] for r in results)}, largest excess over the bound {excess} "
              f"(slots {worst[2]} in A, {worst[3]} in B, count {worst[0]}, bound {worst[1]}), "
              f"{time.time() - began:.0f} s")

    queue, trace = switch_case()
    failed |= queue.dropped > 0
    print(f"switch case: {len(trace)} cycles, bank queue at most {queue.largest}, store at most "
          f"{queue.largest_total} after a cycle and {queue.peak} of {queue.entries} in a cycle, "
          f"{queue.dropped} dropped")
    for client, positions, banks, counts in trace:
        print(f"  client {client} positions {positions} banks {banks} counts {counts}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
