#!/usr/bin/env python3
"""Copy a DEF with one scan flop's SI pin taken off its net, to show the scan rules failing."""

import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("chains", help="scan_chains.txt of the layout")
    parser.add_argument("out")
    parser.add_argument("--chain", type=int, default=3)
    args = parser.parse_args()

    flops = []
    current = None
    for line in pathlib.Path(args.chains).read_text().splitlines():
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header.group(1))
        elif current == args.chain and re.match(r"^  \S+$", line):
            flops.append(line.strip())
    if not flops:
        sys.exit(f"chain {args.chain} not found in {args.chains}")
    victim = flops[len(flops) // 2]
    text = pathlib.Path(args.def_file).read_text()
    pattern = re.compile(r"\( " + re.escape(victim) + r" SI \)")
    broken, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"{victim}/SI found {count} times in {args.def_file}")
    pathlib.Path(args.out).write_text(broken)
    print(f"chain {args.chain}: SI of {victim} taken off its net in {args.out}")


if __name__ == "__main__":
    main()
