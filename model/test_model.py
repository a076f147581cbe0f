# =============================================================================
# test_model.py : arithmetic and page checks of the reference model
# =============================================================================

import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fce_case import Case, CaseError
from fce_model import (Chip, Tap, Tile, combine, gain, pack_sample, saturate,
                       tile_partial, wrap, unpack_sample, APPEND_REFUSED,
                       CLEAR_REFUSED, CLIP0, SWAP_REFUSED, REG_CLEAR, REG_CTRL,
                       REG_ENTRY0, REG_ENTRY3, REG_ENTRY_SEL, REG_PAGE, REG_RESET,
                       REG_STATUS, REG_SWAP, REG_TILE)
import gen_cases

UNITY = 16384
COMMITTED = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def load(chip, tile, page, entry):
    chip.write(REG_ENTRY_SEL, tile | page << 2)
    for word in range(4):
        chip.write(REG_ENTRY0 + word, (entry >> (16 * word)) & 0xFFFF)


def check_unity_pass_through():
    for i, q in [(0, 0), (1, -1), (2047, -2048), (-2048, 2047), (-1, 5)]:
        tile = Tile()
        tile.pages[0] = [Tap(0, 2, UNITY, 0).encode()]
        partial = tile.process(pack_sample(i, q))
        outputs = [combine([partial[link][part], 0, 0, 0]) for link in range(4) for part in range(2)]
        assert outputs[4:6] == [i, q], (i, q, outputs)
        assert outputs[:4] == [0, 0, 0, 0] and outputs[6:] == [0, 0]


def check_saturation_corners():
    assert saturate(12, 2048) == 2047 and saturate(12, -2049) == -2048
    assert gain(32767, 511, 65535) == 32767
    assert gain(-32768, -512, 65535) == -32768
    assert gain(0, 1, 1023) == 0 and gain(0, 1, 1024) == 1
    assert gain(0, -1, 1) == -1
    assert tile_partial(2 ** 32 - 1, 2 ** 32 - 1) == 2 ** 23 - 1
    assert tile_partial(-2 ** 32, -2 ** 32) == -2 ** 23
    assert tile_partial(-513, 0) == -1 and tile_partial(-512, 0) == 0
    assert combine([2 ** 23 - 1] * 4) == 2047
    assert combine([-2 ** 23] * 4) == -2048
    assert combine([-8, 0, 0, 0]) == 0 and combine([-9, 0, 0, 0]) == -1
    assert combine([7, 0, 0, 0]) == 0 and combine([8, 0, 0, 0]) == 1


def check_accumulator_wrap():
    tile = Tile()
    tile.pages[0] = [Tap(0, 0, -32768, 32767).encode()] * 26
    sums, _ = tile.lane_sums(pack_sample(-2048, 2047))
    assert sums[0][0][0] == 26 * (2 ** 26 - 2047 * 32767), sums[0][0]
    assert wrap(33, 2 ** 32) == -2 ** 32 and wrap(33, -2 ** 32 - 1) == 2 ** 32 - 1
    assert wrap(33, 5 * 2 ** 31 + 3) == 2 ** 31 + 3


def check_complex_product():
    tile = Tile()
    tile.pages[0] = [Tap(0, 1, 0, UNITY).encode()]
    partial = tile.process(pack_sample(100, -30))
    assert partial[1] == (30 * 16, 100 * 16), partial


def check_history_zero_rule():
    tile = Tile()
    tile.pages[0] = [Tap(3, 0, UNITY, 0).encode()]
    seen = [tile.process(pack_sample(n + 1, 0))[0][0] for n in range(6)]
    assert seen == [0, 0, 0, 16, 32, 48], seen


def check_invalid_tap_and_empty_link():
    tile = Tile()
    tile.pages[0] = [Tap(0, 3, UNITY, UNITY, valid=0).encode()]
    partial = tile.process(pack_sample(500, 500))
    assert partial == [(0, 0)] * 4


