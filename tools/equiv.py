#!/usr/bin/env python3
"""Prove a level's netlist equal to its RTL with eqcheck, scan held off."""
import argparse
import os
import re
import shutil
import subprocess
import sys


def hold_register(body, name):
    """Replace a flop whose D is tied low by a tie-high on its QN, after checking the tie"""
    flop = re.search(r"^\s*(DFFHQNx\d_ASAP7_75t_\w+)\s+(\\%s\$\S*)\s*\((.*?)\);" % re.escape(name),
                     body, flags=re.M | re.S)
    if not flop:
        sys.exit("equiv: no flop %s to hold" % name)
    pins = dict(re.findall(r"\.(\w+)\(([^)]*)\)", flop.group(3)))
    data, output = pins.get("D", "").strip(), pins.get("QN", "").strip()
    if not re.search(r"TIELOx\d_ASAP7_75t_\w+\s+\S+\s*\(\s*\.L\(%s\)" % re.escape(data), body) and data != "1'b0":
        sys.exit("equiv: D of %s is not tied low" % name)
    tie = "  TIEHIx1_ASAP7_75t_R %s  (\n    .H(%s)\n  );" % (flop.group(2), output)
    print("equiv: %s held at 0, its D tied low" % name)
    return body[:flop.start()] + "\n" + tie + body[flop.end():]


def open_port(name):
    return "open_" + re.sub(r"\W", "_", name)


def add_input(header, body, port):
    header = header.rstrip()
    if not header.endswith(")"):
        sys.exit("equiv: no port list to take %s" % port)
    return header[:-1] + ", %s)" % port, "\n  input %s;\n  wire %s;" % (port, port) + body


def open_netlist(header, body, name):
    """Drive a flop's output net from a free input, through an inverter where the flop gives QN"""
    flops = list(re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\%s\$\S*)\s*\((.*?)\);" % re.escape(name),
                             body, flags=re.M | re.S))
    if len(flops) != 1:
        sys.exit("equiv: %d flops named %s in the netlist, 1 expected" % (len(flops), name))
    flop = flops[0]
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", flop.group(3))}
    port = open_port(name)
    if pins.get("QN"):
        driver = "  INVx1_ASAP7_75t_R %s  (\n    .A(%s),\n    .Y(%s)\n  );" % (port + "_inverter", port, pins["QN"])
    elif pins.get("Q"):
        driver = "  BUFx2_ASAP7_75t_R %s  (\n    .A(%s),\n    .Y(%s)\n  );" % (port + "_buffer", port, pins["Q"])
    else:
        sys.exit("equiv: flop %s drives no Q or QN" % name)
    body = body[:flop.start()] + "\n" + driver + body[flop.end():]
    print("equiv: netlist flop %s (%s) opened to input %s" % (flop.group(2), flop.group(1), port))
    return add_input(header, body, port)


def open_word_register(text, nets, port):
    """Replace a one-bit word-level register that drives one of nets by an assign from port"""
    alternatives = "|".join(re.escape(net) for net in nets)
    cells = list(re.finditer(r"^[ \t]*\\\$\w*dff\w*\s+#\([^;]*?\.Q\(\s*(%s)\s*\)\s*\);[ \t]*\n" % alternatives,
                             text, flags=re.M))
    if len(cells) != 1:
        return text, None
    cell = cells[0]
    if not re.search(r"\.WIDTH\(32'd1\)", cell.group(0)):
        sys.exit("equiv: register of %s is wider than one bit" % cell.group(1))
    text = text[:cell.start()] + "  assign %s = %s;\n" % (cell.group(1), port) + text[cell.end():]
    header, body = text.split(";", 1)
    header, body = add_input(header, body, port)
    return header + ";" + body, cell.group(1)


def open_reference(path, name):
    with open(path) as handle:
        text = handle.read()
    text, net = open_word_register(text, ["\\%s " % name], open_port(name))
    if not net:
        sys.exit("equiv: no single one-bit register %s in the reference" % name)
    with open(path, "w") as handle:
        handle.write(text)
    print("equiv: reference register %s opened to input %s" % (name, open_port(name)))


def open_stages(folder, name):
    """Open the register in every stage of the synthesis ladder too"""
    # Hints are not believed, but a stage without the golden's ports takes
    # the whole ladder out, and the placed netlist was not proved without it.
    ladder = os.path.join(folder, "ladder.txt")
    if not os.path.exists(ladder):
        sys.exit("equiv: no ladder.txt in " + folder)
    with open(ladder) as handle:
        stages = [line.split("\t")[2] for line in handle if line.startswith("stage\t")]
    texts = {}
    for stage in stages:
        with open(os.path.join(folder, stage)) as handle:
            texts[stage] = handle.read()

    # early stages name the register by a hash and assign the name from it
    nets = ["\\%s " % name]
    for text in texts.values():
        nets += re.findall(r"^\s*assign\s+%s\s*=\s*([\w$]+)\s*;" % re.escape("\\%s " % name), text, flags=re.M)
    nets = sorted(set(nets))

    for stage, text in texts.items():
        text, net = open_word_register(text, nets, open_port(name))
        if not net:
            sys.exit("equiv: stage %s has no single register of %s among %s" % (stage, name, " ".join(nets)))
        with open(os.path.join(folder, stage), "w") as handle:
            handle.write(text)
    print("equiv: %d synthesis stages opened at %s" % (len(stages), " ".join(nets)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--mode", default="replace")
    parser.add_argument("--hold", action="append", default=[],
                        help="register whose D is tied low in the netlist; its output is held at 0")
    parser.add_argument("--open", action="append", default=[],
                        help="one-bit register cut on both sides; its output is driven from a free input")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its own folder
    out = os.path.realpath(args.out)
    inputs = os.path.join(out, "in")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(inputs)

    # reference, scan outputs taken off
    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
               "--findings", os.path.join(inputs, "findings.txt"),
               "--remove-port", "scan_out", "--ignore-assertions"]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    subprocess.run(command + [os.path.realpath(s) for s in args.sources], check=True)
    for name in args.open:
        open_reference(reference, name)

    # netlist copy without its scan outputs
    with open(args.netlist) as handle:
        text = handle.read()
    header, body = text.split(";", 1)
    header = re.sub(r",\s*scan_out\b", "", header)
    body = re.sub(r"^\s*output\s+(\[[^]]*\]\s*)?scan_out\s*;", r" wire \1scan_out;", body, count=1, flags=re.M)
    if "wire" not in body.split("scan_out", 1)[0][-40:]:
        sys.exit("equiv: scan_out declaration not found in " + args.netlist)
    for name in args.hold:
        body = hold_register(body, name)
    for name in args.open:
        header, body = open_netlist(header, body, name)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(header + ";" + body)
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "st"))
    for name in args.open:
        open_stages(os.path.join(inputs, "st"), name)

    # job
    libs = ",".join("'%s'" % lib for lib in args.lib)
    clocks = ",".join("'%s'" % clock for clock in args.clock)
    job = f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: [{libs}]
mode: {args.mode}
golden_x: free
coarse_cells: true
clock: [{clocks}]
constants: {{scan_en: 0}}
hints: ['in/st']
budget_wall_s: {args.budget}
threads: {args.threads}
"""
    if len(args.clock) > 1:
        job += "control_rule: off\n"
    with open(os.path.join(out, "job.yaml"), "w") as handle:
        handle.write(job)

    # only exit 0 is a proof
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    print("equiv: %s exit %d" % (args.top, result.returncode))
    sys.exit(0 if result.returncode == 0 else 1)


if __name__ == "__main__":
    main()
