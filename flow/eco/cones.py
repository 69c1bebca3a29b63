"""Fan-in cones of chosen registers in a synthesized netlist, as a patch for the layout's ECO stage."""

import argparse
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "H", "L"}
STATEMENT = re.compile(r"^\s*(?P<master>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\((?P<body>.*?)\)\s*;",
                       re.M | re.S)
ASSIGN = re.compile(r"^\s*assign\s+(?P<left>\\\S+|[^\s=]+)\s*=\s*(?P<right>\\\S+|[^\s;]+)\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in STATEMENT.finditer(text):
        if match["master"] in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(match["body"])}
        cells[net_name(match["name"])] = (match["master"], pins)
    aliases = {net_name(m["left"]): net_name(m["right"]) for m in ASSIGN.finditer(text)}
    return cells, aliases


def resolve(net, aliases):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def sequential(master):
    return master.startswith(("DFF", "SDF", "DHL", "DLL", "ICG"))


# A cone stops at registers, partitions and ports, and names each of its inputs by the cell and pin that
# drive it, so that the ECO stage can find them in the routed database, whose gates and nets are named anew.
def cones(cells, aliases, targets):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[resolve(net, aliases)] = (name, pin)

    gates = set()
    inputs = {}
    stack = [resolve(cells[target][1]["D"], aliases) for target in targets]
    while stack:
        net = stack.pop()
        if net in inputs or re.fullmatch(r"1'b[01]", net):
            continue
        driver = drivers.get(net)
        if driver is None:
            inputs[net] = ("port", net, "")
            continue
        name, pin = driver
        master = cells[name][0]
        if sequential(master) or not master.endswith(("_R", "_L", "_SL")):
            inputs[net] = ("cell", name, pin)
            continue
        if name in gates:
            continue
        gates.add(name)
        for input_pin, input_net in cells[name][1].items():
            if input_pin not in OUTPUT_PINS:
                stack.append(resolve(input_net, aliases))
    return gates, inputs


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--registers", required=True, help="regular expression of the registers' names")
    parser.add_argument("--prefix", default="eco_", help="prefix of the new cells' and nets' names")
    parser.add_argument("--out", required=True, help="patch, as Tcl lists")
    args = parser.parse_args()

    cells, aliases = read_netlist(args.netlist)
    targets = sorted(name for name, (master, _) in cells.items()
                     if sequential(master) and re.search(args.registers, name))
    if not targets:
        sys.exit(f"no register of {args.netlist} matches {args.registers}")
    gates, inputs = cones(cells, aliases, targets)

    # new names for the cells and for the nets inside the cones
    def new_net(net):
        net = resolve(net, aliases)
        if re.fullmatch(r"1'b[01]", net):
            return ["constant", net[-1]]
        if net in inputs:
            kind, name, pin = inputs[net]
            return [kind, name, pin]
        return ["net", args.prefix + net.strip("_").replace("$", "_")]

    with open(args.out, "w") as out:
        out.write(f"# written by flow/eco/cones.py from {args.netlist}\n")
        out.write("set eco_targets {\n")
        for target in targets:
            out.write(f"    {{{tcl_word(target)} {{{' '.join(map(tcl_word, new_net(cells[target][1]['D'])))}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for gate in sorted(gates):
            master, pins = cells[gate]
            connections = " ".join(f"{{{pin} {{{' '.join(map(tcl_word, new_net(net)))}}}}}"
                                   for pin, net in sorted(pins.items()))
            out.write(f"    {{{tcl_word(args.prefix + gate.strip('_'))} {master} {{{connections}}}}}\n")
        out.write("}\n")

    masters = Counter(cells[gate][0] for gate in gates)
    print(f"{len(targets)} registers, {len(gates)} cells in their cones, {len(inputs)} cone inputs")
    for name in sorted({name for kind, name, _ in inputs.values() if kind == "cell"} - set(targets)):
        print(f"input from {name}")
    for net, (kind, name, _) in sorted(inputs.items()):
        if kind == "port":
            print(f"input from port or undriven net {name}")
    for master, count in sorted(masters.items()):
        print(f"{count:5d} {master}")


if __name__ == "__main__":
    main()
