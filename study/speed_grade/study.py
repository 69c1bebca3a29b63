#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import importlib.util
import json
import os
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
import classify  # noqa: E402

spec = importlib.util.spec_from_file_location("flat", ROOT / "signoff" / "flat" / "flat.py")
flat = importlib.util.module_from_spec(spec)
spec.loader.exec_module(flat)

# release 1.3: the partitions of run SP2 and the top of run SR2, with the partition views that SR2 read
RUNS = {
    "ofec_top": "build/signoff/ofec_top_revision",
    "ofec_lane": "build/signoff/ofec_lane_spares",
    "ofec_gearbox": "build/signoff/ofec_gearbox_spares",
}
VIEWS = {"ofec_lane": "build/spares/ofec_lane/ofec_lane", "ofec_gearbox": "build/spares/ofec_gearbox/ofec_gearbox"}
CORNERS = {"SS": ("slow", "max"), "FF": ("fast", "min")}
LEVELS = ["lane", "gearbox", "top", "flat"]
DERATE = {"late": 1.05, "early": 0.95}


class Missing(Exception):
    pass


def need(path):
    path = ROOT / path
    if not path.exists():
        raise Missing(f"{flat.show(path)} is missing")
    return str(path)


def session_inputs(level, code, period, libraries):
    corner = CORNERS[code][0]
    sdc = f"study/speed_grade/sdc/{period}/ofec_{'top' if level in ('top', 'flat') else level}.func.sdc"
    need(sdc)
    libs = [str(path) for path in libraries[corner]]
    if level in ("lane", "gearbox"):
        run = RUNS[f"ofec_{level}"]
        return {"FLAT_DESIGN": f"ofec_{level}", "FLAT_NETLISTS": need(f"{run}/layout/final.v"),
                "FLAT_SPEFS": f"- {need(f'{run}/parasitics/{code}.spef')}", "FLAT_LIBS": " ".join(libs),
                "FLAT_SDC": sdc}
    if level == "top":
        run = RUNS["ofec_top"]
        libs += [need(f"{view}.{corner}.lib") for view in VIEWS.values()]
        return {"FLAT_DESIGN": "ofec_top", "FLAT_NETLISTS": need(f"{run}/layout/final.v"),
                "FLAT_SPEFS": f"- {need(f'{run}/parasitics/{code}.spef')}", "FLAT_LIBS": " ".join(libs),
                "FLAT_SDC": sdc}
    spefs = []
    for name, instances in flat.LEVELS.items():
        spefs += [item for instance in instances for item in (instance, need(f"{RUNS[name]}/parasitics/{code}.spef"))]
    return {"FLAT_DESIGN": "ofec_top", "FLAT_NETLISTS": " ".join(need(f"{RUNS[name]}/layout/final.v") for name in flat.LEVELS),
            "FLAT_SPEFS": " ".join(spefs), "FLAT_LIBS": " ".join(libs), "FLAT_SDC": sdc}


def run_session(level, code, period, libraries, out):
    folder = out / f"{level}.{code}"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "summary.txt").unlink(missing_ok=True)
    env = os.environ | session_inputs(level, code, period, libraries) | {
        "STUDY_OUT": str(folder), "STUDY_ROOT": str(ROOT), "FLAT_ROOT": str(ROOT), "STUDY_SIDE": CORNERS[code][1], "STUDY_LEVEL": level}
    with open(folder / "timing.log", "w") as handle:
        done = subprocess.run(["sta", "-no_init", "-threads", "4", "-exit", str(HERE / "paths.tcl")], cwd=folder, env=env,
                              stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    return done.returncode


def read_summary(folder):
    path = folder / "summary.txt"
    text = path.read_text() if path.exists() else ""
    if not re.search(r"^complete$", text, re.M):
        return None
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"-?[\d.]+", words[1]):
            found[words[0]] = float(words[1])
        elif words and words[0] == "reference":
            found.setdefault("reference", []).append(words[1:])
        elif words and words[0] == "stage":
            found.setdefault("stages", {})[words[1]] = None if words[2] == "none" else \
                {"worst": float(words[2]), "second": float(words[3]), "failing": int(words[4]), "endpoints": int(words[5])}
    if not all(key in found for key in ("wns", "tns", "violations", "unannotated_loaded")):
        return None
    return found


