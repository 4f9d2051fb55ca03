#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

TOP = "charleston"

# pin sides of the block (Integration notes, Placement in the row)
EDGES = [
    ("west", r"s_axis_|sts_"),
    ("east", r"drv_"),
    ("south", r"obs_|clk_obs$"),
    ("north", r"clk_dp$|rst_|scan_|test_"),
]

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_disable_timing", "set_clock_groups")


def rtl_ports(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(r"\bmodule\s+%s\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);" % TOP, text, re.S)
    if not header:
        raise SystemExit(f"no module {TOP} in {path}")
    ports = {}
    for item in header.group(1).split(","):
        match = re.match(r"\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not match:
            raise SystemExit(f"unread port declaration in {path}: {item.strip()}")
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


def lef_pins(path):
    text = pathlib.Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro or macro.group(1) != TOP:
        raise SystemExit(f"no MACRO {TOP} in {path}")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise SystemExit(f"no SIZE in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, block = pin.groups()
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        rects = []
        layer = None
        for line in block.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        pins[name] = {
            "direction": direction.group(1).lower() if direction else "",
            "use": use.group(1).upper() if use else "SIGNAL",
            "rects": rects,
        }
    obstructions = {}
    blocked = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    if blocked:
        layer = None
        for line in blocked.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def liberty_pins(path):
    text = pathlib.Path(path).read_text()
    cell = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % TOP, text)
    if not cell:
        raise SystemExit(f"no cell {TOP} in {path}")
    pins = {}
    starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", text[start:end])
        pins[name.replace("\\", "")] = direction.group(1) if direction else ""
    supplies = set(re.findall(r'\bpg_pin\s*\(\s*"?([^")\s]+)"?\s*\)', text))
    return pins, supplies


def compare_ports(label, found, expected):
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{label}: port {name} ({expected[name]}) is missing")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{label}: pin {name} is not a port of the RTL")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            problems.append(f"{label}: {name} is {found[name] or 'without direction'}, the RTL says {expected[name]}")
    return problems


def edge_of(rect, width, height):
    _, left, bottom, right, top = rect
    sides = []
    if left <= 0.0:
        sides.append("west")
    if right >= width:
        sides.append("east")
    if bottom <= 0.0:
        sides.append("south")
    if top >= height:
        sides.append("north")
    return sides


def check_pins(args):
    expected = rtl_ports(args.rtl)
    problems = []

    size, pins, obstructions = lef_pins(args.lef)
    signals = {name: pin["direction"] for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    problems += compare_ports(args.lef, signals, expected)
    sides = {}
    for name, pin in pins.items():
        if name not in signals:
            continue
        wanted = next((edge for edge, pattern in EDGES if re.match(pattern, name)), None)
        found = {side for rect in pin["rects"] for side in edge_of(rect, *size)}
        sides[wanted] = sides.get(wanted, 0) + 1
        if not pin["rects"]:
            problems.append(f"{args.lef}: {name} has no shape")
        elif wanted not in found:
            problems.append(f"{args.lef}: {name} is on the {'/'.join(sorted(found)) or 'inside'} edge, not the {wanted}")
    for supply in ("VDD", "VSS"):
        if supply not in supplies or not supplies[supply]["rects"]:
            problems.append(f"{args.lef}: no supply pin {supply}")
    for layer in [f"M{level}" for level in range(1, 8)]:
        full = [rect for rect in obstructions.get(layer, []) if rect[0] <= 0 and rect[1] <= 0
                and rect[2] >= size[0] and rect[3] >= size[1]]
        if not full:
            problems.append(f"{args.lef}: {layer} is not obstructed over the whole block")
    print(f"{args.lef}: {len(signals)} signal pins ({', '.join(f'{side} {count}' for side, count in sides.items())}), "
          f"supplies {' '.join(sorted(supplies))}, obstructions on {' '.join(sorted(obstructions))}")

    for library in args.lib:
        found, powered = liberty_pins(library)
        problems += compare_ports(library, found, expected)
        if powered != set(supplies):
            problems.append(f"{library}: supply pins {' '.join(sorted(powered)) or 'none'}, the LEF has {' '.join(sorted(supplies))}")
        print(f"{library}: {len(found)} pins, supplies {' '.join(sorted(powered))}")

    print(f"RTL {args.rtl}: {len(expected)} port bits")
    return problems


def sdc_commands(lines):
    pending = []
    for number, line in enumerate(lines, 1):
        pending.append((number, line))
        if line.rstrip().endswith("\\"):
            continue
        yield pending
        pending = []
    if pending:
        yield pending


def check_sdc(args):
    problems = []
    for path in args.sdc:
        lines = pathlib.Path(path).read_text().splitlines()
        if not lines or not lines[0].startswith("# generated by "):
            problems.append(f"{path}: the first line does not name its generator")
        exceptions = 0
        for command in sdc_commands(lines):
            number, first = command[0]
            text = " ".join(line for _, line in command)
            if text.lstrip().startswith("#") or not text.strip():
                continue
            word = text.split()[0]
            if word in ("set", "source", "if", "proc", "foreach", "expr") or "$" in re.sub(r"\{[^{}]*\}", "", text):
                problems.append(f"{path}:{number}: not a plain constraint: {first.strip()}")
            if "/opt/" in text or "SIGNOFF_" in text:
                problems.append(f"{path}:{number}: names an installation: {first.strip()}")
            if word in EXCEPTIONS:
                exceptions += 1
                above = number - 2
                while above >= 0 and lines[above].strip() and not lines[above].lstrip().startswith("#"):
                    above -= 1
                if above < 0 or not lines[above].lstrip().startswith("#"):
                    problems.append(f"{path}:{number}: {word} without a reason above it")
        print(f"{path}: {len(lines)} lines, {exceptions} exceptions")
    return problems


def wrapper(args):
    ports = rtl_ports(args.rtl)
    names = []
    for name in ports:
        base = re.sub(r"\[\d+\]$", "", name)
        if base not in names:
            names.append(base)
    declarations = {}
    for name, direction in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        bit = re.search(r"\[(\d+)\]$", name)
        entry = declarations.setdefault(base, [direction, None])
        if bit:
            entry[1] = max(entry[1] or 0, int(bit.group(1)))
    module = pathlib.Path(args.verilog).stem
    lines = [f"module {module} ("]
    lines.append(",\n".join(
        f"    {direction} {'[' + str(width) + ':0] ' if width is not None else ''}{name}"
        for name, (direction, width) in declarations.items()))
    lines.append(");")
    lines.append(f"  {TOP} u_{TOP} (")
    lines.append(",\n".join(f"    .{name}({name})" for name in names))
    lines.append("  );")
    lines.append("endmodule")
    pathlib.Path(args.verilog).write_text("\n".join(lines) + "\n")

    # The model carries the block's own derates and sees none of its cells,
    # so the top keeps only the constraints at the ports.
    kept = []
    dropped = 0
    for command in sdc_commands(pathlib.Path(args.sdc).read_text().splitlines()):
        text = "\n".join(line for _, line in command)
        if text.lstrip().startswith("#") or not text.strip():
            kept.append(text)
            continue
        text = re.sub(r"\s*-reference_pin\s+\[get_pins\s+\{[^}]*\}\]", "", text)
        if text.split()[0] == "set_timing_derate" or re.search(r"\[get_(pins|cells|nets|lib_cells)\b", text):
            dropped += 1
            continue
        kept.append(text)
    pathlib.Path(args.out_sdc).write_text("\n".join(kept) + "\n")
    print(f"{args.verilog}: {len(names)} ports; {args.out_sdc}: {dropped} commands inside the block dropped")
    return []


def read_figures(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"{path} is cut short")
    figures = {}
    for line in lines[:-1]:
        group, figure, value = line.split("\t")
        figures[(group, figure)] = float(value)
    return figures


# The late model gives setup and the latest clock-to-output, the early model
# hold and the earliest clock-to-output.
JUDGED = ("setup", "hold", "out_max", "out_min")


def compare(args):
    problems = []
    rows = []
    for flat_path, model_path in zip(args.flat, args.model):
        scene = pathlib.Path(flat_path).stem.replace("_flat", "")
        flat = read_figures(flat_path)
        model = read_figures(model_path)
        for key in sorted(set(flat) | set(model)):
            group, figure = key
            judged = figure in JUDGED
            deviation = model[key] - flat[key] if key in flat and key in model else None
            rows.append((scene, group, figure, flat.get(key), model.get(key), deviation, judged))
            if not judged:
                continue
            if deviation is None:
                problems.append(f"{scene} {group} {figure}: only in the {'flat run' if key in flat else 'model'}")
            elif abs(deviation) > args.tolerance:
                problems.append(f"{scene} {group} {figure}: model {model[key]:.1f} ps, flat {flat[key]:.1f} ps")

    def shown(value):
        return "-" if value is None else f"{value:.1f}"

    print(f"{'scene':<12} {'ports':<15} {'figure':<8} {'flat':>8} {'model':>8} {'dev':>7}")
    for scene, group, figure, flat_value, model_value, deviation, judged in rows:
        print(f"{scene:<12} {group:<15} {figure:<8} {shown(flat_value):>8} {shown(model_value):>8} "
              f"{shown(deviation):>7}{'' if judged else '  (not judged)'}")
    judged_rows = [row for row in rows if row[6] and row[5] is not None]
    worst = max((abs(row[5]) for row in judged_rows), default=0.0)
    print(f"{len(judged_rows)} figures judged, largest deviation {worst:.1f} ps, tolerance {args.tolerance:.1f} ps")
    if not judged_rows:
        problems.append("no figures to compare")
    return problems


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--rtl", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--lib", nargs="+", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("sdc", nargs="+")
    wrap = commands.add_parser("wrapper")
    wrap.add_argument("--rtl", required=True)
    wrap.add_argument("--sdc", required=True)
    wrap.add_argument("--verilog", required=True)
    wrap.add_argument("--out-sdc", required=True)
    table = commands.add_parser("compare")
    table.add_argument("--flat", nargs="+", required=True)
    table.add_argument("--model", nargs="+", required=True)
    table.add_argument("--tolerance", type=float, required=True)
    args = parser.parse_args()

    if args.command == "compare" and len(args.flat) != len(args.model):
        raise SystemExit("as many flat figure files as model ones are needed")
    work = {"pins": check_pins, "sdc": check_sdc, "wrapper": wrapper, "compare": compare}[args.command]
    problems = work(args)
    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
