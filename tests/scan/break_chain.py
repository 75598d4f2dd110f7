#!/usr/bin/env python3
import argparse
import re
import sys

from chain_lengths import read_chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def scan_input(lines, name):
    """Line index and net of the SCD connection of one instance"""
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(verilog_name(name)) + r"\s*\(")
    for start, line in enumerate(lines):
        if pattern.match(line):
            break
    else:
        sys.exit(f"instance {name} is not in the netlist")
    for index in range(start, len(lines)):
        found = re.search(r"\.SCD\((.*?)\)\s*[,)]", lines[index])
        if found:
            return index, found.group(1)
        if lines[index].rstrip().endswith(");"):
            break
    sys.exit(f"instance {name} has no SCD connection")


def main():
    parser = argparse.ArgumentParser(
        description="Copy a netlist with one flop of a chain bypassed, so that the chain is one flop short")
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain list written at stitching")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    arguments = parser.parse_args()

    flops = read_chains(arguments.chains)[arguments.chain]
    if len(flops) < 3:
        sys.exit(f"chain {arguments.chain} is too short to break")
    middle = len(flops) // 2
    with open(arguments.netlist) as handle:
        lines = handle.readlines()

    # The middle flop takes its scan input from where its predecessor takes its own
    _, previous_net = scan_input(lines, flops[middle - 1])
    index, net = scan_input(lines, flops[middle])
    lines[index] = lines[index].replace(f".SCD({net})", f".SCD({previous_net})", 1)
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"chain {arguments.chain}: {flops[middle]} now shifts beside {flops[middle - 1]}, "
          f"{len(flops) - 1} flops from scan_in to scan_out")


if __name__ == "__main__":
    main()
