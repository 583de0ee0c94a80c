#!/usr/bin/env python3
"""Scan shift simulation of a level's scan-stitched netlist"""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

from check_readers import PLATFORM_DIR, ROOT

CELL_MODELS = ["AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101", "SIMPLE_RVT_TT_201020"]
MACRO_MODELS = ["rtl/macros/fakeregfile_128x64.sv"]
DESIGN = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def fail(message):
    print(f"scan shift: cannot run: {message}  FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="scan-stitched netlist of the level")
    parser.add_argument("--def", dest="def_file", help="its DEF, for the chains (default: beside the netlist)")
    parser.add_argument("--bank-netlist", help="for a top: the netlist of its hardened block, simulated in each instance")
    parser.add_argument("--bank-def", help="for a top: the block's DEF, for the chains that pass through it "
                        "(default: beside the block's netlist)")
    parser.add_argument("--lef", help="for a top: the block's LEF, for the chain trace (default: beside the DEF)")
    parser.add_argument("--out", required=True, help="folder for the run")
    arguments = parser.parse_args()

    command = os.environ.get("SIM_NETLIST_RUN", "")
    if not command:
        return fail("SIM_NETLIST_RUN gives no simulator command")
    netlist = Path(arguments.netlist)
    def_file = Path(arguments.def_file) if arguments.def_file else netlist.with_suffix(".def")
    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # chains from the layout
    listing = out / "chains.txt"
    listing.unlink(missing_ok=True)
    bank_netlist = Path(arguments.bank_netlist) if arguments.bank_netlist else None
    trace = [sys.executable, str(ROOT / "scripts/check_chains.py"), str(def_file), "--list", str(listing)]
    if bank_netlist:
        bank_def = Path(arguments.bank_def) if arguments.bank_def else bank_netlist.with_suffix(".def")
        trace += ["--bank-def", str(bank_def)]
    if arguments.lef:
        trace += ["--lef", arguments.lef]
    traced = subprocess.run(trace, capture_output=True, text=True)
    (out / "chains.log").write_text(traced.stdout + traced.stderr)
    if not listing.is_file():
        return fail(f"the chains of {def_file} can't be traced (see {out / 'chains.log'})")
    chains = [line.split() for line in listing.read_text().splitlines() if line.strip()]

    # netlist copies
    # The kit ships behavioural models for its RVT cells only. Every other
    # threshold takes the RVT model, which has the same function. A top's
    # block comes from its own netlist, which must define it.
    copies = []
    for source in ([bank_netlist] if bank_netlist else []) + [netlist]:
        try:
            text = source.read_text()
        except OSError as error:
            return fail(f"cannot read {source}: {error.strerror}")
        modules = DESIGN.findall(text)
        if not modules:
            return fail(f"{source} holds no module")
        copy = out / f"{modules[-1]}.v"
        copy.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", text))
        copies.append(copy)
    design = modules[-1]
    if bank_netlist:
        block = DESIGN.findall(copies[0].read_text())[-1]
        if block in modules:
            return fail(f"{netlist} defines {block} itself, so {bank_netlist} would not be the one simulated")
        if not re.search(rf"^\s*{block}\s", text, re.MULTILINE):
            return fail(f"{netlist} has no instance of {block}, the module of {bank_netlist}")
    ports = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", text)
    width = int(ports.group(1)) + 1 if ports else 0
    if width != len(chains):
        return fail(f"{design} has {width} scan inputs and {len(chains)} chains of its own")

    # file list
    lines = [f"+define+SCAN_CHAINS={width}"]
    if design == "quelea_agg":
        lines.append("+define+SCAN_TOP")
    for index, length, invert, _ in chains:
        lines += [f"+length{index}={length}", f"+invert{index}={invert}"]
    stdcell = Path(PLATFORM_DIR) / "verilog/stdcell"
    lines += [str(stdcell / f"asap7sc7p5t_{name}.v") for name in CELL_MODELS]
    lines.append(str(stdcell / "empty.v"))
    lines += [str(ROOT / model) for model in MACRO_MODELS]
    lines += [str(copy) for copy in copies] + [str(ROOT / "tb/scan_shift_tb.sv")]
    files = out / "scan_shift.f"
    files.write_text("\n".join(lines) + "\n")

    # simulation
    log = out / "scan_shift.log"
    with open(log, "w") as stream:
        result = subprocess.run(shlex.split(command) + [str(files)], stdout=stream, stderr=subprocess.STDOUT)
    report = log.read_text()
    for line in report.splitlines():
        if line.startswith(("chain ", "SCAN SHIFT")) or "error" in line.lower():
            print(line)
    passed = result.returncode == 0 and "SCAN SHIFT PASS" in report
    inputs = f"{netlist} with {bank_netlist}" if bank_netlist else str(netlist)
    print(f"scan shift {design} ({inputs}): {len(chains)} chains: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
