Release 1.3.1
=============

Release 1.3.1 signs off the block of release 1.3 at the same grade: core_clk at 130 MHz (7.692 ns) and cpu_clk
at 65 MHz (15.384 ns), with the RTL, outline, 24 hazard entries, constraints and goals of release 1.3. It
supersedes release 1.3, which was not signed off. Release 1.3 ended SIGNOFF OPEN on five rows of ``tb/pending``
that shared one cause in the benches' drives, and two of the project's own checks failed in its record run: the
scan_clk skew in shift and the hand-off views at scan_in[3] and scan_in[4]. Release 1.3.1 rewrites the benches'
delayed drives, mends the views at their cause in the layout, makes the flow's clock-tree report and
extraction agree with the sign-off's, takes the congestion among the framer's header selects back to release
1.2's level, and proves mutant 14 equal to the design.

The release candidate is commit 10920ca, which is commit 17ef597 with the record run's ``runs/signoff.csv``.
The record run ran at 17ef597 and the release run at 10920ca, and both built the same final DEF. Later commits
change documents and records, and the bench drive table's generator with its two make targets (``make
bench-drive-table`` and its bad case), which neither the sign-off nor CI runs. Releases 1.2 (commit a963108),
1.1 (commit 8a5415c) and 1.0 (commit 13adb42) stay buildable from their own commits.

Closing lines
-------------

