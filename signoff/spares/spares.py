#!/usr/bin/env python3
"""Spare figures of one level from its final DEF: spare and tie cell counts, their area and share of the
level's standard cells, complete groups, the spares' tie wiring against the list of used spares, and per
region of the plan the reach from each register to its nearest complete group. The last line is
"SPARES PASS <level>" or "SPARES FAIL <level>: <reasons>", and the exit status is 0 only on a pass."""

import argparse
import math
import re
import sys
import tomllib
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "spares"))
import defdata  # noqa: E402

ROW_HEIGHT = 0.27
SHARE_PERCENT = (1.5, 3.0)
TIES = ("tie_low", "tie_high")
SPARE = re.compile(r"spare_(g\d+)_(.+)$")
KIT_MASTER = re.compile(r".*_ASAP7_75t_(R|L|SL)$")


class Failed(Exception):
    """A check that cannot run: the level fails with this reason."""


def load_toml(path, what):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"{what} {path} is missing")
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Failed(f"{what} {path} is not valid TOML: {error}")


def read_boxes(entry, where):
    box = entry.get("box")
    if not isinstance(box, list) or not box:
        raise Failed(f"{where} has no box")
    found = box if isinstance(box[0], list) else [box]
    for one in found:
        if (not isinstance(one, list) or len(one) != 4
                or not all(isinstance(value, (int, float)) for value in one)
                or not (one[0] < one[2] and one[1] < one[3])):
            raise Failed(f"{where} has a box that is not [x0, y0, x1, y1] with x0 < x1 and y0 < y1: {one}")
    return [tuple(float(value) for value in one) for one in found]


def read_plan(path):
    plan = load_toml(path, "plan")
    level = plan.get("level")
    if not isinstance(level, str) or not level:
        raise Failed(f"plan {path} names no level")
    groups = plan.get("groups")
    if not isinstance(groups, int) or isinstance(groups, bool) or groups < 1:
        raise Failed(f"plan {path}: groups must be a whole number of at least 1, not {groups!r}")
    regions = plan.get("region")
    if not isinstance(regions, list) or not regions:
        raise Failed(f"plan {path} has no [[region]]")
    read = []
    for number, region in enumerate(regions, 1):
        name = region.get("name")
        if not isinstance(name, str) or not name:
            raise Failed(f"region {number} of plan {path} has no name")
        reach = region.get("reach_um")
        if not isinstance(reach, (int, float)) or isinstance(reach, bool) or reach <= 0:
            raise Failed(f"region '{name}' of plan {path} has no positive reach_um")
        read.append({"name": name, "boxes": read_boxes(region, f"region '{name}'"), "reach_um": float(reach)})
    keep_out = []
    for number, entry in enumerate(plan.get("keep_out", []), 1):
        name = entry.get("name") or f"keep-out {number}"
        keep_out.append({"name": name, "boxes": read_boxes(entry, f"keep-out '{name}'")})
    return {"level": level, "groups": groups, "regions": read, "keep_out": keep_out}


def read_group(path):
    group = load_toml(path, "group")
    cells = group.get("cell")
    if not isinstance(cells, list) or not cells:
        raise Failed(f"group {path} has no [[cell]]")
    masters = {}
    for number, cell in enumerate(cells, 1):
        name, master = cell.get("name"), cell.get("master")
        if not isinstance(name, str) or not name or not isinstance(master, str) or not master:
            raise Failed(f"cell {number} of group {path} lacks a name or a master")
        if name in masters or name in TIES:
            raise Failed(f"group {path} names the cell '{name}' twice")
        masters[name] = master
    for tie in TIES:
        if not isinstance(group.get(tie), str) or not group[tie]:
            raise Failed(f"group {path} has no {tie} master")
        masters[tie] = group[tie]
    return masters


