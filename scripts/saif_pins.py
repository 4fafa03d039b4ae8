#!/usr/bin/env python3
# Net activity onto cell pins

import argparse
import pathlib
import re
import sys

TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
COUNTS = ("T0", "T1", "TX", "TC")
UNIT_NS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def parse_sexpr(text):
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced parenthesis")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise ValueError("unclosed parenthesis")
    return stack[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Escape only what the timer escapes in its own names, so that it finds them
def escape(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def read_saif(path, scope):
    forms = parse_sexpr(pathlib.Path(path).read_text())
    if len(forms) != 1 or not forms[0] or forms[0][0] != "SAIFILE":
        raise ValueError(f"{path}: not a SAIF file")
    header = {}
    node = None
    for item in forms[0][1:]:
        if isinstance(item, list) and item and item[0] in ("TIMESCALE", "DURATION"):
            header[item[0]] = " ".join(item[1:])
        elif isinstance(item, list) and item and item[0] == "INSTANCE":
            node = item

    # Walk down to the scope
    for level, name in enumerate(scope):
        if node is None or unescape(node[1]) != name:
            raise ValueError(f"{path}: no instance {'/'.join(scope[:level + 1])}")
        if level + 1 < len(scope):
            node = next((item for item in node[2:] if isinstance(item, list) and item[:1] == ["INSTANCE"]
                         and unescape(item[1]) == scope[level + 1]), None)

    # Keep the counts of every net in the scope
    nets = {}
    for item in node[2:]:
        if isinstance(item, list) and item[:1] == ["NET"]:
            for entry in item[1:]:
                counts = {field[0]: field[1] for field in entry[1:] if isinstance(field, list) and len(field) == 2}
                if any(key not in counts for key in COUNTS):
                    raise ValueError(f"{path}: net {entry[0]} lacks a count")
                nets[unescape(entry[0])] = " ".join(f"({key} {counts[key]})" for key in COUNTS)
    if "DURATION" not in header or not nets:
        raise ValueError(f"{path}: no duration or no nets under {'/'.join(scope)}")
    return header, nets


def check_duration(header, window):
    start, end = (float(value) for value in pathlib.Path(window).read_text().split())
    match = re.match(r"^(1|10|100)\s*(s|ms|us|ns|ps|fs)$", header.get("TIMESCALE", ""))
    if match is None:
        raise ValueError(f"unknown time scale {header.get('TIMESCALE')}")
    step_ns = int(match.group(1)) * UNIT_NS[match.group(2)]
    duration_ns = int(header["DURATION"]) * step_ns
    if abs(duration_ns - (end - start)) > 0.01:
        raise ValueError(f"activity spans {duration_ns:.3f} ns, the window {end - start:.3f} ns")


def read_pins(path):
    instances = []
    for match in INSTANCE.finditer(pathlib.Path(path).read_text()):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for pin, expression in CONNECTION.findall(match.group(3)):
            # A concatenation lists a bus pin's bits from the highest down
            if expression.startswith("{"):
                bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                connections = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            else:
                connections = [(pin, expression)]
            for pin_name, net in connections:
                if net and not re.match(r"^\d+'[bhd]", net):
                    pins.append((pin_name, net[1:] if net.startswith("\\") else net))
        instances.append((name, pins))
    if not instances:
        raise ValueError(f"{path}: no cell instances")
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--saif", required=True, help="net activity under the scope")
    parser.add_argument("--scope", required=True, help="instance path of the block, divided by /")
    parser.add_argument("--window", help="start and end of the window in ns, which the duration must span")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    try:
        header, nets = read_saif(args.saif, scope)
        instances = read_pins(args.netlist)
        if args.window:
            check_duration(header, args.window)
    except (OSError, ValueError) as error:
        sys.exit(f"error: {error}")

    # Give each pin the counts of its net
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DESIGN )", "(DIVIDER / )"]
    lines.append(f"(TIMESCALE {header.get('TIMESCALE', '1 ps')})")
    lines.append(f"(DURATION {header['DURATION']})")
    lines += [f"(INSTANCE {escape(name)}" for name in scope]
    lines.append("(NET")
    lines += [f"({escape(net)} {counts})" for net, counts in sorted(nets.items())]
    lines.append(")")
    pins = 0
    missing = set()
    for name, connections in instances:
        entries = []
        for pin, net in connections:
            if net in nets:
                entries.append(f"({escape(pin)} {nets[net]})")
            else:
                missing.add(net)
        if entries:
            lines += [f"(INSTANCE {escape(name)}", "(NET"] + entries + [")", ")"]
            pins += len(entries)
    lines += [")"] * len(scope)
    lines.append(")")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    print(f"{pins} pins of {len(instances)} cells from {len(nets)} nets, {len(missing)} nets without activity")
    if missing:
        print("without activity: " + " ".join(sorted(missing)[:10]))


if __name__ == "__main__":
    main()
