"""Mutants of the release 2.0 RTL changes against the top-level bench and the grade checks.

Every mutant of the new statements (the link reset registers, the zeroing flags, the rotation select copies
and REVISION) is written into copies of their modules, each behind its own value of +grade_mutant, so that
one Verilator build serves them all. Each mutant runs with the bench runs below, with the grade checks bound
in, and must make a run fail, through the bench or through a grade check. The mutants in EQUIVALENT change
no port and no checked value in any cycle; they must pass, with the reason given.

usage: python3 tests/grade/mutants.py [--work DIR] [--only NAME ..]"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RUNS = ["workload", "reset_both", "mode_writes", "registers,revision"]

SELECTOR = ("\n  int grade_mutant;\n\n"
            "  initial if (!$value$plusargs(\"grade_mutant=%d\", grade_mutant)) grade_mutant = 0;\n")

# statements: name -> (file, text that holds it exactly once, kind); a body is switched by a case, an
# expression by a chain of conditionals
STATEMENTS = {
    "link reset": ("rtl/ofec_mesh_link.sv", "    link_rst_q <= release_n;\n", "body"),
    "link enable": ("rtl/ofec_mesh_link.sv", "advance | ~link_rst_q", "expression"),
    "station a": ("rtl/ofec_mesh_link.sv",
                  "    if (!link_rst_q) begin\n      station_a <= '0;\n    end else begin\n"
                  "      station_a <= link_in;\n    end\n", "body"),
    "station b": ("rtl/ofec_mesh_link.sv",
                  "    if (!link_rst_q) begin\n      station_b <= '0;\n    end else begin\n"
                  "      station_b <= station_a;\n    end\n", "body"),
    "mesh release": ("rtl/ofec_clkrst.sv", "assign mesh_release_n = released_n;", "assign"),
    "next count": ("rtl/ofec_lane.sv",
                   "    set_count_next = set_count_q;\n    if (pay_valid) begin\n      if (pay_restart) begin\n"
                   "        set_count_next = '0;\n      end else if (!loaded_set[SET_INDEX_BITS]) begin\n"
                   "        set_count_next = loaded_set[SET_INDEX_BITS-1:0];\n      end\n    end\n", "body"),
    "flag": ("rtl/ofec_lane.sv",
             "          if (!rst_n) begin\n            ready_q <= index_t'(0) >= THRESHOLD;\n"
             "          end else begin\n            ready_q <= set_count_next >= THRESHOLD;\n          end\n", "body"),
    "pointers": ("rtl/ofec_gearbox_control.sv",
                 "    if (!rst_n) begin\n      head_next = '0;\n      offset_next = '0;\n"
                 "    end else if (restart) begin\n      head_next = tail;\n      offset_next = '0;\n"
                 "    end else begin\n      head_next = head + 2'(pop);\n"
                 "      offset_next = emit ? offset_step : offset;\n    end\n", "body"),
    "select next": ("rtl/ofec_gearbox_control.sv", "{head_next, offset_next[6:3]}", "expression"),
    "copies": ("rtl/ofec_gearbox_pack.sv", "      select_q <= {COPIES{select_next[level]}};\n", "body"),
    "slice": ("rtl/ofec_gearbox_pack.sv",
              "select_q[slice] ? turned[LOW +: WIDTH] : stage[level+1][LOW +: WIDTH]", "expression"),
    "revision": ("rtl/ofec_regs_bus.sv", "hrdata | (phase_revision ? REVISION : 32'h0)", "expression"),
}

EQUIVALENT = {
    "station A reset from the unregistered release":
        "the station differs only at the edge that ends reset, where link_rst_q is still low and opens the gate, "
        "and there it loads hist_out_q of a lane whose own reset register is also still low, which is 0",
    "station B reset from the unregistered release":
        "at that edge station B loads station A, which the reset edge before has cleared",
    "flag loaded only on adv":
        "set_count_next equals set_count_q when pay_valid is 0, so a flag that holds then keeps the same value",
    "slice takes the next slice's copy":
        "every copy of a level is loaded from the same bit at the same edge, so all copies of a level are equal",
    "pointers reset head to 1":
        "the gearbox restarts while cfg_enable is 0 after every reset, which loads head from tail, and no "
        "set is emitted before; the copies follow head, so no check sees it",
}


def mutants():
    found = []

    def add(statement, name, old, new):
        found.append((name, statement, old, new))

    # link reset register and gate enable
    add("link reset", "link reset register stuck released", "link_rst_q <= release_n;", "link_rst_q <= 1'b1;")
    add("link reset", "link reset register stuck in reset", "link_rst_q <= release_n;", "link_rst_q <= 1'b0;")
    add("link reset", "link reset register inverted", "link_rst_q <= release_n;", "link_rst_q <= ~release_n;")
    add("link reset", "link reset register one edge late", "link_rst_q <= release_n;",
        "link_late_q <= release_n;\n    link_rst_q <= link_late_q;")
    add("link enable", "gate enable without the reset term", "advance | ~link_rst_q", "advance")
    add("link enable", "gate enable with the reset inverted", "advance | ~link_rst_q", "advance | link_rst_q")
    add("link enable", "gate enable as AND", "advance | ~link_rst_q", "advance & ~link_rst_q")
    add("station a", "station A without reset", "    if (!link_rst_q) begin\n      station_a <= '0;\n"
        "    end else begin\n      station_a <= link_in;\n    end\n", "    station_a <= link_in;\n")
    add("station a", "station A reset from the unregistered release", "!link_rst_q", "!release_n")
    add("station a", "station A reset value all ones", "station_a <= '0;", "station_a <= '1;")
    add("station b", "station B without reset", "    if (!link_rst_q) begin\n      station_b <= '0;\n"
        "    end else begin\n      station_b <= station_a;\n    end\n", "    station_b <= station_a;\n")
    add("station b", "station B reset from the unregistered release", "!link_rst_q", "!release_n")
    add("mesh release", "mesh release stuck at 1", "released_n", "1'b1")
    add("mesh release", "mesh release from top_rst_q", "released_n", "top_rst_q")

    # next count and zeroing flags
    add("next count", "next count ignores restart", "      if (pay_restart) begin\n        set_count_next = '0;\n"
        "      end else if", "      if")
    add("next count", "next count without saturation", "else if (!loaded_set[SET_INDEX_BITS]) begin",
        "else begin")
    add("next count", "next count steps without adv", "if (pay_valid) begin", "if (1'b1) begin")
    add("next count", "next count restarts at 1", "set_count_next = '0;", "set_count_next = 7'd1;")
    add("flag", "flag reset value 1", "ready_q <= index_t'(0) >= THRESHOLD;", "ready_q <= 1'b1;")
    add("flag", "flag reset lost", "if (!rst_n) begin\n            ready_q <= index_t'(0) >= THRESHOLD;\n"
        "          end else begin\n            ready_q <= set_count_next >= THRESHOLD;\n          end\n",
        "ready_q <= set_count_next >= THRESHOLD;\n")
    add("flag", "flag threshold one above", "set_count_next >= THRESHOLD", "set_count_next >= THRESHOLD + 1")
    add("flag", "flag threshold one below", "set_count_next >= THRESHOLD", "set_count_next >= THRESHOLD - 1")
    add("flag", "one flag one above (piece 2, lane 1, bank 3)", "set_count_next >= THRESHOLD",
        "set_count_next >= THRESHOLD + index_t'(q == 2 && k == 1 && g == 3)")
    add("flag", "flag threshold without the piece delay", "set_count_next >= THRESHOLD",
        "set_count_next >= index_t'(history_delay(k, g))")
    add("flag", "flag threshold with lane and bank swapped", "set_count_next >= THRESHOLD",
        "set_count_next >= index_t'(history_delay(g, k) + q)")
    add("flag", "flag compare as >", "set_count_next >= THRESHOLD", "set_count_next > THRESHOLD")
    add("flag", "flag from set_count_q", "set_count_next >= THRESHOLD", "set_count_q >= THRESHOLD")
    add("flag", "flag loaded only on adv", "end else begin\n            ready_q",
        "end else if (pay_valid) begin\n            ready_q")

    # rotation select copies
    add("pointers", "pointers reset head to 1", "      head_next = '0;\n", "      head_next = 2'd1;\n")
    add("pointers", "pointers keep the offset on restart", "      head_next = tail;\n      offset_next = '0;\n",
        "      head_next = tail;\n      offset_next = offset;\n")
    add("select next", "copies from the present position", "{head_next, offset_next[6:3]}", "{head, offset[6:3]}")
    add("select next", "copies of levels 7 and 8 swapped", "{head_next, offset_next[6:3]}",
        "{head_next[0], head_next[1], offset_next[6:3]}")
    add("select next", "copies from offset bits 5 to 2", "{head_next, offset_next[6:3]}",
        "{head_next, offset_next[5:2]}")
    add("select next", "copies set in reset", "{head_next, offset_next[6:3]}",
        "{head_next, offset_next[6:3]} | {6{~rst_n}}")
    add("copies", "level 7 copies from select bit 8", "select_next[level]", "select_next[level == 7 ? 8 : level]")
    add("copies", "one copy of level 5 from select bit 6", "      select_q <= {COPIES{select_next[level]}};\n",
        "      select_q <= {COPIES{select_next[level]}};\n      if (level == 5) select_q[3] <= select_next[6];\n")
    add("copies", "last copy of level 8 inverted", "      select_q <= {COPIES{select_next[level]}};\n",
        "      select_q <= {COPIES{select_next[level]}};\n"
        "      if (level == 8) select_q[COPIES-1] <= ~select_next[8];\n")
    add("copies", "first copy of level 3 held at 0", "      select_q <= {COPIES{select_next[level]}};\n",
        "      select_q <= {COPIES{select_next[level]}};\n      if (level == 3) select_q[0] <= 1'b0;\n")
    add("copies", "copies of level 4 never loaded", "      select_q <= {COPIES{select_next[level]}};\n",
        "      if (level != 4) select_q <= {COPIES{select_next[level]}};\n")
    add("slice", "slice takes the next slice's copy", "select_q[slice]", "select_q[(slice + 1) % COPIES]")
    add("slice", "slice select inverted", "select_q[slice] ?", "!select_q[slice] ?")

    # REVISION
    add("revision", "REVISION of release 1.3", "REVISION", "32'h0000_0301")
    add("revision", "REVISION of release 2.0", "REVISION", "32'h0000_0400")
    return found


def mutate(text, old, new, name):
    if text.count(old) != 1:
        raise SystemExit(f"MUTANTS FAIL: mutant '{name}' finds '{old}' {text.count(old)} times")
    return text.replace(old, new)


def switched(original, versions, kind):
    """The statement with each mutant behind its number; version 0 is the original."""
    if kind in ("expression", "assign"):
        expression = original.split(" = ", 1)[1].rstrip(";") if kind == "assign" else original
        chain = "".join(f"(grade_mutant == {number}) ? ({text}) : " for number, text in versions[1:])
        whole = f"{chain}({expression})"
        return original.replace(expression, whole) if kind == "assign" else whole
    pad = re.match(r" *", original).group(0)
    lines = [f"{pad}case (grade_mutant)"]
    for number, text in versions[1:]:
        lines += [f"{pad}  {number}: begin", text.rstrip("\n"), f"{pad}  end"]
    lines += [f"{pad}  default: begin", original.rstrip("\n"), f"{pad}  end", f"{pad}endcase", ""]
    return "\n".join(lines)


def write_sources(table, work):
    files = {}
    for statement, (path, original, kind) in STATEMENTS.items():
        text = files.get(path) or (ROOT / path).read_text()
        if text.count(original) != 1:
            raise SystemExit(f"MUTANTS FAIL: {path} holds the statement '{statement}' {text.count(original)} times")
        versions = [(0, original)]
        for number, (name, owner, old, new) in enumerate(table, 1):
            if owner == statement:
                base = original.split(" = ", 1)[1].rstrip(";") if kind == "assign" else original
                versions.append((number, mutate(base, old, new, name)))
        files[path] = text.replace(original, switched(original, versions, kind))

    stand_ins = []
    for path, text in files.items():
        extra = "\n  logic link_late_q;\n" if path.endswith("ofec_mesh_link.sv") else ""
        text = mutate(text, "\n);\n", "\n);\n" + SELECTOR + extra, f"selector of {path}")
        out = work / "rtl" / Path(path).name
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
        stand_ins.append(str(out))
    return stand_ins


def bench(work, stand_ins, number, reuse):
    command = [str(ROOT / "tests/grade/run.sh"), "--work", str(work)] + (["--reuse"] if reuse else []) + RUNS
    environment = dict(os.environ, GRADE_RTL=" ".join(stand_ins), GRADE_PLUSARGS=f"+grade_mutant={number}")
    process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=3600 if not reuse else 900)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return None
    results = {}
    for line in stdout.splitlines():
        words = line.split()
        if len(words) >= 5 and words[0] in RUNS and words[1] == "bench" and words[3] == "grade":
            results[words[0]] = (words[2], words[4], " ".join(words[7:]))
    if set(results) != set(RUNS):
        raise SystemExit(f"MUTANTS FAIL: no result from the bench for mutant {number}\n{stdout}{stderr}")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--work", default=str(ROOT / "build/grade/mutants"))
    parser.add_argument("--only", nargs="*", help="mutant names to run")
    args = parser.parse_args()

    table = mutants()
    names = [entry[0] for entry in table]
    for name in EQUIVALENT:
        if name not in names:
            raise SystemExit(f"MUTANTS FAIL: equivalent mutant '{name}' is not in the table")
    work = Path(args.work)
    stand_ins = write_sources(table, work)
    print(f"{len(table)} mutants of {len(STATEMENTS)} statements, runs {' '.join(RUNS)}")

    start = time.time()
    results = bench(work, stand_ins, 0, reuse=False)
    if results is None or any(result[:2] != ("pass", "pass") for result in results.values()):
        raise SystemExit(f"MUTANTS FAIL: the runs fail with no mutant on: {results}")
    print(f"no mutant: pass ({time.time() - start:.0f} s with the build)")

    wrong = []
    counts = {"killed": 0, "equivalent": 0}
    for number, (name, statement, old, new) in enumerate(table, 1):
        if args.only and name not in args.only:
            continue
        results = bench(work, stand_ins, number, reuse=True)
        if results is None:
            bench_kills, grade_kills = ["hang"], []
        else:
            bench_kills = [run for run, (bench_result, _, _) in results.items() if bench_result != "pass"]
            grade_kills = [run for run, (_, grade_result, _) in results.items() if grade_result != "pass"]
        killed = bool(bench_kills or grade_kills)
        if name in EQUIVALENT:
            verdict = "killed, listed as equivalent" if killed else "equivalent"
        else:
            verdict = "killed" if killed else "SURVIVED"
        if verdict not in counts:
            wrong.append(name)
        else:
            counts[verdict] += 1
        print(f"{number:3d}  {statement:12s}  {name:46s}  {verdict:10s}  bench: {','.join(bench_kills) or '-'}"
              f"  grade: {','.join(grade_kills) or '-'}")
        sys.stdout.flush()

    print(f"{counts['killed']} killed, {counts['equivalent']} equivalent, {len(wrong)} wrong "
          f"in {time.time() - start:.0f} s")
    if wrong:
        print(f"MUTANTS FAIL: {', '.join(wrong)}")
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
