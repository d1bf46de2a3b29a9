"""Writes the SRAM map of the top from its routed DEF: ring, bank, slice, channels, placement and
address rule of every macro. With --doc it also holds the integration notes' SRAM map table against
the map."""
import argparse
import csv
import fnmatch
import pathlib
import re

from project_check import CannotRun, Def, lef_sizes, read_text, run, section, simple_table

WORD = "(121 k + 11 (j >> 1) + (i >> 1)) mod 256"
BANK_RULE = "x parity ``b & 1`` and y parity ``b >> 1``"
NUMBERS = {"sixteen": 16, "eighteen": 18, "twenty": 20, "twenty-four": 24}
PARITY = ("even", "odd")


def ring_of(name):
    feature = re.search(r"(?:^|\.)u_feat_b(\d+)_s(\d+)\.u_macro$", name)
    if feature:
        return "feature", int(feature.group(1)), int(feature.group(2))
    embedding = re.search(r"(?:^|\.)u_emb_b(\d+)\.u_macro$", name)
    if embedding:
        return "embedding", int(embedding.group(1)), None
    return None, None, None


def group_of(x, y, width, height, notch):
    """The macro group named by where its centre lies in the L"""
    centre_x, centre_y = x + width / 2, y + height / 2
    if centre_y > notch[1]:
        return "north row"
    if centre_x > notch[0]:
        return "south-east"
    return "south band"


def build_map(layout, master, family, sizes):
    misses = []
    notch = next((rect for rect in layout.placement_blockages
                  if rect[2] == layout.die[2] and rect[3] == layout.die[3]), None)
    if notch is None:
        raise CannotRun(f"{layout.path} has no keep-out at the top right corner")
    rows = []
    for name, (shape, x, y, orientation) in sorted(layout.placements().items()):
        if not fnmatch.fnmatchcase(shape, family):
            continue
        if shape != master:
            misses.append(f"{name} is a {shape}, another SRAM shape than {master}")
            continue
        ring, bank, slice_ = ring_of(name)
        if ring is None:
            misses.append(f"{name} belongs to no ring")
            continue
        width, height, _ = sizes[shape]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if ring == "feature":
            channels = f"{8 * slice_}-{8 * slice_ + 7}"
            bits = f"{64 * slice_ + 63}:{64 * slice_}"
        else:
            channels = "0-7"
            bits = "319:256"
        rows.append({
            "instance": name, "master": shape, "ring": ring, "group": group_of(x, y, width, height, notch),
            "bank": bank, "slice": "" if slice_ is None else slice_, "channels": channels, "prior_data": bits,
            "x_um": f"{x:.3f}", "y_um": f"{y:.3f}", "orientation": orientation,
            "region_cells": f"i {PARITY[bank & 1]} and j {PARITY[bank >> 1]}", "word": WORD})

    rows.sort(key=lambda row: (row["ring"] != "feature", row["bank"], str(row["slice"])))

    # Every bank of each ring once, and every slice of each feature bank once
    expected = {("feature", bank, slice_) for bank in range(4) for slice_ in range(4)}
    expected |= {("embedding", bank, "") for bank in range(4)}
    found = [(row["ring"], row["bank"], row["slice"]) for row in rows]
    for key in sorted(expected - set(found), key=str):
        misses.append(f"no macro holds the {key[0]} ring's bank {key[1]}"
                      + (f" slice {key[2]}" if key[2] != "" else ""))
    for key in sorted({key for key in found if found.count(key) > 1}, key=str):
        misses.append(f"{found.count(key)} macros hold the {key[0]} ring's bank {key[1]} slice {key[2]}")
    for key in sorted(set(found) - expected, key=str):
        misses.append(f"a macro holds the {key[0]} ring's bank {key[1]} slice {key[2]}, which the design lacks")
    return rows, misses


# The notes' table: column title, key of the map, and how the map's value is written in it
DOC_COLUMNS = (("instance", "instance", "``{}``"), ("group", "group", "{}"), ("ring", "ring", "{}"),
               ("bank", "bank", "{}"), ("slice", "slice", "{}"), ("channels", "channels", "{}"),
               ("x (um)", "x_um", "{}"), ("y (um)", "y_um", "{}"), ("orient", "orientation", "{}"))


