#!/usr/bin/env python3
# =============================================================================
# picture.py : small PNG of the clip ECO's new cells on the chip
# =============================================================================

import subprocess
import sys

SIZE = 800
COLOURS = {"tile": "#7890aa", "u_combiner": "#dc2878", "u_regfile": "#2878e6",
           "gate": "#000000", "flop": "#ff8c00"}


def main(cells, output):
    boxes = [line.split() for line in open(cells)]
    die = next(map(int, box[1:]) for box in boxes if box[0] == "die")
    x0, y0, x1, y1 = die
    scale = SIZE / max(x1 - x0, y1 - y0)

    def frame(box):
        a, b, c, d = (int(value) for value in box[1:])
        left = (a - x0) * scale
        right = (c - x0) * scale
        top = SIZE - (d - y0) * scale
        bottom = SIZE - (b - y0) * scale
        if box[0] in ("gate", "flop"):
            middle_x = (left + right) / 2
            middle_y = (top + bottom) / 2
            radius = 3 if box[0] == "flop" else 1
            return f"{middle_x - radius:.1f},{middle_y - radius:.1f} {middle_x + radius:.1f},{middle_y + radius:.1f}"
        return f"{left:.1f},{top:.1f} {right:.1f},{bottom:.1f}"

    command = ["convert", "-size", f"{SIZE}x{SIZE}", "xc:#ebebeb"]
    for kind in ("tile", "u_combiner", "u_regfile", "gate", "flop"):
        command += ["-fill", COLOURS[kind], "-stroke", "none"]
        for box in boxes:
            if box[0] == kind:
                command += ["-draw", f"rectangle {frame(box)}"]
    command += ["-colors", "16", output]
    subprocess.run(command, check=True)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
