#!/usr/bin/env python3
import argparse
import os
import re
import sys

from project_check import CannotRun

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def statements(text, section):
    """The statements of a DEF section, each from its dash to its semicolon."""
    start = re.search(rf"^{section}\s+\d+\s*;", text, re.M)
    end = re.search(rf"^END {section}\b", text, re.M)
    if not start or not end:
        raise CannotRun(f"no {section} section")
    body = text[start.end():end.start()]
    return [part.strip() for part in body.split(";") if part.strip()]


def clock_tree(path):
    """Clock nets with their connections, and the place of every cell on them."""
    if not os.path.isfile(path):
        raise CannotRun(f"no file {path}")
    text = open(path).read()
    places = {}
    for statement in statements(text, "COMPONENTS"):
        match = COMPONENT.match(statement.replace("\n", " "))
        if match:
            name, master, x, y, orient = match.groups()
            places[name] = (master, int(x), int(y), orient)
    nets = {}
    for statement in statements(text, "NETS"):
        flat = " ".join(statement.split())
        if "+ USE CLOCK" not in flat:
            continue
        head = flat.split(" + ", 1)[0]
        fields = head.split()
        if fields[0] != "-" or len(fields) < 2:
            raise CannotRun(f"{path}: unread net statement '{head[:80]}'")
        nets[fields[1]] = set(CONNECTION.findall(head))
    if not nets:
        raise CannotRun(f"{path}: no clock net")
    cells = {inst for connections in nets.values() for inst, pin in connections if inst != "PIN"}
    missing = sorted(cells - set(places))
    if missing:
        raise CannotRun(f"{path}: clock cells without a place: {', '.join(missing[:5])}")
    return nets, {cell: places[cell] for cell in cells}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the DEF before the change")
    parser.add_argument("--final", required=True, help="the final DEF")
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    start_nets, start_cells = clock_tree(args.start)
    final_nets, final_cells = clock_tree(args.final)
    faults = []
    for net in sorted(set(start_nets) | set(final_nets)):
        if net not in final_nets:
            faults.append(f"clock net {net} is gone")
        elif net not in start_nets:
            faults.append(f"clock net {net} is new")
        elif start_nets[net] != final_nets[net]:
            added = sorted(final_nets[net] - start_nets[net])
            removed = sorted(start_nets[net] - final_nets[net])
            faults.append(f"clock net {net}: added {added[:3]}, removed {removed[:3]}")
    for cell in sorted(set(start_cells) & set(final_cells)):
        if start_cells[cell] != final_cells[cell]:
            faults.append(f"clock cell {cell} moved or changed: {start_cells[cell]} to {final_cells[cell]}")
    spares = [cell for cell in final_cells if cell.startswith("spare_")]
    if spares:
        faults.append(f"spare cells on a clock net: {', '.join(sorted(spares)[:5])}")

    sinks = sum(1 for connections in final_nets.values() for inst, pin in connections if pin == "CLK")
    print(f"{args.level}: {len(final_nets)} clock nets, {len(final_cells)} cells on them, {sinks} clock pins "
          f"of registers and gates")
    for fault in faults[:20]:
        print(f"FAULT {fault}")
    if faults:
        print(f"clock tree: {args.level} FAILED with {len(faults)} differences from {args.start}")
        sys.exit(1)
    print(f"clock tree: {args.level} unchanged since {args.start}")


if __name__ == "__main__":
    try:
        main()
    except (CannotRun, OSError, ValueError) as error:
        print(f"clock tree: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
