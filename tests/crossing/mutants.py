"""Released register block and mutants of its mended statements against the crossing checks.

The working tree must pass, the register block as released must fail every group, and each mutant must
fail a group, unless it is listed in EQUIVALENT with its reason, in which case it must pass.

usage: python3 tests/crossing/mutants.py [--work DIR] [--only NAME ..]"""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# release 2.0's copy of the sources, which make release-sources checks against its manifest
RELEASED = ROOT / "build/sources/2.0"
REGISTER_FILES = ["rtl/ofec_regs_bus.sv", "rtl/ofec_regs_control.sv", "rtl/ofec_regs.sv", "rtl/ofec_top.sv"]

BUS = "rtl/ofec_regs_bus.sv"
CONTROL = "rtl/ofec_regs_control.sv"

# name -> (file, text, replacement, times the text occurs)
MUTANTS = {
    "held cleared while ready_sync is low": (
        BUS, "if (!hresetn && !clk_released) begin", "if (!hresetn && !ready_sync) begin", 1),
    "switch without the switched_q guard": (
        BUS, "held_changed & ~switched_q;", "held_changed;", 1),
    "following writes the selected copy": (
        BUS, "_q[!select_q] <= held_", "_q[select_q] <= held_", 3),
    "clk side loads with the unsynchronized select": (
        CONTROL, "[select_sync];", "[send_select];", 3),
    "clk side loads copy 0": (
        CONTROL, "[select_sync];", "[0];", 3),
    "snapshot loaded during rst_n": (
        CONTROL, "if (rst_n && take_snapshot) begin", "if (take_snapshot) begin", 1),
    "snapshot reset by rst_n": (
        CONTROL, "    if (rst_n && take_snapshot) begin\n",
        "    if (!rst_n) begin\n      snapshot_q <= '0;\n    end else if (take_snapshot) begin\n", 1),
}

EQUIVALENT = {}


def run_bench(work, stand_ins):
    environment = dict(os.environ, CROSSING_WORK=str(work / "run"), CROSSING_RTL=" ".join(map(str, stand_ins)))
    start = time.time()
    process = subprocess.run([str(ROOT / "tests/crossing/run.sh")], cwd=ROOT, env=environment, text=True,
                             stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=3600)
    groups = {}
    for line in process.stdout.splitlines():
        found = re.match(r"group (\d): (pass|FAIL)", line)
        if found:
            rules = set()
            log = work / "run" / f"group{found.group(1)}.log"
            if log.exists():
                rules = set(re.findall(r"^CROSSING FAIL (rule a|rule b|rule c|ports)", log.read_text(), re.M))
            groups[found.group(1)] = (found.group(2), sorted(rules))
    if set(groups) != {"1", "2", "3"}:
        raise SystemExit(f"MUTANTS FAIL: no verdict for every group in {work}\n{process.stdout}")
    return process.returncode, groups, time.time() - start


def summary(groups):
    failed = [f"{group} ({', '.join(rules) or 'no result'})" for group, (verdict, rules) in sorted(groups.items())
              if verdict != "pass"]
    return "groups failed: " + ("; ".join(failed) if failed else "none")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--work", default=str(ROOT / "build/crossing/mutants"))
    parser.add_argument("--only", nargs="*", help="mutant names to run")
    args = parser.parse_args()
    work = Path(args.work)
    wrong = []

    # the working tree
    status, groups, seconds = run_bench(work / "mended", [])
    passed = status == 0 and all(verdict == "pass" for verdict, _ in groups.values())
    print(f"{'working tree':48s}  {'pass' if passed else 'FAIL':10s}  {summary(groups)}  ({seconds:.1f} s)")
    if not passed:
        wrong.append("working tree")

    # the register block of the release
    folder = work / "released"
    folder.mkdir(parents=True, exist_ok=True)
    stand_ins = []
    for path in REGISTER_FILES:
        if not (RELEASED / ".made").is_file():
            raise SystemExit(f"MUTANTS FAIL: no checked copy of release 2.0 in {RELEASED} (make release-sources)")
        (folder / Path(path).name).write_text((RELEASED / path).read_text())
        stand_ins.append(folder / Path(path).name)
    status, groups, seconds = run_bench(folder, stand_ins)
    failed_all = all(verdict != "pass" for verdict, _ in groups.values())
    print(f"{'release 2.0':48s}  {'fails' if failed_all else 'PASSES':10s}  {summary(groups)}  "
          f"({seconds:.1f} s)")
    if not failed_all:
        wrong.append("released")

    # mutants of the mended statements
    for name, (path, text, replacement, times) in MUTANTS.items():
        if args.only and name not in args.only:
            continue
        source = (ROOT / path).read_text()
        if source.count(text) != times:
            raise SystemExit(f"MUTANTS FAIL: '{name}' finds its text {source.count(text)} times in {path}")
        folder = work / re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")
        folder.mkdir(parents=True, exist_ok=True)
        stand_in = folder / Path(path).name
        stand_in.write_text(source.replace(text, replacement))
        status, groups, seconds = run_bench(folder, [stand_in])
        killed = status != 0 and any(verdict != "pass" for verdict, _ in groups.values())
        if name in EQUIVALENT:
            verdict = "killed, listed as equivalent" if killed else "equivalent"
            if killed:
                wrong.append(name)
        else:
            verdict = "killed" if killed else "SURVIVED"
            if not killed:
                wrong.append(name)
        print(f"{name:48s}  {verdict:10s}  {summary(groups)}  ({seconds:.1f} s)")
        sys.stdout.flush()

    for name, reason in EQUIVALENT.items():
        print(f"equivalent: {name}: {reason}")
    if wrong:
        print(f"MUTANTS FAIL: {', '.join(wrong)}")
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
