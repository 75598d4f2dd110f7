#!/usr/bin/env python3
import argparse
import glob
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Add up the reset-read counts of a set of bench runs and fail on a missing run or register")
    parser.add_argument("folder", help="folder with one NAME.counts file a run")
    parser.add_argument("--design", default="design.json", help="the runs that must be there")
    parser.add_argument("--run", action="append", default=[], help="another run that must be there")
    parser.add_argument("--bench-miss", action="append", default=[],
                        help="a run whose bench verdict fails for a listed reason of its own")
    arguments = parser.parse_args()

    with open(arguments.design) as handle:
        design = json.load(handle)
    expected = [plusargs.split("=", 1)[1] for plusargs in design["bench"]["plusargs"]] + arguments.run

    # RUNS
    problems = []
    runs = {}
    for run in expected:
        path = os.path.join(arguments.folder, run + ".counts")
        if not os.path.exists(path):
            problems.append(f"{run}: no counts, the check did not run")
            continue
        rows = {}
        with open(path) as handle:
            for line in handle:
                fields = [field.strip() for field in line.split("|")]
                if len(fields) == 5:
                    rows[fields[0]] = [int(field) for field in fields[1:]]
        runs[run] = rows

        # The bench's own verdict and the trackers' messages, from its log
        log = os.path.join(arguments.folder, f"test={run}.log")
        lines = []
        if os.path.exists(log):
            with open(log) as handle:
                lines = [line.strip() for line in handle if line.strip()]
        for line in lines:
            if "reset read: " in line:
                problems.append(f"{run}: {line}")
        bench_passed = bool(lines) and lines[-1] == "BENCH PASS"
        if run in arguments.bench_miss:
            print(f"{run}: bench {'passed' if bench_passed else 'failed'}, listed as a miss of the bench")
            if bench_passed:
                problems.append(f"{run}: listed as a bench miss but passed, take it off the list")
        elif not bench_passed:
            problems.append(f"{run}: the bench failed")
    extra = sorted(set(os.path.basename(path)[:-7] for path in glob.glob(os.path.join(arguments.folder, "*.counts")))
                   - set(expected))
    if extra:
        problems.append(f"counts of runs that were not asked for: {', '.join(extra)}")

    # REGISTERS
    # Every run must report the same registers, and each must be read in at
    # least one run, or the check proved nothing about it.
    names = sorted(set(name for rows in runs.values() for name in rows))
    if not names:
        problems.append("no register was reported")
    for run, rows in runs.items():
        missing = [name for name in names if name not in rows]
        if missing:
            problems.append(f"{run}: no counts for {', '.join(missing)}")

    width = max([len(name) for name in names] + [8])
    print(f"{'register':<{width}}  {'runs read':>9}  {'reads':>9}  {'loads':>9}  {'resets':>6}  {'early':>5}")
    for name in names:
        totals = [0, 0, 0, 0]
        read_runs = 0
        for rows in runs.values():
            counts = rows.get(name, [0, 0, 0, 0])
            totals = [total + count for total, count in zip(totals, counts)]
            read_runs += counts[0] > 0
        print(f"{name:<{width}}  {read_runs:>9}  {totals[0]:>9}  {totals[1]:>9}  {totals[2]:>6}  {totals[3]:>5}")
        if totals[0] == 0:
            problems.append(f"{name}: never read in {len(runs)} runs")
        if totals[3] > 0:
            problems.append(f"{name}: read {totals[3]} times before its first load after a reset")

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"RESET READ PASS: {len(names)} registers, {len(runs)} runs")


if __name__ == "__main__":
    main()
