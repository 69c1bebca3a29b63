"""Reads what the spare cells' scripts need from a DEF and the cell LEFs: rows, placed cells and signal
wiring on chosen layers."""

import re
from dataclasses import dataclass

FILL_PREFIXES = ("FILLER", "DECAP")
REGISTER_PREFIXES = ("SDFH", "SDFL", "DFFH", "DFFL", "DFFASRHQN", "ASYNC_DFFH")


@dataclass
class Cell:
    name: str
    master: str
    x: float
    y: float
    orient: str
    width: float
    height: float
    status: str

    @property
    def centre(self):
        return (self.x + self.width / 2, self.y + self.height / 2)

    @property
    def fill(self):
        return self.master.startswith(FILL_PREFIXES)

    @property
    def register(self):
        return self.master.startswith(REGISTER_PREFIXES)


@dataclass
class Row:
    name: str
    x: float
    y: float
    orient: str
    sites: int
    step: float
    height: float

    @property
    def x_end(self):
        return self.x + self.sites * self.step


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        master = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    start = text.find(f"\n{name} ")
    if start < 0:
        return ""
    return text[start:text.index(f"END {name}", start)]


class Layout:
    def __init__(self, def_file, lefs):
        self.text = open(def_file).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", self.text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.text).groups()
        self.die = tuple(int(value) / self.units for value in die)
        self.sizes = cell_sizes(lefs)
        self.row_height = 0.27
        self.rows = list(self.read_rows())
        self.cells = list(self.read_cells())

    def read_rows(self):
        pattern = r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;"
        for match in re.finditer(pattern, self.text, re.M):
            name, x, y, orient, sites, step = match.groups()
            yield Row(name, int(x) / self.units, int(y) / self.units, orient, int(sites),
                      int(step) / self.units, self.row_height)

    def read_cells(self):
        body = section(self.text, "COMPONENTS")
        pattern = r"- (\S+) (\S+)((?: \+ (?!PLACED|FIXED|COVER)\S+(?: \S+)*?)*) \+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)"
        for match in re.finditer(pattern, body):
            name, master, _, status, x, y, orient = match.groups()
            width, height = self.sizes.get(master, (0.0, 0.0))
            yield Cell(name.replace("\\", ""), master, int(x) / self.units, int(y) / self.units, orient,
                       width, height, status)

    def wires(self, layers):
        """Yields (net, layer, x0, y0, x1, y1) for each routed segment of a signal net on the layers."""
        body = section(self.text, "NETS")
        for entry in body.split("\n    - ")[1:]:
            net = entry.split(None, 1)[0].replace("\\", "")
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+)(?: TAPER| STYLE \d+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \) "
                                     r"\( (\S+) (\S+)(?: -?\d+)? \)", entry):
                layer, x0, y0, x1, y1 = match.groups()
                if layer not in layers:
                    continue
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                yield net, layer, x0 / self.units, y0 / self.units, x1 / self.units, y1 / self.units


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
