#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the testbench case files in tests/cases
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fce_case import (Case, OP_ALIGN, OP_CENTER, OP_FIGURES, OP_FIRST_SLOT, OP_MATCH,
                      OP_RX_PERIOD, OP_TOLERANCE, OP_TX_LOW, OP_TX_REF, OP_WATCH, RX_PERIOD_NS,
                      SLOTS, SLOT_NS)
from fce_model import (Tap, APPEND_REFUSED, CLEAR_REFUSED, CHIP_ID, OVERRUN, SLIP0,
                       SWAP_REFUSED, TX_EMPTY, TX_FULL, REG_CLEAR, REG_CTRL, REG_ENTRY3,
                       REG_ENTRY_SEL, REG_ID, REG_INDEX, REG_MONITOR, REG_PAGE, REG_RESET,
                       REG_STATUS, REG_SWAP, REG_TILE)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/gen_cases.py"
UNITY = 16384
CORE_NS = 1000.0 / 140.0


# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

def random_taps(case, count, parity=None, links=(0, 1, 2, 3), gain=3000, slope=True,
                offsets=None):
    taps = []
    for number in range(count):
        offset = offsets[number] if offsets else case.rng.randrange(512)
        if parity is not None:
            offset = (offset & ~1) | parity
        taps.append(Tap(offset, case.rng.choice(links),
                        case.rng.randint(-gain, gain), case.rng.randint(-gain, gain),
                        case.rng.randint(-511, 511) if slope else 0,
                        case.rng.randint(-511, 511) if slope else 0))
    return taps


def begin(case, skew_ns=0.0, mhz=10.0, enables=3):
    case.reset_pin(300.0)
    case.start_lanes(skew_ns)
    if mhz != 10.0:
        case.spi_clock(mhz)
    case.write(REG_CTRL, enables)


def start_stream(case, lead=2, value=None):
    first = case.slot_at(case.time) + lead
    case.stream(first, SLOTS - 8, value=value)
    case.op(OP_FIRST_SLOT, first)
    return first


def pause(case, first, last, lanes=(0, 1)):
    for slot in range(first, last):
        for lane in lanes:
            case.send[lane][slot] = False


def zero_window(case, first, last):
    for slot in range(first, last):
        case.stimulus[slot] = 0


def arm_ahead(case, distance=6):
    last_rise, _ = case.transfer_end(32)
    case.advance(case.time)
    ahead = case.slot_at(case.time + last_rise) - case.slot_at(case.time)
    target = (case.chip.index + ahead + distance) & 0xFFFF
    case.arm(target)
    if not case.chip.armed or case.chip.target != target:
        raise RuntimeError(f"{case.name}: swap at {target:#x} was not armed")
    return target


def receive_reset(case, bits, spread_ns=700.0):
    """A receive reset in traffic. Inputs around it are zero, so the samples
    that it loses change no output, and words are then placed by their data
    because the gap may leave the transmit FIFO lower."""
    last_rise, _ = case.transfer_end(32)
    reset_slot = case.slot_at(case.time + last_rise)
    zero_window(case, reset_slot - 8, reset_slot + 10)
    case.write(REG_RESET, bits, strict=False)
    case.op(OP_MATCH, 1, 3, int(spread_ns * 1000))
    for slot in range(reset_slot - 3, reset_slot + 5):
        case.lost.add(slot)
    case.loosen(reset_slot - 3, reset_slot + 5)
    return reset_slot


def restart_match(case, spread_ns=250.0):
    case.op(OP_MATCH, 1, 3, int(spread_ns * 1000))


def wait_slots(case, count):
    case.wait_slot(case.slot_at(case.time) + count)


def trim(case):
    last = case.slot_at(case.time) + 4
    for slot in range(last, SLOTS):
        case.send[0][slot] = case.send[1][slot] = False


def finish(case, drain_ns=4000.0):
    trim(case)
    case.finish(drain_ns)


