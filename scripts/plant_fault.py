"""Writes a damaged copy of a built file, on which a project check must fail."""
import json
import re
import sys


def shrink_die(source, target, factor):
    text = open(source).read()
    pattern = re.compile(r"^(\s*DIEAREA\s+\(\s*0\s+0\s*\)\s*\(\s*)(\d+)\s+(\d+)", re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{round(int(m.group(2)) * float(factor))} "
                                         f"{round(int(m.group(3)) * float(factor))}", text)
    if count != 1:
        sys.exit(f"plant_fault: no die area at the origin in {source}")
    open(target, "w").write(text)


def slvt_netlist(source, target):
    text, count = re.subn(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", open(source).read())
    if not count:
        sys.exit(f"plant_fault: no RVT cell in {source}")
    open(target, "w").write(text)


def ir_report(source, target, percent):
    report = json.load(open(source))
    items = report["checks"]["ir"]["items"]
    for item in items:
        if item["name"].startswith("drop/"):
            item["text"] = re.sub(r"^\s*[\d.]+\s*%", f"{percent} %", item["text"])
    json.dump(report, open(target, "w"), indent=1)


def barred_gds(source, target, name):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(source)
    top = layout.top_cell()
    cell = layout.create_cell(name)
    top.insert(klayout.db.CellInstArray(cell.cell_index(), klayout.db.Trans()))
    layout.write(target)


def late_register(source, target, picoseconds):
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "register" and fields[3] == "1":
            fields[4] = str(float(fields[4]) + float(picoseconds))
            lines[index] = " ".join(fields)
            break
    else:
        sys.exit(f"plant_fault: no port register in {source}")
    open(target, "w").write("\n".join(lines) + "\n")


def slow_macro_clock(source, target, picoseconds):
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[0] == "macro_clock_slew":
            fields[2] = str(float(picoseconds))
            lines[index] = " ".join(fields)
            break
    else:
        sys.exit(f"plant_fault: no SRAM clock slew in {source}")
    open(target, "w").write("\n".join(lines) + "\n")


def power_row_cut(source, target, cell):
    lines = open(source).read().splitlines()
    for index, line in enumerate(lines):
        if line.split("\t")[1:2] == [cell]:
            del lines[index]
            break
    else:
        sys.exit(f"plant_fault: no instance of {cell} in {source}")
    open(target, "w").write("\n".join(lines) + "\n")


def tight_sdc(source, target, picoseconds):
    text = open(source).read()
    text += f"\nset_clock_uncertainty -setup {picoseconds} [all_clocks]\n"
    open(target, "w").write(text)


def moved_pin(source, target, name):
    text = open(source).read()
    die = re.search(r"^\s*DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text, re.M)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    pattern = re.compile(r"(^\s*-\s+" + re.escape(name) + r"\s+\+\s+NET\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)"
                         r"-?\d+\s+-?\d+", re.S | re.M)
    text, count = pattern.subn(lambda m: f"{m.group(1)}{(x0 + x1) // 2} {(y0 + y1) // 2}", text, count=1)
    if count != 1:
        sys.exit(f"plant_fault: no placed pin {name} in {source}")
    open(target, "w").write(text)


def swapped_pins(source, target, names):
    first, second = names.split(",")
    text = open(source).read()
    points = {}
    for name in (first, second):
        match = re.search(r"^\s*-\s+" + re.escape(name) + r"\s+\+\s+NET\b.*?\+\s+(?:PLACED|FIXED)\s+\(\s*"
                          r"(-?\d+\s+-?\d+)", text, re.S | re.M)
        if not match:
            sys.exit(f"plant_fault: no placed pin {name} in {source}")
        points[name] = match
    # The later match is replaced first, so that the earlier one's offsets still hold.
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -points[pair[0]].start(1)):
        match = points[name]
        text = text[:match.start(1)] + points[other].group(1) + text[match.end(1):]
    open(target, "w").write(text)


