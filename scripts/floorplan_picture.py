#!/usr/bin/env python3
# Floorplan picture of the top: slices, top-logic strip, spine, channels, die pins by edge and
# layer, and the bumps, drawn from the final DEF and the bump feed points without the power grid.
import argparse
import re
import sys
import tomllib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay


def fail(message):
    sys.exit(f"floorplan_picture: {message}")


def read_def(path):
    die = None
    slices = {}
    pins = []
    section = None
    pin = None
    for line in open(path):
        text = line.strip()
        if text.startswith("DIEAREA"):
            die = [int(value) / 1000 for value in re.findall(r"-?\d+", text)]
        elif re.match(r"^(COMPONENTS|PINS) \d+", text):
            section = text.split()[0]
        elif text.startswith("END "):
            if section == "PINS":
                break
            section = None
        elif section == "COMPONENTS" and " sbc_slice " in text:
            fields = text.split()
            placed = re.search(r"\( (-?\d+) (-?\d+) \)", text)
            slices[fields[1]] = (int(placed.group(1)) / 1000, int(placed.group(2)) / 1000)
        elif section == "PINS":
            if text.startswith("- "):
                pin = {"name": text.split()[1]}
                pins.append(pin)
            layer = re.search(r"\+ LAYER (\w+)", text)
            if layer and "layer" not in pin:
                pin["layer"] = layer.group(1)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
            if placed:
                pin["x"], pin["y"] = int(placed.group(1)) / 1000, int(placed.group(2)) / 1000
    if die is None or not slices or not pins:
        fail(f"{path}: no die, slices or pins read")
    return die, slices, pins


def slice_size(path):
    match = re.search(r"MACRO sbc_slice\b.*?SIZE ([\d.]+) BY ([\d.]+)", Path(path).read_text(), re.S)
    if not match:
        fail(f"{path}: no size of sbc_slice")
    return float(match.group(1)), float(match.group(2))


