# ============================================================================
# tdec_top.py : top model with channel map, counters and configuration
# ============================================================================

from tdec_port import CHANNELS, LaneFront, MapEntry, PortModel, Profile

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

PORTS           = 8
LANES           = 2 * PORTS
ROWS            = PORTS * CHANNELS
MASK32          = 0xFFFFFFFF
MASK64          = (1 << 64) - 1

OP_WRITE        = 1
OP_READ         = 2
OP_CLEAR        = 3

STATUS_OK       = 0
STATUS_MALFORMED = 1
STATUS_ADDRESS  = 2

MAP_BASE        = 0x00000
MAP_END         = 0x0007F
SETTING_BASE    = 0x00100
SETTING_END     = 0x00108
DROP_BASE       = 0x00200
RESYNC_BASE     = 0x00210
STATUS_BASE     = 0x00218
COUNTER_BASE    = 0x01000
COUNTER_END     = 0x013FF

MAP_MASK        = 0x7FF
PROFILE_MASK    = 0x3FFFFF
THRESHOLD_MASK  = 0x3F


def default_settings():
    settings = []
    for profile in range(4):
        spacing = 16384 if profile == 0 else 1024
        group = 1 if profile == 0 else 4
        settings.append(spacing | group << 18)
        settings.append(0x4D5A0000 | profile)
    settings.append(2 | 3 << 3)
    return settings


def setting_mask(index):
    if index == 8:
        return THRESHOLD_MASK
    return PROFILE_MASK if index % 2 == 0 else MASK32


def header_word(opcode, count, address):
    return (opcode & 0xF) << 28 | (count & 0xFF) << 20 | (address & 0xFFFFF)


# ----------------------------------------------------------------------------
# Top model
# ----------------------------------------------------------------------------

class TopModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.channel_map = [0] * ROWS
        self.settings = default_settings()
        self.counters = [[0] * ROWS for _ in range(4)]
        self.deltas = [[0] * ROWS for _ in range(4)]
        self.pending_clear = [[False] * ROWS for _ in range(4)]
        self.capture = 0
        self.drops = [0] * LANES
        self.resyncs = [0] * PORTS
        self.ready = True
        self.ports = [PortModel(port, self) for port in range(PORTS)]
        self.fronts = [LaneFront() for _ in range(PORTS)]

    # settings seen by the ports
    def map_entry(self, port, chan):
        return MapEntry.from_word(self.channel_map[port * CHANNELS + chan])

    def profile(self, index):
        word = self.settings[2 * index]
        group = (word >> 18) & 0xF
        return Profile(spacing=word & 0x3FFFF, group=group or 1, pattern=self.settings[2 * index + 1])

    def thresholds(self):
        word = self.settings[8]
        return (word & 7) or 1, ((word >> 3) & 7) or 1

    # ------------------------------------------------------------------------
    # Traffic
    # ------------------------------------------------------------------------

    def lane_cycle(self, port, cycle):
        front = self.fronts[port].cycle(cycle, accept=self.ready)
        for lane in range(2):
            row = 2 * port + lane
            self.drops[row] = min(self.drops[row] + front.drops[lane], MASK32)
        self.resyncs[port] = min(self.resyncs[port] + front.resyncs, MASK32)
        if front.pair is None:
            return None
        return self.pair(port, *front.pair)

    def pair(self, port, lane_a, lane_b, first):
        result = self.ports[port].process_pair(lane_a, lane_b, first)
        row = port * CHANNELS + result.chan
        for counter, count in enumerate(result.events):
            self.deltas[counter][row] += count
        return result

    def sweep(self):
        for counter in range(4):
            for row in range(ROWS):
                delta = self.deltas[counter][row]
                if self.pending_clear[counter][row]:
                    self.counters[counter][row] = delta
                    self.pending_clear[counter][row] = False
                else:
                    self.counters[counter][row] = (self.counters[counter][row] + delta) & MASK64
                self.deltas[counter][row] = 0

    def counter_value(self, counter, port, chan):
        row = port * CHANNELS + chan
        if self.pending_clear[counter][row]:
            return 0
        return self.counters[counter][row]

    # ------------------------------------------------------------------------
    # Address map
    # ------------------------------------------------------------------------

    def readable(self, address):
        return (MAP_BASE <= address <= MAP_END
                or SETTING_BASE <= address <= SETTING_END
                or DROP_BASE <= address <= STATUS_BASE + PORTS - 1
                or COUNTER_BASE <= address <= COUNTER_END)

    def writable(self, address):
        return MAP_BASE <= address <= MAP_END or SETTING_BASE <= address <= SETTING_END

    def clearable(self, address):
        return DROP_BASE <= address < STATUS_BASE or COUNTER_BASE <= address <= COUNTER_END

    def write_word(self, address, data):
        if address <= MAP_END:
            self.channel_map[address] = data & MAP_MASK
        else:
            index = address - SETTING_BASE
            self.settings[index] = data & setting_mask(index)

    def read_word(self, address):
        if address <= MAP_END:
            return self.channel_map[address]
        if address <= SETTING_END:
            return self.settings[address - SETTING_BASE]
        if address < RESYNC_BASE:
            return self.drops[address - DROP_BASE]
        if address < STATUS_BASE:
            return self.resyncs[address - RESYNC_BASE]
        if address < COUNTER_BASE:
            port = address - STATUS_BASE
            front = self.fronts[port]
            lane_up = front.lane_up()
            return int(front.paired) << 2 | lane_up[1] << 1 | lane_up[0]
        offset = address - COUNTER_BASE
        counter = offset >> 8
        port = (offset >> 5) & 7
        chan = (offset >> 1) & 0xF
        if offset & 1:
            return self.capture
        value = self.counter_value(counter, port, chan)
        self.capture = value >> 32
        return value & MASK32

    def clear_word(self, address):
        if address < RESYNC_BASE:
            self.drops[address - DROP_BASE] = 0
        elif address < STATUS_BASE:
            self.resyncs[address - RESYNC_BASE] = 0
        else:
            offset = address - COUNTER_BASE
            row = ((offset >> 5) & 7) * CHANNELS + ((offset >> 1) & 0xF)
            self.pending_clear[offset >> 8][row] = True

    # ------------------------------------------------------------------------
    # Configuration packets
    # ------------------------------------------------------------------------

    def request(self, words):
        header = words[0]
        opcode = header >> 28
        count = (header >> 20) & 0xFF
        address = header & 0xFFFFF

        def reply(status, data=()):
            return [header_word(opcode, count, 0) | status << 16] + list(data)

        addresses = range(address, address + count)
        expected = count + 1 if opcode == OP_WRITE else 1
        if opcode not in (OP_WRITE, OP_READ, OP_CLEAR) or count == 0 or len(words) != expected:
            # The decoder cannot hold a whole packet, so a WRITE of the wrong
            # length has already committed the data words that arrived.
            if opcode == OP_WRITE and count and all(self.writable(word_address) for word_address in addresses):
                for word_address, data in zip(addresses, words[1:]):
                    self.write_word(word_address, data)
            return reply(STATUS_MALFORMED)

        allowed = {OP_WRITE: self.writable, OP_READ: self.readable, OP_CLEAR: self.clearable}[opcode]
        if not all(allowed(word_address) for word_address in addresses):
            return reply(STATUS_ADDRESS)

        if opcode == OP_WRITE:
            for word_address, data in zip(addresses, words[1:]):
                self.write_word(word_address, data)
            return reply(STATUS_OK)
        if opcode == OP_READ:
            return reply(STATUS_OK, [self.read_word(word_address) for word_address in addresses])
        for word_address in addresses:
            self.clear_word(word_address)
        return reply(STATUS_OK)
