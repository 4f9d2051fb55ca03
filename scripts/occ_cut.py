#!/usr/bin/env python3
# usage: python3 scripts/occ_cut.py NETLIST SDF KIT_VERILOG_DIR OUT_DIR [--fault select-bypass]

import argparse
import collections
import glob
import os
import re
import sys

CONTROLLERS = {"u_occ_dp": 0, "u_occ_obs": 4}
RESET_SYNCHRONIZERS = ("u_rst_dp.", "u_rst_obs.")
PORTS = ["clk_dp", "clk_obs", "scan_clk", "scan_en", "test_mode", "test_capture_sel", "rst_dp_n", "rst_obs_n"]
CLOCK_PORTS = ["clk_dp", "clk_obs", "scan_clk"]
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# these sample a signal of another clock or a pin, so a timing check there
# would only turn a resolved sample into X
ASYNCHRONOUS = re.compile(r"^(u_occ_(dp|obs)\.u_select|u_rst_(dp|obs)\.u_stage[12])$")


def fail(message):
    print(f"occ cut: {message}", file=sys.stderr)
    sys.exit(1)


def base_name(cell):
    return SUFFIX.sub("", cell)


def is_sequential(cell):
    return base_name(cell).startswith(SEQUENTIAL) or cell.startswith("fake")


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def net_text(net):
    return net + " " if net.startswith("\\") else net


def sdf_unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


# kit models

def read_models(kit):
    files = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_*.v")))
    if len(files) < 5:
        fail(f"expected five model files of the kit in {kit}")
    primitives = {}
    modules = {}
    directions = {}
    for path in files:
        block = []
        name = None
        for line in open(path):
            match = re.match(r"^(primitive|module)\s+(\w+)", line)
            if match:
                block = []
                name = match.group(2)
            block.append(line)
            if line.startswith("endprimitive") and name not in primitives:
                primitives[name] = "".join(block)
            if line.startswith("endmodule") and name.endswith("_ASAP7_75t_R"):
                text = "".join(block)
                base = base_name(name)
                modules[base] = text
                pins = {}
                for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", text, re.M):
                    for pin in names.split(","):
                        pins[pin.strip()] = kind
                directions[base] = pins
    return primitives, modules, directions


# netlist

