"""Cut the notch out of the obstructions of a block's abstract, after the hard placement blockage of its DEF."""
import argparse
import re
import sys


def fail(text):
    sys.exit(f"lef_notch: {text}")


def notch_blockages(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text, re.M)
    if not units or not die:
        fail("the DEF has no units or die area")
    scale = int(units.group(1))
    width, height = int(die.group(3)), int(die.group(4))
    placement = None
    for match in re.finditer(r"^\s*- PLACEMENT( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text, re.M):
        x0, y0, x1, y1 = (int(match.group(index)) for index in range(2, 6))
        if (x1, y1) == (width, height) and not match.group(1):
            placement = (x0 / scale, y0 / scale)
    if placement is None:
        fail("the DEF has no hard placement blockage at the die's top right corner")
    return width / scale, height / scale, placement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()
    width, height, placement = notch_blockages(open(args.def_file).read())

    text = open(args.lef).read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail(f"{args.lef} has no obstructions")
    whole = re.compile(r"^(\s*)RECT\s+0 0 ([\d.]+) ([\d.]+) ;\n", re.M)
    cut = 0
    body = []
    for line in obs.group(1).splitlines(keepends=True):
        rect = whole.match(line)
        if rect and abs(float(rect.group(2)) - width) < 1e-3 and abs(float(rect.group(3)) - height) < 1e-3:
            # Every layer ends at the notch edges, as the routing blockages of the layout do.
            notch_x, notch_y = placement
            indent = rect.group(1)
            body.append(f"{indent}RECT  0 0 {width:g} {notch_y:g} ;\n")
            body.append(f"{indent}RECT  0 {notch_y:g} {notch_x:g} {height:g} ;\n")
            cut += 1
        else:
            body.append(line)
    if not cut:
        fail(f"{args.lef} has no obstruction over the whole die")
    text = text[:obs.start(1)] + "".join(body) + text[obs.end(1):]
    open(args.lef, "w").write(text)
    print(f"lef_notch: cut the notch out of {cut} layers of {args.lef}")


if __name__ == "__main__":
    main()
