# Block formats, overhead blocks and CRC-16 of the FlexE shim

MASK64 = (1 << 64) - 1
HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
SLOTS = 20
FRAME_BLOCKS = 8
MULTIFRAME_FRAMES = 32
MULTIFRAME_BLOCKS = FRAME_BLOCKS * MULTIFRAME_FRAMES
POOL_ROUNDS = 20
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
START_TYPE = 0x78


def make_block(header, payload):
    return (header << 64) | (payload & MASK64)


def header_of(block):
    return block >> 64


def payload_of(block):
    return block & MASK64


IDLE = make_block(HEADER_CONTROL, 0x1E)
ERROR = make_block(HEADER_CONTROL, 0x1E | sum(0x1E << (8 + 7 * i) for i in range(8)))


def classify(block):
    header = header_of(block)
    payload = payload_of(block)
    if header == HEADER_DATA:
        return "data"
    if header != HEADER_CONTROL:
        return "other"
    if payload == 0x1E:
        return "idle"
    block_type = payload & 0xFF
    if block_type == START_TYPE:
        return "start"
    if block_type in TERMINATE_TYPES:
        return "terminate"
    return "other"


def next_packet_state(inside, block):
    kind = classify(block)
    if kind == "start":
        return True
    if kind == "terminate":
        return False
    return inside


def crc16_bits(bits):
    crc = 0xFFFF
    for bit in bits:
        feedback = (crc >> 15) ^ bit
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16(payloads):
    return crc16_bits([(word >> bit) & 1 for word in payloads for bit in range(64)])


class Calendar:
    """One calendar table: a client number and an in-use bit for each slot."""

    def __init__(self, entries=None):
        self.entries = list(entries) if entries else [(0, False)] * SLOTS

    @classmethod
    def from_owners(cls, owners):
        return cls([(0, False) if c is None else (c, True) for c in owners])

    def owner(self, slot, n_clients):
        client, in_use = self.entries[slot]
        if in_use and client < n_clients:
            return client
        return None

    def slot_count(self, client, n_clients):
        return sum(1 for s in range(SLOTS) if self.owner(s, n_clients) == client)

    def register_word(self, slot):
        client, in_use = self.entries[slot]
        return (client & 0x1F) | (int(in_use) << 8)


class OverheadConfig:
    """What the overhead blocks of one PHY carry besides their position."""

    def __init__(self, group, phy, table_a, table_b):
        self.group = group
        self.phy = phy
        self.tables = [table_a, table_b]


def overhead_block(config, index, multiframe, active, pending):
    frame = index // FRAME_BLOCKS
    position = index % FRAME_BLOCKS
    if position == 0:
        return make_block(HEADER_CONTROL, overhead_word0(config, frame, multiframe, active, pending))
    if position == 1:
        return make_block(HEADER_DATA, overhead_word1(config, frame))
    if position == 2:
        words = [overhead_word0(config, frame, multiframe, active, pending),
                 overhead_word1(config, frame)]
        return make_block(HEADER_DATA, crc16(words))
    return make_block(HEADER_DATA, 0)


def overhead_word0(config, frame, multiframe, active, pending):
    omf = 1 if frame < MULTIFRAME_FRAMES // 2 else 0
    word = 0x4B
    word |= (active & 1) << 8
    word |= omf << 9
    word |= int(pending) << 11
    word |= int(pending) << 12
    word |= (config.group & 0xFFFFF) << 16
    word |= 0x5 << 36
    word |= (config.phy & 0xFF) << 40
    word |= (multiframe & 0xF) << 48
    word |= (frame & 0x1F) << 52
    return word


def overhead_word1(config, frame):
    slot = frame % SLOTS
    client_a, use_a = config.tables[0].entries[slot]
    client_b, use_b = config.tables[1].entries[slot]
    return (client_a & 0x1F) | (int(use_a) << 5) | ((client_b & 0x1F) << 8) | (int(use_b) << 13)


def crc16_columns():
    """The CRC is affine in its 128 input bits: crc = base ^ xor of the columns of set bits."""
    base = crc16([0, 0])
    columns = []
    for bit in range(128):
        words = [0, 0]
        words[bit // 64] = 1 << (bit % 64)
        columns.append(crc16(words) ^ base)
    return base, columns
