#!/usr/bin/env python3
# Cell models for netlist simulation

import argparse
import pathlib
import re
import sys

PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive\b", re.S | re.M)
MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)
CELL_USE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s", re.M)
FLOP_TABLE = re.compile(r"\b(altos_dff(?:_r|_s|_sr_0|_sr_1)?)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="folder of the kit's RVT cell models")
    parser.add_argument("--clock-to-q", type=float, default=0.01, help="flop output delay in ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    # Collect the cells that the netlists use
    used = set()
    for netlist in args.netlists:
        text = pathlib.Path(netlist).read_text()
        used.update(CELL_USE.findall(text))
    if not used:
        sys.exit(f"no ASAP7 cells found in {' '.join(args.netlists)}")

    # Read the kit's models once each
    primitives = {}
    modules = {}
    sources = sorted(pathlib.Path(args.models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"no cell models in {args.models}")
    for source in sources:
        text = source.read_text()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))

    missing = sorted(f"{base}_ASAP7_75t_{flavor}" for base, flavor in used if base not in modules)
    if missing:
        sys.exit("no model for " + " ".join(missing))

    # Write each used cell under its flavour's name. The netlist runs with zero
    # delay, so the clock buffers put the flops' edges in different delta
    # cycles. A small clock-to-Q delay on every flop keeps a late-clocked flop
    # from taking the value that an earlier one has just launched.
    delay = f" #({args.clock_to_q:g})" if args.clock_to_q > 0 else ""
    lines = ["`timescale 1ns/1ps", ""]
    lines += primitives.values()
    lines.append("`celldefine")
    for base, flavor in sorted(used):
        body = modules[base].replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavor}", 1)
        body = FLOP_TABLE.sub(lambda m: f"{m.group(1)}{delay} (", body)
        lines.append(body)
    lines.append("`endcelldefine")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{len(used)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
