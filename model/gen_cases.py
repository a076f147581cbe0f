#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : writes the testbench case files in tests/cases
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fce_case import (Case, CaseError, CORE_NS, OP_CENTER, OP_FIGURES, OP_FIRST_SLOT, OP_MATCH,
                      OP_RX_PERIOD, OP_TOLERANCE, OP_TEST_MODE, OP_TX_LOW, OP_TX_REF, OP_WATCH,
                      RX_PERIOD_NS, SLOTS, SLOT_NS, SWEEP_RESET, TICK_DELAY_NS, WRITE_WINDOW_NS)
from fce_model import (Tap, pack_sample, unpack_sample, APPEND_REFUSED, CLEAR_REFUSED, CHIP_ID,
                       CLIP0, CLIP_FLAGS, OVERRUN, RELEASES, SLIP0, SLIP1, SWAP_REFUSED, TX_EMPTY,
                       TX_FULL, REG_CLEAR, REG_CTRL, REG_CYCLES, REG_ENTRY0, REG_ENTRY3,
                       REG_ENTRY_SEL, REG_ID, REG_INDEX, REG_LATENCY, REG_MONITOR, REG_PAGE,
                       REG_RESET, REG_STATUS, REG_SWAP, REG_TILE)

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/gen_cases.py"
UNITY = 16384
MATCH_LATENCY = 0
MATCH_SEARCH = 1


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
    case.stream(first, case.slots - 8, value=value)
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


def arm_sharp(case, distance=2):
    last_rise, _ = case.transfer_end(32)
    period = case.lane_period[0]
    anchor = case.slot_at(case.time) + 2
    before = anchor
    while True:
        delay = (max(case.slot_end(lane, before) for lane in range(2)) + TICK_DELAY_NS[1] + 10.0
                 - last_rise - case.slot_end(0, anchor) - period / 2.0)
        if delay >= 0.0:
            break
        before += 1
    case.wait_slot(anchor - 1)
    case.align(0, delay)
    edge = case.time + last_rise
    case.advance(edge)
    latest = max(case.slot_end(lane, case.next_slot) for lane in range(2))
    if edge + WRITE_WINDOW_NS >= latest + TICK_DELAY_NS[0]:
        raise RuntimeError(f"{case.name}: sharp swap leaves {latest + TICK_DELAY_NS[0] - edge:.0f} ns")
    target = (case.chip.index + distance) & 0xFFFF
    case.arm(target)
    if not case.chip.armed or case.chip.target != target:
        raise RuntimeError(f"{case.name}: swap at {target:#x} was not armed")
    return target


def receive_reset(case, bits):
    """A receive reset in traffic. The active pages hold only offset 0 taps
    without slope, so the samples that it loses change no other output and
    every word is placed by its data until the stream has settled."""
    last_rise, _ = case.transfer_end(32)
    reset_slot = case.slot_at(case.time + last_rise)
    case.write(REG_RESET, bits, strict=False)
    case.op(OP_MATCH, MATCH_SEARCH, reset_slot + 7)
    for slot in range(reset_slot - 3, reset_slot + 5):
        case.lost.add(slot)
        case.shadow.add(slot)
    case.loosen(reset_slot - 3, reset_slot + 5, care=True)
    return reset_slot


def core_reset(case, bits, spread=0):
    """A core reset in traffic, placed within spread slots of the estimate.
    Words are placed by latency throughout, zeros included."""
    start = case.write(REG_RESET, bits, strict=False)
    reset_slot = case.slot_at(start)
    case.loosen(reset_slot - 9 - spread, reset_slot + 4 + spread, care=True)
    for slot in range(reset_slot - 1 - spread, reset_slot + 3 + spread):
        case.lost.add(slot)
    return reset_slot


def figures(case, quiet=False):
    _, length = case.transfer_end(40)
    case.op(OP_FIGURES, int(quiet))
    case.time += 8 * length


def wait_slots(case, count):
    case.wait_slot(case.slot_at(case.time) + count)


def trim(case):
    last = case.slot_at(case.time) + 4
    for slot in range(last, case.slots):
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

def workload(release="1.0"):
    case = Case("workload", seed=101, watchdog_us=2600, release=release)
    begin(case, skew_ns=12.0)
    start_stream(case)

    # every tile busy on the first page, so samples follow each other
    # closely in all four
    first_page = {0: random_taps(case, 26, parity=0) + random_taps(case, 2, parity=1),
                  1: random_taps(case, 26, parity=1),
                  2: random_taps(case, 22, parity=0),
                  3: random_taps(case, 26, parity=1)}
    for tile, taps in first_page.items():
        case.load(tile, 1, taps)
    arm_ahead(case)
    wait_slots(case, 8)
    case.read(REG_PAGE)

    # the monitor is cleared under the busy page and must keep its peak
    # through the lighter page that follows
    second_page = {0: random_taps(case, 10, parity=1) + random_taps(case, 2, parity=0)}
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

    # n taps in the busier lane occupy W to W + max(n, 8)
    for tile, peak in enumerate((27, 27, 23, 27)):
        case.read_fixed(REG_CYCLES + 4 * tile, peak)
    figures(case)

    # the lighter page alone, after a clear
    case.write(REG_MONITOR, 1)
    wait_slots(case, 4)
    for tile, peak in enumerate((11, 9, 9, 9)):
        case.read_fixed(REG_CYCLES + 4 * tile, peak)
    figures(case, quiet=True)

    # clears swept over the core cycles of a sample, so that one meets the
    # marker and one the partial
    for step in range(28):
        case.align(0, step * CORE_NS)
        case.write(REG_MONITOR, 1)
        case.read_fixed(REG_CYCLES, 11)
    figures(case, quiet=True)

    # a single sample after each clear gives its own occupancy, wherever
    # its write slot falls in the monitor's time base
    for trial in range(6):
        here = case.slot_at(case.time)
        pause(case, here + 2, here + 140)
        case.wait_slot(here + 3)
        case.write(REG_MONITOR, 1)
        single = case.slot_at(case.time) + 2 + trial
        case.stream(single, single + 1)
        case.wait_slot(single + 2)
        for tile, peak in enumerate((11, 9, 9, 9)):
            case.read_fixed(REG_CYCLES + 4 * tile, peak)
        # the lone word would start the next stream late, so it is flushed
        case.write(REG_RESET, 8)
        case.loosen(single, single + 1, care=True)
        if case.slot_at(case.time) > here + 136:
            raise RuntimeError("workload: monitor trial outlasts its pause")
        case.wait_slot(here + 142)
    finish(case)
    return case


