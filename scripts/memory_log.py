#!/usr/bin/env python3
"""Memory in use on the machine during a long build, and its peak by phase.

usage:
  python3 scripts/memory_log.py sample LOG [SECONDS]
      appends 'sample EPOCH USED_GB AVAILABLE_GB' to LOG every SECONDS (10)
      until it is stopped, and for each open phase that was marked with a
      process id, 'own EPOCH PHASE GB': the resident memory of that process
      and all its descendants
  python3 scripts/memory_log.py mark LOG PHASE start|end [PID]
      appends a phase mark; PID names the process whose tree is the phase's
      own (a subshell that runs only that phase)
  python3 scripts/memory_log.py summary LOG
      prints each phase's span, the machine's peak in use and least
      available during it, and the peak of the phase's own process tree
      where it was marked with one, and the whole run's
"""

import os
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as file:
        for line in file:
            name, rest = line.split(":", 1)
            values[name] = int(rest.split()[0]) / 1024 / 1024
    return values["MemTotal"] - values["MemAvailable"], values["MemAvailable"]


def processes():
    """Parent and resident GB of every process."""
    table = {}
    page = os.sysconf("SC_PAGE_SIZE")
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as file:
                fields = file.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as file:
                resident = int(file.read().split()[1]) * page / 1024 ** 3
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), resident)
    return table


def tree_gb(table, root):
    children = {}
    for pid, (parent, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total = 0.0
    stack = [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            total += table[pid][1]
        stack.extend(children.get(pid, []))
    return total


def open_phases(log):
    """Phases marked with a process id and not yet ended."""
    phases = {}
    try:
        with open(log) as file:
            for line in file:
                fields = line.split()
                if fields[:1] == ["mark"] and len(fields) == 5 and fields[3] == "start":
                    phases[fields[2]] = int(fields[4])
                elif fields[:1] == ["mark"] and fields[3:4] == ["end"]:
                    phases.pop(fields[2], None)
    except OSError:
        pass
    return phases


def sample(log, seconds):
    while True:
        used, available = meminfo()
        lines = [f"sample {time.time():.0f} {used:.2f} {available:.2f}\n"]
        phases = open_phases(log)
        if phases:
            table = processes()
            for phase, pid in phases.items():
                lines.append(f"own {time.time():.0f} {phase} {tree_gb(table, pid):.2f}\n")
        with open(log, "a") as file:
            file.writelines(lines)
        time.sleep(seconds)


def mark(log, phase, edge, pid=None):
    if edge not in ("start", "end"):
        sys.exit(f"mark: '{edge}' is neither start nor end")
    if pid is not None and (edge != "start" or not pid.isdigit()):
        sys.exit("mark: a process id goes with a start mark, as a number")
    with open(log, "a") as file:
        file.write(f"mark {time.time():.0f} {phase} {edge}{' ' + pid if pid else ''}\n")


def summary(log):
    samples = []
    spans = {}
    own = {}
    with open(log) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "sample":
                samples.append((int(fields[1]), float(fields[2]), float(fields[3])))
            elif len(fields) in (4, 5) and fields[0] == "mark":
                spans.setdefault(fields[2], {})[fields[3]] = int(fields[1])
            elif len(fields) == 4 and fields[0] == "own":
                own[fields[2]] = max(own.get(fields[2], 0.0), float(fields[3]))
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
    print(f"{'phase':28} {'minutes':>8} {'peak used GB':>13} {'least free GB':>14} {'own peak GB':>12}")
    for phase, start, end in rows:
        inside = [s for s in samples if start <= s[0] <= end]
        own_text = f"{own[phase]:12.1f}" if phase in own else f"{'-':>12}"
        if not inside:
            print(f"{phase:28} {(end - start) / 60:8.1f} {'no sample':>13} {'':>14} {own_text}")
            continue
        print(f"{phase:28} {(end - start) / 60:8.1f} {max(s[1] for s in inside):13.1f} "
              f"{min(s[2] for s in inside):14.1f} {own_text}")


def main(argv):
    if len(argv) in (3, 4) and argv[1] == "sample":
        sample(argv[2], float(argv[3]) if len(argv) == 4 else 10.0)
    elif len(argv) in (5, 6) and argv[1] == "mark":
        mark(argv[2], argv[3], argv[4], argv[5] if len(argv) == 6 else None)
    elif len(argv) == 3 and argv[1] == "summary":
        summary(argv[2])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main(sys.argv)
