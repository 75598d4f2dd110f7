Congestion among the framer's header selects
============================================

In the release run of the 1.3 candidate 7e36bcd, global routing left 70 congested gcells after its
repair (entries of its congestion report, 79 gcell edges over the adjusted capacity by 81 tracks),
against 1 in release 1.2. The record
run at 3c8deb2 had 67 gcells and 78 tracks. Routing and DRC were clean in both. Our own run of 7e36bcd's
flow at 4 threads gave the same global placement, bit for bit, and the same figures, so it serves as
the reference below.

Reading the map
---------------

Every congested gcell lies in one spot, x 1209.6 to 1382.4 um and y 424.8 to 655.2 um: 45 vertical
and 25 horizontal edges, 59 of them 1 track over and 11 of them 2. The spot is 95 um below bank 0
and 220 um above bank 3, so it is not the mouth of a channel between SRAMs, and a soft blockage at a
macro edge would not reach it.

The report lists 1,124 nets through these gcells. Of these, 436 are outputs of the framer's bank header
registers (336 LBA, 63 write count, 37 band sequence) and 581 are unnamed nets of select and XOR cells.
We traced every cell placed in the spot forward to the next registers:

=======================================================  =====
Cells in the spot, by the registers they feed            Count
=======================================================  =====
CRC word share only                                      506
CRC seed hold and word share                             238
CRC seed hold only                                       16
Write gearbox queue (send select)                        259
Descriptor table launch data (log select)                190
Header registers themselves                              11
Other logic                                              657
All                                                      1,877
=======================================================  =====

So 1,209 of the 1,877 cells lie in the fanout of the header registers, while only 11 header registers
stand in the spot. The registers sit just north of it (LBA median y 658 um) and the CRC's word share
registers just south (y 408 um).

We also measured the spot in tiles of 28.8 um on the DEF after global routing, in the same area of
each layout. Wire demand is each net's half-perimeter spread over its bounding box.

=================================================  ========  ========  ========
Spot, 28.8 um tiles                                1.2       7e36bcd   57c191f
=================================================  ========  ========  ========
Cell density, mean                                 0.65      0.64      0.55
Pins per gcell, largest tile                       10.9      15.9      10.3
Wire demand, largest tile (um per um2)             3.87      5.94      4.16
Of which header register nets                      0.98      2.25      1.53
=================================================  ========  ========  ========

The cell density matches the 0.60 target, and 1.2 had denser tiles elsewhere (up to 1.03) that
routed, so local density is not the cause. Pins per gcell rose with the selects' a22oi cells, but
the router found no pin access fault, and the overflow is in the global route's track count. The spot
is crowded by wire demand from the header registers' fanout.

Cause
-----

Since 1.3 the CRC feed takes header 0 and the seed from the bank header registers, selected by the
current bank, where 1.2 took them from the sector's LBA and the format setting at the write port. Each
of the 288 LBA and 96 format registers gained a load, and the mean half-perimeter of their nets rose
from 68 to 189 um (format from 39 to 155 um). The header registers now drive three six-way selects
(send, log and CRC feed), and the last feeds the CRC's word matrix. Together these are 1,955
combinational cells of 21,577 um2, 6.1 sites wide on average, 770 of them a22oi. The placer spreads
cells to a density and not to wires, so it packed the three selects and the matrix between the registers
and the CRC.

The header registers' placement against the six banks is not the cause. In both releases all 624 sit
in one cluster between banks 0 and 3, because every reader selects among all six banks. The RTL is
sound, and no report calls for a change to it.

Fix
---

The placement script finds every combinational cell from the header registers' outputs to the next
registers by query (1,955 cells) and pads it by 1 site on the left and 2 on the right in global
placement. To bring the spot's largest demand from 5.94 down to 1.2's 3.87 um per um2, these cells
need about 1.5 times their area: 3 sites on a mean width of 6.1 gives 1.49 times. The padding counts
in global placement only, so legalization closes the gaps within rows again (50% of these cells
abutted their right neighbour before, 36% after), and the spread holds, as the third column above
shows.

Results
-------

Before is the release run of 7e36bcd. After is our run of 57c191f, the same netlist from global
placement on, at 4 threads. Timing is the flow's own, at the slow and fast corners. Route-stage timing
was taken on 10_route with the extraction and corner scaling that the ECO stage uses before it repairs,
in a separate session, for both layouts (7e36bcd's gives its own eco_timing_before figures).

============================================  ==========  ==========
Figure                                        7e36bcd     57c191f
============================================  ==========  ==========
Congested gcells after repair                 70          1
Edges over, tracks over (after repair)        79, 81      1, 1
Edges over, tracks over (first route)         80, 83      1, 1
Setup, core_clk, global route                 +0.32 ns    +0.28 ns
Hold, core_clk, slow, global route            +0.28 ns    +0.27 ns
Hold, core_clk, fast, global route            +0.10 ns    +0.10 ns
Hold, shift fast, global route                +0.10 ns    +0.10 ns
Setup, core_clk, route                        +0.33 ns    +0.27 ns
Hold, core_clk, fast, route                   +0.03 ns    +0.06 ns
Hold, shift fast, route                       +0.03 ns    +0.06 ns
Router violations, antenna nets               0, 0        0, 0
Utilization, global placement                 0.5180      0.5179
Utilization, global route                     54.4%       54.3%
Standard cells, global route                  764,305     761,698 um2
core_clk skew, slow, global route             0.183 ns    0.262 ns
scan_clk skew in shift, slow, global route    0.339 ns    0.274 ns
Hazard lookup slack, placed                   +2.388 ns   +2.388 ns
============================================  ==========  ==========

On the route stage's timing, the paths through the padded cells and the bank read moved as follows:

==========================================  ==========  ==========
Worst setup at endpoints, route             7e36bcd     57c191f
==========================================  ==========  ==========
CRC word share                              +0.433 ns   +0.957 ns
Write gearbox queue (send select)           +1.698 ns   +1.436 ns
Descriptor table launch data (log select)   +0.898 ns   +0.532 ns
Bank read (SRAM to its data register)       +0.334 ns   +0.266 ns
==========================================  ==========  ==========

The worst path in both runs is a bank read. It runs from the SRAM's data pin straight to its register
with no cell between, so its slack is set by the clock arrivals at the SRAM and at the register. In the
new tree bank 1 took a tap at 2.102 ns against a register mean of 2.164 ns at the slow corner, a lead
of 0.06 ns where the flow aims at 0.1 ns (the banks of 7e36bcd led by 0.09 to 0.16 ns). The 0.07 ns of
setup lost at the route stage therefore comes from the tree built on the new placement. The padded
logic's own worst path, the log select at +0.532 ns, stays 0.27 ns above it. The bank 1 lead stays
open for the clock tree stage.

The congestion maps are generated by flow/congestion_picture.py, which draws the gcells of the
repair's congestion report over the placed cells of the DEF after global routing, for each run:

::

  $PYTHON_EXE flow/congestion_picture.py --def build/pnr/9_global_route.def \
    --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --lef SRAM.lef ... \
    --congestion build/pnr/reports/global_route_congestion_repair.rpt \
    --window 900,0,1900,952 --title 57c191f --width 700 --output runs/congestion_1_3_1_after.png

.. image:: congestion_1_3_1_before.png

.. image:: congestion_1_3_1_after.png

The floorplan and scan check passed on the new placement (7 targets met). We did not run the ECO
stage, the final stage or the sign-off on this layout.
