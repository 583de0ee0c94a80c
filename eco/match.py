#!/usr/bin/env python3
"""Cuts and borders where a resynthesized netlist's cones join a routed netlist.

Usage: match.py --new NEW.v --base BASE.v --lib LIB.. --target PATTERNS.. --out FILE.tcl
"""

# Both netlists run on the same random values at register outputs, ports and
# block outputs. A target (a net that the patched RTL keeps) pairs with the
# routed net that it equals while the new registers hold their reset value 0,
# where the new RTL behaves as the old, and that net becomes a cut. The routed
# netlist then runs again with the cuts driven as the new netlist drives them.
# A new net that a routed net repeats there, outside the fan-out of the cuts
# that its cone feeds, is a border. Each --target is a comma-separated group,
# and later groups may take borders behind the cuts of earlier ones. The
# ECO's equivalence proof checks every pairing.

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
BLOCKS = ("agg_bank", "fakeregfile_128x64")


# Liberty
def read_liberty(paths):
    """Output functions of combinational cells, and the names of all cells."""
    functions = {}
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            cells.add(name)
            body_start = match.end()
            depth = 1
            index = body_start
            while depth:
                brace = text.find("{", index)
                close = text.find("}", index)
                if brace != -1 and brace < close:
                    depth += 1
                    index = brace + 1
                else:
                    depth -= 1
                    index = close + 1
            body = text[body_start:index]
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\s*[\(:]", body):
                continue
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                segment = body[pin.end():pin.end() + 4000]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment.split("pin (")[0])
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                if function and direction and direction.group(1) == "output":
                    outputs[pin.group(1)] = compile_function(function.group(1))
            if outputs:
                functions[name] = outputs
    return functions, cells


def compile_function(text):
    """A Liberty function as a Python expression over ints, with M the mask."""
    tokens = re.findall(r"\w+|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left}|{parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left}^{parse_and()})"
        return left

    def parse_and():
        left = parse_not()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            left = f"({left}&{parse_not()})"
        return left

    def parse_not():
        if peek() == "!":
            take()
            return f"(M^{parse_not()})"
        atom = parse_atom()
        while peek() == "'":
            take()
            atom = f"(M^{atom})"
        return atom

    def parse_atom():
        token = take()
        if token == "(":
            inner = parse_or()
            take()
            return inner
        if token == "1":
            return "M"
        if token == "0":
            return "0"
        return f"v['{token}']"

    expression = parse_or()
    return compile(expression, text, "eval"), sorted(set(t for t in tokens if re.match(r"[A-Za-z_]", t)))


# netlists
def name_of(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].replace("[", "\\[").replace("]", "\\]")
    return text


def read_netlist(path):
    """Cells with their pin connections, and the input ports."""
    with open(path) as handle:
        text = handle.read()
    cells = {}
    inputs = []
    assigns = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        declaration = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
        if declaration:
            kind, _, high, low, name = declaration.groups()
            if kind == "input":
                name = name_of(name)
                if high is None:
                    inputs.append(name)
                else:
                    inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            continue
        assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
        if assign:
            assigns.append((name_of(assign.group(1)), name_of(assign.group(2))))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement)
        if not cell or cell.group(1) in ("module", "endmodule"):
            continue
        master, name, body = cell.groups()
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            if value.startswith("{"):
                bits = [b.strip() for b in value.strip("{} ").split(",")]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = name_of(bit)
            elif value:
                pins[pin] = name_of(value)
        cells[name_of(name)] = (master, pins)
    return cells, inputs, assigns


def register_key(name):
    return name.split("$")[0]


class Seeds:
    """Random values, equal words more often than chance.

    Uniform values would almost never make two 51-bit keys equal, so compares
    of whole words would look constant. Each register word therefore takes, in
    about half of the patterns, the values that every word of its kind shares
    (the same register in another lane or entry), and its own otherwise.
    """

    def __init__(self, seed):
        self.seed = seed
        self.table = {}

    def draw(self, *key):
        key = (self.seed,) + key
        if key not in self.table:
            self.table[key] = random.Random(repr(key)).getrandbits(PATTERNS)
        return self.table[key]

    def __call__(self, key):
        owner, pin = key
        own = self.draw("own", owner, pin)
        bit = re.search(r"\\\[(\d+)\\\]$", owner)
        if owner == "port" or not bit:
            return own
        word = owner[:bit.start()]
        kind = re.sub(r"\\\[\d+\\\]", "", word)
        shared = self.draw("shared", kind, bit.group(1), pin)
        choice = self.draw("choice", word)
        return (choice & shared) | (~choice & own & MASK)