def swapped_lef_pins(source, target, names):
    first, second = names.split(",")
    text = open(source).read()
    ports = {}
    for name in (first, second):
        match = re.search(r"^\s*PIN\s+" + re.escape(name) + r"\s*\n.*?(^\s*PORT\s*\n.*?^\s*END\s*\n)", text,
                          re.S | re.M)
        if not match:
            sys.exit(f"plant_fault: no pin {name} with a port in {source}")
        ports[name] = match
    # The later port is replaced first, so that the earlier one's offsets still hold.
    for name, other in sorted(((first, second), (second, first)), key=lambda pair: -ports[pair[0]].start(1)):
        match = ports[name]
        text = text[:match.start(1)] + ports[other].group(1) + text[match.end(1):]
    open(target, "w").write(text)


def long_pair_job(source, target):
    pattern = "job_turn_q ? 4'd2 : 4'd3"
    text = open(source).read()
    if text.count(pattern) != 1:
        sys.exit(f"plant_fault: no single job length in {source}")
    open(target, "w").write(text.replace(pattern, "job_turn_q ? 4'd2 : 4'd5"))


def lane_pipe_kept(source, target):
    """Takes the lane's valid pipe out of the reset branch, so that only the result flag clears."""
    old = ("    if (!reset_n) begin\n      valid_pipe <= '0;\n      res_valid <= 1'b0;\n"
           "    end else begin\n      valid_pipe <= {valid_pipe[8:0], cell_valid};\n")
    new = ("    valid_pipe <= {valid_pipe[8:0], cell_valid};\n    if (!reset_n) begin\n"
           "      res_valid <= 1'b0;\n    end else begin\n")
    text = open(source).read()
    if text.count(old) != 1:
        sys.exit(f"plant_fault: no single reset of the valid pipe in {source}")
    open(target, "w").write(text.replace(old, new))


def stream_closed_early(source, target):
    """Closes the current stream with the first stage of the core reset tree, as the register flag does."""
    text = open(source).read()
    changes = [
        ("  bfa_dispatch #(\n",
         "  logic dispatch_cur_ready;\n  assign cur_ready = dispatch_cur_ready && core_early_rst_n;\n\n"
         "  bfa_dispatch #(\n"),
        ("    .cur_valid       (cur_valid),\n", "    .cur_valid       (cur_valid && core_early_rst_n),\n"),
        ("    .cur_ready       (cur_ready),\n", "    .cur_ready       (dispatch_cur_ready),\n"),
    ]
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"plant_fault: no single '{old.strip()}' in {source}")
        text = text.replace(old, new)
    open(target, "w").write(text)


def leaf_reset_only(source, target):
    """Resets the register file from the AXI reset tree's leaf alone, without the pin."""
    old = "assign axi_regs_rst_n = axi_rst_n & axi_rst_pin_n;"
    text = open(source).read()
    if text.count(old) != 1:
        sys.exit(f"plant_fault: no single reset of the register file in {source}")
    open(target, "w").write(text.replace(old, "assign axi_regs_rst_n = axi_rst_n;"))


def late_status_set(source, target):
    """Holds STATUS in reset for two more axi_clk edges after the rest of the register file."""
    text = open(source).read()
    changes = [
        ("  assign axi_regs_rst_n = axi_rst_n & axi_rst_pin_n;\n",
         "  assign axi_regs_rst_n = axi_rst_n & axi_rst_pin_n;\n\n"
         "  logic [1:0] status_rst_q;\n  logic       status_rst_n;\n\n"
         "  always_ff @(posedge axi_clk)\n    status_rst_q <= {status_rst_q[0], axi_regs_rst_n};\n\n"
         "  assign status_rst_n = axi_regs_rst_n & status_rst_q[1];\n"),
        ("      status_q <= (status_q & ~status_clear) | {stall_held_q, event_held_q};\n",
         "      status_q <= status_rst_n ? (status_q & ~status_clear) | {stall_held_q, event_held_q} : '0;\n"),
    ]
    for old, new in changes:
        if text.count(old) != 1:
            sys.exit(f"plant_fault: no single '{old.strip()}' in {source}")
        text = text.replace(old, new)
    open(target, "w").write(text)


