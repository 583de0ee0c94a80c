#!/usr/bin/env python3
"""Flat timing of the top with the banks' own netlists and parasitics"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SCRIPT = Path(__file__).with_name("flat_timing.tcl")
# Fillers and taps have a layout view but no timing view, and no pins.
PHYSICAL = re.compile(r"^\s*(FILLER|TAPCELL|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")
SLACKS = [f"{check}_{group}" for check in ("setup", "hold")
          for group in ("all", "top_to_bank", "bank_to_top", "inside_bank")]
FIGURES = SLACKS + ["setup_tns", "hold_tns", "unannotated", "open_outputs", "unconstrained"]


class CheckError(Exception):
    pass


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{path} is missing or empty")
    return path


def logic_netlist(netlist, out):
    """Copy of a netlist without fillers and taps, and the count left out."""
    dropped = 0
    with open(netlist) as source, open(out, "w") as copy:
        for line in source:
            if PHYSICAL.match(line):
                dropped += 1
            else:
                copy.write(line)
    return dropped


def stamp(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))


def signoff_spef(netlist, folder, corner):
    """Sign-off's own extraction of a level at a corner. Its run for
    build/LEVEL sits in build/signoff/LEVEL, and for build/eco/LEVEL in
    build/eco/signoff/LEVEL."""
    if folder is None:
        folder = netlist.parent.parent / "signoff" / netlist.parent.name
    return Path(folder) / "parasitics" / f"{corner}.spef"


def check_signoff_layout(spef, netlist):
    """The sign-off run that extracted SPEF must have read the layout beside
    NETLIST as it is now. Its report lists every input with its SHA-256, so
    the level's final.def is compared by content: make may write an
    unchanged layout again after the run, and dates can't tell."""
    report = spef.parent.parent / "report.json"
    if not report.is_file():
        raise CheckError(f"{report} is missing: the sign-off run that wrote {spef} has not ended")
    layout = need(netlist.parent / "final.def")
    digest = hashlib.sha256(layout.read_bytes()).hexdigest()
    try:
        listed = json.loads(report.read_text())["inputs"]
    except (ValueError, KeyError, TypeError) as error:
        raise CheckError(f"{report} has no list of inputs ({error})")
    for name, value in listed.items():
        if Path(name).resolve() == layout.resolve():
            if value != digest:
                raise CheckError(f"{spef} comes from another {layout}: sign-off read {value[:12]}, "
                                 f"the layout is now {digest[:12]}")
            return
    raise CheckError(f"{report} does not list {layout}, so {spef} is not its extraction")


def inputs(arguments, out, summary):
    """Copies of the netlists, parasitics and constraints, taken at the start so
    that files rewritten during the run can't mix into it."""
    found = {}
    for stale in out.glob("*.spef"):
        stale.unlink()
    for level in ("bank", "top"):
        netlist = need(Path(getattr(arguments, f"{level}_netlist")))
        netlist_written = netlist.stat().st_mtime
        netlist_copy = out / f"{level}.v"
        dropped = logic_netlist(netlist, netlist_copy)
        found[level] = netlist_copy
        summary.append(f"{level}: {netlist} ({stamp(netlist)}, {dropped} fillers and taps left out)")
        print(summary[-1])

        # parasitics
        # The router's own extraction gives the wires about 8% more
        # capacitance than sign-off's, so by default every level is timed on
        # the SPEF that its sign-off run extracted, corner by corner.
        copies = {}
        for corner in arguments.corners:
            if arguments.parasitics == "flow":
                spef = need(Path(getattr(arguments, f"{level}_spef")))
            else:
                spef = signoff_spef(netlist, getattr(arguments, f"{level}_signoff"), corner)
                if not spef.is_file() or spef.stat().st_size == 0:
                    raise CheckError(f"{spef} is missing or empty: run the level's sign-off first")
                check_signoff_layout(spef, netlist)
            # The finish step writes its SPEF after the netlist, so an older
            # one belongs to an earlier layout.
            if arguments.parasitics == "flow" and spef.stat().st_mtime < netlist_written:
                raise CheckError(f"{spef} is older than {netlist}")
            if spef not in copies:
                copies[spef] = out / f"{level}_{corner}.spef"
                written = spef.stat().st_mtime
                shutil.copyfile(spef, copies[spef])
                if spef.stat().st_mtime != written:
                    raise CheckError(f"{spef} was rewritten while it was read")
            found[level, corner] = copies[spef]
        for spef, copy in copies.items():
            corners = [corner for corner in arguments.corners if found[level, corner] == copy]
            summary.append(f"{level} parasitics, {' and '.join(corners)}: {spef} ({stamp(spef)})")
            print(summary[-1])
        if netlist.stat().st_mtime != netlist_written:
            raise CheckError(f"{netlist} was rewritten while it was read")
    for mode in arguments.modes:
        sdc = need(Path(arguments.constraints) / f"quelea_agg_{mode}.sdc")
        found[mode] = out / f"{mode}.sdc"
        shutil.copyfile(sdc, found[mode])
        summary.append(f"{mode}: {sdc} ({stamp(sdc)})")
        print(summary[-1])
    return found


