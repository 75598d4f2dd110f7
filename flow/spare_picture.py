#!/usr/bin/env python3
import argparse
import csv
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
    """{name: (master, x, y, orientation)} of every placed component, and the die"""
    units = 1000.0
    components = {}
    die = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as design:
        inside = False
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(value / units for value in numbers[:4])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orientation)
    if die is None:
        raise SystemExit(f"FAIL {def_file}: no DIEAREA")
    return components, die


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the final DEF")
    parser.add_argument("--prefix", default="spare_", help="name prefix of the spare cells")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--ring", type=float, default=6.0, help="microns drawn around each spare cell")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--list", help="a spare list with used spares marked, drawn apart in black")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    used = set()
    if arguments.list:
        with open(arguments.list) as handle:
            handle.readline()
            rows = list(csv.DictReader(handle))
        if not rows or "use" not in rows[0]:
            raise SystemExit(f"FAIL {arguments.list}: no spares marked free or used")
        used = {row["instance"] for row in rows if row["use"] == "used"}

    sizes = read_sizes(arguments.lef)
    final, die = read_components(arguments.def_file)

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    cell_layer = layout.layer(pya.LayerInfo(1, 0, "cells"))
    macro_layer = layout.layer(pya.LayerInfo(2, 0, "macros"))
    spare_layer = layout.layer(pya.LayerInfo(3, 0, "spares"))
    used_layer = layout.layer(pya.LayerInfo(5, 0, "used spares"))
    text_layer = layout.layer(pya.LayerInfo(4, 0, "title"))

    # CELLS
    # Fill is left out; quarter turns swap width and height. A spare is drawn
    # with a ring, so that a cell a few microns wide shows on the whole die.
    spares = 0
    for name, (master, x, y, orientation) in final.items():
        if master.startswith(("sg13g2_fill", "sg13g2_decap")) or master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = pya.DBox(x, y, x + width, y + height)
        if name in used:
            spares += 1
            top.shapes(used_layer).insert(box.enlarged(2 * arguments.ring, 2 * arguments.ring))
        elif name.startswith(arguments.prefix):
            spares += 1
            top.shapes(spare_layer).insert(box.enlarged(arguments.ring, arguments.ring))
        else:
            top.shapes(macro_layer if master.startswith("RM_") else cell_layer).insert(box)

    x1, y1, x2, y2 = die
    if spares == 0:
        raise SystemExit(f"FAIL {arguments.def_file}: no cell named {arguments.prefix}*")
    caption = f"{arguments.title}: {spares} spare cells (red)"
    if arguments.list:
        caption += f", {len(used)} of them used (black)"
    top.shapes(text_layer).insert(pya.DText(caption, pya.DTrans(x1 + 0.01 * (x2 - x1), y2 - 0.06 * (y2 - y1))))

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "0.1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for layer_index, colour, pattern in ((cell_layer, 0xd0d0d0, 0), (macro_layer, 0x4575b4, 1),
                                         (spare_layer, 0xd7191c, 0), (used_layer, 0x000000, 0),
                                         (text_layer, 0x000000, 0)):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer_index
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = pattern
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(pya.DBox(x1, y1, x2, y2))
    view.save_image(arguments.output, arguments.width, int(arguments.width * (y2 - y1) / (x2 - x1)))
    print(f"{arguments.output}: {spares} spare cells drawn")


if __name__ == "__main__":
    main()
