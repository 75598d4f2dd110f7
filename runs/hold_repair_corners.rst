Hold repair at the sign-off's extraction corners
================================================

The whole sign-off at commit 0d42198 passed with +0.043 ns of hold at the fast corner, the smallest margin
of the block. The flow repairs hold to 0.1 ns after the clock tree and at global routing, and its ECO stage
ran a repair round only when a path failed outright. It timed the routed block with the nominal extraction
at every corner, while the sign-off times the fast corner at minimum RC (the nominal capacitance times 0.88)
and the slow corner at maximum RC (times 1.12). With the smaller wire load the data arrives earlier at the
fast corner and the margin on the descriptor SRAM's data inputs fell from about 0.07 ns to 0.043 ns.

The same run left little for the top between core_clk and cpu_clk. ``make domain-skew`` read the worst hold
across the two domains as +0.150 ns (core_clk to cpu_clk) and +0.198 ns (cpu_clk to core_clk) at the fast
corner, which leaves 0.100 ns and 0.148 ns of pin skew after a 50 ps margin.

Fix
---

At commit e9ebbfe the ECO stage writes the nominal SPEF, scales it to the sign-off's slow and fast
extraction corners (``flow/spef_corner.py``, the factors in ``flow/settings.tcl``) and reads each corner's
file for both modes. It counts an endpoint as a violation when hold falls below the 0.1 ns repair margin,
not below zero, and then runs its repair round on the routed block. The tree, global-route and ECO repairs
also take a hold uncertainty of 0.2 ns between core_clk and cpu_clk, both ways, in place of the
constraints' 0.05 ns. The sign-off's constraints are unchanged.

Timing the routed block of 0d42198 with the scaled files in the flow reproduced the sign-off's fast hold
within a few picoseconds (+0.04 ns against +0.043 ns) and its slow setup within 41 ps (+0.30 ns against
+0.341 ns), since the flow's extraction holds 1.9% more capacitance than the sign-off's. On the new layout the ECO
stage found 120 endpoints under the margin, repaired them, and rerouted 1,216 nets with no router violation:

::

  violations_before 120
  nets_rerouted 1216
  router_violations 0
  violations_after 0

Before and after
----------------

The figures after come from the whole ``make signoff`` at commit e9ebbfe, run from a clean clone with an
empty build folder (the record run of this change), and the layout's final DEF is byte-identical to the
trial build of the same commit.

=========================================  ==================  ==================
Figure                                     0d42198             e9ebbfe
=========================================  ==================  ==================
Setup, func, slow                          +0.341 ns           +0.294 ns
Hold, slow / typical / fast                +0.234 / +0.112 /   +0.384 / +0.213 /
                                           +0.043 ns           +0.110 ns
Hold, core_clk to cpu_clk, fast            +0.150 ns           +0.413 ns
Hold, cpu_clk to core_clk, fast            +0.198 ns           +0.294 ns
Pin skew left to the top, cpu late/early   0.100 / 0.148 ns    0.363 / 0.244 ns
Hold buffers and delay cells               1,113, 14,631 um2   1,894, 21,397 um2
Share of standard-cell area                1.88%               2.72%
Typical-corner hold (own check)            +0.115 ns           +0.236 ns
Cells after routing (no fill)              41,444              42,215
=========================================  ==================  ==================

Setup lost 47 ps. The new hold cells moved the placement around the CRC seed, which still limits setup,
The 781 extra hold cells take 0.9% of the cell area, and the cell area grows from 779,385 to 786,016 um2.
The power at the workload rises from 39.99 to 40.11 mW and the static drop stays at 0.91 mV. The run passed
the sign-off (SIGNOFF PASS, 28 checks passed, DRC with extra rules clean after 4,556 s) and every own
check, and wrote its figures to ``runs/signoff.csv``. It ran from a clone outside the project's usual
place, so the lock was not compared there (not applicable).

Not checked
-----------

The repair overshoots the margin on many endpoints (fast hold +0.14 ns in the flow's own timing after the
round), since each inserted delay cell is larger than the shortfall. We did not try a smaller delay cell
list. The domain margin applies to the repairs only, so the flow's own reports show the core_clk and
cpu_clk hold slack 0.15 ns lower than the sign-off does.
