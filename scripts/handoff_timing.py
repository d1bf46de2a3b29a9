"""Compares the port timing of the block's Liberty views, timed through a wrapper, with the block's
own timing at each corner, and writes the table of worst slacks per port group."""
import argparse
import pathlib

from project_check import CannotRun, run

GROUPS = ("prior", "cur", "out", "s_axi")
CHECKS = ("setup", "hold")

# The wrapper counts the budgets from the clock edge at its ports, while the block counts them
# from the register that its SDC picks near the mean clock arrival. Each propagated slack of the
# model is moved by that register's late (setup) or early (hold) arrival to share its reference.
SHIFT = {("input", "setup"): ("late", -1), ("input", "hold"): ("early", 1),
         ("output", "setup"): ("late", 1), ("output", "hold"): ("early", -1)}


def read_session(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CannotRun(f"no timing session {path}")
    slacks = {}
    references = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "slack":
            label, group, direction, check, clock, value = fields[1:7]
            slacks[(label, group, direction, check)] = (clock, float(value), " to ".join(fields[7:9]))
        elif fields[0] == "reference":
            references[fields[1]] = {"early": float(fields[2]), "late": float(fields[3]), "pin": fields[4]}
        else:
            raise CannotRun(f"{path}: unread line '{line}'")
    return slacks, references


def worst(slacks, label, group, check, shift=None):
    found = []
    for direction in ("input", "output"):
        key = (label, group, direction, check)
        if key not in slacks:
            continue
        clock, value, where = slacks[key]
        if shift is not None:
            side, sign = SHIFT[(direction, check)]
            if clock not in shift:
                raise CannotRun(f"no reference register of {clock}")
            value += sign * shift[clock][side]
        found.append((value, where))
    if not found:
        raise CannotRun(f"no {check} slack of the {group} ports in the {label} run")
    return min(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "BLOCK", "MODEL"))
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    def check():
        misses = []
        lines = [f"{'corner':8} {'group':6} {'check':6} {'block':>8} {'model':>8} {'diff':>7} {'ideal':>8} "
                 f"{'diff':>7}"]
        notes = []
        for corner, block_path, model_path in args.corner:
            block, references = read_session(block_path)
            model, _ = read_session(model_path)
            if set(references) != {"core_clk", "axi_clk"}:
                raise CannotRun(f"{block_path}: reference registers of {sorted(references)}")
            for clock, reference in sorted(references.items()):
                notes.append(f"{corner}: the budgets of {clock} count from {reference['early']:.1f} ps early, "
                             f"{reference['late']:.1f} ps late ({reference['pin']})")
            for group in GROUPS:
                for name in CHECKS:
                    own, where = worst(block, "block", group, name)
                    aligned, _ = worst(model, "propagated", group, name, references)
                    ideal, _ = worst(model, "ideal", group, name)
                    lines.append(f"{corner:8} {group:6} {name:6} {own:8.1f} {aligned:8.1f} {aligned - own:+7.1f} "
                                 f"{ideal:8.1f} {ideal - own:+7.1f}")
                    if abs(aligned - own) > args.tolerance:
                        misses.append(f"{corner} {group} {name}: the model gives {aligned:.1f} ps, the block "
                                      f"{own:.1f} ps ({where}), beyond {args.tolerance:g} ps")
        table = "\n".join(lines + [""] + notes) + "\n"
        pathlib.Path(args.table).write_text(table)
        print(table, end="")
        return misses

    run("liberty", check)


if __name__ == "__main__":
    main()
