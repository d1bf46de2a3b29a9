#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

from clock_report import table as rst_table
from scan_shift_sim import Fault, Level, parse_netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--shift-mhz", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    blocks = {}
    for path in args.block:
        for name, module in parse_netlist(path).items():
            blocks[name] = Level(module, {})
    modules = parse_netlist(args.netlist)
    if args.top not in modules:
        raise Fault(f"{args.netlist} has no module {args.top}")
    level = Level(modules[args.top], blocks)
    if "scan_in" not in level.module.widths:
        raise Fault(f"{args.top} has no scan_in bus")

    # TRACE
    rows = []
    for port in sorted(level.module.bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        chain = int(port[8:-1])
        try:
            flops, inversions, end = level.trace(port)
        except Fault as fault:
            raise Fault(f"chain {chain}: {fault}")
        if end != f"scan_out[{chain}]":
            raise Fault(f"chain {chain} ends on {end}")
        clocks = {level.clock_of(flop) for flop in flops}
        if None in clocks or len(clocks) != 1:
            raise Fault(f"chain {chain} mixes clocks {sorted(map(str, clocks))}")
        inner = Counter(flop.split("/", 1)[0] for flop in flops if "/" in flop)
        rows.append((chain, clocks.pop(), len(flops), inner, inversions % 2))
    traced = sum(row[2] for row in rows)
    if traced != len(level.all_flops()):
        raise Fault(f"{traced} of {len(level.all_flops())} scan flops lie on a chain")

    # TABLE
    longest = max(row[2] for row in rows)
    header = ("chain", "clock", "flops", "of which in a lane", "inverts")
    lines = []
    for chain, clock, length, inner, inverts in rows:
        lanes = ", ".join(f"{count} in ``{name}``" for name, count in sorted(inner.items())) or "none"
        lines.append((str(chain), f"``{clock}``", f"{length:,}", lanes, "yes" if inverts else "no"))
    table = rst_table(header, lines)
    shift_us = longest / args.shift_mhz
    table += ["", f"{len(rows)} chains, {traced:,} scan flops. The longest chain takes {longest:,} shift cycles, "
                  f"{shift_us:.2f} us at {args.shift_mhz:g} MHz."]
    text = "\n".join(table) + "\n"
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as file:
        file.write(text)
    print(text, end="")


if __name__ == "__main__":
    try:
        main()
    except (Fault, OSError, KeyError, ValueError, IndexError) as error:
        print(f"scan report: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