Record run at 17ef597 (``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``, the kit's extra DRC rules)::

  PASS  drc          3 of 3 items passed, 5046 s
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run at 10920ca (``make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release``)::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both makes ended with exit status 0 (115 min 9 s and 54 min 21 s), with every own check, bad case and
simulation passing, and both built the same final DEF.

What changed since release 1.3
------------------------------

Every change is in the benches, the flow or the own checks. The RTL is that of release 1.3 (``git diff 7e36bcd
17ef597 -- rtl`` is empty), and so are the constraints, the goals and the locked limits.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Finding
     - Cause
     - Change and record
   * - Five rows of ``tb/pending``: bench, coverage, mutants and both gate-level hazard runs
     - The benches drove the block with ``x <= #1 v`` in initial processes, which the sign-off's simulator runs
       as blocking drives, so a step of four drives took 4 ns and missed a 3.846 ns half period.
     - Every delayed drive writes a drive variable, and a driver process per port lands the value 1 ns later
       (commit 80507cd). The rows and the stand-ins ``make coverage-117`` and ``make gate-hazard-sim`` are
       gone. Record *Bench drives of release 1.3.1*.
   * - Hand-off views 12 to 33 ps earlier than the flat block at scan_in[3] and scan_in[4]
     - The tree stage took a buffer that placement's repair had put 866 and 1,143 um along the port net as the
       port buffer. A Liberty view carries such a net only as pin capacitance, timed from an ideal ramp.
     - An input whose first buffer lies over 50 um from the pin gets a port buffer at the pin (commit
       dd9d34b). Record *Hand-off views timed back*.
   * - Flow's clock-tree report 0.355 ns where the own check read 0.636 ns (scan_clk in shift, 3c8deb2)
     - The report counted other sinks than the check. The platform's RC script set 2 ohm a cut where the
       technology LEF and the sign-off have 20 ohm, and the final stage read nominal capacitance at every
       corner.
     - The report counts as the check and judges every stage from the tree on (commits 2685655, 0d5dabb); the
       flow takes the LEF's cut resistance and scales the final extraction by corner (e0b972e), and the own
       checks time each corner at its own extraction (e5f8757). Record *Clock-tree report against the own
       check and the sign-off's extraction*.
   * - 67 congested gcells after global route repair (1 in release 1.2)
     - Since 1.3 the framer's header registers feed three bank selects and the CRC's word matrix, 1,955 cells
       that the placer packed into one spot at twice the block's wire demand.
     - Those cells are padded by 1 and 2 sites in global placement (commit e6f9845), and setup is repaired to
       a margin of 0.2 ns, since the spread selects and the true cut resistance left the log select into the
       descriptor table at +0.10 ns (commit 87b9790). Record *Congestion of release 1.3.1*.
   * - Mutant 14 survives with neither test nor proof
     - The stage that it leaves unloaded in reset is read only after word 0 loads it.
     - Proved equal to the design at the write intake's and hazard tracker's outputs by k-induction with open
       tools, since the equivalence tool gave no answer (``make mutant14-proof``, in ``make signoff``). Record
       *Mutant 14*.
   * - Two tap nets with 9 clock pins, over the library's 8 (first record run, stopped)
     - The banks' early taps were chosen from a list of tree buffers with room, made once, so two banks
       could take the same full buffer.
     - A full tap gets a copy on its parent net, and the tree stage stops on any tap net over the limit
       (commit 4691ea4).

The first record run
--------------------

A first record run at commit 2a6776b, before the last two rows above, failed the sign-off's electrical check on
the fanout of ``clkbuf_leaf_53__00552_`` and ``clkbuf_leaf_54__00552_`` (9 clock pins, at most 8), at every
corner and mode. Each had taken the clock buffers of two banks. Every other check that had ended by then
passed, bench, coverage, mutants and gatesim at 130 MHz among them, and we stopped the run during its extra DRC
rules. The flow's own limits report had shown the same two pins. With a tap chosen for its room alone, bank 5
took a tree buffer 2.3 mm away and the flow's final timing fell to +0.08 ns, so the full tap gets a copy of its
own instead, beside it and on the same parent net, and bank 4 and bank 5 now hang on ``clock_tap_9`` and
``clock_tap_10``.

The record run
--------------

From a fresh clone of 17ef597 with an empty build folder, ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``, which
runs the sign-off with ``--record`` and so with the kit's extra DRC rules, ended as follows::

  PASS  drc          3 of 3 items passed, 5046 s
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, structure, placement, equiv, antenna, crossings, bench (18 of 18),
grid, parasitics, electrical, slack, corners, coverage, constrained, clocks, exceptions, sdc, power, routing,
macros, ir, gatesim (24 of 24), lvs, rtl, mutants, drc and goals. The own checks and their bad cases passed:
clock trees (insertion at most 2.451 ns, scan_clk's skew in shift 0.403 ns), clock-path slew, hold share
(2.87%), TopMetal2, the floorplan and scan targets, the hand-off SDC and views checks (every judged figure
within 10 ps, worst 6.6 ps), the scan shift of every chain, the unknown-output runs, ``make sim`` (12 of 12)
and ``make sim-bad``, the metastability, zone, gate-enable and reset-read runs, the hazard equivalence run and
the compare's proof, the gated share (99.2%), the lookup check (+2.374 ns placed, at least 0.6 ns), the CRC
basis check, ``make mutant14-proof`` and its bad case, and domain-skew (cpu_clk may arrive 0.305 ns late or
0.309 ns early at its pin). The make ended with exit status 0 after 115 min 9 s. It wrote
``runs/signoff.csv``, which commit 10920ca adds. The final DEF's checksum is ``d1fae4d443a3``, the same as the
integration run of the same commit.

The release run
---------------

From a fresh clone of the candidate 10920ca with an empty build folder, ``make signoff SIGNOFF_CORES=8
PNR_THREADS=8 SIGNOFF_FLAGS=--release`` ended as follows::

  PASS  goals        8 of 8 items passed, 0 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars skip the kit's extra DRC rules above 10,000 cells, which the record run passed on the same
layout. Every own check, bad case and simulation passed as in the record run, and the make ended with exit
status 0 after 54 min 21 s. The final DEF is byte for byte the record run's (``d1fae4d443a3``), and so is every
file of the hand-off set but the GDS, whose time stamp differs and which KLayout's ``strmcmp`` finds equal.

The layout at 117.5 MHz
-----------------------

The record run's layout timed again at the slower grade (``FMT_GRADE_MHZ=117.5 signoff run
signoff/moraine_fmt.toml --only timing -j 4`` with its own ``--out``, in a clone whose build folder reads the
record run's synthesis and layout folders) gave +1.178 ns of setup at the bank 2 read and +0.144 ns of hold,
with parasitics, electrical, corners, slack, clocks, constrained and exceptions passing. Its sdc check fails
only on the design's target period, 7.692 ns, which that grade does not meet by definition.

CI
--

``.ci/run`` from a fresh clone of 10920ca with an empty HOME passed its five steps (``make ci``) in 15 min 45 s,
beside the release run.

The bench diff
--------------

Against release 1.2's benches every changed line is of one of five kinds. ``make bench-drive-table``
(``tests/bench_drives/drive_table.py``) generates the table, and fails on a line of any other kind or on a
tool's pragma in a comment (``make bench-drive-table-bad``). A review of the whole diff by a reviewer with no
part in it found that only drive timing changed (design review, K1 to K5).

.. list-table::
   :header-rows: 1

   * - Bench
     - Kind
     - Count
     - Lines at a963108
     - Lines now

   * - tb/moraine_fmt_tb.sv
     - delayed drive written to its drive variable
     - 117
     - 363-365, 375-377, 519, 525, 1184-1187, 1213-1216, 1276-1278, 1280-1282, 1286, 1288, 1294-1296,
       1351-1353, 1364-1366, 1679-1695, 1701-1702, 1712-1719, 1871-1873, 1875, 2087-2089, 2093, 2104-2106,
       2108, 2117-2120, 2122-2123, 2176-2179, 2181-2182, 2280-2283, 2286-2287, 2316, 2318, 2362-2364, 2369,
       2381-2383, 2385, 2549-2550, 2555-2556, 2561-2562, 2645, 2781, 3099, 3101, 3104-3107, 3109-3110, 3292
     - 383-385, 395-397, 539, 545, 1204-1207, 1233-1236, 1296-1298, 1300-1302, 1306, 1308, 1314-1316,
       1371-1373, 1384-1386, 1699-1715, 1721-1722, 1732-1739, 1891-1893, 1895, 2107-2109, 2113, 2124-2126,
       2128, 2137-2140, 2142-2143, 2196-2199, 2201-2202, 2300-2303, 2306-2307, 2336, 2338, 2382-2384, 2389,
       2401-2403, 2405, 2569-2570, 2575-2576, 2581-2582, 2665, 2801, 3119, 3121, 3124-3127, 3129-3130, 3312

   * - tb/moraine_fmt_tb.sv
     - drive variable declared
     - 17
     -
     - 107-123

   * - tb/moraine_fmt_tb.sv
     - port driver
     - 85
     -
     - 3538-3542, 3544-3548, 3550-3554, 3556-3560, 3562-3566, 3568-3572, 3574-3578, 3580-3584, 3586-3590,
       3592-3596, 3598-3602, 3604-3608, 3610-3614, 3616-3620, 3622-3626, 3628-3632, 3634-3638

   * - tb/moraine_fmt_tb.sv
     - comment
     - 9
     -
     - 105-106, 3530-3536

   * - tb/moraine_fmt_tb.sv
     - blank line
     - 19
     -
     - 104, 3537, 3543, 3549, 3555, 3561, 3567, 3573, 3579, 3585, 3591, 3597, 3603, 3609, 3615, 3621, 3627,
       3633, 3639

   * - tests/bench_extra/arrival_queue_tb.sv
     - delayed drive written to its drive variable
     - 11
     - 191-194, 203, 256-258, 263-264, 309
     - 202-205, 214, 267-269, 274-275, 320

   * - tests/bench_extra/arrival_queue_tb.sv
     - drive variable declared
     - 8
     -
     - 86-93

   * - tests/bench_extra/arrival_queue_tb.sv
     - port driver
     - 40
     -
     - 422-426, 428-432, 434-438, 440-444, 446-450, 452-456, 458-462, 464-468

   * - tests/bench_extra/arrival_queue_tb.sv
     - comment
     - 9
     -
     - 84-85, 414-420

   * - tests/bench_extra/arrival_queue_tb.sv
     - blank line
     - 10
     -
     - 83, 421, 427, 433, 439, 445, 451, 457, 463, 469

Both neutrality runs passed. On release 1.2's RTL at 117.5 MHz the revised benches gave release 1.2's figures,
coverage (99.8% / 99.0%) and mutant counts (27 of 30, 17 of 20), except the verdict latency, 110 ns against
114 ns, which the four-state simulator gave with the old bench too (design review K1). At 130 MHz on release
1.3's RTL the sign-off's simulator and ``make sim`` printed the same FIGURE lines in every run.

Release 1.2 against 1.3 and 1.3.1
---------------------------------

Release 1.2 figures come from its record run at commit 09b205b at 117.5 MHz, release 1.3 figures from its record
run at commit 3c8deb2 at 130 MHz, and release 1.3.1 figures from its record run at commit 17ef597 at 130 MHz,
unless a row names another run. The class rows give the worst setup slack of each class of the speed grade
trial after the tree, timed by ``flow/speed_trial.tcl`` at the slow corner on placement estimates; for 1.3.1
we ran ``make speed-trial`` on the record run's layout folder after its layout had ended (``PNR_DIR`` at that
folder, ``SPEED_TRIAL_DIR`` in a folder of our own, 4 threads). The lookup class ends at
``u_hazard.group_hit[0]`` only, as in release 1.3's record.

==========================================  =====================  =====================  =====================
Figure                                      Release 1.2            Release 1.3            Release 1.3.1
==========================================  =====================  =====================  =====================
core_clk / cpu_clk                          117.5 / 58.75 MHz      130 / 65 MHz           130 / 65 MHz
framer CRC loop, after the tree (ns)        +0.469                 +4.984                 +4.971
checker CRC loop                            +0.768                 +4.817                 +4.385
framer seed share                           +0.594                 +3.283                 +3.324
checker seed share                          +0.783                 +3.431                 +3.386
framer word share                           +0.597                 +0.960                 +0.933
checker word share                          +0.811                 +3.418                 +3.147
hazard lookup                               +0.547                 +0.925                 +1.522
cpu_clk to core_clk                         +0.880                 +2.070                 +1.869
track-buffer bank read                      +0.958                 +0.319                 +0.232
descriptor table read                       +1.379                 +1.235                 +1.022
read elastic buffer read                    +2.197                 +1.722                 +1.671
Setup, func, slow / typical / fast (ns)     +0.248 / +2.705 /      +0.402 / +2.088 /      +0.360 / +2.221 /
                                            +3.508                 +2.835                 +2.927
Setup, shift, slow / typical / fast (ns)    +13.40 / +15.98 /      +13.09 / +15.80 /      +13.11 / +15.84 /
                                            +17.43                 +17.32                 +17.36
Hold, func, slow / typical / fast (ns)      +0.363 / +0.231 /      +0.382 / +0.240 /      +0.388 / +0.233 /
                                            +0.129                 +0.133                 +0.144
Hold, shift, slow / typical / fast (ns)     +0.363 / +0.231 /      +0.382 / +0.239 /      +0.389 / +0.233 /
                                            +0.129                 +0.133                 +0.144
Setup at 117.5 MHz, func, slow (ns)         +0.248                 +1.129                 +1.178
Hazard lookup, placed / routed (ns)         +0.915 / +0.458        +1.818 / +1.490        +2.374 / +1.797
Insertion delay, slow, core / cpu / rc      2.311 / 2.430 /        2.432 / 2.523 /        2.408 / 2.422 /
(ns)                                        2.350                  2.500                  2.342
Skew, worst corner, core / cpu / rc (ns)    0.189 / 0.037 /        0.548 / 0.053 /        0.388 / 0.089 /
                                            0.206                  0.335                  0.126
Skew of scan_clk in shift, slow (ns)        0.303                  0.636, over 0.6        0.403
Skew left to the top, cpu late / early      0.329 / 0.286          0.368 / 0.233          0.305 / 0.309
(ns)
Hold cells, share of cell area              1,993, 2.99%           2,018, 3.05%           1,865, 2.87%
Congested gcells after global route         1                      67                     2
repair
Synthesized cells                           26,454                 22,995                 22,995
Scan registers / clock gates                7,838 / 231            7,988 / 232            7,988 / 232
Cells after routing (no fill)               35,354                 31,773                 31,670
Cell area (um2)                             789,567                769,199                770,418
Utilization at global placement             52.4%                  51.8%                  51.8%
Power at the workload (mW)                  19.345                 19.978                 19.918
Clock network (mW)                          4.567                  5.146                  5.090
Sequential (mW)                             6.841                  7.625                  7.628
Combinational (mW)                          3.747                  2.965                  2.959
Macros (mW)                                 4.190                  4.242                  4.241
Leakage (mW)                                0.013                  0.012                  0.013
Static IR drop, worst net                   0.05% (0.61 mV)        0.05% (0.59 mV)        0.09% (1.07 mV)
Load-enabled registers behind a gate        99.2% (231 gates)      99.2% (232 gates)      99.2% (232 gates)
Coverage, lines / branches                  99.8% / 99.0%          99.8% / 99.0% (at      99.8% / 99.0%
                                                                   117.5 MHz)
Mutants caught by the design's bench, all   27 / 17                27 / 17 (at 117.5      26 / 17
/ control                                                          MHz)
Mutants with the second bench, all /        28 / 17                not counted            27 / 17
control
Hand-off views, worst judged difference     within 10 ps           32.8 ps at scan_in[4]  6.6 ps
bench_verdict_latency_ns                    114                    109                    110
bench_bm_wr_cycles_per_sector               515                    515                    515
bench_nrz_cycles_per_sector                 2,058                  2,058                  2,058
bench_bm_rd_cycles_per_sector               512                    512                    512
bench_nrz_rx_holdoff_ns                     4,550                  4,125                  4,113
bc_full_cycles, band rewrite                1,672                  1,672 (make sim)       1,672
hazard_stall_cycles, band rewrite           715                    715 (make sim)         715
==========================================  =====================  =====================  =====================