class Simulation:
    def __init__(self, cells, inputs, assigns, functions, library_cells, seeds, zero=(), forced=None):
        self.cells, self.inputs, self.assigns = cells, inputs, assigns
        self.functions = functions
        self.value = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.forced = forced or {}
        gates = []
        for name, (master, pins) in self.cells.items():
            if master in functions:
                outputs = functions[master]
                for pin, net in pins.items():
                    if pin in outputs:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))
                gates.append(name)
            elif master in library_cells or master in BLOCKS:
                # registers, clock gates and blocks: their outputs are sources
                self.registers[register_key(name)] = name
                for pin, net in pins.items():
                    if pin in ("Q", "QN", "GCLK") or master in BLOCKS and self.is_block_output(pin):
                        self.driver[net] = (name, pin)
                        if register_key(name) in zero:
                            self.value[net] = MASK if pin == "QN" else 0
                        else:
                            self.value[net] = seeds((register_key(name), pin))
                    else:
                        self.loads[net].append((name, pin))
            elif pins:
                sys.exit(f"match: no Liberty for {master} ({name})")
        for port in self.inputs:
            self.value[port] = seeds(("port", port))
        for constant, number in (("1'b0", 0), ("1'b1", MASK), ("1'h0", 0), ("1'h1", MASK)):
            self.value[constant] = number
        self.gates = gates
        self.evaluate()

    @staticmethod
    def is_block_output(pin):
        return pin.split("[")[0] in ("rdata_out", "upd_credit", "spl_valid", "spl_data", "ctl_idle", "scan_out")

    def evaluate(self):
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for net, number in self.forced.items():
            self.value[net] = number
        for name in self.gates:
            master, pins = self.cells[name]
            outputs = self.functions[master]
            needed = set(net for pin, net in pins.items() if pin not in outputs and net not in self.value)
            pending[name] = len(needed)
            for net in needed:
                waiting[net].append(name)
            if not needed:
                ready.append(name)
        for target, source in self.assigns:
            if source in self.value:
                self.value[target] = self.value[source]
        while ready:
            name = ready.pop()
            master, pins = self.cells[name]
            values = {pin: self.value.get(net, 0) for pin, net in pins.items()}
            for pin, (code, _) in self.functions[master].items():
                if pin not in pins:
                    continue
                net = pins[pin]
                number = eval(code, {"M": MASK}, {"v": values}) & MASK
                if net in self.forced:
                    # the old driver of a cut keeps its value on a net of its own
                    self.value["moved:" + net] = number
                    continue
                self.value[net] = number
                for follower in waiting.pop(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        stuck = [name for name, count in pending.items() if count > 0]
        if stuck:
            sys.exit(f"match: {len(stuck)} gates never evaluated, first {stuck[0]}")

    def fanout(self, nets):
        """Nets that the given nets reach through gates."""
        reached = set()
        front = list(nets)
        while front:
            net = front.pop()
            if net in reached:
                continue
            reached.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.cells[name]
                if master in self.functions:
                    front += [pins[out] for out in self.functions[master] if out in pins]
        return reached


def is_constant(number):
    return number in (0, MASK)


def index_values(simulation, skip=()):
    """Routed nets by value, nets in front of buffers first."""
    table = {}
    for net, number in simulation.value.items():
        if is_constant(number) or net in skip or net.startswith("1'"):
            continue
        driver = simulation.driver.get(net)
        is_buffer = driver is not None and simulation.cells[driver[0]][0].startswith("BUF")
        table.setdefault(number, []).append((is_buffer, net))
    for number in table:
        table[number].sort()
    return table


def find(table, number, allowed=lambda net: True):
    """A routed net with this value or its complement, and whether it is the complement."""
    if is_constant(number):
        return None, False
    for candidate, inverted in ((number, False), (MASK ^ number, True)):
        for _, net in table.get(candidate, []):
            if allowed(net):
                return net, inverted
    return None, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--target", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions, library_cells = read_liberty(args.lib)
    seeds = Seeds(args.seed)
    base_netlist = read_netlist(args.base)
    new_netlist = read_netlist(args.new)
    base = Simulation(*base_netlist, functions, library_cells, seeds)
    new_registers = sorted(set(register_key(name) for name, (master, _) in new_netlist[0].items()
                               if master not in functions and register_key(name) not in base.registers
                               and new_netlist[0][name][1]))
    old = Simulation(*new_netlist, functions, library_cells, seeds, zero=new_registers)
    new = Simulation(*new_netlist, functions, library_cells, seeds)
    print(f"match: new registers {new_registers}")

    def gate_outputs(name):
        master, pins = new.cells[name]
        return [pins[out] for out in functions.get(master, {}) if out in pins]

    # cuts
    table = index_values(base)
    cuts = []
    points = []
    group_of = {}
    for group, patterns in enumerate(args.target):
        for pattern in patterns.split(","):
            regex = re.compile("^" + re.escape(pattern).replace("\\*", ".*") + "$")
            found = [net for net in new.value if regex.match(net)]
            if not found:
                sys.exit(f"match: no net matches {pattern}")
            front = sorted(found)
            while front:
                net = front.pop(0)
                if net in group_of:
                    continue
                group_of[net] = group
                taken = set(cut[1] for cut in cuts)
                routed, inverted = find(table, old.value[net], lambda candidate: candidate not in taken)
                if routed is not None:
                    cuts.append((net, routed, inverted, group))
                    continue
                for name, pin in new.loads.get(net, []):
                    if new.cells[name][0] not in functions:
                        points.append((name, pin, group))
                    else:
                        front += gate_outputs(name)
    expanded = set(group_of) - set(net for net, _, _, _ in cuts)
    for name in new_registers:
        instance = new.registers[name]
        for pin, net in new.cells[instance][1].items():
            if pin not in ("CLK", "QN", "Q"):
                points.append((instance, pin, 0))
    print(f"match: {len(cuts)} cuts, {len(points)} register inputs")

    # the cuts must enclose everything that the new registers change
    stops = set(net for net, _, _, _ in cuts)
    point_pins = set((name, pin) for name, pin, _ in points)
    front = [net for net, (name, _) in new.driver.items() if register_key(name) in new_registers]
    seen = set()
    while front:
        net = front.pop()
        if net in seen or net in stops:
            continue
        seen.add(net)
        for name, pin in new.loads.get(net, []):
            if new.cells[name][0] not in functions:
                if (name, pin) not in point_pins:
                    sys.exit(f"match: the new registers reach {name}/{pin} past the cuts")
                continue
            front += gate_outputs(name)
    changed = seen

    # routed netlist with the cuts driven by the new cones
    forced = {}
    for net, routed, inverted, _ in cuts:
        forced[routed] = (MASK ^ new.value[net]) if inverted else new.value[net]
    after = Simulation(*base_netlist, functions, library_cells, seeds, forced=forced)
    behind = {}
    for group in range(len(args.target)):
        behind[group] = after.fanout([routed for _, routed, _, later in cuts if later >= group])
        # an old driver behind a cut of this group would close a loop too
        for _, routed, _, _ in cuts:
            name, _ = after.driver[routed]
            master, pins = after.cells[name]
            if any(net in behind[group] for pin, net in pins.items() if pin not in functions[master]):
                behind[group].add("moved:" + routed)
    table = index_values(after)

    # Every register, block and port input that the routed netlist, so
    # driven, still gets wrong takes a copied cone of its own. That happens
    # where the routed logic repeats the old function beside the cut.
    outputs = set(net for net, (name, pin) in new.driver.items())
    point_pins = set((name, pin) for name, pin, _ in points)
    for name, (master, pins) in new.cells.items():
        if master in functions or register_key(name) in new_registers:
            continue
        routed_name = after.registers.get(register_key(name))
        if routed_name is None:
            continue
        routed_pins = after.cells[routed_name][1]
        for pin, net in pins.items():
            if net in outputs and new.driver[net][0] == name or pin not in routed_pins or (name, pin) in point_pins:
                continue
            if new.value.get(net) != after.value.get(routed_pins[pin]):
                points.append((name, pin, len(args.target) - 1))
    print(f"match: {len(points)} register inputs after the check of the routed netlist")

    # borders
    # Groups are walked in order, so a border found for an earlier group
    # serves the later ones too.
    lines = []
    for net, routed, inverted, group in cuts:
        lines.append(f"lappend eco::cuts [list {{{net}}} {{{routed}}} {int(inverted)}]")
    for name, pin, group in points:
        lines.append(f"lappend eco::points [list {{{name}}} {pin}]")
    borders = {}
    copied = set()
    for group in range(len(args.target)):
        work = [net for net, _, _, later in cuts if later == group]
        work += [new.cells[name][1][pin] for name, pin, later in points if later == group]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None or new.cells[driver[0]][0] not in functions:
                continue
            copied.add(driver[0])
            master, pins = new.cells[driver[0]]
            for pin, in_net in pins.items():
                if pin in functions[master] or in_net in new.inputs or in_net in stops:
                    continue
                in_driver = new.driver.get(in_net)
                if in_driver is None or new.cells[in_driver[0]][0] not in functions:
                    continue
                if in_net not in changed and in_net not in expanded:
                    if in_net not in borders:
                        found = find(table, new.value[in_net], lambda candidate: candidate not in behind[group])
                        if found[0] is not None:
                            borders[in_net] = found
                    if in_net in borders:
                        continue
                work.append(in_net)
    for net, (routed, inverted) in sorted(borders.items()):
        variable = "eco::inverted" if inverted else "eco::border"
        lines.append(f"set {{{variable}({net})}} {{{routed}}}")
    print(f"match: {len(copied)} gates to copy, {len(borders)} borders")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
