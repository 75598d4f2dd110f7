#!/usr/bin/env python3

import argparse
import sys

import klayout.db as pya

# TopMetal2 is GDS layer 134 in the kit's layer table, all datatypes
TOP_METAL2 = 134


def main():
    parser = argparse.ArgumentParser(description="No TopMetal2 in the block; TM2.bR spacing if any were there")
    parser.add_argument("gds")
    parser.add_argument("--wide", type=float, default=5.0, help="um; a line wider than this needs the spacing")
    parser.add_argument("--spacing", type=float, default=5.0, help="um between a wide line and its neighbour")
    parser.add_argument("--run", type=float, default=50.0, help="um of parallel run from which the spacing holds")
    arguments = parser.parse_args()

    layout = pya.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        sys.exit(f"FAIL {arguments.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    unit = layout.dbu

    # Every shape on the layer, through the whole hierarchy
    shapes = pya.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == TOP_METAL2:
            shapes.insert(pya.Region(top.begin_shapes_rec(index)))
    shapes.merge()
    count = shapes.count()
    print(f"TopMetal2 polygons in {top.name}: {count}")

    # TM2.bR: lines wider than the bound keep the spacing to any neighbour
    # over a parallel run longer than the bound
    half = int(round(arguments.wide / 2 / unit))
    wide = shapes.sized(-half).sized(half)
    pairs = shapes.space_check(int(round(arguments.spacing / unit)), False, pya.Region.Projection,
                               None, int(round(arguments.run / unit)), None)
    violations = [pair for pair in pairs.each()
                  if not wide.interacting(pya.Region(pair.polygon(0).bbox().enlarged(1, 1))).is_empty()]
    print(f"TM2.bR pairs closer than {arguments.spacing} um beside a line wider than {arguments.wide} um: {len(violations)}")
    for pair in violations[:10]:
        print(f"  at {pair.bbox().to_dtype(unit)}")

    if count or violations:
        sys.exit("FAIL TopMetal2 belongs to the top level and the block must have none")
    print("PASS no TopMetal2")


if __name__ == "__main__":
    main()
