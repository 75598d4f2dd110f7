Cell growth from synthesis to the routed block
==============================================

Synthesis gives 32,221 cells and 590,086 um2. The routed block has 41,444 cells and 779,385 um2, both
without fill and macros, which is 9,223 cells (29%) and 189,298 um2 (32%) more. We counted where they
come from with ``make cell-census``, which reads every stage checkpoint of the layout, compares each with
the one before by instance name and master, and sorts the added, removed and resized cells into classes
by master and by the names that the flow's commands give new cells (``flow/cell_census.tcl``).

The figures come from the layout of ``make signoff`` at commit 0d42198, with the RTL fix of ffd41b5 and the
75.6 um grid. The checkpoints are read from their DEF files, since OpenROAD cannot read the database schema
that the layout tool writes. The first census, on the layout of the run at commit 51a5536 (32,241 cells
grown to 41,687), gave the same shares within a few percent.

Growth by class and stage
-------------------------

Cells / area (um2) added at each stage. The scan swap and resizing change area only. Stages that added
nothing (power grid, routing, ECO) are left out.

==================  ===========  ==============  ==============  ==============  ==============  ============  ===============
Class               Scan swap    Global place    Scan stitch     Detail place    Clock tree      Global route  Total
==================  ===========  ==============  ==============  ==============  ==============  ============  ===============
Scan flop swap      0 / 102,361                                                                                0 / 102,361
Clock tree buffers                                                               1,158 / 23,489                1,158 / 23,489
Port buffers                                     8 / 116                         397 / 5,750                   405 / 5,866
Scan enable tree                                 1,012 / 14,689                  -212 / -8,883                 800 / 5,806
Repair buffers                   3,768 / 23,168  -10 / -71       71 / 1,201      109 / -330      154 / 1,185   4,092 / 25,153
Repair resizing                  0 / 1,702                       0 / -196        0 / -1,461      0 / -42       0 / 3
Hold cells                                                                       689 / 9,230     348 / 4,826   1,037 / 14,056
Antenna diodes                                                                                   0 / 0         0 / 0
Tie cells                                                        1,731 / 12,563                                1,731 / 12,563
Total               0 / 102,361  3,768 / 24,870  1,010 / 14,735  1,802 / 13,568  2,141 / 27,795  502 / 5,969   9,223 / 189,298
==================  ===========  ==============  ==============  ==============  ==============  ============  ===============

The per-stage lines of ``cell_census.txt`` give the added, removed and resized cells of each class:

::

  stage            class           added removed resized   cells     area_um2
  2_scan_swap      scan_swap           0       0    7052       0     102361.2
  4_global_place   repair           6228    2460       0    3768      23168.1
  4_global_place   resize              0       0     805       0       1701.9
  5_scan_stitch    port_buffer         8       0       0       8        116.1
  5_scan_stitch    scan_enable      1012       0       0    1012      14689.4
  5_scan_stitch    repair              0      10       0     -10        -70.8
  6_detail_place   repair            508     437       0      71       1201.1
  6_detail_place   resize              0       0     136       0       -196.0
  6_detail_place   tie              1732       1       0    1731      12562.9
  8_cts            clock_tree       1158       0       0    1158      23489.2
  8_cts            port_buffer       397       0       2     397       5749.8
  8_cts            scan_enable         0     212     800    -212      -8883.3
  8_cts            repair            951     842       0     109       -330.2
  8_cts            resize              0       0    1397       0      -1460.6
  8_cts            hold              689       0      43     689       9229.9
  9_global_route   repair            154       0       0     154       1184.8
  9_global_route   resize              0       0      23       0        -41.7
  9_global_route   hold              348       0     189     348       4826.3
  10_route         fill           123835       0       0  123835    1487142.1

Fill (123,835 cells, 1,487,142 um2) is placed at routing and is not counted as growth.

Notes on the classes:

- The scan swap is the largest single item in area (+17% of the synthesized area) and adds no cell.
- Global placement removed 2,460 of synthesis's buffers and inverters and inserted 6,228 of its own, a
  net 3,768 cells. Later repairs add little in count.
- The clock tree stage's repair removed 212 of the 1,012 scan enable buffers that stitching placed and
  downsized the other 800 from ``sg13g2_buf_4`` to ``sg13g2_buf_1``, then buffered the enable again with
  368 repair buffers.
- Detailed placement's electrical repair gave every tied SRAM pin a tie cell of its own (1,731 cells).
- No antenna diode is left in the routed block.
- Hold cells here are the 1,037 cells that hold repair added. The hold-share check counts every delay
  cell and ``hold`` name, those that came from resizing too.

Nets that repair buffered most
------------------------------

The routed block holds 6,536 repair buffers and inverters on 1,440 trees. By the cell that drives the
tree: logic 2,866, registers 2,125, tie cells 1,078, the scan enable tree 368, ports 81, macros 18. No
repair buffer is left without a load.

