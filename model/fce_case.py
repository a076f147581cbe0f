# =============================================================================
# fce_case.py : testbench program builder on the reference model
# =============================================================================

import copy
import random

from fce_model import Chip, Tap, pack_sample, CLIP0, CLIP_FLAGS, REG_CTRL, REG_ENTRY0, \
    REG_ENTRY_SEL, REG_INDEX, REG_RESET, REG_STATUS, REG_SWAP

SLOTS = 16384
SLOT_NS = 200.0
RX_PERIOD_NS = 100.0 / 3.0
WRITE_WINDOW_NS = 100.0
TICK_DELAY_NS = (5.0, 80.0)
CORE_NS = 1000.0 / 140.0

# A sample's clip flag is set between these times after its tick. The span
# covers a wait in the tile's buffer, 8 to 26 issue slots, the lane pipeline
# and the combiner's two cycles.
CLIP_DELAY_NS = (100.0, 450.0)

# A core reset holds the combiner within this time of the write's window
RESET_REACH_NS = 60.0

# Program operations, as decoded by the testbench
OP_END = 0x00
OP_WAIT_SLOT = 0x01
OP_WAIT_NS = 0x02
OP_SPI_WRITE = 0x03
OP_SPI_READ = 0x04
OP_RST_PIN = 0x06
OP_RX_PERIOD = 0x07
OP_TX_REF = 0x08
OP_SPI_CUT = 0x09
OP_ALIGN = 0x0A
OP_SPI_CLOCK = 0x0B
OP_FIGURES = 0x0C
OP_MATCH = 0x0D
OP_TOLERANCE = 0x0E
OP_READ_RANGE = 0x0F
OP_START_LANES = 0x10
OP_FIRST_SLOT = 0x11
OP_CENTER = 0x12
OP_TX_LOW = 0x13
OP_SPI_EARLY = 0x14
OP_DRAIN = 0x15
OP_WATCH = 0x16
OP_ALIGN_TX = 0x18
OP_TEST_MODE = 0x19
OP_RX_STOP = 0x1A
OP_LOCK = 0x1C
OP_SWEEP = 0x1D
OP_SWEEP_CHECK = 0x1E

# Sweep rules: table 1 holds the results of clearing writes, or of core resets
SWEEP_CLEAR = 0
SWEEP_RESET = 1

MAGIC = 0xFCE00001


class CaseError(Exception):
    pass


