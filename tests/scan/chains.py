#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist and write the shift testbench for them."""

import argparse
import re
import sys
from collections import defaultdict

MAX_FLOPS = 500
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S",
                   re.S)


def tokens(text):
    for token in TOKEN.findall(text):
        if token.startswith("//") or token.startswith("/*"):
            continue
        yield token[1:] if token.startswith("\\") else token


def expression(stream, token):
    """One connection: a list of bits, most significant first."""
    if token == "{":
        bits = []
        token = next(stream)
        while token != "}":
            if token != ",":
                bits += expression(stream, token)
            token = next(stream)
        return bits
    return [token]


def read_netlist(path, top):
    """Ports and cell instances of module top."""
    stream = tokens(open(path).read())
    for token in stream:
        if token == "module" and next(stream) == top:
            break
    else:
        sys.exit(f"{path}: no module {top}")

    ports = {}
    instances = []
    statement = []
    for token in stream:
        if token == "endmodule":
            break
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if not words:
            continue
        if words[0] in ("input", "output"):
            width = None
            if words[1] == "[":
                width = int(words[2]) - int(words[4]) + 1
            name = words[-1]
            ports[name] = (words[0], width)
            continue
        if words[0] in ("wire", "(", "assign") or len(words) < 3 or words[2] != "(":
            continue
        cell, name = words[0], words[1]
        pins = {}
        inner = iter(words[3:])
        for word in inner:
            if word != ".":
                continue
            pin = next(inner)
            next(inner)
            bits = expression(inner, next(inner))
            next(inner)
            pins[pin] = bits
        instances.append((cell, name, pins))
    return ports, instances


def bit_names(name, width):
    return [name] if width is None else [f"{name}[{index}]" for index in range(width)]


class Chains:
    def __init__(self, ports, instances):
        self.loads = defaultdict(list)
        for cell, name, pins in instances:
            for pin, bits in pins.items():
                if "_ASAP7_" not in cell:
                    for bit in bits:
                        self.loads[bit].append((cell, name, pin, pins))
                elif len(bits) == 1 and pin not in OUTPUT_PINS:
                    self.loads[bits[0]].append((cell, name, pin, pins))
        self.outputs = set(bit_names("scan_out", ports["scan_out"][1]))

    def next_link(self, net, visited=None):
        """(kind, target, inverted, path) of the next flop, partition or output port after net."""
        visited = set() if visited is None else visited
        if net in visited:
            return None
        visited.add(net)
        if net in self.outputs:
            return "port", net, 0, []
        for cell, name, pin, pins in self.loads[net]:
            if pin == "SI" and cell.startswith("SDF"):
                return "flop", pins["QN"][0], 0, [name]
            if pin == "scan_in":
                return "block", name, 0, []
        for cell, name, pin, pins in self.loads[net]:
            kind = re.match(r"(BUF|INV|HB)", cell)
            if not kind or "Y" not in pins:
                continue
            found = self.next_link(pins["Y"][0], visited)
            if found:
                kind_found, target, inverted, path = found
                return kind_found, target, inverted ^ (kind.group(1) == "INV"), [name] + path
        return None

    def trace(self, scan_in):
        """Flops, inversions and the output port reached from scan_in."""
        net, flops, inversions, seen = scan_in, [], 0, set()
        while True:
            found = self.next_link(net)
            if not found:
                return flops, inversions, None
            kind, target, inverted, path = found
            inversions += inverted
            if kind in ("port", "block"):
                return flops, inversions, target
            if path[-1] in seen or len(flops) > 4 * MAX_FLOPS:
                return flops, inversions, None
            seen.add(path[-1])
            flops.append(path[-1])
            inversions += 1
            net = target