def late_macro_gate(source, target):
    """Feeds each macro's clock gate with its enable one cycle late, through a new register."""
    text = open(source).read()
    marker = "  // MACRO CLOCK GATES\n"
    if text.count(marker) != 1:
        sys.exit(f"plant_fault: no single block of macro clock gates in {source}")
    head, gates = text.split(marker)
    pattern = re.compile(r"(\.enable\s*\()(\w+)(\[\d+\])?\)")
    enables = sorted({match.group(2) for match in pattern.finditer(gates)})
    if not enables:
        sys.exit(f"plant_fault: no gate enable after the macro clock gates' marker in {source}")
    gates = pattern.sub(lambda m: f"{m.group(1)}{m.group(2)}_late{m.group(3) or ''})", gates)
    late = "".join(f"  logic [$bits({name})-1:0] {name}_late;\n\n"
                   f"  always_ff @(posedge core_clk)\n    {name}_late <= {name};\n\n" for name in enables)
    open(target, "w").write(head + late + marker + gates)


def open_macro_gate(source, target):
    """Ties each macro clock gate's enable high, so that every macro is clocked in every cycle."""
    text = open(source).read()
    marker = "  // MACRO CLOCK GATES\n"
    if text.count(marker) != 1:
        sys.exit(f"plant_fault: no single block of macro clock gates in {source}")
    head, gates = text.split(marker)
    gates, count = re.subn(r"(\.enable\s*\()\w+(\[\d+\])?\)", r"\g<1>1'b1)", gates)
    if not count:
        sys.exit(f"plant_fault: no gate enable after the macro clock gates' marker in {source}")
    open(target, "w").write(head + marker + gates)


def dc_gate(source, target):
    """Gives the first clock gate of an x2 or x3 kind the DC gate's master, x8."""
    text, count = re.subn(r"\bICGx[23]_ASAP7_75t_(SL|L|R)\b", lambda m: f"ICGx8DC_ASAP7_75t_{m.group(1)}",
                          open(source).read(), count=1)
    if not count:
        sys.exit(f"plant_fault: no x2 or x3 clock gate in {source}")
    open(target, "w").write(text)


def sram_master(source, target, master):
    text, count = re.subn(r"^(\s*-\s+\S+\s+)fakeram_256x64\b", lambda m: m.group(1) + master, open(source).read(),
                          count=1, flags=re.M)
    if not count:
        sys.exit(f"plant_fault: no fakeram_256x64 component in {source}")
    open(target, "w").write(text)


def doc_group(source, target):
    text, count = re.subn(r"(``u_gather\.u_north\.\S+``\s+)north row ", r"\1south band", open(source).read(), count=1)
    if not count:
        sys.exit(f"plant_fault: no north row in the SRAM map of {source}")
    open(target, "w").write(text)


def pin_table_pitch(source, target, edge, pitch):
    """Gives one row of the pin order table another pitch, in the same column width."""
    pattern = re.compile(r"^(" + re.escape(edge) + r"\s+[xy]\s+[\d.]+,\s*[\d.]+\s+)([\d.]+)(\s+)", re.M)
    text = open(source).read()
    if len(pattern.findall(text)) != 1:
        sys.exit(f"plant_fault: no single {edge} row in the pin order table of {source}")
    text = pattern.sub(lambda m: m.group(1) + pitch.ljust(len(m.group(2) + m.group(3)) - 1) + " ", text)
    open(target, "w").write(text)


