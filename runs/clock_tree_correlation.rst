Clock-tree report against the own check and the sign-off's extraction
=====================================================================

The own clock-tree check (``make signoff-own``) judges the specification's insertion delay (2.7 ns) and
skew (0.6 ns) from one timing session per mode and corner on the final netlist. It counts every register
and SRAM clock pin that ``all_registers`` gives for a clock, so the elastic buffers' two ports join both of
their clocks, and in shift it splits scan_clk into the functional tree of each pin as well. Insertion is
the latest late arrival and skew the spread of the early and late arrivals' midpoints. The flow's own
report did less. It left the SRAM pins out of the skew and listed them apart, kept scan_clk as one tree,
and gave the spread of the registers' midpoints. On the final layout of the record run of release 1.3
(3c8deb2, banks' lead 0.2 ns) it read 0.355 ns for scan_clk in shift at the slow corner, where the check
read 0.636 ns, so the miss showed only after the whole sign-off.

Note that the check's sessions read the flow's final extraction, with nominal capacitance at every
corner, not the sign-off's parasitics. The comparison below puts the two side by side.

What the report counts
----------------------

The report now writes the check's tables for every scene of its stage (slow and fast in both modes at the
tree, global route and ECO stages, and typical too at the final one) under
``reports/clock_trees/STAGE/``, and judges them with the check's own script, limits and verdict. A miss is
written to the report and printed as a ``FLOW-WARNING`` line in the stage's log, and the stage goes on.
The tree builder's balancing still uses the registers' mean arrival as before, so the layout does not
change. We rebuilt both layouts from their synthesized netlists with the new report at 4 threads, and
every checkpoint's DEF was identical to that of the run it repeated.

Shift-mode scan_clk skew at the slow corner, by stage report:

=============  ================  ================  ================  ================
Stage          7e36bcd, before   7e36bcd, now      3c8deb2, before   3c8deb2, now
=============  ================  ================  ================  ================
Tree           0.186 ns          0.318 ns          0.186 ns          0.470 ns
Global route   0.339 ns          0.479 ns          0.331 ns          0.601 ns (over)
ECO            0.313 ns          0.459 ns          0.316 ns          0.6003 ns (over)
Final          0.352 ns          0.496 ns          0.355 ns          0.636 ns (over)
Own check      0.495 ns                            0.636 ns (over)
=============  ================  ================  ================  ================

On the record run's layout the miss now shows from global routing on. The final report agrees with the
own check within 0.002 ns in every session. The tree stage still reads 0.17 ns less than the final
layout, because its placement estimates put core_clk's registers 0.2 ns later than the routed tree
(mean 2.347 against 2.140 ns) while the cpu_clk and rc_clk balance chains hardly move. The banks' taps and
the balance chains are chosen on those estimates.

The flow's extraction against the sign-off's
--------------------------------------------

``make clock-tree-correlation`` times the check's sessions again on a sign-off run's parasitics and sets
each tree's figures beside the check's own. For the release run of the candidate 7e36bcd (banks' lead
0.1 ns), in ns:

===========  ========  ===============  ===============  ==========  ==========
Mode/corner  Tree      Insertion, flow  Insertion, s-o   Skew, flow  Skew, s-o
===========  ========  ===============  ===============  ==========  ==========
func slow    core_clk  2.436            2.489            0.415       0.323
func slow    cpu_clk   2.519            2.561            0.046       0.045
func slow    rc_clk    2.505            2.553            0.345       0.246
func typ     core_clk  1.527            1.615            0.203       0.216
func typ     cpu_clk   1.587            1.603            0.035       0.037
func typ     rc_clk    1.573            1.595            0.158       0.095
func fast    core_clk  1.054            1.106            0.137       0.151
func fast    cpu_clk   1.069            1.078            0.021       0.027
func fast    rc_clk    1.060            1.073            0.077       0.039
shift slow   scan_clk  2.542            2.584            0.495       0.392
shift slow   core_clk  2.353            2.511            0.316       0.323
shift slow   cpu_clk   2.542            2.584            0.046       0.045
shift slow   rc_clk    2.528            2.576            0.346       0.248
shift typ    scan_clk  1.596            1.627            0.257       0.216
shift typ    core_clk  1.534            1.627            0.198       0.216
shift typ    cpu_clk   1.596            1.611            0.035       0.037
shift typ    rc_clk    1.582            1.604            0.155       0.092
shift fast   scan_clk  1.078            1.115            0.150       0.151
shift fast   core_clk  1.064            1.115            0.137       0.151
shift fast   cpu_clk   1.078            1.087            0.021       0.027
shift fast   rc_clk    1.070            1.082            0.077       0.039
===========  ========  ===============  ===============  ==========  ==========