class Case:
    """A bench program with the model run alongside it.

    Time is tracked in nanoseconds as the bench will spend it, so that every
    register access can be placed against the sample ticks it may meet. A
    write or read whose outcome would depend on the order against a tick is
    refused here, or its check is widened to both outcomes.
    """

    def __init__(self, name, seed, watchdog_us, release="1.0", slots=None):
        self.name = name
        self.release = release
        self.slots = SLOTS if slots is None else slots
        self.rng = random.Random(seed)
        self.watchdog_us = watchdog_us
        self.ops = []
        self.chip = Chip(release)
        self.stimulus = [0] * self.slots
        self.send = [[False] * self.slots for _ in range(2)]
        self.outputs = {}
        self.required = [False] * self.slots
        self.care = [False] * self.slots
        self.lost = set()
        self.silent = set()
        self.shadow = set()
        self.maybe = set()
        self.optional = set()
        self.dont_care = set()
        self.time = 0.0
        self.lane_start = None
        self.lane_period = [RX_PERIOD_NS, RX_PERIOD_NS]
        self.segments = [[], []]
        self.enabled = [False, False]
        self.next_slot = 0
        self.spi_half = 50.0
        self.spi_early = False
        self.notes = []

        # Clip flags, timed here rather than at the tick. A pending clip is
        # (earliest, latest, flags, certain), where an uncertain one comes
        # from a sample that may or may not have been delivered.
        self.chip.flag_clips = False
        self.flags = 0
        self.unsure = 0
        self.pending = []
        self.clipped = {}
        self.ticked = set()
        self.check_clips = False

    # -------------------------------------------------------------------------
    # Timing estimates
    # -------------------------------------------------------------------------

    def slot_end(self, lane, slot):
        position = slot + 11.0 / 12.0
        for start, first, period in reversed(self.segments[lane]):
            if first <= position:
                return start + (position - first) * 6.0 * period
        start, first, period = self.segments[lane][0]
        return start + (position - first) * 6.0 * period

    def lane_position(self, lane, moment):
        segments = self.segments[lane]
        for number in range(len(segments) - 1, -1, -1):
            start, first, period = segments[number]
            if start <= moment or number == 0:
                position = first + (moment - start) / (6.0 * period)
                # a lane whose clock is stopped stays where it stopped
                if number + 1 < len(segments):
                    position = min(position, segments[number + 1][1])
                return position

    def set_period(self, lane, period):
        """The lane clock changes period from now on."""
        if self.lane_start is not None:
            self.segments[lane].append((self.time, self.lane_position(lane, self.time), period))
        self.lane_period[lane] = period

    def stop_lanes(self, slot, beat, pause_ns):
        """Both receive clocks stop after a beat of the slot's word and run
        on after the pause. The interrupted word never ticks."""
        self.op(OP_RX_STOP, slot, beat, int(pause_ns))
        position = slot + beat / 12.0
        for lane in range(2):
            start, first, period = self.segments[lane][-1]
            moment = start + (position - first) * 6.0 * period
            self.segments[lane].append((moment + pause_ns, position, period))
        self.lost.add(slot)

    def tick_window(self, slot):
        ends = [self.slot_end(lane, slot) for lane in range(2)
                if self.enabled[lane] and self.send[lane][slot]]
        if not ends:
            return None
        return max(ends) + TICK_DELAY_NS[0], max(ends) + TICK_DELAY_NS[1]

    def ticks(self, slot, lost=True):
        if self.lane_start is None or (lost and slot in self.lost):
            return False
        if not any(self.enabled):
            return False
        return all(self.send[lane][slot] for lane in range(2) if self.enabled[lane])

    def advance(self, moment, by_start=False):
        """Run the model over every tick that lands before moment.

        With by_start, a tick that may land before moment is taken as well.
        """
        while self.lane_start is not None and self.next_slot < self.slots:
            slot = self.next_slot
            if self.ticks(slot):
                window = self.tick_window(slot)
                if window[0 if by_start else 1] > moment:
                    break
                self.tick(slot)
            elif max(self.slot_end(lane, slot) for lane in range(2)) + TICK_DELAY_NS[1] > moment:
                break
            else:
                self.silent.add(slot)
                if slot in self.shadow and self.ticks(slot, lost=False):
                    shadow = copy.deepcopy(self.chip)
                    self.outputs[slot] = shadow.tick(self.channels(slot))
                    self.care[slot] = True
                    if shadow.clipped:
                        self.clip_at(slot, shadow.clipped, certain=False)
            self.next_slot += 1

    def tick(self, slot):
        self.ticked.add(slot)
        self.outputs[slot] = self.chip.tick(self.channels(slot))
        self.required[slot] = True
        self.care[slot] = True
        if self.chip.clipped:
            self.clip_at(slot, self.chip.clipped, certain=True)

    def uncertain_ticks(self, moment, span):
        """Slots whose tick may or may not come before a time in the span."""
        slots = []
        for slot in range(self.next_slot, min(self.next_slot + 8, self.slots)):
            if self.ticks(slot):
                window = self.tick_window(slot)
                if window[0] <= moment + span:
                    slots.append(slot)
        return slots

    def channels(self, slot):
        word = self.stimulus[slot]
        return [(word >> (72 - 24 * channel)) & 0xFFFFFF for channel in range(4)]

    # -------------------------------------------------------------------------
    # Clip flags
    # -------------------------------------------------------------------------

    def clip_at(self, slot, channels, certain):
        first, last = self.tick_window(slot)
        flags = channels * CLIP0
        self.pending.append((first + CLIP_DELAY_NS[0], last + CLIP_DELAY_NS[1], flags, certain))
        if certain:
            self.clipped[slot] = channels

    def settle(self, moment):
        """Clips that are set by this time."""
        for clip in [clip for clip in self.pending if clip[1] <= moment]:
            _, _, flags, certain = clip
            if certain:
                self.flags |= flags
                self.unsure &= ~flags
            else:
                self.unsure |= flags & ~self.flags
            self.pending.remove(clip)

    def clip_status(self, moment):
        """Clip flags read in the window from this time, and those unsure."""
        self.settle(moment)
        possible = 0
        for first, _, flags, _ in self.pending:
            if first <= moment + WRITE_WINDOW_NS:
                possible |= flags
        return self.flags, self.unsure | (possible & ~self.flags)

    def clip_written(self, address, data, start, meets=False):
        """A write's effect on the clip flags, taken in the window from start."""
        if self.release == "1.0":
            return
        self.settle(start)
        if address == REG_STATUS:
            cleared = data & CLIP_FLAGS
            self.flags &= ~cleared
            self.unsure &= ~cleared
            if meets:
                self.unsure |= cleared
            kept = []
            for first, last, flags, certain in self.pending:
                if first <= start + WRITE_WINDOW_NS:
                    self.unsure |= flags & cleared
                    flags &= ~cleared
                if flags:
                    kept.append((first, last, flags, certain))
            self.pending = kept
        elif address == REG_RESET and data & 1:
            # samples still in the tiles or the combiner are lost
            for first, _, flags, _ in self.pending:
                if first <= start + WRITE_WINDOW_NS + RESET_REACH_NS:
                    self.unsure |= flags & ~self.flags
            self.pending = []

    # -------------------------------------------------------------------------
    # Program
    # -------------------------------------------------------------------------

    def op(self, code, a=0, b=0, c=0):
        self.ops.append((code, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))

    def wait_ns(self, ns):
        self.op(OP_WAIT_NS, int(ns))
        self.time += int(ns)

    def wait_slot(self, slot):
        self.op(OP_WAIT_SLOT, slot)
        self.time = max(self.time, max(self.slot_end(lane, slot) for lane in range(2)) + 1.0)

    def reset_pin(self, length_ns=300.0):
        self.op(OP_RST_PIN, int(length_ns * 1000))
        self.advance(self.time)
        self.time += length_ns
        self.chip.reset_pin()
        self.enabled = [False, False]
        self.flags = 0
        self.unsure = 0
        self.pending = []

    def start_lanes(self, skew_ns=0.0):
        self.op(OP_START_LANES, int(skew_ns * 1000))
        self.lane_start = [self.time + 10.0, self.time + 10.0 + skew_ns]
        for lane in range(2):
            self.segments[lane] = [(self.lane_start[lane], 0.0, self.lane_period[lane])]

    def stream(self, first, last, lanes=(0, 1), value=None):
        for slot in range(first, last):
            for lane in lanes:
                self.send[lane][slot] = True
            if value is None:
                self.stimulus[slot] = self.random_word()
            else:
                self.stimulus[slot] = value

    def random_word(self, amplitude=2047):
        word = 0
        for _ in range(4):
            i = self.rng.randint(-amplitude - 1, amplitude)
            q = self.rng.randint(-amplitude - 1, amplitude)
            word = (word << 24) | pack_sample(i, q)
        return word

    def spi_clock(self, mhz):
        self.spi_half = 500.0 / mhz
        self.op(OP_SPI_CLOCK, int(self.spi_half * 1000))

    def spi_early_release(self, early):
        self.spi_early = early
        self.op(OP_SPI_EARLY, int(early))

    def transfer_end(self, rises):
        last_rise = self.spi_half * (2 * rises - 1)
        tail = 50.0 if self.spi_early else 2 * self.spi_half
        return last_rise, last_rise + tail + max(self.spi_half, 60.0)

    def lock_lanes(self):
        """The bench runs both receive clocks at six periods to 28 of
        core_clk, so every word arrives in the same core cycle of its slot.
        The model keeps the nominal period, which that matches."""
        self.op(OP_LOCK)

    def write(self, address, data, strict=True, meets=False):
        """Register write. Its effect is placed within 100 ns of the 32nd rise.
        With meets, the write may meet clips, and their flags are left open."""
        last_rise, length = self.transfer_end(32)
        self.op(OP_SPI_WRITE, address, data)
        start = self.time + last_rise
        self.advance(start)
        uncertain = self.uncertain_ticks(start, WRITE_WINDOW_NS)
        if address == REG_CTRL and not strict:
            enabled = self.enabled
            self.enabled = [bool(data & 1), bool(data & 2)]
            uncertain = sorted(set(uncertain) | set(self.uncertain_ticks(start, WRITE_WINDOW_NS)))
            self.enabled = enabled
        if uncertain and strict:
            first = copy.deepcopy(self.chip)
            first.write(address, data)
            second = copy.deepcopy(self.chip)
            for slot in uncertain:
                first.tick(self.channels(slot))
                second.tick(self.channels(slot))
            second.write(address, data)
            if self.state(first) != self.state(second):
                raise CaseError(f"{self.name}: write {address:#x}={data:#x} at {start:.0f} ns "
                                f"meets the tick of slot {uncertain[0]}")
        if uncertain and not strict:
            for slot in uncertain:
                self.maybe.update((slot - 1, slot, slot + 1))
        self.advance(start + WRITE_WINDOW_NS, by_start=True)
        self.chip.write(address, data)
        self.clip_written(address, data, start, meets)
        if address == REG_CTRL:
            self.enabled = [bool(data & 1), bool(data & 2)]
        self.time += length
        return start

    @staticmethod
    def state(chip):
        return (chip.status, chip.armed, chip.target, dict(chip.regs),
                [(tile.active, tile.pages, tile.k) for tile in chip.tiles])

    def read(self, address, expected=None, mask=0xFFFF):
        """Register read, checked against the model at the core's sampling."""
        first_rise = 16
        last_rise, length = self.transfer_end(40)
        sample = self.time + self.spi_half * (2 * first_rise - 1)
        self.advance(sample)
        early = self.chip.read(address)
        self.advance(sample + WRITE_WINDOW_NS, by_start=True)
        late = self.chip.read(address)
        unsure = 0
        if address == REG_STATUS and self.release != "1.0":
            flags, unsure = self.clip_status(sample)
            early |= flags
            late |= flags
            if not self.check_clips:
                # runs written before the clip flags take them from the model
                mask |= CLIP_FLAGS
                if expected is not None:
                    expected = (expected & ~CLIP_FLAGS) | flags
            elif expected is not None and unsure & mask:
                raise CaseError(f"{self.name}: clip flags {unsure:#x} may or may not be set "
                                f"at the read at {sample:.0f} ns")
            mask &= ~unsure
        if expected is not None:
            if early != late or (late & mask) != (expected & mask):
                raise CaseError(f"{self.name}: register {address:#x} reads {early:#x} or {late:#x} "
                                f"in the model, the case expects {expected:#x}")
        if early == late:
            self.op(OP_SPI_READ, address, early, mask)
        elif address == REG_INDEX:
            self.op(OP_READ_RANGE, address, early, late)
        else:
            self.op(OP_SPI_READ, address, late, mask & ~(early ^ late))
        self.time += length
        return late

    def sweep_read(self, address, mask, table, step):
        """Register read that the bench records as step of a sweep table."""
        _, length = self.transfer_end(40)
        self.op(OP_SWEEP, address, mask, table << 8 | step)
        self.advance(self.time + self.spi_half * 31)
        self.time += length

    def sweep_check(self, steps, mask, rule=SWEEP_CLEAR):
        self.op(OP_SWEEP_CHECK, steps, mask, rule)

    def event(self, bits):
        """STATUS bits that the scenario makes the hardware set."""
        self.advance(self.time)
        self.chip.status |= bits

    def read_fixed(self, address, value, mask=0xFFFF):
        """Register read of a value that the model does not keep."""
        _, length = self.transfer_end(40)
        self.op(OP_SPI_READ, address, value, mask)
        self.advance(self.time + self.spi_half * 31)
        self.time += length

    def raw_write(self, address, data):
        """Register write that the model does not follow, before a reset."""
        _, length = self.transfer_end(32)
        self.op(OP_SPI_WRITE, address, data)
        self.time += length

    def read_range(self, address, low, high):
        last_rise, length = self.transfer_end(40)
        self.op(OP_READ_RANGE, address, low, high)
        self.advance(self.time + self.spi_half * 31)
        self.time += length

    def cut(self, command, address, data, rises):
        """A transfer ended by spi_cs_n after rises rising edges."""
        self.op(OP_SPI_CUT, (command << 8) | address, data, rises)
        last_rise = self.spi_half * (2 * rises - 1) if rises else 0.0
        if command == 0x02 and rises >= 32:
            self.advance(self.time + self.spi_half * 63 + WRITE_WINDOW_NS, by_start=True)
            self.chip.write(address, data)
            self.clip_written(address, data, self.time + self.spi_half * 63)
        self.time += last_rise + self.spi_half + max(self.spi_half, 60.0)

    # -------------------------------------------------------------------------
    # Page loading
    # -------------------------------------------------------------------------

    def select(self, tile, page):
        self.write(REG_ENTRY_SEL, tile | page << 2)

    def append(self, tap):
        entry = tap.encode() if isinstance(tap, Tap) else tap
        for word in range(4):
            self.write(REG_ENTRY0 + word, (entry >> (16 * word)) & 0xFFFF)

    def load(self, tile, page, taps):
        self.select(tile, page)
        for tap in taps:
            self.append(tap)

    def arm(self, target):
        self.write(REG_SWAP, target & 0xFFFF)

    def soft_reset(self, bits):
        start = self.write(REG_RESET, bits, strict=False)
        return start

    # -------------------------------------------------------------------------
    # Expectation edits
    # -------------------------------------------------------------------------

    def loosen(self, first, last, care=False):
        """Outputs of these slots may be missing, and are checked only if care."""
        for slot in range(max(first, 0), min(last, self.slots)):
            self.optional.add(slot)
            if not care:
                self.dont_care.add(slot)

    def align(self, lane, delay_ns, cycles=0):
        """Wait for the next word boundary of a receive lane, then a delay
        and a number of the bench's own core_clk periods."""
        self.op(OP_ALIGN, lane, int(round(delay_ns * 1000)), cycles)
        slot = self.slot_at(self.time) - 1
        while self.slot_end(lane, slot) <= self.time:
            slot += 1
        self.time = self.slot_end(lane, slot) + self.lane_period[lane] / 2.0 + delay_ns + cycles * CORE_NS
        return slot

    def align_tx(self, delay_ns):
        """Wait for the next beat 0 at the transmit pins, then a delay. The
        case does not know the latency, so it takes the middle of a word and
        callers allow half a slot either way."""
        self.op(OP_ALIGN_TX, 0, int(round(delay_ns * 1000)))
        self.time += SLOT_NS / 2.0 + delay_ns

    def slot_at(self, moment):
        return int(self.lane_position(0, moment))

    # -------------------------------------------------------------------------
    # Files
    # -------------------------------------------------------------------------

    def finish(self, drain_ns=3000.0):
        last = self.slot_at(self.time) - 1
        self.advance(self.time + 1.0e9)
        for slot in range(self.slots):
            if slot > last:
                self.required[slot] = False
        self.op(OP_END, int(drain_ns), last)
        self.time += drain_ns
        self.last_slot = last

    def write_files(self, directory, generator):
        if self.release != "1.0":
            generator = f"{generator} --release {self.release}"
        header = f"// generated by {generator} for the {self.name} run; do not edit"
        words = [MAGIC, self.watchdog_us, len(self.ops), 0]
        for operation in self.ops:
            words.extend(operation)
        with open(f"{directory}/{self.name}.prog.hex", "w") as handle:
            handle.write(header + "\n")
            for index in range(0, len(words), 4):
                handle.write(" ".join(f"{word:08x}" for word in words[index:index + 4]) + "\n")
        used = max([slot for slot in range(self.slots) if self.send[0][slot] or self.send[1][slot]] + [0]) + 1
        with open(f"{directory}/{self.name}.stim.hex", "w") as handle:
            handle.write(header + "\n")
            for slot in range(used):
                flags = int(self.send[1][slot]) << 1 | int(self.send[0][slot])
                handle.write(f"{flags:01x}{self.stimulus[slot]:024x}\n")
        with open(f"{directory}/{self.name}.exp.hex", "w") as handle:
            handle.write(header + "\n")
            for slot in range(used):
                required = self.required[slot] and slot not in self.optional and slot not in self.lost
                care = self.care[slot] and slot not in self.dont_care
                absent = slot in self.silent and slot not in self.lost and slot not in self.maybe
                value = 0
                for word in self.outputs.get(slot, [0, 0, 0, 0]):
                    value = (value << 24) | word
                flags = int(absent) << 2 | int(required) << 1 | int(care)
                handle.write(f"{flags:01x}{value:024x}\n")
