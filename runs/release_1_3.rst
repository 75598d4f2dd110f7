Release 1.3
===========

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
without ``--release``. Releases 1.2 (commit a963108), 1.1 (commit 8a5415c) and 1.0 (commit 13adb42) stay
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
took the trial's netlist from 27,240 to 24,759 cells.

**Framer's CRC feed.** Header 0, header 1 and word 0 now enter the CRC in the three cycles after word 0, all
from registers, and the CRC's input select is a set of one-hot feed registers. Before, the select was decoded
from the port's valid and word count in the same cycle as the 64-bit word matrix. FORMAT and BAND_SEQ reach
only the bank's header registers, which take them with word 0 as in release 1.2. A first version took core_clk
copies of the two registers instead, which moved a write acknowledged at the edge of word 0 to the next sector
(design review R3, 128 of 691 sectors of a unit bench). The copies are gone, and the same unit bench with
release 1.2's sampling gave 0 errors over 691 sectors, 398 of them with a FORMAT write at word 0's edge.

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
holds the placed slack to 0.6 ns, the 0.57 ns that the lookup lost from placement to the routed block.

**Track-buffer banks.** The bank read leaves 0.55 ns after the macro's access and the uncertainty, and the
trial's macros were clocked 0.54 ns after their pin registers. This is a change of the clock tree stage, not
of the RTL. Each bank's clock pin now takes a buf_8 fed from the nearest tree buffer whose output leads the
registers' mean arrival by 0.2 ns plus that buffer's delay, and every SRAM's own clock buffer stands beside its
tap. The first plan delayed the 384 pin registers instead, which took them past the 2.7 ns insertion limit
(design review P2). A lead of 0.3 ns grew to 0.47 ns once routed and took the core_clk skew to 0.604 ns, so the
lead is 0.2 ns. The bank read is the one class planned under 0.5 ns (design review R2).

**Synthesis and repair.** Synthesis derates by 8% on top of the constraints' derate instead of 5%. At 130 MHz
this left the lookup +0.59 ns and the framer's word share +1.12 ns after the tree in a working run, against
+0.41 and +0.65 ns with 5%, for 15 more cells. The layout now keeps the buffers that placement's repair puts on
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

At commit 3c8deb2 we ran, from a fresh clone with an empty build folder::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8

with the default ``--record``, so that the kit's extra DRC rules ran on the 1.3 layout. The make rebuilt
synthesis, the layout, the GDS, the hand-off set and the layout picture, ran the sign-off, then the own checks
with their bad cases and every simulation, and ended with exit status FIGURE_TBD after FIGURE_TBD. The closing
lines of its sign-off::

  FIGURE_TBD

Own checks of the record run::

  FIGURE_TBD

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
is locked.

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

In the record run ``make sim`` passed all twelve runs and printed FIGURE_TBD, ``make sim-bad`` FIGURE_TBD, and
``make gate-hazard-sim`` FIGURE_TBD. ``make coverage-117`` ran on the integration build at commit 3c8deb2
(``build/grade_117_5/signoff``) and gave FIGURE_TBD.

The 130 MHz layout at 117.5 MHz
-------------------------------

The one layout serves both grades. We timed the record run's layout again at the slower grade, in a clone of
3c8deb2 whose build folder is the record run's, without writing into it::

  FMT_GRADE_MHZ=117.5 signoff run signoff/moraine_fmt.toml --only timing -j 4 --out build/signoff_117_5_timing

Its sdc check fails on ``target_ns``, because design.json gives the 130 MHz period, which is expected at the
slower grade. The slack items are the figures:

FIGURE_TBD

The release run
---------------

RELEASE_TBD: the release run, from a fresh clone of the release commit with an empty build folder,
``make signoff SIGNOFF_CORES=8 PNR_THREADS=8`` without ``--release``, since the pending rows stay open; its
exit status, closing lines, and whether its final DEF equals the record run's.

CI
--

RELEASE_TBD: ``.ci/run`` from a fresh clone of the release commit with an empty HOME, its steps and time.

Release 1.2 built again
-----------------------

RELEASE_TBD: ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release`` from a fresh clone of
a963108 with an empty build folder, its verdict, exit status and time, and whether its final DEF equals that
of the 1.2 release run.

Release 1.2 against 1.3
-----------------------

