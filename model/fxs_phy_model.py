# Cycle model of one PHY and the MAC that feeds it, at block level

import random

from fxs_blocks import (ERROR, IDLE, MULTIFRAME_BLOCKS, POOL_ROUNDS, SLOTS, TERMINATE_TYPES,
                        START_TYPE, HEADER_CONTROL, HEADER_DATA, Calendar, OverheadConfig,
                        classify, make_block, next_packet_state, overhead_block)

BUFFER_POSITIONS = 480
LEAD_SLOTS = 80
READ_LATENCY = 4
CREDIT_LATENCY = 3
START_CREDITS = 16


class Command:
    def __init__(self, cycle, multiframe, switch=False, period=None):
        self.cycle = cycle
        self.multiframe = multiframe
        self.switch = switch
        self.period = period


class PhyModel:
    """The rules of the partition with latencies taken from the interface.

    Ingress latency (MAC port to writer) is not fixed by the ports, so it is
    a parameter here, and the writer sees the reader's count of that cycle.
    """

    def __init__(self, config, period, n_clients=10, high=18, ingress_latency=4,
                 start_multiframe=0, start_index=0):
        self.config = config
        self.n_clients = n_clients
        self.high = min(high, 23)
        self.ingress_latency = ingress_latency
        self.period = period
        self.active = 0
        self.command = None
        self.boundary_round = None
        self.old_table = 0

        # reader
        self.read_count = 0
        self.items_to_overhead = 0
        self.oh_index = start_index
        self.oh_multiframe = start_multiframe
        self.reader_inside = [False] * 32
        self.buffer = {}

        # writer
        self.next_free = [None] * 32
        self.ingress_inside = [False] * 32

        # credit unit
        self.used = [0] * 32
        self.limit = [self.pool(c, self.active) for c in range(32)]
        self.grant_pointer = 0

        # counters
        self.overflow = 0
        self.underrun = 0
        self.idle_deleted = 0
        self.idle_inserted = 0

    # tables

    def pool(self, client, table):
        return POOL_ROUNDS * self.config.tables[table].slot_count(client, self.n_clients)

    # A window across the boundary can hold one position less of each slot.
    def pending_pool(self, client):
        slots = min(table.slot_count(client, self.n_clients) for table in self.config.tables)
        return (POOL_ROUNDS - 1) * slots

    def table_of_round(self, round_number):
        if self.boundary_round is not None and round_number >= self.boundary_round:
            return self.active if self.command is None else 1 - self.active
        if self.boundary_round is not None and self.command is None:
            return self.old_table
        return self.active

    def owner(self, position):
        table = self.config.tables[self.table_of_round(position // SLOTS)]
        return table.owner(position % SLOTS, self.n_clients)

    def next_own(self, client, position):
        for q in range(position, self.read_count + BUFFER_POSITIONS):
            if self.owner(q) == client:
                return q
        return None

    # commands

    def receive(self, command):
        self.command = command
        if command.switch:
            blocks_ahead = ((command.multiframe - self.oh_multiframe) % 16) * MULTIFRAME_BLOCKS - self.oh_index
            rounds_ahead = (self.items_to_overhead + SLOTS - 1) // SLOTS + blocks_ahead * self.period
            self.boundary_round = self.read_count // SLOTS + rounds_ahead
            self.old_table = self.active
            for c in range(32):
                self.limit[c] = self.pending_pool(c)
        elif command.period is None:
            self.command = None

    def apply_command(self):
        command = self.command
        self.command = None
        if command.switch:
            self.active = 1 - self.active
            for c in range(32):
                self.limit[c] = self.pool(c, self.active)
        if command.period is not None:
            self.period = command.period

    # writer

    def write(self, client, block):
        inside = self.ingress_inside[client]
        kind = classify(block)
        reader = self.read_count
        free = self.next_free[client]
        if free is None or free < reader:
            free = reader
        free = self.next_own(client, free)

        if free is None or free >= reader + BUFFER_POSITIONS:
            self.overflow += 1
            self.used[client] -= 1
            return
        if kind == "idle" and not inside and free >= reader + SLOTS * self.high:
            self.idle_deleted += 1
            self.used[client] -= 1
            return
        # rules 3 and 4, inside a packet or not
        if free < reader + LEAD_SLOTS:
            free = self.next_own(client, reader + LEAD_SLOTS)
        if free is None:
            self.overflow += 1
            self.used[client] -= 1
            return

        self.buffer[free] = block
        self.ingress_inside[client] = next_packet_state(inside, block)
        self.next_free[client] = free + 1

    # reader, one item

    def read_item(self, reads):
        if self.items_to_overhead == 0:
            if self.oh_index == 0 and self.command is not None \
                    and self.command.multiframe == self.oh_multiframe:
                self.apply_command()
            pending = self.command is not None and self.command.switch
            block = overhead_block(self.config, self.oh_index, self.oh_multiframe, self.active, pending)
            item = ("overhead", self.oh_index, self.oh_multiframe)
            self.oh_index += 1
            if self.oh_index == MULTIFRAME_BLOCKS:
                self.oh_index = 0
                self.oh_multiframe = (self.oh_multiframe + 1) % 16
            self.items_to_overhead = self.period * SLOTS
            return block, item

        position = self.read_count
        self.read_count += 1
        self.items_to_overhead -= 1
        client = self.owner(position)
        item = ("slot", position // SLOTS, position % SLOTS, client)
        if client is None:
            return ERROR, item
        block = self.buffer.pop(position, None)
        if block is None:
            if self.reader_inside[client]:
                self.underrun += 1
                return ERROR, item
            self.idle_inserted += 1
            return IDLE, item
        self.reader_inside[client] = next_packet_state(self.reader_inside[client], block)
        self.used[client] -= 1
        reads.append(client)
        return block, item

    # credit unit, one cycle; returns the slots of this cycle

    def credit_cycle(self, reads):
        slots = [None, None, None]
        for k, client in enumerate(reads):
            if self.used[client] < self.limit[client]:
                self.used[client] += 1
                slots[k] = (client, False)
        for step in range(32):
            client = (self.grant_pointer + step) % 32
            if self.used[client] < self.limit[client] and None in slots:
                self.used[client] += 1
                slots[slots.index(None)] = (client, False)
        self.grant_pointer = (self.grant_pointer + 1) % 32
        if slots[2] is None:
            for client in range(32):
                if self.used[client] > self.limit[client]:
                    self.used[client] -= 1
                    slots[2] = (client, True)
                    break
        return slots


class MacModel:
    """A MAC lane that keeps the credit rules and sends scrambled packets."""

    def __init__(self, clients, seed=1, packet_blocks=(4, 40), idle_gap=(0, 3), hold=()):
        self.random = random.Random(seed)
        self.counter = {c: 0 for c in range(32)}
        self.clients = list(clients)
        self.packet_blocks = packet_blocks
        self.idle_gap = idle_gap
        self.hold = set(hold)
        self.stream = {c: [] for c in clients}
        self.current = None
        self.stopping = False

    def credit(self, slots):
        for slot in slots:
            if slot is None:
                continue
            client, revoke = slot
            self.counter[client] += -1 if revoke else 1

    def make_packet(self):
        rand = self.random.getrandbits
        blocks = [IDLE] * self.random.randint(*self.idle_gap)
        blocks += [make_block(HEADER_CONTROL, START_TYPE | rand(56) << 8)]
        blocks += [make_block(HEADER_DATA, rand(64)) for _ in range(self.random.randint(*self.packet_blocks))]
        blocks.append(make_block(HEADER_CONTROL, self.random.choice(TERMINATE_TYPES) | rand(56) << 8))
        return blocks

    def in_packet(self, client):
        return any(classify(block) != "idle" for block in self.stream[client])

    def can_send(self, client):
        return client not in self.hold and self.counter[client] > 0

    def can_start(self, client):
        if self.stopping or not self.can_send(client):
            return False
        if not self.in_packet(client):
            self.stream[client] += self.make_packet()
        return self.counter[client] >= min(len(self.stream[client]), START_CREDITS)

    def send(self):
        rotation = self.clients[:]
        if self.current in rotation:
            first = rotation.index(self.current)
            rotation = rotation[first:] + rotation[:first]
        if self.current is not None and self.in_packet(self.current) and self.can_send(self.current):
            chosen = self.current
        else:
            resume = [c for c in rotation[1:] + rotation[:1] if self.in_packet(c) and self.can_send(c)]
            start = [c for c in rotation[1:] + rotation[:1] if self.can_start(c)]
            chosen = (resume or start or [None])[0]
        if chosen is None:
            return None
        count = min(2, self.counter[chosen], len(self.stream[chosen]))
        blocks = [self.stream[chosen].pop(0) for _ in range(count)]
        self.counter[chosen] -= count
        self.current = chosen
        return chosen, blocks


def simulate(phy, mac, cycles, ready=lambda t: True, commands=(), stop=None, events=None):
    """Runs the closed loop and returns what the ports show, cycle by cycle."""
    ingress = {}
    credit_port = {}
    ready_history = {}
    pcs = []
    sent = []
    credits = []
    reads_at = []
    commands = sorted(commands, key=lambda c: c.cycle)

    for t in range(cycles):
        if events and t in events:
            events[t](phy, mac)
        while commands and commands[0].cycle == t:
            phy.receive(commands.pop(0))

        arriving = credit_port.pop(t, [None, None, None])
        credits.append((t, arriving))

        mac.stopping = stop is not None and t >= stop
        offer = mac.send()
        if offer is not None:
            sent.append((t, offer[0], offer[1]))
            ingress.setdefault(t + phy.ingress_latency, []).append(offer)
        mac.credit(arriving)

        for client, blocks in ingress.pop(t, []):
            for block in blocks:
                phy.write(client, block)

        reads = []
        ready_history[t] = ready(t)
        if ready_history.get(t - 1, False):
            items = [phy.read_item(reads), phy.read_item(reads)]
            pcs.append((t + READ_LATENCY - 1, items))
            reads_at.append((t, list(reads)))
        slots = phy.credit_cycle(reads)
        credit_port[t + CREDIT_LATENCY] = slots

    return {"pcs": pcs, "sent": sent, "credits": credits, "reads": reads_at, "ready": ready_history}


def default_config(phy_number=0, group=0x12345):
    owners = [0] * 10 + [1] * 5 + [2] * 3 + [3] * 2
    table_a = Calendar.from_owners(owners)
    table_b = Calendar.from_owners(owners[::-1])
    return OverheadConfig(group, phy_number, table_a, table_b)
