#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a level's netlist."""
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

CELL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
# A small clock-to-output delay on the flops keeps every capture ahead of the data it
# launches, whatever the depth of the clock tree in a run without delays.
CLOCK_TO_OUTPUT_NS = 0.02
MARGIN_CYCLES = 64
SIMULATE = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tools", "simulate.sh")


class Fault(Exception):
    pass


# NETLIST
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                  # (name, direction, msb, lsb)
        self.widths = {}
        self.instances = []              # (cell, name, {pin: [bits]})
        self.assigns = []                # (left bit, right bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def parse_expression(module, tokens, position):
    """Returns the bits of one expression, most significant first, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while True:
            part, position = parse_expression(module, tokens, position)
            bits += part
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "}":
                raise Fault(f"{module.name}: unparsed concatenation at '{tokens[position]}'")
            return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        value = value.lstrip("sS")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        number = int(value[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)], position + 1
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{token}[{tokens[position + 1]}]"], position + 3
    return module.bits(token), position


def parse_netlist(path):
    if not os.path.isfile(path):
        raise Fault(f"no netlist {path}")
    with open(path) as file:
        tokens = tokens_of(file.read())
    modules = {}
    module = None
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            raise Fault(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if tokens[position] == "[":
                msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if msb is not None:
                        module.widths[name] = (msb, lsb)
                    if token != "wire":
                        module.ports.append((name, token, msb, lsb))
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(module, tokens, position + 1)
            if tokens[position] != "=":
                raise Fault(f"{path}: unparsed assign near '{tokens[position]}'")
            right, position = parse_expression(module, tokens, position + 1)
            if tokens[position] != ";" or len(left) != len(right):
                raise Fault(f"{path}: unparsed assign near '{tokens[position]}'")
            module.assigns += list(zip(left, right))
            position += 1
        else:
            cell, name = token, tokens[position + 1]
            if tokens[position + 2] != "(":
                raise Fault(f"{path}: unparsed statement '{cell} {name} {tokens[position + 2]}'")
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != "." or tokens[position + 2] != "(":
                    raise Fault(f"{path}: unparsed pin in {name} at '{tokens[position]}'")
                pin = tokens[position + 1]
                if tokens[position + 3] == ")":
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = parse_expression(module, tokens, position + 3)
                if tokens[position] != ")":
                    raise Fault(f"{path}: unparsed connection of {name}/{pin}")
                pins[pin] = bits
                position += 1
            if tokens[position + 1] != ";":
                raise Fault(f"{path}: unparsed end of instance {name}")
            module.instances.append((cell, name, pins))
            position += 2
    return modules


# CHAIN TRACE
class Level:
    """Scan-relevant connectivity of one module; blocks are other Level objects."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.loads = defaultdict(list)       # net: [(kind, instance, pin)]
        self.drivers = {}                    # net: (kind, instance, pin)
        self.flops = {}
        self.spares = {}
        self.gates = {}
        self.block_instances = {}
        # A spare flop has its clock and every input on tie cells and its output open. It
        # belongs to no chain until a change wires it in.
        tied = {net for cell, name, pins in module.instances if cell.startswith("TIE")
                for net in pins.get("H", []) + pins.get("L", [])}
        for cell, name, pins in module.instances:
            if cell.startswith("SDF") and set(pins.get("CLK", [])) <= tied and pins.get("CLK"):
                if not all(set(pins.get(pin, [None])) <= tied for pin in ("D", "SI", "SE")) or \
                        any(pins.get("QN", [])):
                    raise Fault(f"{module.name}: {name} has a tied clock but is not a whole spare")
                self.spares[name] = pins
            elif cell.startswith("SDF"):
                self.flops[name] = pins
                self.connect("flop", name, pins, ["SI", "SE", "CLK"], ["QN"])
            elif cell.startswith("ICG"):
                self.gates[name] = pins
                self.connect("gate", name, pins, ["CLK", "SE"], ["GCLK"])
            elif BUFFER.match(cell) or INVERTER.match(cell):
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                self.connect(kind, name, pins, ["A"], ["Y"])
            elif cell.startswith(("DFF", "DHL", "DLL", "ASYNC")):
                raise Fault(f"{module.name}: {name} is a {cell}, not a scan flop")
            elif cell in blocks:
                self.block_instances[name] = cell
                block = blocks[cell].module
                for port, direction, msb, lsb in block.ports:
                    port_bits = block.bits(port)
                    net_bits = pins.get(port, [])
                    if net_bits and len(net_bits) != len(port_bits):
                        raise Fault(f"{module.name}: {name}/{port} has {len(net_bits)} bits")
                    for port_bit, net in zip(port_bits, net_bits):
                        if direction == "input":
                            self.loads[net].append(("block", name, port_bit))
                        else:
                            self.drivers[net] = ("block", name, port_bit)
        for left, right in module.assigns:
            self.loads[right].append(("assign", left, "A"))
            self.drivers[left] = ("assign", right, "Y")
        self.outputs = {bit for name, direction, msb, lsb in module.ports if direction == "output"
                        for bit in module.bits(name)}
        self.inputs = {bit for name, direction, msb, lsb in module.ports if direction == "input"
                       for bit in module.bits(name)}
        self.pins = {name: pins for cell, name, pins in module.instances}

    def connect(self, kind, name, pins, inputs, outputs):
        for pin in inputs:
            for net in pins.get(pin, []):
                self.loads[net].append((kind, name, pin))
        for pin in outputs:
            for net in pins.get(pin, []):
                self.drivers[net] = (kind, name, pin)

    def output_net(self, kind, name, pin):
        if kind == "assign":
            return name
        if kind == "block":
            return None
        pins = self.pins[name]
        out = {"flop": "QN", "gate": "GCLK", "buffer": "Y", "inverter": "Y"}[kind]
        nets = pins.get(out, [])
        return nets[0] if nets else None

    def scan_loads(self, net):
        """Scan terminals reached from a net through buffers and inverters, with inversions."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inverted = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.outputs and current.startswith("scan_out["):
                found.append(("port", current, inverted))
            for kind, name, pin in self.loads.get(current, []):
                if kind == "flop" and pin == "SI":
                    found.append(("flop", name, inverted))
                elif kind == "block" and pin.startswith("scan_in"):
                    found.append(("block", (name, pin), inverted))
                elif kind in ("buffer", "inverter", "assign"):
                    after = self.output_net(kind, name, pin)
                    if after is not None:
                        pending.append((after, inverted ^ (kind == "inverter")))
        return found

    def source(self, net, through_gates):
        """The input port that drives a net through buffers, inverters and clock gates."""
        inverted = 0
        for _ in range(10000):
            if net in self.inputs:
                return net, inverted
            if net not in self.drivers:
                return None, inverted
            kind, name, pin = self.drivers[net]
            if kind == "assign":
                net = name
            elif kind in ("buffer", "inverter"):
                net = self.pins[name]["A"][0]
                inverted ^= kind == "inverter"
            elif kind == "gate" and through_gates:
                net = self.pins[name]["CLK"][0]
            else:
                return None, inverted
        raise Fault(f"{self.module.name}: loop behind {net}")

    def trace(self, start):
        """Follows a chain from a net: flops, inversions and the port where it ends."""
        flops = []
        inversions = 0
        net = start
        while True:
            loads = self.scan_loads(net)
            if len(loads) != 1:
                where = flops[-1] if flops else start
                names = ", ".join(str(load[1]) for load in loads) or "nothing"
                raise Fault(f"after {len(flops)} flops ({where}) the chain reaches {names}")
            kind, target, inverted = loads[0]
            inversions += inverted
            if kind == "port":
                return flops, inversions, target
            if kind == "flop":
                if target in flops or len(flops) > len(self.flops):
                    raise Fault(f"the chain loops at {target}")
                flops.append(target)
                inversions += 1
                net = self.pins[target]["QN"][0] if self.pins[target].get("QN") else None
                if net is None:
                    raise Fault(f"{target} has no QN net")
                continue
            name, pin = target
            block = self.blocks[self.block_instances[name]]
            inner, inner_inversions, end = block.trace(pin)
            flops += [f"{name}/{flop}" for flop in inner]
            inversions += inner_inversions
            net = next((n for n, d in self.drivers.items() if d == ("block", name, end)), None)
            if net is None:
                raise Fault(f"{name}/{end} drives nothing")

    def all_flops(self):
        names = list(self.flops)
        for name, cell in self.block_instances.items():
            names += [f"{name}/{flop}" for flop in self.blocks[cell].all_flops()]
        return names

    def all_spares(self):
        names = list(self.spares)
        for name, cell in self.block_instances.items():
            names += [f"{name}/{flop}" for flop in self.blocks[cell].all_spares()]
        return names

    def clock_of(self, flop):
        """Clock port of a flop, followed out of its block to this level."""
        if "/" not in flop:
            return self.source(self.pins[flop]["CLK"][0], True)[0]
        name, inner = flop.split("/", 1)
        port = self.blocks[self.block_instances[name]].clock_of(inner)
        nets = self.pins[name].get(port, []) if port else []
        return self.source(nets[0], True)[0] if nets else None


def check_structure(level, chains):
    faults = []
    for kind, table in (("flop", level.flops), ("clock gate", level.gates)):
        for name, pins in table.items():
            port, inverted = level.source(pins["SE"][0], False) if pins.get("SE") else (None, 0)
            if port != "scan_en" or inverted:
                faults.append(f"{kind} {name}: SE is not driven by scan_en")
    for name, cell in level.block_instances.items():
        net = level.pins[name].get("scan_en", [None])[0]
        if net is None or level.source(net, False) != ("scan_en", 0):
            faults.append(f"block {name}: scan_en is not driven by scan_en")
    traced = [flop for chain in chains.values() if chain.get("flops") for flop in chain["flops"]]
    if len(traced) != len(set(traced)):
        faults.append("a flop sits on two chains")
    missing = len(level.all_flops()) - len(set(traced))
    if missing:
        faults.append(f"{missing} scan flops are on no chain")
    return faults


# SIMULATION
def write_bench(work, module, chains, cycles, patterns):
    scan_width = len(chains)
    lines = ["`timescale 1ns/10ps", "module scan_shift_tb;",
             "  logic clock = 1'b0;", f"  logic [{scan_width - 1}:0] scan_in_bits;",
             f"  logic [{scan_width - 1}:0] scan_out_bits;",
             f"  logic [{scan_width - 1}:0] pattern [0:{cycles - 1}];", "  integer cycle;",
             "  integer log;", "", f"  {module.name} dut ("]
    connections = []
    for name, direction, msb, lsb in module.ports:
        width = 1 if msb is None else abs(msb - lsb) + 1
        if name == "scan_in":
            value = "scan_in_bits"
        elif name == "scan_out":
            value = "scan_out_bits"
        elif name == "scan_en":
            value = "1'b1"
        elif direction == "input" and name.endswith("clk"):
            value = "clock"
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    lines.append(",\n".join(connections))
    lines += ["  );", "",
              "  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    log = $fopen("shift.txt", "w");',
              "    scan_in_bits = pattern[0];",
              "    #5;",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      scan_in_bits = pattern[cycle];",
              "      #5 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              '      $fdisplay(log, "%b", scan_out_bits);',
              "    end",
              '    $fdisplay(log, "done");',
              "    $fclose(log);",
              "    $finish;",
              "  end", "endmodule", ""]
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as file:
        file.write("\n".join(lines))
    with open(os.path.join(work, "pattern.txt"), "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[chain][cycle]) for chain in
                               sorted(chains, reverse=True)) + "\n")


def write_delays(work, netlists):
    cells = set()
    for path in netlists:
        with open(path) as file:
            cells |= set(re.findall(r"^\s*(SDF\w+)\s", file.read(), flags=re.M))
    lines = ['(DELAYFILE (SDFVERSION "3.0") (DESIGN "scan_shift_tb") (TIMESCALE 1ns)']
    for cell in sorted(cells):
        delay = f"({CLOCK_TO_OUTPUT_NS}:{CLOCK_TO_OUTPUT_NS}:{CLOCK_TO_OUTPUT_NS})"
        lines.append(f'  (CELL (CELLTYPE "{cell}") (INSTANCE *)')
        lines.append(f"    (DELAY (ABSOLUTE (IOPATH (posedge CLK) QN {delay} {delay}))))")
    lines.append(")")
    with open(os.path.join(work, "clock_to_output.sdf"), "w") as file:
        file.write("\n".join(lines) + "\n")


def one_flavour(source, target):
    with open(source) as file:
        text = file.read()
    with open(target, "w") as file:
        file.write(re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--break-chain", type=int, help="tie one link of this chain low first")
    args = parser.parse_args()

    cell_folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms/asap7/verilog/stdcell")
    for path in [os.path.join(cell_folder, name) for name in CELL_MODELS] + args.model:
        if not os.path.isfile(path):
            raise Fault(f"no simulation model {path}")
    os.makedirs(args.out, exist_ok=True)
    for name in ("shift.txt", "sim.log"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))

    # Netlists, one threshold flavour, since the kit models only RVT
    netlists = []
    for source in [args.netlist] + args.block:
        target = os.path.join(args.out, os.path.basename(os.path.dirname(source)) + "_"
                              + os.path.basename(source))
        one_flavour(source, target)
        netlists.append(target)
    blocks = {}
    for path in netlists[1:]:
        for name, module in parse_netlist(path).items():
            blocks[name] = Level(module, {})
    modules = parse_netlist(netlists[0])
    if args.top not in modules:
        raise Fault(f"{args.netlist} has no module {args.top}")
    level = Level(modules[args.top], blocks)

    if args.break_chain is not None:
        start = f"scan_in[{args.break_chain}]"
        flops, _, _ = level.trace(start)
        local = [flop for flop in flops if "/" not in flop]
        victim = local[len(local) // 2]
        with open(netlists[0]) as file:
            text = file.read()
        net = level.pins[victim]["SI"][0]
        pattern = re.compile(r"(?<=\s)(\\?" + re.escape(victim) + r"\s*\([^;]*?)\.SI\(([^)]*)\)",
                             flags=re.S)
        text, count = pattern.subn(lambda match: match.group(1) + ".SI(1'b0)", text, count=1)
        if count != 1:
            raise Fault(f"could not break the link into {victim}")
        with open(netlists[0], "w") as file:
            file.write(text)
        print(f"broken link: {victim}/SI (was {net}) tied low on chain {args.break_chain}")
        level = Level(parse_netlist(netlists[0])[args.top], blocks)

    # Trace
    # Each chain's flops, inversions and clock come from the netlist; the simulation must then
    # show the same length and polarity and give back its pattern bit for bit.
    if "scan_in" not in level.module.widths:
        raise Fault(f"{args.top} has no scan_in bus")
    faults = []
    chains = {}
    for port in sorted(level.module.bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        chain = int(port[8:-1])
        try:
            flops, inversions, end = level.trace(port)
            if end != f"scan_out[{chain}]":
                raise Fault(f"ends on {end}")
            clocks = {level.clock_of(flop) for flop in flops}
            if None in clocks or len(clocks) != 1:
                raise Fault(f"mixes clocks {sorted(map(str, clocks))}")
            chains[chain] = {"flops": flops, "parity": inversions % 2, "clock": clocks.pop()}
        except Fault as fault:
            faults.append(f"chain {chain}: {fault}")
            chains[chain] = {}
    faults += check_structure(level, chains)

    # Shift
    # A chain that could not be traced is given room to show its length in the simulation.
    longest = max([len(chain.get("flops", [])) for chain in chains.values()] + [1])
    if not all(chains.values()):
        longest = max(2 * longest, 2 * len(level.all_flops()) // len(chains))
    cycles = longest + MARGIN_CYCLES
    generator = random.Random(args.seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    write_bench(args.out, level.module, chains, cycles, patterns)
    write_delays(args.out, netlists)
    with open(os.path.join(args.out, "files.f"), "w") as file:
        for path in [os.path.join(cell_folder, name) for name in CELL_MODELS] + args.model \
                + netlists + [os.path.join(args.out, "scan_shift_tb.sv")]:
            file.write(os.path.abspath(path) + "\n")
    command = [SIMULATE, "scan_shift_tb", str(args.seed), "scan_shift_tb.dut", "clock_to_output.sdf"]
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        result = subprocess.run(command, cwd=args.out, stdout=log, stderr=subprocess.STDOUT,
                                timeout=3600)
    if result.returncode != 0:
        raise Fault(f"the simulator exited with {result.returncode}; see {args.out}/sim.log")
    shift_path = os.path.join(args.out, "shift.txt")
    if not os.path.isfile(shift_path):
        raise Fault(f"the simulator wrote no {shift_path}")
    with open(shift_path) as file:
        rows = file.read().split()
    if len(rows) != cycles + 1 or rows[-1] != "done" or \
            any(not re.fullmatch(r"[01xz]{%d}" % len(chains), row) for row in rows[:-1]):
        raise Fault(f"unparsed shift results in {shift_path}")
    observed = {chain: [row[len(chains) - 1 - chain] for row in rows[:-1]] for chain in chains}

    # Compare
    print(f"{'chain':>5} {'clock':>9} {'traced':>7} {'shifted':>8} {'inverts':>8}  result")
    for chain in sorted(chains):
        bits = observed[chain]
        known = [cycle for cycle, bit in enumerate(bits) if bit in "01"]
        shifted = known[0] + 1 if known else None
        traced = len(chains[chain]["flops"]) if chains[chain] else None
        verdict = "pass"
        if shifted is None:
            verdict = "nothing came out"
        else:
            polarity = int(bits[known[0]]) ^ patterns[chain][0]
            wrong = [cycle for cycle in range(shifted - 1, cycles)
                     if bits[cycle] != str(patterns[chain][cycle - shifted + 1] ^ polarity)]
            if any(bit not in "x" for bit in bits[:shifted - 1]):
                verdict = "known bits before the chain filled"
            elif wrong:
                verdict = f"{len(wrong)} wrong bits from cycle {wrong[0]}"
            elif traced != shifted or chains[chain]["parity"] != polarity:
                verdict = f"trace gives {traced} flops, inversion {chains[chain].get('parity')}"
        if verdict != "pass":
            faults.append(f"chain {chain}: {verdict}")
        print(f"{chain:>5} {chains[chain].get('clock', '-'):>9} {str(traced):>7} "
              f"{str(shifted):>8} {polarity if shifted else '-':>8}  {verdict}")

    # Balance within each clock domain
    domains = defaultdict(list)
    for chain in chains.values():
        if chain:
            domains[chain["clock"]].append(len(chain["flops"]))
    for clock, lengths in sorted(domains.items()):
        print(f"{clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")
        if max(lengths) > 1.1 * min(lengths):
            faults.append(f"{clock} chains are not balanced within 10%: {sorted(lengths)}")
    total = sum(len(chain.get("flops", [])) for chain in chains.values())
    print(f"{total} of {len(level.all_flops())} scan flops on {len(chains)} chains, "
          f"{cycles} shift cycles")
    print(f"{len(level.all_spares())} spare flops with a tied clock, off the chains")

    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"scan shift: {args.top} FAILED with {len(faults)} faults")
        return 1
    print(f"scan shift: {args.top} passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Fault, OSError, subprocess.TimeoutExpired, KeyError, ValueError, IndexError) as error:
        print(f"scan shift: FAILED: {error}", file=sys.stderr)
        sys.exit(1)