def set_period(case, lane, ppm=None, period=None):
    if period is None:
        period = RX_PERIOD_NS * (1.0 - ppm * 1.0e-6)
    case.op(OP_RX_PERIOD, lane, int(round(period * 1000)))
    case.set_period(lane, period)


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

def workload():
    case = Case("workload", seed=101, watchdog_us=1400)
    begin(case, skew_ns=12.0)
    start_stream(case)

    first_page = {0: random_taps(case, 26, parity=0) + random_taps(case, 2, parity=1)}
    for tile in (1, 2, 3):
        first_page[tile] = random_taps(case, 3)
    for tile, taps in first_page.items():
        case.load(tile, 1, taps)
    arm_ahead(case)
    wait_slots(case, 8)
    case.read(REG_PAGE)

    second_page = {0: random_taps(case, 26, parity=1) + random_taps(case, 1, parity=0)}
    for tile in (1, 2, 3):
        second_page[tile] = random_taps(case, 4, gain=6000)
    case.write(REG_MONITOR, 1)
    for tile, taps in second_page.items():
        case.load(tile, 0, taps)
    arm_ahead(case)
    wait_slots(case, 8)
    for tile in range(4):
        case.read(REG_TILE + 4 * tile, mask=0x7FF6)
    case.read(REG_STATUS, mask=0x00E7)
    case.op(OP_FIGURES)
    case.time += 8 * 4200.0 / 2.0
    finish(case)
    return case


