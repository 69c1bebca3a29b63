"""Wiring of the nets that the release 1.3 change touches, on the DEF's own elements: segments, vias and
patches, each one line of a net's routing.

  prune  PATCHED_DEF BRANCHES OUT_DEF CELL_LEF...
         deletes from each touched net the elements that no longer join two of its released pins (the
         stub to a pin that the change took away), and writes the DEF for the routing session
  scratch-drc REPORT PRUNED_DEF BRANCHES CELL_LEF...
         sets aside the routing session's markers on the pins that it let go, and fails on any other
  splice PRUNED_DEF ROUTED_DEF BRANCHES OUT_TCL SHAPES CELL_LEF...
         writes the commands that encode each touched net's kept elements and new branch, and each new
         net's wiring, into the changed database, and the boxes of every added and removed shape"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "spares"))
import defdata  # noqa: E402

ELEMENT = re.compile(r"(?:\+ ROUTED|NEW) (M\d)( TAPER)? \( (-?\d+) (-?\d+) \)"
                     r"(?: \( (\S+) (\S+) \)| (VIA\d\d)| RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))?$")
HALF_WIDTH = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 12}
VIA_HALF = 20
TOUCH = 10


def read_branches(path):
    new, touched = {}, {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        words = line.split()
        if words[0] == "new":
            new[words[1]] = words[3:]
        else:
            fields = dict(zip(words[2::2], words[3::2]))
            lists = line.split(" added ")[1].split(" removed ")
            touched[words[1]] = {"anchor": fields["anchor"],
                                 "added": [pin for pin in lists[0].split() if pin != "-"],
                                 "removed": [pin for pin in lists[1].split() if pin != "-"]}
    return new, touched


def net_entries(text):
    """(start, end, name, match, routing lines) of every net entry in the NETS section."""
    start = text.index("\nNETS ")
    stop = text.index("END NETS", start)
    for match in re.finditer(r"\n    - (\S+)(.*?;)(?=\n)", text[start:stop], re.S):
        elements = []
        for line in match.group(2).split("\n"):
            stripped = line.strip()
            if stripped.startswith(("+ ROUTED", "NEW")):
                elements.append(stripped)
            elif elements and stripped:
                raise SystemExit(f"wires: {match.group(1)} has more after its routing: {stripped}")
        yield (start + match.start(), start + match.end(), match.group(1).replace("\\", ""), match, elements)


def parse(line):
    match = ELEMENT.match(re.sub(r"\s*;$", "", line.strip()))
    if not match:
        raise SystemExit(f"wires: unread routing element: {line}")
    layer, taper, x, y, x2, y2, via, rx0, ry0, rx1, ry1 = match.groups()
    x, y = int(x), int(y)
    if via:
        return {"kind": "via", "layer": layer, "via": via, "point": (x, y), "taper": bool(taper)}
    if rx0 is not None:
        return {"kind": "rect", "layer": layer, "point": (x, y), "rect": tuple(int(v) for v in (rx0, ry0, rx1, ry1)),
                "taper": bool(taper)}
    if x2 is None:
        raise SystemExit(f"wires: a lone point is no element: {line}")
    end = (x if x2 == "*" else int(x2), y if y2 == "*" else int(y2))
    return {"kind": "segment", "layer": layer, "point": (x, y), "end": end, "taper": bool(taper)}


def layers_of(element):
    if element["kind"] == "via":
        low = int(element["via"][3])
        return {f"M{low}", f"M{low + 1}"}
    return {element["layer"]}


def on(point, element, slack=0):
    if element["kind"] != "segment":
        return abs(point[0] - element["point"][0]) <= slack and abs(point[1] - element["point"][1]) <= slack
    (x0, y0), (x1, y1) = element["point"], element["end"]
    return (min(x0, x1) - slack <= point[0] <= max(x0, x1) + slack
            and min(y0, y1) - slack <= point[1] <= max(y0, y1) + slack)


def joined(a, b):
    if not layers_of(a) & layers_of(b):
        return False
    if a["kind"] == "rect" or b["kind"] == "rect":
        other = b if a["kind"] == "rect" else a
        rect = a if a["kind"] == "rect" else b
        return on(rect["point"], other) or (other["kind"] == "segment" and on(other["end"], rect))
    if a["kind"] == "segment" and b["kind"] == "segment":
        return (on(a["point"], b) or on(a["end"], b) or on(b["point"], a) or on(b["end"], a))
    if a["kind"] == "via":
        return on(a["point"], b)
    return on(b["point"], a)


class Pins:
    """M1 pin rectangles of placed cells, in DEF units."""

    def __init__(self, text, lefs, units):
        self.units = units
        self.shapes = {}
        for lef in lefs:
            macro = None
            for line in open(lef):
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro, pin, layer = words[1], None, None
                    self.shapes[macro] = {"size": None, "pins": {}}
                elif macro and words[:1] == ["SIZE"]:
                    self.shapes[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["PIN"]:
                    pin = words[1]
                elif macro and words[:1] == ["LAYER"]:
                    layer = words[1]
                elif macro and pin and layer in ("M1", "M2") and words[:1] == ["RECT"]:
                    rect = tuple(float(v) for v in words[1:5])
                    self.shapes[macro]["pins"].setdefault(pin, []).append((layer, rect))
        self.cells = {}
        body = defdata.section(text, "COMPONENTS")
        for match in re.finditer(r"- (\S+) (\S+)(?: \+ SOURCE \S+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", body):
            self.cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                            match.group(5))

    def rects(self, cell, pin):
        master, x, y, orient = self.cells[cell]
        width, height = self.shapes[master]["size"]
        found = []
        for layer, (x0, y0, x1, y1) in self.shapes[master]["pins"].get(pin, []):
            if orient == "N":
                box = (x0, y0, x1, y1)
            elif orient == "FS":
                box = (x0, height - y1, x1, height - y0)
            elif orient == "FN":
                box = (width - x1, y0, width - x0, y1)
            elif orient == "S":
                box = (width - x1, height - y1, width - x0, height - y0)
            else:
                raise SystemExit(f"wires: orientation {orient} of {cell}")
            found.append((layer, tuple(round(v * self.units) for v in (box[0] + x / self.units, box[1] + y / self.units,
                                                                        box[2] + x / self.units, box[3] + y / self.units))))
        if not found:
            raise SystemExit(f"wires: no M1 or M2 shape for {cell}/{pin}")
        return found

    def touches(self, cell, pin, element):
        return bool(self.touch_layers(cell, pin, element))

    def touch_layers(self, cell, pin, element):
        """Layers on which a via's point, a segment's centre line or a patch lies on the pin's shape."""
        found = set()
        for layer, (x0, y0, x1, y1) in self.rects(cell, pin):
            if layer not in layers_of(element):
                continue
            if element["kind"] == "segment":
                (sx0, sy0), (sx1, sy1) = element["point"], element["end"]
                if (min(sx0, sx1) <= x1 + TOUCH and max(sx0, sx1) >= x0 - TOUCH
                        and min(sy0, sy1) <= y1 + TOUCH and max(sy0, sy1) >= y0 - TOUCH):
                    found.add(layer)
            elif element["kind"] == "rect":
                px, py = element["point"]
                r = element["rect"]
                if px + r[0] <= x1 and px + r[2] >= x0 and py + r[1] <= y1 and py + r[3] >= y0:
                    found.add(layer)
            else:
                px, py = element["point"]
                if x0 - TOUCH <= px <= x1 + TOUCH and y0 - TOUCH <= py <= y1 + TOUCH:
                    found.add(layer)
        return found