===============================================  =======  =======  =======================  ==========================
Driver (net)                                     Loads    Buffers  Box (um)                 Remedy
===============================================  =======  =======  =======================  ==========================
``_50814_/L_HI``, synthesis's only tie-high      5,875    1,078    19..3701 x 40..939       flow: tie cells by place
``_26483_/X``, core reset after the scan mux     561      109      708..3039 x 232..905     none, a deliberate tree
``scan_enable_buffer_2_8/X`` (and others)        350      70       1562..3085 x 221..731    flow: keep the enable tree
``u_hazard.push_pin/Q``                          165      39       2509..3048 x 304..671    none in the layout
``u_track_buffer.read_taken[0..5]/Q``            86-132   22-41    up to 2298..3362         RTL: a copy per bank row
Write enables (``or2``, ``and2``, ``nand2``)     113-169  21-32    0.4 to 1.3 mm spans      none in the layout
===============================================  =======  =======  =======================  ==========================

The tie-high net carries the reset pin of every register that has no reset (5,824 ``RESET_B`` pins),
since the kit's scan flops all have one. Synthesis ties them all to one cell, and the timing-driven
global placement buffered that constant net across the whole block: 1,070 buffers at global placement
and 8 more at global routing. Placement cannot remove these. A flow change can: tie cells placed by
location before global placement (groups of at most eight loads, as the scan enable is grouped), or the
tie net kept out of repair, would take out the 1,078 buffers. About 730 tie cells would then serve the
reset pins. In the first census a chain of 29 buffers on the tie-low net drove nothing. This layout has
no such chain.

The scan enable buffers that the clock tree stage added are a flow effect as well. Stitching builds the
enable tree for its slew, and the repair then weakens and rebuilds it. ``set_dont_touch`` on the enable
tree after stitching, as the port buffers have, would keep the 800 ``sg13g2_buf_4`` cells and save
368 buffers. Release 1.0 made neither change; the next section makes both. Together they would save about 1,450 cells but only about
1% of the cell area, and the layout meets its targets without them.

The reset tree, the hazard push, the track-buffer read selects and the write enables are real fan-out.
Their loads stand at the six banks and in the register arrays, which the floorplan spreads along the
3.7 mm outline. Placement cannot pull them together. The read selects could be split in RTL into one
register per bank row, and the write enables would give way to per-word clock gating, which synthesis
is told not to infer. Neither is planned after the RTL freeze.

What was not checked: the census reads names and masters only. A buffer that a later repair removed and
another that took its name would count as a resize. The trees stop at the first cell that is not a
repair buffer, so a port buffer or a hold cell inside a tree starts a new one.

Tie cells by place and the kept scan enable tree
------------------------------------------------

We ran the synthesized netlist of release 1.0 through the flow scripts of commit 1e11e99, which hold both
changes, with four threads. The release 1.0 layout (13adb42) is the reference. Our rerun of the 1.0 scripts
on the same netlist with four threads gave exactly its census, stage by stage, so the thread count does not
enter the comparison. The figures of the sections above come from the earlier layout of 0d42198, before
hold was repaired at the extraction corners. The release layout has 42,215 cells and 786,016 um2.

In release 1.0 synthesis ties 6,398 pins to one tie-high cell (5,869 ``RESET_B`` pins of registers without a
reset, the SRAM bit masks and delay selects, six data pins) and 1,217 to one tie-low cell. The timing-driven
global placement buffered the tie-high net across the block with 1,070 buffers, and global routing added 9.
Detailed placement's electrical repair then gave each tied SRAM pin a tie cell of its own (1,732) but left
the register tree as it was. The enable tree is under case analysis in both modes, so nothing times it. The
clock tree stage's timing repair, which sizes all cells for area where slack allows, took 212 of the 1,012
stitched ``sg13g2_buf_4`` out, cut the other 800 down to ``sg13g2_buf_1`` and buffered the enable again
with 412 buffers, 44 of them on the port's net.

The placement stage now holds the tie nets whole, as it holds the enable. After the chains, stitching builds
both trees by place and marks every cell and net of them, so that no later repair changes them:

- Each tie's loads are split by place into groups of at most eight, the kit's fanout limit, and a gap of
  over 40 um between loads always splits a group. Each group gets a tie cell at its centre. The largest
  group spans 154 um.
- The enable tree keeps its clusters of eight. Its buffers start at ``sg13g2_buf_1`` and grow, from the
  leaves up, until their loads see at most 1.0 ns at the slow corner on placement estimates, with the
  enable taken out of case analysis for this. The top of the tree lies up to 3 mm from the port, and no
  single buffer drove that wire under 1.84 ns, so a chain of four buffers, one every 800 um, runs east
  from the port and feeds the top buffers.

