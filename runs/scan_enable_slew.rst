Scan enable tree slew
=====================

The first sign-off run on the block with spaced macros failed the electrical check at the slow corner in
both modes:

::

  fail slew/func/slow_1p08V_125C: 9 pins over; worst scan_enable_buffer_1_0/A 2.818 ns (at most 2.507),
       scan_enable_buffer_1_2/A 2.818 ns (at most 2.507)

The scan enable is held by case analysis in both modes, so the repairs of the flow never see its nets,
and the flow's own reports did not show the slew either. The stitching had built its tree from groups of
eight loads taken one after another along the chain rows, with rows twice as tall at each level. At the
upper levels a row held only a few buffers, so one group ran along most of the 3.7 mm block, and a
sg13g2_buf_4 drove it. An OpenSTA session on the final netlist with the scan enable left free read the
same pins at 2.57 ns on the flow's extraction.

The stitching now splits the loads of each level by place: halves along the longer side of their
bounding box, the first half taking whole groups, until every group holds at most eight. The buffer
stands at the group's centre as before, and the tree still has four levels.

===============================  ===========  ===========
Slow corner, flow's extraction   Rows         Clusters
===============================  ===========  ===========
Worst scan enable buffer input   2.574 ns     0.698 ns
Pins over the limit              9            0
Setup, core_clk                  +0.40 ns     +0.63 ns
Hold, fast                       +0.06 ns     +0.08 ns
===============================  ===========  ===========
