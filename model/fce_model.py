# =============================================================================
# fce_model.py : bit-exact reference model of Petzite-FCE
# =============================================================================

TAPS_PER_PARITY = 26
PAGE_COUNT = 2
INDEX_MODULUS = 65536

# Register addresses
REG_ID        = 0x00
REG_CTRL      = 0x01
REG_RESET     = 0x02
REG_STATUS    = 0x03
REG_INDEX     = 0x04
REG_SWAP      = 0x05
REG_PAGE      = 0x06
REG_MONITOR   = 0x07
REG_ENTRY_SEL = 0x08
REG_ENTRY0    = 0x09
REG_ENTRY3    = 0x0C
REG_CLEAR     = 0x0D
REG_CYCLES    = 0x10
REG_LATENCY   = 0x11
REG_TILE      = 0x12

CHIP_ID = 0xFCE4

# STATUS bits
SLIP0          = 1 << 0
SLIP1          = 1 << 1
OVERRUN        = 1 << 2
TX_EMPTY       = 1 << 3
TX_FULL        = 1 << 4
APPEND_REFUSED = 1 << 5
CLEAR_REFUSED  = 1 << 6
SWAP_REFUSED   = 1 << 7
CLIP0          = 1 << 8
CLIP_FLAGS     = 0xF << 8

RELEASES = ("1.0", "1.1")


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def saturate(bits, value):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def wrap(bits, value):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def gain(base, slope, k):
    return saturate(16, base + ((slope * k) >> 10))


def complex_product(x_i, x_q, gain_i, gain_q):
    return x_i * gain_i - x_q * gain_q, x_i * gain_q + x_q * gain_i


def tile_partial(sum_lane0, sum_lane1):
    return saturate(24, (sum_lane0 + sum_lane1 + 512) >> 10)


def rounded_sum(partials):
    return (sum(partials) + 8) >> 4


def combine(partials):
    return saturate(12, rounded_sum(partials))


def clips(partials):
    return saturate(12, rounded_sum(partials)) != rounded_sum(partials)