======================================  ==============  ================
Figure                                  Release 1.0     Ties by place
======================================  ==============  ================
Tie cells (and tie nets)                1,733           1,004
Pins on tie nets                        7,607           7,607
Buffers on tie nets                     1,079           0
Scan enable tree cells                  1,212           1,016
Repair buffers in the enable tree       412             0
Enable slew, routed, slow corner        0.635 ns        0.921 ns
Cells at detailed placement             38,801          37,014
Cells after the clock tree              40,974          38,950
Cells, final                            42,215          40,676
Cell area at detailed placement (um2)   745,620         725,945
Cell area after the clock tree (um2)    773,738         759,450
Cell area, final (um2)                  786,016         775,266
Hold cells, final (cells / um2)         1,812 / 20,760  2,239 / 23,874
Setup, core_clk, slow (flow)            +0.40 ns        +0.43 ns
Hold, fast, both modes (flow)           +0.14 ns        +0.13 ns
Setup, sign-off                         +0.294 ns       +0.336 ns
Hold, sign-off                          +0.110 ns       +0.111 ns
======================================  ==============  ================

The enable slew was read in a timing session on the final netlist and the flow's extraction with the
enable free of case analysis. The limit is 2.507 ns, and no pin of the block breaks a slew, capacitance or
fanout limit there. The sign-off figures come from its slack and electrical checks on our layout, which
both passed. The routed block has 1,539 cells and 10,750 um2 less than release 1.0. The scan shift
simulation of all eight chains and the unknown-output simulation pass on its netlist, which is equivalent
to the synthesized one. The router left no DRC violation and no antenna.

What is doubtful or was not run:

- Tie cells share SRAM pins as they share register pins. The repair would give each SRAM pin a tie cell of
  its own, and at every stage it reports that it leaves 292 such tie cells as they are because their nets
  are held. Freed, it split them into 1,556 more tie cells, about 11,300 um2. The Liberty limits do not ask
  for this, and we kept the shared ones.
- The hold repair at the extraction corners added 1,094 cells, against 705 in release 1.0, mostly ahead of
  scan data pins in the hazard table and the framer. Before that repair as many endpoints were under the
  0.1 ns margin as in release 1.0 (53 against 57 in the functional mode at the fast corner), so we found no
  link to this change. All hold cells together take 3,100 um2 more than in release 1.0.
- 24 tie cells hold a single pin, which lies over 40 um from any other load of its tie.
- Two inverters that global placement's repair added drive no load, where release 1.0 had none.
- We did not run the whole sign-off, DRC, LVS, power or the hand-off views on this layout.

Release 1.1
-----------

The census of release 1.1 reads the working build at commit 1e60661, the layout that the working sign-off
run at 1e60661 checked. We ran ``make cell-census`` again on it, since the report in the build predated
its final database. Synthesis gives 23,771 cells and 523,358 um2, and the routed block has 32,733 cells
and 719,941 um2, both without fill and macros (the sign-off counts the same 32,733 placed cells). That is
8,962 cells (38%) and 196,583 um2 (38%) more.

Cells / area (um2) added at each stage of the working build. Stages that added nothing are left out, and
the ECO stage's fill (-234 cells) is not counted.

==================  ===========  ==============  ==============  ============  ==============  ============  =============  ===============
Class               Scan swap    Global place    Scan stitch     Detail place  Clock tree      Global route  ECO            Total
==================  ===========  ==============  ==============  ============  ==============  ============  =============  ===============
Scan flop swap      0 / 102,361                                                                                             0 / 102,361
Clock tree buffers                                                             1,480 / 28,357                               1,480 / 28,357
Port buffers                                     8 / 116                       427 / 6,192     0 / -16       0 / -33        435 / 6,260
Scan enable tree                                 1,045 / 7,611                                                              1,045 / 7,611
Repair buffers                   2,009 / 14,631  -8 / -58        286 / 2,660   -74 / -468      127 / 1,100                  2,340 / 17,864
Repair resizing                  0 / -58                         0 / -270      0 / 711         0 / -831      0 / -14        0 / -463
Hold cells                                                                     1,079 / 13,869  387 / 4,531   1,190 / 8,891  2,656 / 27,290
Tie cells                                        1,006 / 7,301                                                              1,006 / 7,301
Total               0 / 102,361  2,009 / 14,573  2,051 / 14,970  286 / 2,390   2,912 / 48,662  514 / 4,783   1,190 / 8,843  8,962 / 196,583
==================  ===========  ==============  ==============  ============  ==============  ============  =============  ===============

::

  stage            class           added removed resized   cells     area_um2
  5_scan_stitch    scan_enable      1045       0       0    1045       7611.4
  5_scan_stitch    tie              1008       2       0    1006       7301.1
  8_cts            clock_tree       1480       0       0    1480      28357.3
  8_cts            hold             1079       0      14    1079      13869.3
  9_global_route   hold              387       0     137     387       4530.6
  11_eco           hold             1190       0     128    1190       8890.6
  tie cells 1008 (sg13g2_tiehi 850 sg13g2_tielo 158) with 7616 loads, largest fanout 8, buffers behind them 0
  scan enable tree: 1045 cells (scan_enable 1045), 7275 loads, 8 levels

The release 1.0 column comes from the sections above and its final area report:

