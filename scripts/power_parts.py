"""Splits a sign-off run's workload power by part of the top, from the run's own power files."""
import argparse
import json
import pathlib
import re
import subprocess
import sys
import tomllib

# NAME RULES
# Leaf instance names as the flow's steps write them, matched on the last part of the name.
CLOCK_NAMES = re.compile(r"^(clkbuf_.*|clkload\d+|sram_clock_buffer_\d+|sram_gate_tap_\d+|lane_clock_lag_\d+|\w+_delay_buffer_\d+)$")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|max_cap|max_length|wire|split)\d+$")
PORT_NAMES = re.compile(r"^(input|output)\d+$")
BUFFER_CELLS = re.compile(r"^(BUF|INV|CKINV|HB)")
GATE_CELLS = re.compile(r"^ICG")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

TOTAL_TOLERANCE_MW = 0.1
SESSION_TOLERANCE_MW = 0.001
MACRO_TOLERANCE_MW = 0.01


class Failure(Exception):
    pass


def leaf_name(instance):
    return re.split(r"[./]", instance)[-1]


# SIGN-OFF FILES
def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    report = json.loads(path.read_text())
    figures = report.get("figures", {})
    for key in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                "combinational_power_mw"):
        if key not in figures:
            raise Failure(f"{path}: no figure {key}")
    power = report.get("checks", {}).get("power")
    if not power:
        raise Failure(f"{path}: no power check")
    return report, power


def read_instances(path):
    if not path.is_file():
        raise Failure(f"no instance power table {path}")
    lines = path.read_text().splitlines()
    header = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    if not lines or lines[0] != header:
        raise Failure(f"{path}: the first line is not the header '{header}'")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        if abs(sum(values[:3]) - values[3]) > 1e-15 + 1e-5 * abs(values[3]):
            raise Failure(f"{path}:{number}: total is not the sum of its parts in '{line}'")
        rows.append((fields[0], fields[1], values[3] * 1e3))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_session_inputs(path, folder):
    """The libraries, layout, parasitics and activity that the sign-off power session read, moved
    to where the sign-off folder now is."""
    if not path.is_file():
        raise Failure(f"no power session {path}")
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"set ::so::(\w+) (.*)$", line)
        if match:
            values[match.group(1)] = match.group(2)
    for key in ("here", "libs", "odb", "spef", "annotate"):
        if key not in values:
            raise Failure(f"{path}: no ::so::{key}")
    recorded = str(pathlib.PurePath(values["here"].strip('"')).parent)

    def moved(name):
        name = name.strip('"')
        if name.startswith(recorded + "/"):
            name = str(folder.resolve() / name[len(recorded) + 1:])
        if name and not pathlib.Path(name).is_file():
            raise Failure(f"{path}: the session's input {name} does not exist")
        return name

    libs = re.fullmatch(r"\[list (.*)\]", values["libs"])
    if not libs:
        raise Failure(f"{path}: unread library list")
    return {
        "libs": [moved(name) for name in re.findall(r'"[^"]+"', libs.group(1))],
        "odb": moved(values["odb"]),
        "spef": moved(values["spef"]),
        "annotate": moved(values["annotate"]),
        "sdc": moved(str(folder.resolve() / "power" / "ports.sdc")),
    }


def read_limits(name, given):
    """power.macro_mw of the configuration, following each file's include."""
    if given:
        candidates = [pathlib.Path(given)]
    else:
        candidates = [pathlib.Path(f"signoff/{name}.toml"), pathlib.Path(f"signoff/{name}.limits.toml")]
    start = next((path for path in candidates if path.is_file()), None)
    if start is None:
        raise Failure(f"no limits for {name} (tried {', '.join(map(str, candidates))})")
    macro_mw = {}
    seen = []
    path = start
    while path is not None:
        if path in seen:
            raise Failure(f"{path}: include loop")
        seen.append(path)
        data = tomllib.loads(path.read_text())
        for master, value in data.get("power", {}).get("macro_mw", {}).items():
            macro_mw.setdefault(master, float(value))
        path = pathlib.Path(data["include"]) if "include" in data else None
        if path is not None and not path.is_file():
            raise Failure(f"{seen[-1]}: included {path} does not exist")
    if not macro_mw:
        raise Failure(f"{start}: no power.macro_mw")
    return macro_mw, start


