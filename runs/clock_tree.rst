Clock trees
===========

The plan builds core_clk, cpu_clk and rc_clk to one insertion delay (2.3 ns at the slow corner, limit
2.7 ns) with a skew of at most 0.6 ns in each domain, so that scan_clk sees one balanced tree behind the
three clock muxes in shift. These runs took the placed design of the 16-entry netlist (6,418 core_clk,
268 cpu_clk and 366 rc_clk registers) through the tree builder with both corners loaded. Figures are at
the slow corner on placement estimates unless a row says otherwise.

Tree depth
----------

The first tree, built with the builder's inverters and a buffer distance of 200 um, was 28 to 33 levels
deep and reached the core_clk registers 2.8 to 4.1 ns after the port, over the limit. The builder
repeats the trunk at the buffer distance along the 3.7 mm block, and inverter pairs double the levels.
We kept the other settings (clusters of 8 for the fanout limit, a skew bound of 0.3 ns) and changed
one at a time:

===========================  ==================  ======  ==============================
Buffer distance, cells       core_clk latency    Levels  Note
===========================  ==================  ======  ==============================
200 um, with inverters       2.50 to 2.68 ns     30
200 um, buffers only         3.51 to 3.69 ns     26      "the tree is very deep"
400 um, buffers only         2.27 to 2.54 ns     17
800 um, buffers only         1.91 to 2.21 ns     11
1,500 um, buffers only       1.63 to 1.91 ns     11      same tree as with no distance
===========================  ==================  ======  ==============================

The flow builds with buffers only and a distance of 1,500 um, which bounds the root's reach without
adding repeaters.

SRAM clock pins
---------------

Left in the tree builder's view, the nine SRAM clock pins got a branch of their own near the root and
were clocked at 1.09 ns, against 2.8 to 3.1 ns at the registers. The flow now takes them off before the
tree and gives each a leaf of its own after it: a twin of the nearest ungated leaf buffer whose parent
net has room under the fanout limit, placed at the pin. The SRAMs then arrive within the registers'
spread (1.73 to 1.81 ns against 1.68 to 1.88 ns at the registers after routing).

Clock muxes and shift mode
--------------------------

In the first complete stage the placer had pulled the core_clk mux to the middle of the block (x = 1,835
um) and the others to 590 and 765 um, so scan_clk reached the three muxes 0.5 to 0.9 ns after its port,
0.45 ns apart. Shift-mode hold failed by 2.18 ns, because the shift constraints were read before their
scenes existed, so the port budgets found no tree arrival and stayed at the clock edge:

::

  Startpoint: bm_rd_ready (input port clocked by scan_clk)
  Endpoint: u_reorder.cnt_sectors_read[1]$_DFFE_PP0P_
     2.804    2.804   clock network delay (propagated)
                      ...
                         -2.176   slack (VIOLATED)

The flow now puts the muxes back beside their ports on the west edge and fixes them before the tree,
defines the shift scenes before it reads the shift constraints, and balances the trees behind the
muxes: cpu_clk and rc_clk get a chain of buffers after their mux until their mean register arrival is
within half a buffer of core_clk's (9 and 10 buffers).

=======================  ===================  ===================
Slow corner, placed      First complete tree  Muxes at the ports
=======================  ===================  ===================
core_clk mean / skew     2.07 / 0.13 ns       2.06 / 0.10 ns
scan_clk skew in shift   0.33 ns              0.12 ns
Shift hold, slow         -2.18 ns             +0.16 ns
Hold cells (area)        34,860 um2           12,617 um2
Setup WNS, core_clk      0.00 ns              +0.50 ns
=======================  ===================  ===================

Hold repair in the first run had also failed at 29 ends (rows full where the hold cells were wanted);
with the muxes at the ports nothing was left.
