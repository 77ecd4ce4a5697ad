# Checks of a PHY's port streams against the rules, as the testbench makes them

from fxs_blocks import (ERROR, IDLE, MULTIFRAME_BLOCKS, POOL_ROUNDS, SLOTS, classify,
                        next_packet_state, overhead_block)

READ_TO_PCS = 3
CREDIT_DEADLINE = 6


class Skeleton:
    """What each item of a PHY's PCS stream must be, from configuration alone."""

    def __init__(self, config, period, n_clients, commands, start_index=0, start_multiframe=0):
        self.config = config
        self.period = period
        self.n_clients = n_clients
        self.commands = sorted(commands, key=lambda c: c.cycle)
        self.active = 0
        self.index = start_index
        self.multiframe = start_multiframe
        self.round = 0
        self.slot = 0
        self.items_to_overhead = 0
        self.command = None

    def next(self, cycle):
        while self.commands and self.commands[0].cycle <= cycle:
            self.command = self.commands.pop(0)
        if self.items_to_overhead == 0:
            if self.index == 0 and self.command and self.command.multiframe == self.multiframe:
                if self.command.switch:
                    self.active = 1 - self.active
                if self.command.period is not None:
                    self.period = self.command.period
                self.command = None
            pending = self.command is not None and self.command.switch
            block = overhead_block(self.config, self.index, self.multiframe, self.active, pending)
            item = ("overhead", self.index, block)
            self.index = (self.index + 1) % MULTIFRAME_BLOCKS
            if self.index == 0:
                self.multiframe = (self.multiframe + 1) % 16
            self.items_to_overhead = self.period * SLOTS
            return item
        owner = self.config.tables[self.active].owner(self.slot, self.n_clients)
        item = ("slot", self.slot, owner)
        self.slot += 1
        if self.slot == SLOTS:
            self.slot = 0
            self.round += 1
        self.items_to_overhead -= 1
        return item


class Scoreboard:
    """Per-client order, with idles deleted and inserted only between packets."""

    def __init__(self):
        self.expected = {}
        self.inside = {}
        self.errors = []
        self.underruns = 0
        self.inserted = 0
        self.owed = {}

    def sent(self, client, block):
        self.expected.setdefault(client, []).append(block)

    def emitted(self, cycle, client, block):
        queue = self.expected.setdefault(client, [])
        inside = self.inside.get(client, False)
        if block == IDLE:
            if queue and queue[0] == IDLE:
                queue.pop(0)
                return
            if inside:
                self.errors.append(f"cycle {cycle}: idle inside a packet of client {client}")
            self.inserted += 1
            return
        if block == ERROR and inside:
            self.underruns += 1
            return
        while queue and queue[0] == IDLE:
            queue.pop(0)
        if not queue or queue[0] != block:
            self.errors.append(f"cycle {cycle}: client {client} block {block:017x} out of order")
            return
        queue.pop(0)
        self.inside[client] = next_packet_state(inside, block)
        self.owed.setdefault(client, []).append(cycle - READ_TO_PCS)


def check_pcs(result, skeleton, scoreboard):
    errors = []
    sent = sorted(result["sent"])
    for cycle, items in result["pcs"]:
        while sent and sent[0][0] <= cycle:
            _, client, blocks = sent.pop(0)
            for block in blocks:
                scoreboard.sent(client, block)
        for entry in items:
            block = entry[0] if isinstance(entry, tuple) else entry
            expect = skeleton.next(cycle)
            if expect[0] == "overhead":
                if block != expect[2]:
                    errors.append(f"cycle {cycle}: overhead block {expect[1]} is {block:017x}, "
                                  f"expected {expect[2]:017x}")
            elif expect[2] is None:
                if block != ERROR:
                    errors.append(f"cycle {cycle}: unused slot {expect[1]} carries {block:017x}")
            else:
                scoreboard.emitted(cycle, expect[2], block)
    return errors + scoreboard.errors


def check_ready(result):
    errors = []
    valid = {cycle for cycle, _ in result["pcs"]}
    for cycle, ready in result["ready"].items():
        if (cycle + 4 in valid) != ready and cycle + 4 <= max(result["ready"]):
            errors.append(f"cycle {cycle}: ready {int(ready)} but valid {int(cycle + 4 in valid)} four cycles later")
    return errors


def check_credit_latency(result, scoreboard):
    """Each credit pays the oldest read still owed by its client, within six cycles."""
    errors = []
    owed = {c: list(v) for c, v in scoreboard.owed.items()}
    worst = 0
    for cycle, slots in result["credits"]:
        for slot in slots:
            if slot is None or slot[1]:
                continue
            reads = owed.get(slot[0], [])
            if reads and reads[0] < cycle:
                worst = max(worst, cycle - reads.pop(0))
        for client, reads in owed.items():
            if reads and reads[0] + CREDIT_DEADLINE < cycle:
                errors.append(f"cycle {cycle}: credit of client {client} for the read in cycle {reads[0]} is late")
                reads.pop(0)
    return errors, worst


def check_pools(mac, config, n_clients, table):
    errors = []
    for client in mac.clients:
        count = mac.counter[client]
        pool = POOL_ROUNDS * config.tables[table].slot_count(client, n_clients)
        if count != pool:
            errors.append(f"client {client}: MAC holds {count} credits at rest, pool is {pool}")
    return errors