def review(release="1.0"):
    case = Case("review", seed=202, watchdog_us=1200, release=release)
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
    pause(case, hold, case.slots - 8)
    case.wait_slot(hold + 10)
    case.write(REG_RESET, 1)
    case.wait_ns(400.0)
    case.read(REG_INDEX, 0xFFFF)
    case.read(REG_PAGE, 0x0000)
    case.load(0, 1, [Tap(7, 0, UNITY, 0), Tap(0, 1, UNITY, UNITY), Tap(12, 1, -UNITY, 0)])
    case.arm(0x0001)
    resume = case.slot_at(case.time) + 3
    case.stream(resume, case.slots - 8)
    case.wait_slot(resume + 30)
    case.read(REG_STATUS, 0x0000, 0x00E7)
    finish(case)
    return case


def spi(release="1.0"):
    case = Case("spi", seed=303, watchdog_us=700, release=release)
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


def lanes(release="1.0"):
    case = Case("lanes", seed=404, watchdog_us=800, release=release)
    set_period(case, 0, -100.0)
    set_period(case, 1, 100.0)
    begin(case, skew_ns=80.0)
    case.op(OP_TOLERANCE, 3000, 120)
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

    # opposite offsets again; both lanes pause long enough to empty the
    # transmit FIFO, then lane 1 pauses long enough to slip
    set_period(case, 0, -100.0)
    set_period(case, 1, 100.0)
    here = case.slot_at(case.time)
    pause(case, here + 4, here + 10)
    pause(case, here + 30, here + 37, lanes=(1,))
    case.loosen(here + 37, here + 38, care=True)
    case.wait_slot(here + 55)
    case.event(SLIP0 | TX_EMPTY)
    case.read(REG_STATUS, SLIP0 | TX_EMPTY, SLIP0 | 0x0002 | TX_EMPTY)
    case.write(REG_STATUS, 0xFF)

    finish(case)
    return case

