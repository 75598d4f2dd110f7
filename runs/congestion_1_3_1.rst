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

The candidate 17ef597
---------------------

The padding went into the release candidate unchanged. Four later changes moved its layout:

* The flow reads the technology LEF's cut resistance (20 ohm on Via1 to Via4, 4 and 2.2 ohm on the top
  vias) and scales the final extraction for each corner (e0b972e).
* Setup is repaired to a margin of 0.2 ns at the tree, global route and ECO stages (87b9790).
* An input whose buffer from placement lies more than 50 um in gets a port buffer at its pin (dd9d34b).
* A bank's early clock tap gets a copy of the tree buffer when earlier macros have filled it (4691ea4).

The candidate's figures below come from its record run (``make signoff`` with the kit's extra DRC rules,
from a fresh clone). Every checkpoint of that run up to the final DEF is identical to the integration run
of the same commit.

Global routing of the candidate leaves 2 congested gcells, at first route and after repair alike, each
1 track over on a vertical edge (x 1252.8 um, y 590.4 and 626.4 um). Both lie in the old spot, among nets
of the framer's bank 3 header registers, and the detailed router left no violation. The third picture,
drawn from the record run's global route and congestion report with the command above, shows them:

.. image:: congestion_1_3_1_candidate.png

=============================================  ==============  ==============  ==============
Figure                                         7e36bcd         57c191f         17ef597
                                               (release run)   (our run)       (record run)
=============================================  ==============  ==============  ==============
Congested gcells after repair                  70              1               2
Edges over, tracks over (after repair)         79, 81          1, 1            2, 2
Edges over, tracks over (first route)          80, 83          1, 1            2, 2
Setup, core_clk, global route                  +0.32 ns        +0.28 ns        +0.36 ns
Hold, core_clk, slow, global route             +0.28 ns        +0.27 ns        +0.26 ns
Hold, core_clk, fast, global route             +0.10 ns        +0.10 ns        +0.10 ns
Hold, shift fast, global route                 +0.10 ns        +0.10 ns        +0.10 ns
Setup, core_clk, final stage                   +0.33 ns        not run         +0.37 ns
Hold, core_clk, fast, final stage              +0.14 ns        not run         +0.14 ns
Hold, shift fast, final stage                  +0.14 ns        not run         +0.14 ns
Router violations, antenna nets                0, 0            0, 0            0, 0
Utilization, global placement                  0.5180          0.5179          0.5180
Utilization, global route                      54.4%           54.3%           54.4%
Standard cells, global route                   764,305 um2     761,698 um2     765,737 um2
Standard cells, final stage                    769,917 um2     not run         770,418 um2
=============================================  ==============  ==============  ==============

Timing in this table is the flow's own at the slow and fast corners, from each stage's timing summary.
The standard cells are the cell area report's clock tree, logic, delay and hold cells without the fill.

How the cut resistance and the margin entered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The padding alone cost the log select into the descriptor table 0.37 ns of setup at the route stage
(from +0.898 to +0.532 ns above). With the cuts at the technology LEF's 20 ohm that path became the
block's worst. In the integration run at e5f8757, which repaired setup
to zero, global routing read +0.30 ns and the final stage only +0.10 ns, from the sequencer's log pointer
to ``u_desc_table.launch_data[22]``. The repair at the earlier stages stopped at zero on its estimates,
and the routed wires with their true cuts then took 0.2 ns more. A repair margin of 0.2 ns keeps that
much in hand: the working run with the margin (the run that 87b9790 records) read +0.25 ns at the final
stage, now on the CRC word share, with 3 congested gcells after repair. The candidate, which adds the
port buffers and the tap copies, reads +0.37 ns at the flow's final stage and +0.360 ns at the
sign-off's. Its worst path is again a bank read, and the padded logic keeps at least 0.15 ns above it.

==========================================  ==============  ==============  ==============
Worst setup at endpoints, final stage       e5f8757         Margin 0.2 ns   17ef597
                                            (integration)   (working run)   (record run)
==========================================  ==============  ==============  ==============
CRC word share                              +0.53 ns        +0.25 ns        +0.52 ns
Write gearbox queue (send select)           +1.68 ns        +1.67 ns        +1.56 ns
Descriptor table launch data (log select)   +0.10 ns        +0.73 ns        +0.86 ns
Bank read (SRAM to its data register)       +0.25 ns        +0.26 ns        +0.37 ns
==========================================  ==============  ==============  ==============

These figures come from the final stage's endpoint reports at the slow corner, which give two decimals.
The sign-off's timing in the record run reads setup +0.360 ns at the slow corner, on a bank 2 read
(``u_track_buffer.g_bank[2].u_sram.u_macro/A_DOUT[38]`` to its data register), and hold +0.144 ns at the
fast corner. The integration run's sign-off timing of the same layout gave the same figures.
