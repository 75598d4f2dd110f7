import argparse
import re

import klayout.db as pya
import klayout.lay as lay


def read_sizes(lef_files):
    """Width and height of every macro that the LEF files define."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_file):
    """Master, lower left corner in microns and orientation of every placed component."""
    units = 1000.0
    components = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as design:
        inside = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    _, master, x, y, orientation = match.groups()
                    components.append((master, int(x) / units, int(y) / units, orientation))
    return components


def read_congestion(path):
    """Boxes of the gcells that a global route congestion report lists, with their overflow in tracks."""
    boxes = []
    overflow = 0
    with open(path) as report:
        for line in report:
            match = re.search(r"congestion:(\d+)", line)
            if match:
                overflow = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                boxes.append((tuple(float(value) for value in match.groups()), overflow))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="Draw the placed cells and the congested gcells of a global route")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", required=True, help="congestion report of the global route")
    parser.add_argument("--window", required=True, help="x1,y1,x2,y2 in microns")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    cell_layer = layout.layer(pya.LayerInfo(1, 0, "cells"))
    macro_layer = layout.layer(pya.LayerInfo(2, 0, "macros"))
    text_layer = layout.layer(pya.LayerInfo(3, 0, "title"))
    overflow_layers = [layout.layer(pya.LayerInfo(10 + level, 0, f"overflow {level}")) for level in (1, 2, 3)]

    # PLACED CELLS
    # Fill cells and decaps are left out; quarter turns swap width and height
    sizes = read_sizes(arguments.lef)
    for master, x, y, orientation in read_components(arguments.def_file):
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = macro_layer if master.startswith("RM_") else cell_layer
        top.shapes(layer).insert(pya.DBox(x, y, x + width, y + height))

    # CONGESTED GCELLS
    # Darker for more tracks over
    boxes = read_congestion(arguments.congestion)
    for (x1, y1, x2, y2), overflow in boxes:
        level = min(overflow, 3)
        top.shapes(overflow_layers[level - 1]).insert(pya.DBox(x1, y1, x2, y2))

    # TITLE
    x1, y1, x2, y2 = (float(value) for value in arguments.window.split(","))
    tracks = sum(overflow for _, overflow in boxes)
    caption = f"{arguments.title}: {len(boxes)} congested gcells, {tracks} tracks over"
    top.shapes(text_layer).insert(pya.DText(caption, pya.DTrans(x1 + 0.01 * (x2 - x1), y2 - 0.04 * (y2 - y1))))

    # VIEW
    # Later layers draw on top
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0.1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    styles = [
        (cell_layer, 0xbdbdbd, 1),
        (macro_layer, 0x4575b4, 2),
        (text_layer, 0x000000, 1),
        (overflow_layers[0], 0xf4a582, 1),
        (overflow_layers[1], 0xd6604d, 1),
        (overflow_layers[2], 0xb2182b, 1),
    ]
    for layer_index, colour, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if layer_index != macro_layer else 1
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    height = int(arguments.width * (y2 - y1) / (x2 - x1))
    view.save_image(arguments.output, arguments.width, height)


if __name__ == "__main__":
    main()
