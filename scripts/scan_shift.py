#!/usr/bin/env python3
"""Scan shift bench and verdict for scan_shift.sh.

  scan_shift.py bench WORK CHAINS PORTS NETLIST...   pattern, testbench and clock gate models
  scan_shift.py check WORK CHAINS                    scan_out against the pattern
"""

import random
import re
import sys
from pathlib import Path

# Bits compared on every chain once it is full. A chain one flop longer or shorter than traced
# matches a random window of this length with a chance of 2^-256.
WINDOW = 256
SEED = 0x5EED_CE6

CLOCKS = {"clk", "hclk"}
HIGH = {"scan_en", "rst_n", "hresetn"}


def read_chains(path):
    chains = {}
    totals = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            index = int(words[1])
            if words[2] == "flops":
                chains[index] = {"flops": int(words[3]), "inversions": int(words[5]),
                                 "first": words[7].replace("\\", ""), "last": words[9].replace("\\", "")}
            else:
                reason = re.search(r"broken \{(.*)\} flops", line).group(1)
                chains[index] = {"broken": reason, "flops": int(words[-1])}
        elif words[0] in ("design", "scan_flops", "off_chains", "plain_flops"):
            totals[words[0]] = words[1]
    if not chains:
        raise SystemExit(f"scan_shift: no chains in {path}")
    if sorted(chains) != list(range(len(chains))):
        raise SystemExit(f"scan_shift: chains in {path} are not numbered 0 to {len(chains) - 1}")
    return chains, totals


def read_ports(path):
    widths = {}
    directions = {}
    for line in Path(path).read_text().splitlines():
        direction, name = line.split()
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        directions[base] = direction
        if bit is not None:
            widths[base] = max(widths.get(base, 0), bit + 1)
        else:
            widths.setdefault(base, 0)
    return directions, widths


def cycles(chains):
    return max(chain["flops"] for chain in chains.values()) + WINDOW


def clock_gate_models(netlists, work):
    """Clock gates from their Liberty function, which read_liberty leaves out."""
    names = set()
    for netlist in netlists:
        names.update(re.findall(r"^\s*(ICG\w+)\s", Path(netlist).read_text(), re.M))
    text = ["`timescale 1ns/1ps"]
    for name in sorted(names):
        text += [
            f"module {name} (output GCLK, input ENA, input SE, input CLK);",
            "    reg enable;",
            "    always @(CLK or ENA or SE)",
            "        if (!CLK)",
            "            enable = ENA | SE;",
            "    assign GCLK = CLK & enable;",
            "endmodule",
        ]
    (work / "clock_gates.v").write_text("\n".join(text) + "\n")
    return sorted(names)


def bench(work, chains_path, ports_path, netlists):
    work = Path(work)
    chains, totals = read_chains(chains_path)
    directions, widths = read_ports(ports_path)
    count = len(chains)
    total = cycles(chains)
    if widths.get("scan_in") != count or widths.get("scan_out") != count:
        raise SystemExit(f"scan_shift: {count} chains, but scan_in is {widths.get('scan_in')} "
                         f"and scan_out {widths.get('scan_out')} bits wide")

    generator = random.Random(SEED)
    pattern = [generator.getrandbits(count) for _ in range(total)]
    (work / "pattern.memb").write_text("".join(f"{word:0{count}b}\n" for word in pattern))

    connections = []
    for name in sorted(directions):
        width = widths[name]
        if name in ("scan_in", "scan_out"):
            value = name
        elif directions[name] == "output":
            value = ""
        elif name in CLOCKS:
            value = "clock"
        elif name in HIGH:
            value = "1'b1"
        else:
            value = f"{max(width, 1)}'d0"
        connections.append(f"        .{name}({value})")
    clocks = sorted(CLOCKS & set(directions))
    if not clocks:
        raise SystemExit("scan_shift: the design has no clk or hclk port")

    text = f"""`timescale 1ns/1ps
module scan_shift_tb;
    localparam int CHAINS = {count};
    localparam int CYCLES = {total};

    // Both clocks shift at 10 ns. scan_in changes 5 ns ahead of each rising edge, and scan_out
    // is sampled 2 ns after that change.
    reg clock = 1'b0;
    reg [CHAINS-1:0] pattern [CYCLES];
    reg [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    integer dump;

    {totals['design']} dut (
{(','+chr(10)).join(connections)}
    );

    always #5 clock = ~clock;

    initial begin
        $readmemb("pattern.memb", pattern);
        dump = $fopen("scan_out.txt", "w");
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            scan_in = pattern[cycle];
            #2;
            $fdisplay(dump, "%b", scan_out);
            #8;
        end
        $fclose(dump);
        $display("SCAN_SHIFT DONE %0d cycles", CYCLES);
        $finish;
    end
endmodule
"""
    (work / "scan_shift_tb.sv").write_text(text)
    gates = clock_gate_models(netlists, work)
    print(f"scan_shift: {count} chains, {total} cycles, clocks {' '.join(clocks)}, "
          f"clock gate models {' '.join(gates) if gates else 'none'}")


