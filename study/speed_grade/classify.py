#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CLASSES = {
    "bank_read": "bank read",
    "parity": "parity arrays",
    "history": "history and interleave",
    "mesh": "mesh link stations",
    "packing": "gearbox packing",
    "row_station": "row stations",
    "top_ports": "top ports",
    "boundary": "partition boundaries",
    "unclassified": "unclassified",
}
PARTITION = re.compile(r"^(u_lane\d|u_gearbox)/")
BANK = re.compile(r"g_bank\[\d+\]\.(u_sram\.u_macro|read_(high|low)_q)")
PARITY = re.compile(r"^(g_row\[\d+\]\.u_parity\.|stage1_|row_q\[|row_valid_q)")
HISTORY = re.compile(r"^(hist_in_q|hist_out_q|g_piece\[\d+\]\.delay_q|set_count_q|write_pointer_q)")


def split(pin, level):
    """(part, instance inside its part, or None for a port) of a pin name"""
    if "/" not in pin:
        return level if level in ("lane", "gearbox") else "top", None
    match = PARTITION.match(pin)
    if match and level in ("top", "flat"):
        part = "gearbox" if match[1] == "u_gearbox" else match[1]
        inside = pin[match.end():]
        return part, inside.rsplit("/", 1)[0] if "/" in inside else ""
    part = level if level in ("lane", "gearbox") else "top"
    return part, pin.rsplit("/", 1)[0]


def classify(level, end, start):
    end_part, end_cell = split(end, level)
    start_part, start_cell = split(start, level)
    top_level = level in ("top", "flat")
    cells = [cell for cell in (start_cell, end_cell) if cell]
    if top_level and (end_cell is None or start_cell is None):
        return "top_ports"
    if not top_level and (end_cell is None or start_cell is None):
        return "boundary"
    if any(cell.startswith("u_mesh.") for cell in cells):
        return "mesh"
    if any(cell.startswith("u_out_station.") for cell in cells):
        return "row_station"
    if start_part != end_part:
        return "boundary"
    if end_part == "gearbox":
        return "packing"
    if any(BANK.search(cell) for cell in cells):
        return "bank_read"
    if PARITY.search(end_cell):
        return "parity"
    if HISTORY.search(end_cell):
        return "history"
    return "unclassified"


def read(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ValueError(f"{path}:{number}: {len(fields)} fields, not 6")
        rows.append({"slack": float(fields[0]), "end": fields[1], "start": fields[2], "from": fields[3],
                     "to": fields[4], "role": fields[5]})
    return rows


def group(level, rows):
    """{class: {"failing", "tns", "worst", "endpoints"}} over every endpoint, failing or not"""
    found = {}
    for row in rows:
        name = classify(level, row["end"], row["start"])
        entry = found.setdefault(name, {"failing": 0, "tns": 0.0, "worst": None, "endpoints": 0})
        entry["endpoints"] += 1
        if row["slack"] < 0:
            entry["failing"] += 1
            entry["tns"] += row["slack"]
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    return found


def main():
    parser = argparse.ArgumentParser(description="endpoints of a timing run by path class")
    parser.add_argument("action", choices=["worst", "table", "unclassified"])
    parser.add_argument("level", choices=["lane", "gearbox", "top", "flat"])
    parser.add_argument("endpoints")
    options = parser.parse_args()
    rows = read(options.endpoints)
    if not rows:
        print(f"{options.endpoints}: no endpoint", file=sys.stderr)
        return 1
    found = group(options.level, rows)
    if options.action == "worst":
        print(" ".join(f"{name} {{{entry['worst']['end']}}}" for name, entry in found.items()))
    elif options.action == "table":
        for name in CLASSES:
            if name in found:
                entry = found[name]
                print(f"{CLASSES[name]:<24} {entry['endpoints']:>7} {entry['failing']:>7} {entry['tns']:>10.1f} "
                      f"{entry['worst']['slack']:>8.1f}  {entry['worst']['start']} -> {entry['worst']['end']}")
    else:
        for row in rows:
            if row["slack"] < 0 and classify(options.level, row["end"], row["start"]) == "unclassified":
                print(f"{row['slack']:.2f}\t{row['end']}\t{row['start']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
