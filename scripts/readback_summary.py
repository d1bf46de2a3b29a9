"""Gathers the verdicts and figures of the hand-off read-back steps into one summary, and fails
unless every step gave its own PASS."""
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("steps", nargs="+", help="key=log, or key=log:table for a table to copy")
    args = parser.parse_args()

    verdicts = []
    sections = []
    for step in args.steps:
        key, files = step.split("=", 1)
        log, _, table = files.partition(":")
        path = pathlib.Path(log)
        lines = path.read_text(errors="replace").splitlines() if path.is_file() else []
        own = [line for line in lines if line.startswith(f"{key}: ")]
        result = [line for line in own if re.match(rf"{re.escape(key)}: (PASS|FAIL|OPEN)", line)]
        if not path.is_file():
            verdict = f"FAIL, the step did not run ({log} is missing)"
        elif not result:
            verdict = f"FAIL, the step ended without a verdict (see {log})"
        else:
            verdict = result[-1].split(": ", 1)[1]
        verdicts.append((key, verdict))
        body = [line for line in own if line not in result]
        if table and pathlib.Path(table).is_file():
            body += [""] + pathlib.Path(table).read_text().splitlines()
        sections.append([f"{key}", "-" * len(key)] + body + [""])

    text = ["Hand-off read-back", "", *[f"{key:12} {verdict}" for key, verdict in verdicts], ""]
    for section in sections:
        text += section
    pathlib.Path(args.out).write_text("\n".join(text))
    print("\n".join(f"{key}: {verdict}" for key, verdict in verdicts))
    failed = [key for key, verdict in verdicts if not verdict.startswith("PASS")]
    if failed:
        print(f"handoff-check: failed: {' '.join(failed)}, see {args.out}")
        sys.exit(1)
    print(f"handoff-check: every step passed, see {args.out}")


if __name__ == "__main__":
    main()
