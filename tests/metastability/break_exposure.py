#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy the elastic buffer with its data pointer published in the same cycle as its mark pointer")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        lines = handle.readlines()

    # The Gray data pointer takes the write pointer itself, not its delayed copy
    pattern = re.compile(r"^(\s*)write_gray <= to_gray\(write_expose\[EXPOSE_DELAY-1\]\);$")
    found = [index for index, line in enumerate(lines) if pattern.match(line.rstrip("\n"))]
    if len(found) != 1:
        sys.exit(f"{len(found)} publications of the data pointer in {arguments.source}, expected one")
    index = found[0]
    before = lines[index].strip()
    indent = pattern.match(lines[index].rstrip("\n")).group(1)
    lines[index] = f"{indent}write_gray <= to_gray(write_pointer);\n"

    with open(arguments.output, "w") as handle:
        handle.writelines(lines)
    print(f"{arguments.output}: line {index + 1}: {before} -> {lines[index].strip()}")


if __name__ == "__main__":
    main()
