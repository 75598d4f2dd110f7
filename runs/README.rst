Runs
====

One row for each run of the flow that we kept. The synthesis rows give the synthesis tool's own timing at
the slow corner (1.08 V, 125 C) with the functional constraints: ideal clocks, wires estimated by fan-out,
high-fan-out nets counted as buffered, no repair. Hold is not timed at synthesis. The layout rows give the
worst setup slack of core_clk at the slow corner and the worst hold slack over both modes at the slow and
fast corners, on placement estimates for the tree stage and on the flow's extraction for routed runs; DRC
is the detailed router's count. Area counts the standard cells without fill and the nine SRAM macros,
which take 1,108,836 um2. Each row that decided something has a record
beside this file. Checks that decided something without a layout run of their own, such as the equivalence
of the routed netlist (`equivalence_routed.rst`_), the constraints at the sign-off's timing checks
(`constraints_signoff.rst`_), the bench's coverage and mutants (`bench_mutants_coverage.rst`_), the
benches' drives of release 1.3.1 (`bench_drives_1_3_1.rst`_) and the reset rows inside the block with the
linked flag's mutants (`reset_rows.rst`_), have a record but no row.

====================  =========  ========  ========  =========  ========  ===  ======  ==========  ============================
Run                   Stage      WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells   Area (um2)  Record
====================  =========  ========  ========  =========  ========  ===  ======  ==========  ============================
syn-trial, no margin  synthesis  -1.081    -141.392  --         --        --   34,459  1,753,643   `synthesis_margin.rst`_
syn-trial, 5% margin  synthesis  -0.545    -37.445   --         --        --   34,933  1,756,074   `synthesis_margin.rst`_
syn-2a5146f           synthesis  -0.737    -52.510   --         --        --   34,800  1,754,835   `synthesis_first.rst`_
syn-2a5146f, 16 ent.  synthesis  -0.696    -54.107   --         --        --   32,287  1,700,776   `hazard_entries.rst`_
syn-2a5146f, 17 ent.  synthesis  -0.916    -74.956   --         --        --   32,397  1,705,596   `hazard_entries.rst`_
syn-2a5146f, 18 ent.  synthesis  -0.773    -47.012   --         --        --   32,802  1,714,074   `hazard_entries.rst`_
syn-2a5146f, 20 ent.  synthesis  -0.510    -31.071   --         --        --   33,812  1,731,637   `hazard_entries.rst`_
syn-8c3e661           synthesis  -0.696    -54.107   --         --        --   32,287  1,700,776   `synthesis_16_entries.rst`_
syn-8c3e661, arms     synthesis  -0.779    -68.745   --         --        --   32,599  1,704,040   `synthesis_needed_arms.rst`_
syn-8c3e661, views    synthesis  -0.616    -51.055   --         --        --   32,330  1,702,414   `synthesis_views.rst`_
syn-8c3e661, kit RAM  synthesis  -0.707    -57.478   --         --        --   32,250  1,700,070   `synthesis_views.rst`_
syn-ffd41b5           synthesis  -0.777    -66.591   --         --        --   32,230  1,698,711   `signoff_0d42198.rst`_
layout, first tree    tree       0.000     0.000     -2.176     --        --   42,698  1,908,120   `clock_tree.rst`_
layout, muxes fixed   tree       +0.500    0.000     +0.100     --        --   41,445  1,887,812   `clock_tree.rst`_
layout, first route   route      --        --        --         0         69   --      --          `routing_first.rst`_
layout, stripes       route      +0.300    0.000     +0.070     0         0    41,510  1,892,414   `routing_first.rst`_
layout, platform LEF  route      +0.680    0.000     +0.090     0         0    41,222  1,889,402   `routing_first.rst`_
layout, port buffers  route      +0.620    0.000     +0.080     0         0    41,518  1,892,840   `routing_first.rst`_
layout, macro gaps    route      +0.400    0.000     +0.060     0         0    41,790  1,892,294   `drc_macro_spacing.rst`_
layout, enable tree   route      +0.630    0.000     +0.080     0         0    41,687  1,890,677   `scan_enable_slew.rst`_
layout, 75.6 um grid  route      +0.470    0.000     +0.070     4         0    41,444  1,888,221   `power_grid_pitch.rst`_
layout, RC corners    route      +0.400    0.000     +0.140     5         0    42,215  1,894,852   `hold_repair_corners.rst`_
layout, tie cells     route      +0.430    0.000     +0.130     1         0    40,676  1,884,102   `cell_growth.rst`_
syn-1e60661, gated    synthesis  -0.829    -54.011   --         --        --   23,780  1,632,078   `clock_gating_1_1.rst`_
layout, release 1.1   route      +0.570    0.000     +0.120     1         0    32,571  1,828,364   `release_1_1.rst`_
layout, 24 ent. base  route      +0.490    0.000     +0.120     --        0    36,171  1,905,655   `scan_order_hold.rst`_
layout, gate order    route      +0.530    0.000     +0.140     --        0    35,347  1,898,035   `scan_order_hold.rst`_
layout, port margin   route      +0.310    0.000     +0.140     --        0    35,354  1,898,403   `scan_order_hold.rst`_
layout, release 1.2   route      +0.310    0.000     +0.140     1         0    35,354  1,898,403   `release_1_2.rst`_
trial, 130 MHz        tree       -0.049    -2.194    +0.100     --        --   35,417  1,898,909   `speed_grade_trial.rst`_
layout, release 1.3   route      +0.410    0.000     +0.140     67        0    31,773  1,878,035   `release_1_3.rst`_
layout, port reach    route      +0.310    0.000     +0.140     83        0    31,661  1,878,312   `handoff_views_timed.rst`_
layout, header pads   route      +0.270    0.000     +0.060     1         0    --      --          `congestion_1_3_1.rst`_
layout, 1.3.1         route      +0.370    0.000     +0.140     2         0    31,670  1,879,254   `release_1_3_1.rst`_
layout, 1.4 ECO       eco        +0.360    0.000     +0.106     --        0    31,974  1,884,116   `eco_record_cut.rst`_
layout, 2.0 ECO aim   route      +0.360    0.000     +0.110     0         0    31,436  1,878,860   `hold_repair_fast.rst`_
layout, 2.0 spares    route      +0.410    0.000     +0.110     0         0    32,129  1,890,316   `spare_cells.rst`_
layout, release 2.0   route      +0.410    0.000     +0.110     3         0    32,129  1,890,316   `release_2_0.rst`_
layout, 2.1 metal     eco        +0.410    0.000     +0.110     --        0    32,129  1,890,316   `release_2_1.rst`_
layout, release 2.2   route      +0.280    0.000     +0.100     1         0    32,388  1,895,712   `release_2_2.rst`_
====================  =========  ========  ========  =========  ========  ===  ======  ==========  ============================

