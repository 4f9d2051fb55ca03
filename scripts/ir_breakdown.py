#!/usr/bin/env python3
"""Table of the drop shares by layer group from ir_summary.py outputs.

usage: ir_breakdown.py FOLDER "GROUP ..."

FOLDER holds full/RAIL.summary and GROUP/RAIL.summary for each group.
"""
import os
import sys


def read(path):
    values = {}
    for line in open(path):
        fields = line.split()
        if len(fields) < 6:
            raise SystemExit("unread line in %s: %s" % (path, line.strip()))
        name = "worst cell" if fields[5] == "worst" else fields[5]
        values[name] = float(fields[3])
    return values


folder, groups = sys.argv[1], sys.argv[2].split()
for rail in ("VDD", "VSS"):
    full = read(os.path.join(folder, "full", rail + ".summary"))
    tables = [n for n in full if ".u_table." in n]
    memories = [n for n in full if n.endswith("u_macro") and n not in tables]
    points = [max(tables, key=full.get), max(memories, key=full.get), "worst cell"]
    print("%s, drop in mV and the share of each group" % rail)
    print("%-30s %7s  %s" % ("where", "total", "  ".join("%6s" % g for g in groups)))
    shares = {g: read(os.path.join(folder, g, rail + ".summary")) for g in groups}
    for point in points:
        print("%-30s %7.2f  %s" % (point, full[point],
                                    "  ".join("%6.2f" % (full[point] - shares[g].get(point, 0.0)) for g in groups)))
