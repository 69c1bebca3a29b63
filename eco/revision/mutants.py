"""Mutants of the REVISION logic of release 1.3 against the top-level bench.

Every mutant of the two new statements of ofec_regs_bus (the phase_revision register and the OR into
hrdata) is written into one copy of the module behind a plusarg, so that one Verilator build serves them
all. Each mutant is then run with the bench run that holds the REVISION test, and must make it fail.
The mutants in EQUIVALENT change no port in any cycle; they must survive, with the reason given.

usage: python3 eco/revision/mutants.py [--design FILE] [--sources DIR] [--simulator verilator|project] [--run TESTS]
                                      [--work DIR] [--only NAME ..]
The design is release 2.0's unless --design names another, and --sources names the source tree (a release's
copy) that holds its ofec_regs_bus."""

import argparse
import json
import os
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

REGISTER = """\
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      phase_revision <= 1'b0;
    end else if (hready) begin
      phase_revision <= hsel & htrans[1] & ~hwrite & (haddr[11:2] == 10'h008);
    end
  end
"""
READ_DATA = """\
    hrdata = hrdata | (phase_revision ? REVISION : 32'h0);
"""
NEXT = "hsel & htrans[1] & ~hwrite & (haddr[11:2] == 10'h008)"

EQUIVALENT = {
    "OR as XOR": "phase_revision is 1 only after a read of 0x020, whose haddr[11:5] is not 0, so the case "
                 "above leaves hrdata at 0 and XOR gives the same bits as OR",
}


def mutants():
    # (name, statement, old text, new text)
    found = []

    def register(name, old, new):
        found.append((name, "register", old, new))

    def read_data(name, old, new):
        found.append((name, "read data", old, new))

    # reset
    register("reset value 1", "phase_revision <= 1'b0;", "phase_revision <= 1'b1;")
    register("reset lost", "if (!hresetn) begin\n      phase_revision <= 1'b0;\n    end else if (hready)",
             "if (hready)")
    register("reset condition stuck at 0", "if (!hresetn)", "if (1'b0)")
    register("reset condition stuck at 1", "if (!hresetn)", "if (1'b1)")
    register("reset condition inverted", "if (!hresetn)", "if (hresetn)")

    # hready enable
    register("hready enable stuck at 1", "else if (hready)", "else if (1'b1)")
    register("hready enable stuck at 0", "else if (hready)", "else if (1'b0)")
    register("hready enable inverted", "else if (hready)", "else if (!hready)")

    # terms of the next value
    terms = {"hsel": "hsel", "htrans[1]": "htrans[1]", "~hwrite": "~hwrite",
             "address compare": "(haddr[11:2] == 10'h008)"}
    for name, term in terms.items():
        for label, value in (("stuck at 0", "1'b0"), ("stuck at 1", "1'b1"), ("inverted", f"~({term})")):
            register(f"{name} {label}", NEXT, NEXT.replace(term, value, 1))
    register("address compare as !=", "==", "!=")
    for bit in range(10):
        register(f"address constant bit {bit} inverted", "10'h008", f"10'h{0x008 ^ 1 << bit:03x}")
    for bit in range(10):
        mask = f"10'h{1 << bit:03x}"
        register(f"haddr[{bit + 2}] stuck at 0", "haddr[11:2]", f"(haddr[11:2] & ~{mask})")
        register(f"haddr[{bit + 2}] stuck at 1", "haddr[11:2]", f"(haddr[11:2] | {mask})")

    # the three ANDs, innermost first
    ands = ["hsel & htrans[1]", "hsel & htrans[1] & ~hwrite", NEXT]
    for index, part in enumerate(ands, 1):
        rest = NEXT[len(part):]
        register(f"AND {index} inverted", NEXT, f"~({part}){rest}")
        register(f"AND {index} stuck at 0", NEXT, f"1'b0{rest}")
        register(f"AND {index} stuck at 1", NEXT, f"1'b1{rest}")
    register("AND 1 as OR", NEXT, NEXT.replace("hsel & htrans[1]", "(hsel | htrans[1])"))
    register("AND 2 as OR", NEXT, NEXT.replace("hsel & htrans[1] & ~hwrite", "((hsel & htrans[1]) | ~hwrite)"))
    register("AND 3 as OR", NEXT, NEXT.replace("hsel & htrans[1] & ~hwrite &", "(hsel & htrans[1] & ~hwrite) |"))

    # the OR into hrdata
    read_data("select stuck at 0", "(phase_revision ?", "(1'b0 ?")
    read_data("select stuck at 1", "(phase_revision ?", "(1'b1 ?")
    read_data("select inverted", "(phase_revision ?", "(!phase_revision ?")
    for bit in range(32):
        read_data(f"value bit {bit} inverted", "? REVISION :", f"? (REVISION ^ 32'h{1 << bit:08x}) :")
    for bit in range(32):
        read_data(f"zero bit {bit} inverted", ": 32'h0)", f": 32'h{1 << bit:08x})")
    read_data("OR as AND", "hrdata | (", "hrdata & (")
    read_data("OR as XOR", "hrdata | (", "hrdata ^ (")
    read_data("OR left out", "hrdata = hrdata | (phase_revision ? REVISION : 32'h0);", "hrdata = hrdata;")
    read_data("decode left out", "hrdata = hrdata | (", "hrdata = (")
    for bit in (0, 8, 9):
        whole = "hrdata | (phase_revision ? REVISION : 32'h0)"
        read_data(f"OR bit {bit} stuck at 0", whole, f"({whole}) & ~32'h{1 << bit:08x}")
        read_data(f"OR bit {bit} stuck at 1", whole, f"({whole}) | 32'h{1 << bit:08x}")
    return found


