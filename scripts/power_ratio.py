#!/usr/bin/env python3
# Idle power against full load

import argparse
import json
import pathlib
import re
import sys

CELL_GROUPS = ("Sequential", "Combinational", "Clock")
OTHER_GROUPS = ("Macro", "Pad")
# A larger share of pins left to default activity would make the figure meaningless
UNANNOTATED_LIMIT = 0.01


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_window(log, name):
    figures = {}
    verdicts = []
    for line in pathlib.Path(log).read_text().splitlines():
        if line.startswith("FIGURE "):
            match = re.match(r"^FIGURE (\w+) (-?[0-9.]+)$", line)
            if match is None:
                fail(f"{log}: unparsed figure line: {line}")
            if match.group(1) in figures:
                fail(f"{log}: figure {match.group(1)} given twice")
            figures[match.group(1)] = float(match.group(2))
        elif re.match(r"^BENCH (PASS$|FAIL: )", line):
            verdicts.append(line)
    keys = (f"{name}_start_ns", f"{name}_end_ns")
    for key in keys:
        if key not in figures:
            fail(f"{log}: no FIGURE {key}")
    start, end = (figures[key] for key in keys)
    if end <= start:
        fail(f"{log}: window {start} to {end} ns is empty")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"{log}: the bench did not pass ({verdicts[-1] if verdicts else 'no verdict'})")
    return start, end


def read_power(report, log):
    groups = json.loads(pathlib.Path(report).read_text())
    for group in CELL_GROUPS + OTHER_GROUPS + ("Total",):
        if group not in groups or "total" not in groups[group]:
            fail(f"{report}: no total for {group}")
    cells = {group: groups[group]["total"] * 1e3 for group in CELL_GROUPS}
    listed = sum(groups[group]["total"] for group in CELL_GROUPS + OTHER_GROUPS)
    if abs(listed - groups["Total"]["total"]) > 0.01 * groups["Total"]["total"]:
        fail(f"{report}: the groups do not add up to the total")

    # Every pin should take its activity from the simulation, and every wire should
    # have its parasitics whole. A driver whose net is only partly covered means
    # that the parasitics belong to another layout.
    counts = {}
    for line in pathlib.Path(log).read_text().splitlines():
        match = re.match(r"^(vcd|saif|unannotated)\s+(\d+)$", line.strip())
        if match:
            counts["annotated" if match.group(1) != "unannotated" else "unannotated"] = int(match.group(2))
        match = re.match(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", line.strip())
        if match:
            counts[match.group(2).replace(" ", "_") + "_drivers"] = int(match.group(1))
    expected = {"annotated", "unannotated", "unannotated_drivers", "partially_unannotated_drivers"}
    if set(counts) != expected:
        fail(f"{log}: missing annotation counts: {' '.join(sorted(expected - set(counts)))}")
    share = counts["unannotated"] / max(1, counts["annotated"] + counts["unannotated"])
    if share > UNANNOTATED_LIMIT:
        fail(f"{log}: {counts['unannotated']} pins have no activity from the simulation")
    if counts["partially_unannotated_drivers"] > 0:
        fail(f"{log}: {counts['partially_unannotated_drivers']} drivers have parasitics in part only, "
             "so the parasitics do not match the netlist")
    return cells, counts


def command_window(args):
    start, end = read_window(args.log, args.name)
    print(f"{start:.1f} {end:.1f}")


def command_same_run(args):
    # The stopped run must repeat the first one line for line up to its stop
    first = pathlib.Path(args.first).read_text().splitlines()
    second = pathlib.Path(args.second).read_text().splitlines()
    stops = [line for line in second if line.startswith("run stopped at ")]
    if len(stops) != 1:
        fail(f"{args.second}: the run did not stop at the end of the window")
    second = [line for line in second if line not in stops]
    if not second or first[:len(second)] != second:
        fail(f"{args.second} departs from {args.first}")
    print(f"{args.second}: {len(second)} lines as in the first run, {stops[0]}")


def command_ratio(args):
    idle, idle_counts = read_power(args.idle, args.idle_log)
    load, load_counts = read_power(args.workload, args.workload_log)
    idle_total = sum(idle.values())
    load_total = sum(load.values())
    if load_total <= 0:
        fail("full-load power is zero")
    ratio = 100.0 * idle_total / load_total
    passed = ratio <= args.limit_pct

    lines = ["Standard-cell power at the typical corner, macros excluded, in mW", ""]
    lines.append(f"{'run':10s} {'window ns':>18s} {'sequential':>11s} {'combinational':>14s} {'clock':>8s} {'total':>8s}")
    for name, window, cells in (("idle", args.idle_window, idle), ("workload", args.workload_window, load)):
        start, end = pathlib.Path(window).read_text().split()
        lines.append(f"{name:10s} {start + ' to ' + end:>18s} {cells['Sequential']:11.3f} "
                     f"{cells['Combinational']:14.3f} {cells['Clock']:8.3f} {sum(cells.values()):8.3f}")
    lines.append("")
    lines.append(f"pins with simulated activity: idle {idle_counts['annotated']}, workload {load_counts['annotated']}")
    lines.append(f"drivers without parasitics: {load_counts['unannotated_drivers']}, "
                 f"with parasitics in part: {load_counts['partially_unannotated_drivers']}")
    lines.append(f"idle power {idle_total:.3f} mW, full load {load_total:.3f} mW, ratio {ratio:.1f}% (limit {args.limit_pct:g}%)")
    lines.append("IDLE POWER PASS" if passed else "IDLE POWER FAIL")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(0 if passed else 1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    window = commands.add_parser("window", help="measured window of a bench log, in ns")
    window.add_argument("log")
    window.add_argument("name")
    window.set_defaults(run=command_window)

    same_run = commands.add_parser("same-run", help="check that a stopped run repeats the first")
    same_run.add_argument("first")
    same_run.add_argument("second")
    same_run.set_defaults(run=command_same_run)

    ratio = commands.add_parser("ratio", help="judge the idle power")
    ratio.add_argument("--idle", required=True)
    ratio.add_argument("--idle-log", required=True)
    ratio.add_argument("--idle-window", required=True)
    ratio.add_argument("--workload", required=True)
    ratio.add_argument("--workload-log", required=True)
    ratio.add_argument("--workload-window", required=True)
    ratio.add_argument("--limit-pct", type=float, default=15.0)
    ratio.add_argument("--out", required=True)
    ratio.set_defaults(run=command_ratio)

    args = parser.parse_args()
    try:
        args.run(args)
    except (OSError, ValueError, KeyError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