def check_gain_interpolation():
    tile = Tile()
    tile.pages[0] = [Tap(0, 0, 0, 0, slope_i=256, slope_q=-256).encode()]
    values = [tile.process(pack_sample(1024, 0))[0] for _ in range(9)]
    assert values[0] == (0, 0) and values[1] == (0, -1), values
    assert values[4] == (1, -1) and values[8] == (2, -2), values


def check_page_refusals():
    chip = Chip()
    chip.write(REG_CTRL, 3)
    load(chip, 0, 0, Tap(0, 0, UNITY, 0).encode())
    assert chip.read(REG_STATUS) & APPEND_REFUSED
    chip.write(REG_STATUS, 0xFF)
    for n in range(26):
        load(chip, 0, 1, Tap(2 * n, 0, 1, 0).encode())
    load(chip, 0, 1, Tap(100, 0, 1, 0).encode())
    assert chip.read(REG_STATUS) == APPEND_REFUSED
    load(chip, 0, 1, Tap(101, 0, 1, 0).encode())
    assert chip.read(REG_TILE) == (26 << 4) | (1 << 10)
    chip.write(REG_ENTRY_SEL, 0)
    chip.write(REG_CLEAR, 1)
    assert chip.read(REG_STATUS) & CLEAR_REFUSED
    chip.write(REG_STATUS, 0xFF)
    chip.write(REG_SWAP, 0)
    chip.write(REG_SWAP, 0x8000)
    assert chip.read(REG_STATUS) == SWAP_REFUSED and chip.read(REG_SWAP) == 0
    chip.write(REG_SWAP, 1)
    assert chip.read(REG_PAGE) == 2 and chip.read(REG_SWAP) == 1
    chip.write(REG_STATUS, 0xFF)
    chip.write(REG_SWAP, 7)
    load(chip, 1, 0, Tap(0, 0, UNITY, 0).encode())
    chip.write(REG_CLEAR, 1)
    assert chip.read(REG_STATUS) == SWAP_REFUSED | APPEND_REFUSED | CLEAR_REFUSED
    chip.tick([0, 0, 0, 0])
    assert chip.read(REG_PAGE) == 2
    chip.tick([0, 0, 0, 0])
    assert chip.read(REG_PAGE) == 1 and chip.tiles[0].k == 1


def check_swap_distance_wraps():
    chip = Chip()
    chip.index = 65534
    chip.write(REG_SWAP, 0)
    assert chip.armed and chip.target == 0
    chip = Chip()
    chip.index = 10
    chip.write(REG_SWAP, 10 + 32768)
    assert not chip.armed


def check_lane_disable():
    chip = Chip()
    for tile in range(4):
        chip.tiles[tile].pages[0] = [Tap(0, tile, UNITY, 0).encode()]
    chip.write(REG_CTRL, 1)
    outputs = chip.tick([pack_sample(n, -n) for n in (1, 2, 3, 4)])
    assert [unpack_sample(word) for word in outputs] == [(1, -1), (2, -2), (0, 0), (0, 0)]


# -----------------------------------------------------------------------------
# Release 1.1 clip flags
# -----------------------------------------------------------------------------