=====================================  =====================  =====================
Figure                                 Release 1.0 (13adb42)  Release 1.1 (1e60661)
=====================================  =====================  =====================
Synthesized cells                      32,221                 23,771
Cells at detailed placement            38,801                 28,117
Cells after the clock tree             40,974                 31,029
Cells, final                           42,215                 32,733
Growth from synthesis (cells)          9,994 (31%)            8,962 (38%)
Cell area at detailed placement (um2)  745,620                657,653
Cell area after the clock tree (um2)   773,738                706,315
Cell area, final (um2)                 786,016                719,941
Clock tree buffers                     1,158                  1,480
Tie cells                              1,733                  1,008
Buffers on tie nets                    1,079                  0
Scan enable tree cells                 1,212                  1,045
Repair buffers in the enable tree      412                    0
Hold cells, final (cells / um2)        1,812 / 20,760         2,656 / 27,290
Hold cells added at the ECO stage      705                    1,190
=====================================  =====================  =====================

The gated RTL loses the hold multiplexers, so synthesis gives 8,450 cells fewer than release 1.0 and the
routed block 9,482 cells and 66,075 um2 fewer. The growth is larger in share, because the scan swap
(102,361 um2 for the same 7,052 registers), the clock tree, the tie cells and hold repair do not shrink
with the logic. Global placement's repair adds 2,009 cells against 3,768 in the census of 0d42198, most of
the difference being the 1,070 buffers on the tie-high net that placement no longer builds.

- Stitching replaces synthesis's two tie cells with 1,008 placed ones (1,006 in the table), each with
  at most eight loads and no buffer behind it. Release 1.0 had 1,733 tie cells and 1,079 buffers on the tie nets, and the 1.0 netlist through
  the same scripts gave 1,004.
- The scan enable tree is built once by stitching, and no later stage changes it. Its 1,045 cells drive
  7,275 loads, the 7,052 scan registers and the test enables of the 223 clock gates (28 gates in 1.0).
  Release 1.0 had 1,212 cells, 412 of them repair buffers that the clock tree stage added after taking
  out 212 of the stitched ones.
- Hold repair grew from 1,812 cells and 20,760 um2 to 2,656 cells and 27,290 um2. The ECO stage's repair
  at the extraction corners adds 1,190 cells against 705. The flow's final area report gives 921 delay
  cells and 1,752 hold buffers, 27,499 um2 or 3.8% of the cell area, under the specification's 10%.
- The clock tree grew from 1,158 to 1,480 buffers (28,357 um2), since each of the 223 gates drives a
  subtree of its own.

The routed block holds 3,578 repair buffers on 1,305 trees, driven by logic (2,048), registers (1,472),
ports (30) and macros (28), none by a tie cell or the enable tree, and none without a load. The largest
is the core reset after the scan multiplexer, 115 buffers for 599 loads, as in release 1.0.

What is doubtful or was not run:

- We did not trace which endpoints the 844 more hold cells serve, nor why the ECO stage's repair adds
  more than in release 1.0.
- The census that was in the build before the rerun came from an earlier layout of 1.1 and differed by
  a few tens of cells at each stage. The figures here come from the rerun only.
- The census reads names and masters only, as above, and the working run did not run DRC or LVS.

Release 1.2
-----------

The census of release 1.2 reads the layout of the record run of release 1.2 at commit 09b205b, the one that
its sign-off checked (24 hazard entries, scan chains stitched by clock gate, the larger hold margin at input
ports). We ran ``make cell-census`` in the record run's clone after the layout was done. Synthesis gives
26,454 cells and 578,973 um2, and the routed block has 35,354 cells and 789,567 um2, both without fill and
macros. That is 8,900 cells (34%) and 210,594 um2 (36%) more.

Cells / area (um2) added at each stage of the record run. Stages that added nothing are left out, and the
ECO stage's fill (-268 cells) is not counted.

==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============
Class               Scan swap    Global place    Scan stitch     Detail place  Clock tree      Global route  ECO          Total
==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============
Scan flop swap      0 / 113,770                                                                                           0 / 113,770
Clock tree buffers                                                             1,724 / 32,933                             1,724 / 32,933
Port buffers                                     8 / 116                       431 / 6,243                   0 / -20      439 / 6,340
Scan enable tree                                 1,158 / 8,432                                                            1,158 / 8,432
Repair buffers                   2,253 / 15,081  -8 / -58        374 / 3,215   -232 / -1,733   113 / 925                  2,500 / 17,431
Repair resizing                  0 / 368                         0 / -181      0 / 53          0 / -33       0 / -13      0 / 194
Hold cells                                                                     967 / 13,895    293 / 4,164   721 / 5,467  1,981 / 23,526
Tie cells                                        1,098 / 7,969                                                            1,098 / 7,969
Total               0 / 113,770  2,253 / 15,450  2,256 / 16,458  374 / 3,034   2,890 / 51,391  406 / 5,057   721 / 5,434  8,900 / 210,594
==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============

From ``cell_census.txt`` of the record run::

  stage            class           added removed resized   cells     area_um2
  2_scan_swap      scan_swap           0       0    7838       0     113770.1
  5_scan_stitch    scan_enable      1158       0       0    1158       8431.5
  5_scan_stitch    tie              1100       2       0    1098       7968.8
  8_cts            clock_tree       1724       0       0    1724      32933.2
  8_cts            repair            381     613       0    -232      -1732.8
  8_cts            hold              967       0       4     967      13894.7
  9_global_route   hold              293       0     211     293       4164.0
  11_eco           hold              721       0      88     721       5466.8
  tie cells 1100 (sg13g2_tiehi 943 sg13g2_tielo 157) with 8392 loads, largest fanout 8, buffers behind them 0
  scan enable tree: 1158 cells (scan_enable 1158), 8069 loads, 8 levels

