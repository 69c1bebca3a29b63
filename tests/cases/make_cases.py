#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.ofec_model import run, sustained_stimulus

HERE = Path(__file__).resolve().parent
DIGITS = 257
DRAIN_CYCLES = 16

CASES = {
    "sustained_p7": dict(phase=7, cycles=600, seed=7, enable=True, align=False),
}


def hex_word(value):
    return f"{value:0{DIGITS}x}"


def make_case(name):
    settings = CASES[name]
    stimulus = sustained_stimulus(settings["cycles"], settings["phase"], settings["seed"])
    records = run(stimulus, enable=settings["enable"], align=settings["align"], drain=DRAIN_CYCLES)
    sets = [record.coded for record in records if record.coded]

    made_by = (f"// made by tests/cases/make_cases.py: {name}, phase {settings['phase']}, "
               f"{settings['cycles']} cycles, seed {settings['seed']}, MODE.ENABLE=1, "
               f"MODE.ALIGN={int(settings['align'])}")
    inputs = [made_by + ", one line a cycle: {valid, sof, pay_data}"]
    for valid, sof, data in stimulus:
        inputs.append(hex_word(int(valid) << 1025 | int(sof) << 1024 | data))

    rows = [made_by + f", {len(sets)} sets: {{row_bstart, row_data}}"]
    for coded in sets:
        rows.append(hex_word(int(coded.bstart) << 1024 | coded.data))
    return "\n".join(inputs) + "\n", "\n".join(rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("names", nargs="*", default=sorted(CASES))
    parser.add_argument("--out", type=Path, default=HERE)
    args = parser.parse_args()

    for name in args.names:
        inputs, rows = make_case(name)
        (args.out / f"{name}_in.hex").write_text(inputs)
        (args.out / f"{name}_rows.hex").write_text(rows)


if __name__ == "__main__":
    main()
