"""Writes the [frozen] exceptions of the ECO's sign-off configuration from the ECO stage's list of removed
cells, or compares the committed file with that list."""

import argparse
import sys

HEADER = """# written by flow/eco/removed.py from the ECO stage's list of removed cells; make eco-frozen-list
# writes it again
[frozen]
reason = "the cells of the counters' old next-state cones, which the ECO removes; their new cones are added"
except = [
"""


def render(names):
    lines = [HEADER]
    for start in range(0, len(names), 8):
        lines.append("    " + ", ".join(f'"{name}"' for name in names[start:start + 8]) + ",\n")
    lines.append("]\n")
    return "".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("removed", help="the ECO stage's list: name, master and place of each removed cell")
    parser.add_argument("--out", help="configuration file to write")
    parser.add_argument("--check", help="committed configuration file to compare")
    args = parser.parse_args()

    names = sorted(line.split()[0] for line in open(args.removed) if line.strip())
    if not names:
        sys.exit(f"ECO LIST FAIL: {args.removed} names no cell")
    text = render(names)
    if args.out:
        with open(args.out, "w") as out:
            out.write(text)
        print(f"{len(names)} removed cells written to {args.out}")
    if args.check:
        committed = open(args.check).read()
        if committed != text:
            sys.exit(f"ECO LIST FAIL: {args.check} differs from {args.removed}; make eco-frozen-list writes it")
        print(f"ECO LIST PASS: {args.check} names the {len(names)} cells that the ECO removed")


if __name__ == "__main__":
    main()