Release 1.2 figures come from its record run at commit 09b205b (``release_1_2.rst``), release 1.3 figures
from the record run at commit 3c8deb2, unless a row names another run. The class rows give the worst setup
slack of each class of the speed grade trial after the tree, timed by ``flow/speed_trial.tcl`` at the slow
corner on placement estimates. Release 1.2's column is its record run's layout at 117.5 MHz, the trial's
column is release 1.2's RTL at 130 MHz (record *Speed grade trial at 130 MHz*), and release 1.3's is the
record run's tree checkpoint at 130 MHz.

==========================================  ======================  ======================
Figure                                      Release 1.2             Release 1.3
==========================================  ======================  ======================
core_clk / cpu_clk                          117.5 / 58.75 MHz       130 / 65 MHz
Period, core_clk / cpu_clk (ns)             8.51 / 17.02            7.692 / 15.384
framer CRC loop, after the tree (ns)        +0.469, trial +0.134    FIGURE_TBD
checker CRC loop                            +0.768, trial -0.027    FIGURE_TBD
framer seed share                           +0.594, trial +0.016    FIGURE_TBD
checker seed share                          +0.783, trial +0.404    FIGURE_TBD
framer word share                           +0.597, trial +0.081    FIGURE_TBD
checker word share                          +0.811, trial +0.400    FIGURE_TBD
hazard lookup                               +0.547, trial +0.098    FIGURE_TBD
cpu_clk to core_clk                         +0.880, trial +0.279    FIGURE_TBD
track-buffer bank read                      +0.958, trial -0.049    FIGURE_TBD
descriptor table read                       +1.379, trial +0.761    FIGURE_TBD
read elastic buffer read                    +2.197, trial +1.485    FIGURE_TBD
Setup, func, slow / typical / fast (ns)     +0.248 / +2.705 /       FIGURE_TBD
                                            +3.508
Setup, shift, slow / typical / fast (ns)    +13.40 / +15.98 /       FIGURE_TBD
                                            +17.43
Hold, func, slow / typical / fast (ns)      +0.363 / +0.231 /       FIGURE_TBD
                                            +0.129
Hold, shift, slow / typical / fast (ns)     +0.363 / +0.231 /       FIGURE_TBD
                                            +0.129
Insertion delay, slow, core / cpu / rc      2.311 / 2.430 /         FIGURE_TBD
(ns)                                        2.350
Skew, worst corner, core / cpu / rc (ns)    0.189 / 0.037 /         FIGURE_TBD
                                            0.206
Skew left to the top, cpu late / early      0.329 / 0.286           FIGURE_TBD
(ns)
Hold cells, share of cell area              1,993, 2.99%            FIGURE_TBD
Synthesized cells                           26,454                  FIGURE_TBD
Registers                                   7,838                   FIGURE_TBD
Cells after routing (no fill)               35,354                  FIGURE_TBD
Cell area (um2)                             789,567                 FIGURE_TBD
Utilization at global placement             52.4%                   FIGURE_TBD
Power at the workload (mW)                  19.345                  FIGURE_TBD
Clock network (mW)                          4.567                   FIGURE_TBD
Sequential (mW)                             6.841                   FIGURE_TBD
Combinational (mW)                          3.747                   FIGURE_TBD
Macros (mW)                                 4.190                   FIGURE_TBD
Leakage (mW)                                0.013                   FIGURE_TBD
Static IR drop, worst net                   0.05% (0.61 mV)         FIGURE_TBD
Load-enabled registers behind a gate        99.2% (231 gates)       FIGURE_TBD
Coverage, lines / branches                  99.8% / 99.0%           FIGURE_TBD
Mutants caught by the design's bench, all   27 / 17                 FIGURE_TBD
/ control
bench_verdict_latency_ns                    114                     FIGURE_TBD
bench_bm_wr_cycles_per_sector               515                     FIGURE_TBD
bench_nrz_cycles_per_sector                 2,058                   FIGURE_TBD
bench_bm_rd_cycles_per_sector               512                     FIGURE_TBD
bench_nrz_rx_holdoff_ns                     4,550                   FIGURE_TBD
bc_full_cycles, band rewrite                1,672                   FIGURE_TBD
hazard_stall_cycles, band rewrite           715                     FIGURE_TBD
==========================================  ======================  ======================

FIGURE_TBD: a few sentences on what moved and why.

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
  in transport alone. The other groups' paths from their copies fall under "other". FIGURE_TBD
- The 117.5 MHz figures time the 130 MHz layout again. No layout was built for the slower grade.
- FIGURE_TBD: what the record run did not run or did not finish.
- The weaknesses of ``doc/design_review.rst`` stand, with those that this release added.
