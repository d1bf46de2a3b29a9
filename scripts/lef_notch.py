"""Cut the notch out of the obstructions of a block's abstract, after the blockages of its DEF."""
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
    layers = {}
    placement = None
    for match in re.finditer(r"^\s*- (LAYER (\S+)|PLACEMENT)( \+ SOFT)? RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)",
                             def_text, re.M):
        x0, y0, x1, y1 = (int(match.group(index)) for index in range(4, 8))
        if (x1, y1) != (width, height) or match.group(3):
            continue
        if match.group(2):
            layers[match.group(2)] = (x0 / scale, y0 / scale)
        else:
            placement = (x0 / scale, y0 / scale)
    if placement is None:
        fail("the DEF has no hard placement blockage at the die's top right corner")
    return width / scale, height / scale, layers, placement


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("lef")
    args = parser.parse_args()
    width, height, layers, placement = notch_blockages(open(args.def_file).read())

    text = open(args.lef).read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not obs:
        fail(f"{args.lef} has no obstructions")
    whole = re.compile(r"^(\s*)RECT\s+0 0 ([\d.]+) ([\d.]+) ;\n", re.M)
    cut = 0
    body = []
    layer = None
    for line in obs.group(1).splitlines(keepends=True):
        name = re.match(r"\s*LAYER (\S+) ;", line)
        if name:
            layer = name.group(1)
        rect = whole.match(line)
        if rect and abs(float(rect.group(2)) - width) < 1e-3 and abs(float(rect.group(3)) - height) < 1e-3:
            # Metal layers keep the DEF's strip along the notch edges, the others end at them.
            notch_x, notch_y = layers.get(layer, placement)
            indent = rect.group(1)
            body.append(f"{indent}RECT  0 0 {width:g} {notch_y:g} ;\n")
            body.append(f"{indent}RECT  0 {notch_y:g} {notch_x:g} {height:g} ;\n")
            cut += 1
        else:
            body.append(line)
    missing = sorted(set(layers) - {re.match(r"\s*LAYER (\S+)", line).group(1)
                                    for line in body if re.match(r"\s*LAYER (\S+)", line)})
    if not cut:
        fail(f"{args.lef} has no obstruction over the whole die")
    if missing:
        fail(f"{args.lef} has no obstruction on {', '.join(missing)}")
    text = text[:obs.start(1)] + "".join(body) + text[obs.end(1):]
    open(args.lef, "w").write(text)
    print(f"lef_notch: cut the notch out of {cut} layers of {args.lef}")


if __name__ == "__main__":
    main()
