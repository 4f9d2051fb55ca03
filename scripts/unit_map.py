#!/usr/bin/env python3
"""Draw where each unit's cells stand in a placed DEF.

usage: unit_map.py LAYOUT.def OUT.png

Each pixel is half a micron square and takes the colour of the unit with
most cells in it: the branches, the solver's parts, ingress and segment
finder, capture and the rest. Macros are white, empty sites black. Prints
each unit's cell count and centroid. Fails on a DEF without components.
"""
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy

SCALE = 2.0
COLOURS = {
    "u_car": (230, 60, 60), "u_pk1": (240, 150, 40), "u_pk2": (230, 220, 50),
    "u_solver.u_copy": (60, 200, 90), "u_solver.u_regress": (40, 140, 60),
    "u_solver.u_cmac0": (60, 120, 230), "u_solver.u_cmac1": (90, 160, 250),
    "u_solver.u_side_even": (150, 90, 220), "u_solver.u_side_odd": (190, 120, 240),
    "u_solver.u_lag": (100, 220, 220), "u_solver.u_divider": (40, 170, 170),
    "u_solver": (120, 120, 200), "u_ingress": (250, 120, 200), "u_segment": (200, 60, 150),
    "u_capture": (160, 110, 60), "u_obs_capture": (120, 80, 40), "other": (110, 110, 110),
}


def unit_of(name):
    parts = name.split(".")
    if parts[0] == "u_solver" and len(parts) > 2 and f"u_solver.{parts[1]}" in COLOURS:
        return f"u_solver.{parts[1]}"
    return parts[0] if parts[0] in COLOURS else "other"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units = None
    die = None
    cells = []
    macros = []
    with open(sys.argv[1]) as handle:
        section = False
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = float(match.group(1))
                continue
            if die is None:
                match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
                if match:
                    die = (int(match.group(1)) / units, int(match.group(2)) / units)
                continue
            if line.startswith("COMPONENTS"):
                section = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not section:
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            x, y = int(match.group(3)) / units, int(match.group(4)) / units
            if master.startswith("fake"):
                size = None
                with open(f"/opt/orfs/flow/platforms/asap7/lef/{master}.lef") as lef:
                    for text in lef:
                        found = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
                        if found:
                            size = (float(found.group(1)), float(found.group(2)))
                            break
                macros.append((x, y, x + size[0], y + size[1]))
            elif not master.startswith(("TAPCELL", "FILL")):
                cells.append((unit_of(name), x, y))
    if not cells or die is None:
        sys.exit(f"unit_map: no components or die in {sys.argv[1]}")
    width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
    votes = defaultdict(Counter)
    sums = defaultdict(lambda: [0, 0.0, 0.0])
    for unit, x, y in cells:
        votes[(int(x * SCALE), int(y * SCALE))][unit] += 1
        sums[unit][0] += 1
        sums[unit][1] += x
        sums[unit][2] += y
    image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
    for (column, line), counter in votes.items():
        if 0 <= column < width and 0 <= line < height:
            image[height - 1 - line, column] = COLOURS[counter.most_common(1)[0][0]]
    for x0, y0, x1, y1 in macros:
        image[height - int(y1 * SCALE):height - int(y0 * SCALE), int(x0 * SCALE):int(x1 * SCALE)] = (255, 255, 255)
    raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(sys.argv[2], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    for unit, (count, sx, sy) in sorted(sums.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<24} {count:6d} cells, centroid ({sx / count:5.0f}, {sy / count:5.0f}) um")


if __name__ == "__main__":
    main()
