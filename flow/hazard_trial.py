#!/usr/bin/env python3
"""Table of the hazard table size trial: size, utilization and lookup slack for each entry count."""
import argparse
import re
import sys


def liberty_cells(path):
    areas = {}
    registers = set()
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
                continue
            if name and re.match(r"\s*(ff|latch)\s*\(", line):
                registers.add(name)
    if not areas:
        sys.exit(f"{path}: no cell areas read")
    return areas, registers


def netlist_cells(path, areas):
    counts = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S", line)
            if found:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    unknown = sorted(master for master in counts if master.startswith("sg13g2_") and master not in areas)
    if unknown:
        sys.exit(f"{path}: no area for {', '.join(unknown)}")
    if not counts:
        sys.exit(f"{path}: no cells read")
    return counts


def read_pairs(path, keys):
    values = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] in keys and words[0] not in values:
                values[words[0]] = words[1]
    missing = [key for key in keys if key not in values]
    if missing:
        sys.exit(f"{path}: {', '.join(missing)} missing")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="the cell library, for areas and registers")
    parser.add_argument("--out", required=True)
    parser.add_argument("runs", nargs="+", metavar="ENTRIES:FOLDER")
    arguments = parser.parse_args()

    areas, register_masters = liberty_cells(arguments.liberty)
    rows = []
    for run in arguments.runs:
        entries, _, folder = run.partition(":")
        counts = netlist_cells(f"{folder}/syn/moraine_fmt.v", areas)
        cells = sum(count for master, count in counts.items() if master.startswith("sg13g2_"))
        registers = sum(count for master, count in counts.items() if master in register_masters)
        area = sum(areas[master] * count for master, count in counts.items() if master.startswith("sg13g2_"))
        utilization = read_pairs(f"{folder}/pnr/reports/utilization.txt", ["global_placement"])
        lookup = read_pairs(f"{folder}/pnr/reports/hazard_lookup.txt", ["slack", "endpoint", "placed_cell_area", "hop_pin_to_stage", "hop_hit_onward"])
        rows.append([entries, f"{cells:,}", f"{registers:,}", f"{area:,.0f}",
                     f"{float(lookup['placed_cell_area']):,.0f}",
                     f"{100 * float(utilization['global_placement']):.2f}", f"{float(lookup['slack']):+.3f}",
                     f"{float(lookup['hop_pin_to_stage']):+.3f} / {float(lookup['hop_hit_onward']):+.3f}"])

    header = ["Entries", "Cells", "Registers", "Cell area (um2)", "Placed cell area (um2)", "Utilization (%)", "Lookup slack (ns)", "Hops in / out (ns)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
