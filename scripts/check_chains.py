#!/usr/bin/env python3
"""Scan chains of a placed or routed level, traced through its DEF"""

import argparse
import re
import sys
from pathlib import Path

from check_readers import CheckError, kit_lefs, read_def, read_lefs, read_settings, read_text

MAX_LENGTH = 2000
REVISIONS = {"base": "base", "eco": "ECO", "eco3": "ECO 3"}
RESET_PINS = {"RESET", "RESETN", "SET", "SETN"}
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.pin_net = {}
        self.loads = {}
        self.driver = {}
        for net, connections in design.nets.items():
            sinks = []
            for instance, pin in connections:
                if instance == "PIN":
                    port = design.pins.get(pin)
                    if port is None:
                        raise CheckError(f"net {net} names a missing port {pin}")
                    (sinks if port.direction == "OUTPUT" else self.drivers_of(net)).append(("PIN", pin))
                    continue
                self.pin_net[(instance, pin)] = net
                if self.direction(instance, pin) == "OUTPUT":
                    self.drivers_of(net).append((instance, pin))
                else:
                    sinks.append((instance, pin))
            self.loads[net] = sinks
        for net, drivers in self.driver.items():
            if len(drivers) > 1:
                raise CheckError(f"net {net} has {len(drivers)} drivers")

    def drivers_of(self, net):
        return self.driver.setdefault(net, [])

    def master(self, instance):
        component = self.design.components.get(instance)
        if component is None:
            raise CheckError(f"a net names a missing instance {instance}")
        return self.library.master(component.master)

    def direction(self, instance, pin):
        master = self.master(instance)
        if pin not in master.pins:
            raise CheckError(f"{master.name} has no pin {pin}")
        return master.pins[pin].direction

    def kind(self, instance):
        master = self.master(instance)
        pins = master.pins
        if master.is_block():
            return "block"
        if "GCLK" in pins:
            return "gate"
        if "CLK" in pins and ("Q" in pins or "QN" in pins):
            if RESET_PINS & pins.keys():
                return "async"
            return "scan" if "SI" in pins else "flop"
        if REPEATER.match(master.name) and len(pins) <= 4:
            return "inverter" if master.name.startswith(("INV", "CKINV")) else "buffer"
        return "logic"

    def output(self, instance):
        pins = self.master(instance).pins
        return "QN" if "QN" in pins else "Q"

    def source(self, net):
        """Walks back through buffers and inverters to the driving port or cell pin"""
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.driver.get(net, [])
            if not drivers:
                return None, None, inversions
            instance, pin = drivers[0]
            if instance == "PIN":
                return "PIN", pin, inversions
            kind = self.kind(instance)
            if kind not in ("buffer", "inverter"):
                return instance, pin, inversions
            inversions += kind == "inverter"
            inputs = [name for name, entry in self.master(instance).pins.items()
                      if entry.direction == "INPUT" and entry.use not in ("POWER", "GROUND")]
            net = self.pin_net.get((instance, inputs[0]))
        return None, None, inversions

    def next_links(self, net):
        """Scan inputs, scan outputs and block scan pins reached from a net through buffers and inverters"""
        links = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        links.append(("PIN", pin, inversions))
                    continue
                kind = self.kind(instance)
                if kind == "scan" and pin == "SI":
                    links.append((instance, pin, inversions))
                elif kind == "block" and pin.startswith("scan_in"):
                    links.append((instance, pin, inversions))
                elif kind in ("buffer", "inverter"):
                    out = [name for name, entry in self.master(instance).pins.items() if entry.direction == "OUTPUT"]
                    out_net = self.pin_net.get((instance, out[0]))
                    if out_net:
                        queue.append((out_net, inversions + (kind == "inverter")))
        return links


def clock_domain(netlist, instance, cache, pin="CLK"):
    net = netlist.pin_net.get((instance, pin))
    path = []
    while net is not None:
        if net in cache:
            domain = cache[net]
            break
        path.append(net)
        driver, pin, _ = netlist.source(net)
        if driver == "PIN":
            domain = pin
            break
        if driver is not None and netlist.kind(driver) == "gate":
            net = netlist.pin_net.get((driver, "CLK"))
            continue
        domain = f"unknown ({driver or 'undriven'})"
        break
    else:
        domain = "unclocked"
    for entry in path:
        cache[entry] = domain
    return domain


