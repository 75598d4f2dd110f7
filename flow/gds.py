import argparse
import sys

import klayout.db as pya


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--cells", action="append", required=True, help="GDS files of the cells and macros")
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # CELL LAYOUTS
    cell_layouts = []
    for path in arguments.cells:
        layout = pya.Layout()
        layout.read(path)
        cell_layouts.append(layout)

    # DESIGN
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.map_file = arguments.layer_map
    config.macro_layouts = cell_layouts
    config.read_lef_with_def = False
    design = pya.Layout()
    design.read(arguments.def_file, options)

    top = design.cell(arguments.top)
    if top is None:
        sys.exit(f"no top cell {arguments.top} in {arguments.def_file}")

    # Every instance must have drawn contents; an empty cell means a missing layout
    empty = sorted(design.cell(index).name for index in top.each_child_cell() if design.cell(index).is_empty())
    if empty:
        sys.exit(f"cells without a layout: {' '.join(empty[:20])}")

    design.write(arguments.output)
    print(f"wrote {arguments.output}: top {top.name}, {top.child_instances()} instances, "
          f"{len(list(top.each_child_cell()))} cell kinds")


if __name__ == "__main__":
    main()
