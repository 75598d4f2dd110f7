#!/usr/bin/env python3
import argparse
import re
import sys

# Written around the tracker's own compare function, with the same ports as
# release 1.2's compare in range_cover_1_2.sv
HEADER = """// The range compare of the hazard tracker, taken from {source} by range_cover.py.
module range_cover (
  input  logic [47:0] start,
  input  logic [7:0]  count,
  input  logic [47:0] lba,
  output logic        cover
);

"""
FOOTER = """
  logic [48:0] stop;

  assign stop = {1'b0, start} + {41'd0, count};
  assign cover = covers(start, stop, lba);

endmodule
"""


def main():
    parser = argparse.ArgumentParser(
        description="Write the hazard tracker's range compare function as a module of its own")
    parser.add_argument("source", help="the tracker, such as rtl/fmt_hazard.sv")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.source) as handle:
        text = handle.read()

    found = re.findall(r"^[ \t]*function automatic logic covers\(.*?^[ \t]*endfunction[ \t]*\n", text, re.S | re.M)
    if len(found) != 1:
        sys.exit(f"{arguments.source}: expected one function covers, found {len(found)}")
    with open(arguments.output, "w") as handle:
        handle.write(HEADER.format(source=arguments.source) + found[0] + FOOTER)


if __name__ == "__main__":
    main()
