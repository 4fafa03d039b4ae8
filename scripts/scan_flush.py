#!/usr/bin/env python3
# Scan chain inputs for the shift bench

import argparse
import pathlib
import re
import sys

CHAIN_COUNT = 16
CLOCKS = ("core_clk", "hclk")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        header = re.match(r"^chain (\d+) (\S+) (\d+)$", line)
        if header:
            index, clock, length = int(header.group(1)), header.group(2), int(header.group(3))
            if index in chains:
                sys.exit(f"{path}:{number}: chain {index} listed twice")
            if clock not in CLOCKS:
                sys.exit(f"{path}:{number}: chain {index} on unknown clock {clock}")
            current = {"clock": clock, "length": length, "flops": [], "latches": []}
            chains[index] = current
        elif re.match(r"^    latch \S+$", line) and current is not None:
            # A lock-up latch ahead of the next flop: open while the clock is
            # low, it neither inverts nor adds a stage
            current["latches"].append(line.split()[1])
        elif re.match(r"^  \S+$", line) and current is not None:
            current["flops"].append(line.strip())
        else:
            sys.exit(f"{path}:{number}: unparsed line: {line}")

    if sorted(chains) != list(range(CHAIN_COUNT)):
        sys.exit(f"{path}: expected chains 0 to {CHAIN_COUNT - 1}, found {sorted(chains)}")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"] or chain["length"] == 0:
            sys.exit(f"{path}: chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    return chains


def write_plusargs(chains, out):
    # Every stitched flop drives the next scan input from its inverting QN
    # output, so a chain of odd length delivers its input inverted.
    lines = []
    for index, chain in sorted(chains.items()):
        lines.append(f"+chain{index}_length={chain['length']}")
        lines.append(f"+chain{index}_clock={chain['clock']}")
        lines.append(f"+chain{index}_inverted={chain['length'] % 2}")
    pathlib.Path(out).write_text("\n".join(lines) + "\n")
    for index, chain in sorted(chains.items()):
        print(f"chain {index:2d} {chain['clock']:8s} {chain['length']:4d} flops, {len(chain['latches'])} lock-up latches")


def verilog_name(name):
    name = name.replace("\\", "")
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def break_chain(chains, chain_index, netlist, out):
    # Tie the scan input of the middle flop to 0
    flops = chains[chain_index]["flops"]
    victim = flops[len(flops) // 2]
    text = pathlib.Path(netlist).read_text()
    start = re.search(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(victim)) + r"\s*\(", text, re.M)
    if start is None:
        sys.exit(f"flop {victim} of chain {chain_index} not found in {netlist}")
    end = text.index(");", start.end())
    instance = text[start.start():end]
    broken, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", instance)
    if count != 1:
        sys.exit(f"flop {victim} has {count} SI connections")
    pathlib.Path(out).write_text(text[:start.start()] + broken + text[end:])
    print(f"chain {chain_index}: SI of flop {len(flops) // 2} of {len(flops)} ({victim}) tied to 0 in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.txt of the layout")
    parser.add_argument("--plusargs", help="write the chain plusargs here")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy of the netlist")
    parser.add_argument("--netlist")
    parser.add_argument("--out")
    args = parser.parse_args()

    if not pathlib.Path(args.chains).is_file():
        sys.exit(f"no chain report at {args.chains}")
    chains = read_chains(args.chains)
    if args.plusargs:
        write_plusargs(chains, args.plusargs)
    if args.break_chain is not None:
        if not args.netlist or not args.out:
            sys.exit("--break-chain needs --netlist and --out")
        break_chain(chains, args.break_chain, args.netlist, args.out)


if __name__ == "__main__":
    main()
