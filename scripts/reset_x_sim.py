#!/usr/bin/env python3
"""Checks that no control output of soracte_bfa is unknown after a reset, in four states."""
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import CELL_MODELS, Fault, one_flavour, parse_netlist  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_x_sim.sv")
SIMULATE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools", "simulate.sh")
SUMMARY = re.compile(r"^reset x: (\d+) checks of 8 control outputs, (\d+) unknown$", re.M)
CLOCK_TO_OUTPUT_NS = 0.02      # as in the scan shift, against races in the clock tree
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK")


def verilog_name(module, name):
    base = name.split("[")[0]
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or \
            (base in module.widths and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name)):
        return name
    return "\\" + name + " "


def hold_register(path, top, port):
    """Makes the register behind an output port reload its own output, so it never resets."""
    module = parse_netlist(path)[top]
    drivers = {}
    for cell, name, pins in module.instances:
        for pin in OUTPUT_PINS:
            for net in pins.get(pin, []):
                drivers[net] = (cell, name, pins)
    net = port
    for _ in range(100):
        if net not in drivers:
            raise Fault(f"{port} is not driven by a register")
        cell, name, pins = drivers[net]
        if re.match(r"^(BUF|HB|INV)", cell):
            net = pins["A"][0]
            continue
        if not re.match(r"^(DFF|SDF)", cell) or not pins.get("QN"):
            raise Fault(f"{port} is driven by {cell} {name}")
        break
    with open(path) as file:
        text = file.read()
    pattern = re.compile(r"(?<=\s)(\\?" + re.escape(name) + r"\s*\([^;]*?\.D\()([^)]*)\)",
                         flags=re.S)
    text, count = pattern.subn(lambda match: match.group(1) + verilog_name(module, pins["QN"][0])
                               + ")", text, count=1)
    if count != 1:
        raise Fault(f"could not rewire {name}")
    with open(path, "w") as file:
        file.write(text)
    return name


def write_delays(work, netlists):
    cells = set()
    for path in netlists:
        with open(path) as file:
            cells |= set(re.findall(r"^\s*((?:DFF|SDF)\w+)\s", file.read(), flags=re.M))
    delay = f"({CLOCK_TO_OUTPUT_NS}:{CLOCK_TO_OUTPUT_NS}:{CLOCK_TO_OUTPUT_NS})"
    lines = ['(DELAYFILE (SDFVERSION "3.0") (DESIGN "reset_x_tb") (TIMESCALE 1ns)']
    for cell in sorted(cells):
        lines.append(f'  (CELL (CELLTYPE "{cell}") (INSTANCE *)')
        lines.append(f"    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN {delay} {delay}))))")
    lines.append(")")
    with open(os.path.join(work, "clock_to_output.sdf"), "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="the top's synthesized or routed netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--rtl", help="design file whose RTL runs where there is no netlist")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--hold-output", help="keep the register behind this port out of reset")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cell_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms/asap7/verilog/stdcell")
    models = [os.path.join(cell_folder, name) for name in CELL_MODELS] + args.model + [BENCH]
    for path in models:
        if not os.path.isfile(path):
            raise Fault(f"no simulation model {path}")
    os.makedirs(args.out, exist_ok=True)
    for name in ("sim.log", "files.f", "clock_to_output.sdf"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    command = [SIMULATE, "reset_x_tb", str(args.seed)]
    if args.netlist:
        source = "netlist " + args.netlist
        design = []
        for path in [args.netlist] + args.block:
            target = os.path.join(args.out, os.path.basename(os.path.dirname(path)) + "_"
                                  + os.path.basename(path))
            one_flavour(path, target)
            design.append(target)
        if args.hold_output:
            held = hold_register(design[0], "soracte_bfa", args.hold_output)
            print(f"reset x: {held} behind {args.hold_output} reloads its own output")
        write_delays(args.out, design)
        command += ["reset_x_tb.dut", "clock_to_output.sdf"]
    elif args.rtl:
        if args.hold_output:
            raise Fault("--hold-output needs a netlist")
        source = "RTL of " + args.rtl + " (no netlist yet)"
        with open(args.rtl) as file:
            design = [os.path.abspath(name) for name in json.load(file)["files"]]
    else:
        raise Fault("give --netlist or --rtl")
    print(f"reset x: simulating the {source}")

    with open(os.path.join(args.out, "files.f"), "w") as file:
        for path in models[:-1] + design + [BENCH]:
            if not os.path.isfile(path):
                raise Fault(f"no file {path}")
            file.write(os.path.abspath(path) + "\n")
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT,
                                timeout=1800)
    with open(os.path.join(args.out, "sim.log")) as file:
        text = file.read()
    for line in text.splitlines():
        if line.startswith("reset x:"):
            print(line)
    summary = SUMMARY.findall(text)
    if len(summary) != 1:
        raise Fault(f"no summary in {args.out}/sim.log "
                    f"(the simulator exited with {result.returncode})")
    checks, unknowns = map(int, summary[0])
    if result.returncode != 0 or unknowns or checks == 0:
        print(f"reset x: FAILED ({unknowns} unknown control outputs in {checks} checks, "
              f"exit {result.returncode})")
        return 1
    print(f"reset x: passed on the {source}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        print(f"reset x: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
