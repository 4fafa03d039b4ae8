#!/usr/bin/env python3
"""ECO scope from the equivalence reports"""
import argparse
import json
import re
import sys
from pathlib import Path

REGISTER = re.compile(r"^  \\\$_(DFFE?_[A-Z0-9]+)_  \\(\S+)\$_\1_  \(\n(.*?)\n  \);\n",
                      re.MULTILINE | re.DOTALL)
CUT_PREFIX = "scope_cut_"


def read_scope(path):
    points = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            points.append(line)
    if not points:
        sys.exit(f"eco_scope: {path} lists no point")
    if len(set(points)) != len(points):
        sys.exit(f"eco_scope: {path} lists a point twice")
    return points


def point_name(name):
    """Register name of a point such as u_a.b[0]$_DFF_P_:data"""
    name = name.split(":", 1)[0].strip().lstrip("\\")
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def registers(path):
    text = Path(path).read_text()
    return text, {match.group(2): match for match in REGISTER.finditer(text)}


def add_inputs(text, names):
    header_end = text.index(");")
    body_start = text.index("\n", header_end) + 1
    ports = "".join(f", {name}" for name in names)
    declarations = "".join(f"  input {name};\n" for name in names)
    return text[:header_end] + ports + text[header_end:body_start] + declarations + text[body_start:]


def cut_design(text, found, cuts):
    """Drive each cut register's output from an input of its own"""
    pieces = []
    last = 0
    for match in sorted((found[name] for name in cuts if name in found), key=lambda item: item.start()):
        pins = dict(re.findall(r"\.(\w+)\((.*?)\)", match.group(3)))
        pieces.append(text[last:match.start()])
        pieces.append(f"  \\$_BUF_  \\{match.group(2)}$cut  (\n"
                      f"    .A({cuts[match.group(2)]}),\n"
                      f"    .Y({pins['Q']})\n"
                      f"  );\n")
        last = match.end()
    pieces.append(text[last:])
    return add_inputs("".join(pieces), list(cuts.values()))


def command_sides(args):
    points = read_scope(args.scope)
    _, released = registers(args.released)
    _, patched = registers(args.patched)
    print(f"eco_scope: {len(released)} registers in {args.released}, {len(patched)} in {args.patched}")

    # Sort the listed points by the designs that hold them
    lines = []
    shared = []
    for index, point in enumerate(points):
        held = [side for side, found in (("released", released), ("patched", patched)) if point in found]
        side = "both" if len(held) == 2 else held[0] if held else "neither"
        lines.append(f"{index} {side} {point}\n")
        if side == "both":
            shared.append(str(index))
    Path(args.output).write_text("".join(lines))
    print(f"eco_scope: {len(shared)} of {len(points)} listed registers are in both designs")


def command_cut(args):
    points = read_scope(args.scope)
    if args.run == "whole":
        chosen = []
    elif args.run == "rest":
        chosen = points
    else:
        kept = points[int(args.run)]
        chosen = [point for point in points if point != kept]
        print(f"eco_scope: keep {kept}")
    cuts = {point: f"{CUT_PREFIX}{points.index(point)}" for point in chosen}

    # Write both designs with the same new inputs
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    for path, name in ((args.released, "released.v"), (args.patched, "patched.v")):
        text, found = registers(path)
        (output / name).write_text(cut_design(text, found, cuts))
    print(f"eco_scope: cut {len(cuts)} of {len(points)} listed registers into {output}")


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
        verdict = report["verdict"]
        exit_code = int(report["exit_code"])
        differences = report["comparison"]["differences"]
        truncated = bool(report["comparison"]["differences_truncated"])
        diagnosis = report.get("diagnosis") or {}
        unmatched = [(item["design"], point_name(item["register"])) for item in diagnosis.get("unmatched", [])]
        differ = set()
        for difference in differences:
            differ.add(point_name(difference["golden"]))
            differ.add(point_name(difference["candidate"]))
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return None, f"{path} can't be read as a report ({error})"
    differ = {name for name in differ if not name.startswith(CUT_PREFIX)}
    summary = f"{verdict} (exit {exit_code})"
    if truncated:
        summary += ", differences cut short"
    return {"exit": exit_code, "why": report.get("why", ""), "differ": differ, "unmatched": unmatched,
            "truncated": truncated, "summary": summary}, None