def path_figures(path, side):
    """figures of one path from the timer's JSON report, in ps"""
    text = path.read_text()
    # the timer's warnings land in the same file ahead of the report
    # one check for each path group that reaches the endpoint
    check = min(json.loads(text[text.index('{"checks"'):])["checks"], key=lambda found: found["slack"])
    ps = 1e12
    launch_side, capture_side = ("late", "early") if side == "max" else ("early", "late")
    clock_path = check.get("source_clock_path") or []
    data = check["source_path"]
    points = data
    launch = clock_path[-1]["arrival"] * ps if clock_path else None
    if clock_path and clock_path[-1]["instance"] and clock_path[-1]["instance"] == data[0]["instance"]:
        points = [clock_path[-1]] + data
    cell = wire = 0.0
    depth = buffers = 0
    for before, after in zip(points, points[1:]):
        step = (after["arrival"] - before["arrival"]) * ps
        if after["instance"] and after["instance"] == before["instance"]:
            cell += step
            if after["instance"] != data[0]["instance"]:
                depth += 1
                buffers += after["cell"].startswith(("BUF", "HB"))
        else:
            wire += step
    target = check.get("target_clock_path") or []
    capture = target[-1]["arrival"] * ps if target else 0.0
    # a path from a port has no launch clock of its own: its input delay counts from the reference register
    launch_nominal = None if launch is None else launch / DERATE[launch_side]
    capture_nominal = capture / DERATE[capture_side]
    ocv = abs(capture - capture_nominal) + (0.0 if launch is None else abs(launch - launch_nominal))
    # the timer gives the hold credit with a negative sign
    crpr = abs(check.get("crpr", 0.0)) * ps
    return {
        "start": check["startpoint"], "end": check["endpoint"], "slack": check["slack"] * ps,
        "depth": depth, "buffers": buffers, "cell": cell, "wire": wire,
        "outside": points[0]["arrival"] * ps if not points[0]["instance"] else 0.0,
        "launch": launch, "capture": capture, "crpr": crpr, "ocv_rest": ocv - crpr,
        "skew": None if launch is None else capture_nominal - launch_nominal, "margin": check.get("margin", 0.0) * ps,
    }