def clip_chip(release):
    """Output j is input j plus input j + 1 at 1/16."""
    chip = Chip(release)
    for tile in range(4):
        chip.tiles[tile].pages[0] = [Tap(0, tile, UNITY, 0).encode(),
                                     Tap(0, (tile - 1) % 4, UNITY // 16, 0).encode()]
    chip.write(REG_CTRL, 3)
    return chip


def samples(values):
    return [pack_sample(i, q) for i, q in values]


def check_clip_flags():
    chip = clip_chip("1.1")
    outputs = chip.tick(samples([(2046, 0), (23, -2048), (-8, 0), (0, 0)]))
    assert unpack_sample(outputs[0])[0] == 2047 and unpack_sample(outputs[1])[1] == -2048, outputs
    assert chip.read(REG_STATUS) == 0 and chip.clipped == 0

    outputs = chip.tick(samples([(2046, 0), (24, -2048), (-9, -9), (0, 0)]))
    assert unpack_sample(outputs[0])[0] == 2047 and unpack_sample(outputs[1])[1] == -2048, outputs
    assert chip.clipped == 0b0011 and chip.read(REG_STATUS) == CLIP0 * 0b0011

    chip.tick(samples([(0, 0), (0, 0), (-2048, 0), (-100, 500)]))
    assert chip.clipped == 0b0100 and chip.read(REG_STATUS) == CLIP0 * 0b0111
    chip.write(REG_STATUS, 0xF0FF & ~(CLIP0 * 0b0001))
    assert chip.read(REG_STATUS) == CLIP0 * 0b0111
    chip.write(REG_STATUS, CLIP0)
    assert chip.read(REG_STATUS) == CLIP0 * 0b0110
    chip.write(REG_RESET, 0xF)
    assert chip.read(REG_STATUS) == CLIP0 * 0b0110
    chip.reset_pin()
    assert chip.read(REG_STATUS) == 0


def check_clip_release_switch():
    old, new = clip_chip("1.0"), clip_chip("1.1")
    new.flag_clips = False
    for values in ([(2047, 2047)] * 4, [(-2048, -2048)] * 4, [(1, -1)] * 4):
        assert old.tick(samples(values)) == new.tick(samples(values))
    assert old.clipped == 0 and old.read(REG_STATUS) == 0
    assert new.read(REG_STATUS) == 0
    try:
        Chip("1.2")
    except ValueError:
        pass
    else:
        raise AssertionError("an unknown release was accepted")


def check_case_clip_timing():
    """A read just after a clipping sample cannot be judged, one two samples
    later sees the flag."""
    case = Case("timing", seed=1, watchdog_us=100, release="1.1")
    case.check_clips = True
    case.reset_pin()
    case.start_lanes()
    case.write(REG_CTRL, 3)
    first = case.slot_at(case.time) + 2
    case.stream(first, first + 400, value=0)
    clip_slot = first + 30
    case.stimulus[clip_slot] = (pack_sample(2047, 0) << 72) | pack_sample(2047, 0) << 48
    for tile in range(4):
        case.chip.tiles[tile].pages[0] = clip_chip("1.1").tiles[tile].pages[0]
    case.wait_slot(clip_slot - 7)
    try:
        case.read(REG_STATUS, CLIP0)
    except CaseError as error:
        assert "may or may not" in str(error), error
    else:
        raise AssertionError("a read in the clip's window was judged")
    case.wait_slot(clip_slot + 2)
    case.read(REG_STATUS, CLIP0)
    assert case.clipped == {clip_slot: 0b0001}, case.clipped


# -----------------------------------------------------------------------------
# Release 1.0 cases
# -----------------------------------------------------------------------------

def check_committed_cases():
    """The generator writes the committed cases of the bench and of the
    extra bench byte for byte."""
    with tempfile.TemporaryDirectory() as folder:
        names = [case.name for case in gen_cases.generate("1.1", folder)]
        files = [f"{name}.{kind}.hex" for name in names for kind in ("prog", "stim", "exp")]
        _, differ, missing = filecmp.cmpfiles(folder, COMMITTED, files, shallow=False)
    assert len(names) == 12 + len(gen_cases.EXTRA["1.1"]) and not differ and not missing, (differ, missing)


CHECKS = [check_unity_pass_through, check_saturation_corners, check_accumulator_wrap,
          check_complex_product, check_history_zero_rule, check_invalid_tap_and_empty_link,
          check_gain_interpolation, check_page_refusals, check_swap_distance_wraps,
          check_lane_disable, check_clip_flags, check_clip_release_switch,
          check_case_clip_timing, check_committed_cases]


def main():
    passed = failed = 0
    for check in CHECKS:
        try:
            check()
            passed += 1
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def test_all():
    for check in CHECKS:
        check()


if __name__ == "__main__":
    sys.exit(main())