.. _synthesis_margin.rst: synthesis_margin.rst
.. _reset_rows.rst: reset_rows.rst
.. _synthesis_first.rst: synthesis_first.rst
.. _hazard_entries.rst: hazard_entries.rst
.. _synthesis_16_entries.rst: synthesis_16_entries.rst
.. _synthesis_needed_arms.rst: synthesis_needed_arms.rst
.. _synthesis_views.rst: synthesis_views.rst
.. _clock_tree.rst: clock_tree.rst
.. _routing_first.rst: routing_first.rst
.. _drc_macro_spacing.rst: drc_macro_spacing.rst
.. _scan_enable_slew.rst: scan_enable_slew.rst
.. _equivalence_routed.rst: equivalence_routed.rst
.. _constraints_signoff.rst: constraints_signoff.rst
.. _bench_mutants_coverage.rst: bench_mutants_coverage.rst
.. _bench_drives_1_3_1.rst: bench_drives_1_3_1.rst
.. _power_grid_pitch.rst: power_grid_pitch.rst
.. _signoff_0d42198.rst: signoff_0d42198.rst
.. _hold_repair_corners.rst: hold_repair_corners.rst
.. _clock_gating_1_1.rst: clock_gating_1_1.rst
.. _release_1_2.rst: release_1_2.rst
.. _speed_grade_trial.rst: speed_grade_trial.rst
.. _release_1_3.rst: release_1_3.rst

The whole sign-off of the routed block at commit 51a5536 is recorded in `signoff_whole.rst`_, and the one at
commit 0d42198, with the checker fix and the 75.6 um grid, in `signoff_0d42198.rst`_. Its worst paths are in
`worst_paths.rst`_ and the growth of its cells from synthesis to routing in `cell_growth.rst`_. The metastability
simulations, which test design-review case S3, are recorded in `metastability.rst`_. The whole sign-off at commit
e9ebbfe, after hold was repaired at the sign-off's extraction corners, is in `hold_repair_corners.rst`_, and the
hand-off set and its standalone constraints check in `handoff_views.rst`_. The bench run that changes rc_clk between zones is recorded in `rc_zone_change.rst`_. Release 1.0, the run of ``make signoff``
with ``--release`` at commit 13adb42, is recorded in `release_1_0.rst`_. For release 1.1 the register census and
power of release 1.0 are in `power_baseline_1_0.rst`_, the clock gating and its working sign-off run at commit
1e60661 in `clock_gating_1_1.rst`_, the Liberty views timed back in `handoff_views_timed.rst`_, and the release
runs in `release_1_1.rst`_. For release 1.2 the size trial at 16 to 32 hazard entries, which set the count to
24, is in `hazard_entries.rst`_ (``make hazard-trial``, synthesis and placement only, so it has no row here), the
check of the registers loaded during a reset in `reset_time_loads.rst`_, and the record and release runs in
`release_1_2.rst`_. Its layout
is byte-identical to that of the port margin run, whose development runs are in `scan_order_hold.rst`_, and
that record now gives the record run's hold figures too. The worst-path, cell-growth and grid records now
describe the record run of release 1.2, beside the working run of release 1.1 at 1e60661 and the earlier
runs they name.

