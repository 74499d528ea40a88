# ============================================================================
# test_model.py : self-test of the reference model
# ============================================================================

import random
import unittest

from tdec_block import (CLAUSE_91, CLAUSE_119, ERROR_BLOCK, HIGH_NIBBLE, decode_block, descramble,
                        expand, header_check, payload_layout)
from tdec_encoder import ChannelEncoder, Scrambler, control_block, data_block, random_group, transcode
from tdec_port import Context, LaneBlock, LaneCycle, LaneFront, MapEntry, process_block, Profile
from tdec_top import OP_CLEAR, OP_READ, OP_WRITE, TopModel, header_word

# ----------------------------------------------------------------------------
# Single channel run
# ----------------------------------------------------------------------------

PATTERN         = 0x4D5A0001


def run_channel(framing, spacing, group, seed, pairs=400):
    rng = random.Random(seed)
    top = TopModel()
    top.channel_map[0] = MapEntry(enable=1, framing=framing, profile=1, tag=0x11).word()
    top.settings[2] = spacing | group << 18
    encoder = ChannelEncoder(framing, spacing, group, PATTERN, rng.getrandbits(58),
                             phase=rng.randrange(spacing))
    stream = [encoder.next_block(lambda: (random_group(rng), None)) for _ in range(2 * pairs)]
    halves = []
    for index in range(0, len(stream), 2):
        cws = int(index % 20 == 0)
        result = top.pair(0, LaneBlock(stream[index][0], cws=cws), LaneBlock(stream[index + 1][0], cws=cws),
                          index == 0)
        halves += result.halves
    return stream, halves, top


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

class RoundTrip(unittest.TestCase):
    def check(self, framing, spacing, group, seed):
        stream, halves, top = run_channel(framing, spacing, group, seed)
        good = [position for position, half in enumerate(halves) if half.good]
        self.assertTrue(good)
        first = good[0]
        for (block, source), half in zip(stream[first:], halves[first:]):
            if source is None:
                self.assertTrue(half.removed)
            else:
                self.assertTrue(half.good)
                self.assertEqual(half.blocks, source)
        self.assertTrue(top.ports[0].contexts[0].locked)

    def test_clause_119(self):
        for seed in range(3):
            self.check(CLAUSE_119, 53 + seed, 1 + seed, seed)

    def test_clause_91(self):
        for seed in range(3):
            self.check(CLAUSE_91, 47 + seed, 1 + 2 * seed, 10 + seed)

    def test_scrambler_pair(self):
        rng = random.Random(5)
        scrambler = Scrambler(rng.getrandbits(58))
        state = 0
        for _ in range(8):
            plain = rng.getrandbits(257)
            received = scrambler.run(plain, 257)
            recovered, state = descramble(state, received, 257)
        self.assertEqual(recovered, plain)


class HeaderCheck(unittest.TestCase):
    def test_known_cases(self):
        self.assertTrue(header_check(1, 0xF, 0))
        self.assertTrue(header_check(0, 0xE, 0x8))
        self.assertTrue(header_check(0, 0x7, 0x1))
        self.assertFalse(header_check(0, 0xF, 0xE))
        self.assertFalse(header_check(0, 0x0, 0x0))

    def test_block_with_nibble_zero(self):
        for framing in (CLAUSE_119, CLAUSE_91):
            seed = 0x2468ACE13579BDF
            encoder = ChannelEncoder(framing, 100, 1, PATTERN, seed, phase=1)
            blocks = [data_block(1), control_block(0x00, 5), data_block(2), data_block(3)]
            decoded = decode_block(seed, encoder.encode(blocks), framing)
            self.assertFalse(decoded.header_ok)
            blocks = [data_block(1), control_block(0x78, 5), data_block(2), data_block(3)]
            decoded = decode_block(decoded.state, encoder.encode(blocks), framing)
            self.assertTrue(decoded.header_ok)
            self.assertEqual(decoded.blocks, blocks)

    def test_layout_after_data(self):
        payload = [0x1111222233334444, 0xAABBCCDDEEFF00, 0x5555666677778888, 0x9999AAAABBBBCCCC]
        block = (0b1101 << 1) | (0xE << 5) | (payload[0] << 9) | (payload[1] << 73)
        block |= (payload[2] << 129) | (payload[3] << 193)
        payloads, k = payload_layout(block)
        self.assertEqual(k, 1)
        payloads |= HIGH_NIBBLE[0xE] << (64 + 4)
        blocks = expand(payloads, 0, 0b1101)
        self.assertEqual(blocks[0], data_block(payload[0]))
        self.assertEqual(blocks[1], control_block(0x1E, payload[1]))
        self.assertEqual(blocks[3], data_block(payload[3]))
        self.assertEqual(transcode(blocks), block)


class Constants(unittest.TestCase):
    def test_error_block(self):
        self.assertEqual(ERROR_BLOCK, 0x0F1E3C78F1E3C7879)

    def test_nibble_lookup(self):
        expected = {0x1: 0xE, 0x2: 0xD, 0x3: 0x3, 0x4: 0xB, 0x5: 0x5, 0x6: 0x6, 0x7: 0x8, 0x8: 0x7,
                    0x9: 0x9, 0xA: 0xA, 0xB: 0x4, 0xC: 0xC, 0xD: 0x2, 0xE: 0x1, 0xF: 0xF}
        for nibble, high in expected.items():
            self.assertEqual(HIGH_NIBBLE[nibble], high, "nibble %x" % nibble)
        self.assertEqual(HIGH_NIBBLE[0], 0)


    def test_context_word(self):
        _, state = descramble(0, 1 << 256 | 1 << 200, 257)
        self.assertEqual(state, 1 | 1 << 56)
        context = Context(desc_state=state, count=0x2ABCD, locked=1, run=5, bad_history=0)
        self.assertEqual(context.pack(), state | 0x2ABCD << 58 | 1 << 76 | 5 << 77)
        self.assertEqual(Context.unpack(context.pack()), context)


