#!/usr/bin/env python3
"""Bump feed points for the sign-off drop analysis."""
import re
import sys


def straps(def_text, layer):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", def_text, re.S | re.M).group(0)
    found = {}
    for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        xs = set()
        for wire in re.finditer(
                r"(?:ROUTED|NEW) %s \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)" % layer, net.group(2)):
            x0, y0, x1, y1 = (int(v) / units for v in wire.groups())
            if x0 == x1:
                xs.add((x0, min(y0, y1), max(y0, y1)))
        found[net.group(1)] = sorted(xs)
    return found


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: bump_sources.py DEF LAYER PITCH PAD_SIZE OUT.toml")
    def_file, layer, pitch, pad, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]), sys.argv[5]
    text = open(def_file).read()
    die = [int(v) for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = die[2] / units, die[3] / units
    found = straps(text, layer)

    # VDD bumps sit half a pitch in from the die's corner, VSS bumps a further half pitch on
    lines = []
    for net, offset in (("VDD", pitch / 2), ("VSS", pitch)):
        if not found.get(net):
            sys.exit(f"no {layer} straps of {net} in {def_file}")
        points = []
        y = offset
        while y < height:
            x = offset
            while x < width:
                # Feed every strap of the net under the bump's pad
                under = [s for s in found[net] if abs(s[0] - x) <= pad / 2 and s[1] <= y <= s[2]]
                if not under:
                    sys.exit(f"no {layer} strap of {net} under the bump at ({x}, {y})")
                points += [(s[0], y) for s in under]
                x += pitch
            y += pitch
        print(f"{net}: {len(points)} feed points")
        lines.append(f"sources.{net} = [" + ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    with open(out, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
