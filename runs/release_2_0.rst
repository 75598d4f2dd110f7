Release 2.0
===========

Release 2.0 is the next tape-out revision of the block at 130 MHz. Its RTL is revision 2 (ID 32'h4D465402): release
1.4's record-cut change taken into the RTL as it was signed off, and design review E1 mended at the read port and
the read elastic buffer. It was synthesized and laid out anew in release 1.3.1's outline, pins and pin order, with
the same constraints, limits and goals, and it carries spare cells for metal-only ECOs. Releases 1.4 and 1.3.1
build from commit e36f50e, where ``make signoff`` still builds them.

The release candidate is commit cb7b3f0, which holds ``runs/signoff.csv`` with revision 2's figures from a
recording run of the sign-off's bench, size, slack, power, routing, constraint, placement and goal checks on the
integrated layout of the same scripts (commit aa364fc). The record run and the release run both ran at cb7b3f0,
side by side, from fresh clones with empty build folders. Later commits change documents and records, and the
generator of the comparison tables below, which neither the sign-off nor CI runs.

Closing lines
-------------

Record run at cb7b3f0 (``make signoff SIGNOFF_CORES=6 PNR_THREADS=6``, the kit's extra DRC rules)::

  PASS  lvs          12 of 12 items passed, 2740 s
  PASS  drc          3 of 3 items passed, 7488 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run at cb7b3f0 (``make signoff SIGNOFF_CORES=6 PNR_THREADS=6 SIGNOFF_FLAGS=--release``)::

  PASS  drc          3 of 3 items passed, 2099 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both makes ended with exit status 0 (132 min 0 s and 55 min 1 s, side by side), with every own check, bad case
and simulation passing, and both built the same final DEF (MD5 c68041a751fe), the DEF of the integrated layout
that recorded the figures. The record run wrote a ``runs/signoff.csv`` byte-identical to the candidate's. Its
skew table for the top::

  cpu_clk late at its pin:  limited by 0.392 ns, budget 0.342 ns after a margin of 0.050 ns
  cpu_clk early at its pin: limited by 0.424 ns, budget 0.374 ns after a margin of 0.050 ns

What changed since release 1.4
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Change
     - Cause
     - Where and record
   * - Release 1.4's record-cut change in the RTL, ID 32'h4D465402
     - Release 1.4 made it as an ECO on a patched copy. A new tape-out takes it into the sources.
     - RTL at cf3849d, the patches of ``eco/record_cut/`` applied as signed off
   * - E1 mended: every read record that the pins took gets one verdict on its own descriptor, in order
     - A read record that rc_rst_n dropped before its first transfer reached the core side got no END, and
       the band read stalled (design review E1, high, both earlier revisions)
     - ``fmt_clock_reset``, ``fmt_nrz_rx``, ``fmt_elastic`` at d6b2aa2; specification at c55911c
   * - The read buffer's core end sends a linked flag to the rc end
     - Two rc resets in a row lost a record taken between them at 40 MHz with late synchronisers (design
       review F1, high, found by the review of the E1 fix)
     - ``fmt_elastic`` at d5064d7; specification at e57299b
   * - Spare cells, 33 groups of 23 cells
     - A fix after the base layers needed a whole new mask set
     - The spare stage (0e4ae85 and after), records *Spare cells in the layout of revision 2* and *Spare dry
       run*
   * - Pins from release 1.3.1's pin placement
     - Placed afresh, a new netlist moved 427 of 740 pin shapes
     - 0d9ad2f; ``make lef-pins-check``
   * - The ECO stage's hold repair aims just under zero with the margin on the hold uncertainty
     - On routed wires the repair padded ends that already met the margin (696 buffers for 50 ends)
     - f28e056, record *Hold repair at the fast corner*
   * - Hold margin between core_clk and cpu_clk 0.33 ns in the repairs (0.2 ns before)
     - Revision 2's first layout with the ECO aim left the top 0.212 ns for cpu_clk arriving late, under release
       1.3.1's 0.305 ns
     - ``domain_hold_uncertainty`` in ``flow/settings.tcl``, which landed in commit f35d18d although that
       commit's message names only the specification; 0.353 ns on its first layout, 0.342 ns in the record run

The constraints, the locked limits and the goals are release 1.3.1's.

RTL diff by kind
----------------

Against release 1.4's RTL (release 1.3.1's with ``eco/record_cut/rtl.patch``), ``git diff cf3849d cb7b3f0 --
rtl`` changes four files. Revision 2 adds ten flops to revision 1's 8,020, and synthesis gives 23,157 cells where
revision 1 gave 23,104.

=================== ===========================================================================================
Unit                Change
=================== ===========================================================================================
``fmt_regs``        ID 32'h4D465402
``fmt_clock_reset`` A register behind each rc_clk reset synchroniser, the later resets of the read port and the
                    read buffer's writing end (2 flops on rc_clk)
``fmt_nrz_rx``      nrz_rx_ready is cleared by the earlier reset, one rc_clk edge before the port freezes
``fmt_elastic``     Behind ``CLOSE_ON_RESET`` (the read buffer only): the writing end publishes its final mark
                    pointer before its live flag falls and clears later (4 flops on rc_clk), the reading end
                    counts the open records and closes each with one error END, adds the STARTs still queued
                    once it sees the writing end frozen, and sends its linked flag back (3 net flops on
                    core_clk, and the linked flag)
``moraine_fmt``     The later resets to the read port and the read buffer, ``CLOSE_ON_RESET`` off for the write
                    buffer
=================== ===========================================================================================

Bench diff by kind
------------------

Against release 1.3.1's bench with release 1.4's bench patch (commit cf3849d's ``tb/``, where the package
already expects ID 02), the bench changes only where revision 2 enters and by added runs and checks. No other
check, case, seed, count, threshold, time-out, model or FIGURE line changed, and the twelve listed runs take
36 s in the sign-off's simulator.

- **ID.** ``ID_VALUE`` is 32'h4D465402. The seven ID checks compare with ``id_expected``, which a plusarg
  (``+id_revision``) changes for the bad case alone. The unknown-output bench expects the same ID.
- **The rc reset outcome.** Release 1.4's rule that a cut counts after 32 transfers is gone. Every record that
  the pins took and an rc reset cut counts, none counts while core_rst_n is also low, a record refused at the
  pins is sent again, and a record that closed at the pins before the reset takes the outcome that its verdict
  shows.
- **Added to listed runs.** E1's probe case ends reset_rc (80 MHz) and rate40 (40 MHz), with the
  specification's cycle checks (60h's verdict at p+5, 61h's by s+5).
- **Added runs outside the list.** ``e1_sweep`` (456 points) and ``f1_sweep`` (112 points), each with its make
  target and bad case.
- **Metastability injection.** Where the synchroniser models resolve late, release 1.4's record-cut sweep and
  E1's probe accept reg_irq and 60h's verdict one edge later, since the reset synchroniser then takes the pin
  one core_clk edge later. ``make meta-sim`` failed there on release 1.4's bench too, which had never run under
  injection.

E1 and F1 runs
--------------

E1's probe case (a band of three, LBAs 60h to 62h, rc_rst_n low for 400 ns from the rc_clk edge after the pins
take 61h's first transfer) ends the reset_rc run at 80 MHz and the rate40 run at 40 MHz. In both, 60h (whole at
the pins, its END still queued) and 61h (its START behind that END) get framing_error on descriptors 0 and 1,
62h takes descriptor 2, RD_NEXT reads 3, BAND_DONE comes, CNT_RECORD_CUT rises by 2 and a write sector is taken
and sent afterwards. In release 1.4 62h's verdict landed on descriptor 1 and the band never ended.