def liberty_setup(source, target, picoseconds):
    """Adds the time to every setup constraint of the prior stream's input pins."""
    lines = open(source).read().split("\n")
    pin = None
    setup = False
    changed = 0
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        elif re.match(r"\s*timing\(\)", line):
            setup = False
        elif re.match(r"\s*timing_type\s*:\s*setup_rising", line):
            setup = True
        elif setup and pin and pin.startswith("prior_") and '"' in line:
            lines[index] = re.sub(r"-?\d+(\.\d+)?", lambda m: f"{float(m.group(0)) + float(picoseconds):g}", line)
            changed += 1
    if not changed:
        sys.exit(f"plant_fault: no setup table of a prior_* pin in {source}")
    open(target, "w").write("\n".join(lines))


def unknown_cell(source, target):
    text, count = re.subn(r"^(\s*)BUFx2_ASAP7_75t_R\b", r"\1BUFx2_ASAP7_75t_Q", open(source).read(), count=1, flags=re.M)
    if not count:
        sys.exit(f"plant_fault: no BUFx2_ASAP7_75t_R in {source}")
    open(target, "w").write(text)


def spef_net(source, target):
    """Renames the first net of the name map, so that its parasitics find no net."""
    text, count = re.subn(r"^(\*NAME_MAP\s*\n\*\d+\s+)(\S+)", r"\1\2_planted", open(source).read(), count=1,
                          flags=re.M)
    if not count:
        sys.exit(f"plant_fault: no name map in {source}")
    open(target, "w").write(text)