def prune(elements, terminals, pins):
    """Indices of the elements that still join the terminal pins. A via stays only while both of its
    layers connect, so that a via left on a removed pin goes even where a kept wire passes over it."""
    alive = set(range(len(elements)))
    wires = {i for i in alive if elements[i]["kind"] != "rect"}
    neighbours = {i: {j for j in alive if j != i and joined(elements[i], elements[j])} for i in alive}
    pin_layers = {i: set().union(*[pins.touch_layers(*terminal.split("/", 1), elements[i]) for terminal in terminals])
                  for i in alive}

    def connected_layers(i):
        found = set(pin_layers[i])
        for j in neighbours[i] & alive & wires:
            found |= layers_of(elements[i]) & layers_of(elements[j])
        return found

    changed = True
    while changed:
        changed = False
        for i in sorted(alive & wires):
            if elements[i]["kind"] == "via":
                needed = len(connected_layers(i)) < 2
            else:
                needed = len(neighbours[i] & alive & wires) + len(pin_layers[i] and [1]) <= 1
            if needed:
                alive.discard(i)
                changed = True
        for i in sorted(alive - wires):
            if not neighbours[i] & alive & wires:
                alive.discard(i)
                changed = True
    return alive


def check_joined(name, elements, keep, terminals, pins):
    """Every terminal that the released wiring reached is still reached, and all by one piece."""
    reached = [t for t in terminals if any(pins.touches(*t.split("/", 1), element) for element in elements)]
    if len(reached) < 2:
        return
    start = next(i for i in keep if pins.touches(*reached[0].split("/", 1), elements[i]))
    seen, todo = {start}, [start]
    while todo:
        i = todo.pop()
        for j in keep:
            if j not in seen and joined(elements[i], elements[j]):
                seen.add(j)
                todo.append(j)
    for terminal in reached:
        if not any(pins.touches(*terminal.split("/", 1), elements[i]) for i in seen):
            raise SystemExit(f"prune: {name} no longer joins {reached[0]} and {terminal}")


