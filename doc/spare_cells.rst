Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a fix after the base layers are made can be done in metal alone. The
flow's spare stage inserts them after global placement, ahead of the scan stitch and the clock trees, and
detailed placement legalizes them with the logic around them. Every spare is named ``spare_NN_``, where NN is
its group, and every own check counts spares apart by that prefix.

Each group holds the cells that a metal fix needs, in the kinds that the synthesized netlist uses most (counts
from the synthesized netlist of the run below):

============ ==================== ===== ==============================================================
Kind         Cell                 Count Reason
============ ==================== ===== ==============================================================
flop         ``sg13g2_sdfrbpq_1`` 2     Every register is this scan flop with reset (8,019 in synthesis)
nand2        ``sg13g2_nand2_1``   2     1,086 in synthesis
nor2         ``sg13g2_nor2_1``    2     644
inv          ``sg13g2_inv_1``     2     1,622
xnor2        ``sg13g2_xnor2_1``   2     3,301, the CRC and compare logic's most used cell
mux2         ``sg13g2_mux2_1``    1     A select in one cell, which synthesis builds from AOI22
oai21        ``sg13g2_o21ai_1``   1     560
aoi21        ``sg13g2_a21oi_1``   1     380
buffer       ``sg13g2_buf_2``     2     Synthesis's buffer (547), also a repeater on a long ECO wire
clock_buffer ``sg13g2_buf_8``     1     The clock trees' buffer
clock_gate   ``sg13g2_slgcp_1``   1     The gate with a test enable that all 233 clock gates use
tie_low      ``sg13g2_tielo``     2     Flop and clock gate pins
tie_high     ``sg13g2_tiehi``     4     Gate inputs
============ ==================== ===== ==============================================================

A group is 23 cells and 348.4 um2. The flops and the clock gate are tied low, so the flops are held in reset,
take no clock and are on no scan chain. Every other input is tied high. No tie net has more than 7 loads, so
each keeps one load of the fanout limit of 8 free for the constants of an ECO. The gates and ties are
dont_touch. The flops are left free, because a dont_touch flop stops the tree builder, and their tied clock
pins keep them out of the trees and the repairs.

Groups stand on a regular grid of 310 by 230 um, half a pitch in from the core's corner. A grid point is skipped
where the group's 48 by 15.12 um footprint would meet a macro or its keep-out, which leaves 27 of 48 points.
Two more groups, 64 um apart, stand at each of three spots: the centre of the register file's cells, the centre
of the checker's cells, and the middle of the read elastic buffer's channel edge. That gives 33 groups, 759
cells and 66 spare flops, 11,496 um2 or 1.48% of the other standard cells of the final layout. Utilization at
global placement is 0.5190 without the spares and 0.5223 with them, both inside the floorplan's band.

Reserved loads
^^^^^^^^^^^^^^

A spare flop can join a clock tree, its reset and the scan enable only by metal, at a net that has a free load
under the fanout limit of 8. It joins either directly at a leaf net or a level up, through its group's clock
buffer or one of its buffers. A spare flop is free-running, so its clock net must have no clock gate above it.

* The scan enable tree is built with one load held free in its first level at every group. A stand-in load at
  the centre of the group's flops takes a place in the clustering and is never connected.
* The clock trees are built with clusters of at most 8, and no load is held for the spares. Most registers sit
  behind the 233 clock gates, and of core_clk's 214 ungated tree nets 164 have a free load. A group that finds
  no leaf with room nearby takes the clock a level up through its own clock buffer.
* The reset trees come from repair. A group reaches a reset net with room through one of its buffers.

A group serves the clocks that have a register within 150 um of its flops. Each group must then find a net
with a free load within 200 um on each clock tree it serves, within 700 um on those clocks' resets, and within
250 um on the scan enable. A tap wire of 200 um on a tree net delays that net's other sinks by some tens of ps
at the slow corner (an estimate), against 0.28 ns of skew and 0.12 ns of insertion delay left to the limits
at that corner. Resets and the scan enable are timed as data, the enable at scan_clk in shift, so a longer
wire through the group's buffer costs only slack there. The hazard table's entry registers have no reset,
which leaves the east end of the channel about 650 um from a core reset net with room. The three groups at
the east edge of the core have no register within 150 um, and their gates serve logic alone.

Hand-off and check
^^^^^^^^^^^^^^^^^^

The hand-off list ``spare_cells.csv`` gives every spare with its group, kind, master, place, orientation and
the tie net of each input. The flow generates it from the spare stage's record and the final DEF. The spare
check finds every listed spare placed, with no load on its outputs and each input on its listed tie net. It
also gives each group's distance to the nearest net with a free load on each tree, and the area share, which
must lie between 1% and 2%.

The figures above come from the working layout run at commit 0d8a907 (revision 2's RTL of main at cf3849d),
through the final stage and the own checks.
