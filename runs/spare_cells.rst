Spare cells in the layout of revision 2
=======================================

Revision 2's layout carries 33 groups of spare cells for metal-only ECOs, inserted by the spare stage after
global placement (see the specification, Floorplan, Spare cells). We ran the flow twice on main at cf3849d
with 4 threads: once as it stood, and once with the spare stage at commit 0d8a907 (the same layout as at 5007d93). Both runs reached the
final stage, and the one with spares also passed the own checks (``make signoff-own`` and
``make signoff-own-cases``) and the equivalence of its placed netlist with the RTL (``make equivalence``).

Results
-------

Cell area counts the standard cells without fill and without the macros. Hold is the worst over every mode
and corner that the stage times. The global-route figures are the flow's own after repair, and the final ones
are on the flow's extraction.

============================== ================ ================
Figure                         Without spares   With spares
============================== ================ ================
Utilization, global placement  0.5190           0.5190 (0.5223 with spares)
Setup core_clk, global route   +0.33 ns         +0.19 ns
Hold, global route             +0.10 ns         +0.10 ns
Overflow after repair          0                0
Cells, global route            31,354           32,090
Cell area, global route        769,420 um2      779,477 um2
Setup core_clk, final          +0.36 ns         +0.18 ns
Hold, final                    +0.14 ns         +0.14 ns
Router violations              0                0
Cells, final                   32,050           32,694
Cell area, final               774,698 um2      784,029 um2
Hold cells, final              1,972            1,902
Hold share, final              3.01%            3.04%
============================== ================ ================

The spares are 759 cells and 11,496 um2, 1.48% of the other standard cells at the final stage. The cell
area stays under the goal of 829,000 um2.

The setup loss at the final stage is on a track-buffer bank's read path, the class that binds in every
release. Without spares bank 3 is worst, its macro clocked 0.23 ns after its pin registers, and with spares
bank 0 is worst, clocked 0.41 ns after them. The nearest groups stand about 160 um below bank 0's pin
registers, and the difference comes from the tree around the SRAM clock taps, which any change of placement
moves. Both runs meet setup with the margin above.

Reserved loads
--------------

The spare check (``make spare-check``) lists each group's distance to the nearest net with a free load on
each tree it serves, and on the final layout every group is within reach. The scan enable tree holds one load
free at each of the 33 groups, which brought the enable nets with room from 9 to 43. Before that, 28 groups
were over 150 um from one.

* core_clk: a free spare flop must join a branch with no clock gate above it. Of the 214 ungated tree nets
  164 have a free load, and the worst group serving core_clk is 155 um from one (group 10).
* cpu_clk and rc_clk: 55 of 58 and 46 of 49 ungated nets. Only the groups near their registers serve them.
* Core reset: 102 of 164 nets. The east end of the channel is 647 um from one, because the hazard table's
  entry registers have no reset.
* Three groups on the core's east edge have no register within 150 um and serve logic alone.

What was not run
----------------

The sign-off command was not run on this layout, apart from its frozen and routing checks on the dry run's
scratch layout (``spare_dry_run.rst``). The record run of release 2.0 runs the whole sign-off on it.
