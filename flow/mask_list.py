#!/usr/bin/env python3

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as pya

# Layers of the metal masks, Metal1 and all above it. MIM and Vmim lie
# between Metal5 and TopMetal1, and Passiv opens the passivation over the
# top metal. TEXT and prBoundary make no mask. Every other layer, named in
# the kit's layer table or not, is a base layer and must stay unchanged.
METAL_LAYERS = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "MIM", "Vmim", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "Passiv"}
MARKING_LAYERS = {"TEXT", "prBoundary"}


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].strip().split("/")
            names[(int(layer), int(datatype))] = name.strip()
    return names


def read_top(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


# Flat shape counts: each cell's shapes times the cell's flat instance count
def flat_counts(layout, top):
    placements = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        for instance in layout.cell(index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            placements[instance.cell_index] = placements.get(instance.cell_index, 0) + placements.get(index, 0) * size
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        counts[(info.layer, info.datatype)] = sum(
            layout.cell(index).shapes(layer).size() * times for index, times in placements.items() if times)
    return counts


def flat_xor(before_top, before_layer, after_top, after_layer, dbu, tile, threads):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    texts = []
    for name, top, layer in (("before", before_top, before_layer), ("after", after_top, after_layer)):
        if layer is None:
            processor.input(name, pya.Region())
            texts.append(pya.Texts())
        else:
            processor.input(name, top.begin_shapes_rec(layer))
            texts.append(pya.Texts(top.begin_shapes_rec(layer)))
    script = "before ^ after"

    # Texts carry no area, so they are compared by position as small boxes
    if not (texts[0].is_empty() and texts[1].is_empty()):
        processor.input("before_texts", texts[0])
        processor.input("after_texts", texts[1])
        script += " + (before_texts.polygons(1) ^ after_texts.polygons(1))"
    difference = pya.Region()
    processor.output("difference", difference)
    processor.queue(f"_output(difference, {script})")
    processor.execute("XOR")
    return difference


def main():
    parser = argparse.ArgumentParser(description="Mask list: the layers in which two GDS of the block differ")
    parser.add_argument("--before", required=True, help="GDS of the release that is in silicon")
    parser.add_argument("--after", required=True, help="GDS of the metal revision")
    parser.add_argument("--layer-table", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                              "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    parser.add_argument("--output", required=True, help="the mask list, a reStructuredText table")
    parser.add_argument("--title", default="Mask list")
    parser.add_argument("--tile", type=float, default=250.0, help="um, side of the XOR tiles")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    start = time.time()
    names = layer_names(arguments.layer_table)
    before, before_top = read_top(arguments.before)
    after, after_top = read_top(arguments.after)
    failures = []
    if before.dbu != after.dbu:
        sys.exit(f"FAIL database units differ: {before.dbu} against {after.dbu}")
    if before_top.name != after_top.name:
        failures.append(f"top cell {before_top.name} became {after_top.name}")
    before_counts = flat_counts(before, before_top)
    after_counts = flat_counts(after, after_top)

    # LAYER BY LAYER
    rows = []
    for key in sorted(set(before_counts) | set(after_counts)):
        name = names.get(key, "unnamed")
        base_name = name.split(".")[0]
        kind = "metal" if base_name in METAL_LAYERS else "marking" if base_name in MARKING_LAYERS else "base"
        layer_start = time.time()
        difference = flat_xor(before_top, before.find_layer(*key), after_top, after.find_layer(*key), before.dbu,
                              arguments.tile, arguments.threads)
        area = difference.area() * before.dbu * before.dbu
        changed = not difference.is_empty()
        rows.append((f"{key[0]}/{key[1]}", name, kind, before_counts.get(key, 0), after_counts.get(key, 0),
                     difference.count(), area, "changed" if changed else "unchanged"))
        print(f"{key[0]:>3}/{key[1]:<3} {name:<22} {kind:<8} {rows[-1][7]:<9} {area:12.3f} um2 "
              f"{time.time() - layer_start:6.1f} s", flush=True)
        if changed and kind == "base":
            failures.append(f"base layer {name} ({key[0]}/{key[1]}) differs over {area:.3f} um2 "
                            f"in {difference.count()} polygon(s)")

    # TABLE
    headings = ("Layer", "Name", "Class", "Shapes before", "Shapes after", "XOR polygons", "XOR area (um2)",
                "Result")
    cells = [headings] + [(row[0], row[1], row[2], str(row[3]), str(row[4]), str(row[5]), f"{row[6]:.3f}", row[7])
                          for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    changed_masks = sorted({row[1].split(".")[0] for row in rows if row[7] == "changed" and row[2] != "marking"})
    lines = [arguments.title, "=" * len(arguments.title), ""]
    lines.append(f"{arguments.before} against {arguments.after}, top cell {after_top.name}, compared "
                 f"layer by layer by an XOR of the flattened top cell in {arguments.tile:.0f} um tiles. Shape counts "
                 "are flat. Texts are compared by position.")
    lines.append("")
    lines.append("Masks that change: " + (", ".join(changed_masks) if changed_masks else "none") + ".")
    lines.append("")
    lines.append(rule)
    lines.append("  ".join(cell.ljust(width) for cell, width in zip(headings, widths)).rstrip())
    lines.append(rule)
    for line in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))

    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{len(rows)} layers compared in {time.time() - start:.0f} s, "
          f"{sum(1 for row in rows if row[7] == 'changed')} changed, table written to {arguments.output}")
    if failures:
        print(f"FAIL mask list: {len(failures)} base layer(s) differ, so the change is not metal-only")
        return 1
    print(f"PASS mask list: every base layer unchanged; masks that change: {', '.join(changed_masks) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
