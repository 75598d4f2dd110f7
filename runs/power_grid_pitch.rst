Power grid pitch
================

The TopMetal1 stripes went from every 75.6 um to every 25.2 um early in the layout work, on a static drop of
12.9% that the layout tool reported after placement at 75.6 um. Every stack from a Metal1 rail to TopMetal1
takes Metal2 to Metal5 tracks, so the tighter pitch cost about 16,000 stacks. We found where the 12.9% came from
and went back to 75.6 um.

Cause
-----

``make grid-study`` reads the placed block, removes its grid, builds it again at each pitch with the grid
commands of the flow (``flow/pdn_grid.tcl``) and solves the drop of each net at the slow corner, with the
TopMetal1 stripes as sources. With the tool's default activity the block draws 219 mW, against 40 mW in the
sign-off's power check at the workload. The worst node lies in the CRC logic near x = 1,750 um, y = 565 um. A
window of 100 x 70 um there holds 412 cells that draw 36 mW under the default activity and 0.35 mW under the
workload, because the default activity toggles every input of the XOR trees and their muxes at once. The
12.9% was this local current at 1.08 V, not a break in the grid. Every shape of both nets is connected at
every pitch.

Figures
-------

Grid study on the placed block of the whole sign-off run at commit 51a5536, worst node of each net. The
workload's power is the sign-off's instance power of that run, matched by name to the 37,809 placed instances
(30.7 mW). The study is more pessimistic than the sign-off, which solves the routed block at 1.2 V.

============ ======= ========================= =========================
Pitch (um)   Stacks  Default activity, mV       Workload, mV
                     (VDD / VSS)                (VDD / VSS)
============ ======= ========================= =========================
25.2         24,425  16.0 / 17.8               0.41 / 1.97
50.4         12,186  56.4 / 59.5               3.43 / 2.79
75.6         8,126   129.5 / 116.7             2.23 / 6.46
============ ======= ========================= =========================

::

  pitch 75.6 um, offset 37.8 um, 8126 stacks, power from default activity
  VDD  worst drop 129.52 mV (10.79 %) at _44301_ at 1748.6030 567.3990
  pitch 75.6 um, offset 37.8 um, 8126 stacks, power from build/signoff/moraine_fmt/power/instances.tsv
  VSS  worst drop   6.46 mV ( 0.54 %) at _44194_ at 1714.6700 570.5320

The sign-off's ir check on routed blocks:

==========  =============================================  ======================  ==========  =========
Pitch (um)  Run                                            Drop VDD / VSS          Setup (ns)  Hold (ns)
==========  =============================================  ======================  ==========  =========
25.2        whole run at 51a5536                           0.23 / 0.33 mV          +0.500      +0.071
75.6        ``--only`` layout checks at 0af349a            0.82 mV (0.07%)         +0.486      +0.068
75.6        whole run at 0d42198 (checker fixed)           0.91 mV (0.08%)         +0.341      +0.043
75.6        working sign-off run at 1e60661 (release 1.1)  0.82 / 0.75 mV (0.07%)  +0.438      +0.098
75.6        record run at 09b205b (release 1.2)            0.61 / 0.50 mV (0.05%)  +0.248      +0.129
==========  =============================================  ======================  ==========  =========

The row of 0d42198 has the RTL fix of ffd41b5, which gave a new netlist and placement. Its lower slacks come from
that placement, not from the grid (the run at 0af349a had the old RTL and the new grid).

Choice
------

At 75.6 um the drop is under 1 mV in the sign-off and under 7 mV in the more pessimistic study, against the
limit of 36 mV, so the block leaves over 97% of the limit to the top level's grid. A third of the stacks frees
about 16,000 places on Metal2 to Metal5. Global routing left 52 congested gcells (59 tracks over capacity in
all) on the layout of the run at 51a5536 with 25.2 um, and 3 (4 tracks) on that of the run at 0d42198 with
75.6 um, whose netlist differs only by the checker fix. The detailed router ended with no violation in both. Timing and the other layout checks came out as at 25.2 um.
50.4 um gave no lower drop than 75.6 um at the workload, because the worst node depends on where the stripes
fall against the CRC logic more than on the pitch.

