#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys

CORNERS = (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C"))
MODES = ("func", "shift")
TREES = (("func", "core_clk"), ("func", "cpu_clk"), ("func", "rc_clk"), ("shift", "scan_clk"))


# READERS
# Each reader stops the script when its file or line is missing, so that no
# figure in the tables is a default.
def fail(message):
    sys.exit(f"FAIL {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path}: missing")
    with open(path) as handle:
        return handle.read()


def signoff_figures(path):
    report = json.loads(read_text(path))
    return report["figures"], report["verdict"]


def figure(figures, key, where):
    if key not in figures:
        fail(f"{where}: no figure {key}")
    return figures[key]


def clock_trees(checks):
    """{(session, tree): (insertion, skew)} from the own clock-tree check"""
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "check_clock_tree.py"), checks],
                            capture_output=True, text=True)
    trees = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if len(words) >= 5 and re.fullmatch(r"(func|shift)_(slow|typ|fast)", words[0]):
            trees[(words[0], words[1])] = (float(words[3]), float(words[4]))
    if not trees:
        fail(f"{checks}: the clock-tree check printed no tree")
    return trees


def hold_share(path):
    text = read_text(path)
    share = re.search(r"hold buffers and delay cells\s+(\d+)\s+([\d.]+)\s+([\d.]+)", text)
    typical = re.findall(r"^(func|shift)_typ\s+(-?[\d.]+)$", text, re.M)
    if not share or not typical:
        fail(f"{path}: no hold-share or typical-hold line")
    return int(share.group(1)), float(share.group(3)), min(float(value) for _, value in typical)


def placed_lookup(path):
    match = re.search(r"^slack (-?[\d.]+)$", read_text(path), re.M)
    if not match:
        fail(f"{path}: no slack line")
    return float(match.group(1))


def routed_lookup(folder):
    """Worst setup slack at the lookup's hit registers in the worst-paths run at the slow corner"""
    slacks = []
    for path in glob.glob(os.path.join(folder, "func_slow_1p08V_125C.paths")):
        for line in read_text(path).splitlines():
            if "u_hazard.group_hit" in line and " setup " in f" {line} ":
                numbers = re.findall(r"\s(-?\d+\.\d+)\s", f" {line} ")
                if numbers:
                    slacks.append(float(numbers[0]))
    if not slacks:
        fail(f"{folder}: no lookup path")
    return min(slacks)


def congestion(path):
    return len(re.findall(r"^violation type:", read_text(path), re.M))


def domain_budget(path):
    match = re.search(r"cpu_clk late at its pin:\s+limited by [\d.]+ ns, budget (-?[\d.]+) ns", read_text(path))
    if not match:
        fail(f"{path}: no cpu_clk late budget")
    return float(match.group(1))


# TABLES
def table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    line = "  ".join("=" * width for width in widths)
    out = [line]
    for index, row in enumerate(rows):
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            out.append(line)
    out.append(line)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("LABEL", "BUILD", "REPORT", "RUN"),
                        help="a release's layout folder of its record run, its sign-off report.json and the run")
    parser.add_argument("--no-global-route", action="append", default=[], metavar="LABEL",
                        help="a release laid out by an ECO, with no global route of its own")
    parser.add_argument("--paths", nargs=2, action="append", default=[], metavar=("LABEL", "FOLDER"),
                        help="a worst-paths folder of a release, for the routed lookup margin")
    arguments = parser.parse_args()

    paths = dict(arguments.paths)
    releases = []
    for label, build, report, run in arguments.release:
        figures, verdict = signoff_figures(report)
        releases.append({
            "label": label, "run": run, "figures": figures, "verdict": verdict,
            "where": report,
            "trees": clock_trees(os.path.join(build, "checks")),
            "hold": hold_share(os.path.join(build, "handoff", "hold_share.txt")),
            "placed_lookup": placed_lookup(os.path.join(build, "pnr", "reports", "hazard_lookup.txt")),
            "routed_lookup": routed_lookup(paths[label]) if label in paths else None,
            "congestion": (None if label in arguments.no_global_route else
                           congestion(os.path.join(build, "pnr", "reports", "global_route_congestion_repair.rpt"))),
            "budget": domain_budget(os.path.join(build, "skew", "domain_skew.txt")),
        })

    out = ["Generated by flow/release_compare.py from the record runs named below; not edited.", ""]
    out += [f"* Release {release['label']}: {release['run']}" for release in releases]
    out.append("")
    labels = [f"Release {release['label']}" for release in releases]

    # SLACK
    rows = [["Slack (ns)", "Corner"] + labels]
    for mode in MODES:
        for kind in ("setup", "hold"):
            for short, corner in CORNERS:
                key = f"{kind}_slack_{mode}_{corner}_ns"
                rows.append([f"{kind.capitalize()}, {mode}", short] +
                            [f"{figure(release['figures'], key, release['where']):+.3f}" for release in releases])
    out += ["Setup and hold at every corner and mode", "---------------------------------------", "", table(rows), ""]

    # CLOCK TREES
    rows = [["Clock tree (ns)", "Mode", "Figure"] + labels]
    for mode, tree in TREES:
        for name, index, pick in (("insertion, slow", 0, lambda values: values[0]),
                                  ("skew, worst corner", 1, max)):
            cells = []
            for release in releases:
                values = [release["trees"][(f"{mode}_{short}", tree)][index] for short, _ in CORNERS
                          if (f"{mode}_{short}", tree) in release["trees"]]
                if len(values) != len(CORNERS):
                    fail(f"release {release['label']}: {tree} in {mode} lacks a corner")
                cells.append(f"{pick(values):.3f}")
            rows.append([tree, mode, name] + cells)
    out += ["Insertion delay and skew by clock and mode", "------------------------------------------", "",
            table(rows), ""]

    # OTHER TARGETS
    rows = [["Figure"] + labels]
    rows.append(["Hold buffers and delay cells"] +
                [f"{release['hold'][0]:,} ({release['hold'][1]:.2f}%)" for release in releases])
    rows.append(["Typical-corner hold (ns)"] + [f"{release['hold'][2]:+.3f}" for release in releases])
    rows.append(["Hazard lookup, placed (ns)"] + [f"{release['placed_lookup']:+.3f}" for release in releases])
    rows.append(["Hazard lookup, routed (ns)"] +
                [("--" if release["routed_lookup"] is None else f"{release['routed_lookup']:+.3f}")
                 for release in releases])
    rows.append(["Congested gcells after repair"] +
                [("-- (ECO)" if release["congestion"] is None else str(release["congestion"])) for release in releases])
    rows.append(["cpu_clk late allowance at the pins (ns)"] + [f"{release['budget']:.3f}" for release in releases])
    for key, name, form in (("ir_drop_pct", "Static IR drop (%)", "{:.2f}"),
                            ("ir_drop_mv", "Static IR drop (mV)", "{:.2f}"),
                            ("power_mw", "Power at the workload (mW)", "{:.2f}"),
                            ("cell_area_um2", "Cell area (um2)", "{:,.0f}"),
                            ("synth_cells", "Synthesized cells", "{:,}"),
                            ("placed_cells", "Placed cells", "{:,}"),
                            ("registers", "Registers", "{:,}"),
                            ("wire_length_um", "Wire length (um)", "{:,.0f}")):
        rows.append([name] + [form.format(figure(release["figures"], key, release["where"])) for release in releases])
    rows.append(["Sign-off verdict"] + [release["verdict"] for release in releases])
    out += ["Other targets", "-------------", "", table(rows), ""]
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
