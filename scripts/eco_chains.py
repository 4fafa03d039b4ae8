#!/usr/bin/env python3
# Scan chains of an ECO layout against its starting layout

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from scan_flush import read_chains

PLANTED = "eco_planted_flop_{}"


def parse_added(words):
    added = {}
    for word in words:
        match = re.match(r"^(\S+)=(\d+)$", word)
        if not match:
            sys.exit(f"--added takes CLOCK=COUNT, not {word}")
        added[match.group(1)] = int(match.group(2))
    return added


def compare(before, after, added):
    failures = []
    if sorted(before) != sorted(after):
        return [f"the ECO report has chains {sorted(after)}, the start {sorted(before)}"]

    home = {}
    for index, chain in before.items():
        for flop in chain["flops"]:
            home[flop] = index

    # Kept flops must stay on their chain and in their order
    new_flops = collections.defaultdict(list)
    for index in sorted(before):
        old, new = before[index], after[index]
        if new["clock"] != old["clock"]:
            failures.append(f"chain {index} moved from {old['clock']} to {new['clock']}")
            continue
        old_set, new_set = set(old["flops"]), set(new["flops"])
        lost = [flop for flop in old["flops"] if flop not in new_set]
        if lost:
            failures.append(f"chain {index} lost {len(lost)} flops, first {lost[0]}")
        kept_new = [flop for flop in new["flops"] if flop in old_set]
        kept_old = [flop for flop in old["flops"] if flop in new_set]
        if kept_new != kept_old:
            failures.append(f"chain {index} changes the order of its starting flops")
        for position, flop in enumerate(new["flops"]):
            if flop in old_set:
                continue
            if flop in home:
                failures.append(f"{flop} moved from chain {home[flop]} to chain {index}")
            else:
                new_flops[index].append((position, flop))
        gain = len(new["flops"]) - len(old["flops"])
        if gain or new_flops[index]:
            print(f"chain {index:2d} {new['clock']:8s} {len(old['flops']):4d} -> {len(new['flops']):4d} flops")
            for position, flop in new_flops[index]:
                print(f"    new flop at position {position}: {flop}")

    # Each clock gains its planned count, spread over its shortest chains
    clocks = sorted({chain["clock"] for chain in before.values()} | set(added))
    for clock in clocks:
        chains = [index for index in sorted(before) if before[index]["clock"] == clock]
        shortest = min((before[index]["length"] for index in chains), default=0)
        gains = {index: len(new_flops[index]) for index in chains if new_flops[index]}
        total = sum(gains.values())
        where = ", ".join(f"{index} (+{gain})" for index, gain in sorted(gains.items())) or "no chain"
        print(f"{clock}: {total} new flops (planned {added.get(clock, 0)}) on {where}")
        if total != added.get(clock, 0):
            failures.append(f"{clock} gains {total} new flops, not {added.get(clock, 0)}")
        if len(chains) > 1:
            for index, gain in sorted(gains.items()):
                if gain > 1:
                    failures.append(f"chain {index} on {clock} gains {gain} new flops, more than one")
                if before[index]["length"] != shortest:
                    failures.append(f"chain {index} on {clock} gains a flop but had {before[index]['length']}, "
                                    f"not the shortest {shortest}")
    return failures


def command_check(args):
    for path in (args.start, args.eco):
        if not pathlib.Path(path).is_file():
            print(f"FAIL no chain report at {path}")
            print("ECO SCAN CHAINS FAIL")
            return 1
    before = read_chains(args.start)
    after = read_chains(args.eco)
    added = parse_added(args.added)
    print(f"eco-chains: start {args.start}, {sum(len(c['flops']) for c in before.values())} flops")
    print(f"eco-chains: ECO {args.eco}, {sum(len(c['flops']) for c in after.values())} flops")
    failures = compare(before, after, added)
    for failure in failures:
        print(f"FAIL {failure}")
    print("ECO SCAN CHAINS FAIL" if failures else "ECO SCAN CHAINS PASS")
    return 1 if failures else 0


def pick_chain(chains, word, used, reuse):
    # A clock name stands for the next of its shortest chains, or the first with --reuse
    if word.isdigit():
        return int(word)
    lengths = {index: chain["length"] for index, chain in chains.items() if chain["clock"] == word}
    if not lengths:
        sys.exit(f"no chain on {word}")
    shortest = sorted(index for index, length in lengths.items() if length == min(lengths.values()))
    fresh = [index for index in shortest if index not in used]
    return shortest[0] if reuse or not fresh else fresh[0]


def command_plant(args):
    chains = read_chains(args.report)
    used = []
    for word in args.into:
        index = pick_chain(chains, word, used, args.reuse)
        if index not in chains:
            sys.exit(f"no chain {index} in {args.report}")
        used.append(index)
    for count, index in enumerate(used):
        flops = chains[index]["flops"]
        flops.insert(len(flops) // 2, PLANTED.format(count))

    # Write the report back in its own form, latches ahead of their flops
    lines = []
    text = pathlib.Path(args.report).read_text().splitlines()
    latches = collections.defaultdict(list)
    current = None
    for line in text:
        header = re.match(r"^chain (\d+) ", line)
        if header:
            current = int(header.group(1))
            pending = []
        elif re.match(r"^    latch \S+$", line):
            pending.append(line)
        elif line.strip():
            latches[(current, line.strip())] = pending
            pending = []
    for index, chain in sorted(chains.items()):
        lines.append(f"chain {index} {chain['clock']} {len(chain['flops'])}")
        for flop in chain["flops"]:
            lines.extend(latches.get((index, flop), []))
            lines.append(f"  {flop}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"planted {len(used)} flops into chains {' '.join(str(index) for index in used)} of {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="scan chains of an ECO layout against its starting layout")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="compare the ECO's chain report with the start's")
    check.add_argument("start", help="scan_chains.txt of the starting layout")
    check.add_argument("eco", help="scan_chains.txt of the ECO layout")
    check.add_argument("--added", action="append", default=[], help="CLOCK=COUNT of new flops, once a clock")
    check.set_defaults(run=command_check)

    plant = commands.add_parser("plant", help="write a copy of a chain report with made-up flops added")
    plant.add_argument("report")
    plant.add_argument("out")
    plant.add_argument("--into", action="append", required=True,
                       help="chain of one more flop, by number or by clock for its shortest chains")
    plant.add_argument("--reuse", action="store_true", help="put every flop of a clock on its first shortest chain")
    plant.set_defaults(run=command_plant)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