def cone_sources(netlist, kinds, domains, net, cones):
    """Flops that reach a net through logic alone, up to two of each clock"""
    stack = [net]
    while stack:
        current = stack[-1]
        if current is None or current in cones:
            stack.pop()
            continue
        drivers = netlist.driver.get(current, [])
        instance = drivers[0][0] if drivers else "PIN"
        kind = kinds.get(instance)
        if kind in ("scan", "flop", "async"):
            cones[current] = {domains[instance]: {instance}}
            stack.pop()
            continue
        if kind not in ("logic", "buffer", "inverter"):
            cones[current] = {}
            stack.pop()
            continue
        inputs = [netlist.pin_net.get((instance, name)) for name, pin in netlist.master(instance).pins.items()
                  if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND")]
        waiting = [entry for entry in inputs if entry is not None and entry not in cones]
        if waiting:
            stack.extend(waiting)
            continue
        merged = {}
        for entry in inputs:
            for domain, flops in cones.get(entry, {}).items():
                kept = merged.setdefault(domain, set())
                kept.update(list(flops)[:2 - len(kept)])
        cones[current] = merged
        stack.pop()
    return cones.get(net, {})


def trace_chain(netlist, port):
    net = netlist.design.pins[port].net
    chain = {"in": port, "flops": [], "inversions": 0, "out": None, "blocks": [], "fault": None}
    visited = set()
    while True:
        links = netlist.next_links(net)
        if len(links) != 1:
            where = chain["flops"][-1] if chain["flops"] else port
            chain["fault"] = f"{len(links)} scan links after {where}"
            return chain
        instance, pin, inversions = links[0]
        chain["inversions"] += inversions
        if instance == "PIN":
            chain["out"] = pin
            return chain
        if instance in visited:
            chain["fault"] = f"loops back to {instance}"
            return chain
        visited.add(instance)
        if netlist.kind(instance) == "block":
            chain["blocks"].append((instance, pin))
            net = netlist.pin_net.get((instance, pin.replace("scan_in", "scan_out")))
        else:
            chain["flops"].append(instance)
            output = netlist.output(instance)
            chain["inversions"] += output == "QN"
            net = netlist.pin_net.get((instance, output))
        if net is None:
            chain["fault"] = f"ends at {instance}, whose scan output is unconnected"
            return chain


def index_of(name):
    match = re.search(r"\[(\d+)", name)
    return int(match.group(1)) if match else -1


def block_pins(netlist, block):
    return netlist.master(block).pins


def block_chains(def_path):
    """Each chain of a hardened block's own DEF: flops, inversions, clock port and fault, by chain number"""
    design = read_def(def_path)
    settings = read_settings(design.name)
    netlist = Netlist(design, read_lefs(kit_lefs(settings)))
    chains = {}
    cache = {}
    for port in (name for name in design.pins if name.startswith("scan_in")):
        chain = trace_chain(netlist, port)
        chain["clocks"] = sorted({clock_domain(netlist, flop, cache) for flop in chain["flops"]})
        chains[index_of(port)] = chain
    return design.name, chains


def plain(text):
    """A table cell without its reStructuredText markup"""
    return re.sub(r"\s+", " ", text.replace("``", "").replace("\\ ", "").replace("*", "")).strip()


def list_tables(lines):
    """The rows of each list-table in a run of reStructuredText lines, as lists of raw cells"""
    tables = []
    rows = None
    for text in lines:
        stripped = text.strip()
        if stripped.startswith(".. list-table::"):
            rows = []
            tables.append(rows)
        elif rows is None or not stripped or stripped.startswith(":"):
            continue
        elif stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif rows and text.startswith("       "):
            rows[-1][-1] += " " + stripped
        else:
            rows = None
    return tables


def notes_table(path, revision):
    """Length and clock of every chain from the integration notes' table of chain lengths

    The table is the list-table in the section "Scan" whose header reads
    chain, clock, and one column of flops for each revision, named
    "flops, REVISION" or "flops, REVISION and ..."."""
    lines = read_text(path).splitlines()
    headings = [number for number in range(len(lines) - 1)
                if lines[number].strip() and lines[number + 1].startswith("---")
                and len(lines[number + 1].strip()) == len(lines[number].strip()) and set(lines[number + 1].strip()) == {"-"}]
    start = next((number for number in headings if lines[number].strip() == "Scan"), None)
    if start is None:
        raise CheckError(f"{path} has no section Scan")
    end = next((number for number in headings if number > start), len(lines))
    tables = [rows for rows in list_tables(lines[start + 2:end])
              if rows and [plain(cell) for cell in rows[0][:2]] == ["chain", "clock"]]
    if len(tables) != 1:
        raise CheckError(f"{path}: {len(tables)} tables of chain lengths (header chain, clock, flops by revision) "
                         "in section Scan, one wanted")
    rows = tables[0]
    header = [plain(cell) for cell in rows[0]]
    label = REVISIONS[revision]
    column = next((number for number, cell in enumerate(header)
                   if number > 1 and cell.startswith("flops, ") and label in cell[7:].split(" and ")), None)
    if column is None:
        raise CheckError(f"{path}: the table of chain lengths has no column for the revision {revision}: {header}")
    table = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"{path}: a row of the table of chain lengths has {len(row)} cells: {row}")
        key = plain(row[0]).split("(")[0]
        if not re.fullmatch(r"\d+(, \d+)*", key.strip()):
            raise CheckError(f"{path}: cannot read the chains of a row of the table of chain lengths: {plain(row[0])}")
        length = plain(row[column]).replace(",", "")
        if not length.isdigit():
            raise CheckError(f"{path}: cannot read the length {plain(row[column])} of chains {key.strip()}")
        for chain in (int(number) for number in key.split(",")):
            if chain in table:
                raise CheckError(f"{path}: chain {chain} has two rows in the table of chain lengths")
            table[chain] = (int(length), plain(row[1]))
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, in addition to the kit's")
    parser.add_argument("--bank-def", help="for a top: the DEF of its hardened block, whose chains are counted into "
                        "the top's chains that pass through it")
    parser.add_argument("--notes", help="integration notes whose table of chain lengths each chain must match")
    parser.add_argument("--revision", choices=sorted(REVISIONS), default="base", help="the table's column (default base)")
    parser.add_argument("--list", help="write each chain's length, inversions and clock to this file")
    arguments = parser.parse_args()

    def_path = Path(arguments.def_file)
    try:
        design = read_def(def_path)
        settings = read_settings(design.name)
        lefs = kit_lefs(settings) + arguments.lef
        if not arguments.lef and "bank_cell" in settings:
            lefs.append(str(def_path.parent / f"{settings['bank_cell']}.lef"))
        netlist = Netlist(design, read_lefs(lefs))
        kinds = {instance: netlist.kind(instance) for instance in design.components}
        block_name, inner = block_chains(arguments.bank_def) if arguments.bank_def else (None, {})
        table = notes_table(arguments.notes, arguments.revision) if arguments.notes else None
    except CheckError as error:
        print(f"{'chains':<12} cannot run: {error}  FAIL")
        print(f"chains {def_path}: FAIL")
        return 1

    failed = []

    def line(name, figure, passed, details=()):
        print(f"{name:<12} {figure}  {'PASS' if passed else 'FAIL'}")
        details = list(details)
        for detail in details[:10]:
            print(f"{'':<12}   {detail}")
        if len(details) > 10:
            print(f"{'':<12}   and {len(details) - 10} more")
        if not passed:
            failed.append(name)

    # chains
    inputs = sorted((name for name in design.pins if name.startswith("scan_in")), key=index_of)
    chains = [trace_chain(netlist, port) for port in inputs]
    domains = {}
    cache = {}
    for instance, kind in kinds.items():
        if kind in ("scan", "flop", "async"):
            domains[instance] = clock_domain(netlist, instance, cache)
    # A chain that passes a hardened block counts the block's own chain,
    # traced in the block's DEF, whose clock is the top's clock at the
    # block's pin of the same name.
    inner_faults = []
    for chain in chains:
        clocks = {domains[flop] for flop in chain["flops"]}
        chain["length"] = len(chain["flops"])
        chain["known"] = not chain["blocks"]
        for block, pin in chain["blocks"]:
            if not arguments.bank_def:
                continue
            own = inner.get(index_of(pin))
            if design.components[block].master != block_name or own is None:
                inner_faults.append(f"{block} {pin}: no such chain in {arguments.bank_def} ({block_name})")
                continue
            if own["fault"] or own["out"] is None or index_of(own["out"]) != index_of(pin):
                inner_faults.append(f"{block} {pin}: its own chain {index_of(pin)} "
                                    f"{own['fault'] or 'ends at ' + str(own['out'])}")
                continue
            chain["length"] += len(own["flops"])
            chain["inversions"] += own["inversions"]
            chain["known"] = True
            for port in own["clocks"]:
                clocks.add(clock_domain(netlist, block, cache, port) if port in block_pins(netlist, block)
                           else f"unknown ({block} {port})")
        chain["clocks"] = sorted(clocks)
        through = " through " + ", ".join(f"{block} {pin}" for block, pin in chain["blocks"]) if chain["blocks"] else ""
        ending = chain["fault"] or f"to {chain['out']}"
        counted = f"{chain['length']} flops" if chain["known"] else f"{chain['length']} flops of its own"
        print(f"chain {index_of(chain['in']):<6} {counted}, {' '.join(chain['clocks']) or 'no clock'}, "
              f"from {chain['in']} {ending}{through}")

    # count
    wanted = int(settings["scan_chains"]) if "scan_chains" in settings else len(inputs)
    broken = [f"chain from {chain['in']}: {chain['fault']}" for chain in chains if chain["fault"]]
    crossed = [f"{chain['in']} ends at {chain['out']}" for chain in chains
               if chain["out"] and index_of(chain["out"]) != index_of(chain["in"])]
    line("count", f"{len(chains) - len(broken)} of {len(inputs)} scan inputs reach their own scan output "
         f"(chains wanted {wanted})", not broken and not crossed and len(chains) == wanted and chains,
         broken + crossed)

    # block chains
    blocks = []
    for chain in chains:
        for block, pin in chain["blocks"]:
            expected = 2 * index_of(block) + index_of(pin)
            if len(chain["blocks"]) != 1 or chain["flops"] or expected != index_of(chain["in"]):
                blocks.append(f"{chain['in']} passes {block} {pin} (chain {expected} by the numbering)")
    if any(chain["blocks"] for chain in chains):
        line("blocks", f"{sum(len(chain['blocks']) for chain in chains)} chains pass straight through a hardened "
             "block, numbered 2 x bank + chain", not blocks, blocks)

    if arguments.bank_def:
        line("inside", f"{sum(len(chain['blocks']) for chain in chains) - len(inner_faults)} chains through a "
             f"hardened block traced in {arguments.bank_def}", not inner_faults, inner_faults)

    # length
    longest = max(chains, key=lambda chain: chain["length"])
    long_chains = [f"chain {index_of(chain['in'])}: {chain['length']} flops" for chain in chains
                   if chain["length"] > MAX_LENGTH]
    line("length", f"longest {longest['length']} flops (chain {index_of(longest['in'])}), at most {MAX_LENGTH}",
         not long_chains, long_chains)

    # the integration notes' table
    # A block's own chain c is chain c of the table, as bank 0's chains are.
    if table is not None:
        differ = []
        for chain in chains:
            number = index_of(chain["in"])
            if number not in table:
                differ.append(f"chain {number} has no row")
                continue
            length, clock = table[number]
            if not chain["known"]:
                differ.append(f"chain {number}: length unknown, "
                              f"{'its block chain is not traced' if arguments.bank_def else 'no DEF of its block given'}")
            elif chain["length"] != length or chain["clocks"] != [clock]:
                differ.append(f"chain {number}: {chain['length']} flops on {' '.join(chain['clocks']) or 'no clock'}, "
                              f"the notes give {length} on {clock}")
        matched = len(chains) - len(differ)
        # A top has every chain of the table; a block has only its own.
        if "bank_cell" in settings:
            differ += [f"the table's chain {number} is not in the level"
                       for number in sorted(set(table) - {index_of(chain["in"]) for chain in chains})]
        line("notes", f"{matched} of {len(chains)} chains as the table of chain lengths in {arguments.notes} gives "
             f"for {REVISIONS[arguments.revision]}", not differ, differ)

    # clock domains
    mixed = [f"chain {index_of(chain['in'])}: {', '.join(chain['clocks'])}" for chain in chains
             if len(chain["clocks"]) > 1 or any(clock not in design.pins for clock in chain["clocks"])]
    line("domains", f"{len(chains) - len(mixed)} of {len(chains)} chains in a single clock domain", not mixed, mixed)

    # scan enable
    enable = []
    enabled = 0
    for instance, kind in kinds.items():
        pin = {"scan": "SE", "gate": "SE"}.get(kind)
        if not pin:
            continue
        driver, name, inversions = netlist.source(netlist.pin_net.get((instance, pin)))
        if driver == "PIN" and name == "scan_en" and inversions % 2 == 0:
            enabled += 1
        else:
            enable.append(f"{instance} {pin} comes from {driver} {name or ''}")
    line("enable", f"{enabled} scan flops and clock gates take scan_en", not enable, enable)

    # flops outside the chains
    chained = {}
    for chain in chains:
        for flop in chain["flops"]:
            chained[flop] = chained.get(flop, 0) + 1
    outside = [instance for instance, kind in kinds.items() if kind in ("scan", "flop", "async") and instance not in chained]
    stray = [f"{instance} ({design.components[instance].master})" for instance in outside if kinds[instance] != "async"]
    twice = [f"{flop} in {count} chains" for flop, count in chained.items() if count > 1]
    line("outside", f"{len(outside)} flops outside the chains, {len(outside) - len(stray)} of them reset synchronizer "
         "flops", not stray and not twice, stray + twice)

    # spare flops
    # Spares are stitched in with the other flops, so that an ECO that uses
    # one changes no chain.
    spares = sorted(instance for instance, kind in kinds.items()
                    if instance.startswith("spare_") and kind in ("scan", "flop", "async"))
    loose = [spare for spare in spares if spare not in chained]
    per_chain = {}
    for chain in chains:
        count = sum(1 for flop in chain["flops"] if flop.startswith("spare_"))
        if count:
            per_chain[index_of(chain["in"])] = count
    spread = ", ".join(f"{count} in chain {index}" for index, count in sorted(per_chain.items()))
    line("spares", f"{len(spares) - len(loose)} of {len(spares)} spare flops in the chains ({spread or 'none'})",
         not loose, loose)

    # chain ends
    # A flop fed through logic alone by exactly one flop of another clock is
    # the first stage of a synchronizer. The FIFO's read data comes from
    # several words through a multiplexer, so it is not taken for one.
    cones = {}
    first_stages = set()
    for instance, kind in kinds.items():
        if kind not in ("scan", "flop"):
            continue
        sources = cone_sources(netlist, kinds, domains, netlist.pin_net.get((instance, "D")), cones)
        foreign = [flop for domain, flops in sources.items() if domain != domains[instance] for flop in flops]
        if len(foreign) == 1:
            first_stages.add(instance)
    ends = [f"chain {index_of(chain['in'])} ends on {chain['flops'][-1]}" for chain in chains
            if chain["flops"] and chain["flops"][-1] in first_stages]
    line("ends", f"no chain may end on a synchronizer's first stage ({len(first_stages)} first stages in the level)",
         not ends, ends)

    if arguments.list:
        with open(arguments.list, "w") as listing:
            for chain in chains:
                if chain["fault"] or not chain["known"]:
                    continue
                clock = chain["clocks"][0] if chain["clocks"] else "none"
                listing.write(f"{index_of(chain['in'])} {chain['length']} {chain['inversions'] % 2} {clock}\n")

    print(f"chains {design.name} ({def_path}): {len(chains)} chains, {len(failed)} checks failed: "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
