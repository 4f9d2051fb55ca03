#!/usr/bin/env python3
"""Print one rail's bump feed points of a DEF as a flat list of x y pairs.

M9 straps that the DEF gives only as pin shapes of the rail count too.
"""
import re
import sys

from bump_sources import sources


def read_straps(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    straps = {"VDD": set(), "VSS": set()}
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
    for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
        net = block.split()[0]
        if net in straps:
            for match in re.finditer(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block):
                x0, y0 = int(match.group(1)), int(match.group(2))
                y1 = y0 if match.group(4) == "*" else int(match.group(4))
                straps[net].add((x0 / units, min(y0, y1) / units, max(y0, y1) / units))
    pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for block in re.split(r"^\s*- ", pins, flags=re.M)[1:]:
        net = re.search(r"\+ NET (\S+)", block)
        if not net or net.group(1) not in straps:
            continue
        for port in block.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) N", port)
            if not place:
                continue
            px, py = int(place.group(1)), int(place.group(2))
            for shape in re.finditer(r"\+ LAYER M9 \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x0, y0, x1, y1 = (int(v) for v in shape.groups())
                straps[net.group(1)].add(((px + (x0 + x1) / 2) / units, (py + y0) / units, (py + y1) / units))
    return die, {net: sorted(found) for net, found in straps.items()}


die, straps = read_straps(sys.argv[1])
print(" ".join("%.3f %.3f" % point for point in sources(die, straps)[sys.argv[2]]))