def read_layout(def_file, lefs):
    for path in [def_file] + lefs:
        if not Path(path).is_file():
            raise Failed(f"{path} is missing")
    try:
        layout = defdata.Layout(def_file, lefs)
        body = defdata.section(layout.text, "COMPONENTS")
    except (AttributeError, ValueError, IndexError, UnicodeDecodeError) as error:
        raise Failed(f"DEF {def_file} could not be read ({type(error).__name__}: {error})")
    if not layout.sizes:
        raise Failed("the LEF files give no cell SIZE")
    declared = re.search(r"^COMPONENTS (\d+) ;", body.lstrip("\n"), re.M)
    if not declared:
        raise Failed(f"DEF {def_file} has no COMPONENTS section")
    entries = len(re.findall(r"^[ \t]*- ", body, re.M))
    if not int(declared.group(1)) == entries == len(layout.cells):
        raise Failed(f"DEF {def_file}: COMPONENTS declares {declared.group(1)}, holds {entries} entries, "
                     f"and {len(layout.cells)} were read with a placement")
    unsized = sorted({cell.master for cell in layout.cells
                      if cell.master not in layout.sizes and KIT_MASTER.match(cell.master)})
    if unsized:
        raise Failed(f"no LEF SIZE for the kit cells {', '.join(unsized[:5])}"
                     f"{' ...' if len(unsized) > 5 else ''} (is a cell LEF missing?)")
    return layout


def read_used(path):
    path = Path(path)
    if not path.is_file():
        raise Failed(f"used list {path} is missing")
    names = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 1:
            raise Failed(f"line {number} of used list {path} holds more than one name: {line.strip()}")
        name = words[0].replace("\\", "")
        if name in names:
            raise Failed(f"used list {path} names {name} twice")
        names.append(name)
    return names


def pin_directions(lefs, masters):
    """{master: {pin: direction}} for the given masters, from the LEF files."""
    found, master, pin = {}, None, None
    for lef in lefs:
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master, pin = (words[1] if words[1] in masters else None), None
            elif master and words[:1] == ["PIN"]:
                pin = words[1]
            elif master and pin and words[:1] == ["DIRECTION"]:
                found.setdefault(master, {})[pin] = words[1]
            elif master and words == ["END", master]:
                master, pin = None, None
    missing = sorted(set(masters) - set(found))
    if missing:
        raise Failed(f"the LEF files give no pins for {', '.join(missing)}")
    return found


NET_ENTRY = re.compile(r"^[ \t]*- (\S+)([^+;]*)", re.M)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def spare_pin_nets(layout, def_file):
    """{(instance, pin): net} for every pin of a spare_ instance that the DEF's NETS section connects."""
    body = defdata.section(layout.text, "NETS")
    declared = re.search(r"^NETS (\d+) ;", body.lstrip("\n"), re.M)
    if not declared:
        raise Failed(f"DEF {def_file} has no NETS section")
    entries = 0
    nets = {}
    for match in NET_ENTRY.finditer(body):
        entries += 1
        net = match.group(1).replace("\\", "")
        for instance, pin in CONNECTION.findall(match.group(2)):
            instance = instance.replace("\\", "")
            if not instance.startswith("spare_"):
                continue
            if (instance, pin) in nets:
                raise Failed(f"DEF {def_file}: pin {instance}/{pin} is on the nets {nets[instance, pin]} and {net}")
            nets[instance, pin] = net
    if entries != int(declared.group(1)):
        raise Failed(f"DEF {def_file}: NETS declares {declared.group(1)} and {entries} entries were read")
    return nets


def tie_wiring(spares, used, directions, nets, assume_used):
    """Spares wired into logic without being listed, listed spares still tied low, and spare inputs on no net."""
    unlisted, idle, floating = [], [], []
    for cell in spares:
        group = SPARE.match(cell.name).group(1)
        low = f"spare_{group}_low"
        listed = cell.name in used
        if listed and assume_used:
            continue
        inputs = [pin for pin, direction in directions[cell.master].items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions[cell.master].items() if direction == "OUTPUT"]
        on = {pin: nets.get((cell.name, pin)) for pin in inputs + outputs}
        floating += [f"{cell.name}/{pin}" for pin in inputs if on[pin] is None]
        if listed:
            if all(on[pin] == low for pin in inputs):
                idle.append(cell.name)
            continue
        wired = [f"{pin} on {on[pin]}" for pin in inputs if on[pin] not in (None, low)]
        wired += [f"{pin} on {on[pin]}" for pin in outputs if on[pin] is not None]
        if wired:
            unlisted.append(f"{cell.name} ({', '.join(wired)})")
    return unlisted, idle, floating