For release 1.3 the speed grade trial, which lays out the RTL of release 1.2 at core_clk 130 MHz through the
clock tree and sorts the failing setup endpoints by class, is in `speed_grade_trial.rst`_
(``make speed-trial``). Its row gives the tree stage's figures on placement estimates, with setup timed by
that target. The record run of release 1.3 at commit 3c8deb2, which lays out the RTL changed for that grade, is
in `release_1_3.rst`_, with the same layout timed at 117.5 MHz. Its overflow counts the gcells that global
routing left congested after its repair (1 in release 1.2). The worst-path, cell-growth, clock-tree and views
records now describe that run too. For release 1.3.1 the cause of the views' difference at scan_in[3] and
scan_in[4] is in `handoff_views_timed.rst`_, with the port reach run, which rebuilt the release run's layout
from the tree stage on with a port buffer at the pin of both ports. The header pads run (commit 57c191f) pads the
logic after the framer's bank header registers in global placement and was routed once, at the route stage's
own timing; `congestion_1_3_1.rst`_ gives it with the congestion before and after. The record run of release
1.3.1 at commit 17ef597 is in `release_1_3_1.rst`_, and the worst-path, cell-growth, clock-tree, views,
congestion and clock-tree correlation (`clock_tree_correlation.rst`_) records describe it.

Release 1.4 is the ECO revision of release 1.3.1: its row is the layout ECO on release 1.3.1's final database,
timed by the sign-off of the record run at commit 98489c5 (the ECO has no global route of its own, so no
overflow). `eco_record_cut.rst`_ records the change, the method, the cells and nets, timing, power and hold
share beside release 1.3.1's at every corner and mode, where the ECO's cells went, and what failed on the
way; its tables are generated by ``make eco-compare`` (`eco_record_cut_tables.rst`_).

Release 2.0 is laid out anew from revision 2's RTL. The hold repair at the fast corner (`hold_repair_fast.rst`_)
was judged at global route and at the final stage on revision 2's first RTL, and the spare cells
(`spare_cells.rst`_) on the E1 RTL, whose run with spares built the record run's layout. `spare_dry_run.rst`_
records the dry run that joined spares by metal alone on that layout, and `release_2_0.rst`_ the record and
release runs of release 2.0 at commit cb7b3f0, with its changes, the E1 and F1 runs and release 1.3.1 against
1.4 and 2.0 at every corner and mode.

Release 2.1 is revision 3 made in metal alone on release 2.0's final database: its row is the ECO stage's
result, timed by the flow's final stage (the ECO has no global route of its own, so no overflow).
`release_2_1.rst`_ records the fault and the patches, the gate-level plan, every spare joined, the timing of the
fields' release, release 2.0 against revision 3 at every corner and mode (`release_2_1_tables.rst`_), the mask
list and the record and release runs.
`release_2_2.rst`_ records revision 4's five mends with the runs that fail on release 2.1, the review of the
mends, the surviving mutant that got a better test, what the new netlist needed of the layout and how its
margins moved, and the record and release runs (`release_2_2_tables.rst`_).

.. _signoff_whole.rst: signoff_whole.rst
.. _worst_paths.rst: worst_paths.rst
.. _cell_growth.rst: cell_growth.rst
.. _metastability.rst: metastability.rst
.. _handoff_views.rst: handoff_views.rst
.. _release_1_0.rst: release_1_0.rst
.. _rc_zone_change.rst: rc_zone_change.rst
.. _power_baseline_1_0.rst: power_baseline_1_0.rst
.. _handoff_views_timed.rst: handoff_views_timed.rst
.. _congestion_1_3_1.rst: congestion_1_3_1.rst
.. _clock_tree_correlation.rst: clock_tree_correlation.rst
.. _release_1_3_1.rst: release_1_3_1.rst
.. _eco_record_cut.rst: eco_record_cut.rst
.. _hold_repair_fast.rst: hold_repair_fast.rst
.. _spare_cells.rst: spare_cells.rst
.. _spare_dry_run.rst: spare_dry_run.rst
.. _release_2_0.rst: release_2_0.rst
.. _release_2_1.rst: release_2_1.rst
.. _release_2_1_tables.rst: release_2_1_tables.rst
.. _release_2_2.rst: release_2_2.rst
.. _release_2_2_tables.rst: release_2_2_tables.rst
.. _eco_record_cut_tables.rst: eco_record_cut_tables.rst
.. _release_1_1.rst: release_1_1.rst
.. _scan_order_hold.rst: scan_order_hold.rst
.. _reset_time_loads.rst: reset_time_loads.rst
