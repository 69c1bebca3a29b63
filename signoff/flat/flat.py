#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LIBRARY = PLATFORM / "lib" / "NLDM"

# the top, then each partition with the instances that it stands for
LEVELS = {
    "ofec_top": ["-"],
    "ofec_lane": ["u_lane0", "u_lane1", "u_lane2", "u_lane3"],
    "ofec_gearbox": ["u_gearbox"],
}
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "shift"]
SDC = {mode: ROOT / "constraints" / f"ofec_top.{mode}.sdc" for mode in MODES}
CHECKS = ["setup", "hold"]


class Missing(Exception):
    pass


CELLS = []


def show(path):
    path = Path(path)
    return str(path.relative_to(ROOT)) if path.is_relative_to(ROOT) else str(path)


def whole_run(level, folder=None):
    run = ROOT / (folder or Path("build") / "signoff" / level)
    report = run / "report.json"
    if not report.exists():
        return None
    try:
        verdict = json.loads(report.read_text())
    except json.JSONDecodeError:
        return None
    if verdict.get("early") or "parasitics" in verdict.get("not_run", []):
        return None
    files = {"netlist": run / "layout" / "final.v", "def": run / "layout" / "final.def"}
    files |= {code: run / "parasitics" / f"{code}.spef" for code in CORNERS.values()}
    if not all(path.exists() for path in files.values()):
        return None
    finished = time.strftime("%Y-%m-%d %H:%M", time.localtime(report.stat().st_mtime))
    return {"source": f"whole sign-off run {show(run)} of {finished}", "parasitics": "sign-off extraction"} | {
        key: str(path) for key, path in files.items()}


def layout_of(level, chosen):
    if level in chosen:
        return ROOT / chosen[level]
    settings = tomllib.loads((ROOT / "signoff" / f"{level}.toml").read_text())
    return ROOT / settings["files"]["def"]


def from_layout(level, layout, out, estimate, views=None):
    if not layout.exists():
        raise Missing(f"{level}: no whole sign-off run under build/signoff/{level} and no layout {show(layout)}")
    folder = out / level
    folder.mkdir(parents=True, exist_ok=True)
    netlist, spef, log = folder / "final.v", folder / "rc.spef", folder / "netlist.log"
    script = ROOT / "signoff" / "flat" / "netlist.tcl"
    fresh = all(path.exists() and path.stat().st_mtime > max(layout.stat().st_mtime, script.stat().st_mtime)
                for path in (netlist, spef))
    if not fresh:
        views = views or {}
        lefs = [] if level != "ofec_top" else [ROOT / views.get(name, f"build/{name}/{name}.lef")
                                               for name in LEVELS if name != level]
        for lef in lefs:
            if not lef.exists():
                raise Missing(f"{level}: the partition view {show(lef)} is missing")
        env = os.environ | {"FLAT_LEVEL": level, "FLAT_DEF": str(layout), "FLAT_OUT": str(folder),
                            "FLAT_BLOCK_LEFS": " ".join(map(str, lefs)), "FLAT_ESTIMATE": "1" if estimate else "0"}
        with open(log, "w") as handle:
            done = subprocess.run(["openroad", "-no_init", "-exit", str(script)], cwd=ROOT, env=env,
                                  stdout=handle, stderr=subprocess.STDOUT)
        if done.returncode or not netlist.exists() or not spef.exists():
            spef.unlink(missing_ok=True)
            raise Missing(f"{level}: no netlist or parasitics from {show(layout)}; see {show(log)}")
    text = log.read_text()
    how = "estimated from placement" if "parasitics: estimated" in text else "extracted here"
    # ASAP7 has one set of extraction rules, so both corners read the same parasitics.
    return {"source": f"layout {show(layout)}", "parasitics": how, "netlist": str(netlist), "def": str(layout)} | {
        code: str(spef) for code in CORNERS.values()}


