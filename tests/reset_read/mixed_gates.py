#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="List the clock gates of a synthesized netlist that clock registers with and without a reset")
    parser.add_argument("netlist")
    parser.add_argument("--expect", type=int, help="fail unless exactly this many gates are found")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    # GATES BY THEIR OUTPUT NET
    gates = {}
    for found in re.finditer(r"sg13g2_slgcp_1\s+(\S+)\s*\((.*?)\);", text, re.S):
        output = re.search(r"\.GCLK\(([^)]*)\)", found.group(2)).group(1).strip()
        gates[output] = found.group(1).lstrip("\\")

    # REGISTERS ON EACH GATE
    # Synthesis names a register without a reset $_DFF_P_ or $_DFFE_P..., and
    # one with a reset or set by its polarities ($_DFF_PN0_, $_DFF_PP1_, ...).
    groups = collections.defaultdict(lambda: {"reset": set(), "no reset": set()})
    for found in re.finditer(r"(sg13g2_\w*df\w*)\s+(\S+)\s*\((.*?)\);", text, re.S):
        clock = re.search(r"\.CLK\(([^)]*)\)", found.group(3))
        if not clock or clock.group(1).strip() not in gates:
            continue
        name = found.group(2).lstrip("\\")
        kind = "reset" if re.search(r"\$_S?DFFE?_P[NP][01]", name) else "no reset"
        register = re.sub(r"\[\d+\]", "", name.split("$")[0])
        groups[gates[clock.group(1).strip()]][kind].add(register)

    mixed = sorted(gate for gate, group in groups.items() if group["reset"] and group["no reset"])
    for gate in mixed:
        print(gate)
        print(f"    reset:    {', '.join(sorted(groups[gate]['reset']))}")
        print(f"    no reset: {', '.join(sorted(groups[gate]['no reset']))}")
    print(f"{len(mixed)} of {len(gates)} gates clock registers with and without a reset")
    if arguments.expect is not None and len(mixed) != arguments.expect:
        sys.exit(f"expected {arguments.expect}")


if __name__ == "__main__":
    main()