BENCH = """\
`timescale 1ns/1ps
module scan_tb;
  localparam int CHAINS = {chains};
  localparam int MARGIN = {margin};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERT [CHAINS] = '{{{inverts}}};
  localparam int CYCLES = {cycles};
  localparam realtime PERIOD = 10ns;

{declarations}

  {top} dut (
{connections}
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end
{clocks}
  // one 32-bit LFSR for each chain
  function automatic logic [31:0] advance(logic [31:0] state);
    return {{state[30:0], 1'b0}} ^ (state[31] ? 32'h04c1_1db7 : 32'h0);
  endfunction

  logic [31:0] state [CHAINS];
  logic sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int unknown [CHAINS];
  int failures;

  initial begin
{shift_mode}
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (chain + 1) | 1;
      errors[chain] = 0;
      unknown[chain] = 0;
    end

    // drive at the falling edge, sample before it
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int offset = cycle - LENGTH[chain];
        if (offset >= 0 && offset < LENGTH[chain] + MARGIN) begin
          automatic logic expected = sent[chain][offset] ^ INVERT[chain];
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else if (scan_out[chain] !== expected) errors[chain]++;
        end
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
        state[chain] = advance(state[chain]);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string verdict = errors[chain] == 0 && unknown[chain] == 0 ? "ok" : "FAIL";
      if (verdict != "ok") failures++;
      $display("chain %0d  scan_in[%0d]  %0d flops  %0d bits  %0d wrong  %0d unknown  %s", chain,
               chain, LENGTH[chain], LENGTH[chain] + MARGIN, errors[chain], unknown[chain], verdict);
    end
    $display("SHIFT %s  %0d chains  %0d cycles  %0.0f ns", failures ? "FAIL" : "PASS", CHAINS, CYCLES, $realtime);
    if (failures) $error("%0d chains failed", failures);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--margin", type=int, default=48)
    parser.add_argument("--bench", help="testbench to write")
    parser.add_argument("--stubs", help="empty modules for the partitions, written from these netlists",
                        nargs="*", default=[])
    parser.add_argument("--stub-file")
    parser.add_argument("--spares", help="spare flops allowed off the chains, one instance name a line")
    parser.add_argument("--on-chain", action="append", default=[], metavar="CHAIN=FLOP",
                        help="a flop that must be on that chain, such as a used spare")
    args = parser.parse_args()

    spares = read_spares(args.spares) if args.spares is not None else set()
    ports, instances = read_netlist(args.netlist, args.top)
    chains = Chains(ports, instances)

    # chains that enter a partition are checked at the partition's own level
    traces = [chains.trace(bit) for bit in bit_names("scan_in", ports["scan_in"][1])]
    count = 1 + max(index for index, (_, _, end) in enumerate(traces) if not end or end.startswith("scan_out"))
    if count < len(traces):
        print(f"scan_in[{count}] to scan_in[{len(traces) - 1}] enter the partitions")

    failures = 0
    lengths, inverts = [], []
    for chain in range(count):
        flops, inversions, end = traces[chain]
        verdict = "ok"
        if end != f"scan_out[{chain}]":
            verdict = f"ends at {end or 'no output'}"
        elif len(flops) > MAX_FLOPS:
            verdict = f"longer than {MAX_FLOPS}"
        elif not flops:
            verdict = "no flops"
        if verdict != "ok":
            failures += 1
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print(f"chain {chain:2d}  {len(flops):4d} flops  {inversions:4d} inversions  {verdict}  {first} .. {last}")
        lengths.append(len(flops))
        inverts.append(inversions % 2)

    on_chains = sum(lengths)
    flops = {name for cell, name, _ in instances if cell.startswith("SDF")}
    chained = {flop for trace in traces[:count] for flop in trace[0]}
    print(f"{on_chains} of {len(flops)} scan flops on chains 0 to {count - 1}")

    # spares
    off_chains = flops - chained
    spares_off = off_chains & spares
    if args.spares is not None:
        print(f"{len(spares_off)} scan flops off the chains as listed spares")
    problems = [("off the chains and not listed", off_chains - spares),
                ("listed but not a scan flop", spares - flops),
                ("listed but on a chain", spares & chained)]
    for problem, names in problems:
        if names:
            failures += 1
            shown = sorted(names)
            more = f" and {len(shown) - 10} more" if len(shown) > 10 else ""
            print(f"{len(shown)} {problem}: {' '.join(shown[:10])}{more}")
    for wanted in args.on_chain:
        chain, _, flop = wanted.partition("=")
        members = traces[int(chain)][0] if chain.isdigit() and int(chain) < count else []
        if flop in members:
            print(f"{flop} on chain {chain}, flop {members.index(flop) + 1} of {len(members)}")
        else:
            failures += 1
            print(f"{flop} is not on chain {chain}")
    if failures or on_chains + len(spares_off) != len(flops):
        return 1

    if args.bench:
        write_bench(args, ports, count, lengths, inverts)
    if args.stub_file:
        write_stubs(args.stubs, args.stub_file)
    return 0


def read_spares(path):
    try:
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip()}
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"spare list {path}: {error}")


def write_bench(args, ports, count, lengths, inverts):
    declarations, connections = [], []
    for port, (direction, width) in ports.items():
        kind = "logic" if width is None else f"logic [{width - 1}:0]"
        declarations.append(f"  {kind} {port};")
        connections.append(f"    .{port}({port})")

    # Functional inputs stay unknown so that shifting is shown not to depend on them.
    shift_mode = ["    scan_en = 1'b1;", "    scan_in = 'x;"]
    if "test_mode" in ports:
        shift_mode.append("    test_mode = 1'b1;")
    clocks = ""
    if "hclk" in ports:
        clocks = "\n  initial begin\n    hclk = 1'b0;\n    forever #(PERIOD / 2) hclk = ~hclk;\n  end\n"
    for port, (direction, width) in ports.items():
        if direction == "input" and port not in ("clk", "hclk", "scan_en", "scan_in", "test_mode"):
            shift_mode.append(f"    {port} = 'x;")

    cycles = max(2 * length + args.margin for length in lengths)
    text = BENCH.format(chains=count, margin=args.margin, cycles=cycles, top=args.top,
                        lengths=", ".join(map(str, lengths)), inverts=", ".join(map(str, inverts)),
                        declarations="\n".join(declarations), connections=",\n".join(connections),
                        clocks=clocks, shift_mode="\n".join(shift_mode))
    with open(args.bench, "w") as handle:
        handle.write(text)


def write_stubs(netlists, path):
    with open(path, "w") as handle:
        for netlist in netlists:
            module = re.search(r"module\s+(\w+)", open(netlist).read()).group(1)
            ports, _ = read_netlist(netlist, module)
            handle.write(f"module {module} (\n")
            lines = []
            for port, (direction, width) in ports.items():
                bus = "" if width is None else f" [{width - 1}:0]"
                lines.append(f"  {direction} wire{bus} {port}")
            handle.write(",\n".join(lines) + "\n);\nendmodule\n\n")


if __name__ == "__main__":
    sys.exit(main())
