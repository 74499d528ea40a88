--- a/model/tdec_port.py
+++ b/model/tdec_port.py
@@ -115,9 +115,11 @@ def is_pattern(data, pattern):
     return (data & 1) == 0 and ((data >> 1) & 0xFFFFFFFF) == pattern
 
 
+# A count at or beyond the last position wraps, so that a count left above a
+# shorter spacing written in traffic reaches position 0 at the next block.
 def next_count(count, spacing):
-    following = (count + 1) & COUNT_MASK
-    return 0 if following == (spacing & COUNT_MASK) else following
+    last = (spacing - 1) & COUNT_MASK
+    return 0 if count >= last else count + 1
 
 
 def process_block(context, lane, framing, profile, lock_good, lock_bad):
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -8,7 +8,8 @@ import unittest
 from tdec_block import (CLAUSE_91, CLAUSE_119, ERROR_BLOCK, HIGH_NIBBLE, decode_block, descramble,
                         expand, header_check, payload_layout)
 from tdec_encoder import ChannelEncoder, Scrambler, control_block, data_block, random_group, transcode
-from tdec_port import Context, LaneBlock, LaneCycle, LaneFront, MapEntry, process_block, Profile
+from tdec_port import (COUNT_MASK, CTR_LOSS, Context, LaneBlock, LaneCycle, LaneFront, MapEntry, next_count,
+                       process_block, Profile)
 from tdec_top import OP_CLEAR, OP_READ, OP_WRITE, TopModel, header_word
 
 # ----------------------------------------------------------------------------
@@ -151,6 +152,98 @@ class MarkerLock(unittest.TestCase):
         self.assertEqual((context.locked, context.run, context.count), (0, 1, 1))
 
 
+class ShorterSpacing(unittest.TestCase):
+    def test_wrap(self):
+        self.assertEqual(next_count(5, 9), 6)
+        self.assertEqual(next_count(7, 9), 8)
+        self.assertEqual(next_count(8, 9), 0)
+        self.assertEqual(next_count(30, 9), 0)
+        self.assertEqual(next_count(30, 1), 0)
+        self.assertEqual(next_count(COUNT_MASK - 1, 0), COUNT_MASK)
+        self.assertEqual(next_count(COUNT_MASK, 0), 0)
+
+    def test_locked_channel(self):
+        profile = Profile(spacing=9, group=2, pattern=PATTERN)
+        context = Context(count=30, locked=1, run=0, bad_history=0)
+        stale = process_block(context, LaneBlock(1), CLAUSE_119, profile, 2, 3)
+        self.assertFalse(stale.removed)
+        self.assertEqual(context.count, 0)
+        checked = process_block(context, LaneBlock(1), CLAUSE_119, profile, 2, 3)
+        self.assertTrue(checked.removed)
+        self.assertEqual((context.locked, context.run, context.count), (1, 1, 1))
+
+    def test_searching_channel(self):
+        profile = Profile(spacing=9, group=1, pattern=PATTERN)
+        context = Context(count=20, locked=0, run=1)
+        for _ in range(2):
+            process_block(context, LaneBlock(1), CLAUSE_119, profile, 3, 3)
+        self.assertEqual((context.locked, context.run, context.count), (0, 0, 1))
+
+    # The block that finds the count beyond the spacing is handled at that
+    # count, also where the group covers every position.
+    def test_group_beyond_spacing(self):
+        profile = Profile(spacing=2, group=3, pattern=PATTERN)
+        context = Context(count=20, locked=1, run=0, bad_history=0)
+        stale = process_block(context, LaneBlock(1), CLAUSE_119, profile, 2, 3)
+        self.assertFalse(stale.removed)
+        self.assertTrue(process_block(context, LaneBlock(1), CLAUSE_119, profile, 2, 3).removed)
+
+    # A locked channel meets the markers of the new spacing at any phase. It
+    # checks position 0 within two blocks and passes at most spacing times
+    # lock_bad blocks as data before it finds its markers or loses lock.
+    def test_markers_after_change(self):
+        lock_bad = 3
+        rng = random.Random(7)
+        for spacing, group in ((9, 1), (9, 2), (13, 4), (2, 1), (1, 1)):
+            profile = Profile(spacing=spacing, group=group, pattern=PATTERN)
+            for phase in range(spacing):
+                encoder = ChannelEncoder(CLAUSE_119, spacing, group, PATTERN, rng.getrandbits(58), phase=phase)
+                context = Context(count=spacing + rng.randrange(200), locked=1, run=0, bad_history=0)
+                first_check = None
+                passed = 0
+                ended = False
+                for index in range(1, 4 * spacing + 4):
+                    at_zero = context.count == 0
+                    block, _ = encoder.next_block(lambda: (random_group(rng), None))
+                    result = process_block(context, LaneBlock(block), CLAUSE_119, profile, 2, lock_bad)
+                    if at_zero and first_check is None:
+                        first_check = index
+                    if result.loss or (at_zero and context.run == 0):
+                        ended = True
+                        break
+                    if not result.removed:
+                        passed += 1
+                self.assertTrue(ended)
+                self.assertIsNotNone(first_check)
+                self.assertLessEqual(first_check, 2)
+                self.assertLessEqual(passed, spacing * lock_bad)
+
+    def test_in_traffic(self):
+        rng = random.Random(11)
+        top = TopModel()
+        top.channel_map[0] = MapEntry(enable=1, framing=CLAUSE_119, profile=1, tag=0x11).word()
+        top.settings[2] = 60 | 2 << 18
+        encoder = ChannelEncoder(CLAUSE_119, 60, 2, PATTERN, rng.getrandbits(58), phase=0)
+        events = [0, 0, 0, 0]
+        good_after = 0
+        for pair in range(400):
+            if pair == 110:
+                self.assertTrue(top.ports[0].contexts[0].locked)
+                self.assertGreaterEqual(top.ports[0].contexts[0].count, 40)
+                top.settings[2] = 13 | 2 << 18
+                encoder.spacing = 13
+                encoder.position = 5
+            blocks = [encoder.next_block(lambda: (random_group(rng), None))[0] for _ in range(2)]
+            cws = int(pair % 10 == 0)
+            result = top.pair(0, LaneBlock(blocks[0], cws=cws), LaneBlock(blocks[1], cws=cws), pair == 0)
+            if pair >= 110:
+                events = [total + count for total, count in zip(events, result.events)]
+                good_after += sum(half.good for half in result.halves)
+        self.assertEqual(events[CTR_LOSS], 1)
+        self.assertTrue(top.ports[0].contexts[0].locked)
+        self.assertGreater(good_after, 400)
+
+
 class Pairing(unittest.TestCase):
     def test_mismatch_resync(self):
         front = LaneFront()