def latency(outputs, pattern, bit, polarity):
    """The shift latency at which scan_out repeats the pattern over the whole run, or None."""
    total = len(outputs)
    for delay in range(1, total - WINDOW + 1):
        if all(outputs[cycle][bit] == str(((pattern[cycle - delay] >> bit) & 1) ^ polarity)
               for cycle in range(delay, total)):
            return delay
    return None


def check(work, chains_path):
    work = Path(work)
    chains, totals = read_chains(chains_path)
    count = len(chains)
    pattern = [int(line, 2) for line in (work / "pattern.memb").read_text().split()]
    lines = (work / "scan_out.txt").read_text().split()
    if len(lines) != len(pattern):
        print(f"scan_shift: FAIL, {len(lines)} cycles of scan_out for {len(pattern)} of pattern")
        return 1
    # scan_out[0] is the last character of each line
    outputs = [line.lower()[::-1] for line in lines]
    if any(len(line) != count for line in outputs):
        print(f"scan_shift: FAIL, scan_out lines are not {count} bits wide")
        return 1

    failures = 0
    for index, chain in sorted(chains.items()):
        if "broken" in chain:
            failures += 1
            found = [f"{delay} cycles {'inverted' if polarity else 'as shifted in'}"
                     for polarity in (0, 1)
                     if (delay := latency(outputs, pattern, index, polarity)) is not None]
            seen = f", simulation shows the pattern after {found[0]}" if found else ", simulation shows no pattern"
            print(f"FAIL chain {index}: breaks in the database ({chain['broken']}){seen}")
            continue
        length = chain["flops"]
        polarity = chain["inversions"] % 2
        unknown = [cycle for cycle in range(length, len(outputs)) if outputs[cycle][index] not in "01"]
        wrong = [cycle for cycle in range(length, len(outputs))
                 if outputs[cycle][index] != str(((pattern[cycle - length] >> index) & 1) ^ polarity)]
        compared = len(outputs) - length
        if unknown:
            failures += 1
            print(f"FAIL chain {index}: X on scan_out[{index}] in {len(unknown)} of {compared} cycles, "
                  f"first in cycle {unknown[0]}")
        elif wrong:
            failures += 1
            found = [f"{delay} cycles {'inverted' if other else 'as shifted in'}"
                     for other in (0, 1)
                     if (delay := latency(outputs, pattern, index, other)) is not None]
            print(f"FAIL chain {index}: {len(wrong)} of {compared} bits differ after {length} flops, "
                  + (f"the pattern appears after {found[0]}" if found else "the pattern does not appear"))
        else:
            print(f"pass chain {index}: {length} flops, {'inverted' if polarity else 'not inverted'}, "
                  f"{compared} bits, {chain['first']} to {chain['last']}")

    off = int(totals.get("off_chains", "-1"))
    plain = int(totals.get("plain_flops", "-1"))
    if off != 0:
        failures += 1
        print(f"FAIL {off if off > 0 else 'unknown count of'} scan flops on no chain")
    if plain != 0:
        failures += 1
        print(f"FAIL {plain if plain > 0 else 'unknown count of'} flops without scan")
    if failures:
        print(f"scan_shift: FAIL, {failures} problems in {totals.get('design')}")
        return 1
    print(f"scan_shift: PASS, {count} chains of {totals.get('design')}, {totals.get('scan_flops')} scan flops "
          f"at this level, {len(outputs)} shift cycles")
    return 0


def main(arguments):
    if len(arguments) >= 5 and arguments[0] == "bench":
        bench(arguments[1], arguments[2], arguments[3], arguments[4:])
        return 0
    if len(arguments) == 3 and arguments[0] == "check":
        return check(arguments[1], arguments[2])
    raise SystemExit(__doc__)


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
