# ============================================================================
# tdec_block.py : 257b block descrambling, header check and expansion
# ============================================================================

from dataclasses import dataclass

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CLAUSE_119      = 0
CLAUSE_91       = 1

STATE_BITS      = 58
TAP_NEAR        = 39
MASK58          = (1 << 58) - 1
MASK64          = (1 << 64) - 1
MASK256         = (1 << 256) - 1

SYNC_DATA       = 0b10
SYNC_CONTROL    = 0b01

BLOCK_TYPES     = (0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87,
                   0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)

# Nibble 0 is no block type. It rebuilds as high nibble 0 so that the
# descrambler state after a failing block is still defined.
HIGH_NIBBLE     = {0: 0x0}
HIGH_NIBBLE.update({block_type & 0xF: block_type >> 4 for block_type in BLOCK_TYPES})


def error_block():
    value = SYNC_CONTROL | (0x1E << 2)
    for position in range(8):
        value |= 0x1E << (10 + 7 * position)
    return value


ERROR_BLOCK     = error_block()


def reverse_bits(value, width):
    result = 0
    for position in range(width):
        result = (result << 1) | ((value >> position) & 1)
    return result


# ----------------------------------------------------------------------------
# Descrambler
# ----------------------------------------------------------------------------

# The context keeps desc_state[i] = received bit i+1 places before the next
# one. The word-wide helpers below want the oldest bit in bit 0 instead, so
# the state is reversed on the way in and out.

def descramble(state, received, length):
    history = reverse_bits(state, STATE_BITS)
    stream = (received << STATE_BITS) | history
    plain = (stream ^ (stream >> (STATE_BITS - TAP_NEAR)) ^ (stream >> STATE_BITS)) & ((1 << length) - 1)
    next_history = (stream >> length) & MASK58
    return plain, reverse_bits(next_history, STATE_BITS)


# ----------------------------------------------------------------------------
# Header fields and payload layout
# ----------------------------------------------------------------------------

def first_control(flags):
    for position in range(4):
        if not (flags >> position) & 1:
            return position
    return 3


def header_fields(block):
    all_data = block & 1
    flags = (block >> 1) & 0xF
    return all_data, flags, first_control(flags)


def payload_layout(block):
    all_data, flags, k = header_fields(block)
    if all_data:
        return (block >> 1) & MASK256, None
    kept = (block >> 5) & 0xF
    rest = block >> 9
    before = rest & ((1 << (64 * k)) - 1)
    tail = (rest >> (64 * k)) & ((1 << 56) - 1)
    after = rest >> (64 * k + 56)
    payloads = before | (kept << (64 * k)) | (tail << (64 * k + 8)) | (after << (64 * (k + 1)))
    return payloads & MASK256, k


def header_check(all_data, flags, kept):
    return bool(all_data) or (flags != 0xF and kept != 0)


def expand(payloads, all_data, flags):
    blocks = []
    for position in range(4):
        payload = (payloads >> (64 * position)) & MASK64
        is_data = all_data or (flags >> position) & 1
        blocks.append((payload << 2) | (SYNC_DATA if is_data else SYNC_CONTROL))
    return blocks


# ----------------------------------------------------------------------------
# Clause 91 payload rebuild
# ----------------------------------------------------------------------------

# The transmitter dropped the scrambled high nibble of the first control
# block's type. It is rebuilt by descrambling the kept nibble, looking up the
# type and scrambling its high nibble against the bits already known.

def rebuild_scrambled(state, block):
    payloads, k = payload_layout(block)
    if k is None:
        return payloads
    history = reverse_bits(state, STATE_BITS)
    stream = (payloads << STATE_BITS) | history
    base = 64 * k
    kept = 0
    for position in range(4):
        n = base + position
        bit = (stream >> (n + STATE_BITS)) ^ (stream >> (n + STATE_BITS - TAP_NEAR)) ^ (stream >> n)
        kept |= (bit & 1) << position
    high = HIGH_NIBBLE[kept]
    for position in range(4):
        n = base + 4 + position
        bit = ((high >> position) ^ (stream >> (n + STATE_BITS - TAP_NEAR)) ^ (stream >> n)) & 1
        stream |= bit << (n + STATE_BITS)
    return (stream >> STATE_BITS) & MASK256


# ----------------------------------------------------------------------------
# Block decode
# ----------------------------------------------------------------------------

@dataclass
class Decoded:
    blocks: list
    header_ok: bool
    state: int
    first_control: object


def decode_block(state, block, framing):
    if framing == CLAUSE_119:
        plain, state = descramble(state, block, 257)
        all_data, flags, k = header_fields(plain)
        kept = (plain >> 5) & 0xF
        payloads, k = payload_layout(plain)
        if k is not None:
            payloads |= HIGH_NIBBLE[kept] << (64 * k + 4)
    else:
        all_data, flags, k = header_fields(block)
        scrambled = rebuild_scrambled(state, block)
        payloads, state = descramble(state, scrambled, 256)
        kept = (payloads >> (64 * k)) & 0xF
        if all_data:
            k = None

    header_ok = header_check(all_data, flags, kept)
    return Decoded(expand(payloads, all_data, flags), header_ok, state, k)