# The feed points of one bump lie on the two M9 straps under its pad, so points closer than a pad
# belong to one bump, drawn as a pad centred on them.
def bumps(path, pad):
    sources = tomllib.loads(Path(path).read_text())["power"]["sources"]
    result = {}
    for key, points in sources.items():
        rail = key
        groups = []
        for _, x, y in points:
            for group in groups:
                if abs(group[0][0] - x) < pad and abs(group[0][1] - y) < pad:
                    group.append((x, y))
                    break
            else:
                groups.append([(x, y)])
        result[rail] = [(sum(p[0] for p in group) / len(group), sum(p[1] for p in group) / len(group)) for group in groups]
    if not result:
        fail(f"{path}: no power sources")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--slices", type=int, required=True, help="slice count of the configuration")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    die, slices, pins = read_def(args.def_file)
    if len(slices) != args.slices:
        fail(f"{args.def_file}: {len(slices)} slices placed, where the configuration has {args.slices}")
    width, height = slice_size(args.slice_lef)
    pad = 16.0
    rails = bumps(args.power, pad)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sbc_top_floorplan")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return layers[name]

    def box(name, x0, y0, x1, y1):
        top.shapes(layer(name)).insert(db.DBox(x0, y0, x1, y1))

    def label(name, text, x, y, size, align=db.HAlign.HAlignCenter):
        shape = db.DText(text, db.DTrans(db.DVector(x, y)), size, 2)
        shape.halign = align
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer(name)).insert(shape)

    # die, slices and the regions between them
    die_x0, die_y0, die_x1, die_y1 = die
    box("die", die_x0, die_y0, die_x1, die_y1)
    columns = sorted({x for x, _ in slices.values()})
    rows = sorted({y for _, y in slices.values()})
    core_y0, core_y1 = rows[0], rows[-1] + height
    box("edge", die_x0, die_y0, die_x1, core_y0)
    box("edge", die_x0, core_y1, die_x1, die_y1)
    box("strip", die_x0, core_y0, columns[0], core_y1)
    box("spine", columns[0], rows[0] + height, columns[-1] + width, rows[-1])
    for left, right in zip(columns, columns[1:]):
        box("channel", left + width, core_y0, right, core_y1)
    for name, (x, y) in slices.items():
        box("slice", x, y, x + width, y + height)
        label("text", name, x + width / 2, y + height / 2, 14)

    # Die pins, a mark each: M5 pins just outside the edge and M7 pins just inside, since the two
    # kinds share the same stretch of each edge.
    mark = 3.0
    for pin in pins:
        if "x" not in pin:
            continue
        x, y = pin["x"], pin["y"]
        far = pin.get("layer") == "M7"
        if y >= die_y1 - 1:
            box("pin_m7" if far else "pin_m5", x - 0.1, die_y1 - mark if far else die_y1, x + 0.1, die_y1 if far else die_y1 + mark)
        elif y <= die_y0 + 1:
            box("pin_m7" if far else "pin_m5", x - 0.1, die_y0 if far else die_y0 - mark, x + 0.1, die_y0 + mark if far else die_y0)
        elif x <= die_x0 + 1:
            box("pin_west", die_x0 - mark, y - 0.1, die_x0, y + 0.1)
    label("text", "north edge: crossbar (store in, load out)", (die_x0 + die_x1) / 2, die_y1 + 10, 8)
    label("text", "south edge: L2 slices (store out, load in)", (die_x0 + die_x1) / 2, die_y0 - 10, 8)
    west_pins = [pin["y"] for pin in pins if "x" in pin and pin["x"] <= die_x0 + 1]
    if west_pins:
        middle = sum(west_pins) / len(west_pins)
        for offset, text in ((7, "clk, rst_n,"), (0, "scan_en,"), (-7, "scan ports")):
            label("text", text, die_x0 - 6, middle + offset, 6, db.HAlign.HAlignRight)

    # bumps
    for rail, centres in rails.items():
        for x, y in centres:
            box("bump_" + rail.lower(), x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)

    # legend
    legend = [("strip", "top-logic strip"),
              ("spine", f"spine, {rows[-1] - rows[0] - height:.2f} um"),
              ("channel", f"channel, {columns[1] - columns[0] - width:.2f} um" if len(columns) > 1 else "channel"),
              ("edge", f"edge gap, {core_y0 - die_y0:.2f} um"),
              ("bump_vdd", "VDD bump"),
              ("bump_vss", "VSS bump"),
              ("pin_m5", "die pin on M5, near-row slice (drawn outside)"),
              ("pin_m7", "die pin on M7, far-row slice (drawn inside)")]
    for index, (name, text) in enumerate(legend):
        x = die_x0 + (index % 3) * (die_x1 - die_x0) / 3
        y = die_y0 - 28 - (index // 3) * 14
        box(name, x, y - 5, x + 10, y + 5)
        label("text", text, x + 15, y, 6.5, db.HAlign.HAlignLeft)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    styles = {
        "die": ("#000000", None, 2),
        "edge": ("#c8c8c8", "#eeeeee", 1),
        "strip": ("#c06000", "#ffd8a8", 1),
        "spine": ("#2f8f2f", "#b8e6b8", 1),
        "channel": ("#2f8f2f", "#d8f2d8", 1),
        "slice": ("#303060", "#e4e4f0", 2),
        "pin_m5": ("#1f4fbf", "#1f4fbf", 1),
        "pin_m7": ("#9b2fae", "#9b2fae", 1),
        "pin_west": ("#606060", "#606060", 1),
        "bump_vdd": ("#d02020", None, 2),
        "bump_vss": ("#2060d0", None, 2),
        "text": ("#000000", None, 1),
    }
    view.clear_layers()
    for name, number in layers.items():
        frame, fill, line = styles[name]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(number).layer}/0"
        node.frame_color = int(frame[1:], 16)
        if fill:
            node.fill_color = int(fill[1:], 16)
            node.dither_pattern = 0
        else:
            node.dither_pattern = 1
        node.width = line
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    frame = db.DBox(die_x0 - 72, die_y0 - 64, die_x1 + 10, die_y1 + 20)
    view.zoom_box(frame)
    image_height = round(args.width * frame.height() / frame.width())
    view.save_image(args.out, args.width, image_height)


if __name__ == "__main__":
    main()