============================ ======================================================================= =========
Run                          Points                                                                  Result
============================ ======================================================================= =========
``make e1-sweep``            The reset's fall from four rc_clk cycles before a record's first         456 pass
                             transfer to 16 ns (80 MHz) and 21 ns (40 MHz) past its pop at the core
                             end, in core_clk steps, at four phases of rc_clk against core_clk, with
                             every synchroniser model resolving early and late
``make f1-sweep``            Two 400 ns resets with the gap stepped from 288 to 420 ns at 40 MHz      112 pass
                             (1.3 ns steps across F1's window with late models), and coarser sets
                             early and at 80 MHz
``make e1-bench-bad``        Release 1.4's RTL, ID revision 1 expected: fails at the probe            fails
``make f1-bench-bad``        The read buffer without the linked flag: fails at a gap of 298.4 ns      fails
============================ ======================================================================= =========

Each point checks one verdict a descriptor in order, the cut records' framing_error and count, BAND_DONE,
RD_NEXT, write intake opening again and nrz_rx_ready cleared at q+2 (q+3 with late synchronisers). The bad
cases' first mismatches::

  416364.1 ns  MISMATCH  bm_vd_misdirected of descriptor 1: expected 0, observed 1     (reset_rc, release 1.4)
  1853352.8 ns  MISMATCH  bm_vd_misdirected of descriptor 24: expected 0, observed 1    (f1_sweep, no linked flag)

Ten mutants drawn by hand in the rc reset logic (``tests/rc_reset/hand_mutants.py``, ``make e1-mutants``), each
one bit, are all killed:

============================== ========= =========================================
Mutant                         Killed by First failing check
============================== ========= =========================================
ready_reset_rc_stuck           bench     nrz_rx_ready high during reset
close_on_reset_off             bench     no verdict for 61h
live_flag_stuck                bench     no verdict for 61h
clear_without_peer             bench     no verdict for 61h
count_before_peer              bench     no verdict for 61h
reset_end_no_error             bench     CNT_RECORD_CUT: expected 2, observed 0
start_read_any_mark            bench     unexpected verdict
port_reset_select_inverted     sweep     nrz_rx_ready high while no slot
queued_start_bit               sweep     unexpected verdict
reset_end_back_to_back         sweep     IRQ_STATUS lacks RECORD_CUT
============================== ========= =========================================

The linked flag itself has no hand mutant of its own, and the F1 sweep does not run the ten mutants. A
refusal that the sweep once reported as unexplained came from the bench planning its start edge between two
rc_clk edges; the bench now plans from an edge (commit 6be0294), and nrz_rx_ready clears at q+2 at every
point, as the specification's table gives.

Spare cells
-----------

Each of the 33 groups holds two scan flops with reset, two each of NAND2, NOR2, inverters, XNOR2 and buffers,
one each of MUX2, OAI21, AOI21, a clock buffer and a clock gate, and six tie cells, 348 um2 a group. 27 groups
stand on a 310 by 230 um grid where it clears the macros, and two more beside each of the register file, the
checker and the read buffer. The 759 spares take 1.49% of the standard-cell area in the record run, and
``spare_cells.csv`` lists each with its place and tie nets. The specification's section *Spare cells* gives the
reasons for the mix, the pitch and the reserved loads, and record *Spare dry run* the metal-only join.

.. image:: spare_cells.png
   :alt: the final layout with the 759 spare cells in red

The picture is drawn by ``make spare-picture`` from the record run's final DEF.

Release 1.3.1 against 1.4 and 2.0
---------------------------------

The tables below are generated by ``flow/release_compare.py`` from the three record runs' build folders
(``runs/release_2_0_tables.rst``; the release run of 2.0 gives the same figures). Release 1.4's layout is an
ECO with no global route of its own.

.. include:: release_2_0_tables.rst

What was not run or stays open
------------------------------

- The record run's DRC ran the kit's extra rules; the release run's did not, since the sign-off leaves them out
  at a release of over 10,000 cells.
- The rc reset sweeps stand outside the sign-off's bench list (see the design review's weaknesses), and the
  ten hand mutants are not run against the F1 sweep.
- The commit that raised the hold margin between core_clk and cpu_clk to 0.33 ns (f35d18d) names in its message
  only a commit in the specification; the table above gives the change.
- CI took 23 min 53 s in a first run beside the record and release runs, and 16 min 16 s in a second from a
  fresh clone with an empty HOME on a quieter machine, both at cb7b3f0 with five of five steps passing.

After the release
-----------------

The run record *Reset rows inside the block* (``runs/reset_rows.rst``, commit e504cd2) adds a monitor that
judges the reset table's rows inside the read buffer in reset_rc, rate40 and both sweeps, and four hand mutants
of the linked flag, all caught (two by the monitor alone). Neither changes the RTL, the bench or the layout of
candidate cb7b3f0.
