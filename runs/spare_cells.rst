Spare cells in the layout of revision 2
=======================================

Revision 2's layout carries 33 groups of spare cells for metal-only ECOs, inserted by the spare stage after
global placement (see the specification, Floorplan, Spare cells). We ran the flow with 4 threads on two RTL
states, each without and with the spare stage: main at cf3849d (the record-cut change alone), and main at
00cde55 with E1 mended. The runs with spares are at commits cd53429 and d1a40d9, whose layout scripts are
the same. The run without spares on cf3849d is main as it stood, and the one on 00cde55 used the scripts of
d1a40d9 with the stage taken out of the chain. Every run
reached the final stage. The run with spares at cd53429 also passed the own checks (``make signoff-own`` and
``make signoff-own-cases``) and the equivalence of its placed netlist with the RTL (``make equivalence``).

Results
-------

Cell area counts the standard cells without fill and without the macros, spares included. Hold is the
worst over every mode and corner that the stage times. The global-route figures are the flow's own after
repair, and the final ones are on the flow's extraction. Global routing left a passing overflow in three of the
runs, which its rerouting cleared, so each ended with none.

============================== ============ ============ ============ ============
Figure                         cf3849d      cf3849d      00cde55      00cde55
                               no spares    spares       no spares    spares
============================== ============ ============ ============ ============
Utilization, global placement  0.5190       0.5190       0.5190       0.5190
Utilization with spares        --           0.5223       --           0.5223
Setup core_clk, global route   +0.33 ns     +0.19 ns     +0.26 ns     +0.37 ns
Hold, global route             +0.10 ns     +0.10 ns     +0.10 ns     +0.10 ns
Cell area, global route        769,420 um2  779,477 um2  768,963 um2  781,164 um2
Setup core_clk, final          +0.36 ns     +0.18 ns     +0.26 ns     +0.41 ns
Hold, final                    +0.14 ns     +0.14 ns     +0.11 ns     +0.11 ns
Router violations              0            0            0            0
Cells, final                   32,050       32,694       31,353       32,129
Cell area, final               774,698 um2  784,029 um2  769,309 um2  781,480 um2
Hold cells, final              1,972        1,902        1,403        1,457
============================== ============ ============ ============ ============

The spares are 759 cells and 11,496 um2, 1.48% and 1.49% of the other standard cells at the final stage. The
cell area stays under the goal of 829,000 um2.

Setup binds on a track-buffer bank's read path in every run, where the SRAM's clock tap and its pin
registers' leaf move with any change of placement. On cf3849d the spares went with 0.18 ns less setup, with
bank 0's macro clocked 0.41 ns after its pin registers against bank 3's 0.23 ns without them. On 00cde55
they went with 0.15 ns more. We read both as the tree's variation at the SRAM taps rather than a cost of the
spares.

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
