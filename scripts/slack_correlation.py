"""Compares the flow's slack with sign-off's on sign-off's worst setup and hold endpoints of
each level, and prints the largest difference against the aim."""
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
    judged = [digest for name, digest in inputs.items()
              if pathlib.PurePath(name).name == "final.def" and pathlib.PurePath(name).parent.name == level]
    if len(judged) != 1:
        raise CannotRun(f"{report} lists no final.def of {level}")
    if hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest() != judged[0]:
        raise CannotRun(f"sign-off's run in {folder} judged another layout than {layout}")


def compare(level, flow_files, folder, count):
    rows = []
    worsts = []
    for (check, corner, side), flow_file in zip(CHECKS, flow_files):
        flow, flow_worst = read_flow(flow_file)
        ends = read_signoff(folder, corner, side)
        if len(ends) < count:
            raise CannotRun(f"{level}: sign-off times {len(ends)} {check} endpoints, fewer than {count}")
        for rank, (signoff, endpoint) in enumerate(ends[:count], 1):
            if endpoint not in flow:
                raise CannotRun(f"{level}: {check} endpoint {endpoint} is not in the flow's {flow_file}")
            rows.append((check, rank, endpoint, signoff, flow[endpoint]))
        worsts.append((check, corner, ends[0][0], flow_worst))
    return rows, worsts


def report(level, rows, worsts, aim):
    width = max(len(row[2]) for row in rows)
    lines = [f"{level}: flow's slack against sign-off's, func, ps",
             f"{'check':5} {'rank':>4}  {'endpoint':{width}}  {'sign-off':>8} {'flow':>8} {'flow - so':>9}"]
    for check, rank, endpoint, signoff, flow in rows:
        lines.append(f"{check:5} {rank:4d}  {endpoint:{width}}  {signoff:8.1f} {flow:8.1f} {flow - signoff:+9.1f}")
    for check, corner, signoff, flow in worsts:
        lines.append(f"{level}: worst {check} at {corner}: sign-off {signoff:+.1f} ps, flow {flow:+.1f} ps")
    check, rank, endpoint, signoff, flow = max(rows, key=lambda row: abs(row[4] - row[3]))
    largest = abs(flow - signoff)
    state = "within" if largest <= aim else "beyond"
    lines.append(f"{level}: largest difference {largest:.1f} ps ({check} at {endpoint}), "
                 f"{state} the {aim:g} ps aim")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=5, action="append", required=True,
                        metavar=("NAME", "DEF", "FLOW_SS", "FLOW_FF", "SIGNOFF_FOLDER"))
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--aim", type=float, default=3.0, help="ps")
    parser.add_argument("--out", help="a copy of the table")
    args = parser.parse_args()
    text = []
    try:
        for name, layout, flow_ss, flow_ff, folder in args.level:
            check_layout(name, layout, folder)
            rows, worsts = compare(name, (flow_ss, flow_ff), folder, args.count)
            text += report(name, rows, worsts, args.aim) + [""]
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"slack_correlation: FAIL, the check cannot run: {error}")
        sys.exit(1)
    print("\n".join(text).rstrip())
    if args.out:
        pathlib.Path(args.out).write_text("\n".join(text))


if __name__ == "__main__":
    main()
