Clock trees
===========

The plan builds core_clk, cpu_clk and rc_clk to one insertion delay (2.3 ns at the slow corner, limit
2.7 ns) with a skew of at most 0.6 ns in each domain, so that scan_clk sees one balanced tree behind the
three clock muxes in shift. These runs took the placed design of the 16-entry netlist (6,418 core_clk,
268 cpu_clk and 366 rc_clk registers) through the tree builder with both corners loaded. Figures are at
the slow corner on placement estimates unless a row says otherwise.

Tree depth
----------

The first tree, built with the builder's inverters and a buffer distance of 200 um, was 28 to 33 levels
deep and reached the core_clk registers 2.8 to 4.1 ns after the port, over the limit. The builder
repeats the trunk at the buffer distance along the 3.7 mm block, and inverter pairs double the levels.
We kept the other settings (clusters of 8 for the fanout limit, a skew bound of 0.3 ns) and changed
one at a time:

===========================  ==================  ======  ==============================
Buffer distance, cells       core_clk latency    Levels  Note
===========================  ==================  ======  ==============================
200 um, with inverters       2.50 to 2.68 ns     30
200 um, buffers only         3.51 to 3.69 ns     26      "the tree is very deep"
400 um, buffers only         2.27 to 2.54 ns     17
800 um, buffers only         1.91 to 2.21 ns     11
1,500 um, buffers only       1.63 to 1.91 ns     11      same tree as with no distance
===========================  ==================  ======  ==============================

The flow builds with buffers only and a distance of 1,500 um, which bounds the root's reach without
adding repeaters.

SRAM clock pins
---------------

Left in the tree builder's view, the nine SRAM clock pins got a branch of their own near the root and
were clocked at 1.09 ns, against 2.8 to 3.1 ns at the registers. The flow now takes them off before the
tree and gives each a leaf of its own after it: a twin of the nearest ungated leaf buffer whose parent
net has room under the fanout limit, placed at the pin. The SRAMs then arrive within the registers'
spread (1.73 to 1.81 ns against 1.68 to 1.88 ns at the registers after routing).

Clock muxes and shift mode
--------------------------

In the first complete stage the placer had pulled the core_clk mux to the middle of the block (x = 1,835
um) and the others to 590 and 765 um, so scan_clk reached the three muxes 0.5 to 0.9 ns after its port,
0.45 ns apart. Shift-mode hold failed by 2.18 ns, because the shift constraints were read before their
scenes existed, so the port budgets found no tree arrival and stayed at the clock edge:

::

  Startpoint: bm_rd_ready (input port clocked by scan_clk)
  Endpoint: u_reorder.cnt_sectors_read[1]$_DFFE_PP0P_
     2.804    2.804   clock network delay (propagated)
                      ...
                         -2.176   slack (VIOLATED)

The flow now puts the muxes back beside their ports on the west edge and fixes them before the tree,
defines the shift scenes before it reads the shift constraints, and balances the trees behind the
muxes: cpu_clk and rc_clk get a chain of buffers after their mux until their mean register arrival is
within half a buffer of core_clk's (9 and 10 buffers).

=======================  ===================  ===================
Slow corner, placed      First complete tree  Muxes at the ports
=======================  ===================  ===================
core_clk mean / skew     2.07 / 0.13 ns       2.06 / 0.10 ns
scan_clk skew in shift   0.33 ns              0.12 ns
Shift hold, slow         -2.18 ns             +0.16 ns
Hold cells (area)        34,860 um2           12,617 um2
Setup WNS, core_clk      0.00 ns              +0.50 ns
=======================  ===================  ===================

Hold repair in the first run had also failed at 29 ends (rows full where the hold cells were wanted);
with the muxes at the ports nothing was left.

Banks clocked early, release 1.3
--------------------------------

At 130 MHz the track-buffer banks' read leaves 0.55 ns after the macro's access and the uncertainty, and the
speed grade trial found the banks' macros clocked 0.54 ns after their pin registers (record *Speed grade trial
at 130 MHz*). Since release 1.3 the tree stage feeds each bank's clock pin from a buf_8 of its own, driven by
the nearest tree buffer whose output arrives 0.2 ns plus that buf_8's delay ahead of the registers' mean
arrival at the slow corner, and placed beside that buffer. The other SRAMs keep a leaf-level tap, with their
buf_8 beside the leaf rather than at the pin. These are the figures of the record run of release 1.3 at commit
3c8deb2, from the tree stage's report ``macro_clock_leaves.txt``, whose arrivals are the tap's output at the
slow corner on placement estimates:

