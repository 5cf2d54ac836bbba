"""Block format, scrambler, BIP3 and marker encodings, bit for bit as rtl/mlg_pkg.sv."""

BLOCK_BITS = 66
MASK66 = (1 << 66) - 1
MASK64 = (1 << 64) - 1
MASK58 = (1 << 58) - 1
MASK39 = (1 << 39) - 1
MASK25 = (1 << 25) - 1

SYNC_DATA = 0b10
SYNC_CONTROL = 0b01
TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_TERMINATE = 0x87

LANES = 20
HOST_LANES = 10
RING_DEPTH = 64
SKEW_LIMIT = 62
AM40_SPACING = 16384

# IEEE Std 802.3 Table 82-2, PCS lanes 0 to 19
MLG_M0 = (0xC1, 0x9D, 0x59, 0x4D, 0xF5, 0xDD, 0x9A, 0x7B, 0xA0, 0x68,
          0xFD, 0xB9, 0x5C, 0x1A, 0x83, 0x35, 0xC4, 0xAD, 0x5F, 0xC0)
MLG_M1 = (0x68, 0x71, 0x4B, 0x95, 0x07, 0x14, 0x4A, 0x45, 0x24, 0xC9,
          0x6C, 0x91, 0xB9, 0xF8, 0xC7, 0x36, 0x31, 0xD6, 0x66, 0xF0)
MLG_M2 = (0x21, 0x8E, 0xE8, 0x7B, 0x09, 0xC2, 0x26, 0x66, 0x76, 0xFB,
          0x99, 0x55, 0xB2, 0xBD, 0xCA, 0xCD, 0x4C, 0xB7, 0x2A, 0xE5)

# IEEE Std 802.3 Table 82-3, PCS lanes 0 to 3
AM40_M0 = (0x90, 0xF0, 0xC5, 0xA2)
AM40_M1 = (0x76, 0xC4, 0x65, 0x79)
AM40_M2 = (0x47, 0xE6, 0x9B, 0x3D)

IDLE_BLOCK = (TYPE_IDLE << 2) | SYNC_CONTROL


def header(block):
    return block & 3


def header_valid(block):
    return (block ^ (block >> 1)) & 1 == 1


def is_control(block):
    return block & 3 == SYNC_CONTROL


def is_idle(block):
    return block == IDLE_BLOCK


def data_block(payload):
    return ((payload & MASK64) << 2) | SYNC_DATA


def control_block(block_type, rest=0):
    return (rest << 10) | ((block_type & 0xFF) << 2) | SYNC_CONTROL


def marker_block(m0, m1, m2, bip):
    fields = (m0, m1, m2, bip, m0 ^ 0xFF, m1 ^ 0xFF, m2 ^ 0xFF, bip ^ 0xFF)
    block = SYNC_CONTROL
    for index, byte in enumerate(fields):
        block |= byte << (2 + 8 * index)
    return block


def mlg_marker(lane, bip):
    return marker_block(MLG_M0[lane], MLG_M1[lane], MLG_M2[lane], bip)


def am40_marker(lane, bip):
    return marker_block(AM40_M0[lane], AM40_M1[lane], AM40_M2[lane], bip)


def marker_bip(block):
    return (block >> 26) & 0xFF


def _marker_bytes(block):
    return tuple((block >> (2 + 8 * index)) & 0xFF for index in range(8))


_MLG_LOOKUP = {(MLG_M0[lane], MLG_M1[lane], MLG_M2[lane]): lane for lane in range(LANES)}
_AM40_LOOKUP = {(AM40_M0[lane], AM40_M1[lane], AM40_M2[lane]): lane for lane in range(4)}


def _lookup(block, table):
    if block & 3 != SYNC_CONTROL:
        return None
    b = _marker_bytes(block)
    if b[4] != b[0] ^ 0xFF or b[5] != b[1] ^ 0xFF or b[6] != b[2] ^ 0xFF:
        return None
    return table.get(b[0:3])


def marker_lane(block):
    """Logical lane of a valid MLG marker, else None (mlg_pkg::marker_lane)."""
    return _lookup(block, _MLG_LOOKUP)


def am40_lane(block):
    return _lookup(block, _AM40_LOOKUP)


def bip_contribution(block):
    # payload bit p feeds BIP bit (p - 2) mod 8, sync bits 0 and 1 feed bits 3 and 4
    payload = block >> 2
    folded = 0
    for _ in range(8):
        folded ^= payload & 0xFF
        payload >>= 8
    folded ^= (block & 1) << 3
    folded ^= ((block >> 1) & 1) << 4
    return folded


def bip_step(bip, block):
    return bip ^ bip_contribution(block)


# SCRAMBLER x^58 + x^39 + 1
# History bit j is the scrambled bit sent 58 - j bit times before the block, so
# mlg_pkg's state[k] is history bit 57 - k.
def scramble_payload(history, payload):
    first = (payload ^ (history >> 19) ^ history) & MASK39
    extended = history | (first << 58)
    second = ((payload >> 39) ^ (extended >> 58) ^ (extended >> 39)) & MASK25
    coded = first | (second << 39)
    return (history | (coded << 58)) >> 64, coded


def descramble_payload(history, payload):
    extended = history | (payload << 58)
    plain = (payload ^ (extended >> 19) ^ extended) & MASK64
    return extended >> 64, plain


def history_to_state(history):
    return int(format(history, "058b")[::-1], 2)


def state_to_history(state):
    return int(format(state, "058b")[::-1], 2)


class Scrambler:
    def __init__(self, history=0):
        self.history = history

    def block(self, block):
        self.history, coded = scramble_payload(self.history, block >> 2)
        return (coded << 2) | (block & 3)


class Descrambler:
    def __init__(self, history=0):
        self.history = history

    def block(self, block):
        self.history, plain = descramble_payload(self.history, block >> 2)
        return (plain << 2) | (block & 3)
