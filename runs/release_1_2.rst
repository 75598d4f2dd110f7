Release 1.2
===========

Release 1.2 is commit a963108. It builds the hazard table with 24 entries, the count whose utilization at
global placement of the outline fixed at RTL freeze comes nearest the 52% that the outline was sized for, and
keeps the lookup in one core cycle. The interface changes only in the table's size, which bc_full and the
band cache see. The scan chains are stitched by clock gate, the repairs keep a larger hold margin at input
ports, and a check covers the registers that load during a reset. Releases 1.1 (commit 8a5415c) and 1.0
(commit 13adb42) stay buildable from their own commits. Runs from fresh clones beside the project's usual
place, each with an empty build folder, make the release.

Why the RTL changed after its freeze
------------------------------------

The review of release 1.1 found the table at the bottom of its range, 16 entries, with the block 26% under its
planned size, because the clock gates had taken out about 8,500 hold multiplexers (design review H1). The size
trial (``hazard_entries.rst``) placed the RTL at 16, 20, 24, 28 and 32 entries in the frozen outline and gave
52.41% at 24, against 51.42% at 20 and 53.42% at 28. The change plan went into the specification (section Table
size) and was reviewed before the RTL changed (T1 to T4). The RTL change itself is one line, the default of
``FMT_HAZARD_ENTRIES`` in ``rtl/include/fmt_sizes.svh``, since the table, its pointers and its threshold were
already written for any count.

The record run
--------------

At commit 09b205b we ran::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8

with the default ``--record``, so that the kit's extra DRC rules, which a release leaves out for a block of
over 10,000 cells, ran on the 1.2 layout. The make rebuilt synthesis, the layout, the GDS, the hand-off set
and the layout picture, ran the sign-off, then the own checks with their bad cases and every simulation, and
ended with exit status 0 after 102 min 43 s. It wrote ``runs/signoff.csv``, which commit a963108 holds. The
closing lines of its sign-off::

  PASS  drc          3 of 3 items passed, 4974 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The goals hold the die area of the outline, the three throughput figures, and this release's power (19.3 mW
against 32.0) and cell area (789,567 against 805,214 um2). The worst-path, cell-growth, grid, scan-order and
views records describe this run.

Own checks of the record run::

  PASS hazard slack +0.915 ns, at least +0.577 ns
  PASS hazard hop_pin_to_stage +4.019 ns, at least +0.000 ns
  PASS hazard hop_hit_onward +3.918 ns, at least +0.000 ns
  PASS hold share 2.99% under 10.0%, typical-corner hold met
  PASS every judged figure within 10.0 ps, 1778 differences over it listed as exceptions or stand-ins
  RESET READ PASS: 10 registers, 13 runs
  PASS gated share 99.2% is at least 95%
  cpu_clk late at its pin:  limited by 0.379 ns, budget 0.329 ns after a margin of 0.050 ns
  cpu_clk early at its pin: limited by 0.336 ns, budget 0.286 ns after a margin of 0.050 ns

The clock trees, the hold share, the floorplan and scan targets (utilization 52.4% of the outline fixed at RTL
freeze), the hand-off SDC read alone, the Liberty views timed back, the scan shift through all eight chains, the
unknown-output runs, the metastability, zone-change, gate-enable and reset-read runs, the gated share, the
lookup margin and every bad case passed in the same run.

The release run
---------------

At commit a963108, which adds the record and the bench's retires around word 0 to 09b205b, and a stitching
change that leaves the 24-entry layout as it was, we ran::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release

This rebuilt the design and the hand-off set, ran the sign-off with ``--release``, which runs every check and
allows nothing open, and then the own checks and simulations. ``signoff/pending`` does not exist. The make ended
with exit status 0 after 43 min 14 s, and its final DEF is byte-identical to the record run's. The closing lines
of its sign-off::

  PASS  drc          3 of 3 items passed, 1339 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  rtl          7 of 7 items passed, 1374 s
  PASS  mutants      2 of 2 items passed, 1491 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, structure, equiv, bench, crossings, placement, antenna,
grid, parasitics, electrical, slack, corners, coverage, gatesim, routing, constrained, clocks, exceptions, sdc,
macros, power and ir. The design's own bench caught 27 of 30 and 17 of 20 mutants, as in release 1.1, with the
same five survivors and the arrival-queue mutant that only the second bench reaches. Coverage is 99.837% of
lines and 98.982% of branches, the same lines and branches as in 1.1. The rtl check rests 32 of 26,033 compare
points on 20,000 random cycles (the CRC word shares), as in 1.1. The own checks and their bad cases passed in
the same run as in the record run.

