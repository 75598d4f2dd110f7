#!/usr/bin/env python3
"""Writes a copy of the hazard tracker whose bc_full rises two places early, a design that the bench's
fill checks must reject."""

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
arguments = parser.parse_args()

text = open(arguments.source).read()
mark = "(HAZARD_ENTRIES - 2);"
if text.count(mark) != 1:
    sys.exit(f"FAIL {arguments.source}: the full mark {mark} is not there exactly once")
open(arguments.copy, "w").write(text.replace(mark, "(HAZARD_ENTRIES - 4);"))
