#!/usr/bin/env python3
"""Copy a flat netlist with some ports of its top module turned into internal wires."""

import argparse
import re


def drop_ports(text, top, ports):
    header = re.compile(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", re.S)
    match = header.search(text)
    if not match:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    start, end = match.span()
    body_end = text.index("endmodule", end)
    body = text[end:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)(\s*(?:\[[^\]]*\])?\s*" + re.escape(port) + r"\s*;)", re.M)
        body, count = declaration.subn(r"\1wire\2", body, count=1)
        if not count:
            raise SystemExit(f"no declaration of {port} in {top}")
    return text[:start] + f"module {top} ({kept});" + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[], required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
