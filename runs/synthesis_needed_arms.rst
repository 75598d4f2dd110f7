Unknown values after reset
==========================

The synthesis of commit 8c3e661 warned that, in its own runs from power-up on drawn inputs, the cells gave
x at a clock gate and an SRAM enable where the RTL has a value. The x comes from registers such as
``u_checker.check_req`` that select between two arms that agree while the select is still unknown. A
simulator of the RTL gives the common value there, the cells do not.

We let synthesis build such choices from what both arms give wherever its runs show the difference. The
second build found x on the output ``bm_rd_last`` and on 11 more points, so a four-state simulation of the
old netlist would have shown an unknown control output after reset.

==================  ======  =========  ===========  ========  ========
Run                 Cells   Registers  Area (um2)   WNS (ns)  TNS (ns)
==================  ======  =========  ===========  ========  ========
Without             32,287  7,052      1,700,776    -0.696    -54.107
With                32,599  7,052      1,704,040    -0.779    -68.745
==================  ======  =========  ===========  ========  ========

The cost is 312 cells and 3,264 um2, 0.6% of the cell area. The worst path is the word share of the checker's
CRC in both. ``make equivalence-synth`` proved the new netlist equivalent to the RTL. We did not run a
four-state simulation of the whole bench on the netlist: the bench runs that we tried fail on the RTL too
while the RTL and the bench are being finished.