Against release 1.3 the block lost 0.042 ns of setup at the slow corner, at a bank read (bank 2 instead of
bank 5), whose slack follows the early taps of the new tree; the bank read stays the grade's limit. Hold rose by
0.011 ns at the fast corner. The clock trees are tighter (core_clk's skew 0.388 ns against 0.548 ns, and
scan_clk's in shift back under the limit at 0.403 ns), since the flow now builds and repairs them on the cut
resistance that the sign-off extracts with. The congestion is back at release 1.2's level, for 1,219 um2 more
cell area than release 1.3. The static drop on VSS rose from 0.59 to 1.07 mV on the same grid; we did not look
for the cause, and it stays at 0.09% of the 3% limit. The mutants of the design's own bench fell from 27 to 26
of 30 with mutant 14, which the draw of release 1.3 first reached and which is proved equivalent. Release 1.3's
coverage and mutant figures were measured at 117.5 MHz, and its band rewrite figures in the four-state
simulator; release 1.3.1's are the sign-off's own at 130 MHz. The verdict latency is 110 ns where release 1.3
printed 109 ns with the old drives.

Not run or not checked
----------------------

- The first record run at 2a6776b failed on the fanout of two tap nets and was stopped during its extra DRC
  rules, so it has no DRC verdict and its own checks did not run.
- The tree stage, on placement estimates, reads 0.034 ns less scan_clk skew in shift at the slow corner than
  the routed block (0.369 against 0.403 ns), and global routing 0.039 ns more (0.442 ns). A miss within those
  amounts may show only from global routing on (record *Clock-tree report against the own check and the
  sign-off's extraction*).
- Mutant 14 is proved with open tools, since the equivalence tool gave no answer; the proof covers the
  functional mode, takes the reset's release edge as not counting, and models the kit's clock gate by its
  function (record *Mutant 14*).
- The lookup lost 0.577 ns from placement to the routed block, against the check's 0.6 ns placed margin.
- The static drop on VSS rose from 0.59 to 1.07 mV on the same grid, and its cause was not examined.
- The cell census counts the two tap copies as repair buffers (record *Cell growth*).
- The setup margin of 0.2 ns was set after one run that repaired to zero; no other margin was tried.
- The 117.5 MHz figures time the 130 MHz layout again; no layout was built for the slower grade.
- With every warning class on, the sign-off's simulator flags the benches' driven ports and three clocked
  processes; the sign-off builds the benches with those classes off, and we silenced nothing.
- The hand-off set is not listed here; the release run's manifest gives it.
- The weaknesses of ``doc/design_review.rst`` stand.
