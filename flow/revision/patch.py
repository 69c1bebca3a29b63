"""Turns the release 1.3 plan into edits of the released top: the used spares, the nets that they join,
found by query in the start DEF, and the pins that move. Writes patch.tcl for the layout stage,
branches.txt for the routing session, used_spares.txt and plan.txt (each used cell with its distance from
the nets that it joins).

usage: python3 flow/revision/patch.py PLAN START_DEF OUT_FOLDER CELL_LEF..."""

import math
import re
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "spares"))
import defdata  # noqa: E402

OUTPUTS = {"Y", "QN", "H", "L", "CON", "SN", "GCLK"}
SPARE = re.compile(r"spare_(g\d+)_(\w+)$")


class Design:
    def __init__(self, def_file, lefs):
        layout = defdata.Layout(def_file, lefs)
        self.units = layout.units
        self.cells = {cell.name: cell for cell in layout.cells}
        self.nets = {}
        self.net_of = {}
        body = defdata.section(layout.text, "NETS")
        for entry in body.split("\n    - ")[1:]:
            head = entry.split("+", 1)[0]
            name = head.split(None, 1)[0].replace("\\", "")
            pins = [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[name] = pins
            for pin in pins:
                self.net_of[pin] = name

    def centre(self, name):
        return self.cells[name].centre

    def driver(self, net):
        found = [(cell, pin) for cell, pin in self.nets[net] if cell != "PIN" and pin in OUTPUTS]
        if len(found) != 1:
            raise SystemExit(f"patch: net {net} has {len(found)} drivers")
        return found[0]

    def sinks(self, net):
        return [(cell, pin) for cell, pin in self.nets[net] if cell != "PIN" and pin not in OUTPUTS]

    def buffered(self, port):
        if port not in self.nets:
            raise SystemExit(f"patch: no port net {port}")
        buffers = [cell for cell, pin in self.sinks(port) if self.cells[cell].master.startswith("BUF")]
        if len(buffers) != 1:
            raise SystemExit(f"patch: port {port} feeds {len(buffers)} buffers")
        return self.net_of[(buffers[0], "Y")]

    def port_driver(self, port):
        cell, _ = self.driver(port)
        if not self.cells[cell].master.startswith("BUF"):
            raise SystemExit(f"patch: output {port} is driven by {self.cells[cell].master}, not a buffer")
        return cell

    def clock_nets(self, port):
        found, todo = [], [port]
        while todo:
            net = todo.pop()
            found.append(net)
            for cell, pin in self.sinks(net):
                if self.cells[cell].master.startswith(("BUF", "INV", "CLKBUF")) and pin == "A":
                    todo.append(self.net_of[(cell, "Y")])
        return found


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def nearest_pin(design, net, point):
    pins = [pin for pin in design.nets[net] if pin[0] != "PIN"]
    return min(pins, key=lambda pin: distance(design.centre(pin[0]), point))


def main():
    plan_file, def_file, out, *lefs = sys.argv[1:]
    plan = tomllib.loads(Path(plan_file).read_text())
    design = Design(def_file, lefs)
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)

    cells = list(plan["cell"])
    for hold in plan.get("spare_hold", []):
        if hold.get("use"):
            cell, pin = hold["ahead_of"].split("/")
            target = next(entry for entry in cells if entry["spare"] == cell)
            source = target["inputs"][pin]
            target["inputs"] = dict(target["inputs"], **{pin: f"{source}_held"})
            cells.append({"spare": hold["spare"], "output": f"{source}_held", "inputs": {"A": source}})

    new_nets = {entry["output"] for entry in cells}
    moves = []          # (cell, pin, from net, to net)
    lines = []
    chain_link = None

    for entry in cells:
        spare = entry["spare"]
        match = SPARE.match(spare)
        if not match or spare not in design.cells:
            raise SystemExit(f"patch: {spare} is no spare of the start layout")
        group = match.group(1)
        low, high = f"spare_{group}_low", f"spare_{group}_high"
        here = design.centre(spare)
        output_pin = "QN" if design.cells[spare].master.startswith("SDF") else "Y"
        joined = []
        for pin, source in entry["inputs"].items():
            if design.net_of.get((spare, pin)) != low:
                raise SystemExit(f"patch: {spare}/{pin} is not on {low}")
            if source in new_nets:
                net = source
            elif source == "high":
                net = high
            elif source.startswith("inverse:"):
                port_net = design.buffered(source.split(":", 1)[1])
                inverters = [cell for cell, cell_pin in design.sinks(port_net)
                             if design.cells[cell].master.startswith("INV")]
                if not inverters:
                    raise SystemExit(f"patch: nothing inverts {source}")
                inverter = min(inverters, key=lambda cell: distance(design.centre(cell), here))
                net = design.net_of[(inverter, "Y")]
            elif source.startswith("drive:"):
                net = design.net_of[(design.port_driver(source.split(":", 1)[1]), "A")]
            elif source.startswith("leaf:"):
                leaves = [net for net in design.clock_nets(source.split(":", 1)[1])
                          if any(cell_pin == "CLK" for _, cell_pin in design.sinks(net))]
                net = min(leaves, key=lambda leaf: distance(design.centre(nearest_pin(design, leaf, here)[0]), here))
            elif source.startswith("chain:"):
                if chain_link is None:
                    clock = source.split(":", 1)[1]
                    flops = {cell for leaf in design.clock_nets(clock) for cell, cell_pin in design.sinks(leaf)
                             if cell_pin == "CLK"}
                    links = []
                    for flop in flops:
                        link = design.net_of.get((flop, "QN"))
                        for cell, cell_pin in design.sinks(link) if link else []:
                            if cell_pin == "SI" and cell in flops:
                                added = (distance(design.centre(flop), here) + distance(here, design.centre(cell))
                                         - distance(design.centre(flop), design.centre(cell)))
                                links.append((added, flop, cell, link))
                    if not links:
                        raise SystemExit(f"patch: no scan link on {clock}")
                    chain_link = min(links)
                _, previous, following, link = chain_link
                if pin == "SI":
                    net = link
                    moves.append((following, "SI", link, entry["output"]))
                elif pin == "SE":
                    net = design.net_of[(following, "SE")]
                else:
                    raise SystemExit(f"patch: chain names SI or SE, not {pin}")
            elif source in design.nets:
                net = design.buffered(source)
            else:
                raise SystemExit(f"patch: {spare}/{pin} names {source}, which is neither a new net nor a port")
            moves.append((spare, pin, low, net))
            if net not in new_nets:
                joined.append((pin, net, distance(design.centre(nearest_pin(design, net, here)[0]), here)))
        if design.net_of.get((spare, output_pin)) is not None:
            raise SystemExit(f"patch: {spare}/{output_pin} is not open")
        moves.append((spare, output_pin, None, entry["output"]))
        if "split" in entry:
            buffer = design.port_driver(entry["split"])
            moves.append((buffer, "A", design.net_of[(buffer, "A")], entry["output"]))
        text = ", ".join(f"{pin} {net} {reach:.1f} um" for pin, net, reach in joined) or "new nets only"
        lines.append(f"{spare:<18} {design.cells[spare].master:<22} {entry['output']:<22} {text}")

    # nets that gain or lose pins, with the pin that anchors each new branch to the released wiring
    touched = {}
    for cell, pin, old, new in moves:
        if old is not None:
            touched.setdefault(old, {"added": [], "removed": []})["removed"].append(f"{cell}/{pin}")
        if new not in new_nets:
            touched.setdefault(new, {"added": [], "removed": []})["added"].append(f"{cell}/{pin}")
    members = {net: [] for net in new_nets}
    for cell, pin, old, new in moves:
        if new in new_nets:
            members[new].append(f"{cell}/{pin}")
    with open(out / "branches.txt", "w") as handle:
        handle.write("# written by flow/revision/patch.py\n")
        for net in sorted(new_nets):
            handle.write(f"new {net} pins {' '.join(members[net])}\n")
        for net in sorted(touched):
            added, removed = touched[net]["added"], touched[net]["removed"]
            kept = [pin for pin in design.nets[net] if f"{pin[0]}/{pin[1]}" not in removed and pin[0] != "PIN"]
            anchor = "-"
            if added:
                points = [design.centre(pin.split("/")[0]) for pin in added]
                middle = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                anchor = "/".join(min(kept, key=lambda pin: distance(design.centre(pin[0]), middle)))
            handle.write(f"touched {net} anchor {anchor} added {' '.join(added) or '-'} "
                         f"removed {' '.join(removed) or '-'}\n")

    with open(out / "patch.tcl", "w") as handle:
        handle.write("# written by flow/revision/patch.py\n")
        for net in sorted(new_nets):
            handle.write(f"odb::dbNet_create $block {net}\n")
        used = sorted({cell for cell, _, _, _ in moves if cell.startswith("spare_")})
        for cell in used:
            handle.write(f"[$block findInst {cell}] setDoNotTouch 0\n")
        for cell, pin, old, new in moves:
            handle.write(f"move_pin {{{cell}}} {pin} {{{new}}}\n")
    (out / "used_spares.txt").write_text("# written by flow/revision/patch.py\n" + "\n".join(used) + "\n")

    with open(out / "plan.txt", "w") as handle:
        handle.write(f"{'spare':<18} {'master':<22} {'output':<22} inputs from released nets, distance\n")
        handle.write("\n".join(lines) + "\n")
        if chain_link:
            added, previous, following, link = chain_link
            handle.write(f"chain link {link}: {previous} -> spare -> {following}, {added:.1f} um longer\n")
        handle.write(f"{len(new_nets)} new nets, {len(touched)} released nets touched, "
                     f"{len(new_nets) + len(touched)} in all\n")
    print(open(out / "plan.txt").read(), end="")


if __name__ == "__main__":
    main()
