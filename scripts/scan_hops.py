#!/usr/bin/env python3
"""Summarize a scan hop census (flow/scan_hops.tcl) as tables."""

import argparse
import pathlib
import statistics
import sys

FIELDS = ("chain", "position", "launch", "capture", "slack", "skew", "zero_skew", "wire", "clock", "latch")
CLOCKS = ("leaf", "gate", "apart")
CLOCK_TITLES = {"leaf": "same leaf net", "gate": "same clock gate", "apart": "other branches"}


def read_hops(path):
    hops = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        parts = line.split()
        if len(parts) != len(FIELDS):
            sys.exit(f"{path}:{number}: unparsed line: {line}")
        hop = dict(zip(FIELDS, parts))
        for key in ("slack", "skew", "zero_skew", "wire"):
            hop[key] = float(hop[key])
        hop["latch"] = int(hop["latch"])
        if hop["clock"] not in CLOCKS:
            sys.exit(f"{path}:{number}: unknown clock relation {hop['clock']}")
        hops.append(hop)
    if not hops:
        sys.exit(f"{path}: no hops")
    return hops


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def row(title, hops, margin):
    if not hops:
        return f"{title:<22} {0:>6}"
    slack = [h["slack"] for h in hops]
    return (f"{title:<22} {len(hops):>6} {sum(s < 0 for s in slack):>6} {sum(s < margin for s in slack):>7}"
            f" {sum(h['zero_skew'] < margin for h in hops):>8} {statistics.median(slack):>7.1f}"
            f" {statistics.median(h['skew'] for h in hops):>6.1f} {statistics.median(h['zero_skew'] for h in hops):>7.1f}"
            f" {statistics.median(h['wire'] for h in hops):>6.1f} {percentile([h['wire'] for h in hops], 0.9):>6.1f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("census")
    parser.add_argument("--margin", type=float, required=True, help="the repair's hold margin in ps")
    args = parser.parse_args()
    hops = read_hops(args.census)
    margin = args.margin

    print(f"scan hops: {len(hops)}, lock-up latches: {sum(h['latch'] for h in hops)}, repair margin {margin:g} ps")
    print("Slack and skew are at the fast corner in shift mode, with the check's derates and common-path credit;")
    print("positive skew costs hold. zero-skew slack is the slack with the skew term taken out.")
    print()
    header = (f"{'clocks of the hop':<22} {'hops':>6} {'<0':>6} {'<margin':>7} {'0skew<m':>8} {'slack':>7}"
              f" {'skew':>6} {'0skew':>7} {'wire':>6} {'wire90':>6}")
    print(header)
    print("-" * len(header))
    for clock in CLOCKS:
        print(row(CLOCK_TITLES[clock], [h for h in hops if h["clock"] == clock], margin))
    print(row("through a latch", [h for h in hops if h["latch"]], margin))
    print(row("all", hops, margin))
    print("(slack, skew, 0skew, wire: medians in ps and um; wire90: 90th percentile of wire)")
    print()
    bins = [(-1e9, -20), (-20, -10), (-10, 0), (0, margin), (margin, 40), (40, 1e9)]
    print(f"{'hold slack, ps':<18} {'hops':>6} {'at zero skew':>13}")
    for low, high in bins:
        name = (f"< {high:g}" if low < -1e8 else f">= {low:g}" if high > 1e8 else f"{low:g} to {high:g}")
        print(f"{name:<18} {sum(low <= h['slack'] < high for h in hops):>6}"
              f" {sum(low <= h['zero_skew'] < high for h in hops):>13}")
    print()
    print("hops under each hold margin, as timed and at zero skew")
    print(f"{'margin, ps':<12} {'hops':>6} {'at zero skew':>13}")
    for trial in range(8, 17):
        print(f"{trial:<12} {sum(h['slack'] < trial for h in hops):>6} {sum(h['zero_skew'] < trial for h in hops):>13}")
    print()
    wire = [h["wire"] for h in hops]
    print(f"wire: total {sum(wire) / 1000:.1f} mm, median {statistics.median(wire):.1f} um, max {max(wire):.1f} um")


if __name__ == "__main__":
    main()