The release 1.1 column comes from the census of the working build at 1e60661 above, except the hold-share
line, which comes from the record run of 1.1 at a4abd6a:

===================================  ======================  =====================
Figure                               Release 1.1 (1e60661)   Release 1.2 (09b205b)
===================================  ======================  =====================
Hazard entries                       16                      24
Synthesized cells                    23,771                  26,454
Scan registers / clock gates         7,052 / 223             7,838 / 231
Cells at detailed placement          28,117                  31,337
Cells after the clock tree           31,029                  34,227
Cells, final                         32,733                  35,354
Growth from synthesis (cells)        8,962 (38%)             8,900 (34%)
Cell area, final (um2)               719,941                 789,567
Clock tree buffers                   1,480                   1,724
Tie cells / buffers on tie nets      1,008 / 0               1,100 / 0
Scan enable tree cells               1,045                   1,158
Hold cells added by repair (census)  2,656 / 27,290 um2      1,981 / 23,526 um2
Hold cells added at the ECO stage    1,190                   721
Hold cells, hold-share report        2,529 (a4abd6a), 3.69%  1,993, 2.99%
===================================  ======================  =====================

The design grew by eight hazard entries (786 more scan registers, 8 more gates), and the cells that follow
the register count grew with it: the scan swap by 11,409 um2, the clock tree by 244 buffers, the tie cells
by 92 and the enable tree by 113. The hold cells went the other way.

Hold cells before and after the scan order by gate
--------------------------------------------------

The scan order by clock gate came between the two releases (record *Scan order by clock gate, and the hold
margin at input ports*). The record run of 1.2 holds 1,993 hold buffers and delay cells by its hold-share
report, against 2,529 in the record run of 1.1, and 2.99% of the cell area against 3.69%. From the
hold-share reports of the two record runs::

  a4abd6a  hold buffers and delay cells          2529      26570.1       3.69
  09b205b  hold buffers and delay cells          1993      23641.6       2.99

The record run has no layout with the chains ordered by place, so the before of its own design comes from
the baseline run at b2f465f, the same 24-entry netlist stitched by place (2,905 cells by the census's
count), and its after is the record run. We traced each hold cell of each routed netlist through the
buffers, inverters and delay cells behind it to the pins that it delays, and counted those that delay a
scan data input:

========================================  =================  ===============  ===============
Figure                                    Release 1.1        Baseline, order  Release 1.2
                                          (a4abd6a, order    by place         (09b205b, order
                                          by place)          (b2f465f)        by gate)
========================================  =================  ===============  ===============
Hold cells added by repair (census)       --                 2,905            1,981
Hold cells, hold-share report             2,529              --               1,993
Hold cells ahead of scan data inputs      699                851              53
Hold cells ahead of functional data pins  708                --               808
Hops between different gates              4,027              5,329            278
========================================  =================  ===============  ===============

The count ahead of scan data inputs fell from 699 to 53. The other hold cells, ahead of functional data
pins, SRAM pins and output ports, are about as many as in 1.1, with 786 more registers. The hops between
gates of 1.2 are the stitching report's sum over the eight chains, and those of 1.1 and of the baseline
come from the trace in the record on the scan order.

Other figures of the record run
-------------------------------

- The clock tree stage's repair took out 613 cells that earlier repairs had placed (497 ``rebuffer``, 70
  ``fanout`` and 40 of synthesis's own) and added 381. The grid study meets these 613 again (record *Power
  grid pitch*).
- The routed block holds 3,979 repair buffers on 1,199 trees, driven by logic (2,246), registers (1,676),
  macros (32) and ports (25), none by a tie cell or the enable tree. The largest is again the core reset
  after the scan multiplexer, 122 buffers for 615 loads. Among the 40 largest, 20 are lookup LBA bits of
  the write port, 13 to 20 buffers for about 100 loads each, since each bit feeds 48 comparators.
- Three repair buffers drive no load, where 1.1 had none. We did not trace them.

What is doubtful or was not run:

- The trace of hold cells to scan inputs is a reading of the routed netlists of our own, not a flow report.
  It did not follow the SRAM input buses, which the netlist writes as concatenations, so those cells count
  under neither data row.
- The census of 1.1 reads the working build at 1e60661, and the hold-share and trace figures of 1.1 read
  the record run at a4abd6a. We did not run the census on the record run of 1.1.
- The census reads names and masters only, as above. The record run's DRC was still running when we read
  the layout, and the census does not depend on it.

Release 1.3
-----------