def read_lanes(power, given):
    """Each hardened block that counts with its own run's power, from the power check's notes."""
    lanes = {}
    for note in power.get("notes", []):
        match = re.fullmatch(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            lanes[match.group(1)] = {"mw": float(match.group(2)), "source": "the power check's note"}
    for path in given:
        path = pathlib.Path(path)
        if not path.is_file():
            raise Failure(f"no block report {path}")
        report = json.loads(path.read_text())
        top = report.get("top")
        if top not in lanes:
            raise Failure(f"{path}: the top's power check names no block {top}")
        value = report["figures"]["power_mw"]
        if abs(value - lanes[top]["mw"]) > 0.005:
            raise Failure(f"{path}: {value:.3f} mW, the top's note says {lanes[top]['mw']} mW")
        lanes[top] = {"mw": value, "source": f"{report.get('name', top)}'s own sign-off report"}
    return lanes


# SESSION
# The sign-off session's inputs, read again and written out per instance twice: as they are, and
# with every SRAM clock pin idle.
SESSION = """\
namespace eval ::so {{}}
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_db {odb}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER {spef}] 1]
read_spef {spef}
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source {sdc}
source {annotate}

proc write_table {{path}} {{
    set table [open $path w]
    foreach inst [sta::network_leaf_instances] {{
        set name [string map {{\\\\ {{}}}} [get_full_name $inst]]
        puts $table [join [list $name [get_property $inst ref_name] {{*}}[sta::instance_power $inst [sta::cmd_scene]]] \\t]
    }}
    close $table
}}

write_table as_is.tsv
set idle 0
foreach inst [sta::network_leaf_instances] {{
    if {{[get_property $inst ref_name] ni {{{masters}}}}} continue
    set pin [get_pins -of_objects $inst -filter "lib_pin_name == {clock_pin}"]
    if {{[llength $pin] != 1}} {{ error "power parts: [get_full_name $inst] has no {clock_pin} pin" }}
    sta::set_power_pin_activity $pin 0 0
    incr idle
}}
write_table no_clock.tsv
puts "IDLE CLOCK PINS $idle"
"""


def read_table(path):
    table = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("\t")
        if len(fields) != 6:
            raise Failure(f"{path}:{number}: unparsed line '{line}'")
        table[fields[0]] = (fields[1], float(fields[5]) * 1e3)
    return table


def run_session(inputs, masters, clock_pin, work):
    work.mkdir(parents=True, exist_ok=True)
    for name in ("as_is.tsv", "no_clock.tsv"):
        (work / name).unlink(missing_ok=True)
    script = work / "macro_clock.tcl"
    script.write_text(SESSION.format(libs=" ".join(inputs["libs"]), odb=inputs["odb"], spef=inputs["spef"],
                                     sdc=inputs["sdc"], annotate=inputs["annotate"],
                                     masters=" ".join(masters), clock_pin=clock_pin))
    log = work / "macro_clock.log"
    with log.open("w") as out:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                stdout=out, stderr=subprocess.STDOUT, cwd=work)
    text = log.read_text()
    idle = re.search(r"^IDLE CLOCK PINS (\d+)$", text, re.M)
    if result.returncode != 0 or re.search(r"^(\[ERROR|Error)", text, re.M) or not idle:
        tail = "\n".join(text.splitlines()[-5:])
        raise Failure(f"the power session failed ({log}):\n{tail}")
    return int(idle.group(1)), read_table(work / "as_is.tsv"), read_table(work / "no_clock.tsv")


def compare_tables(rows, as_is, no_clock, masters):
    """The session must give every instance the sign-off table's power, and idle clock pins must
    change the SRAMs' power alone. Returns each SRAM's clock pin power."""
    table = {instance: (cell, total) for instance, cell, total in rows}
    if set(as_is) != set(table):
        missing = sorted(set(as_is) - set(table))[:3]
        extra = sorted(set(table) - set(as_is))[:3]
        raise Failure(f"the power session and the sign-off table list different instances "
                      f"(missing from the table: {missing}, not in the session: {extra})")
    mismatch = sum(abs(as_is[instance][1] - table[instance][1]) for instance in table)
    if mismatch > SESSION_TOLERANCE_MW:
        raise Failure(f"the power session departs from the sign-off table by {mismatch:.4f} mW in all")
    if set(no_clock) != set(as_is):
        raise Failure("the power session's two tables list different instances")
    per_macro = {}
    elsewhere = 0.0
    for instance, (cell, total) in as_is.items():
        change = total - no_clock[instance][1]
        if cell in masters:
            per_macro[instance] = change
        else:
            elsewhere += abs(change)
    if elsewhere > SESSION_TOLERANCE_MW:
        raise Failure(f"idle SRAM clock pins changed other instances' power by {elsewhere:.4f} mW")
    return per_macro, mismatch, elsewhere


