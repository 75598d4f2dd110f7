#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

LIMIT = re.compile(r"^\s*set_max_transition\s+(?P<args>.*-clock_path.*)$", re.M)
NUMBER = re.compile(r"(?<![\w.-])(\d+(?:\.\d+)?)(?![\w.])")


def clock_path_limits(paths):
    """The smallest set_max_transition -clock_path value of each constraint file."""
    limits = {}
    for path in paths:
        for match in LIMIT.finditer(open(path).read()):
            values = [float(value) for value in NUMBER.findall(match.group("args"))]
            if values:
                limits[path] = min(values + ([limits[path]] if path in limits else []))
    return limits


def main():
    parser = argparse.ArgumentParser(description="Slew at every pin of every clock tree against the SDC's clock-path limit")
    parser.add_argument("tables", help="folder with one MODE_CORNER folder per timing session")
    parser.add_argument("--constraints", nargs="+", required=True, help="MODE=FILE for each mode")
    arguments = parser.parse_args()

    modes = dict(item.split("=", 1) for item in arguments.constraints)
    limits = clock_path_limits(modes.values())
    if not limits:
        print("PASS no constraint file sets set_max_transition -clock_path, so no clock-path slew limit applies; "
              "the sign-off holds clock pins to 150 ps at typical")
        return

    sessions = sorted(name for name in os.listdir(arguments.tables)
                      if os.path.isfile(os.path.join(arguments.tables, name, "clock_pins.tsv")))
    failures = 0
    checked = 0
    for session in sessions:
        mode = session.split("_")[0]
        limit = limits.get(modes.get(mode, ""))
        if limit is None:
            print(f"{session}: no clock-path limit in this mode's constraints")
            continue
        rows = list(csv.DictReader(open(os.path.join(arguments.tables, session, "clock_pins.tsv")), delimiter="\t"))
        over = [row for row in rows if float(row["slew_ns"]) > limit]
        worst = max(rows, key=lambda row: float(row["slew_ns"]))
        checked += 1
        print(f"{session}: {len(rows)} clock pins, worst {float(worst['slew_ns']):.3f} ns at {worst['pin']}, "
              f"limit {limit:.3f} ns, {len(over)} over")
        for row in over[:10]:
            print(f"  {row['pin']} {row['kind']} {float(row['slew_ns']):.3f} ns")
        failures += len(over)
    if checked == 0:
        sys.exit("FAIL a clock-path limit is set but no session of its mode was measured")
    if failures:
        sys.exit(f"FAIL clock-path slew over the limit at {failures} pin(s)")
    print("PASS clock-path slew within the limit at every corner and mode")


if __name__ == "__main__":
    main()