Hand-off set
------------

Both runs built the hand-off set of 1.2 with ``make handoff`` from their final database (``788ec21d56c0``).
Every view of the release run has the same checksum as the record run's except the GDS, whose stream holds
its time stamp (KLayout's comparison finds the two identical). From ``manifest.tsv`` of the release run,
checksums shortened to 12 digits::

  moraine_fmt.gds                  58077694  909837e47276
  moraine_fmt.lef                  219231    d7a7c55e903b
  moraine_fmt.v                    9562837   a8a8ef1a5731
  moraine_fmt_slow.lib             1428777   554d9380dc6e
  moraine_fmt_typ.lib              1451489   97fb3375f524
  moraine_fmt_fast.lib             1437054   21f23090b354
  moraine_fmt_slow_max_rc.spef     59522940  2700f5764f8b
  moraine_fmt_typ_nominal_rc.spef  59546673  594b8822d4f1
  moraine_fmt_fast_min_rc.spef     59552998  db55debdb34d
  moraine_fmt_func_slow.sdc        218641    f9fd439e07ee
  moraine_fmt_shift_slow.sdc       203200    d66440d0d22c

Each hand-off SDC read alone by a fresh timer with the views of its corner, in the record run::

  HANDOFF-SDC func  slow setup 0.153 ns hold 0.378 ns
  HANDOFF-SDC func  typ  setup 2.683 ns hold 0.231 ns
  HANDOFF-SDC func  fast setup 3.498 ns hold 0.130 ns
  HANDOFF-SDC shift slow setup 13.314 ns hold 0.378 ns
  HANDOFF-SDC shift typ  setup 15.942 ns hold 0.231 ns
  HANDOFF-SDC shift fast setup 17.416 ns hold 0.130 ns

The slow setup reads 95 ps under the sign-off's +0.248 ns, because this check reads the flow's extraction,
which holds about 1.9% more capacitance than the sign-off's. The Liberty views lie within 5.4 ps of the flat
block in the functional mode (``handoff_views_timed.rst``).

Release 1.1 against 1.2
-----------------------

Release 1.1 figures come from its record run at a4abd6a (``release_1_1.rst``), except where a row names the
working run 1e60661, and release 1.2 figures from the record run at 09b205b. Power is the sign-off's at the
workload, split as the sign-off reports it. The band rewrite's figures come from ``make hazard-figures``, the
hazard run of the 1.2 bench at 16 and at 24 entries (the 1.1 bench had no band rewrite).

==========================================  ======================  ======================
Figure                                      Release 1.1             Release 1.2
==========================================  ======================  ======================
Hazard entries                              16                      24
Synthesized cells                           23,771                  26,454
Registers                                   7,052                   7,838
Cells after routing (no fill)               32,571                  35,354
Cell area (um2)                             719,528                 789,567
Utilization at global placement             50.4%                   52.4%
Setup, func, slow (ns)                      +0.470                  +0.248
Setup, shift, slow (ns)                     +13.12                  +13.40
Hazard lookup, placed / routed (ns)         +0.577 / +0.438         +0.915 / +0.458
                                            (1e60661)
Hold, func, slow / typical / fast (ns)      +0.341 / +0.197 /       +0.363 / +0.231 /
                                            +0.104                  +0.129
Hold, shift, slow / typical / fast (ns)     +0.314 / +0.175 /       +0.363 / +0.231 /
                                            +0.083                  +0.129
Insertion delay, slow, core / cpu / rc      2.465 / 2.374 /         2.311 / 2.430 /
(ns)                                        2.360                   2.350
Skew, worst corner, core / cpu / rc (ns)    0.245 / 0.042 /         0.189 / 0.037 /
                                            0.114                   0.206
Skew left to the top, cpu late / early      0.314 / 0.256           0.329 / 0.286
(ns)
Hold cells, share of cell area              2,529, 3.69%            1,993, 2.99%
Power at the workload (mW)                  19.528                  19.345
Clock network (mW)                          4.869                   4.567
Sequential (mW)                             6.788                   6.841
Combinational (mW)                          3.673                   3.747
Macros (mW)                                 4.187                   4.190
Leakage (mW)                                0.012                   0.013
Static IR drop, worst net                   0.06% (0.77 mV)         0.05% (0.61 mV)
Load-enabled registers behind a gate        99.2% (223 gates)       99.2% (231 gates)
Coverage, lines / branches                  99.8% / 99.0%           99.8% / 99.0%
Mutants caught by the design's bench, all   27 / 17                 27 / 17
/ control
bc_full_cycles, band rewrite                1,912 (16 entries)      1,672
hazard_stall_cycles, band rewrite           515 (16 entries)        715
==========================================  ======================  ======================

The eight entries cost 786 registers and 70,039 um2 of cell area, 2.0 points of utilization. Power at the
workload fell by 0.18 mW, mostly in the clock network, and we did not split that change by cause. The entries'
registers sit behind gates that open only on a push. The scan order by gate
took 536 hold cells out although the block grew. In the band rewrite, bc_full holds the band cache off for
240 fewer cycles (13%), and sectors stall on hazards for 200 more, because the larger table keeps more of the
band's writes pending for the sectors to meet. Setup fell by 0.222 ns on the framer's CRC loop, whose data path
changed with the new placement, while the lookup's slack rose both at placement and after routing
(``worst_paths.rst``).

Changes to the testbench
------------------------

The testbench was locked through release 1.1 and may change in 1.2 only where the table size enters, plus new
cases. ``git diff 8a5415c a963108 -- tb/moraine_fmt_tb.sv`` shows one line removed and 382 added, and no check
of the 1.1 bench was changed, loosened or removed. ``design.json`` keeps its twelve runs.

=====  ===================================  =========================================  ======================================
Line   Release 1.1                          Release 1.2                                Reason
=====  ===================================  =========================================  ======================================
1      (none)                               ``include "fmt_sizes.svh"`` and a blank    The bench reads the table size from
                                            line, before ``module moraine_fmt_tb;``    the include file that sets the RTL's
                                                                                       default
280    ``int hazard_capacity = 16;``        ``int hazard_capacity =                    The capacity follows the design's
                                            `FMT_HAZARD_ENTRIES;``                     count, with no literal and no
                                                                                       parameter override
3028   (none, after ``test_hazard();``)     ``test_hazard_table();``                   Runs the new cases in the existing
                                                                                       hazard run
=====  ===================================  =========================================  ======================================

The added tasks fill the table to bc_full from an empty table at a later place and count the pushes taken
(the entry count), push at full with PUSH_OVERFLOW set and the table unchanged, push and retire in one cycle at
full at every step of a sweep, hold a sector on each entry in turn (the first, the last and every place, with
ranges pushed out of LBA order, so that retires of the oldest come in another order than the ranges), wrap the
head and tail twice, probe the range edges at the first and last LBA of a pending write and one below and one
past it, retire one edge before, at and after the edge of word 0, and run the band rewrite that prints
``FIGURE bc_full_cycles`` and ``FIGURE hazard_stall_cycles``. All twelve runs took 32.6 s together in the
sign-off's simulator at 24 entries in a development run on a loaded machine (24.7 s in 1.1), under the 40 s
that gate-level and mutant runs allow for.

CI
--

``.ci/run`` from a fresh clone of a963108 beside the project's usual place, with an empty HOME, passed in
13 min 28 s::

  ci-signoff       pass     802 s
  ci-layout        pass      53 s
  ci-equivalence   pass      12 s
  ci-simulation    pass     260 s
  ci-early         pass      68 s
  5 passed, 0 failed

Its layout step now runs through detailed placement and checks the hazard lookup's margin, its equivalence
step proves the placed 24-entry netlist equal to the RTL, and its simulation step runs the reset-read check and
its bad case.

Release 1.1 built again
-----------------------

Release 1.1 must still build and pass from its own commit. After the two runs above, a fresh clone of 8a5415c beside the project's
usual place ran ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` with an empty build
folder. Its sign-off ended with ``SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels,
faults``, the own checks and simulations passed, and the make ended with exit status 0 after 41 min 36 s. Its
final DEF is byte-identical to that of the 1.1 release run. The lock it compared no longer holds the testbench,
which release 1.2 changed, and its own copies of the locked limits and the CRC vectors equal the lock's.

Not run or not checked
----------------------

- The lookup fallback of the specification (T2) is not built or modelled, since the lookup meets its margin.
- The size trial places each count once, with one seed. Its lookup slacks vary by the synthesis of the compare
  chains, not by the count, so they do not tell how the slack would move with a later RTL change.
- The band rewrite is one workload of the bench with a fixed seed, 64 pending writes and 6 sectors. Its
  figures compare the two table sizes under that workload only.
- The power at the workload comes from the sign-off's activity without cell delays, so glitch power is left
  out, and the 0.18 mW fall from release 1.1 was not split by cause.
- The kit's extra DRC rules ran in the record run only. The release run's GDS comes from the same DEF, and
  KLayout's layout comparison finds the two GDS files identical (the files differ in their time stamps).
- The weaknesses of ``doc/design_review.rst`` stand, with those that this release added.