# PARTS
def classify(rows, masters, lanes):
    parts = {key: 0.0 for key in ("sram", "clock", "registers", "hold", "repair", "port", "logic")}
    counts = dict.fromkeys(parts, 0)
    lane_counts = dict.fromkeys(lanes, 0)
    for instance, cell, total in rows:
        name = leaf_name(instance)
        if cell in masters:
            key = "sram"
        elif cell in lanes:
            lane_counts[cell] += 1
            if total != 0.0:
                raise Failure(f"{instance} ({cell}) has {total:.4f} mW in the table, where its own run's counts")
            continue
        elif GATE_CELLS.match(cell) or CLOCK_NAMES.match(name):
            key = "clock"
        elif REGISTER_CELLS.match(cell):
            key = "registers"
        elif BUFFER_CELLS.match(cell) and HOLD_NAMES.match(name):
            key = "hold"
        elif BUFFER_CELLS.match(cell) and REPAIR_NAMES.match(name):
            key = "repair"
        elif BUFFER_CELLS.match(cell) and PORT_NAMES.match(name):
            key = "port"
        else:
            key = "logic"
        parts[key] += total
        counts[key] += 1
    return parts, counts, lane_counts


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        cells = [text.rjust(width) if column == 1 else text.ljust(width)
                 for column, (text, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def power_parts(args):
    folder = pathlib.Path(args.signoff)
    if not folder.is_dir():
        raise Failure(f"no sign-off folder {folder}")
    report, power = read_report(folder)
    figures = report["figures"]
    name = report.get("name", folder.name)
    rows = read_instances(pathlib.Path(args.instances) if args.instances else folder / "power" / "instances.tsv")
    macro_mw, limits = read_limits(name, args.limits)
    lanes = read_lanes(power, args.lane_report)
    if not lanes:
        raise Failure("the power check's notes name no block that counts with its own run")

    masters = sorted(macro_mw)
    parts, counts, lane_counts = classify(rows, masters, lanes)
    if counts["sram"] == 0:
        raise Failure(f"no instance of {', '.join(masters)} in the table")
    for cell, count in lane_counts.items():
        if count == 0:
            raise Failure(f"the power check's note names {cell}, but the table has no instance of it")
    fixed = sum(macro_mw[cell] for _, cell, _ in rows if cell in masters)
    lane_mw = sum(lanes[cell]["mw"] * count for cell, count in lane_counts.items())

    # Totals against the report
    total = sum(parts.values()) + fixed + lane_mw
    if abs(total - figures["power_mw"]) > TOTAL_TOLERANCE_MW:
        raise Failure(f"the parts add up to {total:.3f} mW, the report's power_mw is "
                      f"{figures['power_mw']:.3f} mW (tolerance {TOTAL_TOLERANCE_MW} mW)")
    macro_sum = parts["sram"] + fixed + lane_mw
    if abs(macro_sum - figures["macro_power_mw"]) > MACRO_TOLERANCE_MW:
        raise Failure(f"SRAMs, fixed SRAM power and blocks add up to {macro_sum:.3f} mW, the report's "
                      f"macro_power_mw is {figures['macro_power_mw']:.3f} mW")

    # SRAM clock pins, measured
    inputs = read_session_inputs(folder / "power" / "power.tcl", folder)
    idle, as_is, no_clock = run_session(inputs, masters, args.clock_pin, pathlib.Path(args.work).resolve())
    if idle != counts["sram"]:
        raise Failure(f"the power session idled {idle} SRAM clock pins, the table has {counts['sram']} SRAMs")
    per_macro, mismatch, elsewhere = compare_tables(rows, as_is, no_clock, masters)
    clock_pins = sum(per_macro.values())

    buffers = parts["hold"] + parts["repair"] + parts["port"]
    lane_text = ", ".join(f"{count} x {lanes[cell]['mw']:.3f} mW, {lanes[cell]['source']}"
                          for cell, count in lane_counts.items())
    fixed_text = ", ".join(f"{sum(cell == key for _, cell, _ in rows)} x {value:g} mW ({key})"
                           for key, value in macro_mw.items())
    parts_rows = [
        ("SRAM clock pins", clock_pins,
         f"{counts['sram']} SRAMs' power less the same with their {args.clock_pin} pins idle, power session"),
        ("SRAM fixed power", fixed, f"{fixed_text}, power.macro_mw in {limits}"),
        ("SRAM other pins and leakage", parts["sram"] - clock_pins,
         "the SRAMs' rows of power/instances.tsv less their clock pins"),
        ("lanes", lane_mw, lane_text),
        ("top clock tree and clock gates", parts["clock"],
         f"{counts['clock']} cells: ICG*, clkbuf_*, clkload*, sram_clock_buffer_*, sram_gate_tap_*, lane_clock_lag_*, "
         "*_delay_buffer_*"),
        ("top registers", parts["registers"], f"{counts['registers']} cells: DFF*, SDF*, DHL*, DLL*"),
        ("top hold and repair buffers", buffers,
         f"{counts['hold'] + counts['repair'] + counts['port']} buffers and inverters, named as listed below"),
        ("top other logic", parts["logic"], f"{counts['logic']} cells: the rest, spares, ties and fill included"),
    ]

    title = f"Power by part, {name}"
    run_text = next((item["text"] for item in power.get("items", []) if item.get("name") == "total"), "")
    lines = [title, "=" * len(title), ""]
    if run_text:
        lines += [f"Sign-off's power check: {run_text}.", ""]
    body = [("part", "mW", "share", "derivation")]
    for label, value, how in parts_rows:
        body.append((label, f"{value:.1f}", f"{100 * value / total:.1f}%", how))
    body.append(("total", f"{total:.1f}", "100.0%", f"power_mw {figures['power_mw']:.3f} mW in the report"))
    lines += table(body)
    lines += [
        "",
        "A row's names are matched on the last part of the instance name. Hold and repair buffers are",
        "BUF*, INV*, CKINV* and HB* cells named as follows:",
        "",
        f"- hold* (hold repair): {counts['hold']} cells, {parts['hold']:.3f} mW",
        f"- rebuffer*, load_slew*, max_cap*, max_length*, wire*, split* (timing and design repair): "
        f"{counts['repair']} cells, {parts['repair']:.3f} mW",
        f"- input*, output* (port buffers): {counts['port']} cells, {parts['port']:.3f} mW",
        "",
        "Checks behind the table:",
        "",
        f"- The parts add up to {total:.3f} mW and the report's power_mw is {figures['power_mw']:.3f} mW "
        f"(at most {TOTAL_TOLERANCE_MW} mW apart).",
        f"- SRAM rows, fixed power and lanes give {macro_sum:.3f} mW, the report's macro_power_mw "
        f"{figures['macro_power_mw']:.3f} mW.",
        f"- The power session gives every instance the power of the sign-off table ({mismatch:.6f} mW apart "
        f"in all), and idling the {idle} SRAM clock pins changes no other instance ({elsewhere:.6f} mW).",
        f"- Sign-off's own groups: clock {figures['clock_power_mw']:.3f} mW against the clock row's "
        f"{parts['clock']:.3f}, sequential {figures['sequential_power_mw']:.3f} mW against the registers' "
        f"{parts['registers']:.3f}, combinational {figures['combinational_power_mw']:.3f} mW against "
        f"{buffers + parts['logic']:.3f} for buffers and other logic.",
        "",
        "SRAM clock pins by instance:",
        "",
    ]
    body = [("instance", "mW")]
    for instance in sorted(per_macro):
        body.append((instance, f"{per_macro[instance]:.3f}"))
    lines += table(body)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        out = pathlib.Path(args.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the sign-off run's folder, build/signoff/NAME")
    parser.add_argument("--out", help="the table, reStructuredText")
    parser.add_argument("--work", required=True, help="folder of the power session")
    parser.add_argument("--instances", help="the instance power table (power/instances.tsv by default)")
    parser.add_argument("--limits", help="the configuration's sign-off file (signoff/NAME.toml by default)")
    parser.add_argument("--lane-report", action="append", default=[],
                        help="a hardened block's own sign-off report, for its exact power")
    parser.add_argument("--clock-pin", default="clk", help="the SRAMs' clock pin")
    args = parser.parse_args()
    try:
        power_parts(args)
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"power_parts: FAIL, {error}")
        sys.exit(1)
    print("power_parts: PASS")


if __name__ == "__main__":
    main()
