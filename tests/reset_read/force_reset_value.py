#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a unit with the reset value of one register changed")
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("value", help="the new reset value, such as 1'b1")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    # The reset branch assigns a constant, the other branches an expression
    pattern = re.compile(r"(\s*" + re.escape(arguments.register) + r"\s*<=\s*)('0|'1|\d*'[bdh][0-9a-fA-F_]+|\d+)(\s*;\s*)$")
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit(f"{len(found)} constant assignments of {arguments.register} in {arguments.source}, expected one")
    index = found[0]
    context = "".join(lines[max(0, index - 3):index])
    if not re.search(r"if\s*\(\s*!\s*\w*rst_n\w*\s*\)", context):
        sys.exit(f"line {index + 1} of {arguments.source} is not in a reset branch")

    before = lines[index].strip()
    match = pattern.match(lines[index])
    lines[index] = f"{match.group(1)}{arguments.value}{match.group(3)}"
    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.output}: line {index + 1}: {before} -> {lines[index].strip()}")


if __name__ == "__main__":
    main()
