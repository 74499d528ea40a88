# ============================================================================
# tdec_port.py : port model with pairing, marker lock and context
# ============================================================================

from collections import deque
from dataclasses import dataclass, field

from tdec_block import ERROR_BLOCK, decode_block

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CHANNELS        = 16
LANE_FIFO_DEPTH = 6
COUNT_MASK      = (1 << 18) - 1

CTR_CORR        = 0
CTR_UNCORR      = 1
CTR_HDR         = 2
CTR_LOSS        = 3


# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

@dataclass
class LaneBlock:
    data: int
    cws: int = 0
    uncorr: int = 0
    chan: int = 0


@dataclass
class Context:
    desc_state: int = 0
    count: int = 0
    locked: int = 0
    run: int = 0
    bad_history: int = 1

    def pack(self):
        return (self.desc_state
                | self.count << 58
                | self.locked << 76
                | self.run << 77
                | self.bad_history << 80)

    @classmethod
    def unpack(cls, word):
        return cls(desc_state=word & ((1 << 58) - 1),
                   count=(word >> 58) & COUNT_MASK,
                   locked=(word >> 76) & 1,
                   run=(word >> 77) & 7,
                   bad_history=(word >> 80) & 1)


@dataclass
class MapEntry:
    enable: int = 0
    framing: int = 0
    profile: int = 0
    tag: int = 0

    @classmethod
    def from_word(cls, word):
        return cls(enable=word & 1,
                   framing=(word >> 1) & 1,
                   profile=(word >> 2) & 3,
                   tag=(word >> 4) & 0x7F)

    def word(self):
        return self.enable | self.framing << 1 | self.profile << 2 | self.tag << 4


@dataclass
class Profile:
    spacing: int
    group: int
    pattern: int


@dataclass
class BlockResult:
    removed: bool
    blocks: list = None
    good: bool = False
    header_error: bool = False
    loss: bool = False
    first_control: object = None


@dataclass
class Beat:
    keep: int
    tag: int
    data: int


@dataclass
class PairResult:
    chan: int
    beat: Beat
    halves: list
    events: list = field(default_factory=lambda: [0, 0, 0, 0])


# ----------------------------------------------------------------------------
# Marker lock and block decode
# ----------------------------------------------------------------------------

def is_pattern(data, pattern):
    return (data & 1) == 0 and ((data >> 1) & 0xFFFFFFFF) == pattern


def next_count(count, spacing):
    following = (count + 1) & COUNT_MASK
    return 0 if following == (spacing & COUNT_MASK) else following


def process_block(context, lane, framing, profile, lock_good, lock_bad):
    hit = is_pattern(lane.data, profile.pattern)
    position = context.count
    removed = False
    loss = False

    # lock state machine
    if context.locked:
        if position < profile.group:
            removed = True
            if position == 0:
                if hit:
                    context.run = 0
                else:
                    context.run += 1
                    if context.run >= lock_bad:
                        context.locked = 0
                        context.run = 0
                        loss = True
    elif hit:
        removed = True
        if context.run == 0 or position != 0:
            context.run = 1
            position = 0
        else:
            context.run += 1
        if context.run >= lock_good:
            context.locked = 1
            context.run = 0
            context.bad_history = 1
    elif position == 0 and context.run > 0:
        context.run = 0

    context.count = next_count(position, profile.spacing)

    if removed:
        if lane.uncorr:
            context.bad_history = 1
        return BlockResult(removed=True, loss=loss)

    # descramble, check, expand
    decoded = decode_block(context.desc_state, lane.data, framing)
    context.desc_state = decoded.state
    clean = context.locked and not lane.uncorr and not context.bad_history
    good = clean and decoded.header_ok
    header_error = clean and not decoded.header_ok
    context.bad_history = 1 if lane.uncorr else 0
    blocks = decoded.blocks if good else [ERROR_BLOCK] * 4
    return BlockResult(removed=False, blocks=blocks, good=good, header_error=header_error,
                       loss=loss, first_control=decoded.first_control)


# ----------------------------------------------------------------------------
# Port pipeline
# ----------------------------------------------------------------------------

