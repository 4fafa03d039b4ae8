#!/usr/bin/env python3
# ECO net finder
"""Find the nets that a functional ECO connects to, by their logic function.

The routed netlist keeps the names of registers and ports, but not those of
the logic between them. This script simulates the netlist with random values
on every register and input, and finds nets whose values match a function of
named registers and ports, or nets that carry the event of a counter (the one
net through which everything but the counter, its clear and the reset reaches
the counter's clock gate). It writes what it found as a Tcl file of net names
for the ECO script.
"""

import argparse
import gzip
import itertools
import random
import re
import subprocess
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1


def log(message):
    print(f"eco_nets: {message}", flush=True)


# Cell functions
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            start = cell.end()
            depth = 1
            index = start
            while depth and index < len(text):
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body.split("timing")[0])
                if direction and direction.group(1) == "output":
                    pins[pin.group(1)] = function.group(1) if function else None
            functions[name] = pins
    return functions


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"})
    code = "lambda " + ", ".join(names) + ": (" + expression + ") & MASK"
    return names, eval(code, {"MASK": MASK})


# Netlist
def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?([^;]+);", text, re.M):
        bus = match.group(1)
        for name in match.group(2).replace(",", " ").split():
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body))
        cells[name.lstrip("\\")] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return module.group(1), inputs, cells, assigns


def read_places(path):
    places = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)), int(match.group(3)))
    return places


