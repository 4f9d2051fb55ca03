#!/usr/bin/env python3
"""A speed grade's clock figures, read from its one source, the grade's
constraints/GRADE/periods.sdc, and the design file that carries them.

usage:
  python3 scripts/grade.py value PERIODS_SDC NAME
      prints one figure of the file (ps), such as clk_dp_period
  python3 scripts/grade.py design BASE_DESIGN PERIODS_SDC OUT
      writes BASE_DESIGN with the grade's clock periods (ns) and the
      testbench's period plusarg added to each of its runs
"""

import json
import re
import sys

NAMES = ("clk_dp_period", "clk_obs_period", "clk_dp_setup_uncertainty", "clk_obs_setup_uncertainty")


def figures(path):
    found = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.strip()
            # the 1.125 GHz grade's file sets its figures only where no grade has
            if not line or line.startswith("#") or line == "}" or line == "if {![info exists clk_dp_period]} {":
                continue
            match = re.fullmatch(r"set (\w+) ([0-9]+(?:\.[0-9]+)?)", line)
            if not match or match.group(1) not in NAMES:
                sys.exit(f"{path}:{number}: cannot read '{line}'")
            found[match.group(1)] = float(match.group(2))
    missing = [name for name in NAMES if name not in found]
    if missing:
        sys.exit(f"{path} does not set {', '.join(missing)}")
    return found


def ns(ps):
    return round(ps / 1000.0, 6)


def design(base, periods, out):
    grade = figures(periods)
    with open(base) as file:
        data = json.load(file)
    clocks = {"clk_dp": ns(grade["clk_dp_period"]), "clk_obs": ns(grade["clk_obs_period"])}
    seen = set()
    for clock in data["clocks"]:
        if clock["port"] in clocks:
            clock["period_ns"] = clocks[clock["port"]]
            clock["target_ns"] = clocks[clock["port"]]
            seen.add(clock["port"])
    if seen != set(clocks):
        sys.exit(f"{base} lacks the clocks {sorted(set(clocks) - seen)}")
    # The bench derives clk_obs as twice clk_dp from its one period plusarg.
    if abs(clocks["clk_obs"] - 2 * clocks["clk_dp"]) > 2e-6:
        sys.exit(f"{periods}: clk_obs is not twice clk_dp, which the bench assumes")
    plusarg = f"+period_ns={clocks['clk_dp']:.6f}"
    runs = data["bench"]["plusargs"]
    if any("+period_ns=" in run for run in runs):
        sys.exit(f"{base} already gives the bench a period")
    data["bench"]["plusargs"] = [f"{run} {plusarg}" for run in runs]
    with open(out, "w") as file:
        json.dump(data, file, indent=2)
        file.write("\n")
    print(f"{out}: clk_dp {clocks['clk_dp']} ns, clk_obs {clocks['clk_obs']} ns, bench {plusarg}")


def main(argv):
    if len(argv) == 4 and argv[1] == "value":
        value = figures(argv[2]).get(argv[3])
        if value is None:
            sys.exit(f"{argv[2]} has no {argv[3]}")
        print(f"{value:.6f}".rstrip("0").rstrip("."))
    elif len(argv) == 5 and argv[1] == "design":
        design(argv[2], argv[3], argv[4])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