def pack_sample(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def unpack_sample(word):
    return wrap(12, word >> 12), wrap(12, word)


# -----------------------------------------------------------------------------
# Tap entry
# -----------------------------------------------------------------------------

class Tap:
    def __init__(self, offset, link, base_i, base_q, slope_i=0, slope_q=0, valid=1):
        self.offset = offset
        self.link = link
        self.base_i = base_i
        self.base_q = base_q
        self.slope_i = slope_i
        self.slope_q = slope_q
        self.valid = valid

    def encode(self):
        return ((self.valid & 1) << 63
                | (self.offset & 0x1FF) << 54
                | (self.link & 3) << 52
                | (self.base_i & 0xFFFF) << 36
                | (self.base_q & 0xFFFF) << 20
                | (self.slope_i & 0x3FF) << 10
                | (self.slope_q & 0x3FF))

    @classmethod
    def decode(cls, entry):
        return cls(offset=(entry >> 54) & 0x1FF,
                   link=(entry >> 52) & 3,
                   base_i=wrap(16, entry >> 36),
                   base_q=wrap(16, entry >> 20),
                   slope_i=wrap(10, entry >> 10),
                   slope_q=wrap(10, entry),
                   valid=(entry >> 63) & 1)

    @property
    def lane(self):
        return self.offset & 1


# -----------------------------------------------------------------------------
# Convolver tile
# -----------------------------------------------------------------------------

class Tile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.pages = [[], []]
        self.active = 0
        self.history = []
        self.k = 0
        self.overrun = 0

    def lane_count(self, page, lane):
        return sum(1 for entry in self.pages[page] if (entry >> 54) & 1 == lane)

    def append(self, page, entry, armed):
        lane = (entry >> 54) & 1
        if page == self.active or armed:
            return False
        if self.lane_count(page, lane) >= TAPS_PER_PARITY:
            return False
        self.pages[page].append(entry)
        return True

    def clear(self, page, armed):
        if page == self.active or armed:
            return False
        self.pages[page] = []
        return True

    def swap(self):
        self.active ^= 1
        self.k = 0

    def lane_sums(self, sample):
        self.history.append(sample)
        count = len(self.history)
        sums = [[[0, 0] for _ in range(4)] for _ in range(2)]
        loaded = [False] * 4
        for entry in self.pages[self.active]:
            tap = Tap.decode(entry)
            loaded[tap.link] = True
            if tap.valid and tap.offset < count:
                x_i, x_q = unpack_sample(self.history[count - 1 - tap.offset])
            else:
                x_i, x_q = 0, 0
            p_i, p_q = complex_product(x_i, x_q,
                                       gain(tap.base_i, tap.slope_i, self.k),
                                       gain(tap.base_q, tap.slope_q, self.k))
            accumulator = sums[tap.lane][tap.link]
            accumulator[0] = wrap(33, accumulator[0] + p_i)
            accumulator[1] = wrap(33, accumulator[1] + p_q)
        return sums, loaded

    def process(self, sample):
        sums, loaded = self.lane_sums(sample)
        partial = []
        for link in range(4):
            if not loaded[link]:
                partial.append((0, 0))
                continue
            partial.append((tile_partial(sums[0][link][0], sums[1][link][0]),
                            tile_partial(sums[0][link][1], sums[1][link][1])))
        self.k = min(self.k + 1, 65535)
        return partial


# -----------------------------------------------------------------------------
# Chip: aligner index, pages, swap and registers
# -----------------------------------------------------------------------------

class Chip:
    def __init__(self, release="1.0"):
        if release not in RELEASES:
            raise ValueError(f"release {release!r} is none of {', '.join(RELEASES)}")
        self.release = release
        self.tiles = [Tile() for _ in range(4)]
        # From Release 1.1 a tick sets the CLIP flags of its clamped outputs.
        # A caller that times the flags itself turns this off and reads
        # clipped, the channels that the last tick clamped.
        self.flag_clips = release != "1.0"
        self.clipped = 0
        self.reset_pin()

    def reset_pin(self):
        self.regs = {REG_CTRL: 0, REG_SWAP: 0, REG_ENTRY_SEL: 0,
                     REG_ENTRY0: 0, REG_ENTRY0 + 1: 0, REG_ENTRY0 + 2: 0, REG_ENTRY3: 0}
        self.status = 0
        self.reset_core()

    def reset_core(self):
        for tile in self.tiles:
            tile.reset()
        self.index = 0xFFFF
        self.armed = False
        self.target = 0

    # soft resets of the receive and transmit domains touch no model state
    # beyond the loss of samples, which the scenario accounts for

    @property
    def active(self):
        return self.tiles[0].active

    def tick(self, channels):
        self.index = (self.index + 1) % INDEX_MODULUS
        if self.armed and self.index == self.target:
            for tile in self.tiles:
                tile.swap()
            self.armed = False
        enables = self.regs[REG_CTRL]
        inputs = list(channels)
        if not enables & 1:
            inputs[0] = inputs[1] = 0
        if not enables & 2:
            inputs[2] = inputs[3] = 0
        partials = [tile.process(sample) for tile, sample in zip(self.tiles, inputs)]
        outputs = []
        self.clipped = 0
        for link in range(4):
            sums_i = [partials[t][link][0] for t in range(4)]
            sums_q = [partials[t][link][1] for t in range(4)]
            outputs.append(pack_sample(combine(sums_i), combine(sums_q)))
            if self.release != "1.0" and (clips(sums_i) or clips(sums_q)):
                self.clipped |= 1 << link
        if self.flag_clips:
            self.status |= self.clipped * CLIP0
        return outputs

    def write(self, address, data):
        data &= 0xFFFF
        select = self.regs[REG_ENTRY_SEL]
        tile = self.tiles[select & 3]
        page = (select >> 2) & 1
        if address == REG_CTRL:
            self.regs[address] = data & 3
        elif address == REG_ENTRY_SEL:
            self.regs[address] = data & 7
        elif REG_ENTRY0 <= address <= REG_ENTRY3:
            self.regs[address] = data
            if address == REG_ENTRY3:
                entry = 0
                for word in range(4):
                    entry |= self.regs[REG_ENTRY0 + word] << (16 * word)
                if not tile.append(page, entry, self.armed):
                    self.status |= APPEND_REFUSED
        elif address == REG_CLEAR:
            if not tile.clear(page, self.armed):
                self.status |= CLEAR_REFUSED
        elif address == REG_SWAP:
            distance = (data - self.index) % INDEX_MODULUS
            if self.armed or distance < 2 or distance > 32767:
                self.status |= SWAP_REFUSED
            else:
                self.armed = True
                self.target = data
                self.regs[REG_SWAP] = data
        elif address == REG_STATUS:
            self.status &= ~data
        elif address == REG_RESET:
            if data & 1:
                self.reset_core()
        elif address == REG_MONITOR:
            if data & 1:
                for each in self.tiles:
                    each.overrun = 0

    def read(self, address):
        select = self.regs[REG_ENTRY_SEL]
        page = (select >> 2) & 1
        if address == REG_ID:
            return CHIP_ID
        if address in self.regs:
            return self.regs[address]
        if address == REG_STATUS:
            return self.status
        if address == REG_INDEX:
            return self.index
        if address == REG_PAGE:
            return self.active | (int(self.armed) << 1)
        if 0x10 <= address <= 0x1F and (address & 3) == 2:
            tile = self.tiles[(address - 0x10) >> 2]
            return (tile.overrun | tile.active << 1 | int(self.armed) << 2
                    | tile.lane_count(page, 0) << 4 | tile.lane_count(page, 1) << 10)
        return 0