def review():
    case = Case("review", seed=202, watchdog_us=1200)
    begin(case)

    # deep taps from reset read zero until the history holds them
    case.load(1, 1, [Tap(300, 1, UNITY, 0), Tap(0, 1, 0, -UNITY), Tap(3, 0, 9000, 3000, 100, -100)])
    case.load(2, 1, [Tap(1, 2, UNITY, 0), Tap(3, 2, 0, UNITY), Tap(2, 0, 5000, 0)])
    case.load(3, 1, [Tap(0, 3, UNITY, 0)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 4)
    case.read(REG_PAGE, 0x0001)

    # offset 0 issued first in lane 0, offset 511 last in lane 1
    lane1 = random_taps(case, 25, parity=1, gain=1500)
    lane1.append(Tap(511, 0, UNITY, UNITY))
    lane0 = [Tap(0, 0, UNITY, -UNITY)] + random_taps(case, 3, parity=0, gain=1500)
    case.load(0, 0, lane0 + lane1)
    # link 2 now held by lane 0 alone, after a page that fed it from lane 1
    case.load(2, 0, [Tap(4, 2, UNITY, 0), Tap(0, 2, 0, 5000)])
    case.read(REG_TILE + 4 * 0, 0x0002 | 4 << 4 | 26 << 10)
    arm_ahead(case)
    wait_slots(case, 40)

    # an empty page everywhere
    for tile in range(4):
        case.select(tile, 1)
        case.write(REG_CLEAR, 1)
    case.select(0, 1)
    case.read(REG_TILE, 0x0000)
    arm_ahead(case)
    wait_slots(case, 12)

    # core reset with the stream held, then deep taps again
    hold = case.slot_at(case.time) + 1
    pause(case, hold, SLOTS - 8)
    case.wait_slot(hold + 10)
    case.write(REG_RESET, 1)
    case.wait_ns(400.0)
    case.read(REG_INDEX, 0xFFFF)
    case.read(REG_PAGE, 0x0000)
    case.load(0, 1, [Tap(7, 0, UNITY, 0), Tap(0, 1, UNITY, UNITY), Tap(12, 1, -UNITY, 0)])
    case.arm(0x0001)
    resume = case.slot_at(case.time) + 3
    case.stream(resume, SLOTS - 8)
    case.wait_slot(resume + 30)
    case.read(REG_STATUS, 0x0000, 0x00E7)
    finish(case)
    return case


def spi():
    case = Case("spi", seed=303, watchdog_us=700)
    begin(case)
    case.spi_early_release(True)
    case.read(REG_ID, CHIP_ID)
    case.read(REG_CTRL, 0x0003)
    case.read(REG_INDEX, 0xFFFF)
    for address in (0x0E, 0x0F, 0x13, 0x1F, 0x20, 0x7F, 0xFF):
        case.read(address, 0x0000)
    case.write(REG_ID, 0x1234)
    case.read(REG_ID, CHIP_ID)
    case.load(0, 1, [Tap(0, 0, UNITY, 0), Tap(1, 1, UNITY // 2, 0)])
    case.load(3, 1, [Tap(2, 3, 0, UNITY, 40, -40)])
    case.read(REG_ENTRY3, Tap(2, 3, 0, UNITY, 40, -40).encode() >> 48)
    case.select(0, 1)

    # transfers cut short at every rising edge change nothing
    case.cut(0x02, REG_ENTRY3, 0x8000, 0)
    for rises in range(1, 32):
        case.cut(0x02, REG_ENTRY3, 0x9234, rises)
    for rises in range(1, 32, 3):
        case.cut(0x02, REG_CTRL, 0x0000, rises)
    for rises in range(1, 16):
        case.cut(0x03, REG_STATUS, 0x0000, rises)
    case.read(REG_TILE, 1 << 4 | 1 << 10)
    case.read(REG_ENTRY3, 0x80B0)
    case.read(REG_CTRL, 0x0003)
    # unknown commands and extra clocks
    case.cut(0x01, REG_CTRL, 0x0000, 32)
    case.cut(0x82, REG_CTRL, 0x0000, 32)
    case.cut(0x02, REG_ENTRY_SEL, 0x0007, 48)
    case.read(REG_ENTRY_SEL, 0x0007)
    case.read(REG_CTRL, 0x0003)

    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 16)
    case.spi_early_release(False)
    case.read(REG_PAGE, 0x0001)
    case.read(REG_SWAP, 0x0001)
    finish(case)
    return case


def lanes():
    case = Case("lanes", seed=404, watchdog_us=1000)
    set_period(case, 0, -100.0)
    set_period(case, 1, 100.0)
    begin(case, skew_ns=80.0)
    case.op(OP_TOLERANCE, 60000, 120)
    case.load(0, 1, [Tap(0, 0, UNITY, 0), Tap(1, 1, 8000, 0)])
    case.load(2, 1, [Tap(0, 2, UNITY, 0), Tap(2, 3, 0, 8000)])
    case.load(3, 1, [Tap(0, 3, UNITY, 0)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 20)

    # a tile without taps beside one with 26, page writes, rx 100 ppm fast
    set_period(case, 0, 100.0)
    set_period(case, 1, 100.0)
    case.load(1, 0, random_taps(case, 26, parity=0, gain=2500))
    arm_ahead(case)
    wait_slots(case, 4)
    case.write(REG_MONITOR, 1)
    case.select(0, 1)
    case.write(REG_CLEAR, 1)
    case.load(0, 1, [Tap(0, 0, UNITY, 0), Tap(1, 1, 8000, 0)])
    case.load(3, 1, random_taps(case, 4, slope=False, offsets=[0, 0, 2, 1]))
    case.read(REG_STATUS, 0x0000, OVERRUN | TX_FULL | 0x0003)
    case.read(REG_TILE + 4, 0x0000, 0x0001)
    case.select(1, 1)
    case.write(REG_CLEAR, 1)
    arm_ahead(case)
    wait_slots(case, 8)

    # opposite offsets again for the receive resets
    set_period(case, 0, -100.0)
    set_period(case, 1, 100.0)

    # each receive reset alone, in traffic; taps reach back two samples,
    # so inputs around the reset are zero and the lost samples don't matter
    for bits in (2, 4, 2, 4):
        receive_reset(case, bits)
        wait_slots(case, 15)
    case.read_range(REG_INDEX, 0, 0x7FFF)

    # both lanes pause, then one lane pauses long enough to slip
    here = case.slot_at(case.time)
    case.op(OP_MATCH, 1, 3, 700000)
    pause(case, here + 4, here + 10)
    pause(case, here + 30, here + 37, lanes=(1,))
    case.wait_slot(here + 55)
    case.event(SLIP0 | TX_EMPTY)
    case.read(REG_STATUS, SLIP0 | TX_EMPTY, SLIP0 | 0x0002 | TX_EMPTY)
    case.write(REG_STATUS, 0xFF)

    finish(case)
    return case


def resets_soft():
    case = Case("resets_soft", seed=505, watchdog_us=900)
    begin(case, skew_ns=25.0)
    case.load(0, 1, [Tap(0, 0, UNITY, 0), Tap(1, 1, 6000, -3000)])
    case.load(1, 1, [Tap(0, 1, UNITY, 0)])
    case.load(2, 1, [Tap(2, 2, UNITY, 0), Tap(0, 3, 0, UNITY)])
    case.load(3, 1, [Tap(0, 3, UNITY, UNITY)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 12)

    # each soft reset alone, its start swept over every core cycle of a word
    def event(bits, step):
        here = case.slot_at(case.time)
        case.op(OP_ALIGN, 0, int(step * CORE_NS * 1000))
        case.time += SLOT_NS + step * CORE_NS
        if bits & 8:
            case.op(OP_CENTER, 0)
        if bits & 6:
            reset_slot = receive_reset(case, bits)
        else:
            start = case.write(REG_RESET, bits, strict=False)
            restart_match(case)
            reset_slot = case.slot_at(start)
        if bits & 8:
            case.op(OP_TX_LOW, 130000, 90000)
            case.loosen(reset_slot - 9, reset_slot + 3, care=True)
        wait_slots(case, 10)
        if bits & 8:
            case.op(OP_CENTER, 1)

    for step in range(28):
        event(2, step)
    for step in range(0, 28, 2):
        event(8, step)
    for bits in (4, 4, 2 | 4 | 8):
        event(bits, case.rng.randrange(28))
    case.read(REG_RESET, 0x0000)
    case.read(REG_TILE, 0x0002 | 1 << 4 | 1 << 10, 0x7FF7)

    # core reset alone, then every soft reset together
    for bits in (1, 0xF):
        case.op(OP_CENTER, 0)
        start = case.write(REG_RESET, bits, strict=False)
        restart_match(case, 700.0 if bits & 6 else 250.0)
        if bits & 8:
            case.op(OP_TX_LOW, 130000, 90000)
        reset_slot = case.slot_at(start)
        case.loosen(reset_slot - 9, reset_slot + 4, care=True)
        for slot in range(reset_slot - 1, reset_slot + 3):
            case.lost.add(slot)
        case.read_range(REG_INDEX, 0x0000, 0x0020)
        case.op(OP_CENTER, 1)
        case.read(REG_PAGE, 0x0000)
        case.read(REG_TILE + 8, 0x0000)
        wait_slots(case, 6)
    finish(case)
    return case


def resets_pin():
    case = Case("resets_pin", seed=606, watchdog_us=600)

    # the chip runs from an arbitrary state before its first reset
    case.op(OP_WATCH, 0)
    case.start_lanes(30.0)
    case.stream(0, 12)
    case.wait_ns(1500.0)
    case.reset_pin(250.0)
    case.op(OP_WATCH, 1)
    case.write(REG_CTRL, 3)
    case.read(REG_ID, CHIP_ID)
    for tile in range(4):
        case.load(tile, 1, [Tap(0, tile, UNITY, -UNITY)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 10)

    # rst_n at its minimum length, swept over every core cycle of a word; an
    # SPI write begins as the reset ends
    for step in range(0, 28, 2):
        case.op(OP_ALIGN, 0, int(step * CORE_NS * 1000))
        case.time += SLOT_NS + step * CORE_NS
        case.op(OP_CENTER, 0)
        here = case.slot_at(case.time)
        case.loosen(here - 9, here + 30, care=True)
        case.reset_pin(250.0)
        restart_match(case)
        case.write(REG_CTRL, 3, strict=False)
        case.op(OP_CENTER, 1)
        case.read(REG_TILE, 0x0000)
        wait_slots(case, 2)

    # rst_n while every soft reset is in progress
    case.op(OP_CENTER, 0)
    case.write(REG_RESET, 0xF, strict=False)
    here = case.slot_at(case.time)
    case.loosen(here - 25, here + 30)
    case.reset_pin(250.0)
    restart_match(case)
    case.read(REG_CTRL, 0x0000)
    case.write(REG_CTRL, 3, strict=False)
    case.op(OP_CENTER, 1)
    case.load(2, 1, [Tap(0, 0, UNITY, 0)])
    case.read(REG_TILE + 8, 1 << 4)
    wait_slots(case, 12)
    finish(case)
    return case


def pages():
    case = Case("pages", seed=707, watchdog_us=900)
    begin(case)

    # refusals while no sample has arrived, so INDEX is fixed at 0xFFFF
    case.load(0, 0, [Tap(0, 0, UNITY, 0)])
    case.read(REG_STATUS, APPEND_REFUSED)
    case.write(REG_STATUS, APPEND_REFUSED)
    case.read(REG_STATUS, 0x0000)
    case.write(REG_CLEAR, 1)
    case.read(REG_STATUS, CLEAR_REFUSED)
    case.write(REG_STATUS, 0xFF)
    for target in (0xFFFF, 0x0000, 0x7FFF, 0xFF00):
        case.arm(target)
    case.read(REG_STATUS, SWAP_REFUSED)
    case.read(REG_SWAP, 0x0000)
    case.arm(0x7FFE)
    case.read(REG_PAGE, 0x0002)
    case.read(REG_SWAP, 0x7FFE)
    case.write(REG_STATUS, 0xFF)
    case.arm(0x0010)
    case.load(1, 1, [Tap(0, 0, UNITY, 0)])
    case.select(2, 1)
    case.write(REG_CLEAR, 1)
    case.read(REG_STATUS, SWAP_REFUSED | APPEND_REFUSED | CLEAR_REFUSED)
    case.read(REG_SWAP, 0x7FFE)
    case.read(REG_TILE + 8, 0x0004)
    case.write(REG_RESET, 1)
    case.wait_ns(300.0)
    case.read(REG_PAGE, 0x0000)
    case.write(REG_STATUS, 0xFF)

    # a 27th tap of one parity is refused, the other parity still fits
    even = random_taps(case, 27, parity=0, gain=1200)
    case.load(0, 1, even)
    case.read(REG_STATUS, APPEND_REFUSED)
    case.write(REG_STATUS, 0xFF)
    case.load(0, 1, random_taps(case, 1, parity=1, gain=1200))
    case.read(REG_TILE, 26 << 4 | 1 << 10)
    case.select(0, 0)
    case.read(REG_TILE, 0x0000)
    case.load(1, 1, [Tap(5, 1, UNITY, 0, 200, 0), Tap(0, 2, -UNITY, UNITY, 0, -300)])
    case.load(3, 1, [Tap(9, 3, 20000, 20000, 511, -512)])
    case.arm(0x0001)
    case.read(REG_SWAP, 0x0001)
    start_stream(case)
    wait_slots(case, 6)
    case.read(REG_PAGE, 0x0001)

    # the running page stays untouched while the other one is cleared and loaded
    case.select(1, 1)
    case.write(REG_CLEAR, 1)
    case.read(REG_STATUS, CLEAR_REFUSED)
    case.select(1, 0)
    case.write(REG_CLEAR, 1)
    case.load(1, 0, [Tap(2, 0, UNITY, UNITY)])
    case.select(0, 0)
    case.load(0, 0, [Tap(0, 1, -32768, 32767, -512, 511)])
    # a target too close, then one in range, then a second one while armed
    case.advance(case.time)
    index = case.chip.index
    case.arm((index + 1) & 0xFFFF)
    target = arm_ahead(case, 30)
    case.arm((target + 5) & 0xFFFF)
    case.read(REG_SWAP, target)
    case.read(REG_STATUS, CLEAR_REFUSED | SWAP_REFUSED, 0x00E0)
    case.write(REG_STATUS, 0xFF)
    case.wait_slot(case.slot_at(case.time) + 40)
    case.read(REG_PAGE, 0x0000)
    case.read(REG_TILE + 4, mask=0x7FF6)
    finish(case)
    return case


def events():
    case = Case("events", seed=808, watchdog_us=700)
    begin(case)
    case.load(0, 1, [Tap(0, case.rng.randrange(4), case.rng.randint(-1500, 1500),
                         case.rng.randint(-1500, 1500)) for _ in range(20)])
    case.load(1, 1, [Tap(0, 1, UNITY, 0)])
    case.load(2, 1, [Tap(0, 2, UNITY, 0)])
    case.load(3, 1, [Tap(0, 3, 0, UNITY)])
    case.arm(0x0001)
    first = start_stream(case)
    wait_slots(case, 10)

    # transmit FIFO runs empty while both lanes pause
    here = case.slot_at(case.time)
    pause(case, here + 2, here + 12)
    case.wait_slot(here + 12)
    case.event(TX_EMPTY)
    case.read(REG_STATUS, TX_EMPTY, TX_EMPTY | TX_FULL | OVERRUN)
    wait_slots(case, 6)
    case.write(REG_STATUS, 0xFF)
    wait_slots(case, 4)
    case.read(REG_STATUS, 0x0000, TX_EMPTY | TX_FULL | OVERRUN | 0x0003)

    # lane 1 disabled, then lane 0, with the stream held over each change
    for enables in (1, 2, 3):
        here = case.slot_at(case.time)
        pause(case, here + 2, here + 30)
        case.wait_slot(here + 3)
        case.write(REG_CTRL, enables)
        case.wait_slot(here + 36)
    case.read(REG_STATUS, 0x0000, 0x0003 | OVERRUN | TX_FULL)

    # a burst at 50 MHz overruns tile 0
    here = case.slot_at(case.time)
    case.op(OP_MATCH, 1, 0, 2000000)
    case.loosen(here, here + 260, care=True)
    set_period(case, 0, period=20.0)
    set_period(case, 1, period=20.0)
    case.wait_ns(6000.0)
    set_period(case, 0, ppm=0.0)
    set_period(case, 1, ppm=0.0)
    case.wait_ns(2000.0)
    case.event(OVERRUN)
    case.chip.tiles[0].overrun = 1
    case.read(REG_STATUS, OVERRUN, OVERRUN)
    case.read(REG_TILE, 0x0003, 0x0003)
    case.read(REG_TILE + 4, 0x0002, 0x0003)
    case.write(REG_MONITOR, 1)
    case.read(REG_TILE, 0x0002, 0x0003)
    case.read(REG_STATUS, OVERRUN, OVERRUN)

    # tx_ref held for 3 us fills the transmit FIFO
    case.op(OP_CENTER, 0)
    case.op(OP_TX_REF, 0)
    case.wait_ns(3000.0)
    case.op(OP_TX_REF, 1)
    wait_slots(case, 4)
    case.event(TX_FULL)
    case.read(REG_STATUS, TX_FULL, TX_FULL)
    case.op(OP_CENTER, 0)
    case.write(REG_RESET, 8, strict=False)
    restart_match(case)
    wait_slots(case, 3)
    case.op(OP_CENTER, 1)
    case.write(REG_STATUS, 0xFF)
    wait_slots(case, 20)
    case.read(REG_STATUS, 0x0000, OVERRUN | TX_FULL)
    finish(case)
    return case


RUNS = [workload, review, spi, lanes, resets_soft, resets_pin, pages, events]


def main():
    os.makedirs(CASES, exist_ok=True)
    for run in RUNS:
        case = run()
        case.write_files(CASES, GENERATOR)
        print(f"{case.name}: {len(case.ops)} operations, {case.time / 1000.0:.0f} us, "
              f"last slot {case.last_slot}")


if __name__ == "__main__":
    main()
