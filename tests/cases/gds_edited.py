#!/usr/bin/env python3

import argparse
import sys

import klayout.db as pya


def main():
    parser = argparse.ArgumentParser(description="A copy of a block's GDS with one cell instance moved or one box added")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--move-cell", nargs=3, metavar=("CELL", "DX", "DY"),
                        help="move the top cell's first instance of CELL by DX, DY um")
    parser.add_argument("--add-box", nargs=6, metavar=("LAYER", "DATATYPE", "X1", "Y1", "X2", "Y2"),
                        help="add a box in um to the top cell")
    arguments = parser.parse_args()

    layout = pya.Layout()
    layout.read(arguments.input)
    top = layout.top_cells()[0]

    if arguments.move_cell:
        name, dx, dy = arguments.move_cell
        cell = layout.cell(name)
        if cell is None:
            sys.exit(f"no cell {name} in {arguments.input}")
        instance = next((instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()), None)
        if instance is None:
            sys.exit(f"no instance of {name} in {top.name}")
        before = instance.dcplx_trans.disp
        instance.transform(pya.DTrans(float(dx), float(dy)))
        print(f"moved an instance of {name} from {before} to {instance.dcplx_trans.disp}")

    if arguments.add_box:
        layer = layout.layer(int(arguments.add_box[0]), int(arguments.add_box[1]))
        box = pya.DBox(*(float(value) for value in arguments.add_box[2:]))
        top.shapes(layer).insert(box)
        print(f"added {box} on {arguments.add_box[0]}/{arguments.add_box[1]}")

    layout.write(arguments.output)


if __name__ == "__main__":
    main()
