#!/usr/bin/env python3
"""Memory in use on the machine during a long build, and its peak by phase.

usage:
  python3 scripts/memory_log.py sample LOG [SECONDS]
      appends 'sample EPOCH USED_GB AVAILABLE_GB' to LOG every SECONDS (10)
      until it is stopped
  python3 scripts/memory_log.py mark LOG PHASE start|end
      appends a phase mark
  python3 scripts/memory_log.py summary LOG
      prints each phase's span, peak in use and least available, and the
      whole run's
"""

import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as file:
        for line in file:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) / 1024 / 1024
    return values["MemTotal"] - values["MemAvailable"], values["MemAvailable"]


def sample(log, seconds):
    while True:
        used, available = meminfo()
        with open(log, "a") as file:
            file.write(f"sample {time.time():.0f} {used:.2f} {available:.2f}\n")
        time.sleep(seconds)


def mark(log, phase, edge):
    if edge not in ("start", "end"):
        sys.exit(f"mark: '{edge}' is neither start nor end")
    with open(log, "a") as file:
        file.write(f"mark {time.time():.0f} {phase} {edge}\n")


def summary(log):
    samples = []
    spans = {}
    with open(log) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "sample":
                samples.append((int(fields[1]), float(fields[2]), float(fields[3])))
            elif len(fields) == 4 and fields[0] == "mark":
                spans.setdefault(fields[2], {})[fields[3]] = int(fields[1])
            else:
                sys.exit(f"{log}:{number}: cannot read '{line.strip()}'")
    if not samples:
        sys.exit(f"{log} holds no samples")
    last = samples[-1][0]
    rows = [("whole run", samples[0][0], last)]
    for phase, edges in spans.items():
        if "start" not in edges:
            sys.exit(f"{log}: phase {phase} has no start")
        rows.append((phase, edges["start"], edges.get("end", last)))
    print(f"{'phase':28} {'minutes':>8} {'peak used GB':>13} {'least free GB':>14}")
    for phase, start, end in rows:
        inside = [s for s in samples if start <= s[0] <= end]
        if not inside:
            print(f"{phase:28} {(end - start) / 60:8.1f} {'no sample':>13}")
            continue
        print(f"{phase:28} {(end - start) / 60:8.1f} {max(s[1] for s in inside):13.1f} {min(s[2] for s in inside):14.1f}")


def main(argv):
    if len(argv) in (3, 4) and argv[1] == "sample":
        sample(argv[2], float(argv[3]) if len(argv) == 4 else 10.0)
    elif len(argv) == 5 and argv[1] == "mark":
        mark(argv[2], argv[3], argv[4])
    elif len(argv) == 3 and argv[1] == "summary":
        summary(argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