Release 1.1
-----------

We ran the study on the placed block of the working build of release 1.1 at commit 1e60661, with the
instance power of the working sign-off run at 1e60661 at the workload (19.6 mW in all)::

  make -o build/pnr/6_detail_place.odb grid-study \
      GRID_POWER=build/signoff/moraine_fmt/power/instances.tsv PNR_THREADS=4

The ``-o`` keeps the checkpoint as built. Without it make would first run scan stitching and detailed
placement again, since the stitching script changed after that build, and the study would read a block
that the sign-off never saw.

The table names 27,662 of the 28,126 placed instances (14.4 mW). The other 464 are the repair buffers and
inverters that the clock tree stage's repair removed, and the study gives them the default activity. One
of them, ``rebuffer4584`` at x = 1,101 um, y = 314 um, is the worst VSS node at 50.4 and 75.6 um and the worst VDD node at
25.2 um, so we
ran the study again on a copy of the table that gives those 464 instances zero power. The clock tree, the
port buffers and the hold cells come after placement, so the study leaves out their current in both runs.

Worst node of each net, VDD / VSS, at the workload. The column 51a5536 repeats the figures above:

==========  ======  ===========  ===========  ==================================
Pitch (um)  Stacks  51a5536, mV  1e60661, mV  1e60661, removed cells at zero, mV
==========  ======  ===========  ===========  ==================================
25.2        24,425  0.41 / 1.97  2.02 / 1.37  0.40 / 0.43
50.4        12,186  3.43 / 2.79  1.82 / 4.35  1.67 / 1.12
75.6        8,126   2.23 / 6.46  2.11 / 6.72  2.11 / 1.76
==========  ======  ===========  ===========  ==================================

::

  pitch 75.6 um, offset 37.8 um, 8126 stacks, power from build/signoff/moraine_fmt/power/instances.tsv
  VDD  worst drop   2.11 mV ( 0.18 %) at u_wr_ingress.data_pin\[12\]$_DFF_P_ at 1223.0920 915.2510
  VSS  worst drop   6.72 mV ( 0.56 %) at rebuffer4584 at 1101.0850 313.9520

At 75.6 um the worst VDD node stays near 2 mV, as in the run at 51a5536, although the gated block draws
half the power of release 1.0. The 6.72 mV on VSS comes from the removed cells, and with them at zero it
falls to 1.76 mV. The sign-off's ir check on the routed block of the working run gives 0.82 mV (0.07%)
on VDD and 0.75 mV (0.06%) on VSS (last row of the sign-off table above), against the limit of 36 mV.
Global routing of that layout left 5 congested gcells, each one track over, and the detailed router ended
with no violation. The 75.6 um pitch stays.

Not checked: the drop with a top-level grid feeding the stripes from one side, which the top must judge with
its own sources, and dynamic drop. In release 1.1 we did not run the study with the default activity, nor
check whether the run at 51a5536 also gave default activity to cells that later stages removed. The
working run is not a full sign-off, since DRC and LVS were not run.

Release 1.2
-----------

We ran the study on the placed block of the record run of release 1.2 at commit 09b205b, with the instance
power of that run's sign-off at the workload (19.3 mW in all), in the record run's clone::

  make -o build/pnr/6_detail_place.odb grid-study \
      GRID_POWER=build/signoff/moraine_fmt/power/instances.tsv PNR_THREADS=4

The table names 30,733 of the 31,346 placed instances (14.5 mW). The other 613 are the repair buffers and
inverters that the clock tree stage's repair removed (497 ``rebuffer``, 70 ``fanout``, 4 ``load_slew``, 2
``max_cap`` and 40 cells of synthesis), none of which is left in ``8_cts.def``. The census counts the same
613 as removed at the clock tree stage (record *Cell growth from synthesis to the routed block*).

