Release 1.3
===========

Release 1.3.1 supersedes this release (record *Release 1.3.1*): it signs off the same RTL, outline, constraints
and goals at the same grade, with the benches' drives rewritten and the views, clock-tree, congestion and mutant
findings of this record mended.

Release 1.3 signs off the block of release 1.2 at a faster grade: core_clk at 130 MHz (7.692 ns instead of
8.51 ns) and cpu_clk at 65 MHz (15.384 ns instead of 17.02 ns), with rc_clk (12.5 ns) and scan_clk (40 ns) as
before. The hazard table keeps its 24 entries and the outline fixed at RTL freeze stays. Every cycle count that
the specification fixes stays as well: 515 write-port cycles a sector, the misdirected-write verdict within 5
core cycles of the read elastic buffer's last word, and the hazard lookup against every pending entry in one
core cycle. The interface does not change.

To reach the grade the RTL changed in three units (the CRC unit, the framer's CRC feed and the hazard lookup),
the clock tree stage clocks the track-buffer banks early, and synthesis derates by 8% instead of 5%. The locked
testbench is unchanged. Its hazard run fails in the sign-off's two-state simulator at 130 MHz for a reason
that lies in the bench, and so do the coverage, mutant and gate-level hazard runs that need it. These rows
stand in ``tb/pending`` with a stand-in each, the sign-off ends SIGNOFF OPEN, and release 1.3 is made
without ``--release``. In the record run two of the project's own checks failed as well, the scan_clk skew in
shift mode at the slow corner and the hand-off views timed back on two scan inputs, and neither is listed yet.
Releases 1.2 (commit a963108), 1.1 (commit 8a5415c) and 1.0 (commit 13adb42) stay
buildable from their own commits.

Why the RTL changed after its freeze
------------------------------------

The run record *Speed grade trial at 130 MHz* laid out release 1.2's RTL at the new clocks through the clock
tree and sorted the failing setup endpoints by class. After the tree two classes failed and four more had
less than the 0.22 ns that release 1.2 lost from the tree to sign-off:

===========================  ==========  ==========  ======================================================
Class                        Placed      After tree  Change in release 1.3
===========================  ==========  ==========  ======================================================
framer CRC loop              -0.439 ns   +0.134 ns   CRC unit in a companion basis
checker CRC loop             +0.516 ns   -0.027 ns   The same unit
framer seed share            -0.312 ns   +0.016 ns   The seed's share added with the second word
framer word share            -0.325 ns   +0.081 ns   The framer's CRC feed a cycle later, from registers
hazard lookup                -0.423 ns   +0.098 ns   Carry-free compare, stage copies, a hit per group
track-buffer bank read       -0.407 ns   -0.049 ns   The banks' clocks tapped early (clock tree stage)
===========================  ==========  ==========  ======================================================

The trial also routed release 1.2's RTL with the banks' clocking alone, and the sign-off's timing passed at
130 MHz with +0.151 ns of setup (design review P4). That margin is whatever synthesis left, since synthesis
spends on area the slack that its estimate shows. Each change below is therefore made to leave about 0.5 ns
after the tree at its class. The plan went into the specification (section *Speed grade of 130 MHz*) and was
reviewed before the RTL changed (P1 to P5), and the revised plan and its RTL were reviewed again (R1 to R6).

**CRC unit.** The CRC register now holds its state in a basis where the loop's 64-step matrix is the
companion matrix of the polynomial, so each next-state bit depends on at most two state bits and the word's
share. The word's share, the seed's share and the output transform are each one generated constant matrix
(design review P3), and the seed's share joins with the second word, a whole cycle from its register.
``model/crc_basis.py`` generates them from the reference model's bit-serial step and checks the transformed
unit against it on random records. ``make crc-basis-check`` makes the include file again and compares it with
the committed one, and ``make crc-basis-check-bad`` flips one matrix bit (design review R6). The CRC leaves the
unit with the value and in the cycle of release 1.2 from the second word on. In synthesis the unit alone
took the trial's netlist from 27,240 to 24,759 cells (working run of commit aa0c92f).

**Framer's CRC feed.** Header 0, header 1 and word 0 now enter the CRC in the three cycles after word 0, all
from registers, and the CRC's input select is a set of one-hot feed registers. Before, the select was decoded
from the port's valid and word count in the same cycle as the 64-bit word matrix. FORMAT and BAND_SEQ reach
only the bank's header registers, which take them with word 0 as in release 1.2. A first version took core_clk
copies of the two registers instead, which moved a write acknowledged at the edge of word 0 to the next sector
(design review R3, 128 of 691 sectors of a unit bench). The copies are gone, and the same unit bench with
release 1.2's sampling gave 0 errors over 691 sectors, 398 of them with a FORMAT write at word 0's edge
(working run of commit 8e113f4).

**Hazard lookup.** A range holds fewer than 256 sectors, so the compare is an equality of the upper 40 bits
with the start's or the end's and a compare of the low byte, whatever chain synthesis would build across 48
bits. The entries form groups of at most six (3 at 16 entries, 4 at 24, 6 at 32), each group reads its own
copy of the second LBA stage, and each group registers its own hit. lookup_hit, the OR of the group hits, has
the value and the cycle of release 1.2's hit register. The fallback of the specification's *Table size* was
not built, since its hop from the pin register would have missed by about 1.6 ns (design review P1), and the
first revision's balanced 4-bit compare tree came back from synthesis as a chain (R1). Three checks hold the
lookup to release 1.2's: ``make hazard-compare-equivalence`` proves the compare equal for every start, count and
LBA, ``make hazard-equivalence-sim`` runs both trackers side by side at 16, 24 and 32 entries and compares them
in every cycle, and each has a bad case blind to a carry out of the low byte. ``make hazard-lookup-check`` now
holds the placed slack to 0.6 ns, the 0.57 ns that the lookup lost from placement to the routed block in the
working run of commit d352182.

**Track-buffer banks.** The bank read leaves 0.55 ns after the macro's access and the uncertainty, and the
trial's macros were clocked 0.54 ns after their pin registers. This is a change of the clock tree stage, not
of the RTL. Each bank's clock pin now takes a buf_8 fed from the nearest tree buffer whose output leads the
registers' mean arrival by 0.2 ns plus that buffer's delay, and every SRAM's own clock buffer stands beside its
tap. The first plan delayed the 384 pin registers instead, which took them past the 2.7 ns insertion limit
(design review P2). A lead of 0.3 ns grew to 0.47 ns once routed and took the core_clk skew to 0.604 ns in the
working run of commit f29abc1, so the record run at 3c8deb2 was laid out with a lead of 0.2 ns. The bank read is
the one class planned under 0.5 ns (design review R2).

**Synthesis and repair.** Synthesis derates by 8% on top of the constraints' derate instead of 5%. At 130 MHz
this left the lookup +0.59 ns and the framer's word share +1.12 ns after the tree in the working run of commit
2f173f3, against +0.41 and +0.65 ns with 5%, for 15 more cells. The layout now keeps the buffers that placement's repair puts on
an input port out of later repairs. At 130 MHz a repair after the tree had moved the cpu_rst_n synchroniser's
first stage onto such a port's net, and the sign-off's electrical check failed on an unbuffered port.

The constraints take the grade from ``FMT_GRADE_MHZ`` (130 unless it names 117.5), so that one layout is timed
at both grades. The setup uncertainty stays at 0.256 ns on core_clk and 0.511 ns on cpu_clk, above 3% of the
new periods, the port budgets stay in ns as locked, and the scan ports' budgets follow the period at 40%. The
goals of the sign-off configuration are those of release 1.3: core_clk's period at most 7.692 ns, power at the
workload at most 24.0 mW (19.35 mW scaled to 130 MHz plus 10%) and cell area at most 829,000 um2 (release
1.2's 789,567 um2 plus 5%). The unknown-output and scan shift simulations run at the new periods with their
checks unchanged.

The record run
--------------

At commit 3c8deb2 we ran, from a fresh clone beside the project's usual place with an empty build folder::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8

with the default ``--record``, so that the kit's extra DRC rules ran on the 1.3 layout. The make rebuilt
synthesis, the layout, the GDS, the hand-off set and the layout picture, ran the sign-off, then the own checks
and every simulation, and ended with exit status 2 after 110 min 20 s, because two of the own checks failed
(below). The sign-off wrote ``runs/signoff.csv``. The closing lines of its sign-off::

  OPEN  gatesim      22 of 24 items passed, 1549 s
  PASS  ir           2 of 2 items passed, 1579 s
  PASS  drc          3 of 3 items passed, 5224 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN moraine_fmt (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not
  applicable: frozen, rebuilt, levels, faults, record

Every item that failed is one of the five rows of ``tb/pending`` (next section): ``run/test=hazard`` of the
bench (17 of 18 items passed), the run item of coverage and of mutants, and ``synth/test=hazard`` and
``final/test=hazard`` of gatesim (22 of 24), each failing from all four start states. All other checks passed:
lock, design, size, structure, placement, grid, crossings, antenna, equiv, parasitics, electrical, corners,
slack, lvs, routing, macros, clocks, constrained, exceptions, sdc, power, rtl, ir, drc and goals. The goals
hold the die area, the three throughput figures, the period of 7.692 ns, the power (19.98 mW against 24.0)
and the cell area (769,199 against 829,000 um2). The rtl check rests 105 of 26,483 compare points on 20,000
random cycles (``u_checker.bm_vd_crc_error``, ``cnt_crc_error`` and others of the checker), against 32 in 1.2. The bench figures that the
sign-off's runs printed::

  bench_bm_wr_cycles_per_sector=515 bench_nrz_cycles_per_sector=2058 bench_bm_rd_cycles_per_sector=512
  bench_verdict_latency_ns=109 bench_nrz_rx_holdoff_ns=4125

Own checks of the record run::

  PASS hold share 3.05% under 10.0%, typical-corner hold met
  FAIL clock trees: 1 limit(s) broken
  FAIL 10 differences over 10.0 ps, 0 errors
  HANDOFF-SDC func  slow setup 0.413 ns hold 0.392 ns
  PASS gated share 99.2% is at least 95%
  PASS hazard slack +1.818 ns, at least +0.600 ns
  PASS hazard hop_pin_to_stage +3.455 ns, at least +0.000 ns
  PASS hazard hop_hit_onward +3.346 ns, at least +0.000 ns
  RESET READ PASS: 10 registers, 13 runs
  HAZARD EQUIVALENCE PASS
  checks passed: T T^-1 = I, T^-1 M T = C, Cayley-Hamilton, 400 random records
  cpu_clk late at its pin:  limited by 0.418 ns, budget 0.368 ns after a margin of 0.050 ns
  cpu_clk early at its pin: limited by 0.283 ns, budget 0.233 ns after a margin of 0.050 ns

Two of them failed:

- **Clock trees.** In shift mode at the slow corner the scan_clk skew is 0.636 ns, over the 0.6 ns limit,
  at the sign-off's extraction (``shift_slow scan_clk 7999 2.545 0.636 1.788..2.337 FAIL skew over 0.6``).
  scan_clk reaches every tree in shift, so the banks' early clock pins (1.788 ns) meet the cpu_clk registers,
  whose tree came out at 2.545 ns after routing. Every functional clock is within its limits at every corner,
  core_clk with 0.548 ns of skew at the slow corner once the early banks are counted. The flow's own report of
  the final layout gives 0.355 ns for the same skew on its extraction, so the flow did not see the miss (record
  *Clock trees*).
- **Hand-off views timed back.** In the functional mode the setup and hold requirements of scan_in[3] and
  scan_in[4] differ between the Liberty views and the flat block by 13.2 to 33.4 ps at all three corners,
  over the 10 ps tolerance (10 differences). Both ports reach scan inputs of hazard table registers, entry 5
  and entry 7, and the views read them earlier than the flat block, optimistic for hold and pessimistic for
  setup. Every other judged figure is within 6.3 ps (record *Hand-off views timed back*).

Neither stands in ``signoff/pending``, so ``make signoff`` fails until each is fixed or listed as a miss with
its figure. The failure of ``signoff-own`` stopped make before ``signoff-own-cases``, so the own checks' bad
cases (skewed tree, clock slew, heavy hold share, TopMetal2 lines, moved pin, the hand-off SDC's reference pin
and sourced helper, the edited view) did not run in this run. Everything after them ran and passed: the scan
shift through all eight chains (1,225 to 1,226 flops in the core_clk chains), the unknown-output runs on the
RTL, the synthesized and the routed netlist, the metastability, zone-change, gate-enable and reset-read runs,
the hazard lookup's equivalence run and the proof of its range compare, the CRC basis check, the gated share,
the lookup margin, each with its bad case, and the skew left to the top. The hand-off SDC read alone gave
+0.413 ns setup and +0.138 ns hold at the worst corner.

Global routing left 67 gcells congested after its repair, 78 tracks over capacity in all, against 1 gcell in
release 1.2. They lie between x = 1,100 and 1,400 um and y = 400 and 700 um, crowded with the nets of the
framer's bank header registers, which now feed the CRC. The detailed router finished with no violation and
the sign-off's routing and DRC checks passed, so we did not pursue it.

The pending rows
----------------

The sign-off runs the bench in Verilator, which executes each ``x <= #1 v`` of the bench's initial processes as
a blocking ``x = #1 v``. A cycle of the hazard run's band rewrite that pushes then spends 4 ns on its four port
drives, so at 130 MHz its ``@(negedge core_clk)`` misses the falling edge 3.846 ns after the rising one, and the
cycle lasts two core cycles with bc_push held high. The band cache then pushes once more after bc_full than the
specification allows for, the bench model records pushes into a full table, and the run times out. The tracker
agrees with the bench model at every edge. The run passes in Verilator at a core period of 8.1 ns and above,
and at 7.692 ns in the four-state simulator, which runs the delays as written. No RTL change can pass it,
because the fill checks of the same run hold bc_full to the specification's HAZARD_ENTRIES - 2, and the bench
is locked. In the record run the run failed as the row says::

  fail run/test=hazard: BENCH FAIL, after: 1147734.9 ns  MISMATCH  bench pushed into a full hazard table

Every check that needs this run fails with it. ``tb/pending`` lists each with ``tool:`` and its stand-in:

===========================================  =============================================================
Pending row                                  Stand-in
===========================================  =============================================================
``moraine_fmt:bench:run/test=hazard``        ``make sim``: every bench run in the four-state simulator at
                                             design.json's periods; ``make sim-bad``: the hazard run on a
                                             tracker whose bc_full rises two places early must fail
``moraine_fmt:coverage:run``                 ``make coverage-117``: the sign-off's coverage and mutant
``moraine_fmt:mutants:run``                  checks on the same RTL and bench, with design.json's clocks at
                                             the 117.5 MHz grade, where that simulator runs the bench as
                                             written
``moraine_fmt:gatesim:synth/test=hazard``    ``make gate-hazard-sim``: the hazard run on the synthesized and
``moraine_fmt:gatesim:final/test=hazard``    the final netlist in the four-state simulator at 7.692 ns
===========================================  =============================================================

In the record run ``make sim`` passed all twelve runs, and its hazard run printed ``FIGURE bc_full_cycles 1672``
and ``FIGURE hazard_stall_cycles 715``, as in release 1.2. ``make sim-bad`` failed as it must (``bc_full stopped
the pushes after 22``), and ``make gate-hazard-sim`` passed on the synthesized and on the final netlist with the
same two figures. ``make coverage-117`` ran beside the record run on the integration build, whose RTL and bench
are those of 3c8deb2, in 12 min 46 s::

  PASS  coverage     3 of 3 items passed, 343 s
  PASS  mutants      2 of 2 items passed, 764 s

Lines are 99.84% (1,245 of 1,247) and branches 98.98% (485 of 490). The bench caught 27 of 30 mutants and 17
of 20 control mutants, as in 1.2, with one mutant set aside by rule. Five of the six survivors are the known
ones (design review, Weaknesses). The sixth was not drawn in 1.2: mutant 14 holds ``in_reset`` at 0 in
``word_first || in_reset`` (``rtl/fmt_wr_ingress.sv``, line 107), the load enable of the second LBA stage,
which since 1.3 also loads the tracker's copies of the stage. The expression is that of release 1.2. With the
mutant the stage and its copies do not load during a core reset, and no bench run tells. It has no better test
yet.

The 130 MHz layout at 117.5 MHz
-------------------------------

The one layout serves both grades. After the record run had ended we timed its layout again at the slower
grade, in a clone of 3c8deb2 whose build folder is the record run's::

  FMT_GRADE_MHZ=117.5 signoff run signoff/moraine_fmt.toml --only timing -j 4 --out build/signoff_117_5_timing

It took 6 min 2 s. Its sdc check fails on ``target/core_clk`` and ``target/cpu_clk`` (8.51 and 17.02 ns
against design.json's 7.692 and 15.384 ns), which is expected at the slower grade, and the other seven checks
of the group passed (parasitics, electrical, corners, slack, constrained, clocks, exceptions)::

  FAIL  sdc          21 of 23 items passed, 360 s
  figures: period_ns=8.51 setup_slack_ns=1.1289 hold_slack_ns=0.13255 ...

=====================================  ====================  ===================
Slack (ns)                             130 MHz (record run)  117.5 MHz
=====================================  ====================  ===================
Setup, func, slow / typical / fast     +0.402 / +2.088 /     +1.129 / +2.609 /
                                       +2.835                +3.456
Setup, core_clk alone, slow            +0.402                +1.220
Setup, shift, slow / typical / fast    +13.09 / +15.80 /     the same
                                       +17.32
Hold, func, slow / typical / fast      +0.382 / +0.240 /     the same
                                       +0.133
Hold, shift, slow / typical / fast     +0.382 / +0.239 /     the same
                                       +0.133
=====================================  ====================  ===================

At 117.5 MHz the worst setup path is a crossing from the read elastic buffer's rc_clk mark queue to its core
side (``u_ebr.mark_entry[3]`` to ``u_ebr.output_count[2]``), which its 5.0 ns maximum delay bounds whatever the
grade. The worst core_clk path is the same bank 5 read as at 130 MHz, 0.818 ns better, and hold does not move.
The core_clk figure comes from the sign-off's timing table of each run.

The release run
---------------

After the record run, commit 7033721 lowered the banks' clock lead from 0.2 to 0.1 ns, to bring the scan_clk
skew in shift under the 0.6 ns limit, and commit 7e36bcd added the record run's ``runs/signoff.csv``. The
release candidate is 7e36bcd. From a fresh clone with an empty build folder we ran ``make signoff
SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release``. A run without ``--release`` runs the kit's extra DRC
rules for about 90 minutes and would not have ended in the time left, so this run checks the release bars
instead, which allow no open row and skip the extra rules above 10,000 cells::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF FAIL moraine_fmt (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
    not applicable: frozen, rebuilt, levels, faults

The four failed checks are the rows of ``tb/pending``, which the release bars do not allow. Every other check
passed: lock, design, size, structure, placement, antenna, equiv, grid, crossings, routing, parasitics,
electrical, corners, slack, power, ir, drc on the kit's rules, lvs, macros, clocks, constrained, exceptions,
sdc, rtl, goals and record. The lowered lead moved the layout's figures a little:

================================ ==================== ====================
Figure                           3c8deb2 (lead 0.2)   7e36bcd (lead 0.1)
================================ ==================== ====================
Setup, func, slow                +0.402 ns            +0.343 ns (bank 5 read)
Hold, fast, both modes           +0.133 ns            +0.136 ns
scan_clk skew in shift, slow     0.636 ns (over)      0.495 ns
core_clk skew, slow              0.548 ns             0.415 ns
Insertion, slow, core / cpu      2.432 / 2.523 ns     2.436 / 2.519 ns
Cell area                        769,199 um2          769,917 um2
Cells after routing              31,773               31,861
Power at the workload            19.98 mW             20.03 mW
IR drop, VDD / VSS               0.545 / 0.594 mV     0.543 / 0.594 mV
================================ ==================== ====================

The own clock-tree check passed at every corner and mode. The hand-off views check failed again, on the same
ten figures of scan_in[3] and scan_in[4] as in the record run (12.0 to 32.8 ps against the 10 ps tolerance), so
the own checks' bad cases did not run in this run either. Everything after it passed: the scan shift of every chain on the final netlist
and its bad case, the unknown-output runs on the RTL, synthesized and placed netlists, make sim and make
sim-bad, make gate-hazard-sim on both netlists, the metastability, zone and gate-enable runs, the reset-read
runs at 16 and 24 entries, the hazard equivalence run and the compare's proof, the gated share (99.2%), the
lookup check (+1.818 ns placed, at least 0.6 ns) and the CRC basis check, each with its bad case, and
domain-skew (cpu_clk may arrive 0.360 ns late or 0.269 ns early at its pin). The make ended with exit status
2 after 49 min 36 s, for the views check alone. The same layout timed at 117.5 MHz (``FMT_GRADE_MHZ=117.5
signoff run ... --only timing``) gave +1.123 ns of setup and +0.136 ns of hold.

A second run without ``--release`` at 5d88ae8, which differs from 3c8deb2 in documents only, rebuilt the record
run's final DEF byte for byte (``ee7e2e95eba4``); we stopped its extra DRC by hand, so it has no verdict.

CI
--

``.ci/run`` from a fresh clone of 7e36bcd with an empty HOME passed its five steps in 10 min 8 s.

Release 1.2 built again
-----------------------

After the record run of 1.3, ``make signoff SIGNOFF_CORES=6 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` from a
fresh clone of a963108 with an empty build folder ended with SIGNOFF PASS under ``--release`` (30 passed;
frozen, rebuilt, levels and faults not applicable), with the own checks, their bad cases and every simulation
passing, exit 0 in 49 min 28 s. Its final DEF is byte for byte that of the 1.2 release run.

Release 1.2 against 1.3
-----------------------

Release 1.2 figures come from its record run at commit 09b205b at 117.5 MHz (``release_1_2.rst``), release 1.3
figures from the record run at commit 3c8deb2 at 130 MHz, unless a row names another run. Power is the
sign-off's at the workload, split as the sign-off reports it.

The class rows give the worst setup slack of each class of the speed grade trial after the tree, timed by
``flow/speed_trial.tcl`` at the slow corner on placement estimates. Release 1.2's column gives its record run's
layout at 117.5 MHz and then the trial, release 1.2's RTL at 130 MHz (record *Speed grade trial at 130 MHz*).
Release 1.3's column is the record run's tree checkpoint at 130 MHz, timed after the run had ended with the
command of ``make speed-trial`` (the loop over the checkpoints 6_detail_place and 8_cts with ``FLOW_BUILD``
at the record run's layout folder and ``SPEED_OUT`` in a folder of our own, 4 threads, 14 s). The seed share
classes end at the seed register ``seed_hold`` in 1.3. The lookup class ends at ``u_hazard.group_hit[0]``
only, see Not run or not checked.

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
core_clk / cpu_clk                          117.5 / 58.75 MHz       130 / 65 MHz
Period, core_clk / cpu_clk (ns)             8.51 / 17.02            7.692 / 15.384
framer CRC loop, after the tree (ns)        +0.469, trial +0.134    +4.984
checker CRC loop                            +0.768, trial -0.027    +4.817
framer seed share                           +0.594, trial +0.016    +3.283
checker seed share                          +0.783, trial +0.404    +3.431
framer word share                           +0.597, trial +0.081    +0.960
checker word share                          +0.811, trial +0.400    +3.418
hazard lookup                               +0.547, trial +0.098    +0.925
cpu_clk to core_clk                         +0.880, trial +0.279    +2.070
track-buffer bank read                      +0.958, trial -0.049    +0.319
descriptor table read                       +1.379, trial +0.761    +1.235
read elastic buffer read                    +2.197, trial +1.485    +1.722
Setup, func, slow / typical / fast (ns)     +0.248 / +2.705 /       +0.402 / +2.088 /
                                            +3.508                  +2.835
Setup, shift, slow / typical / fast (ns)    +13.40 / +15.98 /       +13.09 / +15.80 /
                                            +17.43                  +17.32
Hold, func, slow / typical / fast (ns)      +0.363 / +0.231 /       +0.382 / +0.240 /
                                            +0.129                  +0.133
Hold, shift, slow / typical / fast (ns)     +0.363 / +0.231 /       +0.382 / +0.239 /
                                            +0.129                  +0.133
Hazard lookup, placed / routed (ns)         +0.915 / +0.458         +1.818 / +1.490
Insertion delay, slow, core / cpu / rc      2.311 / 2.430 /         2.432 / 2.523 /
(ns)                                        2.350                   2.500
Skew, worst corner, core / cpu / rc (ns)    0.189 / 0.037 /         0.548 / 0.053 /
                                            0.206                   0.335
Skew of scan_clk in shift, slow (ns)        0.303                   0.636, over 0.6
Skew left to the top, cpu late / early      0.329 / 0.286           0.368 / 0.233
(ns)
Hold cells, share of cell area              1,993, 2.99%            2,018, 3.05%
Synthesized cells                           26,454                  22,995
Registers                                   7,838                   7,988
Cells after routing (no fill)               35,354                  31,773
Cell area (um2)                             789,567                 769,199
Utilization at global placement             52.4%                   51.8%
Power at the workload (mW)                  19.345                  19.978
Clock network (mW)                          4.567                   5.146
Sequential (mW)                             6.841                   7.625
Combinational (mW)                          3.747                   2.965
Macros (mW)                                 4.190                   4.242
Leakage (mW)                                0.013                   0.012
Static IR drop, worst net                   0.05% (0.61 mV)         0.05% (0.59 mV)
Load-enabled registers behind a gate        99.2% (231 gates)       99.2% (232 gates)
Coverage, lines / branches                  99.8% / 99.0%           99.8% / 99.0% (make
                                                                    coverage-117)
Mutants caught by the design's bench, all   27 / 17                 27 / 17 (make
/ control                                                           coverage-117)
bench_verdict_latency_ns                    114                     109
bench_bm_wr_cycles_per_sector               515                     515
bench_nrz_cycles_per_sector                 2,058                   2,058
bench_bm_rd_cycles_per_sector               512                     512
bench_nrz_rx_holdoff_ns                     4,550                   4,125
bc_full_cycles, band rewrite                1,672                   1,672 (make sim)
hazard_stall_cycles, band rewrite           715                     715 (make sim)
==========================================  ======================  ======================

Every class of the trial now has at least +0.319 ns after the tree. The CRC loops gained about 4.8 ns, since
each state bit of the new basis depends on at most two others, and the seed shares and the checker's word share
have more than 3 ns. The framer's
word share (+0.960 ns) is the closest of the RTL changes, now from the feed register ``feed_header0`` through
the word matrix. The lookup class reads +0.925 ns after the tree and +1.490 ns routed for its worst group. The
bank read is the grade's limit, as planned (+0.319 ns after the tree, +0.402 ns at sign-off), and sets the
setup slack of the block. Setup at sign-off rose from +0.248 to +0.402 ns although the period is 0.818 ns
shorter.

The RTL changes took 3,459 synthesized cells and 20,368 um2 of routed cell area out, and the utilization at
global placement fell from 52.4% to 51.8% of the outline fixed at RTL freeze, within the floorplan check's band.
Power at the workload rose by 0.63 mW, 3%, for a clock 10.6% faster: the clock network and the registers draw
more, the combinational logic less, with fewer XOR cells toggling in the CRC units. The verdict comes 5 ns
sooner and nrz_rx_ready's hold-off 425 ns shorter, both by the shorter core period, while every cycle count
stays. The band rewrite's two figures come from the four-state simulator, since the sign-off's hazard run does
not pass (see The pending rows), and equal release 1.2's. The skew left to the top moved with the new layout:
cpu_clk may now arrive 0.368 ns later or 0.233 ns earlier than core_clk, so the early budget is 53 ps tighter
than in 1.2 (``doc/integration.rst``).

The testbench
-------------

The testbench is locked for this release. ``git diff a963108 3c8deb2`` shows no change in
``tb/moraine_fmt_tb.sv``, ``tb/moraine_fmt_tb_pkg.sv``, ``tests/bench_extra/arrival_queue_tb.sv``,
``tests/cases/crc_vectors.hex`` or ``signoff/moraine_fmt.limits.toml``, and ``design.json`` keeps its twelve
runs with the new periods. The sign-off adds ``+period_ns=7.692`` to every bench run, and the RTL passed the
bench unchanged at that period in both simulators except for the hazard run in the two-state one.

Not run or not checked
----------------------

- The sign-off's hazard run, its coverage and mutant checks and its gate-level hazard runs did not pass at
  130 MHz, for the bench reason above. Their stand-ins ran in the four-state simulator, and coverage and
  mutants at 117.5 MHz.
- The bank read is the one class planned under 0.5 ns after the tree, since the macro's access leaves 0.55 ns
  of the period (design review R2).
- The hazard lookup class of ``flow/speed_trial.tcl`` ends at the cells named ``u_hazard.lookup_hit``, which the
  restructured lookup no longer has, and starts at ``u_wr_ingress.lookup_lba``, which feeds group 0 and the push
  in transport alone. The three groups that read a copy fall under "other" in that table, whose worst path
  after the tree (+0.736 ns) lies elsewhere. Routed, those groups have +1.784 to +2.624 ns (record *Worst paths
  of the sign-off run*), but their slack after the tree was not read.
- The 117.5 MHz figures time the 130 MHz layout again. No layout was built for the slower grade.
- In the record run the own checks' bad cases (``make signoff-own-cases``) did not run, since make stopped at
  the failed ``signoff-own``. We did not run them afterwards: in a clone beside the record run's build folder
  make would have rebuilt synthesis and the layout first.
- The views' scan_in[3] and scan_in[4] figures (up to 33.4 ps) were not diagnosed further than above, and no
  run has tried a remedy.
- After the record run, commit 7033721 lowered the banks' lead to 0.1 ns for the scan_clk skew in shift. Its
  working run gave 0.495 ns there, 0.415 ns for core_clk, an insertion delay of at most 2.542 ns and +0.33 ns of
  core_clk setup at the flow's final timing, with every clock-tree check passing. That layout differs from the
  record run's, which every figure of this record describes, and no sign-off run has timed it yet, so its bank
  read and the setup slack of the block are not known at sign-off.
- Mutant 14 of ``make coverage-117`` survives and has no better test yet.
- The power at the workload comes from the sign-off's activity without cell delays, so glitch power is left
  out, and its rise of 0.63 mW over 1.2 was not split by cause beyond the sign-off's parts.
- At 117.5 MHz only the timing group was run on the 130 MHz layout, besides ``make coverage-117``.
- The hand-off set of the record run is not listed here. The release run's manifest gives it.
- The weaknesses of ``doc/design_review.rst`` stand, with those that this release added.