===========================  =========================  ====================  ============
SRAM clock pin               Tap                        Tap output            Wire to pin
===========================  =========================  ====================  ============
Bank 0                       ``clkbuf_8_14__f``         2.006 ns              197.5 um
Bank 1                       ``clkbuf_leaf_35``         1.847 ns              130.0 um
Bank 2                       ``clkbuf_leaf_40``         1.858 ns              98.9 um
Bank 3                       ``clkbuf_leaf_34``         1.860 ns              259.8 um
Bank 4                       ``clkbuf_leaf_56``         1.874 ns              198.8 um
Bank 5                       ``clkbuf_8_25_0``          2.001 ns              433.0 um
Descriptor table             leaf                       --                    468.7 um
Read elastic buffer, A / B   leaf (rc_clk / core_clk)   --                    77.2 / 95.4 um
Write elastic buffer, A / B  leaf (core_clk / rc_clk)   --                    63.2 / 64.3 um
===========================  =========================  ====================  ============

The tree stage put the core_clk registers' mean at 2.346 ns and balanced cpu_clk (7 buffers) and rc_clk (9
buffers) to it. The own clock-tree check of the same run, on the flow's final extraction, gave (release
1.2's record run at 09b205b for comparison):

==================  ===================  ===================  ===================  ===================
Slow corner         Insertion, 1.3       Skew, 1.3            Insertion, 1.2       Skew, 1.2
==================  ===================  ===================  ===================  ===================
func, core_clk      2.432 ns             0.548 ns             2.311 ns             0.189 ns
func, cpu_clk       2.523 ns             0.053 ns             2.430 ns             0.037 ns
func, rc_clk        2.500 ns             0.335 ns             2.350 ns             0.206 ns
shift, scan_clk     2.545 ns             0.636 ns (over)      2.455 ns             0.303 ns
==================  ===================  ===================  ===================  ===================

The check counts the macros' clock pins in the skew of their clock, so the early banks (1.767 ns at the slow
corner) widen core_clk's skew from 0.189 to 0.548 ns, within the limit. In shift mode scan_clk reaches every
tree, and the banks' early pins meet the cpu_clk registers, whose tree came out 0.09 ns later than in 1.2
after routing, at 2.545 ns. The skew of 0.636 ns breaks the 0.6 ns limit there, at the slow corner only
(0.348 ns typical, 0.208 ns fast), and the record run's own check failed on it. The flow's own report of the
final layout, on its extraction, gives a scan_clk skew of 0.355 ns at the slow corner, so the flow did not see
the miss. A lead of 0.3 ns had already taken core_clk to 0.604 ns in a working run, which is why the record
run's lead was 0.2 ns.

After the record run, commit 7033721 set the lead to 0.1 ns. In its working run the same flow gave a scan_clk
skew of 0.495 ns in shift at the slow corner, 0.415 ns for core_clk, an insertion delay of at most 2.542 ns and
+0.33 ns of core_clk setup at the flow's final timing, and every clock-tree check passed. A smaller lead costs
the bank read, the setup limit of the grade (+0.402 ns at sign-off with 0.2 ns). The release run of 7e36bcd
gave +0.343 ns with 0.1 ns, and release 1.3.1 keeps that lead (below).

The flow's clock-tree report has since counted as the check does, at every stage from the tree on, and the
record *Clock-tree report against the own check and the sign-off's extraction* sets the check's figures
beside the sign-off's parasitics. The record run's layout reads 0.601 ns at global routing with the new
report, and 0.532 ns on the sign-off's parasitics.

Release 1.3.1
-------------

Release 1.3.1 keeps the banks' lead of 0.1 ns. Two banks had each taken a full tap in a working run (9 clock
pins on one leaf buffer, over the library's fanout of 8), so the tree stage now gives a bank a copy of the
chosen tree buffer on the same parent net when earlier macros have filled it, and stops on any tap net over
the limit. The flow also times with the technology LEF's cut resistance (20 ohm on Via1 to Via4), so that its
trees meet the sign-off's extraction (record *Clock-tree report against the own check and the sign-off's
extraction*). These are the figures of the record run of release 1.3.1 at commit 17ef597, from the tree
stage's report ``macro_clock_leaves.txt`` (the tap's output at the slow corner on placement estimates):

===========================  ========================  ==========  ==============
SRAM clock pin               Tap                       Tap output  Wire to pin
===========================  ========================  ==========  ==============
Bank 0                       ``clkbuf_leaf_53``        1.872 ns    411.9 um
Bank 1                       ``clkbuf_leaf_54``        1.864 ns    578.6 um
Bank 2                       ``clkbuf_leaf_54``        1.869 ns    799.7 um
Bank 3                       ``clkbuf_leaf_52``        1.933 ns    308.8 um
Bank 4                       ``clock_tap_9``, a copy   1.874 ns    565.7 um
Bank 5                       ``clock_tap_10``, a copy  1.873 ns    399.0 um
Descriptor table             leaf                      --          285.2 um
Read elastic buffer, A / B   leaf (rc_clk / core_clk)  --          66.6 / 81.6 um
Write elastic buffer, A / B  leaf (core_clk / rc_clk)  --          64.5 / 58.6 um
===========================  ========================  ==========  ==============

