"""Adds the static IR drop of each rail over the levels and holds the sum to its limit."""
import argparse
import hashlib
import json
import pathlib
import re

from project_check import CannotRun, run

LAYOUT_INPUT = re.compile(r"\.(def|odb|gds)$")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def rail_drops(path):
    """{rail: percent} from a sign-off report, which must be of the layout now built"""
    report_path = pathlib.Path(path)
    if not report_path.is_file():
        raise CannotRun(f"no sign-off report {path}")
    report = json.loads(report_path.read_text())
    name = report.get("name", path)
    for built, sha in report.get("inputs", {}).items():
        if LAYOUT_INPUT.search(built):
            if not pathlib.Path(built).is_file():
                raise CannotRun(f"{name}: the report's layout {built} no longer exists")
            if digest(built) != sha:
                raise CannotRun(f"{name}: the report is older than {built}")
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        raise CannotRun(f"{name}: the report has no ir result ({check.get('status') if check else 'absent'})")
    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        figure = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and figure:
            drops[match.group(1)] = float(figure.group(1))
        elif match:
            raise CannotRun(f"{name}: unread ir item '{item.get('name')}: {item.get('text')}'")
    if not drops:
        raise CannotRun(f"{name}: the ir check names no rail")
    return name, drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=float, default=3.0, help="percent of the supply, each rail")
    parser.add_argument("reports", nargs="+", help="each level's report.json")
    args = parser.parse_args()

    def check():
        levels = [rail_drops(path) for path in args.reports]
        rails = sorted({rail for name, drops in levels for rail in drops})
        misses = []
        for rail in rails:
            missing = [name for name, drops in levels if rail not in drops]
            if missing:
                raise CannotRun(f"rail {rail} has no drop in {', '.join(missing)}")
            total = sum(drops[rail] for name, drops in levels)
            parts = ", ".join(f"{name} {drops[rail]:.3f}%" for name, drops in levels)
            print(f"ir_sum: {rail} {total:.3f}% ({parts}), limit {args.limit:g}%")
            if total > args.limit:
                misses.append(f"{rail} drops {total:.3f}% over the levels, above {args.limit:g}%")
        return misses

    run("ir_sum", check)


if __name__ == "__main__":
    main()