def spef_cut(source, target):
    """Keeps the first half of a SPEF's lines, so that it ends inside a net."""
    lines = open(source).read().splitlines()
    if len(lines) < 100:
        sys.exit(f"plant_fault: {source} is too short for a SPEF")
    open(target, "w").write("\n".join(lines[:len(lines) // 2]) + "\n")


def drawn_macro(source, target, name):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(source)
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"plant_fault: no cell {name} in {source}")
    cell.shapes(layout.layer(20, 0)).insert(klayout.db.Box(0, 0, 1000, 1000))
    layout.write(target)


def notch_obstruction(source, target):
    """Adds an M4 obstruction 1 um deep across the notch's west edge, in front of its pins."""
    text = open(source).read()
    match = re.search(r"^(\s*)OBS\s*\n", text, re.M)
    if not match:
        sys.exit(f"plant_fault: no OBS in {source}")
    rect = f"{match.group(1)}  LAYER M4 ;\n{match.group(1)}   RECT  178.848 102.6 179.848 186.3 ;\n"
    open(target, "w").write(text[:match.end()] + rect + text[match.end():])


def notch_shape(source, target):
    """Draws a 1 um square of M2 in the notch, 1 um inside its inside corner."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(source)
    x, y = round(179.848 / layout.dbu), round(103.6 / layout.dbu)
    size = round(1.0 / layout.dbu)
    layout.top_cell().shapes(layout.layer(20, 0)).insert(klayout.db.Box(x, y, x + size, y + size))
    layout.write(target)


def spare_flop_removed(source, target, cluster):
    """Takes the scan flop out of one spare cluster, from the components and from its tie net."""
    name = f"spare_c{int(cluster):03d}_flop0"
    text = open(source).read()
    text, count = re.subn(r"^\s*-\s+" + name + r"\s[^;]*;[ \t]*\n", "", text, count=1, flags=re.M)
    if not count:
        sys.exit(f"plant_fault: no component {name} in {source}")
    text, count = re.subn(r"^(COMPONENTS\s+)(\d+)", lambda m: f"{m.group(1)}{int(m.group(2)) - 1}", text, count=1,
                          flags=re.M)
    text, pins = re.subn(r"\(\s*" + name + r"\s+\S+\s*\)\s*", "", text)
    if not count or not pins:
        sys.exit(f"plant_fault: no component count or no pin of {name} in {source}")
    open(target, "w").write(text)


def spare_input_moved(source, target, move):
    """Moves one input of a spare from its tie net onto another net."""
    pin, net = move.split(",")
    instance, name = pin.split()
    text = open(source).read()
    pattern = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(name) + r"\s*\)\s*")
    if len(pattern.findall(text)) != 1:
        sys.exit(f"plant_fault: no single pin {pin} in {source}")
    text = pattern.sub("", text)
    text, count = re.subn(r"^(\s*-\s+" + re.escape(net) + r")(\s)", lambda m: f"{m.group(1)} ( {pin} ){m.group(2)}",
                          text, count=1, flags=re.M)
    if not count:
        sys.exit(f"plant_fault: no net {net} in {source}")
    open(target, "w").write(text)


def spare_table_damaged(source, target):
    """Moves the first spare of a spare-cell table by two sites and drops the last row."""
    lines = open(source).read().splitlines()
    rows = [index for index, line in enumerate(lines) if line and not line.startswith(("#", "instance,"))]
    if len(rows) < 2:
        sys.exit(f"plant_fault: no two spares in {source}")
    fields = lines[rows[0]].split(",")
    fields[4] = f"{float(fields[4]) + 0.108:.3f}"
    lines[rows[0]] = ",".join(fields)
    del lines[rows[-1]]
    open(target, "w").write("\n".join(lines) + "\n")


def signoff_slack(source, target, kind):
    """Cuts the worst setup line of sign-off's timing facts short, or renames its endpoint."""
    lines = open(source).read().splitlines()
    setups = [index for index, line in enumerate(lines) if line.startswith("slack\tmax\t")]
    if not setups:
        sys.exit(f"plant_fault: no setup slack in {source}")
    worst = min(setups, key=lambda index: float(lines[index].split("\t")[4]))
    fields = lines[worst].split("\t")
    if kind == "cut":
        lines[worst] = "\t".join(fields[:5])
    elif kind == "renamed":
        fields[5] += "_planted"
        lines[worst] = "\t".join(fields)
    else:
        sys.exit(f"plant_fault: signoff_slack takes cut or renamed, not {kind}")
    open(target, "w").write("\n".join(lines) + "\n")


def signoff_layout(source, target):
    """Gives the final DEF that a sign-off report lists another digest."""
    report = json.load(open(source))
    names = [name for name in report.get("inputs", {}) if name.endswith("/final.def")]
    if not names:
        sys.exit(f"plant_fault: no final.def among the inputs of {source}")
    for name in names:
        report["inputs"][name] = "0" * 64
    json.dump(report, open(target, "w"), indent=1)


FAULTS = {
    "moved_pin": moved_pin,
    "swapped_pins": swapped_pins,
    "swapped_lef_pins": swapped_lef_pins,
    "shrink_die": shrink_die,
    "slvt_netlist": slvt_netlist,
    "ir_report": ir_report,
    "barred_gds": barred_gds,
    "late_register": late_register,
    "slow_macro_clock": slow_macro_clock,
    "power_row_cut": power_row_cut,
    "tight_sdc": tight_sdc,
    "long_pair_job": long_pair_job,
    "lane_pipe_kept": lane_pipe_kept,
    "stream_closed_early": stream_closed_early,
    "leaf_reset_only": leaf_reset_only,
    "late_status_set": late_status_set,
    "late_macro_gate": late_macro_gate,
    "open_macro_gate": open_macro_gate,
    "dc_gate": dc_gate,
    "sram_master": sram_master,
    "doc_group": doc_group,
    "pin_table_pitch": pin_table_pitch,
    "liberty_setup": liberty_setup,
    "unknown_cell": unknown_cell,
    "spef_net": spef_net,
    "spef_cut": spef_cut,
    "drawn_macro": drawn_macro,
    "notch_shape": notch_shape,
    "notch_obstruction": notch_obstruction,
    "spare_flop_removed": spare_flop_removed,
    "spare_input_moved": spare_input_moved,
    "spare_table_damaged": spare_table_damaged,
    "signoff_slack": signoff_slack,
    "signoff_layout": signoff_layout,
}

if __name__ == "__main__":
    if len(sys.argv) < 4 or sys.argv[1] not in FAULTS:
        sys.exit(f"usage: plant_fault.py {'|'.join(FAULTS)} SOURCE TARGET [VALUE]")
    FAULTS[sys.argv[1]](*sys.argv[2:])