Two figures differ by more than 0.1 ns: core_clk's insertion in shift at the slow corner (+0.158 ns at
the sign-off) and scan_clk's skew in shift at the slow corner (-0.103 ns). On the record run's layout
(3c8deb2) the same comparison gives scan_clk's skew in shift at the slow corner as 0.636 ns on the flow's
extraction and 0.532 ns on the sign-off's, core_clk's insertion there as 2.345 against 2.533 ns, rc_clk's
skew at the slow corner as 0.335 against 0.230 ns, and core_clk's insertion at the typical corner as 1.526
against 1.636 ns.

Why they differ
---------------

Two things separate the flow's extraction from the sign-off's. Both use the kit's extraction rules.

- Via resistance. The platform's RC script, which every stage sources with the constraints, sets
  Via1 to Via4 to 2 ohm a cut and the TopVias to 0.4 and 0.22 ohm. The layout tool writes these into
  the database's cut layers, and extraction reads a cut's resistance from there. The sign-off sets the
  technology LEF's 20 ohm (Via1 to Via4), 4 and 2.2 ohm before it extracts. On the 1,249 nets that reach
  the candidate's clock pins, with 25,666 cuts, the flow extracts 118 kohm and the sign-off 582 kohm,
  18.1 ohm more a cut. A leaf net such as ``clknet_leaf_4__00565_`` (20 cuts) has 135 ohm in the flow
  and 497 ohm at the sign-off.
- Corner capacitance. The final stage and the check's sessions read the nominal extraction at every
  corner. The sign-off scales capacitance by 1.12 at the slow corner and 0.88 at the fast one, the
  factors of the flow's own settings, which the ECO stage already applies.

The trees do not move alike. At the slow corner in shift the sign-off puts the candidate's core_clk
registers 0.120 to 0.164 ns later and the banks 0.124 to 0.155 ns later, but the cpu_clk and rc_clk
registers only 0.035 to 0.054 ns later. core_clk's tree crosses the block and ends in the gates' subtrees
with many cuts, while the other two are mostly their balance chains of abutting buffers. In shift the
skew runs from the earliest bank to the latest cpu_clk register, so it shrinks by 0.1 ns at the sign-off,
and core_clk's insertion grows. The two causes add up as follows (timed with the check's script):

==========================================  ================  ================  ==================
Extraction of the final layout              scan_clk skew,    scan_clk skew,    core_clk insertion,
                                            7e36bcd           3c8deb2           shift, 3c8deb2
==========================================  ================  ================  ==================
Flow's, nominal at every corner (check)     0.495 ns          0.636 ns          2.345 ns
Flow's, corner capacitance                  0.459 ns          0.601 ns          2.429 ns
Technology LEF's cuts, corner capacitance   0.403 ns          0.542 ns          2.536 ns
Sign-off's                                  0.392 ns          0.532 ns          2.533 ns
==========================================  ================  ================  ==================

With both corrected the flow's extraction meets the sign-off's within 0.014 ns on every figure. The rest
is capacitance: the flow's extraction gives the clock nets 4% more (35.7 against 34.3 pF at nominal).

What stays open
---------------

The record run's layout fails the check at 0.636 ns on the flow's extraction, and that verdict stands.
At the sign-off's parasitics the same layout has 0.532 ns, so it is a miss of the flow's extraction, and
the check's sessions do not time at the sign-off's extraction yet.

Setting the technology LEF's cut resistance after the RC script changes the parasitics that repair reads
at global routing and at the ECO, so the layout changes, and it changes the check's figures. We have not
committed it. In a working run of the candidate with the cuts at 20 ohm from the RC script on, and the final
stage reading the extraction at each corner's capacitance, the tree builder already saw the cuts in its
placement estimates and built a different tree:

=============================  ==================================  ==================
Slow corner, shift             Flow as it stands                   Cuts at 20 ohm
=============================  ==================================  ==================
scan_clk skew, tree            0.318 ns                            0.223 ns
scan_clk skew, global route    0.479 ns                            0.333 ns
scan_clk skew, final           0.496 ns (0.392 ns at sign-off)     0.342 ns
Insertion, final               2.542 ns (2.584 ns at sign-off)     2.687 ns
core_clk setup after the ECO   +0.33 ns                            +0.38 ns
Hold after the ECO             +0.14 ns                            +0.13 ns
Clock tree cells               1,694                               1,631
Hold buffers                   1,061                               1,138
=============================  ==================================  ==================

The final figures of that run are on the flow's extraction at the sign-off's settings, which met the
sign-off's within 0.014 ns above. There the global route report comes within 0.01 ns of the final skew
and 0.1 ns of the final insertion delay, but the insertion delay has only 0.013 ns left under the
specification's 2.7 ns. No sign-off run has timed that layout.
