#!/usr/bin/env python3
# SLVT share of a layout

import argparse
import glob
import os
import re
import sys

LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")


class InputError(Exception):
    pass


def read_lef_classes(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {lef_dir}")
    classes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = words[1]
                    classes[master] = None
                elif words[0] == "CLASS" and master is not None and classes[master] is None:
                    classes[master] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "END" and len(words) == 2 and words[1] == master:
                    master = None
    missing = [name for name, kind in classes.items() if kind is None]
    if missing:
        raise InputError(f"no CLASS for {len(missing)} LEF macros, first {missing[0]}")
    return paths, classes


def read_components(def_path):
    if not os.path.isfile(def_path):
        raise InputError(f"{def_path} not found")
    declared = None
    components = []
    statement = ""
    with open(def_path) as layout:
        for number, line in enumerate(layout, 1):
            text = line.strip()
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;$", text)
                if match:
                    declared = int(match.group(1))
                continue
            if text.startswith("END COMPONENTS"):
                if statement:
                    raise InputError(f"line {number}: component statement not closed: {statement[:80]}")
                break
            if not text:
                continue

            # Join a statement that runs over several lines
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            words = statement.split()
            if len(words) < 4 or words[0] != "-":
                raise InputError(f"line {number}: unparsed component: {statement[:80]}")
            components.append((words[1], words[2]))
            statement = ""
        else:
            raise InputError(f"{def_path} has no complete COMPONENTS section")
    if declared != len(components):
        raise InputError(f"{def_path} declares {declared} components, {len(components)} read")
    return components


def share(slvt, total):
    return 100.0 * slvt / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=32.0, help="highest share in percent")
    args = parser.parse_args()

    try:
        lef_paths, classes = read_lef_classes(args.lef_dir)
        print(f"slvt-share: {len(classes)} masters from {len(lef_paths)} LEF files in {args.lef_dir}")
        components = read_components(args.def_file)
        print(f"slvt-share: {len(components)} components in {args.def_file}")

        # Sort every instance by master class and threshold flavour
        counts = {"logic": {}, "physical": {}}
        macros = {}
        for name, master in components:
            if master not in classes:
                raise InputError(f"master {master} of {name} is in no LEF")
            kind = classes[master]
            if kind == "BLOCK":
                macros[master] = macros.get(master, 0) + 1
                continue
            if kind in LOGIC_CLASSES:
                group = "logic"
            elif kind in PHYSICAL_CLASSES:
                group = "physical"
            else:
                raise InputError(f"master {master} of {name} has class {kind}, which is not handled")
            match = FLAVOR.search(master)
            flavor = match.group(1) if match else "other"
            counts[group][flavor] = counts[group].get(flavor, 0) + 1
    except (InputError, OSError) as error:
        print(f"slvt-share: ERROR {error}")
        print("SLVT SHARE FAIL")
        return 2

    for master, count in sorted(macros.items()):
        print(f"slvt-share: {count} macros {master}, not counted")

    logic_total = sum(counts["logic"].values())
    physical_total = sum(counts["physical"].values())
    logic_slvt = counts["logic"].get("SL", 0)
    all_slvt = logic_slvt + counts["physical"].get("SL", 0)
    figures = [
        ("logic cells (taps, fillers and decaps left out)", logic_slvt, logic_total),
        ("all standard cells (taps, fillers and decaps counted)", all_slvt, logic_total + physical_total),
    ]
    for group in ("logic", "physical"):
        flavors = ", ".join(f"{flavor} {count}" for flavor, count in sorted(counts[group].items()))
        print(f"slvt-share: {group} cells by flavour: {flavors or 'none'}")
    if logic_total == 0:
        print("slvt-share: ERROR no standard cells read")
        print("SLVT SHARE FAIL")
        return 2

    failed = False
    for label, slvt, total in figures:
        percent = share(slvt, total)
        verdict = "over" if percent > args.limit else "within"
        print(f"slvt-share: {slvt} SLVT of {total} {label}: {percent:.2f}%, {verdict} {args.limit:g}%")
        failed |= percent > args.limit
    print("SLVT SHARE FAIL" if failed else "SLVT SHARE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