class PortModel:
    def __init__(self, index, settings):
        self.index = index
        self.settings = settings
        self.reset()

    def reset(self):
        self.contexts = [Context() for _ in range(CHANNELS)]
        self.relock = [False] * CHANNELS

    def process_pair(self, lane_a, lane_b, first):
        if first:
            self.relock = [True] * CHANNELS
        chan = lane_a.chan
        if self.relock[chan]:
            self.contexts[chan] = Context()
            self.relock[chan] = False

        entry = self.settings.map_entry(self.index, chan)
        profile = self.settings.profile(entry.profile)
        lock_good, lock_bad = self.settings.thresholds()
        context = self.contexts[chan]
        result = PairResult(chan=chan, beat=None, halves=[])

        # two blocks, lane A first
        for lane in (lane_a, lane_b):
            half = process_block(context, lane, entry.framing, profile, lock_good, lock_bad)
            result.halves.append(half)
            result.events[CTR_HDR] += int(half.header_error)
            result.events[CTR_LOSS] += int(half.loss)

        if lane_a.cws:
            result.events[CTR_UNCORR if lane_a.uncorr else CTR_CORR] += 1

        # output beat
        keep = 0
        data = 0
        for position, half in enumerate(result.halves):
            if half.removed:
                continue
            keep |= 1 << position
            for offset, block in enumerate(half.blocks):
                data |= block << (66 * (4 * position + offset))
        if entry.enable and keep:
            result.beat = Beat(keep=keep, tag=entry.tag, data=data)
        return result


# ----------------------------------------------------------------------------
# Lane pairing and resync
# ----------------------------------------------------------------------------

@dataclass
class LaneCycle:
    a: LaneBlock = None
    b: LaneBlock = None
    reset_a: bool = False
    reset_b: bool = False
    drop_a: bool = False
    drop_b: bool = False
    advance: bool = True


@dataclass
class FrontResult:
    pair: tuple = None
    drops: list = field(default_factory=lambda: [0, 0])
    resyncs: int = 0


class LaneFront:
    # One queue per lane stands for the crossing FIFO and its holding
    # register. Blocks move in the cycle they arrive, so which blocks a flush
    # removes is exact only when no cws block arrives within about 12 lane
    # cycles after the event that starts the resync.

    def __init__(self, capacity=LANE_FIFO_DEPTH + 1):
        self.capacity = capacity
        self.reset()

    def reset(self):
        self.queues = [deque(), deque()]
        self.hunting = [True, True]
        self.in_reset = [False, False]
        self.first = True
        self.paired = False

    def lane_up(self):
        return [int(not state) for state in self.in_reset]

    def resync(self, result):
        result.resyncs += 1
        for lane in range(2):
            if not self.in_reset[lane]:
                result.drops[lane] += len(self.queues[lane])
            self.queues[lane].clear()
        self.hunting = [True, True]
        self.first = True
        self.paired = False

    def cycle(self, cycle, accept=True):
        result = FrontResult()
        arrivals = (cycle.a, cycle.b)
        forced = (cycle.drop_a, cycle.drop_b)
        resets = (cycle.reset_a, cycle.reset_b)

        # lane resets
        entering = [resets[lane] and not self.in_reset[lane] for lane in range(2)]
        for lane in range(2):
            if entering[lane]:
                self.queues[lane].clear()
            self.in_reset[lane] = resets[lane]
        if any(entering):
            self.resync(result)

        # arrivals
        for lane in range(2):
            block = arrivals[lane]
            if block is None or self.in_reset[lane]:
                continue
            if not accept or self.in_reset[1 - lane]:
                result.drops[lane] += 1
            elif forced[lane] or len(self.queues[lane]) >= self.capacity:
                result.drops[lane] += 1
                self.resync(result)
            else:
                self.queues[lane].append(block)

        # discard to a cws head
        for lane in range(2):
            queue = self.queues[lane]
            while self.hunting[lane] and queue and not queue[0].cws:
                queue.popleft()
                result.drops[lane] += 1

        # pair read
        if cycle.advance and self.queues[0] and self.queues[1]:
            head_a = self.queues[0][0]
            head_b = self.queues[1][0]
            if head_a.cws != head_b.cws or head_a.chan != head_b.chan:
                self.resync(result)
            else:
                self.queues[0].popleft()
                self.queues[1].popleft()
                result.pair = (head_a, head_b, self.first)
                self.first = False
                self.hunting = [False, False]
                self.paired = True
        return result