class MarkerLock(unittest.TestCase):
    def test_lock_and_loss(self):
        profile = Profile(spacing=4, group=1, pattern=PATTERN)
        marker = LaneBlock(PATTERN << 1)
        data = LaneBlock(1)
        context = Context()
        events = []
        for block in [marker, data, data, data, marker, data, data, data, data, data, data, data, data, data]:
            result = process_block(context, block, CLAUSE_119, profile, 2, 2)
            events.append((result.removed, result.good, context.locked, result.loss))
        self.assertEqual(events[4], (True, False, 1, False))
        self.assertEqual(events[5], (False, False, 1, False))
        self.assertEqual(events[6], (False, True, 1, False))
        self.assertEqual(events[8], (True, False, 1, False))
        self.assertEqual(events[12], (True, False, 0, True))
        self.assertEqual(events[13], (False, False, 0, False))

    def test_candidate_dropped(self):
        profile = Profile(spacing=3, group=1, pattern=PATTERN)
        context = Context()
        for block in (PATTERN << 1, 1, 1, 1, 1, 1, PATTERN << 1):
            process_block(context, LaneBlock(block), CLAUSE_119, profile, 2, 3)
        self.assertEqual((context.locked, context.run, context.count), (0, 1, 1))


class Pairing(unittest.TestCase):
    def test_mismatch_resync(self):
        front = LaneFront()
        pairs = []
        drops = [0, 0]
        for index in range(40):
            cws = int(index % 10 == 0)
            lane_b = LaneBlock(index, cws=cws if index != 10 else 0)
            result = front.cycle(LaneCycle(a=LaneBlock(index, cws=cws), b=lane_b))
            drops = [drops[lane] + result.drops[lane] for lane in range(2)]
            if result.pair:
                pairs.append((result.pair[0].data, result.pair[2]))
        self.assertEqual(pairs[9], (9, False))
        self.assertEqual(pairs[10], (20, True))
        self.assertEqual(drops, [10, 10])


    def test_drop_and_reset(self):
        front = LaneFront()
        pairs = []
        drops = [0, 0]
        resyncs = 0
        for index in range(50):
            cws = int(index % 10 == 0)
            cycle = LaneCycle(a=LaneBlock(index, cws=cws), b=LaneBlock(index, cws=cws),
                              drop_a=index == 13, reset_b=23 <= index <= 31)
            result = front.cycle(cycle)
            drops = [drops[lane] + result.drops[lane] for lane in range(2)]
            resyncs += result.resyncs
            if result.pair:
                pairs.append((result.pair[0].data, result.pair[2]))
        self.assertEqual([data for data, first in pairs if first], [0, 20, 40])
        self.assertEqual(len(pairs), 13 + 3 + 10)
        self.assertEqual((drops, resyncs), ([24, 15], 2))


class Configuration(unittest.TestCase):
    def test_status_and_counters(self):
        top = TopModel()
        self.assertEqual(top.request([header_word(0x5, 1, 0)]), [0x50110000])
        self.assertEqual(top.request([header_word(OP_READ, 0, 0)]), [0x20010000])
        self.assertEqual(top.request([header_word(OP_WRITE, 2, 0), 1]), [0x10210000])
        self.assertEqual(top.request([header_word(OP_WRITE, 1, 0x200), 1]), [0x10120000])
        self.assertEqual(top.request([header_word(OP_WRITE, 1, 0x005), 0xFFFFFFFF]), [0x10100000])
        self.assertEqual(top.request([header_word(OP_READ, 1, 0x005)]), [0x20100000, 0x7FF])
        self.assertEqual(top.request([header_word(OP_WRITE, 3, 0x010), 0x12, 0x34]), [0x10310000])
        self.assertEqual(top.request([header_word(OP_READ, 3, 0x010)]), [0x20300000, 0x12, 0x34, 0])

        row = 3 * 16 + 2
        top.deltas[2][row] = 5
        top.sweep()
        top.counters[2][row] |= 7 << 32
        address = 0x1000 + (2 << 8) + (row << 1)
        self.assertEqual(top.request([header_word(OP_READ, 2, address)]), [0x20200000, 5, 7])
        top.counters[2][row] = 9 << 32
        self.assertEqual(top.request([header_word(OP_READ, 1, address + 1)]), [0x20100000, 7])
        self.assertEqual(top.request([header_word(OP_READ, 2, address)]), [0x20200000, 0, 9])
        self.assertEqual(top.request([header_word(OP_CLEAR, 1, address + 1)]), [0x30100000])
        top.deltas[2][row] = 4
        self.assertEqual(top.request([header_word(OP_READ, 2, address)]), [0x20200000, 0, 0])
        top.sweep()
        self.assertEqual(top.request([header_word(OP_READ, 2, address)]), [0x20200000, 4, 0])


if __name__ == "__main__":
    unittest.main()
