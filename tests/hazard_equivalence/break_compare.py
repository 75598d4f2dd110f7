#!/usr/bin/env python3
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy the hazard tracker with the range compare blind to a carry out of the low byte")
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    # Without the step, a range across a 256 boundary no longer covers the LBAs above it
    line = "upper_step = stop[8] ^ start[8];"
    if text.count(line) != 1:
        sys.exit(f"{arguments.source}: expected one line '{line}', found {text.count(line)}")
    with open(arguments.output, "w") as handle:
        handle.write(text.replace(line, "upper_step = 1'b0;"))


if __name__ == "__main__":
    main()
