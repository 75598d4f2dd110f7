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

The candidate 17ef597
---------------------

The working run above is now part of the flow. The flow sets the technology LEF's cut resistance after
the RC script and the final stage reads its extraction scaled for each corner (e0b972e), and the own check
times each corner at its own scaled extraction (e5f8757). The candidate also repairs setup to a margin of
0.2 ns, buffers an input at its pin where placement's buffer lies far in, and copies two bank taps
(below), so its tree is not the working run's. The candidate's figures in this section come from its
record run (``make signoff`` with the kit's extra DRC rules, from a fresh clone).

Shift-mode scan_clk at the slow corner, by stage report:

=======================  ====================  ====================  ====================
Stage                    Skew, 7e36bcd         Skew, 17ef597         Insertion, 17ef597
=======================  ====================  ====================  ====================
Tree                     0.318 ns              0.369 ns              2.485 ns
Global route             0.479 ns              0.442 ns              2.383 ns
ECO                      0.459 ns              0.403 ns              2.450 ns
Final                    0.496 ns              0.403 ns              2.450 ns
Sign-off's extraction    0.392 ns              0.402 ns              2.444 ns
=======================  ====================  ====================  ====================

The 7e36bcd column is the report as it counts now on the release run's layout, from the first table of
this record. On the candidate every stage reads the final skew within 0.04 ns, where the tree stage of
7e36bcd read 0.18 ns less than its final report and the final report 0.10 ns more than the sign-off. The
global route stage now reads 0.039 ns high, on its estimated wires, and the tree stage 0.034 ns low. The
insertion delay keeps 0.25 ns under the specification's 2.7 ns, against 0.013 ns in the working run.

The flow's final report against the sign-off's extraction, with the final report's own tables
(``reports/clock_trees/final_clock_trees``) and the record run's sign-off parasitics, on copies of both
in our build folder::

  python3 flow/clock_tree_correlation.py --layout build/pnr --signoff build/signoff/moraine_fmt \
    --flow-tables build/pnr/reports/clock_trees/final_clock_trees --out build/correlation --jobs 2

In ns:

===========  ========  ===============  ===============  ==========  ==========
Mode/corner  Tree      Insertion, flow  Insertion, s-o   Skew, flow  Skew, s-o
===========  ========  ===============  ===============  ==========  ==========
func slow    core_clk  2.408            2.401            0.388       0.387
func slow    cpu_clk   2.421            2.416            0.089       0.087
func slow    rc_clk    2.341            2.333            0.125       0.122
func typ     core_clk  1.514            1.507            0.233       0.228
func typ     cpu_clk   1.519            1.517            0.066       0.064
func typ     rc_clk    1.467            1.465            0.060       0.059
func fast    core_clk  1.013            1.007            0.148       0.143
func fast    cpu_clk   1.018            1.016            0.046       0.045
func fast    rc_clk    0.996            0.994            0.042       0.042
shift slow   scan_clk  2.450            2.444            0.403       0.402
shift slow   core_clk  2.434            2.427            0.388       0.386
shift slow   cpu_clk   2.450            2.444            0.089       0.087
shift slow   rc_clk    2.369            2.361            0.127       0.123
shift typ    scan_clk  1.532            1.528            0.236       0.236
shift typ    core_clk  1.529            1.519            0.233       0.228
shift typ    cpu_clk   1.532            1.528            0.066       0.064
shift typ    rc_clk    1.481            1.477            0.059       0.058
shift fast   scan_clk  1.028            1.026            0.153       0.151
shift fast   core_clk  1.023            1.017            0.148       0.143
shift fast   cpu_clk   1.028            1.026            0.046       0.045
shift fast   rc_clk    1.007            1.005            0.042       0.043
===========  ========  ===============  ===============  ==========  ==========

No figure differs by 0.1 ns. The largest differences are 0.010 ns of insertion (core_clk in shift at the
typical corner) and 0.006 ns of skew, so the script lists no nets. The flow's extraction puts every tree
0.002 to 0.010 ns later than the sign-off's. The sign-off run of the
integration build at the same commit (``signoff run --only electrical,timing``) extracted the same
parasitics, equal line for line but for the date, and gave the same table. The record run's own check
tables at the typical corner, timed at the hand-off extraction, agree with the final report's within
0.002 ns.

Bank clock taps
~~~~~~~~~~~~~~~

The first record run of this release was stopped after the sign-off's electrical check failed on two
tree buffers, clkbuf_leaf_53 and clkbuf_leaf_54, with 9 clock pins each against the library's fanout
limit of 8. Each was the tap that a bank's early clock had chosen after an earlier macro had already
filled it. The tree stage now gives such a bank a copy of the chosen tap, of the same cell, placed on it
and fed from the same parent net, so that the copy arrives with the tap, and it stops on any tap net over
the limit. In the candidate's ``macro_clock_leaves.txt`` bank 4 takes clock_tap_9 (a sg13g2_buf_16 beside
clkbuf_leaf_53, on clknet_7_1) and bank 5 takes clock_tap_10 (a sg13g2_buf_8 beside clkbuf_leaf_54, on
clknet_7_2). Their arrivals on the tree stage's estimates are 1.874 and 1.873 ns, among the other banks'
1.864 to 1.933 ns:

.. code-block:: text

   u_track_buffer.g_bank\[0\].u_sram.u_macro    A_CLK  core_clk  1.872  clkbuf_leaf_53__00552_       411.9 um
   u_track_buffer.g_bank\[1\].u_sram.u_macro    A_CLK  core_clk  1.864  clkbuf_leaf_54__00552_       578.6 um
   u_track_buffer.g_bank\[2\].u_sram.u_macro    A_CLK  core_clk  1.869  clkbuf_leaf_54__00552_       799.7 um
   u_track_buffer.g_bank\[3\].u_sram.u_macro    A_CLK  core_clk  1.933  clkbuf_leaf_52__00552_       308.8 um
   u_track_buffer.g_bank\[4\].u_sram.u_macro    A_CLK  core_clk  1.874  clock_tap_9                  565.7 um
   u_track_buffer.g_bank\[5\].u_sram.u_macro    A_CLK  core_clk  1.873  clock_tap_10                 399.0 um

In the final DEF clkbuf_leaf_53 and clkbuf_leaf_54 drive 8 clock pins each, and each copy drives the one
clock buffer of its bank. The sign-off's electrical check of the record run passed all 19 items, and its
largest fanout is 8, at the limit, on a logic cell (``_15663_/Y``) and not in the clock tree.