def doc_cells(row):
    return [form.format(row[key]) for _, key, form in DOC_COLUMNS]


def doc_table(rows):
    """The map as the notes' simple table"""
    lines = [[title for title, _, _ in DOC_COLUMNS]] + [doc_cells(row) for row in rows]
    widths = [max(len(line[index]) for line in lines) for index in range(len(DOC_COLUMNS))]
    border = " ".join("=" * width for width in widths)
    text = [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in lines]
    return "\n".join([border, text[0], border, *text[1:], border]) + "\n"


def check_doc(path, rows, master):
    misses = []
    text = section(read_text(path), "SRAM map")
    count = re.search(r"All\s+(\S+)\s+macros\s+are\s+``(\S+)``", text)
    if not count:
        raise CannotRun(f"{path}: the SRAM map does not state the macro count and shape")
    if NUMBERS.get(count.group(1).lower()) != len(rows) or count.group(2) != master:
        misses.append(f"the notes state {count.group(1)} {count.group(2)} macros, the map has {len(rows)} {master}")
    for phrase in (WORD, BANK_RULE):
        if phrase not in " ".join(text.split()):
            misses.append(f"the notes do not state '{phrase}'")
    table = simple_table(text)
    own = {row["instance"]: doc_cells(row) for row in rows}
    listed = set()
    for cells in table:
        name = re.fullmatch(r"``([^`]+)``", cells[0])
        if not name or len(cells) != len(DOC_COLUMNS):
            raise CannotRun(f"{path}: unread SRAM map row '{' '.join(cells)}'")
        instance = name.group(1)
        if instance in listed:
            misses.append(f"the notes list {instance} twice")
        listed.add(instance)
        if instance not in own:
            misses.append(f"the notes list {instance}, which is no macro of the map")
            continue
        for (title, _, _), doc, found in zip(DOC_COLUMNS, cells, own[instance]):
            if doc != found:
                misses.append(f"{instance}: the notes give {title} {doc or 'none'}, the map {found or 'none'}")
    for instance in sorted(set(own) - listed):
        misses.append(f"the notes do not list {instance}")
    print(f"sram_map: the notes' table lists {len(listed)} of the map's {len(rows)} macros")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAM shapes")
    parser.add_argument("--master", default="fakeram_256x64", help="the one SRAM shape of the design")
    parser.add_argument("--family", default="fakeram_*", help="names of the kit's SRAM shapes")
    parser.add_argument("--out", help="the map, as CSV")
    parser.add_argument("--doc", help="the integration notes, whose SRAM map must agree")
    parser.add_argument("--table", help="the map as the notes' table, written for them")
    parser.add_argument("--collected", help="a map written before, which must equal this one")
    args = parser.parse_args()

    def check():
        rows, misses = build_map(Def(args.layout), args.master, args.family, lef_sizes(args.lef))
        groups = {}
        for row in rows:
            groups[row["group"]] = groups.get(row["group"], 0) + 1
        print(f"sram_map: {len(rows)} macros, " + ", ".join(f"{count} in the {name}" for name, count in
                                                           sorted(groups.items())))
        if args.out and not misses:
            with open(args.out, "w", newline="") as file:
                writer = csv.DictWriter(file, fieldnames=list(rows[0]))
                writer.writeheader()
                writer.writerows(rows)
            print(f"sram_map: wrote {args.out}")
        if args.table and not misses:
            pathlib.Path(args.table).write_text(doc_table(rows))
            print(f"sram_map: wrote {args.table}")
        if args.collected:
            with open(args.collected, newline="") as file:
                collected = list(csv.DictReader(file))
            own = [{key: str(value) for key, value in row.items()} for row in rows]
            if collected != own:
                differ = [row["instance"] for row, other in zip(own, collected) if row != other]
                misses.append(f"{args.collected} holds {len(collected)} rows and differs from the map "
                              f"({', '.join(differ[:3]) or 'in its length'})")
            else:
                print(f"sram_map: {args.collected} equals the map")
        if args.doc:
            misses += check_doc(args.doc, rows, args.master)
        return misses

    run("sram_map", check)


if __name__ == "__main__":
    main()
