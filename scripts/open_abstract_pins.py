"""Copy of a block's abstract LEF in which each pin is cut out of the obstruction of its layer.

An abstract written with its occupied layers bloated covers the edge pins with obstructions of
their own layer, and the router then finds no way onto them. Each pin's shape, grown by 0.1 um,
is taken out of that layer's obstruction; everything else stays as written, so the top's wires
reach a pin only along its own layer and touch none of the slice's metal on the layers beside it.
Cut out of every layer, the top's vias met the slice's own wires in the GDS (79 shorts); grown
by the layer's spacing alone, the notches left the router 21,525 spacing faults.
"""

import argparse
import re
import sys

import klayout.db as db

UNITS = 1000


def rect(values):
    x1, y1, x2, y2 = (round(float(value) * UNITS) for value in values)
    return db.Box(x1, y1, x2, y2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--spacing", type=float, default=0.1, help="um kept free around each pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.S | re.M):
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                pins.setdefault(layer, db.Region()).insert(rect(words[1:5]))

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obstruction:
        print(f"open_abstract_pins: {args.lef} has no OBS section", file=sys.stderr)
        return 1
    grow = round(args.spacing * UNITS)
    lines = ["  OBS"]
    layer = None
    opened = 0
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            lines.append(line)
        elif words[:1] == ["RECT"] and layer in pins:
            holes = pins[layer]
            shapes = db.Region(rect(words[1:5])) - holes.sized(grow)
            opened += 1
            for piece in shapes.decompose_trapezoids_to_region().each():
                box = piece.bbox()
                lines.append(f"     RECT  {box.left / UNITS:g} {box.bottom / UNITS:g} {box.right / UNITS:g} {box.top / UNITS:g} ;")
        else:
            lines.append(line)
    lines.append("  END")
    with open(args.out, "w") as out:
        out.write(text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():])
    print(f"open_abstract_pins: {args.out}, pins cut out of {opened} obstructions on {' '.join(sorted(pins))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
