#!/usr/bin/env python3

import argparse
import re
import sys

NUMBER = re.compile(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?")


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    sys.exit(f"unclosed group from line {start + 1}")


def shifted(line, delta):
    # Only the quoted table rows change, never an index or a template name
    return re.sub(r'"([^"]*)"', lambda match: '"' + NUMBER.sub(
        lambda number: f"{float(number.group(0)) + delta:.5f}", match.group(1)) + '"', line)


def main():
    parser = argparse.ArgumentParser(description="Copy of a Liberty view with one timing arc of one pin shifted")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    parser.add_argument("--delta", type=float, required=True, help="ns added to every value of the arc")
    arguments = parser.parse_args()

    lines = open(arguments.liberty).read().split("\n")
    header = f'pin("{arguments.pin}")'
    starts = [index for index, line in enumerate(lines) if line.replace(" ", "").startswith(header)]
    if len(starts) != 1:
        sys.exit(f"expected one pin {arguments.pin}, found {len(starts)}")
    pin_end = group_end(lines, starts[0])

    edited = 0
    index = starts[0]
    while index < pin_end:
        if lines[index].strip().startswith("timing()"):
            end = group_end(lines, index)
            group = lines[index:end + 1]
            if any(re.search(rf"timing_type\s*:\s*{arguments.timing_type}\s*;", line) for line in group):
                in_values = False
                for row in range(index, end + 1):
                    in_values = in_values or "values(" in lines[row]
                    if in_values:
                        lines[row] = shifted(lines[row], arguments.delta)
                        in_values = not lines[row].rstrip().endswith(");")
                edited += 1
            index = end
        index += 1

    if edited != 1:
        sys.exit(f"expected one {arguments.timing_type} arc on pin {arguments.pin}, found {edited}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{arguments.output}: {arguments.timing_type} of {arguments.pin} shifted by {arguments.delta:+.3f} ns")


if __name__ == "__main__":
    sys.exit(main())
