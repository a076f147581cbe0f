#!/usr/bin/env python3
# =============================================================================
# picture.py : small PNG of the placed chip
# =============================================================================

import struct
import sys
import zlib
from pathlib import Path

SIZE = 800

COLOURS = {
    "die":      (235, 235, 235),
    "core":     (255, 255, 255),
    "keepout":  (250, 225, 225),
    "fence":    (225, 240, 225),
    "tile":     (120, 140, 170),
    "supply":   (200, 60, 60),
    "signal":   (90, 90, 90),
}
GROUPS = {
    "u_rx0":      (30, 150, 60),
    "u_rx1":      (30, 150, 60),
    "u_aligner":  (230, 150, 20),
    "u_spi":      (160, 60, 200),
    "u_regfile":  (40, 120, 230),
    "u_loader":   (0, 170, 170),
    "u_combiner": (220, 40, 120),
    "u_tx_fifo":  (150, 100, 40),
    "u_tx":       (200, 200, 0),
    "u_reset":    (0, 0, 0),
}
OTHER_CELL = (150, 150, 150)


def png(path, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    header = struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    shapes = [line.split() for line in Path(sys.argv[1]).read_text().splitlines() if line.strip()]
    die = next(shape for shape in shapes if shape[0] == "die")
    scale = SIZE / max(float(die[4]), float(die[5]))
    pixels = [[COLOURS["die"]] * SIZE for _ in range(SIZE)]

    def fill(x1, y1, x2, y2, colour):
        column1, column2 = int(x1 * scale), max(int(x1 * scale) + 1, int(x2 * scale))
        row1, row2 = int(y1 * scale), max(int(y1 * scale) + 1, int(y2 * scale))
        for row in range(max(row1, 0), min(row2, SIZE)):
            line = pixels[SIZE - 1 - row]
            for column in range(max(column1, 0), min(column2, SIZE)):
                line[column] = colour

    # Background first, cells last
    order = {"core": 0, "keepout": 1, "fence": 2, "tile": 3, "pad": 4, "cell": 5}
    for kind, group, *box in sorted((shape for shape in shapes if shape[0] in order),
                                    key=lambda shape: order[shape[0]]):
        x1, y1, x2, y2 = map(float, box)
        if kind == "cell":
            colour = GROUPS.get(group, OTHER_CELL)
        elif kind == "pad":
            colour = COLOURS[group]
        else:
            colour = COLOURS[kind]
        fill(x1, y1, x2, y2, colour)
    png(sys.argv[2], pixels)


if __name__ == "__main__":
    main()
