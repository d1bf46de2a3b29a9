"""Counts the hold buffers that the routed ECO put into a top, and the endpoints they pad, split
by where they sit: on SRAM inputs, on port paths (a chain from an input port) and elsewhere.
The ECO's buffers are the hold buffers of the ECO stage's DEF that the routed stage's DEF does
not hold; the routed netlist gives their connections."""
import argparse
import re

from project_check import CannotRun, Def, read_text

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s{]*)\s*\)")
BUS = re.compile(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", re.S)
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(SL|L|R)$")
OUTPUTS = {"Y"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--sram", required=True, help="the SRAM macro's cell name")
    parser.add_argument("--before", required=True, help="DEF of the routed stage, before the ECO")
    parser.add_argument("--after", required=True, help="DEF of the ECO stage")
    parser.add_argument("--netlist", required=True, help="the top's routed netlist")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    before = {name for name, _ in Def(args.before).components if name.startswith("hold")}
    added = {name for name, _ in Def(args.after).components if name.startswith("hold")} - before
    if not added:
        raise SystemExit(f"hold_buffers: {args.after} holds no hold buffer that {args.before} lacks")

    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read_text(args.netlist), flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"hold_buffers: no module {args.top} in {args.netlist}")
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?([^;]+);", module.group(1), re.M):
        inputs.update(name.strip() for name in match.group(1).split(","))
    cells = {}
    driver = {}
    loads = {}
    for match in INSTANCE.finditer(module.group(1)):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, nets in BUS.findall(body):
            bits = [net.strip() for net in nets.split(",")]
            for index, net in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = net
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUTS or (cell == args.sram and pin.endswith("_out")):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    missing = [name for name in added if name not in cells]
    if missing:
        raise SystemExit(f"hold_buffers: {len(missing)} of the ECO's buffers are not in {args.netlist}, "
                         f"such as {missing[0]}")

    def is_buffer(name):
        return name in cells and BUFFER.match(cells[name][0])

    outputs = set()
    for match in re.finditer(r"^\s*output\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        for port in (name.strip() for name in match.group(4).split(",")):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                outputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                outputs.add(port)

    def endpoints(name):
        """The non-buffer pins and output ports that a buffer's output reaches through buffers"""
        net = cells[name][1].get("Y")
        found = [("port", net)] if net in outputs else []
        for load, pin in loads.get(net, []):
            if is_buffer(load):
                found += endpoints(load)
            else:
                found.append((load, pin))
        return found

    def from_port(name):
        """True where the chain into a buffer starts at an input port"""
        net = cells[name][1].get("A")
        while net is not None:
            bare = re.sub(r"\[\d+\]$", "", net.lstrip("\\").strip())
            if net in inputs or bare in inputs:
                return True
            source = driver.get(net)
            if source is None or not is_buffer(source[0]):
                return False
            net = cells[source[0]][1].get("A")
        return False

    def split(names):
        parts = {"SRAM inputs": [0, set()], "port paths": [0, set()], "other": [0, set()]}
        for name in sorted(names):
            ends = endpoints(name)
            if not ends:
                raise SystemExit(f"hold_buffers: {name} reaches no endpoint")
            if any(end in cells and cells[end][0] == args.sram for end, _ in ends):
                part = "SRAM inputs"
            elif from_port(name):
                part = "port paths"
            else:
                part = "other"
            parts[part][0] += 1
            parts[part][1].update(ends)
        return parts

    every = {name for name, (cell, _) in cells.items() if name.startswith("hold") and BUFFER.match(cell)}
    for title, names in (("routed ECO", added), ("all stages", every)):
        parts = split(names)
        print(f"{args.label}: {title}: {len(names)} hold buffers, "
              + ", ".join(f"{part} {count} on {len(ends)} pins" for part, (count, ends) in parts.items()))

if __name__ == "__main__":
    main()
