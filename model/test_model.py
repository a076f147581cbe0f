# =============================================================================
# test_model.py : arithmetic and page checks of the reference model
# =============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fce_model import (Chip, Tap, Tile, combine, gain, pack_sample, saturate,
                       tile_partial, wrap, unpack_sample, APPEND_REFUSED,
                       CLEAR_REFUSED, SWAP_REFUSED, REG_CLEAR, REG_CTRL,
                       REG_ENTRY0, REG_ENTRY3, REG_ENTRY_SEL, REG_PAGE,
                       REG_STATUS, REG_SWAP, REG_TILE)

UNITY = 16384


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


CHECKS = [check_unity_pass_through, check_saturation_corners, check_accumulator_wrap,
          check_complex_product, check_history_zero_rule, check_invalid_tap_and_empty_link,
          check_gain_interpolation, check_page_refusals, check_swap_distance_wraps,
          check_lane_disable]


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
