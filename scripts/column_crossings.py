#!/usr/bin/env python3
"""Count the nets whose global route crosses the table column.

Reads a DEF (for the macros and the cells' places) and the global router's
guide file of the same layout. The column is the x range that the three table
macros share, halos included. A net crosses it where one of its horizontal
guide boxes runs from west of the column to east of it. Crossings are binned
by height: over a table, in a gap between tables or beside the column's
ends. Each crossing net is charged to the units (first level of the instance
names) of the cells that it joins; a net between repair buffers alone
counts as buffers.

Usage: column_crossings.py LAYOUT.def route.guide [--bins]
Exits 1 on an unread line, on a DEF without three tables or a guide file
without nets.
"""
import re
import sys
from collections import Counter, defaultdict

HORIZONTAL = {"M2", "M4", "M6", "M8"}
TABLE_MASTER = "fakeregfile_64x64"


def read_def(path):
    units = None
    macros = {}
    places = {}
    net_units = {}
    section = None
    net = None
    with open(path) as handle:
        comp = None
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if match:
                units = int(match.group(1))
                continue
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("END COMPONENTS"):
                section = None
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END NETS"):
                section = None
                continue
            if section == "nets":
                match = re.match(r"- (\S+)", text)
                if match:
                    net = match.group(1).replace("\\", "")
                    net_units[net] = set()
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                    inst = inst.replace("\\", "")
                    if inst != "PIN" and "." in inst:
                        net_units[net].add(inst.split(".")[0])
                    elif inst == "PIN":
                        net_units[net].add("port")
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)", text)
                if match:
                    comp = (match.group(1).replace("\\", ""), match.group(2))
                match = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match and comp:
                    name, master = comp
                    places[name] = (int(match.group(1)), int(match.group(2)))
                    if master.startswith("fake"):
                        macros[name] = (master, int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None:
        sys.exit(f"column_crossings: {path} gives no units")
    return units, macros, places, net_units


def lef_size(master):
    path = f"/opt/orfs/flow/platforms/asap7/lef/{master}.lef"
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", line)
            if match:
                return float(match.group(1)), float(match.group(2))
    sys.exit(f"column_crossings: no SIZE in {path}")


def read_guides(path):
    nets = {}
    with open(path) as handle:
        name = None
        boxes = None
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text == "(":
                boxes = []
            elif text == ")":
                nets[name] = boxes
                boxes = None
            elif boxes is not None:
                parts = text.split()
                if len(parts) != 5:
                    sys.exit(f"column_crossings: cannot read line {number} of {path}: {text}")
                boxes.append((int(parts[0]), int(parts[1]), int(parts[2]), int(parts[3]), parts[4]))
            elif text:
                name = text.replace("\\", "")
    if not nets:
        sys.exit(f"column_crossings: {path} holds no nets")
    return nets


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    units, macros, places, net_units = read_def(sys.argv[1])
    tables = []
    for name, (master, x, y, orient) in macros.items():
        if master == TABLE_MASTER:
            width, height = lef_size(master)
            tables.append((name, x / units, y / units, x / units + width, y / units + height))
    if len(tables) != 3:
        sys.exit(f"column_crossings: {len(tables)} table macros in {sys.argv[1]}, expected 3")
    halo = 1.08
    x0 = max(t[1] for t in tables) - halo
    x1 = min(t[3] for t in tables) + halo
    if x1 <= x0:
        print("column_crossings: the tables share no x range; no column to cross")
        print("crossing nets: 0")
        return
    guides = read_guides(sys.argv[2])
    tables.sort(key=lambda t: t[2])
    bands = []
    low = 0.0
    for name, tx0, ty0, tx1, ty1 in tables:
        bands.append((f"below {name}" if low == 0.0 else f"gap below {name}", low, ty0 - halo))
        bands.append((f"over {name}", ty0 - halo, ty1 + halo))
        low = ty1 + halo
    bands.append(("above the column", low, 1e9))
    per_band = Counter()
    per_unit = defaultdict(Counter)
    crossing = set()
    for net, boxes in guides.items():
        seen = set()
        for bx0, by0, bx1, by1, layer in boxes:
            if layer not in HORIZONTAL:
                continue
            if bx0 / units < x0 and bx1 / units > x1:
                yc = (by0 + by1) / 2 / units
                for band, lo, hi in bands:
                    if lo <= yc < hi:
                        seen.add(band)
                        break
        if seen:
            crossing.add(net)
            unit = "+".join(sorted(net_units.get(net, ()))) or "buffers"
            for band in seen:
                per_band[band] += 1
                per_unit[band][unit] += 1
    print(f"column: x {x0:.2f} to {x1:.2f} um")
    for band, lo, hi in bands:
        units_text = ", ".join(f"{u} {c}" for u, c in per_unit[band].most_common(6))
        print(f"{band:<40} y {lo:7.2f} to {min(hi, 9999):7.2f}: {per_band[band]:5d} nets  ({units_text})")
    over = sum(per_band[b] for b, _, _ in bands if b.startswith("over"))
    print(f"crossing nets: {len(crossing)}, over a table: {over}")


if __name__ == "__main__":
    main()