def standard(cell, sizes):
    return (cell.master in sizes and abs(cell.height - ROW_HEIGHT) < 1e-6 and not cell.fill
            and not cell.master.startswith("TAPCELL"))


def in_boxes(point, boxes):
    return any(defdata.inside(point, box) for box in boxes)


def nearest_group(point, groups):
    """(distance, group) to the complete group whose farthest cell centre is nearest to the point."""
    x, y = point
    best, best_group = math.inf, None
    for group, centres in groups.items():
        farthest = 0.0
        for cx, cy in centres:
            square = (x - cx) ** 2 + (y - cy) ** 2
            if square > farthest:
                farthest = square
                if farthest >= best:
                    break
        if farthest < best:
            best, best_group = farthest, group
    return math.sqrt(best), best_group


def measure(plan, masters, layout, lefs, nets, used=(), listed=False, assume_used=False):
    """Returns the report's lines and the list of failed figures."""
    lines, failed = [], []
    level, groups = plan["level"], plan["groups"]
    tie_names = set(TIES)
    cell_names = [name for name in masters if name not in tie_names]
    expected_ids = {f"g{number:02d}" for number in range(groups)}

    spares, ties, unknown, wrong_master = [], [], [], []
    members = {}
    released = []
    for cell in layout.cells:
        if not cell.name.startswith("spare_"):
            if standard(cell, layout.sizes):
                released.append(cell)
            continue
        match = SPARE.match(cell.name)
        if not match or match.group(2) not in masters or match.group(1) not in expected_ids:
            unknown.append(cell)
            continue
        group, kind = match.groups()
        (ties if kind in tie_names else spares).append(cell)
        members.setdefault(group, {})[kind] = cell
        if cell.master != masters[kind]:
            wrong_master.append(cell)
    unsized = sorted({cell.master for cell in spares + ties if cell.master not in layout.sizes})
    if unsized:
        raise Failed(f"no LEF SIZE for the spare masters {', '.join(unsized)}")

    # used spares
    spare_names = {cell.name for cell in spares}
    strangers = [name for name in used if name not in spare_names]
    if strangers:
        raise Failed(f"the used list names {', '.join(strangers[:4])}{' ...' if len(strangers) > 4 else ''}, "
                     f"not a spare cell of the DEF")
    used_cells = [cell for cell in spares if cell.name in used]
    used_groups = {SPARE.match(name).group(1) for name in used}
    free = [cell for cell in spares if cell.name not in used]
    complete = {group: [cell.centre for cell in kinds.values()] for group, kinds in sorted(members.items())
                if len(kinds) == len(masters) and group not in used_groups}
    incomplete = sorted(set(members) - set(complete) - used_groups)
    directions = pin_directions(lefs, {cell.master for cell in spares})
    unlisted, idle, floating = tie_wiring(spares, set(used), directions, nets, assume_used)

    added = free + ties
    released_area = sum(cell.width * cell.height for cell in released)
    added_area = sum(cell.width * cell.height for cell in added)
    if not released:
        raise Failed("the layout holds no standard cells besides the spares")
    count_share = 100.0 * len(added) / len(released)
    area_share = 100.0 * added_area / released_area
    in_keep_out = []
    for cell in spares + ties:
        names = [box["name"] for box in plan["keep_out"] if in_boxes(cell.centre, box["boxes"])]
        if names:
            in_keep_out.append((cell, " and ".join(names)))

    lines.append(f"{'figure':44}  {'value':>12}  {'limit':20}  result")

    def row(figure, value, limit, ok, reason=None):
        result = "report" if ok is None else ("PASS" if ok else "FAIL")
        lines.append(f"{figure:44}  {value:>12}  {limit:20}  {result}")
        if ok is False:
            failed.append(reason or figure)

    def some(names):
        return ", ".join(names[:4]) + (" ..." if len(names) > 4 else "")

    need = groups * len(cell_names) - len(used)
    row("spare cells (without ties)", f"{len(free)}", f"== {need}", len(free) == need,
        f"spare cells {len(free)}, planned {need}" + (f" after {len(used)} used" if used else ""))
    if listed:
        row("used spares, left out of these figures", f"{len(used_cells)}", "-", None)
    row("tie cells", f"{len(ties)}", f"== {groups * 2}", len(ties) == groups * 2,
        f"tie cells {len(ties)}, planned {groups * 2}")
    whole = groups - len(used_groups)
    row("complete groups", f"{len(complete)}", f"== {whole}", len(complete) == whole,
        f"complete groups {len(complete)}, planned {whole}"
        + (f" (incomplete: {', '.join(incomplete[:6])}{' ...' if len(incomplete) > 6 else ''})"
           if incomplete else ""))
    if listed:
        row("groups with a used spare", f"{len(used_groups)}", "-", None)
    row("spares with a master other than the group's", f"{len(wrong_master)}", "== 0", not wrong_master,
        "spares with another master: " + ", ".join(f"{cell.name} ({cell.master})" for cell in wrong_master[:4]))
    row("spare_ instances outside the plan's names", f"{len(unknown)}", "== 0", not unknown,
        "spare_ instances outside the plan's names: " + ", ".join(cell.name for cell in unknown[:4]))

    # tie wiring
    # Without a used list these rows show only on a failure, to keep release 1.2's reports as they were.
    if listed or unlisted:
        row("spares wired but not on the used list", f"{len(unlisted)}", "== 0", not unlisted,
            "spares wired but not on the used list: " + some(unlisted))
    if listed and assume_used:
        row("listed spares with all inputs still tied low", "-", "not checked", None)
    elif listed:
        row("listed spares with all inputs still tied low", f"{len(idle)}", "== 0", not idle,
            "listed spares with all inputs still tied low: " + some(idle))
    if listed or floating:
        row("spare inputs on no net", f"{len(floating)}", "== 0", not floating,
            "spare inputs on no net: " + some(floating))

    row("spare and tie area (um2)", f"{added_area:.2f}", "-", None)
    row("released standard cells", f"{len(released)}", "-", None)
    row("released standard-cell area (um2)", f"{released_area:.2f}", "-", None)
    low, high = SHARE_PERCENT
    row("share of standard-cell count (%)", f"{count_share:.2f}", f"{low} to {high}",
        low <= count_share <= high, f"share of standard-cell count {count_share:.2f} % (limit {low} to {high} %)")
    row("share of standard-cell area (%)", f"{area_share:.2f}", "-", None)
    keep_out_limit = "== 0" if plan["keep_out"] else "== 0 (no keep-out)"
    row("spare and tie centres inside a keep-out", f"{len(in_keep_out)}", keep_out_limit, not in_keep_out,
        "spares inside a keep-out: " + ", ".join(f"{cell.name} in '{name}'" for cell, name in in_keep_out[:4])
        + (" ..." if len(in_keep_out) > 4 else ""))

    used_flops = [cell for cell in used_cells if cell.register]
    registers = [cell for cell in layout.cells if cell.register and not cell.name.startswith("spare_")] + used_flops
    row("registers", f"{len(registers)}", "> 0", bool(registers), "no registers found in the layout")
    if listed:
        row("used spare flip-flops among the registers", f"{len(used_flops)}", "-", None)

    reach = {}
    for cell in registers:
        reach[cell.name] = nearest_group(cell.centre, complete) if complete else (math.inf, None)

    lines.append("")
    lines.append(f"{'region':24}  {'registers':>9}  {'reach um':>9}  {'limit':12}  {'result':6}  farthest register "
                 f"(nearest complete group)")
    placed = set()
    rows = [(region["name"], region["boxes"], region["reach_um"]) for region in plan["regions"]]
    for name, boxes, limit in rows:
        inside = [cell for cell in registers if in_boxes(cell.centre, boxes)]
        placed.update(cell.name for cell in inside)
        region_row(lines, failed, name, inside, reach, f"<= {limit:g} um", limit)
    outside = [cell for cell in registers if cell.name not in placed]
    region_row(lines, failed, "outside the regions", outside, reach, "0 registers", None)
    return lines, failed


