#!/usr/bin/env python3
# Register cones of two netlists
import argparse
import collections
import re
import statistics
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "reg"}
BUCKETS = (0.95, 0.8, 0.6, 0.0)
XOR_CLASS = {"XOR2", "XNOR2", "FA", "HA"}


# Strip drive strength and threshold from a cell name
def function(cell):
    base = cell.split("_")[0]
    match = re.match(r"^(.*?)x(p?\d+)[a-z0-9]*$", base)
    return match.group(1) if match else base


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


def is_boundary(cell):
    return is_register(cell) or cell.startswith(("fakeram", "ICG"))


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.driver = {}
        with open(path) as handle:
            text = handle.read()
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            name = name.lstrip("\\")
            pins = dict(PIN.findall(body))
            self.cells[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    self.driver[net] = name
        if not self.cells:
            sys.exit(f"cone_compare: no cells read from {path}")
        self.memo = {}

    # Name the register, memory, clock gate or port behind a boundary net
    def leaf(self, net):
        source = self.driver.get(net)
        if source is None:
            return "port:" + net
        return source.split("$")[0]

    # Collect the registers and ports that a net reads. The walk keeps its
    # own stack, since some cones are deeper than the interpreter's limit.
    def support(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None or is_boundary(self.cells[source][0]):
                self.memo[top] = frozenset([self.leaf(top)])
                stack.pop()
                continue
            inputs = [n for p, n in self.cells[source][1].items() if p not in OUTPUT_PINS]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for n in inputs:
                result |= self.memo[n]
            self.memo[top] = result
            stack.pop()
        return self.memo[net]

    # Start at D and at the enable of the nearest clock gate on the clock
    def roots(self, register):
        cell, pins = self.cells[register]
        roots = [pins["D"]]
        clock = pins.get("CLK")
        seen = set()
        while clock is not None and clock not in seen:
            seen.add(clock)
            source = self.driver.get(clock)
            if source is None:
                break
            source_cell, source_pins = self.cells[source]
            if source_cell.startswith("ICG"):
                roots.append(source_pins["ENA"])
                break
            if function(source_cell) in ("BUF", "INV", "CKINVDC"):
                clock = source_pins.get("A")
            else:
                break
        return roots

    # Take the support of every inner point of the cone. Buffers, inverters
    # and resized cells keep a support, while an XOR tree associated another
    # way has points whose supports the other netlist lacks.
    def points(self, register):
        todo = self.roots(register)
        seen = set()
        found = set()
        xor_cells = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or is_boundary(self.cells[source][0]):
                continue
            found.add(self.support(net))
            if function(self.cells[source][0]) in XOR_CLASS:
                xor_cells.add(source)
            for pin, input_net in self.cells[source][1].items():
                if pin not in OUTPUT_PINS:
                    todo.append(input_net)
        return found, len(xor_cells)


def main():
    parser = argparse.ArgumentParser(description="Share of the inner points of each register's next-state cone "
                                                 "that two netlists have in common")
    parser.add_argument("netlist_a")
    parser.add_argument("netlist_b")
    parser.add_argument("--points", help="an equivalence check's list of undecided registers")
    args = parser.parse_args()

    a = Netlist(args.netlist_a)
    print(f"cone_compare: read {len(a.cells)} cells from {args.netlist_a}", flush=True)
    b = Netlist(args.netlist_b)
    print(f"cone_compare: read {len(b.cells)} cells from {args.netlist_b}", flush=True)
    common = sorted(n for n, (c, _) in a.cells.items() if is_register(c) and n in b.cells and is_register(b.cells[n][0]))
    if not common:
        sys.exit("cone_compare: the netlists share no register name")

    undecided = set()
    macro_pins = 0
    if args.points:
        with open(args.points) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 3 and words[:2] == ["undecided", "registers"]:
                    undecided.add(words[2])
                elif len(words) == 3 and words[:2] == ["undecided", "macros"]:
                    macro_pins += 1
                else:
                    sys.exit(f"cone_compare: unparsed line in {args.points}: {line.rstrip()}")

    shares = collections.defaultdict(list)
    units = collections.defaultdict(list)
    matched = set()
    for index, register in enumerate(common):
        if index and index % 5000 == 0:
            print(f"cone_compare: {index} of {len(common)} registers compared", flush=True)
        points_a, xors = a.points(register)
        points_b, _ = b.points(register)
        union = points_a | points_b
        share = len(points_a & points_b) / len(union) if union else 1.0
        name = register.split("$")[0]
        group = "undecided" if name in undecided else "decided"
        if group == "undecided":
            matched.add(name)
        shares[group].append(share)
        units[(group, name.split(".")[0])].append((share, xors))

    print(f"registers in both: {len(common)}")
    if args.points:
        print(f"undecided registers listed: {len(undecided)}, not found in both: {len(undecided - matched)}")
        print(f"undecided macro pins listed, not compared here: {macro_pins}")
    header = "group      registers  " + "  ".join(f">={low:.2f}" for low in BUCKETS) + "  median  least"
    print(header)
    for group in ("decided", "undecided"):
        values = shares.get(group, [])
        if not values:
            continue
        counts = []
        for i, low in enumerate(BUCKETS):
            high = BUCKETS[i - 1] if i else 1.01
            counts.append(sum(1 for v in values if low <= v < high))
        print(f"{group:9s}  {len(values):9d}  " + "  ".join(f"{c:6d}" for c in counts)
              + f"  {statistics.median(values):6.3f}  {min(values):5.3f}")
    print("by unit: group, unit, registers, median share, median XOR-class cells in A's cone")
    for (group, unit), values in sorted(units.items()):
        share = statistics.median(v[0] for v in values)
        xors = statistics.median(v[1] for v in values)
        print(f"  {group:9s}  {unit:19s}  {len(values):6d}  {share:.3f}  {xors:5.0f}")
    if undecided - matched:
        print("not found: " + " ".join(sorted(undecided - matched)[:10]))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