def mutate(text, old, new, name):
    if text.count(old) != 1:
        raise SystemExit(f"MUTANTS FAIL: mutant '{name}' finds '{old}' {text.count(old)} times")
    return text.replace(old, new)


def switched(statement, versions, indent):
    """A case on revision_mutant over the versions of a statement; version 0 is the original."""
    pad = " " * indent
    lines = [f"{pad}case (revision_mutant)"]
    for number, text in versions[1:]:
        lines += [f"{pad}  {number}: begin", text.rstrip("\n"), f"{pad}  end"]
    lines += [f"{pad}  default: begin", versions[0][1].rstrip("\n"), f"{pad}  end", f"{pad}endcase", ""]
    return "\n".join(lines)


def write_source(source, table, out):
    text = source.read_text()
    for statement in (REGISTER, READ_DATA):
        if text.count(statement) != 1:
            raise SystemExit(f"MUTANTS FAIL: {source} holds the statement below {text.count(statement)} times\n"
                             f"{statement}")
    body = REGISTER.split("\n", 1)[1].rsplit("  end\n", 1)[0]
    register = [(0, body)]
    read_data = [(0, READ_DATA)]
    for number, (name, statement, old, new) in enumerate(table, 1):
        if statement == "register":
            register.append((number, mutate(body, old, new, name)))
        else:
            read_data.append((number, mutate(READ_DATA, old, new, name)))

    text = text.replace(REGISTER, "  always_ff @(posedge hclk) begin\n" + switched(REGISTER, register, 4) + "  end\n")
    text = text.replace(READ_DATA, switched(READ_DATA, read_data, 4))
    selector = ("  int revision_mutant;\n\n"
                "  initial if (!$value$plusargs(\"revision_mutant=%d\", revision_mutant)) revision_mutant = 0;\n\n")
    text = mutate(text, "  // REVISION read, decoded in full\n",
                  selector + "  // REVISION read, decoded in full\n", "selector")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


def bench(design, sources, simulator, run, work, plusargs, stand_in, reuse):
    command = [str(ROOT / "eco/revision/bench.sh"), "--design", design, "--sources", sources, "--simulator", simulator,
               "--work", str(work)]
    command += (["--reuse"] if reuse else []) + [run]
    environment = dict(os.environ, BENCH_RTL=str(stand_in), BENCH_PLUSARGS=plusargs)

    # The bench and its build run in a process group of their own, which a time-out ends as a whole.
    process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE, stderr=subprocess.PIPE,
                               text=True, start_new_session=True)
    try:
        stdout, stderr = process.communicate(timeout=3600 if not reuse else 600)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return "hang", ""
    lines = stdout.strip().splitlines()
    words = lines[-2].split() if len(lines) >= 2 else []
    if len(words) < 2 or words[1] not in ("pass", "FAIL"):
        raise SystemExit(f"MUTANTS FAIL: no result from the bench\n{stdout}{stderr}")
    return words[1], " ".join(words[4:])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--design", default="designs/ofec_top_1200.json")
    parser.add_argument("--sources", default=".")
    parser.add_argument("--simulator", choices=["verilator", "project"], default="project")
    parser.add_argument("--run", help="tests to run, as in registers,revision; by default the design's run that "
                        "holds the revision test")
    parser.add_argument("--work", default=str(ROOT / "build/revision_function/mutants"))
    parser.add_argument("--only", nargs="*", help="mutant names to run")
    args = parser.parse_args()

    design = ROOT / args.design
    source = ROOT / args.sources / "rtl/ofec_regs_bus.sv"
    if not design.is_file():
        raise SystemExit(f"MUTANTS FAIL: missing {design}")
    runs = [entry.split()[0].removeprefix("+test=") for entry in json.loads(design.read_text())["bench"]["plusargs"]]
    run = args.run or next((name for name in runs if "revision" in name.split(",")), None)
    if run is None:
        raise SystemExit(f"MUTANTS FAIL: no run of {design.name} holds the revision test")
    if not source.is_file():
        raise SystemExit(f"MUTANTS FAIL: missing {source}")
    table = mutants()
    for name in EQUIVALENT:
        if name not in [entry[0] for entry in table]:
            raise SystemExit(f"MUTANTS FAIL: equivalent mutant '{name}' is not in the table")

    work = Path(args.work)
    stand_in = work / "ofec_regs_bus.sv"
    write_source(source, table, stand_in)
    print(f"{len(table)} mutants of {source.relative_to(ROOT)}, run {run} in {args.simulator}")

    start = time.time()
    result, detail = bench(args.design, args.sources, args.simulator, run, work, "+revision_mutant=0", stand_in,
                           reuse=False)
    if result != "pass":
        raise SystemExit(f"MUTANTS FAIL: the run fails with no mutant on: {detail}")
    print(f"no mutant: pass ({time.time() - start:.0f} s with the build)")

    wrong = []
    for number, (name, statement, old, new) in enumerate(table, 1):
        if args.only and name not in args.only:
            continue
        result, detail = bench(args.design, args.sources, args.simulator, run, work, f"+revision_mutant={number}",
                               stand_in, reuse=True)
        if name in EQUIVALENT:
            verdict = "equivalent" if result == "pass" else "killed, listed as equivalent"
        else:
            verdict = "killed" if result in ("FAIL", "hang") else "SURVIVED"
        if verdict not in ("killed", "equivalent"):
            wrong.append(name)
        print(f"{number:4d}  {statement:9s}  {name:36s}  {verdict:10s}  {detail[:90]}")
        sys.stdout.flush()

    if wrong:
        print(f"MUTANTS FAIL: {len(wrong)} wrong: {', '.join(wrong)}")
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
