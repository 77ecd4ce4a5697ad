# Calendars and group numbers of the testbench's configurations

from fxs_blocks import SLOTS, Calendar, OverheadConfig

GROUP_NUMBER = 0x5A3C1
PHYS = 8


def spread(counts):
    """Owners of the 20 slots with each client's slots spaced evenly."""
    owners = []
    share = {client: 0 for client in counts}
    for _ in range(SLOTS):
        for client, count in counts.items():
            share[client] += count
        client = max(share, key=lambda c: (share[c], -c))
        share[client] -= SLOTS
        owners.append(client)
    return owners


def rotated(owners, step=7):
    return [owners[(s + step) % SLOTS] for s in range(SLOTS)]


def block_owners(*runs):
    owners = []
    for client, count in runs:
        owners += [client] * count
    return owners


# Main set: every slot provisioned, and table B moves every client's slots
# without changing its count, so a switch in flight leaves the pools alone.
MAIN_COUNTS = [
    {0: 20},
    {0: 10, 1: 10},
    {0: 5, 1: 5, 2: 5, 3: 5},
    {0: 8, 1: 4, 2: 4, 3: 2, 4: 2},
    {c: 2 for c in range(10)},
    {0: 12, 1: 6, 2: 2},
    {0: 11, **{c: 1 for c in range(1, 10)}},
    {0: 15, 1: 5},
]

# Switch set: PHY 0 shrinks client 1 from 10 slots to 1, grows client 4 from
# 0 to 5 and client 3 from 5 to 9, and moves client 2. The second stage
# rewrites table A, which turns every change around.
SWITCH_A0 = block_owners((1, 10), (2, 5), (3, 5))
SWITCH_B1 = block_owners((1, 1), (4, 5), (3, 9), (2, 5))
SWITCH_A2 = block_owners((1, 10), (4, 5), (3, 5))

# Write queue set: four 20G clients whose slots fall in one bank in every
# round, and a client on slot 0.
QUEUE_SLOTS = {0: [7, 10, 13, 16], 1: [1, 4, 11, 14], 2: [2, 5, 8, 15], 3: [3, 6, 9, 12], 4: [0]}


def owners_from_slots(slot_map):
    owners = [None] * SLOTS
    for client, slots in slot_map.items():
        for s in slots:
            owners[s] = client
    return owners


def configuration_sets():
    """Four sets of (table A, table B) for each PHY, None where a PHY is left out."""
    main = []
    for counts in MAIN_COUNTS:
        owners = spread(counts)
        main.append((owners, rotated(owners)))

    switch_stage0 = [None] * PHYS
    switch_stage1 = [None] * PHYS
    switch_stage0[0] = (SWITCH_A0, SWITCH_B1)
    switch_stage1[0] = (SWITCH_A2, SWITCH_B1)
    switch_stage0[1] = main[1]
    switch_stage1[1] = main[1]

    queue = [None] * PHYS
    queue_owners = owners_from_slots(QUEUE_SLOTS)
    queue[0] = (queue_owners, queue_owners)
    queue[1] = main[0]

    return [main, switch_stage0, switch_stage1, queue]


def overhead_config(owner_pair, phy):
    table_a = Calendar.from_owners(owner_pair[0])
    table_b = Calendar.from_owners(owner_pair[1])
    return OverheadConfig(GROUP_NUMBER, phy, table_a, table_b)
