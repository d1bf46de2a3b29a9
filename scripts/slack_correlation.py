"""Compares two timings of the flow with sign-off's on sign-off's worst setup and hold endpoints
of each level: OpenROAD on the flow's parasitics, which measures the extraction alone, and the
layout tool's final timing, which is the flow's final slack. Prints the largest difference of
each against the aim."""
import argparse
import hashlib
import json
import pathlib
import sys

from project_check import CannotRun

CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))


def read_flow(path):
    """{endpoint: ps} and the session's worst slack"""
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"no flow session {path}")
    slacks = {}
    worst = None
    ended = False
    for line in path.read_text().splitlines():
        fields = line.split(" ")
        if fields[0] == "slack" and len(fields) == 3:
            slacks[fields[2]] = float(fields[1])
        elif fields[0] == "worst" and len(fields) == 2:
            worst = float(fields[1])
        elif fields == ["end"]:
            ended = True
        else:
            raise CannotRun(f"{path}: unread line '{line}'")
    if not ended or worst is None or not slacks:
        raise CannotRun(f"{path}: the session did not finish")
    if abs(min(slacks.values()) - worst) > 0.01:
        raise CannotRun(f"{path}: worst slack {worst:.2f} ps, but {min(slacks.values()):.2f} ps among the endpoints")
    return slacks, worst


def read_signoff(folder, corner, side):
    """[(ps, endpoint)] of every endpoint, worst first, from sign-off's timing facts"""
    path = pathlib.Path(folder) / "timing" / "func" / corner / "sta.tsv"
    if not path.is_file():
        raise CannotRun(f"no sign-off timing facts {path}")
    ends = []
    worst = None
    last = ""
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        last = fields[0]
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise CannotRun(f"{path}: unread slack line '{line}'")
            if fields[1] == side:
                ends.append((float(fields[4]) * 1000, fields[5]))
        elif fields[0] == "worst" and len(fields) == 3 and fields[1] == side:
            worst = float(fields[2]) * 1000
    if last != "end" or worst is None or not ends:
        raise CannotRun(f"{path}: the sign-off session did not finish")
    ends.sort()
    if abs(ends[0][0] - worst) > 0.01:
        raise CannotRun(f"{path}: worst slack {worst:.2f} ps, but {ends[0][0]:.2f} ps among the endpoints")
    return ends


def check_layout(level, layout, folder):
    """Sign-off's run must have judged the layout that the flow's sessions timed."""
    report = pathlib.Path(folder) / "report.json"
    if not report.is_file():
        raise CannotRun(f"no sign-off report {report}")
    inputs = json.loads(report.read_text()).get("inputs", {})
    folder_name = pathlib.PurePath(layout).parent.name
    judged = [digest for name, digest in inputs.items()
              if pathlib.PurePath(name).name == "final.def" and pathlib.PurePath(name).parent.name == folder_name]
    if len(judged) != 1:
        raise CannotRun(f"{report} lists no final.def of {level} in {folder_name}")
    if hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest() != judged[0]:
        raise CannotRun(f"sign-off's run in {folder} judged another layout than {layout}")


SOURCES = (("(a) extraction", "OpenROAD, one corner a session, on the flow's final.spef"),
           ("(b) flow's final slack", "the layout tool's final timing, as in the flow's final report"))


def compare(level, flow_files, folder, count):
    """flow_files: per source, the sessions of the setup and hold checks"""
    rows = []
    worsts = []
    for index, (check, corner, side) in enumerate(CHECKS):
        sessions = [read_flow(files[index]) for files in flow_files]
        ends = read_signoff(folder, corner, side)
        if len(ends) < count:
            raise CannotRun(f"{level}: sign-off times {len(ends)} {check} endpoints, fewer than {count}")
        for rank, (signoff, endpoint) in enumerate(ends[:count], 1):
            for (slacks, _), files in zip(sessions, flow_files):
                if endpoint not in slacks:
                    raise CannotRun(f"{level}: {check} endpoint {endpoint} is not in the flow's {files[index]}")
            rows.append((check, rank, endpoint, signoff, [slacks[endpoint] for slacks, _ in sessions]))
        by_name = {endpoint: slack for slack, endpoint in ends}
        worsts.append((check, corner, ends[0], [(worst, min(slacks, key=slacks.get)) for slacks, worst in sessions],
                       by_name))
    return rows, worsts


def report(level, rows, worsts, aim):
    width = max(len(row[2]) for row in rows)
    lines = [f"{level}: slack against sign-off's, func, ps"]
    lines += [f"  {label}: {title}" for label, title in SOURCES]
    lines.append(f"{'check':5} {'rank':>4}  {'endpoint':{width}}  {'sign-off':>8} {'(a)':>8} {'(b)':>8} "
                 f"{'(a) - so':>9} {'(b) - so':>9}")
    for check, rank, endpoint, signoff, flows in rows:
        lines.append(f"{check:5} {rank:4d}  {endpoint:{width}}  {signoff:8.1f} {flows[0]:8.1f} {flows[1]:8.1f} "
                     f"{flows[0] - signoff:+9.1f} {flows[1] - signoff:+9.1f}")
    for check, corner, (signoff, signoff_end), flows, by_name in worsts:
        lines.append(f"{level}: worst {check} at {corner}: sign-off {signoff:+.1f} ps at {signoff_end}")
        for (label, _), (slack, endpoint) in zip(SOURCES, flows):
            there = f", where sign-off has {by_name[endpoint]:+.1f} ps" if endpoint != signoff_end and endpoint in by_name else ""
            lines.append(f"{level}: worst {check} at {corner}: {label.split()[0]} {slack:+.1f} ps at {endpoint}{there}")
    for index, (label, _) in enumerate(SOURCES):
        check, rank, endpoint, signoff, flows = max(rows, key=lambda row: abs(row[4][index] - row[3]))
        state = "within" if abs(flows[index] - signoff) <= aim else "beyond"
        lines.append(f"{level}: {label}: largest difference {flows[index] - signoff:+.1f} ps against sign-off "
                     f"({check} at {endpoint}), {state} the {aim:g} ps aim")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=7, action="append", required=True,
                        metavar=("NAME", "DEF", "EXTRACTION_SS", "EXTRACTION_FF", "FINAL_SS", "FINAL_FF",
                                 "SIGNOFF_FOLDER"))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--aim", type=float, default=3.0, help="ps")
    parser.add_argument("--out", help="a copy of the table")
    args = parser.parse_args()
    text = []
    try:
        for name, layout, extraction_ss, extraction_ff, final_ss, final_ff, folder in args.level:
            check_layout(name, layout, folder)
            rows, worsts = compare(name, ((extraction_ss, extraction_ff), (final_ss, final_ff)), folder,
                                   args.count)
            text += report(name, rows, worsts, args.aim) + [""]
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"slack_correlation: FAIL, the check cannot run: {error}")
        sys.exit(1)
    print("\n".join(text).rstrip())
    if args.out:
        pathlib.Path(args.out).write_text("\n".join(text))


if __name__ == "__main__":
    main()
