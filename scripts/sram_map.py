"""Writes the SRAM map of the top from its routed DEF: ring, bank, slice, channels, placement and
address rule of every macro. With --doc it also holds the integration notes' SRAM map table against
the map."""
import argparse
import csv
import fnmatch
import re

from project_check import CannotRun, Def, lef_sizes, read_text, run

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


def section(text, title):
    match = re.search(r"^" + re.escape(title) + r"\n-+\n(.*?)(?=^[^\n]+\n-+\n|\Z)", text, re.S | re.M)
    if not match:
        raise CannotRun(f"no section {title}")
    return match.group(1)


def simple_table(text):
    """Rows of the first reStructuredText simple table, each a list of column texts"""
    lines = text.splitlines()
    borders = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(borders) < 3:
        raise CannotRun("no table")
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[borders[0]])]
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        cells = [line[start:columns[index + 1][0]] if index + 1 < len(columns) else line[start:]
                 for index, (start, _) in enumerate(columns)]
        cells = [cell.strip() for cell in cells]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [" ".join(filter(None, (old, new))) for old, new in zip(rows[-1], cells)]
    return rows


def check_doc(path, rows, master):
    misses = []
    text = section(read_text(path), "SRAM map")
    count = re.search(r"All\s+(\S+)\s+macros\s+are\s+``(\S+)``", text)
    if not count:
        raise CannotRun(f"{path}: the SRAM map does not state the macro count and shape")
    if NUMBERS.get(count.group(1).lower()) != len(rows) or count.group(2) != master:
        misses.append(f"the notes state {count.group(1)} {count.group(2)} macros, the map has {len(rows)} {master}")
    for phrase in (WORD, BANK_RULE, "channels 8s to 8s+7"):
        if phrase not in " ".join(text.split()):
            misses.append(f"the notes do not state '{phrase}'")
    matched = {row["instance"]: [] for row in rows}
    for cells in simple_table(text):
        pattern = re.search(r"``([^`]+)``", cells[0])
        if not pattern:
            raise CannotRun(f"{path}: no instance pattern in the row '{cells[0]}'")
        # A star stands for one level of the hierarchy, so a pattern names whole instances.
        regex = re.compile("^" + re.escape(pattern.group(1)).replace(r"\*", r"[^.]*") + "$")
        hits = [row for row in rows if regex.match(row["instance"])]
        if not hits:
            misses.append(f"the row {pattern.group(1)} names no macro of the map")
        data = re.search(r"(features|embeddings), bank (\w+)", cells[2])
        if not data:
            raise CannotRun(f"{path}: no ring and bank in the row '{cells[2]}'")
        ring = {"features": "feature", "embeddings": "embedding"}[data.group(1)]
        for row in hits:
            matched[row["instance"]].append(pattern.group(1))
            if row["group"] != cells[1]:
                misses.append(f"{row['instance']} is in the {row['group']} group, the notes say {cells[1]}")
            if row["ring"] != ring or data.group(2).isdigit() and int(data.group(2)) != row["bank"]:
                misses.append(f"{row['instance']} holds {row['ring']} bank {row['bank']}, the notes say "
                              f"{data.group(1)}, bank {data.group(2)}")
    for instance, patterns in matched.items():
        if len(patterns) != 1:
            misses.append(f"{instance} matches {len(patterns)} rows of the notes' table")
    print(f"sram_map: the notes' table has {len(simple_table(text))} rows for {len(rows)} macros")
    return misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="the top's routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the SRAM shapes")
    parser.add_argument("--master", default="fakeram_256x64", help="the one SRAM shape of the design")
    parser.add_argument("--family", default="fakeram_*", help="names of the kit's SRAM shapes")
    parser.add_argument("--out", help="the map, as CSV")
    parser.add_argument("--doc", help="the integration notes, whose SRAM map must agree")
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
        if args.doc:
            misses += check_doc(args.doc, rows, args.master)
        return misses

    run("sram_map", check)


if __name__ == "__main__":
    main()
