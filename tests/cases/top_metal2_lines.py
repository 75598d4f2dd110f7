#!/usr/bin/env python3

import sys

import klayout.db as pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("top_metal2_lines")
layer = layout.layer(134, 0)
top.shapes(layer).insert(pya.DBox(0, 0, 60, 6))
top.shapes(layer).insert(pya.DBox(0, 9, 60, 12))
layout.write(sys.argv[1])
