import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--instances", required=True, help="pattern of the gate instances, with '.' between levels")
parser.add_argument("--cells", required=True, help="pattern that the cell of every cut gate must match")
parser.add_argument("--output-pin", default="GCLK")
parser.add_argument("--clocks", required=True, help="file that gets the names of the new clock inputs")
parser.add_argument("--stages", nargs=2, metavar=("SOURCE", "TARGET"))
parser.add_argument("files", nargs="+", metavar="SOURCE:TARGET")
arguments = parser.parse_args()

instance_line = re.compile(r"^[ \t]*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
connection = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)


def plain(name):
    return re.sub(r"[./]", ".", name.lstrip("\\"))


def port_name(instance, pin):
    return "cut_" + re.sub(r"\W+", "_", instance).strip("_") + "_" + pin.lower()


def gates_in(text):
    wanted = re.compile(arguments.instances)
    return sorted(plain(match.group(2)) for match in instance_line.finditer(text) if wanted.fullmatch(plain(match.group(2))))


def cut(source, target, gates):
    text = Path(source).read_text()
    start = re.search(r"^\s*module\s+\\?" + re.escape(arguments.top) + r"\b", text, re.M).start()
    end = text.index("endmodule", start)
    head_end = text.index(";", start)
    head = text[start:head_end].rstrip()
    body = text[head_end + 1:end]

    # one pass over the body, since stage files run to tens of megabytes
    found = {}
    pieces = []
    last = 0
    for match in instance_line.finditer(body):
        name = plain(match.group(2))
        if name in gates:
            if not re.fullmatch(arguments.cells, match.group(1)):
                sys.exit(f"{source}: the cell of {name} is {match.group(1)}, which does not match {arguments.cells}")
            found[name] = dict(connection.findall(match.group(3)))
            pieces.append(body[last:match.start()])
            last = match.end()
    pieces.append(body[last:])
    body = "".join(pieces)
    missing = sorted(set(gates) - set(found))
    if missing:
        sys.exit(f"{source}: no gate {missing[0]}")

    declarations = []
    assigns = []
    ports = []
    for name in gates:
        for pin, net in found[name].items():
            port = port_name(name, pin)
            ports.append(port)
            if pin == arguments.output_pin:
                declarations.append(f"  input {port};\n  wire {port};\n")
                assigns.append(f"  assign {net} = {port} ;\n")
            else:
                declarations.append(f"  output {port};\n  wire {port};\n")
                assigns.append(f"  assign {port} = {net} ;\n")
    head = head[:-1].rstrip() + ", " + ", ".join(ports) + ")"
    Path(target).write_text(text[:start] + head + ";\n" + "".join(declarations) + body + "".join(assigns) + text[end:])


pairs = [item.split(":", 1) for item in arguments.files]
gates = gates_in(Path(pairs[0][0]).read_text())
if not gates:
    sys.exit(f"{pairs[0][0]}: no instance matches {arguments.instances}")
for source, target in pairs:
    cut(source, target, gates)

if arguments.stages:
    source, target = (Path(folder) for folder in arguments.stages)
    shutil.copytree(source, target)
    for line in (source / "ladder.txt").read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "stage":
            cut(source / fields[2], target / fields[2], gates)

Path(arguments.clocks).write_text("".join(port_name(name, arguments.output_pin) + "\n" for name in gates))
print(f"{len(gates)} gates cut: " + " ".join(gates))