def region_row(lines, failed, name, inside, reach, limit_text, limit):
    if not inside:
        worst, distance, group = None, None, None
    else:
        worst = max(inside, key=lambda cell: reach[cell.name][0])
        distance, group = reach[worst.name]
    shown = "-" if distance is None else ("no group" if math.isinf(distance) else f"{distance:.2f}")
    if limit is None:
        ok = not inside
        reason = f"{len(inside)} registers outside the regions"
    else:
        ok = distance is None or distance <= limit
        reason = (f"region '{name}' has no complete group to reach" if distance is not None and math.isinf(distance)
                  else f"reach of region '{name}' {shown} um (limit {limit:g} um)")
    where = "" if worst is None else (f"{worst.name} at ({worst.centre[0]:.2f}, {worst.centre[1]:.2f})"
                                      + (f" ({group})" if group else ""))
    if not inside and limit is not None:
        where = "no registers: nothing to reach"
    elif distance is not None and math.isinf(distance):
        where = "the layout holds no complete group"
    lines.append(f"{name:24}  {len(inside):9d}  {shown:>9}  {limit_text:12}  {'PASS' if ok else 'FAIL':6}  {where}".rstrip())
    if not ok:
        failed.append(reason)


def run(args):
    plan = read_plan(args.plan)
    level = plan["level"]
    masters = read_group(args.group)
    layout = read_layout(args.def_file, args.lef)
    design = re.search(r"^DESIGN (\S+) ;", layout.text, re.M)
    if not design or design.group(1) != level:
        raise Failed(f"the DEF's design is {design.group(1) if design else 'not named'}, the plan's level is {level}")
    used = read_used(args.used) if args.used else []
    nets = spare_pin_nets(layout, args.def_file)
    title = f"Spare figures of {level} (release 1.2)"
    if args.used:
        title = f"Spare figures of {level} with {len(used)} used spares"
    head = [title,
            f"DEF   {args.def_file}",
            f"plan  {args.plan}: {plan['groups']} groups of {len(masters) - 2} cells and 2 ties, "
            f"{len(plan['regions'])} regions, {len(plan['keep_out'])} keep-out boxes"]
    if args.used:
        groups = sorted({SPARE.match(name).group(1) for name in used if SPARE.match(name)})
        head.append(f"used  {args.used}: {len(used)} spares of the groups {' '.join(groups) or '-'}"
                    + (", taken as used without a check of their nets" if args.assume_used else ""))
    head.append("")
    lines, failed = measure(plan, masters, layout, args.lef, nets, used, bool(args.used), args.assume_used)
    lines = head + lines + [""]
    if failed:
        lines.append(f"SPARES FAIL {level}: {'; '.join(failed)}")
    else:
        lines.append(f"SPARES PASS {level}")
    return lines, not failed