def resets_soft(release="1.0"):
    case = Case("resets_soft", seed=505, watchdog_us=2600, release=release)
    begin(case, skew_ns=25.0)
    case.load(0, 1, [Tap(0, 0, UNITY, 0), Tap(0, 1, 6000, -3000)])
    case.load(1, 1, [Tap(0, 1, UNITY, 0)])
    case.load(2, 1, [Tap(0, 2, UNITY, 0), Tap(0, 3, 0, UNITY)])
    case.load(3, 1, [Tap(0, 3, UNITY, UNITY)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 12)

    def transmit_reset(spread):
        case.op(OP_CENTER, 0)
        start = case.write(REG_RESET, 8, strict=False)
        case.op(OP_TX_LOW, 130000, 90000)
        reset_slot = case.slot_at(start)
        case.loosen(reset_slot - 9 - spread, reset_slot + 3 + spread, care=True)
        wait_slots(case, 10)
        case.op(OP_CENTER, 1)

    # receive resets swept over every core cycle of a word on its own lane
    for step in range(28):
        case.align(0, step * CORE_NS)
        receive_reset(case, 2)
        wait_slots(case, 10)
    for step in range(0, 28, 3):
        case.align(1, step * CORE_NS)
        receive_reset(case, 4)
        wait_slots(case, 10)

    # transmit resets swept over every core cycle of a transmit word
    for step in range(28):
        case.align_tx(step * CORE_NS)
        transmit_reset(1)

    # receive and transmit resets together
    for bits in (2 | 8, 2 | 4 | 8):
        case.align(0, case.rng.randrange(28) * CORE_NS)
        case.op(OP_CENTER, 0)
        reset_slot = receive_reset(case, bits)
        case.op(OP_TX_LOW, 130000, 90000)
        case.loosen(reset_slot - 9, reset_slot + 3, care=True)
        wait_slots(case, 10)
        case.op(OP_CENTER, 1)
    case.read(REG_RESET, 0x0000)
    case.read(REG_TILE, 0x0002 | 2 << 4, 0x7FF7)
    wait_slots(case, 6)

    # core resets swept over a transmit word; pages empty, so zero words
    # are placed by their latency
    for step in range(0, 28, 2):
        case.align_tx(step * CORE_NS)
        case.op(OP_CENTER, 0)
        core_reset(case, 1, spread=1)
        case.read_range(REG_INDEX, 0x0000, 0x0030)
        case.op(OP_CENTER, 1)
        case.read(REG_PAGE, 0x0000)
        wait_slots(case, 3)

    # every soft reset together
    case.op(OP_CENTER, 0)
    core_reset(case, 0xF)
    case.op(OP_TX_LOW, 130000, 90000)
    case.read_range(REG_INDEX, 0x0000, 0x0020)
    case.op(OP_CENTER, 1)
    case.read(REG_PAGE, 0x0000)
    case.read(REG_TILE + 8, 0x0000)
    wait_slots(case, 8)

    # A core reset while both lanes of every tile hold live link sums. The
    # reset empties the pages, and the first partial after it shows whether
    # it cleared the lanes' sums. Each restart comes with the input stopped
    # and the same pages loaded again, and eight taps a lane keep the marker
    # at slot 7, so each restart has the first latency.
    pages = [[Tap(0, tile, UNITY // 2, 0)]
             + random_taps(case, 8, parity=1, gain=300, slope=False, offsets=range(1, 17, 2))
             for tile in range(4)]

    def restart():
        hold = case.slot_at(case.time) + 1
        pause(case, hold, case.slots - 8)
        case.wait_slot(hold + 10)
        case.write(REG_RESET, 1)
        case.wait_ns(400.0)
        case.read(REG_INDEX, 0xFFFF)
        for tile in range(4):
            case.load(tile, 1, pages[tile])
        case.arm(0x0001)
        resume = case.slot_at(case.time) + 3
        case.stream(resume, case.slots - 8)
        case.wait_slot(resume + 30)

    # 16 core cycles into a transmit word the reset falls while the sums are
    # live; in simulation, resets at 0, 4, 8, 12 and 24 cycles fell outside
    # that window, and at 20 a sample passed before the pause.
    restart()
    case.align_tx(16 * CORE_NS)
    reset_slot = core_reset(case, 1)
    pause(case, reset_slot + 1, case.slots - 8)
    case.wait_slot(reset_slot + 12)
    case.read(REG_INDEX, 0xFFFF)
    for tile in range(4):
        case.load(tile, 1, pages[tile])
    case.arm(0x0001)
    resume = case.slot_at(case.time) + 3
    case.stream(resume, case.slots - 8)
    case.wait_slot(resume + 30)
    finish(case)
    return case

def resets_pin(release="1.0"):
    case = Case("resets_pin", seed=606, watchdog_us=700, release=release)

    # no reset at time zero: traffic and register writes reach a chip in no
    # defined state, then rst_n at its minimum length must define it
    case.op(OP_WATCH, 0)
    case.start_lanes(30.0)
    case.stream(0, 30)
    case.wait_ns(300.0)
    for address, data in ((REG_CTRL, 3), (REG_ENTRY_SEL, 5), (REG_ENTRY0, 0x1234),
                          (REG_ENTRY0 + 1, 0x5678), (REG_ENTRY0 + 2, 0x4000),
                          (REG_ENTRY3, 0x8010), (REG_SWAP, 0x0040), (REG_MONITOR, 1)):
        case.raw_write(address, data)
    case.wait_ns(600.0)
    case.reset_pin(250.0)
    case.op(OP_WATCH, 1)
    for address, value in ((REG_ID, CHIP_ID), (REG_CTRL, 0), (REG_RESET, 0), (REG_STATUS, 0),
                           (REG_INDEX, 0xFFFF), (REG_SWAP, 0), (REG_PAGE, 0), (REG_ENTRY_SEL, 0),
                           (REG_ENTRY0, 0), (REG_ENTRY0 + 1, 0), (REG_ENTRY0 + 2, 0),
                           (REG_ENTRY3, 0)):
        case.read(address, value)
    for tile in range(4):
        case.read(REG_TILE + 4 * tile, 0x0000)
        case.read_fixed(REG_CYCLES + 4 * tile, 0x0000)
        case.read_fixed(REG_LATENCY + 4 * tile, 0x0000)
    case.write(REG_ENTRY_SEL, 4)
    for tile in range(4):
        case.read(REG_TILE + 4 * tile, 0x0000)

    case.write(REG_CTRL, 3)
    for tile in range(4):
        case.load(tile, 1, [Tap(0, tile, UNITY, -UNITY)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 10)

    # rst_n at its minimum length, swept over every other core cycle of a
    # receive word and then of a transmit word; an SPI write begins as the
    # reset ends
    def pin_reset():
        case.op(OP_CENTER, 0)
        here = case.slot_at(case.time)
        case.loosen(here - 9, here + 30, care=True)
        case.reset_pin(250.0)
        case.write(REG_CTRL, 3, strict=False)
        case.op(OP_CENTER, 1)
        case.read(REG_TILE, 0x0000)
        wait_slots(case, 2)

    for step in range(0, 28, 2):
        case.align(0, step * CORE_NS)
        pin_reset()
    for step in range(1, 28, 2):
        case.align_tx(step * CORE_NS)
        pin_reset()

    # rst_n while every soft reset is in progress
    case.op(OP_CENTER, 0)
    case.write(REG_RESET, 0xF, strict=False)
    here = case.slot_at(case.time)
    case.loosen(here - 25, here + 30)
    case.reset_pin(250.0)
    case.read(REG_CTRL, 0x0000)
    case.write(REG_CTRL, 3, strict=False)
    case.op(OP_CENTER, 1)
    case.load(2, 1, [Tap(0, 0, UNITY, 0)])
    case.read(REG_TILE + 8, 1 << 4)
    wait_slots(case, 12)

    # rst_n while both receive clocks are stopped inside a word. The word is
    # never delivered, so with one lane enabled INDEX counts only the five
    # words sent after the clocks run again.
    for enables in (2, 1):
        stop = case.slot_at(case.time) + 2
        case.stop_lanes(stop, 5, 6000.0)
        pause(case, stop + 6, stop + 26)
        case.loosen(stop - 9, stop + 26, care=True)
        case.wait_slot(stop - 1)
        case.wait_ns(150.0)
        case.op(OP_CENTER, 0)
        case.reset_pin(250.0)
        case.write(REG_CTRL, enables)
        case.op(OP_CENTER, 1)
        case.wait_slot(stop + 6)
        case.read(REG_INDEX, 0x0004)
        case.wait_slot(stop + 26)
    case.write(REG_CTRL, 3, strict=False)
    wait_slots(case, 8)
    finish(case)
    return case

def pages(release="1.0"):
    case = Case("pages", seed=707, watchdog_us=900, release=release)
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
    for tile in range(4):
        case.read(REG_TILE + 4 * tile, 0x0004)
    case.write(REG_RESET, 1)
    case.wait_ns(300.0)
    case.read(REG_PAGE, 0x0000)
    case.read(REG_SWAP, 0x7FFE)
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

    # a swap two samples ahead, written 90 ns after one tick can have
    # happened and over 100 ns before the next can; the write must take
    # effect between them to be accepted
    case.load(1, 1, [Tap(0, 1, 0, UNITY)])
    target = arm_sharp(case)
    case.read(REG_STATUS, 0x0000, SWAP_REFUSED)
    case.read(REG_SWAP, target)
    wait_slots(case, 6)
    case.read(REG_PAGE, 0x0001)
    finish(case)
    return case


def events(release="1.0"):
    case = Case("events", seed=808, watchdog_us=800, release=release)
    begin(case)
    case.load(0, 1, [Tap(0, link % 4, case.rng.randint(-1500, 1500),
                         case.rng.randint(-1500, 1500)) for link in range(20)])
    case.load(1, 1, [Tap(0, 1, UNITY, 0)])
    case.load(2, 1, [Tap(0, 2, UNITY, 0)])
    case.load(3, 1, [Tap(0, 3, 0, UNITY)])
    case.arm(0x0001)
    start_stream(case)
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

    # lane 1 disabled, then lane 0, then both, with the stream held over
    # each change; with both disabled the stream runs and nothing ticks
    for enables in (1, 2, 0, 3):
        here = case.slot_at(case.time)
        hold = 60 if enables == 0 else 30
        pause(case, here + 2, here + hold)
        case.wait_slot(here + 3)
        case.write(REG_CTRL, enables)
        if enables == 0:
            first = case.slot_at(case.time) + 2
            case.stream(first, first + 20)
            case.advance(case.time)
            index = case.chip.index
            case.wait_slot(first + 2)
            case.read(REG_INDEX, index)
            case.wait_slot(first + 20)
            case.read(REG_INDEX, index)
        case.wait_slot(here + hold + 6)
    case.read(REG_STATUS, 0x0000, 0x0003 | OVERRUN | TX_FULL)

    # a burst at 50 MHz brings words 17 core cycles apart. Ticks stay 27
    # cycles apart, so both lanes slip and no tile overruns. The offset 0
    # taps feed every link, so a word of a wrong sample would match no slot.
    # The model ticks every slot of the burst, so INDEX is not read after it.
    here = case.slot_at(case.time)
    case.op(OP_MATCH, MATCH_SEARCH, 0)
    case.loosen(here, here + 260, care=True)
    set_period(case, 0, period=20.0)
    set_period(case, 1, period=20.0)
    case.wait_ns(6000.0)
    set_period(case, 0, ppm=0.0)
    set_period(case, 1, ppm=0.0)
    case.wait_ns(2000.0)
    case.event(SLIP0 | SLIP1 | TX_EMPTY)
    case.read(REG_STATUS, SLIP0 | SLIP1 | TX_EMPTY, SLIP0 | SLIP1 | OVERRUN | TX_EMPTY)
    case.read(REG_TILE, 0x0002, 0x0003)
    case.read(REG_TILE + 4, 0x0002, 0x0003)

    # tx_ref held for 3 us fills the transmit FIFO; the stream that resumes
    # is no restart
    case.op(OP_CENTER, 0)
    case.op(OP_WATCH, 0)
    case.op(OP_TX_REF, 0)
    case.wait_ns(3000.0)
    case.op(OP_TX_REF, 1)
    wait_slots(case, 4)
    case.event(TX_FULL)
    case.read(REG_STATUS, TX_FULL, TX_FULL)
    case.op(OP_WATCH, 1)
    case.write(REG_RESET, 8, strict=False)
    wait_slots(case, 3)
    case.op(OP_CENTER, 1)
    case.write(REG_STATUS, 0xFF)
    wait_slots(case, 20)
    case.read(REG_STATUS, 0x0000, OVERRUN | TX_FULL)
    finish(case)
    return case


def pauses(name, seed, lanes, release="1.0", watchdog_us=500):
    """Each lane of lanes in turn pauses for 1, 2 and 3 samples. The lane
    that keeps sending slips, and no word pairs two samples. Lane 1 lags
    lane 0 by 40 ns."""
    case = Case(name, seed=seed, watchdog_us=watchdog_us, release=release)
    begin(case, skew_ns=40.0)
    for tile in range(4):
        case.load(tile, 1, [Tap(0, tile, UNITY, 0)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 12)

    for lane in lanes:
        slip = SLIP0 if lane == 1 else SLIP1
        for length in (1, 2, 3):
            here = case.slot_at(case.time) + 2
            case.op(OP_MATCH, MATCH_SEARCH, here + length + 3)
            pause(case, here, here + length, lanes=(lane,))
            # the word that shows the slip may go with the emptied FIFOs
            if lane == 1:
                case.loosen(here + 1, here + 2, care=True)
            else:
                case.loosen(here + length, here + length + 2, care=True)
            case.wait_slot(here + length + 12)
            case.event(slip)
            case.read(REG_STATUS, slip, SLIP0 | SLIP1 if lane == 1 else SLIP1)
            case.write(REG_STATUS, 0xFF)
            case.read(REG_STATUS, 0x0000, SLIP0 | SLIP1)
    finish(case)
    return case


def pause_lag(release="1.0"):
    return pauses("pause_lag", 909, (1,), release)


def pause_lead(release="1.0"):
    return pauses("pause_lead", 1010, (0,), release)


def pause_both(release="1.1"):
    """pause_lag and then pause_lead in one run. The clip run would be the
    bench's thirteenth, over the twelve that sign-off allows."""
    return pauses("pauses", 909, (1, 0), release, watchdog_us=800)


def test_mode(release="1.0", name="test_mode", seed=1111, soft=(0x1, 0x8, 0x9)):
    """test_mode high with scan_en low: resets follow rst_n alone and the
    soft resets are masked, while the data path runs as usual."""
    case = Case(name, seed=seed, watchdog_us=400, release=release)
    case.op(OP_TEST_MODE, 1)
    begin(case, skew_ns=20.0)
    for tile in range(4):
        case.load(tile, 1, [Tap(0, (tile + 1) % 4, UNITY, 0), Tap(0, tile, 0, UNITY)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 10)

    for bits in soft:
        case.raw_write(REG_RESET, bits)
        wait_slots(case, 4)
    case.read(REG_PAGE, 0x0001)
    case.read(REG_TILE, 0x0002 | 2 << 4)
    case.read(REG_STATUS, 0x0000, 0x001F)

    case.op(OP_CENTER, 0)
    here = case.slot_at(case.time)
    case.loosen(here - 9, here + 30, care=True)
    case.reset_pin(250.0)
    case.write(REG_CTRL, 3, strict=False)
    case.op(OP_CENTER, 1)
    case.read(REG_PAGE, 0x0000)
    case.read(REG_TILE, 0x0000)
    wait_slots(case, 12)
    finish(case)
    return case


def test_mode_rx(release="1.0"):
    return test_mode(release, "test_mode_rx", 1212, (0x2, 0x4, 0x6))


# -----------------------------------------------------------------------------
# Release 1.1: clip flags
# -----------------------------------------------------------------------------

# Output j is input j at unity gain plus input j + 1 at 1/16, so that one
# input word takes any output past full scale, or exactly to it, while the
# calm stream keeps every output within 1,063 of zero.
CALM = 1000
SWEEP_STEPS = 28

# The 32nd rise of a clearing write at step 0 of the sweep follows the last
# beat of the clipping sample on lane 0 by this time, which puts the clip
# near the middle of the 28 steps in simulation. The bench finds the exact
# step of the clip on its own.
MEET_NS = 65.0


# A soft reset lasts 32 core cycles from its write, and its domain leaves
# reset two cycles after that
SOFT_RESET_CYCLES = 34

# RESET.CORE loses the sample that the combiner would complete two core
# cycles after the cycle of its write. The edge that ends the write's cycle
# registers the request, the next edge starts the reset pulse, and the core
# reset clears the pair registers at once from that edge.
RESET_LEAD = 2

# The 32nd rise of the CTRL write that starts the lanes again after rst_n
# follows the last beat of a word on lane 0 by this time. Its 100 ns window
# then falls between that word's tick and the next one's.
ENABLE_NS = 92.0

# A gain of 2.0 takes an input of full scale past full scale at the output,
# and keeps the calm stream within range
GAIN = 32767


def clip_pages(case):
    for tile in range(4):
        case.load(tile, 1, [Tap(0, tile, UNITY, 0), Tap(0, (tile - 1) % 4, UNITY // 16, 0)])


def gain_pages(case):
    """Output j is input j at gain 2, from one tap in each tile, loaded into
    the page that is not running. ENTRY0 to ENTRY2 are the same for every
    tile and keep their values through soft resets, so only the entry words
    that differ from the registers are written."""
    page = case.chip.active ^ 1
    for tile in range(4):
        if case.chip.tiles[tile].pages[page]:
            raise RuntimeError(f"{case.name}: page {page} of tile {tile} is not empty")
        case.select(tile, page)
        entry = Tap(0, tile, GAIN, 0).encode()
        for word in range(4):
            value = (entry >> (16 * word)) & 0xFFFF
            if word == 3 or case.chip.regs[REG_ENTRY0 + word] != value:
                case.write(REG_ENTRY0 + word, value)


def with_samples(word, samples):
    """The input word with some values replaced, {(channel, part): value},
    where part 0 is I and 1 is Q."""
    channels = [list(unpack_sample((word >> (72 - 24 * channel)) & 0xFFFFFF)) for channel in range(4)]
    for (channel, part), value in samples.items():
        channels[channel][part] = value
    result = 0
    for i, q in channels:
        result = (result << 24) | pack_sample(i, q)
    return result


def past_full_scale(channel, part, sign):
    """Output channel 31 past full scale, the next input adding to it."""
    return {(channel, part): 2047 if sign > 0 else -2048, ((channel + 1) % 4, part): 500 * sign}


def at_full_scale(channel, part, sign, over):
    """Output channel exactly at full scale after rounding, or one past it."""
    if sign > 0:
        return {(channel, part): 2046, ((channel + 1) % 4, part): 24 if over else 23}
    return {(channel, part): -2048, ((channel + 1) % 4, part): -9 if over else -8}


# I+ on channel 0, Q- on 1, I- on 2 and Q+ on 3, all in one word
EVERY_CHANNEL = {(0, 0): 2047, (1, 0): 500, (1, 1): -2048, (2, 1): -500,
                 (2, 0): -2048, (3, 0): -500, (3, 1): 2047, (0, 1): 500}


def resume_stream(case, first):
    for slot in range(first, case.slots - 8):
        case.send[0][slot] = case.send[1][slot] = True


def clip(release="1.1"):
    case = Case("clip", seed=1313, watchdog_us=5000, release=release, slots=2 * SLOTS)
    case.check_clips = True
    intended = {}
    background = {}

    def place(slot, samples, channels, table=intended):
        if slot < case.next_slot:
            raise RuntimeError(f"clip: slot {slot} has already been sent")
        case.stimulus[slot] = with_samples(case.stimulus[slot], samples)
        table[slot] = table.get(slot, 0) | channels
        return slot

    def clip_every(samples, channels):
        """Every sample from the next few on clips, over the calm stream."""
        for slot in range(case.slot_at(case.time) + 3, case.slots - 8):
            place(slot, samples(slot), channels, background)

    def calm_again():
        for slot in range(case.slot_at(case.time) + 3, case.slots - 8):
            case.stimulus[slot] = calm[slot]
            intended.pop(slot, None)
            background.pop(slot, None)

    def clip_soon(samples, channels):
        slot = place(case.slot_at(case.time) + 3, samples, channels)
        case.wait_slot(slot + 1)
        return slot

    def aim(rises, offset_ns):
        """A slot still to come, and the lane 0 boundary and delay after
        which a transfer has the given rise offset_ns after the last beat of
        that slot's word, at step 0 of a sweep."""
        lead = case.spi_half * (2 * rises - 1)
        half = case.lane_period[0] / 2.0
        ahead = 1
        while True:
            slot = case.slot_at(case.time) + ahead
            start = case.slot_end(0, slot) + offset_ns - lead
            boundary = slot
            while case.slot_end(0, boundary) + half > start:
                boundary -= 1
            if case.slot_end(0, boundary) > case.time + 50.0:
                break
            ahead += 1
        return slot, boundary, start - case.slot_end(0, boundary) - half

    def go(boundary, delay, step):
        case.wait_slot(boundary - 1)
        case.align(0, delay, cycles=step)

    def meet(step, table):
        """A read (table 0) or a clearing write (table 1) of STATUS step core
        cycles into the sweep around a sample that clips every channel. The
        read is made on the 16th rise and the write on the 32nd, and both
        rises fall at the same time relative to the clip."""
        slot, boundary, delay = aim(16 if table == 0 else 32, MEET_NS)
        place(slot, EVERY_CHANNEL, 0xF)
        go(boundary, delay, step)
        if table == 0:
            case.sweep_read(REG_STATUS, CLIP_FLAGS, 0, step)
        else:
            case.write(REG_STATUS, CLIP_FLAGS, meets=True)
            case.wait_slot(slot + 4)
            case.sweep_read(REG_STATUS, CLIP_FLAGS, 1, step)
            case.write(REG_STATUS, CLIP_FLAGS)

    case.lock_lanes()
    begin(case, skew_ns=10.0)
    case.op(OP_TOLERANCE, 3000, 150)
    clip_pages(case)
    case.arm(0x0001)
    first = start_stream(case)
    for slot in range(first, case.slots - 8):
        case.stimulus[slot] = case.random_word(CALM)
    calm = list(case.stimulus)
    wait_slots(case, 6)
    case.read(REG_STATUS, 0x0000)

    # each channel past full scale alone, I and Q at both signs
    for channel in range(4):
        flag = CLIP0 << channel
        for part, sign in ((0, 1), (0, -1), (1, 1), (1, -1)):
            clip_soon(past_full_scale(channel, part, sign), 1 << channel)
            case.read(REG_STATUS, flag)
            if (part, sign) == (0, 1):
                # every other bit, bits 15:12 included, leaves the flag
                case.write(REG_STATUS, 0xFFFF & ~flag)
                case.read(REG_STATUS, flag)
            case.write(REG_STATUS, flag)
            case.read(REG_STATUS, 0x0000)

    # exactly full scale sets nothing, one past it sets the flag, on
    # consecutive samples
    here = case.slot_at(case.time) + 3
    number = 0
    for channel in range(4):
        for part in (0, 1):
            for sign in (1, -1):
                place(here + number, at_full_scale(channel, part, sign, False), 0)
                number += 1
    case.wait_slot(here + number + 1)
    case.read(REG_STATUS, 0x0000)
    for part, sign in ((0, 1), (1, -1), (0, -1), (1, 1)):
        here = case.slot_at(case.time) + 3
        for channel in range(4):
            place(here + channel, at_full_scale(channel, part, sign, True), 1 << channel)
        case.wait_slot(here + 5)
        case.read(REG_STATUS, CLIP_FLAGS)
        case.write(REG_STATUS, CLIP_FLAGS)
        case.read(REG_STATUS, 0x0000)

    # a flag cleared during a run of clips on consecutive samples is set
    # again by the next one
    here = case.slot_at(case.time) + 3
    for number in range(80):
        place(here + number, past_full_scale(1, number % 2, 1 - 2 * (number // 2 % 2)), 0x2)
    case.wait_slot(here + 6)
    case.read(REG_STATUS, CLIP0 << 1)
    case.write(REG_STATUS, CLIP0 << 1)
    case.read(REG_STATUS, CLIP0 << 1)
    case.wait_slot(here + 82)
    case.write(REG_STATUS, CLIP0 << 1)
    case.read(REG_STATUS, 0x0000)

    # a write of 1 to the clip flags leaves every other STATUS bit, and a
    # write of 1 to those leaves the clip flags
    here = case.slot_at(case.time)
    pause(case, here + 2, here + 12)
    case.wait_slot(here + 12)
    case.event(TX_EMPTY)
    case.load(0, 1, [Tap(0, 0, UNITY, 0)])
    case.write(REG_CLEAR, 1)
    case.advance(case.time)
    case.arm(case.chip.index - 100)
    clip_soon(EVERY_CHANNEL, 0xF)
    others = TX_EMPTY | APPEND_REFUSED | CLEAR_REFUSED | SWAP_REFUSED
    case.read(REG_STATUS, others | CLIP_FLAGS)
    case.write(REG_STATUS, CLIP_FLAGS)
    case.read(REG_STATUS, others)
    clip_soon(EVERY_CHANNEL, 0xF)
    case.write(REG_STATUS, 0x00FF)
    case.read(REG_STATUS, CLIP_FLAGS)
    case.write(REG_STATUS, CLIP_FLAGS)
    case.read(REG_STATUS, 0x0000)

    # a read or a clearing write on each core cycle around one clip
    for step in range(SWEEP_STEPS):
        meet(step, 0)
        meet(step, 1)
    case.sweep_check(SWEEP_STEPS, CLIP_FLAGS)
    case.read(REG_STATUS, 0x0000)

    # clips dropped by the full transmit FIFO, then discarded by the FIFO
    # held in reset while tx_ref is stopped
    case.op(OP_CENTER, 0)
    stop = case.slot_at(case.time)
    case.op(OP_TX_REF, 0)
    wait_slots(case, 12)
    clip_soon(past_full_scale(0, 0, 1), 0x1)
    case.event(TX_FULL)
    case.read(REG_STATUS, TX_FULL | CLIP0)
    case.write(REG_STATUS, CLIP0)
    case.read(REG_STATUS, 0x0000, CLIP_FLAGS)
    case.write(REG_RESET, 8, strict=False)
    wait_slots(case, 4)
    case.write(REG_STATUS, 0xFF)
    clip_soon(past_full_scale(2, 1, -1), 0x4)
    case.read(REG_STATUS, CLIP0 << 2)
    case.op(OP_TX_REF, 1)
    wait_slots(case, 12)
    case.loosen(stop - 10, case.slot_at(case.time), care=True)
    case.op(OP_CENTER, 1)
    case.write(REG_STATUS, CLIP_FLAGS)

    # the flags stay through every soft reset
    clip_soon(EVERY_CHANNEL, 0xF)
    case.read(REG_STATUS, CLIP_FLAGS)
    case.op(OP_CENTER, 0)
    start = case.write(REG_RESET, 8, strict=False)
    case.op(OP_TX_LOW, 130000, 90000)
    reset_slot = case.slot_at(start)
    case.loosen(reset_slot - 10, reset_slot + 4, care=True)
    wait_slots(case, 10)
    case.op(OP_CENTER, 1)
    case.read(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS)
    receive_reset(case, 6)
    wait_slots(case, 10)
    case.read(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS)

    hold = case.slot_at(case.time) + 1
    pause(case, hold, case.slots - 8)
    case.wait_slot(hold + 10)
    case.write(REG_RESET, 1)
    case.wait_ns(400.0)
    case.read(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS)
    clip_pages(case)
    case.arm(0x0001)
    resume = case.slot_at(case.time) + 3
    resume_stream(case, resume)
    case.wait_slot(resume + 10)
    case.read(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS)

    # rst_n clears them, and they work again after it
    hold = case.slot_at(case.time) + 1
    pause(case, hold, case.slots - 8)
    case.wait_slot(hold + 10)
    case.reset_pin(250.0)
    case.read(REG_STATUS, 0x0000)
    case.write(REG_CTRL, 3)
    clip_pages(case)
    case.arm(0x0001)
    resume = case.slot_at(case.time) + 3
    resume_stream(case, resume)
    case.wait_slot(resume + 10)
    clip_soon(past_full_scale(3, 1, 1), 0x8)
    case.read(REG_STATUS, CLIP0 << 3)
    clip_resets(case, place, clip_every, calm_again, aim, go)
    finish(case)

    # A sample must clip exactly the channels placed on it, and a background
    # clip is not required, because pages are empty after a reset
    wrong = []
    for slot in sorted(case.ticked):
        clipped = case.clipped.get(slot, 0)
        if clipped & ~(intended.get(slot, 0) | background.get(slot, 0)) or intended.get(slot, 0) & ~clipped:
            wrong.append((slot, clipped, intended.get(slot, 0)))
    if wrong:
        raise CaseError(f"clip: the model clips other samples than the run intends: {wrong[:4]}")
    return case


def clip_resets(case, place, clip_every, calm_again, aim, go):
    """Each reset in the traffic of the clip run, with clips placed against
    its start or its end."""

    # RESET.CORE while every sample clips channel 0, swept over the core
    # cycles around a sample that clips channel 2. The sample before it
    # clips channel 1 and those after it channel 3. A read on the same
    # cycle at each step tells the bench where the clip falls. After each
    # reset the lanes pause for four samples, so that INDEX is known when
    # the pages are loaded again.
    def around(slot):
        place(slot - 1, {(1, 0): 2047}, 0x2)
        place(slot, {(2, 1): -2048}, 0x4)
        place(slot + 1, {(3, 0): 2047}, 0x8)
        place(slot + 2, {(3, 1): -2048}, 0x8)

    clip_every(lambda slot: {(0, slot % 2): 2047 if slot // 2 % 2 else -2048}, 0x1)
    gain_pages(case)
    arm_ahead(case)
    wait_slots(case, 8)
    case.write(REG_STATUS, CLIP_FLAGS & ~CLIP0)
    for step in range(SWEEP_STEPS):
        slot, boundary, delay = aim(16, MEET_NS)
        around(slot)
        go(boundary, delay, step)
        case.sweep_read(REG_STATUS, CLIP_FLAGS, 0, step)
        case.wait_slot(slot + 5)
        case.write(REG_STATUS, CLIP_FLAGS & ~CLIP0)

        slot, boundary, delay = aim(32, MEET_NS)
        around(slot)
        go(boundary, delay, step)
        last_rise, _ = case.transfer_end(32)
        reset_slot = case.slot_at(case.time + last_rise)
        pause(case, reset_slot + 1, reset_slot + 5)
        case.op(OP_CENTER, 0)
        core_reset(case, 1)
        case.wait_slot(reset_slot + 5)
        case.sweep_read(REG_STATUS, CLIP_FLAGS, 1, step)
        case.op(OP_CENTER, 1)
        case.write(REG_STATUS, CLIP_FLAGS)
        gain_pages(case)
        arm_ahead(case)
        wait_slots(case, 8)
    case.sweep_check(SWEEP_STEPS, CLIP_FLAGS, SWEEP_RESET | RESET_LEAD << 8)

    # rst_n while every sample clips every channel, at four points of a
    # sample. The flags read clear after it and while empty pages run, and
    # are set again once the pages are loaded.
    clip_every(lambda slot: {(0, 0): 2047, (1, 1): -2048, (2, 0): -2048, (3, 1): 2047}, 0xF)
    for step in range(0, SWEEP_STEPS, 7):
        case.align(0, step * CORE_NS)
        case.op(OP_CENTER, 0)
        here = case.slot_at(case.time)
        case.loosen(here - 9, here + 30, care=True)
        case.reset_pin(250.0)
        case.read(REG_STATUS, 0x0000, CLIP_FLAGS)
        _, boundary, delay = aim(32, ENABLE_NS)
        go(boundary, delay, 0)
        case.write(REG_CTRL, 3)
        case.op(OP_CENTER, 1)
        wait_slots(case, 4)
        case.read(REG_STATUS, 0x0000, CLIP_FLAGS)
        gain_pages(case)
        arm_ahead(case)
        wait_slots(case, 8)
        case.read(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS)
    calm_again()
    wait_slots(case, 8)
    case.write(REG_STATUS, CLIP_FLAGS)

    # RESET.TX ends on each core cycle around four clips on consecutive
    # samples, one channel each, so that at one step a clip comes in the
    # first core cycle after the reset
    for step in range(SWEEP_STEPS):
        slot, boundary, delay = aim(32, MEET_NS - SOFT_RESET_CYCLES * CORE_NS)
        for channel in range(4):
            place(slot - 1 + channel, past_full_scale(channel, channel % 2, 1 - 2 * (step % 2)),
                  1 << channel)
        go(boundary, delay, step)
        case.op(OP_CENTER, 0)
        start = case.write(REG_RESET, 8, strict=False)
        case.op(OP_TX_LOW, 130000, 90000)
        reset_slot = case.slot_at(start)
        case.loosen(reset_slot - 10, reset_slot + 4, care=True)
        wait_slots(case, 10)
        case.op(OP_CENTER, 1)
        case.read(REG_STATUS, CLIP_FLAGS, CLIP_FLAGS)
        case.write(REG_STATUS, CLIP_FLAGS)

    # RESET.RX0 on each core cycle of a lane 0 word and RESET.RX1 on every
    # fourth of a lane 1 word. Channel 0 clips on the samples before the
    # reset and channel 1 on those after it, the first samples of the
    # restarted pairing among them.
    def receive_step(bits, samples_after):
        last_rise, _ = case.transfer_end(32)
        reset_slot = case.slot_at(case.time + last_rise)
        for slot in range(reset_slot - 6, reset_slot + 1):
            place(slot, past_full_scale(0, slot % 2, 1), 0x1)
        expected = CLIP0
        for slot, (samples, channels) in samples_after(reset_slot).items():
            place(slot, samples, channels)
            expected |= channels * CLIP0
        receive_reset(case, bits)
        wait_slots(case, 10)
        case.read(REG_STATUS, expected, CLIP_FLAGS)
        case.write(REG_STATUS, CLIP_FLAGS)

    def following(reset_slot):
        return {slot: (past_full_scale(1, slot % 2, -1), 0x2)
                for slot in range(reset_slot + 1, reset_slot + 7)}

    for lane, bits, steps in ((0, 2, range(SWEEP_STEPS)), (1, 4, range(0, SWEEP_STEPS, 4))):
        for step in steps:
            case.align(lane, step * CORE_NS)
            receive_step(bits, following)

    # Both lanes silent for four samples after the reset, so that the first
    # sample of the restarted pairing is known. It alone clips channel 2.
    def first_after(reset_slot):
        pause(case, reset_slot + 1, reset_slot + 5)
        return {reset_slot + 5: (past_full_scale(2, 0, 1), 0x4)}

    for bits, step in ((2, 5), (4, 14), (6, 23)):
        case.align(0, step * CORE_NS)
        receive_step(bits, first_after)


# -----------------------------------------------------------------------------
# Extra bench: lane changes in a running stream
# -----------------------------------------------------------------------------

# The 32nd rise of each CTRL write follows the last beat of a word on the
# given lane by this time. The writes to lane 1 alone act after the tick of
# lane 0's word and before lane 1's next word, whose tick would follow
# within 17 core cycles. The write back to both lanes acts after lane 1's
# tick. The write back to lane 0 alone must act after lane 0's word of the
# sample that lane 1 has just ticked, or that sample would be handed over
# twice, and before the model takes lane 1's next word as ticked. In
# simulation it acts 35 ns after its rise and lane 0's word arrives 38 ns
# after its last beat, which leaves 17 ns on the first side and 5 ns on the
# second.
SWITCHES = ((0x2, 0, 60.0), (0x1, 1, 98.0), (0x2, 0, 60.0), (0x3, 1, 60.0))
SWITCH_ROUNDS = 24
SWITCH_STATUS = SLIP0 | SLIP1 | OVERRUN | TX_EMPTY | TX_FULL


def aim_write(case, lane, offset_ns):
    """Waits so that the 32nd rise of the next write follows the last beat
    of a word on the lane by offset_ns."""
    last_rise, _ = case.transfer_end(32)
    case.align(lane, (offset_ns - last_rise - case.lane_period[lane] / 2.0) % SLOT_NS)


def rx_switch(release="1.1"):
    """Lane 1 leads lane 0 by 80 ns at the pins while CTRL moves the stream
    from both lanes to lane 1 alone and from lane 0 alone to lane 1 alone,
    and back. Every sample ticks once, so every slot must leave once and in
    order, with no STATUS bit set."""
    case = Case("rx_switch", seed=1414, watchdog_us=2000, release=release)

    # Both lanes share one period, so that their skew stays as set
    for lane in range(2):
        set_period(case, lane, period=33.333)
    begin(case)

    # Lane 0 runs at a 40 ns period for exactly 24 of its edges, which puts
    # it 80 ns behind lane 1 before any word is sent
    case.align(0, 1.0)
    set_period(case, 0, period=40.0)
    case.wait_ns(480.0)
    set_period(case, 0, period=33.333)

    # Tile 0 is busy in both lanes, the others hold their marker at W + 8
    case.load(0, 1, random_taps(case, 26, parity=0, gain=1500)
              + random_taps(case, 26, parity=1, gain=1500))
    for tile in (1, 2, 3):
        case.load(tile, 1, random_taps(case, 8 - 2 * (tile - 1), gain=3000))
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 10)
    case.read(REG_PAGE, 0x0001)

    # Slots that lane 1 alone delivered are timed by the bench from its last
    # beat, 80 ns ahead of lane 0's, so words are placed by their data
    case.op(OP_MATCH, MATCH_SEARCH, 0)
    for number in range(SWITCH_ROUNDS):
        for enables, lane, offset_ns in SWITCHES:
            aim_write(case, lane, offset_ns)
            case.write(REG_CTRL, enables, strict=False)
            wait_slots(case, 4)
        case.read(REG_STATUS, 0x0000, SWITCH_STATUS)
        case.read(REG_INDEX)
    finish(case)
    return case


def core_reset_tx(release="1.1"):
    case = Case("core_reset_tx", seed=1515, watchdog_us=1100, release=release)
    begin(case, skew_ns=25.0)
    pages = [[Tap(0, tile, UNITY // 2, 0), Tap(1, (tile + 1) % 4, 0, UNITY // 4)]
             for tile in range(4)]

    def load_pages():
        for tile in range(4):
            case.load(tile, 1, pages[tile])
        case.arm(0x0001)

    load_pages()
    start_stream(case)
    wait_slots(case, 12)

    # RESET.CORE at four places in a transmit word of a running stream. The
    # centre check stays on, so the word in flight must finish and the lanes
    # keep their clock, and the stream that the reset stops must not set
    # TX_EMPTY. Words after the restart come from the same pages loaded again.
    for step in (2, 9, 16, 23):
        case.write(REG_STATUS, 0xFF)
        case.read(REG_STATUS, 0x0000, TX_EMPTY | TX_FULL)
        case.align_tx(step * CORE_NS)
        reset_slot = core_reset(case, 1)
        pause(case, reset_slot + 1, case.slots - 8)
        case.wait_slot(reset_slot + 12)
        case.read(REG_STATUS, 0x0000, TX_EMPTY | TX_FULL)
        case.read(REG_INDEX, 0xFFFF)
        load_pages()
        resume = case.slot_at(case.time) + 3
        case.stream(resume, case.slots - 8)
        case.wait_slot(resume + 30)
        case.read(REG_STATUS, 0x0000, TX_EMPTY | TX_FULL)
    finish(case)
    return case


# -----------------------------------------------------------------------------
# Extra bench: receive clocks above the tick rate
# -----------------------------------------------------------------------------

# Word spacings in core cycles. Ticks keep 27 cycles apart, so at 26.4 each
# word delays the held tick by 0.6 cycles on average, and within 45 words the
# next word meets its predecessor still in the FIFO. 27.2 stays in rate.
FAST_CYCLES = 26.4
IN_RATE_CYCLES = 27.2
FAST_WORDS = 200
FAST_STATUS = SLIP0 | SLIP1 | OVERRUN | TX_EMPTY | TX_FULL

# Lanes enabled in each fast phase, and the slip bits that they must set.
# With both lanes, lane 1 leads, so its word is the one that finds its
# predecessor waiting and SLIP0 stays clear.
FAST_PHASES = ((0x3, SLIP1), (0x2, SLIP1), (0x1, SLIP0))


def word_period(cycles):
    return cycles * CORE_NS / 6.0


def fast_pause(case, period, enables, length=50):
    """Both lanes pause long enough to empty the transmit FIFO, and STATUS
    is cleared once it has. The lanes resume at the new period and enables."""
    here = case.slot_at(case.time) + 2
    pause(case, here, here + length)
    for lane in range(2):
        set_period(case, lane, period=period)
    case.wait_slot(here + 10)
    case.write(REG_STATUS, 0xFF)
    if enables != case.chip.regs[REG_CTRL]:
        case.write(REG_CTRL, enables)
    if case.slot_at(case.time) > here + length - 2:
        raise RuntimeError(f"{case.name}: pause at slot {here} too short for its writes")
    case.wait_slot(here + length)
    return here + length


def rx_fast(release="1.1"):
    """Both receive clocks run a few percent fast, first with both lanes and
    lane 1 leading by 20 ns, then lane 1 alone and lane 0 alone. The held
    ticks walk through every phase of the next word, which then arrives in
    the tick cycle or while its predecessor waits, and slips. A short phase
    just inside the rate comes first and must not slip."""
    case = Case("rx_fast", seed=1616, watchdog_us=1000, release=release)
    begin(case)

    # Lane 0 runs at a 40 ns period for six of its edges, 20 ns behind lane 1
    case.align(0, 1.0)
    set_period(case, 0, period=40.0)
    case.wait_ns(120.0)
    set_period(case, 0, period=RX_PERIOD_NS)

    # Offset 0 taps from every tile to every link, so that a word of a wrong
    # sample on either lane changes all four outputs and matches no slot
    for tile in range(4):
        case.load(tile, 1, [Tap(0, link, case.rng.randint(-2000, 2000), case.rng.randint(-2000, 2000))
                            for link in range(4)])
    case.arm(0x0001)
    start_stream(case)
    wait_slots(case, 10)
    case.read(REG_PAGE, 0x0001)

    # Output words fall behind their slots as the transmit FIFO fills, so
    # they are placed by data from here on
    case.op(OP_MATCH, MATCH_SEARCH, 0)

    # Just inside the rate every word ticks. Most words here come 27 cycles
    # apart, which would slip within 35 words if ticks kept 28 apart.
    for lane in range(2):
        set_period(case, lane, period=word_period(IN_RATE_CYCLES))
    wait_slots(case, 40)
    case.read(REG_INDEX)
    case.read(REG_STATUS, 0x0000, FAST_STATUS)

    # Each phase starts after a pause that empties the transmit FIFO, so
    # TX_EMPTY is cleared there and must stay clear while the phase runs.
    # The model cannot tell which words slip, so every slot of a phase may
    # be missing, but none may come twice, out of order or wrong.
    for enables, slip in FAST_PHASES:
        resume = fast_pause(case, word_period(FAST_CYCLES), enables)
        case.wait_slot(resume + FAST_WORDS)
        case.event(slip)
        case.read(REG_STATUS, slip, FAST_STATUS)
        case.loosen(resume, case.slot_at(case.time) + 2, care=True)

    # Both lanes at the nominal rate again, timed from the restart
    resume = fast_pause(case, RX_PERIOD_NS, 0x3)
    case.op(OP_MATCH, MATCH_SEARCH, resume + 4)
    case.wait_slot(resume + 30)
    case.read(REG_STATUS, 0x0000, FAST_STATUS)
    finish(case)
    return case


RUNS = [workload, review, spi, lanes, resets_soft, resets_pin, pages, events, pause_lag, pause_lead,
        test_mode, test_mode_rx]

# Runs added and dropped by each release. Release 1.1 merged the two
# pause runs into one to make room for the clip run.
ADDED = {"1.0": [], "1.1": [pause_both, clip]}
DROPPED = {"1.0": [], "1.1": [pause_lag, pause_lead]}


def runs(release):
    numbers = RELEASES[:RELEASES.index(release) + 1]
    added = [run for number in numbers for run in ADDED[number]]
    dropped = [run for number in numbers for run in DROPPED[number]]
    return [run for run in RUNS + added if run not in dropped]


# Runs of the extra bench in the sign-off configuration, beyond the twelve
EXTRA = {"1.0": [], "1.1": [rx_switch, core_reset_tx, rx_fast]}


def generate(release, directory):
    os.makedirs(directory, exist_ok=True)
    cases = []
    for run in runs(release) + EXTRA[release]:
        case = run(release)
        case.write_files(directory, GENERATOR)
        cases.append(case)
    return cases


def main():
    parser = argparse.ArgumentParser(description="Writes the testbench case files.")
    parser.add_argument("--release", choices=RELEASES, default="1.1")
    parser.add_argument("--out", default=CASES, help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    for case in generate(arguments.release, arguments.out):
        print(f"{case.name}: {len(case.ops)} operations, {case.time / 1000.0:.0f} us, "
              f"last slot {case.last_slot}")


if __name__ == "__main__":
    main()