def flat_timing(period, out):
    folder = out / "flat_timing"
    command = ["python3", str(ROOT / "signoff" / "flat" / "flat.py"), "--out", flat.show(folder), "--jobs", "2",
               "--mode", "func", "--sdc", f"func=study/speed_grade/sdc/{period}/ofec_top.func.sdc"]
    command += [f"--run={level}={run}" for level, run in RUNS.items()]
    with open(out / "flat_timing.log", "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL)
    figures = {}
    for code, (corner, _) in CORNERS.items():
        found = flat.parse(folder / f"func.{corner}")
        if found is not None:
            check = "setup" if code == "SS" else "hold"
            figures[code] = {key: found[f"{check}_{key}"] for key in ("wns", "tns", "violations")}
    return figures


def main():
    parser = argparse.ArgumentParser(description="timing of release 1.3 at a faster clk, each level alone and flat")
    parser.add_argument("period", type=int, help="clk period in ps")
    parser.add_argument("--out", default=None, help="default build/study/PERIOD")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at once, at most 2")
    parser.add_argument("--level", action="append", choices=LEVELS, default=[], help="only this level (default: all)")
    options = parser.parse_args()
    out = ROOT / (options.out or f"build/study/{options.period}")
    out.mkdir(parents=True, exist_ok=True)
    levels = options.level or LEVELS
    failed = []

    # constraints as derived from the release's
    check = subprocess.run(["python3", str(HERE / "constraints.py"), "--check", str(options.period)], cwd=ROOT,
                           capture_output=True, text=True)
    if check.returncode:
        print(check.stdout.strip())
        print(f"SPEED STUDY {options.period} FAIL: constraints")
        return 1

    # the partition views must be those that run SR2 read
    report = ROOT / RUNS["ofec_top"] / "report.json"
    recorded = json.loads(report.read_text()).get("inputs", {}) if report.exists() else {}
    for view in VIEWS.values():
        for corner, _ in CORNERS.values():
            name = f"{view}.{corner}.lib"
            path = ROOT / name
            if not path.exists() or hashlib.sha256(path.read_bytes()).hexdigest() != recorded.get(name):
                print(f"SPEED STUDY {options.period} FAIL: {name} is not the view that {flat.show(report)} records")
                return 2

    try:
        libraries = {corner: flat.liberty(code, out) for code, (corner, _) in CORNERS.items()}
        jobs = [(level, code) for level in levels for code in CORNERS]
        for level, code in jobs:
            session_inputs(level, code, options.period, libraries)
    except (Missing, flat.Missing) as fault:
        print(f"SPEED STUDY {options.period} FAIL: {fault}")
        return 2

    # the release's flat timing script on the study's constraints
    flat_figures = flat_timing(options.period, out) if "flat" in levels else {}

    # own sessions: every endpoint, its class and the worst path of each class
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 2))) as pool:
        codes = dict(zip(jobs, pool.map(lambda job: run_session(*job, options.period, libraries, out), jobs)))

    results = {"period": options.period, "runs": RUNS, "views": VIEWS, "levels": {}}
    for level, code in jobs:
        folder = out / f"{level}.{code}"
        found = read_summary(folder)
        if codes[(level, code)] or found is None:
            failed.append(f"{level} {code}: no complete report (exit {codes[(level, code)]}); see {flat.show(folder / 'timing.log')}")
            continue
        if found["unannotated_loaded"]:
            failed.append(f"{level} {code}: {found['unannotated_loaded']:.0f} loaded nets without parasitics")
        side = CORNERS[code][1]
        rows = classify.read(folder / "endpoints.tsv")
        failing = sum(row["slack"] < 0 for row in rows)
        if failing != found["violations"]:
            failed.append(f"{level} {code}: {failing} failing endpoints listed against {found['violations']:.0f} counted")
        groups = classify.group(level, rows)
        for name, entry in groups.items():
            report = folder / f"class_{name}.json"
            if not report.exists():
                failed.append(f"{level} {code}: no path report of class {name}")
                continue
            entry["path"] = path_figures(report, side)
        entry_list = {name: groups[name] for name in classify.CLASSES if name in groups}
        unplaced = [row for row in rows if row["slack"] < 0 and classify.classify(level, row["end"], row["start"]) == "unclassified"]
        results["levels"].setdefault(level, {})[code] = {"summary": found, "classes": entry_list,
                                                         "unclassified_failing": unplaced}
        if level == "flat" and code in flat_figures:
            mine = (round(found["wns"], 1), round(found["tns"], 1), int(found["violations"]))
            theirs = (round(flat_figures[code]["wns"], 1), round(flat_figures[code]["tns"], 1), int(flat_figures[code]["violations"]))
            if mine != theirs:
                failed.append(f"flat {code}: this session gives {mine}, flat.py {theirs}")
            results["levels"][level][code]["flat_py"] = flat_figures[code]
        elif level == "flat":
            failed.append(f"flat {code}: flat.py gave no complete report; see {flat.show(out / 'flat_timing.log')}")
    (out / "results.json").write_text(json.dumps(results, indent=1) + "\n")

    # report
    print(f"clk at {options.period} ps, functional mode; setup at SS, hold at FF (ps)")
    print(f"{'level':<8} {'setup WNS':>10} {'TNS':>10} {'fails':>6} {'hold WNS':>10} {'TNS':>10} {'fails':>6}")
    for level, corners in results["levels"].items():
        cells = []
        for code in CORNERS:
            found = corners.get(code, {}).get("summary")
            cells += [f"{found['wns']:>10.1f} {found['tns']:>10.1f} {found['violations']:>6.0f}" if found else f"{'not run':>28}"]
        print(f"{level:<8} {' '.join(cells)}")
    for level, corners in results["levels"].items():
        for code, result in corners.items():
            print(f"\n{level} {code}: endpoints by class (endpoints, failing, TNS, worst, worst path)")
            for name, entry in result["classes"].items():
                path = entry.get("path", {})
                shown = {key: "-" if path.get(key) is None else f"{path[key]:.1f}" for key in ("launch", "skew")}
                print(f"  {classify.CLASSES[name]:<24} {entry['endpoints']:>6} {entry['failing']:>6} {entry['tns']:>10.1f} "
                      f"{entry['worst']['slack']:>8.1f}  depth {path.get('depth', '-')} ({path.get('buffers', '-')} buffers), "
                      f"cells {path.get('cell', 0):.1f}, "
                      f"wires {path.get('wire', 0):.1f}, launch {shown['launch']}, capture {path.get('capture', 0):.1f}, "
                      f"CRPR {path.get('crpr', 0):.1f}, OCV {path.get('ocv_rest', 0):.1f}, skew {shown['skew']}")
            for row in result["unclassified_failing"]:
                print(f"  unclassified {row['slack']:.2f} {row['start']} -> {row['end']}")
            for name, found in result["summary"].get("stages", {}).items():
                print(f"  stage {name:<18} " + ("no path" if found is None else
                      f"worst {found['worst']:>8.1f}, next {found['second']:>8.1f}, "
                      f"{found['failing']} of {found['endpoints']} failing"))
    print(f"reports in {flat.show(out)}/LEVEL.CORNER/")
    if failed:
        print(f"SPEED STUDY {options.period} FAIL: {'; '.join(failed)}")
        return 1
    print(f"SPEED STUDY {options.period} COMPLETE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