def run_prune(patched_def, branches_file, out_def, lefs):
    text = open(patched_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = Pins(text, lefs, units)
    new, touched = read_branches(branches_file)
    pieces, removed = [], []
    last = 0
    for start, end, name, match, lines in net_entries(text):
        if name not in touched or not touched[name]["removed"]:
            continue
        body = match.group(2)
        head = body.split("+ ROUTED", 1)[0].rstrip() if "+ ROUTED" in body else body[:-1].rstrip()
        terminals = [f"{cell.replace(chr(92), '')}/{pin}" for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                     if cell != "PIN"]
        terminals = [terminal for terminal in terminals if terminal not in touched[name]["added"]]
        elements = [parse(line) for line in lines]
        keep = prune(elements, terminals, pins)
        for pin in touched[name]["removed"]:
            still = [lines[i] for i in keep if pins.touches(*pin.split("/", 1), elements[i])]
            if still:
                raise SystemExit(f"prune: {name} still reaches {pin} by {still[0]}")
        check_joined(name, elements, keep, terminals, pins)
        removed += [f"{name} {lines[i]}" for i in range(len(lines)) if i not in keep]
        kept = [re.sub(r"^(\+ ROUTED|NEW) ", "", re.sub(r"\s*;$", "", lines[i])) for i in sorted(keep)]
        entry = head
        for number, line in enumerate(kept):
            entry += ("\n      + ROUTED " if number == 0 else "\n      NEW ") + line
        pieces += [text[last:start], f"\n    - {match.group(1)}{entry} ;"]
        last = end
        print(f"prune: {name}: {len(lines) - len(keep)} of {len(lines)} elements removed")
    pieces.append(text[last:])
    Path(out_def).write_text("".join(pieces))
    Path(out_def).with_suffix(".removed.txt").write_text("".join(f"{line}\n" for line in removed))


def encode(name, elements, tcl):
    tcl.append(f"set wire [[$block findNet {{{name}}}] getWire]")
    tcl.append("if {$wire ne \"NULL\"} { odb::dbWire_destroy $wire }")
    if not elements:
        return
    tcl.append(f"$encoder begin [odb::dbWire_create [$block findNet {{{name}}}]]")
    for element in elements:
        layer = element["layer"]
        tcl.append(f"$encoder newPath [$tech findLayer {layer}] ROUTED")
        tcl.append(f"$encoder addPoint {element['point'][0]} {element['point'][1]}")
        if element["kind"] == "segment":
            tcl.append(f"$encoder addPoint {element['end'][0]} {element['end'][1]}")
        elif element["kind"] == "via":
            tcl.append(f"$encoder addTechVia [$tech findVia {element['via']}]")
        else:
            tcl.append(f"$encoder addRect {' '.join(str(v) for v in element['rect'])}")
    tcl.append("$encoder end")


def box(element, units):
    if element["kind"] == "segment":
        half = HALF_WIDTH.get(element["layer"], 12)
        (x0, y0), (x1, y1) = element["point"], element["end"]
        corners = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        layer = element["layer"]
    elif element["kind"] == "via":
        x, y = element["point"]
        corners = (x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)
        layer = f"V{element['via'][3]}"
    else:
        x, y = element["point"]
        r = element["rect"]
        corners = (x + r[0], y + r[1], x + r[2], y + r[3])
        layer = element["layer"]
    return layer, " ".join(f"{v / units:.3f}" for v in corners)


def run_splice(pruned_def, routed_def, branches_file, out_tcl, shapes_file, lefs):
    pruned, routed = open(pruned_def).read(), open(routed_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", pruned).group(1))
    new, touched = read_branches(branches_file)
    wanted = set(new) | set(touched)
    kept = {name: [parse(line) for line in lines] for _, _, name, _, lines in net_entries(pruned) if name in wanted}
    branch = {name: [parse(line) for line in lines] for _, _, name, _, lines in net_entries(routed)
              if name in wanted}
    tcl = ["# written by flow/revision/wires.py", "set encoder [odb::dbWireEncoder]"]
    shapes = ["# written by flow/revision/wires.py: boxes in um of every added and removed shape"]
    for name in sorted(wanted):
        routes = new.get(name) or touched[name]["added"]
        if routes and not branch.get(name):
            raise SystemExit(f"splice: {name} has new pins and no routed branch")
        if any(element["taper"] for element in kept.get(name, []) + branch.get(name, [])):
            raise SystemExit(f"splice: {name} has a tapered element")
        encode(name, kept.get(name, []) + branch.get(name, []), tcl)
        for element in branch.get(name, []):
            layer, corners = box(element, units)
            shapes.append(f"added {layer} {corners}")
    for line in open(Path(pruned_def).with_suffix(".removed.txt")):
        _, element_text = line.split(" ", 1)
        layer, corners = box(parse(element_text.strip()), units)
        shapes.append(f"removed {layer} {corners}")
    pins = Pins(pruned, lefs, units)
    for cell in sorted({pin.split("/")[0] for pins_of in new.values() for pin in pins_of if pin.startswith("spare_")}):
        master, x, y, _ = pins.cells[cell]
        width, height = pins.shapes[master]["size"]
        shapes.append(f"cell {cell} {x / units:.3f} {y / units:.3f} {x / units + width:.3f} {y / units + height:.3f}")
    Path(out_tcl).write_text("\n".join(tcl) + "\n")
    Path(shapes_file).write_text("\n".join(shapes) + "\n")
    print(f"splice: {len(wanted)} nets encoded, {len(shapes) - 1} boxes")


def run_scratch_drc(report, pruned_def, branches_file, lefs):
    """The routing session lets go every pin of a touched net but its anchor and new pins, so the router
    sees the net's held wires on those pins as shorts and small areas. Such markers are set aside; any
    other marker fails."""
    text = open(pruned_def).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = Pins(text, lefs, units)
    new, touched = read_branches(branches_file)
    let_go, let_go_pins = {}, {}
    for _, _, name, match, _ in net_entries(text):
        if name in touched and touched[name]["added"]:
            stay = {touched[name]["anchor"], *touched[name]["added"]}
            head = match.group(2).split("+", 1)[0]
            let_go_pins[name] = [(cell.replace(chr(92), ""), pin) for cell, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                                 if cell != "PIN" and f"{cell.replace(chr(92), '')}/{pin}" not in stay]
            let_go[name] = {cell for cell, _ in let_go_pins[name]}
    markers = re.split(r"\nviolation type: ", "\n" + open(report).read())[1:]
    left = []
    for marker in markers:
        sources = re.search(r"srcs: (.*)", marker).group(1).split()
        nets = [source[4:] for source in sources if source.startswith("net:")]
        cells = [source.split(":", 1)[1].split("/")[0].replace(chr(92), "") for source in sources
                 if source.startswith(("iterm:", "inst:"))]
        if len(nets) == 1 and nets[0] in let_go and cells and all(cell in let_go[nets[0]] for cell in cells):
            continue
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", marker)
        if len(nets) == 1 and nets[0] in let_go and not cells and box:
            x0, y0, x1, y1 = (round(float(value) * units) for value in box.groups()[:4])
            if any(layer == box.group(5) and x0 <= rect[2] and x1 >= rect[0] and y0 <= rect[3] and y1 >= rect[1]
                   for cell, pin in let_go_pins[nets[0]] for layer, rect in pins.rects(cell, pin)):
                continue
        left.append(marker.split("\n")[0] + " " + " ".join(sources))
    print(f"scratch drc: {len(markers)} markers, {len(markers) - len(left)} on pins let go in the session, "
          f"{len(left)} other")
    for line in left:
        print(f"  {line}")
    return 1 if left else 0


if __name__ == "__main__":
    command, *arguments = sys.argv[1:]
    if command == "prune":
        run_prune(arguments[0], arguments[1], arguments[2], arguments[3:])
    elif command == "splice":
        run_splice(*arguments[:5], arguments[5:])
    elif command == "scratch-drc":
        sys.exit(run_scratch_drc(*arguments[:3], arguments[3:]))
    else:
        raise SystemExit(f"wires: unknown command {command}")
