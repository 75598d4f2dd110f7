Cell growth from synthesis to the routed block
==============================================

Synthesis gives 32,241 cells and 591,431 um2. The routed block has 41,687 cells and 781,841 um2, both
without fill and macros, which is 9,446 cells (29%) and 190,411 um2 (32%) more. We counted where they
come from with ``make cell-census``, which reads every stage checkpoint of the layout, compares each with
the one before by instance name and master, and sorts the added, removed and resized cells into classes
by master and by the names that the flow's commands give new cells (``flow/cell_census.tcl``).

The figures come from the layout that ``make signoff`` built at commit 51a5536. Its own checks rebuilt
the layout in ``build/pnr`` with the frozen outline of commit 557904b, and that rebuild's final DEF is
identical to the one the sign-off judged (same SHA-256 as in the sign-off's report). The checkpoints are
read from their DEF files, since OpenROAD cannot read the database schema that the layout tool writes.

Growth by class and stage
-------------------------

Cells / area (um2) added at each stage. The scan swap and resizing change area only. Stages that added
nothing (power grid, routing, ECO) are left out.

==================  ===========  ==============  ==============  ==============  ==============  ============  ===============
Class               Scan swap    Global place    Scan stitch     Detail place    Clock tree      Global route  Total
==================  ===========  ==============  ==============  ==============  ==============  ============  ===============
Scan flop swap      0 / 102,361                                                                                0 / 102,361
Clock tree buffers                                                               1,182 / 23,135                1,182 / 23,135
Port buffers                                     8 / 116                         376 / 5,458     0 / -15       384 / 5,559
Scan enable tree                                 1,012 / 14,689                  -198 / -8,782                 814 / 5,908
Repair buffers                   3,853 / 23,925  -9 / -65        103 / 1,524     202 / 269       202 / 1,618   4,351 / 27,270
Repair resizing                  0 / 1,882                       0 / -357        0 / -1,404      0 / -5        0 / 114
Hold cells                                                                       688 / 9,486     295 / 4,006   983 / 13,492
Antenna diodes                                                                                   0 / 0         0 / 0
Tie cells                                                        1,732 / 12,570                                1,732 / 12,570
Total               0 / 102,361  3,853 / 25,806  1,011 / 14,740  1,835 / 13,737  2,250 / 28,161  497 / 5,605   9,446 / 190,411
==================  ===========  ==============  ==============  ==============  ==============  ============  ===============

The per-stage lines of ``cell_census.txt`` give the added, removed and resized cells of each class:

::

  stage            class           added removed resized   cells     area_um2
  2_scan_swap      scan_swap           0       0    7052       0     102361.2
  4_global_place   repair           6175    2322       0    3853      23924.7
  4_global_place   resize              0       0     903       0       1881.5
  5_scan_stitch    port_buffer         8       0       0       8        116.1
  5_scan_stitch    scan_enable      1012       0       0    1012      14689.4
  5_scan_stitch    repair              0       9       0      -9        -65.3
  6_detail_place   repair            523     420       0     103       1524.1
  6_detail_place   resize              0       0     118       0       -357.4
  6_detail_place   tie              1732       0       0    1732      12570.2
  8_cts            clock_tree       1182       0       0    1182      23135.4
  8_cts            port_buffer       376       0       0     376       5457.7
  8_cts            scan_enable         0     198     814    -198      -8781.7
  8_cts            repair           1144     942       0     202        268.5
  8_cts            resize              0       0    1500       0      -1404.3
  8_cts            hold              688       0      47     688       9485.7
  9_global_route   port_buffer         0       0       2       0        -14.5
  9_global_route   repair            202       0       0     202       1618.4
  9_global_route   resize              0       0      29       0         -5.4
  9_global_route   hold              295       0     170     295       4006.2
  10_route         fill           123801       0       0  123801    1484685.4

Fill (123,801 cells, 1,484,685 um2) is placed at routing and is not counted as growth.

Notes on the classes:

- The scan swap is the largest single item in area (+17% of the synthesized area) and adds no cell.
- Global placement removed 2,322 of synthesis's buffers and inverters and inserted 6,175 of its own, a
  net 3,853 cells. Later repairs add little in count.
- The clock tree stage's repair removed 198 of the 1,012 scan enable buffers that stitching placed and
  downsized the other 814 from ``sg13g2_buf_4`` to ``sg13g2_buf_1``, then buffered the enable again with
  405 repair buffers.
- Detailed placement's electrical repair gave every tied SRAM pin a tie cell of its own (1,732 cells).
- No antenna diode is left in the routed block.
- Hold cells here are the 983 cells that hold repair added or turned into delay cells. The hold-share
  check counts 1,058, since it also takes every delay cell and ``hold`` name that came from resizing.

Nets that repair buffered most
------------------------------

The routed block holds 6,697 repair buffers and inverters on 1,601 trees. By the cell that drives the
tree: logic 3,116, registers 2,045, tie cells 1,087, the scan enable tree 405, ports 25, macros 19.

===============================================  ======  =======  =======================  ==========================
Driver (net)                                     Loads   Buffers  Box (um)                 Remedy
===============================================  ======  =======  =======================  ==========================
``_50854_/L_HI``, synthesis's only tie-high      5,875   1,058    19..3657 x 28..939       flow: tie cells by place
``_50853_/L_LO``, synthesis's only tie-low       0       29       one point                flow: tie cells by place
``_27564_/X``, core reset after the scan mux     561     114      617..3168 x 225..871     none, a deliberate tree
``scan_enable_buffer_2_8/X`` (and 40 more)       194     43       1081..3028 x 221..501    flow: keep the enable tree
``u_hazard.push_pin/Q``                          198     39       2504..3169 x 319..637    none in the layout
``u_track_buffer.read_taken[1..5]/Q``            ~130    26-35    up to 2256..3658         RTL: a copy per bank row
Write enables (``or2``, ``and2``, ``nand2``)     94-155  19-46    0.4 to 1.6 mm spans      none in the layout
===============================================  ======  =======  =======================  ==========================

The tie-high net carries the reset pin of every register that has no reset (5,824 ``RESET_B`` pins),
since the kit's scan flops all have one. Synthesis ties them all to one cell, and the timing-driven
global placement buffered that constant net across the whole block: 1,050 buffers at global placement
and 8 more at global routing. The tie-low net's 29 buffers drive nothing. Its loads were SRAM pins,
which detailed placement moved to tie cells of their own, and the chain was left behind. Placement
cannot remove these. A flow change can: tie cells placed by location before global placement (groups
of at most eight loads, as the scan enable is grouped), or the tie nets kept out of repair, would take
out 1,087 buffers and the chain. About 730 tie cells would then serve the reset pins.

The scan enable buffers that the clock tree stage added are a flow effect as well. Stitching builds the
enable tree for its slew, and the repair then weakens and rebuilds it. ``set_dont_touch`` on the enable
tree after stitching, as the port buffers have, would keep the 814 ``sg13g2_buf_4`` cells and save
405 buffers.

The reset tree, the hazard push, the track-buffer read selects and the write enables are real fan-out.
Their loads stand at the six banks and in the register arrays, which the floorplan spreads along the
3.7 mm outline. Placement cannot pull them together. The read selects could be split in RTL into one
register per bank row, and the write enables would give way to per-word clock gating, which synthesis
is told not to infer. Neither is planned after the RTL freeze.

What was not checked: the census reads names and masters only. A buffer that a later repair removed and
another that took its name would count as a resize. The trees stop at the first cell that is not a
repair buffer, so a port buffer or a hold cell inside a tree starts a new one.
