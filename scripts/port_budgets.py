#!/usr/bin/env python3
"""Port budgets of a level by mode and corner, from its sign-off configuration and pin order."""

import argparse
import fnmatch
import re
import sys
import tomllib

# slow and fast corners that setup and hold are signed off at
KIT_CORNERS = {"asap7": ("SS", "FF")}


class BudgetError(Exception):
    pass


def load(path, seen=()):
    if path in seen:
        raise BudgetError(f"{path} includes itself")
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {"kit": None, "modes": [], "clocks": [], "ports": [], "corners": []}
    for include in includes:
        part = load(include, seen + (path,))
        for key in ("modes", "clocks", "ports", "corners"):
            merged[key] += part[key]
        merged["kit"] = merged["kit"] or part["kit"]
    merged["kit"] = merged["kit"] or config.get("kit")
    merged["modes"] += [mode["name"] for mode in config.get("mode", [])]
    merged["clocks"] += config.get("timing", {}).get("clock", [])
    merged["ports"] += config.get("timing", {}).get("port", [])
    merged["corners"] += config.get("corner", [])
    return merged


def read_pins(path):
    ports = []
    with open(path) as handle:
        first = handle.readline()
        if "scripts/pin_order.py" not in first:
            raise BudgetError(f"{path} was not written by scripts/pin_order.py")
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "side":
                continue
            if fields[0] in ("west", "south", "east", "north"):
                if len(fields) != 6 or fields[3] not in ("input", "output"):
                    raise BudgetError(f"{path}: cannot read: {line.strip()}")
                ports.append((fields[2], fields[3]))
            elif fields[1] not in ("power", "ground"):
                raise BudgetError(f"{path}: cannot read: {line.strip()}")
    if not ports:
        raise BudgetError(f"{path} lists no signal pins")
    return ports


def matches(pattern, name):
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def applies(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def binding(entries, name, mode, key):
    """The entry that binds a key: a named entry wins over '*', which it can only tighten."""
    found = [entry for entry in entries if applies(entry, mode) and key in entry and matches(entry["name"], name)]
    named = [entry for entry in found if entry["name"] != "*"]
    return (named or found or [None])[0]


def ranges(bits):
    bits = sorted(bits)
    spans = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        spans.append(f"{previous}:{start}" if previous != start else f"{start}")
        if bit is not None:
            start = previous = bit
    return ",".join(reversed(spans))


def budgets(config_path, pins_path, out_path):
    config = load(config_path)
    if not config["modes"]:
        raise BudgetError(f"{config_path} names no [[mode]]")
    corners = KIT_CORNERS.get(config["kit"])
    if corners is None:
        raise BudgetError(f"no slow and fast corners known for kit {config['kit']}")
    clock_ports = {clock["name"] for clock in config["clocks"] if "*" not in clock["name"]}
    ports = read_pins(pins_path)

    rows = {}
    order = []
    for mode in config["modes"]:
        for name, direction in ports:
            if name in clock_ports:
                continue
            entries = [entry for entry in config["ports"] if applies(entry, mode) and matches(entry["name"], name)]
            if not entries:
                raise BudgetError(f"port {name} has no [[timing.port]] entry in mode {mode}")
            key = "input_ns" if direction == "input" else "output_ns"
            delay = binding(config["ports"], name, mode, key)
            driver = binding(config["ports"], name, mode, "driver")
            load_entry = binding(config["ports"], name, mode, "load_ff")
            if delay is not None and len(delay[key]) != 2:
                raise BudgetError(f"{delay['name']}: {key} must hold a least and a longest delay")
            # drivers count at inputs, loads at outputs
            if direction == "input":
                load_entry = None
            else:
                driver = None
            values = (
                f"{delay[key][1] * 1000:.0f}" if delay else "-",
                f"{delay[key][0] * 1000:.0f}" if delay else "-",
                driver["driver"] if driver else "-",
                f"{load_entry['load_ff']:g}" if load_entry else "-",
                delay["name"] if delay else entries[0]["name"],
            )
            match = re.fullmatch(r"(.*)\[(\d+)\]", name)
            bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            group = (mode, bus, direction, values)
            if group not in rows:
                rows[group] = []
                order.append(group)
            if bit is not None:
                rows[group].append(bit)

    corner_heads = " ".join(f"{corner + ' ' + side:>8}" for corner in corners for side in ("max", "min"))
    lines = [
        f"# Generated by scripts/port_budgets.py from {config_path} and {pins_path}; do not edit.",
        "# Delays outside the block in ps, counted from the mean clock arrival at its registers in each corner; "
        "max times setup and min hold. Clock ports are left out, and rule is the entry that binds.",
        f"{'mode':<6} {'port':<22} {'dir':<6} {corner_heads} {'driver':<18} {'load_fF':>7}  rule",
    ]
    modes = config["modes"]
    for group in sorted(order, key=lambda group: (modes.index(group[0]), group[1])):
        mode, bus, direction, (longest, least, driver, load_ff, rule) = group
        port = f"{bus}[{ranges(rows[group])}]" if rows[group] else bus
        delays = " ".join(f"{value:>8}" for _ in corners for value in (longest, least))
        lines.append(f"{mode:<6} {port:<22} {direction:<6} {delays} {driver:<18} {load_ff:>7}  {rule}")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"port_budgets: {len(order)} rows for modes {', '.join(config['modes'])} -> {out_path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="signoff/NAME.toml")
    parser.add_argument("--pins", required=True, help="pin order written by scripts/pin_order.py")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        budgets(args.config, args.pins, args.out)
    except (BudgetError, OSError, KeyError, TypeError, tomllib.TOMLDecodeError) as error:
        print(f"port_budgets: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
