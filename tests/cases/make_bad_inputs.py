#!/usr/bin/env python3
"""Bad inputs for the project's own checks, each made from the built design by one edit"""

import argparse
import re
import shutil
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

from check_chains import Netlist, trace_chain  # noqa: E402
from check_readers import kit_lefs, read_def, read_lefs, read_settings  # noqa: E402


def edit(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"{what}: expected one match of {old!r}, found {text.count(old)}")
    return text.replace(old, new)


def move_pin_north(text, pin):
    die_top = int(re.search(r"DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)", text).group(1))
    block = re.search(rf"^    - {re.escape(pin)} \+ NET .*?;\n", text, re.MULTILINE | re.DOTALL).group(0)
    x, y = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", block).groups()
    moved = block.replace(f"PLACED ( {x} {y} )", f"PLACED ( {x} {die_top - int(y)} )")
    return edit(text, block, moved, f"pin {pin}")


def lower_band(text, top):
    line = re.search(r"^    - LAYER M6 \+ EXCEPTPGNET RECT \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.MULTILINE)
    return edit(text, line.group(0), line.group(0).replace(f" {line.group(2)} )", f" {top} )"), "M6 band")


def raise_pin(text, pin, layer):
    block = re.search(rf"^    - {re.escape(pin)} \+ NET .*?;\n", text, re.MULTILINE | re.DOTALL).group(0)
    return edit(text, block, re.sub(r"\+ LAYER M\d", f"+ LAYER {layer}", block), f"pin {pin}")


def turn_macro(text, instance, old, new):
    line = re.search(rf"^    - {re.escape(instance)} \S+ \+ FIXED \( \d+ \d+ \) {old} ;$", text, re.MULTILINE).group(0)
    return edit(text, line, line[:-len(f"{old} ;")] + f"{new} ;", f"macro {instance}")


def shift_macro(text, instance, distance):
    line = re.search(rf"^    - {re.escape(instance)} \S+ \+ FIXED \( (\d+) (\d+) \) \S+ ;$", text, re.MULTILINE)
    x = int(line.group(1))
    return edit(text, line.group(0), line.group(0).replace(f"( {x} ", f"( {x + distance} "), f"macro {instance}")


def verilog_name(def_name):
    plain = def_name.replace("\\", "")
    return plain if re.fullmatch(r"[A-Za-z_]\w*", plain) else f"\\{plain} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/agg_bank/5_place", help="placed bank, without suffix")
    parser.add_argument("--top", default="build/quelea_agg/5_place", help="placed top, without suffix")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    bank_def = Path(f"{arguments.bank}.def").read_text()

    # floorplan
    (out / "bank_pin_north.def").write_text(move_pin_north(bank_def, "spl_valid"))
    (out / "bank_sram_turned.def").write_text(turn_macro(bank_def, "u_way0_count_max.u_macro", "FN", "N"))
    (out / "bank_band_low.def").write_text(lower_band(bank_def, 12000))
    (out / "bank_pin_m7.def").write_text(raise_pin(bank_def, "ctl_idle", "M7"))
    top_def = Path(f"{arguments.top}.def")
    if top_def.is_file():
        shifted = shift_macro(top_def.read_text(), "g_bank\\[3\\].u_bank", 5000)
        (out / "top_channel_wide.def").write_text(shifted)

    # scan chain cut after its 600th flop
    design = read_def(f"{arguments.bank}.def")
    netlist = Netlist(design, read_lefs(kit_lefs(read_settings("agg_bank"))))
    flop = trace_chain(netlist, "scan_in[0]")["flops"][600]
    cut = re.sub(rf" \( {re.escape(flop)} SI \)", "", bank_def, count=1)
    (out / "bank_chain_cut.def").write_text(cut)
    verilog = Path(f"{arguments.bank}.v").read_text()
    start = verilog.index(f" {verilog_name(flop)}")
    pin = re.compile(r"\.SI\(([^)]*)\)").search(verilog, start)
    (out / "bank_shift_cut.v").write_text(verilog[:pin.start()] + ".SI(scan_in[1])" + verilog[pin.end():])

    # RTL whose res_tlast has no reset
    rtl = out / "rtl"
    rtl.mkdir(exist_ok=True)
    for source in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(source, rtl / source.name)
    register = rtl / "quelea_output_register.sv"
    register.write_text(edit(register.read_text(), "      res_tlast <= 1'b0;\n", "", "res_tlast reset"))

    print(f"bad inputs in {out}: the SI of {flop} is cut")
    return 0


if __name__ == "__main__":
    sys.exit(main())