def plan_level(path):
    """The level for the last line when the plan itself cannot be read."""
    try:
        with open(path, "rb") as handle:
            level = tomllib.load(handle).get("level")
        if isinstance(level, str) and level:
            return level
    except (OSError, tomllib.TOMLDecodeError):
        pass
    return Path(path).stem


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="the level's plan, flow/spares/<level>.toml")
    parser.add_argument("--group", required=True, help="the group's composition, flow/spares/group.toml")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--used", help="used spare instances, one a line")
    parser.add_argument("--assume-used", action="store_true",
                        help="take the used list as it stands, without checking the listed spares' nets "
                             "(for figures computed ahead of the change on the unchanged layout)")
    parser.add_argument("--out", help="also write the report to this file")
    args = parser.parse_args(argv)
    if args.assume_used and not args.used:
        parser.error("--assume-used needs --used")

    status = 0
    try:
        lines, ok = run(args)
        status = 0 if ok else 1
    except Failed as error:
        lines, status = [f"SPARES FAIL {plan_level(args.plan)}: {error}"], 1
    except Exception as error:  # a crash is a failure, with its trace on stderr
        traceback.print_exc()
        lines, status = [f"SPARES FAIL {plan_level(args.plan)}: the check stopped ({type(error).__name__}: {error})"], 2
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        out = Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
    return status


if __name__ == "__main__":
    sys.exit(main())
