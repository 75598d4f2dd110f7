#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from worst_paths import data_path, parse_report

LABELS = {"6_detail_place": "Detailed placement", "8_cts": "After the clock tree"}


def read_classes(path):
    """Lines of a class table: key, label, endpoints, failing, worst slack, start, end."""
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle.read().splitlines():
            key, label, endpoints, failing, worst, start, end = line.split("\t")
            rows[key] = {"label": label, "endpoints": int(endpoints), "failing": int(failing),
                         "worst": None if worst == "-" else float(worst), "start": start, "end": end}
    return rows


def read_paths(path):
    found = {}
    with open(path) as handle:
        for part in handle.read().split("REQUEST ")[1:]:
            key, _, text = part.partition("\n")
            paths = parse_report(text)
            if paths:
                found[key] = paths[0]
    return found


def figures(path, bare):
    """Depth, buffers, data path, wire RC and what the wires add, as worst_paths.py gives them."""
    if path is None:
        return None
    own = data_path(path)
    added = own["total"] - data_path(bare)["total"] if bare is not None else None
    return {"depth": own["depth"], "buffers": own["buffers"], "total": own["total"], "wire": own["wire"], "added": added}


def share(value, total):
    if value is None:
        return "--"
    return f"{value:.2f} ({100.0 * value / total:.0f}%)" if total > 0 else f"{value:.2f}"


def slack(value):
    return "--" if value is None else f"{value:+.3f}"


def table(header, rows):
    # A word that ends in an underscore (the port prefixes) would be a link
    rows = [[re.sub(r"_(?=\s|$)", r"\\_", cell) for cell in row] for row in rows]
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def stage(trial, checkpoint):
    classes = read_classes(os.path.join(trial, f"{checkpoint}.tsv"))
    on_time = read_classes(os.path.join(trial, f"{checkpoint}_gates_on_time.tsv"))
    paths = read_paths(os.path.join(trial, f"{checkpoint}.paths"))
    bare = read_paths(os.path.join(trial, f"{checkpoint}_bare.paths"))

    # Named classes in table order, then the other register groups that fail
    # in either timing, then the rest of them in one line
    keys = [key for key in classes if not key.startswith("other ")]
    others = [key for key in classes if key.startswith("other ")]
    failing_others = sorted((key for key in others
                             if classes[key]["failing"] > 0 or on_time.get(key, {}).get("failing", 0) > 0),
                            key=lambda key: classes[key]["worst"])
    rest = [key for key in others if key not in failing_others]

    rows = []
    for key in keys + failing_others:
        row = classes[key]
        label = row["label"]
        cells = [label, str(row["endpoints"]), str(row["failing"]), slack(row["worst"])]
        if on_time:
            cells += [str(on_time[key]["failing"]), slack(on_time[key]["worst"])]
        found = figures(paths.get(key), bare.get(key))
        if found is None:
            cells += ["--", "--", "--", "--"]
        else:
            cells += [f"{found['depth']} ({found['buffers']})", f"{found['total']:.2f}",
                      share(found["wire"], found["total"]), share(found["added"], found["total"])]
        rows.append(cells)
    if rest:
        worst = min(rest, key=lambda key: classes[key]["worst"])
        cells = ["other, all else", str(sum(classes[key]["endpoints"] for key in rest)),
                 str(sum(classes[key]["failing"] for key in rest)), slack(classes[worst]["worst"])]
        if on_time:
            cells += [str(sum(on_time[key]["failing"] for key in rest if key in on_time)),
                      slack(min(on_time[key]["worst"] for key in rest if key in on_time))]
        found = figures(paths.get(worst), bare.get(worst))
        cells += [f"{found['depth']} ({found['buffers']})", f"{found['total']:.2f}",
                  share(found["wire"], found["total"]), share(found["added"], found["total"])]
        rows.append(cells)

    header = ["Class", "Endpoints", "Failing", "Worst (ns)"]
    if on_time:
        header += ["Failing, on time", "Worst, on time"]
    header += ["Depth (buffers)", "Data path (ns)", "Wire RC (ns)", "Wires add (ns)"]
    title = LABELS.get(checkpoint, checkpoint)
    lines = [title, "-" * len(title), "", table(header, rows), ""]
    lines.append("Worst paths:")
    for key in keys + failing_others + ([worst] if rest else []):
        if classes[key]["worst"] is not None:
            lines.append(f"  {classes[key]['label']}: {classes[key]['start']} -> {classes[key]['end']} "
                         f"{classes[key]['worst']:+.4f}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="setup slack by class of the speed trial, one table a checkpoint")
    parser.add_argument("trial", help="folder of the timing sessions' tables and paths")
    parser.add_argument("checkpoints", nargs="+", help="checkpoints in the order of the tables")
    parser.add_argument("--out", required=True, help="file for the tables")
    arguments = parser.parse_args()
    text = "\n".join(stage(arguments.trial, checkpoint) for checkpoint in arguments.checkpoints)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
