#!/usr/bin/env python3
"""Worst static drop of one rail, overall, at each macro and among cells."""
import csv
import sys

path, rail, volts = sys.argv[1], sys.argv[2], float(sys.argv[3])
worst = {}
cells = (0.0, "")
with open(path) as handle:
    for row in csv.DictReader(handle):
        voltage = float(row["Voltage"])
        drop = volts - voltage if rail == "VDD" else voltage
        name = row["Instance"]
        if name.endswith("u_macro"):
            if drop > worst.get(name, (0.0,))[0]:
                worst[name] = (drop, row["X location"], row["Y location"])
        elif drop > cells[0]:
            cells = (drop, name, row["X location"], row["Y location"])
if not worst and not cells[1]:
    sys.exit("no instance in " + path)
for name, (drop, x, y) in sorted(worst.items(), key=lambda item: -item[1][0]):
    print(f"{rail} {100 * drop / volts:6.3f} % {1000 * drop:6.2f} mV  {name} ({x}, {y})")
print(f"{rail} {100 * cells[0] / volts:6.3f} % {1000 * cells[0]:6.2f} mV  worst cell {cells[1]} ({cells[2]}, {cells[3]})")
