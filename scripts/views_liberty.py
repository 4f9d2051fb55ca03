#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def blocks(text, pattern, start=0, end=None):
    """(name, begin, end) of each group that the pattern opens, braces matched."""
    end = len(text) if end is None else end
    found = []
    for match in re.compile(pattern).finditer(text, start, end):
        depth = 0
        for index in range(match.end() - 1, end):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    found.append((match.group(1) if match.groups() else "", match.start(), index + 1))
                    break
        else:
            raise SystemExit(f"unbalanced group at offset {match.start()}")
    return found


def read_figures(path):
    figures = {}
    supplies = []
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"{path} is cut short")
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "supply":
            supplies.append((fields[1], fields[2]))
        else:
            kind, pin, transition, value = fields
            figures[(kind, pin, transition)] = float(value)
    return figures, supplies


def read_loads(path):
    loads = []
    for line in open(path):
        match = re.match(r"\s*set_load\s+([\d.]+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", line)
        if match:
            loads.append((float(match.group(1)), match.group(2).split()))
    return loads


def load_of(pin, loads):
    value = 0.0
    for load, patterns in loads:
        if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
            value = load
    return value


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", text)]


def at_load(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position, point in enumerate(index) if point <= load)
        low = min(low, len(index) - 2)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def shift_table(group, name, target, load):
    """The group with table NAME moved so that it gives TARGET at LOAD."""
    match = re.search(r"(%s\([^)]*\)\s*\{\s*index_1\(\"([^\"]*)\"\);\s*values\(\")([^\"]*)(\"\);)" % name, group)
    if not match:
        return group, False
    index = numbers(match.group(2))
    values = numbers(match.group(3))
    offset = target - at_load(index, values, load)
    shifted = ",".join(f"{value + offset:.5f}" for value in values)
    return group[:match.start(3)] + shifted + group[match.end(3):], True


def set_constraint(group, name, value):
    pattern = r"(%s\(scalar\)\s*\{\s*values\(\")[^\"]*(\"\);)" % name
    return re.subn(pattern, lambda match: f"{match.group(1)}{value:.5f}{match.group(2)}", group)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model")
    parser.add_argument("figures")
    parser.add_argument("sdc")
    parser.add_argument("output")
    parser.add_argument("--title", required=True)
    parser.add_argument("--early", action="store_true",
                        help="write the early model: clock-to-output from the earliest paths, for hold")
    args = parser.parse_args()

    text = open(args.model).read()
    figures, supplies = read_figures(args.figures)
    loads = read_loads(args.sdc)
    notes = []
    side = "min" if args.early else "max"
    if args.early:
        header = re.search(r"\blibrary\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
        if not header:
            raise SystemExit("no library name in the model")
        text = text[:header.start(1)] + header.group(1) + "_early" + text[header.end(1):]

    # supplies: the model lists them as plain inputs
    voltage = re.search(r"\n(\s*nom_voltage\s*:\s*([\d.]+);[^\n]*\n)", text)
    if not voltage:
        raise SystemExit("no nominal voltage in the model")
    maps = "".join(f"  voltage_map ({name}, {voltage.group(2) if kind == 'power' else '0.0'});\n" for name, kind in supplies)
    text = text.replace(voltage.group(1), voltage.group(1) + maps, 1)
    for name, kind in supplies:
        plain = re.search(r'\n(\s*)pin\("%s"\) \{[^{}]*\}' % re.escape(name), text)
        if not plain:
            raise SystemExit(f"no plain pin {name} in the model")
        indent = plain.group(1)
        supply = (f'\n{indent}pg_pin("{name}") {{\n{indent}  voltage_name : {name};\n'
                  f'{indent}  pg_type : primary_{kind};\n{indent}}}')
        text = text[:plain.start()] + supply + text[plain.end():]

    # Each arc takes the flat figure of its pin: constraints as measured, and
    # clock-to-output tables moved to the latest measured delay at the pin's
    # load, or in the early model to the earliest.
    patched = set()
    pieces = []
    last = 0
    for pin, begin, finish in blocks(text, r'\bpin\("([^"]+)"\)\s*\{'):
        group = text[begin:finish]
        rebuilt = group
        for _, arc_begin, arc_end in reversed(blocks(group, r"\btiming\(\)\s*\{()")):
            arc = group[arc_begin:arc_end]
            kind = re.search(r"timing_type\s*:\s*(\w+);", arc)
            kind = kind.group(1) if kind else "combinational"
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    key = (check, pin, transition)
                    if key in figures:
                        arc, count = set_constraint(arc, f"{transition}_constraint", figures[key])
                        if count:
                            patched.add(key)
            elif kind == "rising_edge":
                # a timer adds the pin's own capacitance to the load
                own = re.search(r"\bcapacitance\s*:\s*([\d.]+);", group)
                load = load_of(pin, loads) + (float(own.group(1)) if own else 0.0)
                for transition in ("rise", "fall"):
                    key = (side, pin, transition)
                    if key in figures:
                        arc, done = shift_table(arc, f"cell_{transition}", figures[key], load)
                        if done:
                            patched.add(key)
            rebuilt = rebuilt[:arc_begin] + arc + rebuilt[arc_end:]
        pieces.append(text[last:begin])
        pieces.append(rebuilt)
        last = finish
    pieces.append(text[last:])
    text = "".join(pieces)

    used = {key for key in figures if key[0] in ("setup", "hold", side)}
    for key in sorted(used - set(patched)):
        notes.append(f"no arc in the model for the flat figure {key[0]} {key[2]} of {key[1]}")
    with open(args.output, "w") as file:
        file.write(f"/* {args.title} */\n")
        file.write(text)
    print(f"{args.output}: {len(patched)} of {len(used)} flat figures written into the model")
    for note in notes:
        print(f"note: {note}")


if __name__ == "__main__":
    main()
