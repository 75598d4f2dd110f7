#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import sys

from worst_paths import run_session

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
PAIRS = (("core_clk", "cpu_clk"), ("cpu_clk", "core_clk"))


def worst(paths, capture, check):
    slacks = [path["slack"] for path in paths if path["group"] == capture and path["check"] == check]
    return min(slacks) if slacks else None


def main():
    parser = argparse.ArgumentParser(description="core_clk to cpu_clk skew that the top may spend at the pins")
    parser.add_argument("signoff", help="the sign-off's output folder of the block")
    parser.add_argument("--out", required=True, help="folder for the sessions' inputs, reports and the table")
    parser.add_argument("--margin", type=float, default=0.05, help="ns kept back from each slack")
    parser.add_argument("--jobs", type=int, default=3, help="timing sessions at one time")
    parser.add_argument("--min-late", type=float, help="ns of late cpu_clk that the budget must allow at least")
    parser.add_argument("--table", action="store_true",
                        help="judge the table already in --out instead of timing the run again")
    arguments = parser.parse_args()
    if arguments.table:
        judge_table(os.path.join(arguments.out, "domain_skew.txt"), arguments.min_late)
        return
    signoff = os.path.abspath(arguments.signoff)
    os.makedirs(arguments.out, exist_ok=True)

    # SESSIONS
    # One functional session a corner, with the sign-off's parasitics and constraints
    requests = [f"{launch}-{capture}-{delay} {delay} clock {launch} clock {capture}"
                for launch, capture in PAIRS for delay in ("max", "min")]
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {corner: pool.submit(run_session, signoff, "func", corner, requests, arguments.out)
                   for corner in CORNERS}
        answers = {corner: future.result() for corner, future in futures.items()}

    # SLACK TABLE
    slack = {}
    lines = [f"sign-off run: {signoff}", f"{'corner':<18} {'launch':<9} {'capture':<9} {'setup_ns':>9} {'hold_ns':>9}"]
    for corner in CORNERS:
        for launch, capture in PAIRS:
            setup = worst(answers[corner][f"{launch}-{capture}-max"], capture, "setup")
            hold = worst(answers[corner][f"{launch}-{capture}-min"], capture, "hold")
            if setup is None or hold is None:
                sys.exit(f"FAIL no {launch} to {capture} path at {corner}")
            slack[(corner, launch, capture, "setup")] = setup
            slack[(corner, launch, capture, "hold")] = hold
            lines.append(f"{corner:<18} {launch:<9} {capture:<9} {setup:>9.3f} {hold:>9.3f}")

    # BUDGET
    # cpu_clk arriving later at its pin adds to setup and takes from hold of
    # core_clk to cpu_clk paths, and the reverse for cpu_clk to core_clk
    late = min(min(slack[(corner, "core_clk", "cpu_clk", "hold")], slack[(corner, "cpu_clk", "core_clk", "setup")])
               for corner in CORNERS)
    early = min(min(slack[(corner, "core_clk", "cpu_clk", "setup")], slack[(corner, "cpu_clk", "core_clk", "hold")])
                for corner in CORNERS)
    lines.append(f"cpu_clk late at its pin:  limited by {late:.3f} ns, budget {late - arguments.margin:.3f} ns "
                 f"after a margin of {arguments.margin:.3f} ns")
    lines.append(f"cpu_clk early at its pin: limited by {early:.3f} ns, budget {early - arguments.margin:.3f} ns "
                 f"after a margin of {arguments.margin:.3f} ns")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "domain_skew.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    if late <= arguments.margin or early <= arguments.margin:
        sys.exit("FAIL the paths between core_clk and cpu_clk leave no skew to the top")
    if arguments.min_late is not None:
        judge_table(os.path.join(arguments.out, "domain_skew.txt"), arguments.min_late)


# The late budget against the allowance that the integration notes give the top
def judge_table(path, min_late):
    if min_late is None:
        sys.exit("FAIL no allowance to judge the table against")
    budgets = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"cpu_clk late at its pin: .* budget (-?[0-9.]+) ns", line)
            if match:
                budgets.append(float(match.group(1)))
    if len(budgets) != 1:
        sys.exit(f"FAIL {path} gives {len(budgets)} late budgets")
    if budgets[0] < min_late:
        sys.exit(f"FAIL cpu_clk late budget {budgets[0]:.3f} ns is under the allowance of {min_late:.3f} ns")
    print(f"cpu_clk late budget {budgets[0]:.3f} ns holds the allowance of {min_late:.3f} ns")


if __name__ == "__main__":
    main()
