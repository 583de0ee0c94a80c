#!/usr/bin/env python3
"""Scan chains of a placed or routed level, traced through its DEF"""

import argparse
import re
import sys
from pathlib import Path

from check_readers import CheckError, kit_lefs, read_def, read_lefs, read_settings

MAX_LENGTH = 2000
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


def clock_domain(netlist, instance, cache):
    net = netlist.pin_net.get((instance, "CLK"))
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block, in addition to the kit's")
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
    for chain in chains:
        clocks = sorted({domains[flop] for flop in chain["flops"]})
        chain["clocks"] = clocks
        through = " through " + ", ".join(f"{block} {pin}" for block, pin in chain["blocks"]) if chain["blocks"] else ""
        ending = chain["fault"] or f"to {chain['out']}"
        print(f"chain {index_of(chain['in']):<6} {len(chain['flops'])} flops, {' '.join(clocks) or 'no clock'}, "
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

    # length
    longest = max(chains, key=lambda chain: len(chain["flops"]))
    long_chains = [f"chain {index_of(chain['in'])}: {len(chain['flops'])} flops" for chain in chains
                   if len(chain["flops"]) > MAX_LENGTH]
    line("length", f"longest {len(longest['flops'])} flops (chain {index_of(longest['in'])}), at most {MAX_LENGTH}",
         not long_chains, long_chains)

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
                if chain["fault"] or chain["blocks"]:
                    continue
                clock = chain["clocks"][0] if chain["clocks"] else "none"
                listing.write(f"{index_of(chain['in'])} {len(chain['flops'])} {chain['inversions'] % 2} {clock}\n")

    print(f"chains {design.name} ({def_path}): {len(chains)} chains, {len(failed)} checks failed: "
          f"{'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