The census of release 1.3 reads the layout of the record run of release 1.3 at commit 3c8deb2 (core_clk at
130 MHz, the CRC unit in its new basis, the restructured hazard lookup and the banks' early clocks). We ran
``make cell-census`` after the record run had ended, in a clone of 3c8deb2 whose build folder is the record
run's, with the output in a folder of our own. Synthesis gives 22,995 cells and 556,805 um2, and the routed
block has 31,773 cells and 769,199 um2, both without fill and macros. That is 8,778 cells (38%) and 212,394 um2
(38%) more.

Cells / area (um2) added at each stage of the record run. Stages that added nothing are left out, and the
ECO stage's fill (-283 cells) is not counted.

==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============
Class               Scan swap    Global place    Scan stitch     Detail place  Clock tree      Global route  ECO          Total
==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============
Scan flop swap      0 / 115,947                                                                                           0 / 115,947
Clock tree buffers                                                             1,694 / 33,668                             1,694 / 33,668
Port buffers                                     8 / 116                       428 / 6,207     0 / -7        0 / -18      436 / 6,298
Scan enable tree                                 1,182 / 8,602                                                            1,182 / 8,602
Repair buffers                   2,120 / 13,976  -8 / -58        385 / 3,527   -265 / -2,052   128 / 1,072   1 / 15       2,361 / 16,480
Repair resizing                  0 / 240                         0 / -36       0 / -38         0 / -62       0 / -36      0 / 67
Hold cells                                                                     934 / 13,528    334 / 4,251   732 / 5,532  2,000 / 23,311
Tie cells                                        1,105 / 8,020                                                            1,105 / 8,020
Total               0 / 115,947  2,120 / 14,216  2,287 / 16,680  385 / 3,491   2,791 / 51,313  462 / 5,254   733 / 5,492  8,778 / 212,394
==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============

From ``cell_census.txt`` of our run::

  stage            class           added removed resized   cells     area_um2
  2_scan_swap      scan_swap           0       0    7988       0     115947.4
  4_global_place   repair           3261    1141       0    2120      13976.3
  5_scan_stitch    scan_enable      1182       0       0    1182       8602.1
  5_scan_stitch    tie              1107       2       0    1105       8019.6
  8_cts            clock_tree       1694       0       0    1694      33668.0
  8_cts            repair            360     625       0    -265      -2052.1
  8_cts            hold              934       0       6     934      13528.2
  9_global_route   hold              334       0     204     334       4251.1
  11_eco           hold              732       0      72     732       5532.1
  tie cells 1107 (sg13g2_tiehi 949 sg13g2_tielo 158) with 8536 loads, largest fanout 8, buffers behind them 0
  scan enable tree: 1182 cells (scan_enable 1182), 8220 loads, 9 levels

===================================  =====================  =====================
Figure                               Release 1.2 (09b205b)  Release 1.3 (3c8deb2)
===================================  =====================  =====================
core_clk                             117.5 MHz              130 MHz
Hazard entries                       24                     24
Synthesized cells                    26,454                 22,995
Synthesized cell area (um2)          578,973                556,805
Scan registers / clock gates         7,838 / 231            7,988 / 232
Cells at detailed placement          31,337                 27,787
Cells after the clock tree           34,227                 30,578
Cells, final                         35,354                 31,773
Growth from synthesis (cells)        8,900 (34%)            8,778 (38%)
Cell area, final (um2)               789,567                769,199
Repair buffers at global placement   2,253                  2,120
Clock tree buffers                   1,724                  1,694
Tie cells / buffers on tie nets      1,100 / 0              1,107 / 0
Scan enable tree cells               1,158                  1,182
Hold cells added by repair (census)  1,981 / 23,526 um2     2,000 / 23,311 um2
Hold cells added at the ECO stage    721                    732
Hold cells, hold-share report        1,993, 2.99%           2,018, 3.05%
===================================  =====================  =====================

The RTL changes of 1.3 took 3,459 cells and 22,168 um2 out of synthesis although the design gained 150
registers, 144 of them in the three copies of the second LBA stage. Most of
the saving is the CRC unit, whose loop and shares no longer chain XOR gates, and the lookup's compares, which
no longer form ripple chains across 48 bits. The cells that follow the register count grew with it: the scan
swap by 2,177 um2, the tie cells by 7 and the enable tree by 24. Hold repair added about as many cells as in
1.2, and the clock tree 30 buffers fewer.

Other figures of the record run:

- The clock tree stage's repair took out 625 cells that earlier repairs had placed and added 360.
- The routed block holds 3,550 repair buffers on 1,258 trees, driven by registers (1,788), logic (1,721),
  ports (39) and macros (2), none by a tie cell or the enable tree, and none without a load. The largest is
  again the core reset after the scan multiplexer (``_15666_``, a multiplexer whose first input is the core reset
  synchroniser's last stage), 119 buffers for 622 loads against 122 for 615 in 1.2. The lookup LBA bits, 20 of the 40 largest trees in 1.2, are no longer
  among them, since each copy of the stage drives a quarter of the table. Most of the 40 largest now carry the
  track-buffer banks' write data across the block, 12 to 14 buffers for 6 or 7 loads.

What is doubtful or was not run:

- The census reads names and masters only, as above, so it does not say which class the banks' own clock
  buffers fall in.
- We did not trace the hold cells of 1.3 to the pins that they delay, as the section above did for 1.2.

Release 1.3.1
-------------

The census of release 1.3.1 reads the layout of the record run of release 1.3.1 at commit 17ef597, on the RTL
and netlist of 1.3 (the header selects padded in global placement, the technology LEF's cut resistance in the
flow, setup repaired to a margin of 0.2 ns, port buffers at the pins, copies of the banks' early taps). We ran
``make cell-census`` in a clone of 17ef597 with ``PNR_DIR`` set to the record run's layout and the output in a
folder of our own, once the layout was done. Synthesis gives the 22,995 cells and 556,805 um2 of 1.3, and the
routed block has 31,670 cells and 770,418 um2, both without fill and macros. That is 8,675 cells (38%) and
213,613 um2 (38%) more.

Cells / area (um2) added at each stage of the record run. Stages that added nothing are left out, and the
ECO stage's fill (-230 cells) is not counted.

==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============
Class               Scan swap    Global place    Scan stitch     Detail place  Clock tree      Global route  ECO          Total
==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============
Scan flop swap      0 / 115,947                                                                                           0 / 115,947
Clock tree buffers                                                             1,648 / 35,987                             1,648 / 35,987
Port buffers                                     8 / 116                       429 / 6,222                   0 / -40      437 / 6,298
Scan enable tree                                 1,182 / 8,606                                                            1,182 / 8,606
Repair buffers                   2,187 / 13,920  -8 / -58        365 / 3,322   -185 / -1,263   104 / 817                  2,463 / 16,738
Repair resizing                  0 / 169                         0 / 33        0 / 42          0 / -53       0 / -24      0 / 167
Hold cells                                                                     956 / 13,613    262 / 3,464   618 / 4,745  1,836 / 21,822
Tie cells                                        1,109 / 8,049                                                            1,109 / 8,049
Total               0 / 115,947  2,187 / 14,089  2,291 / 16,712  365 / 3,355   2,848 / 54,601  366 / 4,228   618 / 4,681  8,675 / 213,613
==================  ===========  ==============  ==============  ============  ==============  ============  ===========  ===============

From ``cell_census.txt`` of our run::

  stage            class           added removed resized   cells     area_um2
  2_scan_swap      scan_swap           0       0    7988       0     115947.4
  4_global_place   repair           3327    1140       0    2187      13920.1
  5_scan_stitch    scan_enable      1182       0       0    1182       8605.7
  5_scan_stitch    tie              1111       2       0    1109       8048.7
  6_detail_place   repair            365       0       0     365       3322.2
  8_cts            clock_tree       1648       0       0    1648      35986.8
  8_cts            port_buffer       429       0       1     429       6221.6
  8_cts            repair            342     527       0    -185      -1262.8
  8_cts            hold              956       0      11     956      13613.4
  9_global_route   hold              262       0     277     262       3463.7
  11_eco           hold              618       0     119     618       4744.7
  tie cells 1111 (sg13g2_tiehi 954 sg13g2_tielo 157) with 8536 loads, largest fanout 8, buffers behind them 0
  scan enable tree: 1182 cells (scan_enable 1182), 8220 loads, 9 levels

The hold-share line of each release comes from the hand-off set of its record run:

===================================  =====================  =====================  =======================
Figure                               Release 1.2 (09b205b)  Release 1.3 (3c8deb2)  Release 1.3.1 (17ef597)
===================================  =====================  =====================  =======================
core_clk                             117.5 MHz              130 MHz                130 MHz
Hazard entries                       24                     24                     24
Synthesized cells                    26,454                 22,995                 22,995
Synthesized cell area (um2)          578,973                556,805                556,805
Scan registers / clock gates         7,838 / 231            7,988 / 232            7,988 / 232
Cells at detailed placement          31,337                 27,787                 27,838
Cells after the clock tree           34,227                 30,578                 30,686
Cells, final                         35,354                 31,773                 31,670
Growth from synthesis (cells)        8,900 (34%)            8,778 (38%)            8,675 (38%)
Cell area, final (um2)               789,567                769,199                770,418
Repair buffers at global placement   2,253                  2,120                  2,187
Clock tree buffers                   1,724                  1,694                  1,648
Clock tree buffer area (um2)         32,933                 33,668                 35,987
Port buffers                         439                    436                    437
Tie cells / buffers on tie nets      1,100 / 0              1,107 / 0              1,111 / 0
Scan enable tree cells               1,158                  1,182                  1,182
Hold cells added by repair (census)  1,981 / 23,526 um2     2,000 / 23,311 um2     1,836 / 21,822 um2
Hold cells added at the ECO stage    721                    732                    618
Hold cells, hold-share report        1,993, 2.99%           2,018, 3.05%           1,865, 2.87%
===================================  =====================  =====================  =======================

The RTL is that of 1.3, so synthesis, the scan swap, the enable tree and the tie cells are the same within
four tie cells. The layout differs from the clock tree on:

- The clock tree has 46 buffers fewer than in 1.3 but 2,319 um2 more. With the cuts' true resistance the tree
  builder chose larger buffers: 1,138 ``sg13g2_buf_8`` and 270 ``sg13g2_buf_4`` against 872 and 536 in 1.3.
  The copies of a tree buffer that banks 4 and 5 take as their early taps (``clock_tap_9`` and
  ``clock_tap_10``) are counted among the repair buffers, since the census does not know their names.
- Hold repair added 1,836 cells, 164 fewer than in 1.3, most of the difference at the ECO stage (618 against
  732). The hold-share report gives 1,865 hold buffers and delay cells, 2.87% of the cell area against 3.05%.
- The padding of the header selects spreads cells in global placement and adds none. Global placement's repair
  added 67 cells more than in 1.3, and detailed placement's repair 20 fewer.
- The tree stage's port buffers are 429 against 428. scan_in[3] and scan_in[4] now meet their port buffers
  within 15 um of the pin, where 1.3 drove long port nets to repair buffers far in (record *Hand-off views
  timed back*).
- The clock tree stage's repair took out 527 cells that earlier repairs had placed and added 342 (625 and 360
  in 1.3).

The routed block holds 3,613 repair buffers on 1,281 trees, driven by registers (1,883), logic (1,677), ports
(47) and macros (6), none by a tie cell or the enable tree, and none without a load. The largest is again the
core reset after the scan multiplexer (``_15666_``), 119 buffers for 620 loads. 24 of the 40 largest carry the
track-buffer banks' write data across the block, 13 to 16 buffers for 6 or 7 loads, as in 1.3.

What is doubtful or was not run:

- The census reads names and masters only, as above, so the two tap copies count as repair buffers.
- The record run's DRC was still running when we read the layout, and the census does not depend on it.
- We did not trace the hold cells of 1.3.1 to the pins that they delay.

Release 2.0
-----------

The census of release 2.0 reads the layout of its record run at commit cb7b3f0, on revision 2's RTL with the
spare stage after global placement. We ran ``make cell-census`` in the project's checkout with ``PNR_DIR`` set
to the record run's layout and the output in a folder of our own, once the layout was done. Synthesis gives
23,157 cells and 560,267 um2, and the routed block has 31,370 cells and 769,984 um2 besides the 759 spares
(11,496 um2), both without fill and macros. That is 8,213 cells (35%) and 209,717 um2 (37%) more, spares left
out. From ``cell_census.txt`` of our run::

  stage            class           added removed resized   cells     area_um2
  2_scan_swap      scan_swap           0       0    8030       0     116557.1
  4_global_place   repair           3168    1091       0    2077      13281.4
  4_spare_cells    spare             759       0       0     759      11496.0
  5_scan_stitch    scan_enable      1192       0       0    1192       8674.6
  5_scan_stitch    tie              1112       2       0    1110       8055.9
  6_detail_place   repair            422       0       0     422       3908.2
  8_cts            clock_tree       1643       0       0    1643      33753.3
  8_cts            port_buffer       431       0       2     431       6245.2
  8_cts            repair            367     566       0    -199      -1466.0
  8_cts            hold             1027       0      21    1027      14865.4
  9_global_route   hold              362       0     205     362       4253.0
  11_eco           hold               42       0      17      42        339.3
  tie cells 1112 (sg13g2_tiehi 955 sg13g2_tielo 157) with 8550 loads, largest fanout 8, buffers behind them 0
  spare tie cells 198, counted with the spares
  scan enable tree: 1192 cells (scan_enable 1192), 8263 loads, 9 levels

===================================  =======================  =======================
Figure                               Release 1.3.1 (17ef597)  Release 2.0 (cb7b3f0)
===================================  =======================  =======================
Synthesized cells                    22,995                   23,157
Scan registers                       7,988                    8,030
Cells, final (spares apart)          31,670                   31,370
Spare cells                          --                       759 / 11,496 um2
Growth from synthesis (cells)        8,675 (38%)              8,213 (35%)
Cell area, final (um2)               770,418                  769,984, 781,480 with spares
Repair buffers at global placement   2,187                    2,077
Clock tree buffers                   1,648                    1,643
Scan enable tree cells               1,182                    1,192
Hold cells added by repair (census)  1,836 / 21,822 um2       1,431 / 19,458 um2
Hold cells added at the ECO stage    618                      42
Hold cells, hold-share report        1,865, 2.87%             1,457, 2.56%
===================================  =======================  =======================

The ECO stage's hold repair no longer pads ends that meet the margin on routed wires (record *Hold repair at
the fast corner*), so it added 42 cells where release 1.3.1's added 618. The tree stage added 71 hold cells
more than in 1.3.1, partly for the larger margin between core_clk and cpu_clk (0.33 ns against 0.2 ns). The
scan enable tree grew by 10 cells, which keep a free load beside each spare group. The 198 tie cells of the
spares are counted with the spares. The largest repair tree is again a control net fanned out along the block,
now the checker's (120 buffers for 641 loads), and the track-buffer banks' write data take 13 to 15 buffers for
6 or 7 loads, as in 1.3.1.
