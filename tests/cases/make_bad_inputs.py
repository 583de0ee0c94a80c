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


def cut_scan_input(def_text, flop):
    return edit(def_text, f" ( {flop} SI )", "", f"scan input of {flop}")


def retie_scan_input(verilog, flop, net):
    start = verilog.index(f" {verilog_name(flop)}")
    pin = re.compile(r"\.SI\(([^)]*)\)").search(verilog, start)
    return verilog[:pin.start()] + f".SI({net})" + verilog[pin.end():]


def chain_flop(prefix, port, position):
    design = read_def(f"{prefix}.def")
    lefs = kit_lefs(read_settings(design.name))
    if design.name != "agg_bank":
        lefs.append(str(Path(prefix).parent / "agg_bank.lef"))
    netlist = Netlist(design, read_lefs(lefs))
    return trace_chain(netlist, port)["flops"][position]


def final_cases(arguments, out):
    """A broken chain in each final-layout input that the chain check and the scan shift read"""
    top_def = Path(f"{arguments.final_top}.def").read_text()
    bank_def = Path(f"{arguments.final_bank}.def").read_text()

    # the top's chain 20 cut after its 500th flop, in the DEF and in the netlist
    top_flop = chain_flop(arguments.final_top, "scan_in[20]", 500)
    (out / "top_chain_cut.def").write_text(cut_scan_input(top_def, top_flop))
    top_verilog = Path(f"{arguments.final_top}.v").read_text()
    (out / "top_shift_cut.v").write_text(retie_scan_input(top_verilog, top_flop, "scan_in[21]"))

    # the bank's chain 1 cut after its 300th flop, which breaks chains 1 to 15
    # (odd) of the top
    bank_flop = chain_flop(arguments.final_bank, "scan_in[1]", 300)
    (out / "bank_chain_cut.def").write_text(cut_scan_input(bank_def, bank_flop))
    bank_verilog = Path(f"{arguments.final_bank}.v").read_text()
    (out / "bank_shift_cut.v").write_text(retie_scan_input(bank_verilog, bank_flop, "scan_in[0]"))

    # integration notes that give chain 31 one flop less
    notes = (ROOT / "doc/integration.rst").read_text()
    row = re.search(r"^   \* - 31\n     - ``clk_noc``\n     - (\S+)\n     - (\S+)\n", notes, re.MULTILINE)
    if row is None:
        sys.exit("integration notes: no row for chain 31 in the table of chain lengths")
    shorter = f"{int(row.group(1).replace(',', '')) - 1:,}"
    (out / "notes_chain31_short.rst").write_text(
        edit(notes, row.group(0), row.group(0).replace(f"- {row.group(1)}\n", f"- {shorter}\n", 1), "chain 31 row"))
    print(f"bad final inputs in {out}: the SI of {top_flop} (top chain 20) and of {bank_flop} (bank chain 1) "
          f"are cut, and chain 31 reads {shorter} flops")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bank", default="build/agg_bank/5_place", help="placed bank, without suffix")
    parser.add_argument("--top", default="build/quelea_agg/5_place", help="placed top, without suffix")
    parser.add_argument("--final-top", help="final top, without suffix: write only the final-layout scan cases")
    parser.add_argument("--final-bank", default="build/agg_bank/final", help="final bank of the same revision")
    parser.add_argument("--out", required=True, help="folder for the bad inputs")
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    if arguments.final_top:
        return final_cases(arguments, out)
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
    (out / "bank_shift_cut.v").write_text(retie_scan_input(verilog, flop, "scan_in[1]"))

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