Banks 4 and 5 took copies, and every tap net holds at most 8 clock pins. The tree stage put the core_clk
registers' mean at 2.254 ns and balanced cpu_clk and rc_clk to it with 7 buffers each. The own clock-tree
check of the same layout, timed at each corner's own extraction, gave (the record run of 1.3 at 3c8deb2 and of
1.2 at 09b205b for comparison):

===============  ================  ===========  ==============  ===============  ==============  =========
Slow corner      Insertion, 1.3.1  Skew, 1.3.1  Insertion, 1.3  Skew, 1.3        Insertion, 1.2  Skew, 1.2
===============  ================  ===========  ==============  ===============  ==============  =========
func, core_clk   2.408 ns          0.388 ns     2.432 ns        0.548 ns         2.311 ns        0.189 ns
func, cpu_clk    2.422 ns          0.089 ns     2.523 ns        0.053 ns         2.430 ns        0.037 ns
func, rc_clk     2.342 ns          0.126 ns     2.500 ns        0.335 ns         2.350 ns        0.206 ns
shift, scan_clk  2.451 ns          0.403 ns     2.545 ns        0.636 ns (over)  2.455 ns        0.303 ns
===============  ================  ===========  ==============  ===============  ==============  =========

Every figure is within its limit at every corner and mode. The banks' pins arrive at 1.905 to 2.184 ns at the
slow corner, against 1.767 ns and later in 1.3, so core_clk's skew with the macros counted fell from 0.548 to
0.388 ns, and the scan_clk skew in shift from 0.636 to 0.403 ns (0.236 ns typical, 0.152 ns fast). The largest
insertion delay is 2.451 ns, 0.249 ns under the limit. These are the record run's own tables, written after
its sign-off had passed.

The flow's own report counts as the check does and, with the true cut resistance, now reads the same figures
at the final stage within 1 ps. At the slow corner it gave, stage by stage:

===================  ===================  ====================  ================
Stage of the flow    core_clk skew, func  scan_clk skew, shift  Insertion, shift
===================  ===================  ====================  ================
Tree, before repair  0.325 ns             0.368 ns              2.485 ns
Tree                 0.325 ns             0.369 ns              2.485 ns
Global route         0.386 ns             0.442 ns              2.383 ns
ECO                  0.388 ns             0.403 ns              2.450 ns
Final                0.388 ns             0.403 ns              2.450 ns
===================  ===================  ====================  ================

The scan_clk skew in shift is widest after global routing, at 0.442 ns, 0.158 ns under the limit, and the ECO
stage's repair and the extraction of the routed layout bring it back to 0.403 ns.

Release 2.0
-----------

Release 2.0 builds its trees with release 1.3.1's scripts on revision 2's netlist, with the spare cells placed
before the tree. The spare flops' clock pins are tied, so they are no sink, and the tree stage's tap rule needed
no copy this time: each bank took a tree buffer of its own from ``macro_clock_leaves.txt`` (1.795 to 1.828 ns
at its output, 114 to 405 um of wire to the pin). The own clock-tree check of the record run of release 2.0 at
commit cb7b3f0, timed at each corner's own extraction, gave (release 1.3.1 for comparison):

===============  ================  ===========  ================  ===========
Slow corner      Insertion, 2.0    Skew, 2.0    Insertion, 1.3.1  Skew, 1.3.1
===============  ================  ===========  ================  ===========
func, core_clk   2.394 ns          0.319 ns     2.408 ns          0.388 ns
func, cpu_clk    2.260 ns          0.038 ns     2.422 ns          0.089 ns
func, rc_clk     2.340 ns          0.176 ns     2.342 ns          0.126 ns
shift, scan_clk  2.418 ns          0.319 ns     2.451 ns          0.403 ns
===============  ================  ===========  ================  ===========

From the check's table::

  func_slow    core_clk     7392         2.394    0.319    1.962..2.152  ok
  shift_slow   scan_clk     8041         2.418    0.319    1.984..2.175  ok
  spares: 66 spare flops and 693 other spares listed, none on a clock network in any session, so none is counted above
  PASS clock trees: insertion delay and skew within limits at every corner and mode

Every figure is within its limit at every corner and mode, and the largest insertion delay, 2.418 ns in
shift, is 0.282 ns under the limit. cpu_clk now reaches its registers 0.134 ns before core_clk's at the slow
corner (0.014 ns after in 1.3.1), which the skew between the two domains absorbs (see the integration notes,
section Skew between core_clk and cpu_clk).