class Design:
    def __init__(self, netlist, libraries, def_file):
        self.top, self.inputs, self.cells, assigns = read_netlist(netlist)
        functions = read_functions(libraries)
        self.places = read_places(def_file)
        self.driver = {}
        self.loads = {}
        self.compiled = {}
        self.functions = {}
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            outputs = functions.get(master)
            if outputs is None:
                if not master.startswith(("fakeram", "TAPCELL", "FILLER", "DECAP")):
                    raise SystemExit(f"no Liberty cell for {master} ({name})")
                outputs = {pin: None for pin in pins if pin.startswith("rd_out")}
            for pin, net in pins.items():
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            if master.startswith("SDF"):
                self.registers[name.split("$")[0]] = name
            sequential = master.startswith(("SDF", "DFF", "ICG", "DLL", "DHL", "fakeram"))
            for pin, function in outputs.items():
                if function is None or sequential or master in self.compiled and pin in self.compiled[master]:
                    continue
                self.compiled.setdefault(master, {})[pin] = compile_function(function)
                self.functions.setdefault(master, {})[pin] = function
        self.aliases = dict(assigns)

    def register(self, name):
        if name not in self.registers:
            raise SystemExit(f"no register {name} in the netlist")
        return self.registers[name]

    def simulate(self, forced, seed):
        generator = random.Random(seed)
        values = {}
        for net in self.inputs:
            values[net] = generator.getrandbits(WIDTH)
        values["1'b0"] = 0
        values["1'b1"] = MASK
        state = {}
        for name, (master, pins) in sorted(self.cells.items()):
            if master not in self.compiled:
                for pin, net in pins.items():
                    if (name, pin) == self.driver.get(net):
                        values[net] = generator.getrandbits(WIDTH)
                if master.startswith("SDF"):
                    state[name] = MASK & ~values[pins["QN"]]
        for register, value in forced.items():
            cell = self.register(register)
            state[cell] = value
            values[self.cells[cell][1]["QN"]] = MASK & ~value
        self.state = state
        self.values = values
        pending = {}
        ready = []
        for name, (master, pins) in self.cells.items():
            if master not in self.compiled:
                continue
            count = 0
            for pin, net in pins.items():
                if pin in self.compiled[master]:
                    continue
                if net not in values and net in self.driver:
                    count += 1
                elif net not in values and net not in self.driver:
                    values[net] = 0
            pending[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            for pin, (names, function) in self.compiled[master].items():
                net = pins.get(pin)
                if net is None:
                    continue
                values[net] = function(*[values[pins[argument]] for argument in names])
                for load, _ in self.loads.get(net, []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
            done += 1
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            raise SystemExit(f"{len(stuck)} cells were never evaluated (a loop?), e.g. {stuck[:3]}")
        return values

    def value(self, register):
        return self.state[self.register(register)]

    def place(self, cell):
        if cell not in self.places:
            raise SystemExit(f"{cell} has no place in the DEF")
        return self.places[cell]

    def net_place(self, net):
        if net in self.driver:
            return self.place(self.driver[net][0])
        return None

    def cone(self, net, stop):
        """Cells and nets behind a net, up to registers, macros, inputs and the nets in stop."""
        seen_nets = set()
        frontier = [net]
        edges = {}
        sources = set()
        while frontier:
            current = frontier.pop()
            if current in seen_nets:
                continue
            seen_nets.add(current)
            if current in stop:
                sources.add(current)
                continue
            driver = self.driver.get(current)
            if driver is None:
                sources.add(current)
                continue
            cell, _ = driver
            master, pins = self.cells[cell]
            if master not in self.compiled or master.startswith("SDF"):
                sources.add(current)
                continue
            inputs = [other for pin, other in pins.items() if pin not in self.compiled[master]]
            edges[current] = inputs
            frontier.extend(inputs)
        return edges, sources


class SampleOps:
    """Functions of registers and ports on the simulated samples."""

    def __init__(self, design):
        self.design = design

    def reg(self, name):
        return self.design.value(name)

    def port(self, name):
        return self.design.values[name]

    def not_(self, a):
        return MASK & ~a

    def and_(self, *items):
        result = MASK
        for item in items:
            result &= item
        return result

    def or_(self, *items):
        result = 0
        for item in items:
            result |= item
        return result

    def ite(self, select, a, b):
        return (select & a) | (MASK & ~select & b)


class ProofOps:
    """The same functions as SMT terms over the nets' symbols."""

    def __init__(self, design, name_of):
        self.design = design
        self.name_of = name_of

    def reg(self, name):
        return f"(not {self.name_of(self.design.cells[self.design.register(name)][1]['QN'])})"

    def port(self, name):
        return self.name_of(name)

    def not_(self, a):
        return f"(not {a})"

    def and_(self, *items):
        return "(and " + " ".join(items) + ")"

    def or_(self, *items):
        return "(or " + " ".join(items) + ")"

    def ite(self, select, a, b):
        return f"(ite {select} {a} {b})"


def cone_equations(design, net, name_of):
    edges, sources = design.cone(net, set())
    body = []
    for driven in edges:
        cell, pin = design.driver[driven]
        master, pins = design.cells[cell]
        function = design.functions[master][pin]
        body.append(f"(assert (= {name_of(driven)} {smt_expression(function, lambda token: name_of(pins[token]))}))")
    for source in sources:
        if source == "1'b0":
            body.append(f"(assert (not {name_of(source)}))")
        elif source == "1'b1":
            body.append(f"(assert {name_of(source)})")
    return body


def solve(lines, label):
    result = subprocess.run(["z3", "-in", "-T:300"], input="\n".join(lines) + "\n", capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[0] if result.stdout.strip() else ""
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"{label}: the solver gave no answer ({result.stdout.strip()} {result.stderr.strip()})")
    return answer == "unsat"


def prove_function(design, net, builder, label):
    """Prove with z3 that the net computes the function of registers and ports."""
    symbols = {}

    def name_of(other):
        if other not in symbols:
            symbols[other] = f"n{len(symbols)}"
        return symbols[other]

    body = cone_equations(design, net, name_of)
    target = builder(ProofOps(design, name_of))
    body.append(f"(assert (not (= {name_of(net)} {target})))")
    lines = ["(set-logic QF_UF)"] + [f"(declare-const {symbol} Bool)" for symbol in symbols.values()] + body
    lines.append("(check-sat)")
    return solve(lines, label)


def nearest(design, builder, anchor, label):
    """The net nearest to the anchor cell that is proved to compute the function."""
    signature = builder(SampleOps(design))
    found = [net for net, value in design.values.items() if value == signature and net in design.driver]
    x, y = design.place(anchor)
    found.sort(key=lambda net: (abs(design.net_place(net)[0] - x) + abs(design.net_place(net)[1] - y), net))
    for net in found:
        if prove_function(design, net, builder, label):
            return net
        log(f"{label}: {net} matches the samples but not the proof")
    raise SystemExit(f"no net is proved to carry {label}")


def event_net(design, register, blocked, neutral):
    """The single net through which the counter's clock gate hears its event.

    blocked holds the counter, its clear and the reset, on which the event
    must not depend. neutral holds the command strobe, which the clear needs
    and some events read too, so it may reach the gate by either way."""
    cell = design.register(register)
    clock = design.cells[cell][1]["CLK"]
    gate, _ = design.driver[clock]
    master, pins = design.cells[gate]
    while master.startswith("BUF"):
        gate, _ = design.driver[pins["A"]]
        master, pins = design.cells[gate]
    if not master.startswith("ICG"):
        raise SystemExit(f"{register} is not clocked by a clock gate ({master})")
    enable = pins["ENA"]
    edges, sources = design.cone(enable, blocked | neutral)
    free = {net for net in sources if net not in blocked | neutral and net not in ("1'b0", "1'b1")}
    if not free:
        raise SystemExit(f"the clock gate of {register} hears nothing but the counter and its clear")

    def reaches(cut):
        seen = set()
        frontier = [enable]
        while frontier:
            current = frontier.pop()
            if current in seen or current == cut:
                continue
            seen.add(current)
            if current in free:
                return True
            frontier.extend(edges.get(current, []))
        return False

    # Walk from the gate towards the inputs and stop at the first cut
    order = []
    seen = {enable}
    frontier = [enable]
    while frontier:
        following = []
        for current in frontier:
            for other in edges.get(current, []):
                if other not in seen:
                    seen.add(other)
                    order.append(other)
                    following.append(other)
        frontier = following
    cuts = []
    for net in order:
        if net in blocked or net in neutral or len(cuts) >= 4:
            continue
        if not reaches(net):
            _, behind = design.cone(net, blocked | neutral)
            if not behind & blocked:
                cuts.append(net)

    # Otherwise the nets that carry only free inputs into the cells that also
    # hear the counter or its clear
    tainted = {}

    def is_tainted(net):
        if net in tainted:
            return tainted[net]
        tainted[net] = net in blocked
        for other in edges.get(net, []):
            if is_tainted(other):
                tainted[net] = True
        return tainted[net]

    boundary = set()
    for net, inputs in edges.items():
        if is_tainted(net):
            for other in inputs:
                if not is_tainted(other) and other not in ("1'b0", "1'b1"):
                    boundary.add(other)
    return cuts, sorted(boundary), enable


# Proofs with an SMT solver
def smt_expression(text, name_of):
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+]|\d", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = disjunction()
            take()
            return inner
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return name_of(token)

    def conjunction():
        items = [factor()]
        while peek() not in (None, "+", ")"):
            if peek() == "*":
                take()
            items.append(factor())
        return items[0] if len(items) == 1 else "(and " + " ".join(items) + ")"

    def disjunction():
        items = [conjunction()]
        while peek() == "+":
            take()
            items.append(conjunction())
        return items[0] if len(items) == 1 else "(or " + " ".join(items) + ")"

    return disjunction()


GATES = {
    "OR2": lambda a, b: f"(or {a} {b})",
    "AND2": lambda a, b: f"(and {a} {b})",
    "NOR2": lambda a, b: f"(not (or {a} {b}))",
    "NAND2": lambda a, b: f"(not (and {a} {b}))",
    "AO21": lambda a, b, c: f"(or (and {a} {b}) {c})",
    "OA21": lambda a, b, c: f"(and (or {a} {b}) {c})",
    "OR3": lambda a, b, c: f"(or {a} {b} {c})",
    "AND3": lambda a, b, c: f"(and {a} {b} {c})",
}

VALUES = {
    "OR2": lambda a, b: a | b,
    "AND2": lambda a, b: a & b,
    "NOR2": lambda a, b: MASK & ~(a | b),
    "NAND2": lambda a, b: MASK & ~(a & b),
    "AO21": lambda a, b, c: (a & b) | c,
    "OA21": lambda a, b, c: (a | b) & c,
    "OR3": lambda a, b, c: a | b | c,
    "AND3": lambda a, b, c: a & b & c,
}


def prove_equal(design, enable, data, candidate, fixed, label):
    """Prove with z3 that the register's next state, the enable and its D
    pin together, equals the candidate while the fixed nets hold their
    values. The counter is held at zero, so its next bit 0 is the event."""
    symbols = {}

    def name_of(net):
        if net not in symbols:
            symbols[net] = f"n{len(symbols)}"
        return symbols[net]

    body = cone_equations(design, enable, name_of) + cone_equations(design, data, name_of)
    _, enable_sources = design.cone(enable, set())
    _, data_sources = design.cone(data, set())
    sources = enable_sources | data_sources
    for net, value in fixed.items():
        if net in sources or net in symbols:
            body.append(f"(assert {'' if value else '(not '}{name_of(net)}{'' if value else ')'})")
    kind = candidate[0]
    nets = candidate[1:]
    if kind == "NET":
        made = name_of(nets[0])
    else:
        made = GATES[kind](*[name_of(net) for net in nets])
    body.append(f"(assert (not (= (and {name_of(enable)} {name_of(data)}) {made})))")
    lines = ["(set-logic QF_UF)"] + [f"(declare-const {symbol} Bool)" for symbol in symbols.values()] + body
    lines.append("(check-sat)")
    return solve(lines, label), len(symbols)


def prove_clear_loads(design, enable, data, clear_terms, label):
    """Prove that a clear with the reset released opens the clock gate and
    finds 0 on the D pin, so that a gate in front of the D pin decides the
    register's next state in that cycle."""
    symbols = {}

    def name_of(net):
        if net not in symbols:
            symbols[net] = f"n{len(symbols)}"
        return symbols[net]

    body = cone_equations(design, enable, name_of) + cone_equations(design, data, name_of)
    for net, value in clear_terms.items():
        body.append(f"(assert {'' if value else '(not '}{name_of(net)}{'' if value else ')'})")
    body.append(f"(assert (not (and {name_of(enable)} (not {name_of(data)}))))")
    lines = ["(set-logic QF_UF)"] + [f"(declare-const {symbol} Bool)" for symbol in symbols.values()] + body
    lines.append("(check-sat)")
    return solve(lines, label)


def candidates(nets):
    """Single nets, then two- and three-input gates over them, simplest first."""
    for net in nets:
        yield ["NET", net]
    for first, second in itertools.combinations(nets, 2):
        for kind in ("OR2", "AND2", "NOR2", "NAND2"):
            yield [kind, first, second]
    for trio in itertools.combinations(nets, 3):
        for kind in ("OR3", "AND3"):
            yield [kind, *trio]
        for a, b, c in itertools.permutations(trio):
            if a < b:
                for kind in ("AO21", "OA21"):
                    yield [kind, a, b, c]


def combine(values, nets, target):
    """A two-input cell that makes the target from two boundary nets."""
    kinds = {
        "OR2": lambda a, b: a | b,
        "AND2": lambda a, b: a & b,
        "NOR2": lambda a, b: MASK & ~(a | b),
        "NAND2": lambda a, b: MASK & ~(a & b),
    }
    for first in range(len(nets)):
        for second in range(first + 1, len(nets)):
            for kind, function in kinds.items():
                if function(values[nets[first]], values[nets[second]]) == target:
                    return [kind, nets[first], nets[second]]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("libraries", nargs="+")
    arguments = parser.parse_args()

    log(f"reading {arguments.netlist}")
    design = Design(arguments.netlist, arguments.libraries, arguments.def_file)
    log(f"{len(design.cells)} cells, {len(design.registers)} scan flops")
    found = {}

    # Counters whose bit 0 takes the event of the clearing cycle
    units = [f"u_link_{side}" for side in "nesw"]
    counters = [(unit, name) for unit in units for name in ("crc_error_count", "nack_count", "replay_count")]
    counters.append(("u_local", "host_errors"))
    core_reset = "u_sync_core_reset.stage2[0]" if "u_sync_core_reset.stage2[0]" in design.registers else "u_sync_core_reset.stage2"
    fabric_reset = "u_sync_fabric_reset.stage2[0]" if "u_sync_fabric_reset.stage2[0]" in design.registers else "u_sync_fabric_reset.stage2"

    # Hold each counter at zero, the reset released and no clear, so that a
    # clock gate's enable is its event alone. The command strobe stays free,
    # since some events read it: the enable must follow the event for both
    # of its values, and only the clear makes the event a don't-care there.
    forced = {core_reset: MASK, "u_regs.u_core.cmd_clear_counters": 0}
    for unit, name in counters:
        for bit in range(16):
            forced[f"{unit}.{name}[{bit}]"] = 0
    design.simulate(forced, 1)
    held = dict(design.values)
    neutral = {design.cells[design.register("u_regs.u_core.cmd_valid")][1]["QN"]}
    for unit, name in counters:
        register = f"{unit}.{name}[0]"
        blocked = set()
        for other in [core_reset, "u_regs.u_core.cmd_clear_counters"] + [f"{unit}.{name}[{bit}]" for bit in range(16)]:
            blocked.add(design.cells[design.register(other)][1]["QN"])
        cuts, boundary, enable = event_net(design, register, blocked, neutral)
        data = design.cells[design.register(register)][1]["D"]
        target = held[enable] & held[data]
        ones = bin(target).count("1")
        fixed = {net: True for net in blocked}
        fixed[design.cells[design.register(core_reset)][1]["QN"]] = False
        tried = 0
        chosen = None
        for candidate in itertools.chain(([ "NET", net] for net in cuts), candidates(boundary)):
            kind, nets = candidate[0], candidate[1:]
            value = held[nets[0]] if kind == "NET" else VALUES[kind](*[held[net] for net in nets])
            if value != target:
                continue
            tried += 1
            proved, size = prove_equal(design, enable, data, candidate, fixed, register)
            if proved:
                chosen = candidate
                break
            log(f"{register}: {candidate} matches the samples but not the proof")
        if chosen is None:
            raise SystemExit(f"{register}: no net or gate over {cuts + boundary} is proved to carry the event")
        clear_terms = {design.cells[design.register(core_reset)][1]["QN"]: False,
                       design.cells[design.register("u_regs.u_core.cmd_valid")][1]["QN"]: False,
                       design.cells[design.register("u_regs.u_core.cmd_clear_counters")][1]["QN"]: False}
        if not prove_clear_loads(design, enable, data, clear_terms, register):
            raise SystemExit(f"{register}: a clear does not always open the clock gate with 0 on the D pin")
        found[f"event,{unit}.{name}"] = chosen
        log(f"{register}: event {chosen} proved over {size} nets ({tried} tried)")
        log(f"{register}: enable {enable}, {ones} of {WIDTH} samples set")

    # Free simulation for functions of registers and ports
    design.simulate({}, 2)

    def register_is(name, value=True):
        return lambda o: o.reg(name) if value else o.not_(o.reg(name))

    anchors = {unit: design.register(f"{unit}.{name}[0]") for unit, name in counters}
    for unit in units + ["u_local"]:
        anchor = anchors[unit]
        found[f"not_cmd_valid,{unit}"] = nearest(design, register_is("u_regs.u_core.cmd_valid", False), anchor, "~cmd_valid")
        found[f"not_clear_counters,{unit}"] = nearest(design, register_is("u_regs.u_core.cmd_clear_counters", False),
                                                      anchor, "~cmd_clear_counters")
        found[f"not_core_rst_n,{unit}"] = nearest(design, register_is(core_reset, False), anchor, "~core_rst_n_sync")
    anchor = design.register("u_regs.u_core.cmd_valid")
    found["not_cmd_valid,u_regs.u_core"] = nearest(design, register_is("u_regs.u_core.cmd_valid", False), anchor,
                                                   "~cmd_valid")
    found["not_clear_counters,u_regs.u_core"] = nearest(design, register_is("u_regs.u_core.cmd_clear_counters", False),
                                                        anchor, "~cmd_clear_counters")
    anchor = anchors["u_local"]
    found["not_clear_events,u_local"] = nearest(design, register_is("u_regs.u_core.cmd_clear_events", False), anchor,
                                                "~cmd_clear_events")
    anchor = design.register("u_regs.u_core.event_levels[3]")
    found["not_core_rst_n,u_regs.u_core"] = nearest(design, register_is(core_reset, False), anchor, "~core_rst_n_sync")

    # Register block, AHB side
    ahb = "u_regs.u_ahb"
    anchor = design.register(f"{ahb}.ahb_hrdata[4]")
    found["not_hresetn,u_regs.u_ahb"] = nearest(design, register_is(fabric_reset, False), anchor, "~hresetn_sync_n")
    found["hresetn,u_regs.u_ahb"] = nearest(design, register_is(fabric_reset), anchor, "hresetn_sync_n")

    def read_word(bit):
        def build(o):
            held_valid = o.reg(f"{ahb}.held_valid")
            accept = o.or_(o.and_(o.port("ahb_hsel"), o.port("ahb_htrans[1]"), o.port("ahb_hready")), held_valid)
            address = o.ite(held_valid, o.reg(f"{ahb}.held_addr[{bit + 2}]"), o.port(f"ahb_haddr[{bit + 2}]"))
            return o.ite(accept, address, o.reg(f"{ahb}.dp_word[{bit}]"))
        return build

    for bit in range(6):
        found[f"read_word{bit},u_regs.u_ahb"] = nearest(design, read_word(bit), anchor, f"read_word[{bit}]")

    def enable_write(o):
        word = [o.reg(f"{ahb}.dp_word[{bit}]") for bit in range(6)]
        selects = [word[bit] if (5 >> bit) & 1 else o.not_(word[bit]) for bit in range(6)]
        return o.and_(o.reg(f"{ahb}.dp_valid"), o.reg(f"{ahb}.ahb_hreadyout"), o.reg(f"{ahb}.dp_write"),
                      o.not_(o.reg(f"{ahb}.dp_error")), *selects)

    anchor = design.register(f"{ahb}.reg_irq_enable[3]")
    found["enable_write,u_regs.u_ahb"] = nearest(design, enable_write, anchor, "the IRQ_ENABLE write")
    found["hwdata4,u_regs.u_ahb"] = nearest(design, lambda o: o.port("ahb_hwdata[4]"), anchor, "ahb_hwdata[4]")

    with open(arguments.output, "w") as stream:
        stream.write(f"# Nets found by {sys.argv[0]} in {arguments.netlist}\n")
        for key, net in sorted(found.items()):
            if isinstance(net, list):
                net = " ".join(f"{{{item}}}" for item in net)
                stream.write(f"dict set eco_net {key} [list {net}]\n")
            else:
                stream.write(f"dict set eco_net {key} {{{net}}}\n")
            log(f"{key} {net}")
    log(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
