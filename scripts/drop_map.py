#!/usr/bin/env python3
"""Draw the static drop of one rail as a PNG map.

usage: drop_map.py VOLTAGE.csv RAIL VOLTS LIMIT_PCT OUT.png

Each pixel is one micron square and shows the worst drop of the instance
pins in it, from dark blue at zero to red at the limit; pins over the limit
are white. A bar along the bottom edge gives the scale.
"""
import csv
import struct
import sys
import zlib

import numpy

SCALE = 1.0
BAR = 12

path, rail, volts, limit, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
points = []
with open(path) as handle:
    for row in csv.DictReader(handle):
        voltage = float(row["Voltage"])
        drop = volts - voltage if rail == "VDD" else voltage
        points.append((float(row["X location"]), float(row["Y location"]), 100.0 * drop / volts))
if not points:
    sys.exit("no instance pin in " + path)

width = int(max(p[0] for p in points) * SCALE) + 2
height = int(max(p[1] for p in points) * SCALE) + 2
worst = numpy.full((height, width), -1.0)
for x, y, pct in points:
    column, line = int(x * SCALE), height - 1 - int(y * SCALE)
    worst[line, column] = max(worst[line, column], pct)


def colour(pct):
    if pct < 0:
        return (0, 0, 0)
    if pct > limit:
        return (255, 255, 255)
    t = pct / limit
    stops = [(0.0, (20, 20, 90)), (0.33, (30, 140, 200)), (0.66, (240, 200, 40)), (1.0, (210, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


image = numpy.zeros((height + BAR, width, 3), dtype=numpy.uint8)
for line in range(height):
    for column in range(width):
        image[line, column] = colour(worst[line, column])
for column in range(width):
    image[height + 2:, column] = colour(limit * column / (width - 1))

raw = b"".join(b"\x00" + image[line].tobytes() for line in range(image.shape[0]))


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


with open(out, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("%s: worst %.3f %% of %d pins, scale 0 to %g %%" % (rail, max(p[2] for p in points), len(points), limit))
