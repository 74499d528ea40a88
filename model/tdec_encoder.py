# ============================================================================
# tdec_encoder.py : transmit-side transcoder and scrambler for test data
# ============================================================================

# This side is kept apart from the decoder on purpose. It scrambles with a
# serial shift register and builds the 257b block bit by bit, so that a
# fault shared by both sides is unlikely.

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CLAUSE_119      = 0
CLAUSE_91       = 1

DATA_SYNC       = 0b10
CONTROL_SYNC    = 0b01

CONTROL_TYPES   = (0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87,
                   0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)

MARKER_FILL     = 0x5A


def bits_of(value, first, count):
    return [(value >> (first + position)) & 1 for position in range(count)]


def value_of(bits):
    value = 0
    for position, bit in enumerate(bits):
        value |= bit << position
    return value


# ----------------------------------------------------------------------------
# Scrambler x^58 + x^39 + 1
# ----------------------------------------------------------------------------

class Scrambler:
    def __init__(self, seed):
        self.register = seed & ((1 << 58) - 1)

    def run(self, value, length):
        register = self.register
        output = 0
        for position in range(length):
            bit = ((value >> position) ^ (register >> 38) ^ (register >> 57)) & 1
            register = ((register << 1) | bit) & ((1 << 58) - 1)
            output |= bit << position
        self.register = register
        return output


# ----------------------------------------------------------------------------
# 66b blocks and 256b/257b transcoding
# ----------------------------------------------------------------------------

def data_block(payload):
    return (payload << 2) | DATA_SYNC


def control_block(block_type, rest):
    return (((rest << 8) | block_type) << 2) | CONTROL_SYNC


def is_control(block):
    return (block & 3) == CONTROL_SYNC


def transcode(blocks, force_flags=None):
    control = [is_control(block) for block in blocks]
    payloads = [block >> 2 for block in blocks]
    if not any(control):
        bits = [1]
        for payload in payloads:
            bits += bits_of(payload, 0, 64)
        return value_of(bits)

    flags = [0 if control[j] else 1 for j in range(4)]
    if force_flags is not None:
        flags = bits_of(force_flags, 0, 4)
    first = control.index(True)
    bits = [0] + flags + bits_of(payloads[first], 0, 4)
    for j in range(4):
        if j == first:
            bits += bits_of(payloads[j], 8, 56)
        else:
            bits += bits_of(payloads[j], 0, 64)
    return value_of(bits)


# ----------------------------------------------------------------------------
# Channel encoder with marker insertion
# ----------------------------------------------------------------------------

class ChannelEncoder:
    def __init__(self, framing, spacing, group, pattern, seed, phase=0, chan=0):
        self.framing = framing
        self.spacing = spacing
        self.group = group
        self.pattern = pattern
        self.scrambler = Scrambler(seed)
        self.position = phase % spacing
        self.markers = True
        self.chan = chan
        self.markers_sent = 0

    def marker_due(self):
        return self.markers and self.position < self.group

    def step(self):
        self.position = (self.position + 1) % self.spacing

    def marker(self):
        # Only the first block of a group carries the pattern. The others carry
        # its complement so that a searching receiver never restarts on them.
        index = self.position
        word = self.pattern if index == 0 else self.pattern ^ 0xFFFFFFFF
        fill = 0
        for octet in range(28):
            fill |= (MARKER_FILL ^ octet ^ (self.chan << 4) ^ index) << (8 * octet)
        self.markers_sent += 1
        return (word << 1) | (fill << 33)

    def encode(self, blocks, force_flags=None):
        if self.framing == CLAUSE_91:
            scrambled = [(self.scrambler.run(block >> 2, 64) << 2) | (block & 3) for block in blocks]
            return transcode(scrambled, force_flags)
        return self.scrambler.run(transcode(blocks, force_flags), 257)

    def next_block(self, source):
        # Returns the transmitted block and the four 66b blocks it carries,
        # or None in their place for a marker.
        if self.marker_due():
            block = self.marker()
            self.step()
            return block, None
        blocks, force_flags = source()
        self.step()
        return self.encode(blocks, force_flags), blocks


# ----------------------------------------------------------------------------
# Random traffic
# ----------------------------------------------------------------------------

def random_block(rng, control_share):
    if rng.random() < control_share:
        return control_block(rng.choice(CONTROL_TYPES), rng.getrandbits(56))
    return data_block(rng.getrandbits(64))


def random_group(rng, control_share=0.3):
    return [random_block(rng, control_share) for _ in range(4)]