def session(corner, mode, found, arguments, out):
    name = f"{corner.lower()}_{mode}"
    environment = dict(os.environ, CORNER=corner, MODE=mode, OUT=str(out),
                       BANK_NETLIST=str(found["bank"]), BANK_SPEF=str(found["bank", corner]),
                       TOP_NETLIST=str(found["top"]), TOP_SPEF=str(found["top", corner]),
                       SDC=str(found[mode]))
    for stale in out.glob(f"{name}.*"):
        stale.unlink()
    threads = max(1, arguments.threads // arguments.jobs)
    command = [arguments.sta, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(SCRIPT)]
    with open(out / f"{name}.log", "w") as log:
        status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    return name, status


def judge(name, status, out):
    if status != 0:
        raise CheckError(f"the timing session stopped with status {status}, see {out / name}.log")
    figures = {}
    for line in need(out / f"{name}.figures").read_text().splitlines():
        key, value = line.split()
        figures[key] = None if value == "none" else float(value)
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise CheckError(f"no figure for {', '.join(missing)}")
    # Every group has paths in both modes, so a group without one means a
    # constraint or a pin list that matched nothing.
    empty = [key for key in FIGURES if figures[key] is None]
    if empty:
        raise CheckError(f"no path found for {', '.join(empty)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank-netlist", default="build/agg_bank/final.v")
    parser.add_argument("--bank-spef", default="build/agg_bank/final.spef", help="the flow's SPEF")
    parser.add_argument("--bank-signoff", help="sign-off run folder of the bank (default: beside its build folder)")
    parser.add_argument("--top-netlist", default="build/quelea_agg/final.v")
    parser.add_argument("--top-spef", default="build/quelea_agg/final.spef", help="the flow's SPEF")
    parser.add_argument("--top-signoff", help="sign-off run folder of the top (default: beside its build folder)")
    parser.add_argument("--parasitics", choices=("signoff", "flow"), default="signoff",
                        help="time sign-off's extraction of each level, or the flow's SPEF")
    parser.add_argument("--constraints", default="constraints", help="folder of quelea_agg_MODE.sdc")
    parser.add_argument("--out", default="build/checks/flat")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--jobs", type=int, default=1, help="sessions at once")
    parser.add_argument("--threads", type=int, default=1, help="threads of all sessions together")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "summary.txt").unlink(missing_ok=True)
    summary = []
    try:
        found = inputs(arguments, out, summary)
    except CheckError as error:
        summary.append(f"flat timing: cannot run: {error}  FAIL")
        print(summary[-1])
        (out / "summary.txt").write_text("\n".join(summary) + "\n")
        return 1

    runs = [(corner, mode) for corner in arguments.corners for mode in arguments.modes]
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda run: session(*run, found, arguments, out), runs))

    failed = 0
    for name, status in results:
        corner, mode = name.split("_")
        label = f"{corner.upper()} {mode}"
        try:
            figures = judge(name, status, out)
        except CheckError as error:
            line = f"{label}: cannot run: {error}  FAIL"
            failed += 1
        else:
            unannotated = int(figures["unannotated"])
            unconstrained = int(figures["unconstrained"])
            passed = min(figures[key] for key in SLACKS) >= 0 and unannotated == 0 and unconstrained == 0
            failed += not passed
            line = (f"{label}: setup {figures['setup_all']} ps (top to bank {figures['setup_top_to_bank']}, "
                    f"bank to top {figures['setup_bank_to_top']}, inside banks {figures['setup_inside_bank']}), "
                    f"hold {figures['hold_all']} ps (top to bank {figures['hold_top_to_bank']}, "
                    f"bank to top {figures['hold_bank_to_top']}, inside banks {figures['hold_inside_bank']}), "
                    f"unannotated drivers {unannotated}, unconstrained endpoints {unconstrained}  "
                    f"{'PASS' if passed else 'FAIL'}")
        print(line)
        summary.append(line)
    verdict = "FAIL" if failed else "PASS"
    summary.append(f"flat timing: {len(results)} sessions, {failed} failed: {verdict}")
    print(summary[-1])
    (out / "summary.txt").write_text("\n".join(summary) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