The worst VDD node at every pitch is ``_21876_``, an ``sg13g2_inv_2`` of synthesis at x = 1,673.7 um,
y = 484.3 um, 9.66 mV at 75.6 um. It is one of the 613. It stands in ``6_detail_place.def``, drives a net
with a ``rebuffer`` on it, and is gone from the clock tree stage on, so the power table has no line for it
and the study gives it the default activity. We therefore ran the study again, as in 1.1, on a copy of the
table with a zero line for each of the 613 instances, in a clone of our own whose build folder held a copy
of the record run's ``6_detail_place.odb``. The grid scripts and constraints are the same there as at
09b205b. The command::

  make -o build/pnr/6_detail_place.odb grid-study \
      GRID_POWER=build/grid/instances_removed_zero.tsv PNR_THREADS=4

With the copy the study gives power to all 31,346 instances, 14.5 mW against 14.9 mW with the default
activity on the 613. The clock tree, the port buffers and the hold cells come after placement, so the study
leaves out their current in both runs.

Worst node of each net, VDD / VSS, at the workload. The 1.1 columns repeat the section above:

==========  ======  ===========  ==================  ===========  ==================
Pitch (um)  Stacks  1e60661, mV  1e60661, removed    09b205b, mV  09b205b, removed
                                 cells at zero, mV                cells at zero, mV
==========  ======  ===========  ==================  ===========  ==================
25.2        24,425  2.02 / 1.37  0.40 / 0.43         2.85 / 1.14  0.38 / 0.50
50.4        12,186  1.82 / 4.35  1.67 / 1.12         6.20 / 1.52  1.50 / 1.20
75.6        8,126   2.11 / 6.72  2.11 / 1.76         9.66 / 2.16  2.60 / 2.14
==========  ======  ===========  ==================  ===========  ==================

From the two studies of the record run's block at 75.6 um::

  pitch 75.6 um, offset 37.8 um, 8126 stacks, power from build/signoff/moraine_fmt/power/instances.tsv
  VDD  worst drop   9.66 mV ( 0.80 %) at _21876_ at 1673.7380 484.2860
  VSS  worst drop   2.16 mV ( 0.18 %) at rebuffer4681 at 1628.8160 578.0340
  pitch 75.6 um, offset 37.8 um, 8126 stacks, power from build/grid/instances_removed_zero.tsv
  VDD  worst drop   2.60 mV ( 0.22 %) at u_wr_ingress.data_pin\[35\]$_DFF_P_ at 1225.9720 891.5880
  VSS  worst drop   2.14 mV ( 0.18 %) at rebuffer4681 at 1628.8160 578.0340

With the removed cells at zero the worst VDD node at 75.6 um falls from 9.66 to 2.60 mV and moves to a port
register of the write intake under the north gap, near where it lay in 1.1. The worst VSS node,
``rebuffer4681``, is a repair buffer that survives to the routed block and has its own power in the table,
so it stays at 2.14 mV. The 9.66 mV was one removed inverter under the default activity, not the grid.

The sign-off's ir check on the routed block of the record run passed with a static drop of 0.61 mV
(0.05%) on VDD and 0.50 mV (0.04%) on VSS, at 19.3 mW and 1.2 V, against the limit of 36 mV. From its
logs::

  Net              : VDD
  Total power      : 1.93e-02 W
  Worstcase IR drop: 6.07e-04 V
  Percentage drop  : 0.05 %
  Net              : VSS
  Worstcase IR drop: 4.96e-04 V
  Percentage drop  : 0.04 %

Global routing of the record run's layout left one congested gcell, one track over, and the detailed router
ended with no violation. The 75.6 um pitch stays.

Not checked in release 1.2: the study with the default activity on every instance, dynamic drop, and a
top-level grid feeding the stripes from one side. The record run's DRC was still running when we read its
ir reports, so its final verdict is not part of this record.
