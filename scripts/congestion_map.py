#!/usr/bin/env python3
"""Summarize and draw the global router's congestion report.

usage: congestion_map.py CONGESTION.rpt LAYOUT.def [OUT.png]

Reads each overflowing gcell edge (its box and direction) from the report
and the die and macros from the DEF. Prints the edge count by direction and
by 20 um square of the die, with the macro nearest each square, and, given
OUT.png, draws the die at 2 pixels a micron: macros grey, horizontal
overflow red, vertical overflow yellow. Fails on a line of the report that
it cannot read; an empty report gives 0 edges.
"""
import re
import struct
import sys
import zlib
from collections import Counter

import numpy

SCALE = 2.0
BIN = 20.0
SIZES = {}


def lef_size(master):
    if master not in SIZES:
        path = f"/opt/orfs/flow/platforms/asap7/lef/{master}.lef"
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", line)
                if match:
                    SIZES[master] = (float(match.group(1)), float(match.group(2)))
                    break
        if master not in SIZES:
            sys.exit(f"congestion_map: no SIZE in {path}")
    return SIZES[master]


def read_def(path):
    units = None
    die = None
    macros = []
    with open(path) as handle:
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
            match = re.match(r"\s*- (\S+) (fake\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", line)
            if match:
                width, height = lef_size(match.group(2))
                x, y = int(match.group(3)) / units, int(match.group(4)) / units
                macros.append((match.group(1).replace("\\", ""), x, y, x + width, y + height))
            if line.startswith("NETS "):
                break
    if die is None:
        sys.exit(f"congestion_map: no die area in {path}")
    return die, macros


def read_report(path):
    edges = []
    kind = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = re.match(r"violation type: (Horizontal|Vertical) congestion", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text)
            if match and kind:
                edges.append((kind, *[float(v) for v in match.groups()]))
                kind = None
                continue
            if text.startswith(("srcs:", "comment:")):
                continue
            sys.exit(f"congestion_map: cannot read line {number} of {path}: {text}")
    return edges


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    edges = read_report(sys.argv[1])
    die, macros = read_def(sys.argv[2])
    by_kind = Counter(edge[0] for edge in edges)
    print(f"overflowing gcell edges: {len(edges)} ({by_kind['Horizontal']} horizontal, {by_kind['Vertical']} vertical)")
    bins = Counter()
    for kind, x0, y0, x1, y1 in edges:
        bins[(int((x0 + x1) / 2 // BIN), int((y0 + y1) / 2 // BIN))] += 1
    for (bx, by), count in bins.most_common(8):
        cx, cy = (bx + 0.5) * BIN, (by + 0.5) * BIN
        near = min(macros, key=lambda m: max(m[1] - cx, 0, cx - m[3]) + max(m[2] - cy, 0, cy - m[4]))
        gap = max(near[1] - cx, 0, cx - near[3]) + max(near[2] - cy, 0, cy - near[4])
        print(f"  x {bx * BIN:5.0f}-{(bx + 1) * BIN:<5.0f} y {by * BIN:5.0f}-{(by + 1) * BIN:<5.0f} {count:4d} edges,"
              f" nearest macro {near[0]} ({gap:.0f} um)")
    if len(sys.argv) == 4:
        width, height = int(die[0] * SCALE) + 1, int(die[1] * SCALE) + 1
        image = numpy.full((height, width, 3), 24, dtype=numpy.uint8)

        def fill(x0, y0, x1, y1, colour):
            c0, c1 = int(x0 * SCALE), max(int(x1 * SCALE), int(x0 * SCALE) + 1)
            l0, l1 = height - max(int(y1 * SCALE), int(y0 * SCALE) + 1), height - int(y0 * SCALE)
            image[max(l0, 0):max(l1, 0), max(c0, 0):max(c1, 0)] = colour

        for name, x0, y0, x1, y1 in macros:
            fill(x0, y0, x1, y1, (110, 110, 110))
        for kind, x0, y0, x1, y1 in edges:
            fill(x0 - 0.5, y0 - 0.5, x1 + 0.5, y1 + 0.5, (230, 40, 40) if kind == "Horizontal" else (240, 210, 40))
        raw = b"".join(b"\x00" + image[line].tobytes() for line in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        with open(sys.argv[3], "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
