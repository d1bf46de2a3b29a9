"""Lists every clock gate of the DC kind in a top's routed netlist and fails on one that is not an
SRAM gate. The speed grade bars the DC gates in synthesis and repair, where one on the current
stream's window-store gate cost setup, and the clock tree stage sizes the 20 SRAM gates itself
from a list that holds ICGx8DC, the only x8 gate. An SRAM gate is a gate whose clock output
drives SRAM clock pins and nothing else."""
import argparse
import re

from project_check import CannotRun, read_text, run

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
DC_GATE = re.compile(r"^ICG\w*DC_ASAP7_75t_(SL|L|R)$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram", required=True, help="the SRAM macro's cell name")
    parser.add_argument("--sram-clock", default="clk", help="the SRAM's clock pin")
    parser.add_argument("--sram-gates", type=int, required=True, help="the number of SRAM gates expected")
    parser.add_argument("netlist", help="the top's routed netlist")
    args = parser.parse_args()

    def check():
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(args.netlist), flags=re.S)
        module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not module:
            raise CannotRun(f"no module {args.top} in {args.netlist}")
        gates = {}
        loads = {}
        srams = 0
        for match in INSTANCE.finditer(module.group(1)):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
            if cell == args.sram:
                srams += 1
                if args.sram_clock not in pins:
                    raise CannotRun(f"SRAM {name} has no {args.sram_clock} pin in the netlist")
            if GATE.match(cell):
                if "GCLK" not in pins:
                    raise CannotRun(f"clock gate {name} ({cell}) has no GCLK connection")
                gates[name] = (cell, pins["GCLK"])
            for pin, net in pins.items():
                loads.setdefault(net, []).append((cell, name, pin))
        if srams == 0:
            raise CannotRun(f"no {args.sram} in {args.top}")

        def sram_gate(net):
            sinks = [load for load in loads.get(net, []) if load[2] != "GCLK"]
            return bool(sinks) and all(cell == args.sram and pin == args.sram_clock for cell, _, pin in sinks)

        misses = []
        kept = 0
        dc = 0
        for name, (cell, net) in sorted(gates.items()):
            is_sram = sram_gate(net)
            kept += is_sram
            if DC_GATE.match(cell):
                dc += 1
                what = "SRAM gate" if is_sram else "not an SRAM gate"
                print(f"dc_gates: {cell} {name}: {what}")
                if not is_sram:
                    misses.append(f"{cell} {name} is of the DC kind and drives no SRAM clock pin alone")
        print(f"dc_gates: {len(gates)} clock gates in {args.top}, {kept} of them SRAM gates, {dc} of the DC kind")
        if kept != args.sram_gates:
            raise CannotRun(f"{kept} SRAM gates found, {args.sram_gates} expected")
        return misses

    run("dc_gates", check)


if __name__ == "__main__":
    main()
