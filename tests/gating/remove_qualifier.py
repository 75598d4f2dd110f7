#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a unit with the qualifier removed from the enable of one clock gate")
    parser.add_argument("source")
    parser.add_argument("gate", help="instance name of the fmt_clock_gate")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    # The gate and the signal on its enable
    starts = [index for index, line in enumerate(lines)
              if re.match(r"\s*fmt_clock_gate\s+" + re.escape(arguments.gate) + r"\s*\(", line)]
    if len(starts) != 1:
        sys.exit(f"{len(starts)} gates named {arguments.gate} in {arguments.source}, expected one")
    enable_index = None
    for index in range(starts[0], len(lines)):
        found = re.match(r"(\s*\.enable\s*\()\s*(\w+)\s*(\)\s*,?)\s*$", lines[index])
        if found:
            enable_index = index
            break
        if lines[index].strip().startswith(");"):
            break
    if enable_index is None:
        sys.exit(f"the enable of {arguments.gate} is not a single signal")
    signal = found.group(2)

    # The signal is its qualifier ANDed with the rest; the gate keeps the rest
    pattern = re.compile(r"\s*assign\s+" + re.escape(signal) + r"\s*=\s*(\w+)\s*&&\s*(.+?);\s*$")
    terms = [pattern.match(line) for line in lines if pattern.match(line)]
    if len(terms) != 1:
        sys.exit(f"{len(terms)} assignments of {signal} as a qualifier AND the rest, expected one")
    qualifier, rest = terms[0].group(1), terms[0].group(2)

    # An OR outside parentheses would bind the qualifier to part of the rest only
    depth = 0
    for index, character in enumerate(rest):
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and rest.startswith("||", index):
            sys.exit(f"{signal} = {qualifier} && {rest} has an OR outside parentheses")

    before = lines[enable_index].strip()
    lines[enable_index] = f"{found.group(1)}{rest}{found.group(3)}\n"
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.output}: line {enable_index + 1}: {before} -> {lines[enable_index].strip()} "
          f"({qualifier} removed)")


if __name__ == "__main__":
    main()
