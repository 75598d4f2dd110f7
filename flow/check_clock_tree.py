#!/usr/bin/env python3

import argparse
import csv
import os
import sys

FUNCTIONAL_CLOCKS = ("core_clk", "cpu_clk", "rc_clk")


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def sinks(rows):
    return [row for row in rows if row["kind"] in ("register", "macro")]


def table_sessions(folder):
    return sorted(name for name in os.listdir(folder)
                  if os.path.isfile(os.path.join(folder, name, "clock_pins.tsv")))


def register_domains(folder, sessions):
    # A register's functional clock, from a functional session, names its tree in shift too
    domain = {}
    for session in sessions:
        if session.startswith("func_"):
            for row in sinks(read_table(os.path.join(folder, session, "clock_pins.tsv"))):
                domain[row["pin"]] = row["clock"]
    return domain


def session_trees(rows, domain):
    trees = {}
    for row in rows:
        trees.setdefault(row["clock"], []).append(row)
        if row["clock"] not in FUNCTIONAL_CLOCKS and row["pin"] in domain:
            trees.setdefault(domain[row["pin"]], []).append(row)
    return trees


def tree_figures(members):
    # Insertion delay is the latest late arrival; skew spreads the midpoints
    insertion = max(float(row["late_ns"]) for row in members)
    middles = [(float(row["early_ns"]) + float(row["late_ns"])) / 2 for row in members]
    skew = max(middles) - min(middles)
    macros = [(float(row["early_ns"]) + float(row["late_ns"])) / 2 for row in members if row["kind"] == "macro"]
    return insertion, skew, macros


def folder_figures(folder):
    """{(session, tree): (sinks, insertion, skew, macro midpoints)} of a folder of tables"""
    sessions = table_sessions(folder)
    domain = register_domains(folder, sessions)
    figures = {}
    for session in sessions:
        rows = sinks(read_table(os.path.join(folder, session, "clock_pins.tsv")))
        for tree, members in session_trees(rows, domain).items():
            figures[(session, tree)] = (len(members), *tree_figures(members))
    return figures, domain


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of each functional clock at every corner and mode")
    parser.add_argument("tables", help="folder with one MODE_CORNER folder per timing session")
    parser.add_argument("--insertion-limit", type=float, default=2.7)
    parser.add_argument("--skew-limit", type=float, default=0.6)
    parser.add_argument("--spares", help="the hand-off list of spares, whose flops must be no clock sink")
    arguments = parser.parse_args()

    if not table_sessions(arguments.tables):
        sys.exit(f"FAIL no clock tables in {arguments.tables}")
    figures, domain = folder_figures(arguments.tables)

    failures = 0
    print(f"{'session':<12} {'tree':<10} {'sinks':>6} {'insertion_ns':>13} {'skew_ns':>8} {'macro_ns':>15}  verdict")
    for session, tree in sorted(figures):
        count, insertion, skew, macros = figures[(session, tree)]
        macro_text = f"{min(macros):.3f}..{max(macros):.3f}" if macros else "-"
        problems = []
        if insertion > arguments.insertion_limit:
            problems.append(f"insertion over {arguments.insertion_limit}")
        if skew > arguments.skew_limit:
            problems.append(f"skew over {arguments.skew_limit}")
        failures += len(problems)
        verdict = "FAIL " + ", ".join(problems) if problems else "ok"
        print(f"{session:<12} {tree:<10} {count:>6} {insertion:>13.3f} {skew:>8.3f} {macro_text:>15}  {verdict}")

    # Free spare flops take no clock, so no table may hold one of their pins.
    # A spare that an ECO has used (marked so in the list) is an ordinary sink.
    if arguments.spares:
        with open(arguments.spares) as handle:
            handle.readline()
            rows = list(csv.DictReader(handle))
        spares = {row["instance"]: row["kind"] for row in rows if row.get("use", "free") != "used"}
        used = sorted(row["instance"] for row in rows if row.get("use", "free") == "used")
        flops = sum(1 for kind in spares.values() if kind == "flop")
        clocked = set()
        used_clocked = set()
        for session in table_sessions(arguments.tables):
            for row in read_table(os.path.join(arguments.tables, session, "clock_pins.tsv")):
                instance = row["pin"].rsplit("/", 1)[0]
                if instance in spares:
                    clocked.add(row["pin"])
                elif instance in used:
                    used_clocked.add(row["pin"])
        if clocked:
            print(f"FAIL spare pins on a clock network: {', '.join(sorted(clocked)[:4])} ({len(clocked)} in all)")
            failures += 1
        else:
            print(f"spares: {flops} free spare flops and {len(spares) - flops} other free spares listed, none on a "
                  "clock network in any session, so none is counted above")
        if used:
            print(f"used spares: {len(used)} listed, counted above as sinks where clocked: "
                  f"{', '.join(sorted(used_clocked)) or 'none'}")

    for clock in FUNCTIONAL_CLOCKS:
        if clock not in domain.values():
            print(f"FAIL {clock} has no sinks in any functional session")
            failures += 1
    if failures:
        sys.exit(f"FAIL clock trees: {failures} limit(s) broken")
    print("PASS clock trees: insertion delay and skew within limits at every corner and mode")


if __name__ == "__main__":
    main()
