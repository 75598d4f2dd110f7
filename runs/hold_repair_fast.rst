Hold repair at the fast corner
==============================

The flow repairs hold to a margin of 0.1 ns three times: after the clock tree on placement estimates, at
global routing, and in the ECO stage on the routed block with each corner's extraction. We built main's
layout of revision 2 at commit cf3849d (four threads, ``make gds``) and read where the hold cells go, to
find the buffer strings that release 1.4's record-cut ECO had to replace with one delay cell per endpoint.

Where the hold cells go
-----------------------

Before the tree's repair, 735 endpoints lay under the margin. By class, with the scene that binds and the
mean shortfall against the margin:

========================================================  =====  ==========  ==============
Endpoints                                                 Count  Scene       Shortfall (ns)
========================================================  =====  ==========  ==============
SRAM data, address and enable pins                        194    all four    0.325
Port registers behind data inputs (min input delay 0)     189    shift fast  0.160
North output ports (the neighbor's 0.5 ns of hold)        134    fast        0.359
Registers between core_clk and cpu_clk, both ways         96     fast        0.051
Scan outputs and scan inputs                              55     shift fast  0.104
Registers behind the register port's inputs (cpu_clk)     40     fast        0.161
Registers in shift                                        27     shift fast  0.130
========================================================  =====  ==========  ==============

The repair met these with delay cells where the shortfall is large, as it should: at global routing the
1,267 hold cells were 975 delay cells and 292 buffers. No endpoint had more than four hold cells before it,
and those were the output ports, each behind three ``dlygate4sd3`` and a buffer. At global routing the
ports took 462 of the cells (6,850 um2), registers 364 and SRAM pins about 400, by the last pins they delay. We found no strings of buffers
there.

The strings came in the ECO stage. Timed at the extraction corners, 50 endpoints fell under the margin,
by 17 ps on average and none below +0.009 ns (35 SRAM pins, 22 of them data pins at the fast corner,
and 15 registers). The repair added 696 buffers and resized 170 cells for them,
rerouted 1,180 nets and left the worst hold at +0.141 ns.

Comparing each endpoint's hold before and after that call showed the cause. Of the endpoint and scene
pairs between +0.10 and +0.15 ns, which already met the margin, 561 of 675 were raised. A repair aimed
at a margin of zero or more on routed wires also pads the ends that meet it narrowly, and a margin under
zero turns that off. The ECO's buffers spread over 531 endpoints, one to three each. The record-cut ECO's
repair ran the same call on its routed block, and its 118 to 131 buffers for 6 to 19 endpoints fit this
padding. We did not run that ECO again to confirm it.

Fix
---

The ECO stage now carries the 0.1 ns margin on the hold uncertainty of every clock (0.05 ns from the
constraints, and the 0.2 ns between core_clk and cpu_clk), raised by the margin for the repair call only,
and aims the repair 1 ps under zero (``hold_repair_aim`` in ``flow/settings.tcl``). The uncertainty goes
back to its values before the reports. On the same routed block the repair then found 49 endpoints, added
73 buffers and resized 33 cells, and the lowest hold after it was +0.109 ns. The round rerouted 151 nets.

The tree and global-route repairs keep ``-hold_margin 0.1``. The same change there cost cells (see below),
so the layout at global routing is main's, and its DEF is byte-identical.

Before and after
----------------

At global routing, with the flow's repair constraints (port and domain margins on) and global-route
parasitics. The typical corner comes from a separate session on the stage's database. The last two
columns are attempts that were not kept.

===========================  ==================  ==================  ==================  ==================
Figure                       cf3849d (main)      Kept                Uncertainty form    Outputs left to
                                                                     at tree and route   global routing
===========================  ==================  ==================  ==================  ==================
Hold cells                   1,267, 17,779 um2   1,267, 17,779 um2   1,340, 19,596 um2   1,255, 17,712 um2
Hold share                   2.31%               2.31%               2.54%               2.30%
Hold, fast / typical         +0.101 / +0.153 ns  +0.101 / +0.153 ns  +0.132 / +0.222 ns  +0.100 / +0.153 ns
Setup WNS / TNS, slow        +0.330 / 0.000 ns   +0.330 / 0.000 ns   +0.329 / 0.000 ns   +0.330 / 0.000 ns
Overflow                     0                   0                   0                   0
===========================  ==================  ==================  ==================  ==================

After the final stage, from the flow's final timing (sign-off extraction factors per corner) and the
hold-share check on the final netlist:

===========================  ==================  ==================
Figure                       cf3849d (main)      Kept
===========================  ==================  ==================
Hold cells                   1,972, 23,324 um2   1,342, 18,420 um2
Buffers among them           957                 358
Hold share                   3.01%               2.39%
Typical hold, own check      not run             +0.183 ns
Hold, fast / typical / slow  +0.14 / +0.24 /     +0.11 / +0.18 /
                             +0.40 ns            +0.27 ns
Hold, shift fast             +0.14 ns            +0.11 ns
Setup WNS / TNS, slow        +0.36 / 0.000 ns    +0.36 / 0.000 ns
ECO round                    696 buffers,        73 buffers,
                             1,180 nets          151 nets
Router violations            0                   0
===========================  ==================  ==================

Hold falls by 30 ps at the fast corner and 60 ps at the typical corner, since the ECO stage no longer
pads ends beyond the margin, and stays over it everywhere. Setup is unchanged. Standard-cell area falls
from 774,698 to 770,024 um2.

What failed
-----------

- The uncertainty form at the tree and global-route repairs as well. The tree's repair added 1,184 cells
  where main's added 943, and the block ended at +0.132 ns at the fast corner, 30 ps over the margin. At
  global routing alone it added 288 where main added 280, for 810 um2 more. On placement estimates and
  global routes the repair with ``-hold_margin 0.1`` stopped at the margin, so there was no padding to
  remove. We did not find why the uncertainty form overshoots there.
- Leaving the output ports out of the tree's hold repair (a hold false path to every output for that call)
  and mending them at global routing. The ports each had +0.34 ns at global routing after the tree's
  repair, 0.24 ns over the margin, which looked like placement estimates that read the port paths fast.
  Repaired on global routes they took the same cells (466 against 462), and the block saved 67 um2 (0.4% of the hold cells).
- An aim of 10 ps under zero in the ECO stage added 47 buffers. It lets an end stay 10 ps under the
  margin, which the margin was not set to give away, so we kept 1 ps.
- The router's own option that keeps nothing in hand at ends that meet the margin added 37 buffers in the
  ECO stage. The flow keeps to OpenROAD's commands, so it was not used.

Not checked
-----------

The sign-off was not run on this layout. The own hold-share check ran on the kept layout only
(``make build/handoff/hold_share.txt``, PASS); main's figures at the final stage come from the flow's
reports and the same script on its final netlist, without the typical-corner sessions.

The SRAM pins, the port registers behind the data inputs (189) and the north output ports (134) remain
the largest classes. The last two follow from the constraints (a minimum input delay of 0 in shift and
the neighbor's 0.5 ns of hold), which were not changed here.