def liberty(corner, out):
    files = []
    for vt in ("RVT", "LVT", "SLVT"):
        files.append(LIBRARY / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz")
        files += [LIBRARY / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_211120.lib.gz" for group in ("AO", "OA", "SIMPLE")]
        files.append(sequential(LIBRARY / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib", out))
    files.append(LIBRARY / "fakeregfile_128x64.lib")
    for path in files:
        if not path.exists():
            raise Missing(f"Liberty {path} is missing")
    return files


def sequential(path, out):
    # The clock gate's falling arc carries a condition on ENA and SE. The timer then passes no rising edge
    # through a gate whose enable is held by case analysis, and shift mode would lose the stations' clocks.
    if not path.exists():
        return path
    copy = out / "liberty" / path.name
    if not copy.exists() or copy.stat().st_mtime < path.stat().st_mtime:
        copy.parent.mkdir(parents=True, exist_ok=True)
        text = re.sub(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1",
                      path.read_text())
        copy.write_text(text)
    return copy


def session(mode, corner, inputs, libraries, out):
    folder = out / f"{mode}.{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.txt").unlink(missing_ok=True)
    code = CORNERS[corner]
    spefs = []
    for level, instances in LEVELS.items():
        spefs += [item for instance in instances for item in (instance, inputs[level][code])]
    env = os.environ | {
        "FLAT_OUT": str(folder), "FLAT_ROOT": str(ROOT),
        "FLAT_LIBS": " ".join(map(str, libraries[corner])),
        "FLAT_NETLISTS": " ".join(inputs[level]["netlist"] for level in LEVELS),
        "FLAT_SPEFS": " ".join(spefs),
        "FLAT_SDC": str(SDC[mode]),
        "FLAT_CLOCKS": "1" if (mode, corner) == ("func", "slow") else "0",
        "FLAT_CELLS": " ".join(CELLS),
    }
    with open(folder / "timing.log", "w") as handle:
        done = subprocess.run(["sta", "-no_init", "-exit", str(ROOT / "signoff" / "flat" / "timing.tcl")],
                              cwd=folder, env=env, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    return done.returncode


def parse(folder):
    summary = folder / "summary.txt"
    text = summary.read_text() if summary.exists() else ""
    if not re.search(r"^complete$", text, re.M):
        return None
    found = {"crossing": []}
    for line in text.splitlines():
        words = line.split()
        if words[0] in ("group_setup", "group_hold"):
            found.setdefault("groups", {})[(words[0].split("_")[1], words[1])] = \
                None if words[2] == "none" else float(words[2])
        elif words[0].startswith(("clock_", "cell_")) and len(words) == 3:
            found.setdefault("named", {})[(words[0], words[1])] = None if words[2] == "none" else float(words[2])
        elif words[0] in ("crossing_setup", "crossing_hold"):
            found["crossing"].append([words[0].split("_")[1], float(words[1])] + words[2:])
        elif len(words) == 2 and re.fullmatch(r"-?[\d.]+(e-?\d+)?", words[1]):
            found[words[0]] = float(words[1])
        elif words[0] == "reference":
            found.setdefault("reference", []).append(words[1:])
    if not all(f"{check}_{item}" in found for check in CHECKS for item in ("wns", "tns", "violations")) or \
            "unannotated_loaded" not in found or "partitions" not in found:
        return None
    return found


def main():
    parser = argparse.ArgumentParser(description="flat timing of ofec_top with its partitions' netlists")
    parser.add_argument("--out", default="build/flat", help="folder of the sessions and reports")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=DEF",
                        help="time this layout in place of the level's whole sign-off run")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="take the level from this whole sign-off run in place of build/signoff/LEVEL")
    parser.add_argument("--view", action="append", default=[], metavar="LEVEL=LEF",
                        help="the partition's abstract that a top layout given by --layout was placed with")
    parser.add_argument("--estimate", action="store_true",
                        help="let a placed layout in, with parasitics estimated from placement (a trial only)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--cell", action="append", default=[],
                        help="also report the worst paths into and out of this cell, such as a changed register")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read this constraint file for the mode in place of constraints/ofec_top.MODE.sdc")
    parser.add_argument("--mode", action="append", choices=MODES, default=[],
                        help="time only this mode (default: every mode)")
    options = parser.parse_args()
    CELLS.extend(options.cell)
    given = dict(item.split("=", 1) for item in options.sdc)
    for mode, sdc in given.items():
        if mode not in MODES:
            parser.error(f"--sdc {mode}={sdc}: no mode {mode}")
        SDC[mode] = ROOT / sdc
    modes = [mode for mode in MODES if not options.mode or mode in options.mode]
    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)
    chosen = dict(item.split("=", 1) for item in options.layout)
    runs_chosen = dict(item.split("=", 1) for item in options.run)

    # inputs of each level
    inputs, missing = {}, []
    for level in LEVELS:
        try:
            if level in runs_chosen:
                inputs[level] = whole_run(level, runs_chosen[level])
                if inputs[level] is None:
                    raise Missing(f"{level}: no whole sign-off run under {runs_chosen[level]}")
                continue
            inputs[level] = (None if level in chosen else whole_run(level)) or \
                from_layout(level, layout_of(level, chosen), out, options.estimate,
                            dict(item.split("=", 1) for item in options.view))
        except Missing as fault:
            missing.append(str(fault))
    for mode in modes:
        if not SDC[mode].exists():
            missing.append(f"constraints {show(SDC[mode])}")
    print("flat timing of ofec_top, partitions read as netlists")
    for level, found in inputs.items():
        print(f"  {level:<13} {found['source']}, parasitics {found['parasitics']}")
    for mode in modes:
        if mode in given:
            print(f"  {mode + ' mode':<13} constraints {show(SDC[mode])}")
    if missing:
        for fault in missing:
            print(f"  MISSING {fault}")
        print("FLAT TIMING FAIL: missing input")
        return 2
    (out / "inputs.json").write_text(json.dumps(inputs, indent=1) + "\n")

    # one session for each mode and corner
    try:
        libraries = {corner: liberty(code, out) for corner, code in CORNERS.items()}
    except Missing as fault:
        print(f"  MISSING {fault}")
        print("FLAT TIMING FAIL: missing input")
        return 2
    runs = [(mode, corner) for mode in modes for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(options.jobs, 4)) as pool:
        codes = dict(zip(runs, pool.map(lambda run: session(*run, inputs, libraries, out), runs)))

    failed = []
    print(f"\n{'mode':<6} {'corner':<6} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>10} {'fails':>6}   (ps)")
    results = {}
    for mode, corner in runs:
        folder = out / f"{mode}.{corner}"
        found = parse(folder)
        if codes[(mode, corner)] or found is None:
            print(f"{mode:<6} {corner:<6} no complete report (exit {codes[(mode, corner)]}); see {show(folder / 'timing.log')}")
            failed.append(f"{mode}/{corner} unparsed")
            continue
        results[(mode, corner)] = found
        print(f"{mode:<6} {corner:<6} {found['setup_wns']:>10.1f} {found['setup_tns']:>10.1f} {found['setup_violations']:>6.0f} "
              f"{found['hold_wns']:>10.1f} {found['hold_tns']:>10.1f} {found['hold_violations']:>6.0f}")
        for check in CHECKS:
            if found[f"{check}_wns"] < 0:
                failed.append(f"{mode}/{corner} {check} {found[f'{check}_wns']:.1f} ps")
        if found.get("unannotated_loaded", 0):
            failed.append(f"{mode}/{corner} {found['unannotated_loaded']:.0f} loaded nets without parasitics")
        if found.get("partitions", 5) != 5:
            failed.append(f"{mode}/{corner} linked {found.get('partitions', 0):.0f} partitions, not 5")

    print("\nworst paths across a partition boundary (ps)")
    for (mode, corner), found in results.items():
        for check in CHECKS:
            paths = [path for path in found["crossing"] if path[0] == check]
            if not paths:
                print(f"{mode:<6} {corner:<6} {check:<5} none found")
                failed.append(f"{mode}/{corner} no {check} path across a boundary")
            for path in paths[:3]:
                print(f"{mode:<6} {corner:<6} {check:<5} {path[1]:>8.1f}  via {path[2]}  {path[3]} -> {path[4]}")

    print("\nworst paths through each partition port group (ps)")
    for (mode, corner), found in results.items():
        groups = found.get("groups", {})
        if not groups:
            print(f"{mode:<6} {corner:<6} no port group figures")
            failed.append(f"{mode}/{corner} no port group figures")
            continue
        for (check, group), slack in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
            shown = "none through it" if slack is None else f"{slack:>8.1f}"
            print(f"{mode:<6} {corner:<6} {check:<5} {group:<18} {shown}")

    print("\nworst paths by capturing clock, and into and out of the named cells (ps)")
    for (mode, corner), found in results.items():
        named = found.get("named", {})
        for (kind, name), slack in sorted(named.items()):
            shown = "none" if slack is None else f"{slack:>8.1f}"
            print(f"{mode:<6} {corner:<6} {kind:<16} {name:<30} {shown}")
        for cell in CELLS:
            if all(named.get((f"cell_{check}_{way}", cell)) is None for check in CHECKS for way in ("to", "from")):
                failed.append(f"{mode}/{corner} no path into or out of {cell}")

    for clock, pin in results.get(("func", "slow"), {}).get("reference", []):
        print(f"port budgets of {clock} count from {pin} (the register nearest the mean arrival of every level)")
    estimated = [level for level, found in inputs.items() if found["parasitics"].startswith("estimated")]
    if estimated:
        print(f"\nnote: parasitics of {', '.join(estimated)} are estimated from placement, so this is a trial, not sign-off")
    print(f"reports in {show(out)}/MODE.CORNER/")
    if failed:
        print(f"FLAT TIMING FAIL: {'; '.join(failed)}")
        return 1
    print("FLAT TIMING PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
