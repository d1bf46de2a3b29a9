"""Judges the link and parasitics session of the hand-off netlists: every cell resolves to the
Liberty of the kit or the SRAM, or to a physical-only cell of the kit's LEF, every block to its own
netlist, and each level's SPEF annotates every loaded net without a message."""
import argparse
import pathlib
import re
import sys

from project_check import CannotRun, read_text, verdict


def physical_cells(paths):
    """Macros of the LEFs with no pin other than the supplies"""
    names = set()
    for path in paths:
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", read_text(path), re.S | re.M):
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", match.group(2), re.S | re.M)
            if all(re.search(r"\bUSE\s+(POWER|GROUND)\b", body) for _, body in pins):
                names.add(match.group(1))
    if not names:
        raise CannotRun("no physical-only cell in the LEFs")
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell LEFs")
    parser.add_argument("--block", action="append", default=[], help="module=copies, linked from a netlist")
    parser.add_argument("session")
    args = parser.parse_args()

    try:
        path = pathlib.Path(args.session)
        if not path.is_file():
            raise CannotRun(f"no session result {path}")
        physical = physical_cells(args.lef)
        cells, unresolved, modules, reads, messages, unannotated = {}, {}, {}, [], [], []
        nets = None
        for line in path.read_text().splitlines():
            fields = line.split(" ", 2)
            if fields[0] == "cell":
                cells[fields[1]] = int(fields[2])
            elif fields[0] == "unresolved":
                unresolved[fields[1]] = int(fields[2])
            elif fields[0] == "module":
                modules[fields[1]] = int(fields[2])
            elif fields[0] == "spef_read":
                reads.append(fields[1])
            elif fields[0] == "spef_message":
                messages.append(line.split(" ", 1)[1])
            elif fields[0] == "unannotated":
                unannotated.append(f"{fields[1]}: {fields[2]}")
            elif fields[0] == "nets":
                nets = int(fields[1])
            else:
                raise CannotRun(f"{path}: unread line '{line}'")
        if nets is None or not cells:
            raise CannotRun(f"{path} is cut short")
    except (CannotRun, OSError, ValueError, IndexError) as error:
        print(f"netlists: FAIL, the check cannot run: {error}")
        print(f"spef: FAIL, the check cannot run: {error}")
        sys.exit(1)

    # LINK
    misses = []
    for name, count in sorted(unresolved.items()):
        if name not in physical:
            misses.append(f"{count} instances of {name} resolve to no Liberty cell and no module")
    for block in args.block:
        name, copies = block.split("=")
        if modules.get(name) != int(copies):
            misses.append(f"{modules.get(name, 0)} instances of {name} link to its netlist, {copies} expected")
    filler = sum(count for name, count in unresolved.items() if name in physical)
    print(f"netlists: {sum(cells.values())} instances of {len(cells)} Liberty cells, {filler} physical-only "
          f"instances of {len(unresolved)} kit cells, "
          + ", ".join(f"{count} {name} from its netlist" for name, count in sorted(modules.items())))
    link = verdict("netlists", misses)

    # PARASITICS
    misses = [f"read_spef: {text}" for text in messages[:10]] + unannotated[:20]
    if len(unannotated) > 20:
        misses.append(f"and {len(unannotated) - 20} more loaded drivers without parasitics")
    expected = 1 + sum(int(block.split("=")[1]) for block in args.block)
    if len(reads) != expected:
        misses.append(f"{len(reads)} SPEF reads, {expected} expected")
    print(f"spef: {len(reads)} SPEF reads ({', '.join(reads)}), {nets} nets, "
          f"{len(unannotated)} loaded drivers without parasitics, {len(messages)} messages")
    parasitics = verdict("spef", misses)
    sys.exit(link or parasitics)


if __name__ == "__main__":
    main()
