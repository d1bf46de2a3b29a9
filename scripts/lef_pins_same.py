"""Compares the PIN sections of a block's LEF with those of an earlier release's LEF."""
import argparse
import re

from project_check import CannotRun, read_text, run

PIN = re.compile(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", re.M | re.S)


def pins(path):
    found = {name: " ".join(body.split()) for name, body in PIN.findall(read_text(path))}
    if not found:
        raise CannotRun(f"{path} has no PIN section")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the LEF to judge")
    parser.add_argument("--reference", required=True, help="the earlier release's LEF")
    args = parser.parse_args()

    def check():
        ours, theirs = pins(args.lef), pins(args.reference)
        misses = [f"pin {name} is missing" for name in sorted(set(theirs) - set(ours))]
        misses += [f"pin {name} is new" for name in sorted(set(ours) - set(theirs))]
        misses += [f"pin {name} differs from the reference" for name in sorted(set(ours) & set(theirs))
                   if ours[name] != theirs[name]]
        print(f"lef_pins: {len(set(ours) & set(theirs))} pins of {args.lef} against the {len(theirs)} of "
              f"{args.reference}")
        return misses

    run("lef_pins", check)


if __name__ == "__main__":
    main()