def command_check(args):
    points = read_scope(args.scope)
    folder = Path(args.folder)
    sides = {}
    for line in (folder / "sides.txt").read_text().splitlines():
        index, side, point = line.split(" ", 2)
        sides[point] = side
    if sorted(sides) != sorted(points):
        sys.exit(f"eco_scope: {folder / 'sides.txt'} is not of {args.scope}; write it again")
    failures = []
    found = {}

    def load(run, differences=True):
        report, error = read_report(folder / run / "report.json")
        if error:
            failures.append(error)
            return None
        print(f"eco_scope: {run}: {report['summary']}")
        if differences and report["truncated"]:
            failures.append(f"{run}: the report names only some of the differences")
        for point in report["differ"] if differences else []:
            found.setdefault(point, set()).add("differs")
        for design, point in report["unmatched"]:
            side = "released" if design == "golden" else "patched"
            found.setdefault(point, set()).add(f"has no partner in the {side} design")
        return report

    # Registers without partner, from the whole designs. The checker lists
    # only some differences of a run, so those of this one are left to the others.
    whole = load("whole", differences=False)
    if whole is not None:
        new = {point for design, point in whole["unmatched"] if design == "candidate"}
        for point in points:
            if sides[point] == "patched" and point not in new:
                failures.append(f"{point} is listed as new but the checker pairs it or does not see it")
            if sides[point] == "patched" and point in new:
                print(f"eco_scope: {point} is new in the patched design")

    # One run for each point of both designs, with every other listed point cut
    for index, point in enumerate(points):
        if sides[point] == "neither":
            failures.append(f"{point} is listed but is a register of neither design")
            continue
        if sides[point] == "released":
            failures.append(f"{point} is listed but is gone from the patched design")
            continue
        if sides[point] != "both":
            continue
        report = load(f"point_{index}")
        if report is None:
            continue
        if point in report["differ"]:
            print(f"eco_scope: {point} differs")
        elif report["exit"] == 0:
            failures.append(f"{point} is listed but is equivalent")
        else:
            failures.append(f"point_{index}: {point} is not named, exit {report['exit']} ({report['why']})")

    # Every listed point cut, the rest must be equivalent
    rest = load("rest")
    if rest is not None and rest["exit"] != 0 and not rest["differ"] and not rest["unmatched"]:
        failures.append(f"rest: exit {rest['exit']} ({rest['why']}), where the rest should be equivalent")

    # Points that the checker names and the list lacks
    for point in sorted(set(found) - set(points)):
        failures.append(f"{point} {' and '.join(sorted(found[point]))} but is not listed")

    for failure in failures:
        print(f"eco_scope: FAIL {failure}")
    if failures:
        sys.exit(f"eco_scope: the designs do not differ at exactly the points of {args.scope}")
    print(f"eco_scope: PASS the designs differ at exactly the {len(points)} points of {args.scope}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    sides = commands.add_parser("sides", help="tell which design holds each listed register")
    sides.add_argument("scope")
    sides.add_argument("released")
    sides.add_argument("patched")
    sides.add_argument("output")
    cut = commands.add_parser("cut", help="write both gate netlists with listed registers cut into inputs")
    cut.add_argument("scope")
    cut.add_argument("released")
    cut.add_argument("patched")
    cut.add_argument("output")
    cut.add_argument("run", help="whole (no cut), rest (every listed register) or the index of the one kept")
    check = commands.add_parser("check", help="compare the reports of every run with the list")
    check.add_argument("scope")
    check.add_argument("folder")
    args = parser.parse_args()
    {"sides": command_sides, "cut": command_cut, "check": command_check}[args.command](args)


if __name__ == "__main__":
    main()