def read_netlist(path):
    text = open(path).read()
    header = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module in {path}")
    body = text[header.end():text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)$", statement)
        if match:
            ports[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
            continue
        if statement.startswith("wire") or statement.startswith("assign"):
            if statement.startswith("assign"):
                fail(f"assign statements are not handled: {statement[:80]}")
            continue
        match = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match:
            fail(f"cannot read: {statement[:80]}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            net = net.strip()
            if net:
                pins[pin] = net
        instances[name] = (cell, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("sdf")
    parser.add_argument("kit")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=["select-bypass"])
    arguments = parser.parse_args()

    primitives, models, directions = read_models(arguments.kit)
    ports, instances = read_netlist(arguments.netlist)
    for port in PORTS:
        if port not in ports:
            fail(f"the netlist has no port {port}")

    # connectivity
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        base = base_name(cell)
        if cell.startswith("fake"):
            continue
        if base not in directions:
            if pins:
                fail(f"no model for {cell} ({name})")
            continue
        for pin, net in pins.items():
            kind = directions[base].get(pin)
            if kind is None:
                fail(f"{cell} has no pin {pin}")
            if kind == "output":
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    # controllers and reset synchronizers
    gates = {}
    core = set()
    for name in instances:
        if name.startswith(RESET_SYNCHRONIZERS):
            core.add(name)
        for controller, first in CONTROLLERS.items():
            if name.startswith(controller + "."):
                core.add(name)
                match = re.fullmatch(re.escape(controller) + r"\.g_branch\[(\d+)\]\.u_gate\.u_cell", name)
                if match:
                    gates[name] = first + int(match.group(1))
    if len(gates) != 6:
        fail(f"expected six root gates, found {len(gates)}")

    # clock trees, forward from the pins and from every root gate
    tree = set()
    leaf_sinks = collections.defaultdict(list)
    sink_branch = {}

    def walk(net, branch):
        for name, pin in loads.get(net, []):
            cell = instances[name][0]
            if is_sequential(cell):
                if branch is not None and name not in core and pin == "CLK" and not base_name(cell).startswith("ICG") \
                        and not cell.startswith("fake"):
                    leaf_sinks[net].append(name)
                    sink_branch[net] = branch
                continue
            if name in tree:
                continue
            tree.add(name)
            outputs = [out for pin_name, out in instances[name][1].items()
                       if directions[base_name(cell)][pin_name] == "output"]
            for out in outputs:
                walk(out, branch)

    for port in CLOCK_PORTS:
        walk(port, None)
    for name, branch in gates.items():
        walk(instances[name][1]["GCLK"], branch)

    # one register on every leaf net of the root gates' trees, a flop where there is one
    samples = {}
    for net in sorted(leaf_sinks):
        name = min(leaf_sinks[net], key=lambda sink: (base_name(instances[sink][0]).startswith(("DLL", "DHL")), sink))
        samples[name] = sink_branch[net]
    for branch in range(6):
        if branch not in samples.values():
            fail(f"branch {branch} reaches no register")

    # logic cones of the controllers, cut at registers outside them
    kept = set(core) | tree
    cut_nets = set()
    pending = list(kept)
    while pending:
        name = pending.pop()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if directions[base_name(cell)][pin] != "input":
                continue
            if net in ports or re.sub(r"\[\d+\]$", "", net) in ports:
                if net not in PORTS:
                    fail(f"{name}/{pin} reaches the pin {net}")
                continue
            if net not in driver:
                fail(f"{name}/{pin} has no driver on {net}")
            source = driver[net][0]
            if source in kept:
                continue
            if is_sequential(instances[source][0]):
                cut_nets.add(net)
                continue
            kept.add(source)
            pending.append(source)

    cut_list = sorted(cut_nets)
    os.makedirs(arguments.out, exist_ok=True)

    # sub-netlist
    used_cells = set()
    nets = set()
    lines = [f"module charleston ({', '.join(PORTS)}, cut_nets);"]
    for port in PORTS:
        lines.append(f"  input {port};")
    if cut_list:
        lines.append(f"  input [{len(cut_list) - 1}:0] cut_nets;")
    else:
        lines.append("  input cut_nets;")
    selects = [name for name in core if re.fullmatch(r"u_occ_(dp|obs)\.u_select", name)]
    bypass = {}
    if arguments.fault == "select-bypass":
        bypass = {instances[name][1]["Q"]: instances[name][1]["D"] for name in selects}
    body = []
    for name in sorted(kept) + sorted(samples):
        cell, pins = instances[name]
        if name not in selects:
            pins = {pin: bypass.get(net, net) for pin, net in pins.items()}
        used_cells.add(cell)
        if name in samples:
            pins = {"CLK": pins["CLK"]}
        connections = ", ".join(f".{pin}({net_text(net)})" for pin, net in sorted(pins.items()))
        body.append(f"  {cell} {escape(name)} ({connections});")
        nets.update(pins.values())
    for net in sorted(nets):
        if net in PORTS:
            continue
        if "[" in net and not net.startswith("\\"):
            fail(f"bus net {net} is not handled")
        lines.append(f"  wire {net_text(net)};")
    for index, net in enumerate(cut_list):
        lines.append(f"  assign {net_text(net)} = cut_nets[{index}];")
    lines.extend(body)
    lines.append("endmodule")
    with open(os.path.join(arguments.out, "occ_netlist.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # cell models, each kit model in the flavours that the cut uses
    with open(os.path.join(arguments.out, "occ_cells.v"), "w") as handle:
        for text in primitives.values():
            handle.write(text + "\n")
        for cell in sorted(used_cells):
            base = base_name(cell)
            if base not in models:
                fail(f"no model for {cell}")
            handle.write(re.sub(r"^module\s+\w+", f"module {cell}", models[base], count=1, flags=re.M) + "\n")

    # delays of the kept cells and of the wires between them
    connected = set()
    for name in kept:
        for pin in instances[name][1]:
            connected.add((name, pin))
    for name in samples:
        connected.add((name, "CLK"))
    present = kept | set(samples)
    written = collections.Counter()

    def endpoint(text):
        text = sdf_unescape(text)
        split = re.match(r"^(.*)\.(\w+)$", text)
        if split and split.group(1) in instances:
            return split.group(1), split.group(2)
        return None, text

    with open(arguments.sdf) as source, open(os.path.join(arguments.out, "occ_netlist.sdf"), "w") as target:
        block = []
        instance = None
        depth = 0
        in_checks = False
        for line in source:
            if depth == 0:
                target.write(line)
                depth += line.count("(") - line.count(")")
                continue
            if line.startswith(" (CELL") or block:
                block.append(line)
                match = re.match(r"^\s*\(INSTANCE\s*(.*?)\)\s*$", line)
                if match:
                    instance = sdf_unescape(match.group(1))
                depth += line.count("(") - line.count(")")
                if depth > 1:
                    continue
                if instance == "":
                    kept_lines = []
                    for entry in block:
                        match = re.match(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s", entry)
                        if not match:
                            kept_lines.append(entry)
                            continue
                        source_instance, source_pin = endpoint(match.group(1))
                        load_instance, load_pin = endpoint(match.group(2))
                        source_ok = (source_instance in present) if source_instance else source_pin in PORTS
                        if bypass and source_instance in selects:
                            source_ok = False
                        if source_ok and (load_instance, load_pin) in connected:
                            kept_lines.append(entry)
                            written["interconnect"] += 1
                    target.writelines(kept_lines)
                elif instance in present:
                    checks = instance in samples or ASYNCHRONOUS.match(instance)
                    for entry in block:
                        if entry.startswith("  (TIMINGCHECK"):
                            in_checks = True
                        if not (checks and in_checks):
                            target.write(entry)
                        if in_checks and entry.startswith("  )"):
                            in_checks = False
                    written["cell"] += 1
                block = []
                instance = None
                continue
            target.write(line)
            depth += line.count("(") - line.count(")")

    # registers and gates of the controllers whose timing checks stay on
    checked = sorted(name for name in kept if is_sequential(instances[name][0]) and not ASYNCHRONOUS.match(name))

    # probes: the root gate outputs, then one register clock pin per leaf net
    probes = [(name, "GCLK", branch) for name, branch in sorted(gates.items(), key=lambda item: item[1])]
    probes += [(name, "CLK", branch) for name, branch in sorted(samples.items(), key=lambda item: (item[1], item[0]))]
    with open(os.path.join(arguments.out, "occ_probes.svh"), "w") as handle:
        handle.write(f"localparam int PROBES = {len(probes)};\n")
        handle.write(f"localparam int CUT_NETS = {max(len(cut_list), 1)};\n")
        handle.write("localparam int PROBE_BRANCH [PROBES] = '{" + ", ".join(str(branch) for _, _, branch in probes) + "};\n")
        handle.write("localparam bit PROBE_GATE [PROBES] = '{" + ", ".join("1" if pin == "GCLK" else "0" for _, pin, _ in probes) + "};\n")
        handle.write("localparam string PROBE_NAME [PROBES] = '{\n")
        handle.write(",\n".join(f'    "{name}/{pin}"' for name, pin, _ in probes) + "\n};\n")
        handle.write("`define OCC_PROBES(signal) \\\n")
        handle.write(" \\\n".join(f"    assign signal[{index}] = dut.{escape(name)}.{pin};" for index, (name, pin, _) in enumerate(probes)) + "\n")

        handle.write(f"localparam int CHECKED = {len(checked)};\n")
        handle.write("localparam string CHECKED_NAME [CHECKED] = '{\n")
        handle.write(",\n".join(f'    "{name}"' for name in checked) + "\n};\n")
        handle.write("`define OCC_NOTIFIERS(signal) \\\n")
        handle.write(" \\\n".join(f"    assign signal[{index}] = dut.{escape(name)}.notifier;" for index, name in enumerate(checked)) + "\n")

    branches = collections.Counter(branch for _, _, branch in probes)
    print(f"occ cut: {len(kept)} cells of the controllers and their trees ({len(tree)} in the trees), "
          f"{len(samples)} sampled registers, {len(cut_list)} nets cut at registers")
    print(f"occ cut: probes by branch {dict(sorted(branches.items()))}")
    print(f"occ cut: {written['cell']} cells and {written['interconnect']} wires kept in the delay file")


if __name__ == "__main__":
    main()
