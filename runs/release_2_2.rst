Release 2.2
===========

Release 2.2 is revision 4 of the block (ID 32'h4D465404), synthesized and laid out anew from ``rtl/`` in release
2.0's outline, pins and pin order, with release 2.0's constraints, limits, goals and layout scripts. It carries
release 2.1's change to write intake after a cpu reset, which release 2.1 made in metal, now in the RTL, and
mends five faults of release 2.1 at the ports. We made them by a new synthesis rather than in metal, since the
write log alone needs 12 flops, two clock gates, a 9-bit compare and a select of mark entries inside the write
buffer, and the five together 19 flops in five units.

The release candidate is commit 135ae7f, which holds ``runs/signoff.csv`` with release 2.2's figures from a
recording run of every sign-off check but DRC on the same layout (commit 4c53a52's RTL and flow; 28 passed). The
record run and the release run both ran at 135ae7f, side by side, from fresh clones with empty build folders.
Later commits change documents and records, which neither the sign-off nor CI runs.

Closing lines
-------------

Record run at 135ae7f (``make signoff SIGNOFF_CORES=5 PNR_THREADS=6``, the kit's extra DRC rules)::

  PASS  lvs          12 of 12 items passed, 1342 s
  PASS  bench        18 of 18 items passed, 2211 s
  PASS  mutants      2 of 2 items passed, 4882 s
  PASS  drc          3 of 3 items passed, 7648 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release run at 135ae7f (``make signoff SIGNOFF_CORES=3 PNR_THREADS=4 SIGNOFF_FLAGS=--release``)::

  PASS  drc          3 of 3 items passed, 3032 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both makes ended with exit status 0 (133 min 54 s and 84 min 15 s, side by side), with every own check, bad case
and simulation passing, ``make release-2-1-faults`` and ``make review-probe`` among them. Both built the same
final DEF (MD5 aa3db86caeb4), which the layout of the same RTL and flow in a development build also gave, and the
two runs' sign-off figures are equal, item for item. The record run wrote a ``runs/signoff.csv``
byte-identical to the candidate's. Its skew table for the top::

  cpu_clk late at its pin:  limited by 0.401 ns, budget 0.351 ns after a margin of 0.050 ns
  cpu_clk early at its pin: limited by 0.443 ns, budget 0.393 ns after a margin of 0.050 ns

CI (``make ci``, a fresh clone with an empty HOME) passed its five steps at 4c53a52 in 22 min 45 s, beside the
recording run, and at 61e2c24 in 28 min 2 s, beside the record run.

The faults and their mends
--------------------------

Each fault is a row of the design review (R4-1 to R4-5), with its cause, its mend and the bench run that covers
it. Each run fails on release 2.1's RTL, which is ``rtl/`` of commit db6786b (``make release-2-1-faults``, the
ID read set to revision 3), with these first mismatches:

============= =================================================================================================
Run           First mismatch on release 2.1
============= =================================================================================================
tx_stall      record of sector b000 stalled with 1 transfer left: CNT_SECTORS_SENT: expected 0, observed 1
wr_ready_hold bm_wr_ready dropped at word 511 inside a sector
irq_pairs     IRQ_STATUS bit 4 after two retires on an empty hazard table at core_clk edges k and k+1, k on a
              cpu_clk edge (trial 1): expected 1, observed 0
band_ctrl     CTRL write of 32'h3 acknowledged 3 core_clk edges after the band's last bm_rd word: CTRL reads 3 in
              write mode and no band read started within 10 us
status_reset  STATUS.BC_FULL in a read loaded at the first core_clk edge after core_rst_n fell: expected 0,
              observed 1
============= =================================================================================================

The sign-off's bench takes twelve runs, and design.json already listed twelve, so each new run is listed after an
existing one (``+test=reset_rc,tx_stall``) and starts from the state that run left. Every run also runs alone,
which is how ``make release-2-1-faults`` runs it. The existing runs keep their FIGURE lines (515, 2058, 512, 1672,
715, 110 and 4113).

- **Write log (R4-1).** The write buffer retired a record's END mark when its reading end issued the last
  transfer from the macro, five transfers before the pins. fmt_nrz_tx now gives a pulse at each edge where the
  pins take a transfer, and the write buffer (``SENT_AT_TAKE``, set on the write buffer alone) counts the takes
  and passes an END back to its writing end only once the count reaches the END's pointer. From the last take to
  the log entry the RTL took 2 rc_clk edges and 4 or 5 core_clk edges, 55.8 to 88.4 ns over rc_clk 40 to 80 MHz
  and 36 phases, against the documented bound of 4 rc_clk plus 24 core_clk cycles. Back-to-back records stay
  2,058 rc_clk cycles apart with at most two marks in use. The other bench runs now wait for that bound before
  they read the write log.
- **Word 511 (R4-2).** bm_wr_valid from the pin now sets the next value of bm_wr_ready while word 511 waits and no
  word 0 may follow, so bm_wr_valid reaches the ready register through two gates beside its pin register. Its
  setup at the slow corner is timed within the ``bm_`` input budget like the rest.
- **Event toggles (R4-3).** ev_retire_empty, ev_push_overflow and ev_framing_error hold a second event back one
  core cycle, with two flops each. The other toggles' events are at least two core cycles apart.
- **BAND_READ (R4-4).** A CTRL write writes BAND_READ, band done's clear wins at its own edge, and the mode control
  arms only when it sees BAND_READ at 0 in write mode.
- **STATUS.BC_FULL (R4-5).** The register file reads a copy of the full flag, set by the synchronised core reset
  at the third core_clk edge after the pin falls, and ``u_hazard.bc_full``, set by the pin, drives only the port,
  which is what the sign-off's crossing entry for it says.

Review
------

A review of revision 4, made apart from the mends, probed each rule at its edges with a bench of
its own at the ports (``tests/revision4/review/``). It found one outcome that the documents then misstated: an
rc_rst_n that falls less than about two rc_clk cycles after the pins take a record's last transfer, or while the
port still takes transfers after the pin has fallen, logs the sector 8'h65 although the read channel took it
whole, because the report of the take has not crossed when the writing end freezes. At 40 MHz the lost entry
can be written up to 24 ns before the pins take that transfer. The block never logs as sent a sector whose last
transfer was not taken. The interface note's rc_rst_n row now gives a window of 3 rc_clk cycles, and the probe's
tx_window run (``make review-probe``, ten runs in about a minute) checks the outcome outside it exactly and the
agreement of entry, counts and interrupt inside it. Its bad case lets the write buffer pass an END without the
taken count, and fails. Every other case that the review tried held, among them bursts of up to five events at
16 and 24 entries, CTRL writes at every cpu_clk edge around band done, and word 511 around a freed bank or a
closing CTRL write.

Mutants
-------

The recording run's draw left mutant 6 alive in new logic. It held ``u_hazard.retire_empty_waiting`` at 0, so that
a held-back retire was dropped, which irq_pairs could not see because the first event of a pair already sets the
bit. irq_pairs now also sweeps a write of 1 to the bit from 6 core_clk edges before each pair to 8 after, with the
expected bit worked out from the interface note alone, and fails on that mutant and on its twin in push_overflow
(writes acknowledged at s+5 and s+6 read 0).

In the record run the design's own bench caught 27 of 30 mutants over all modules and 17 of 20 in control logic.
The survivors are 3, 28 and 31, and 91, 95 and 96: the read buffer's mark room and macro write enable, the
arrival queue's entry 3 (which the second bench catches), the read buffer's empty-record compare, and the
descriptor table's fetch_valid without reset and its write-log grant. The design review's weaknesses describe
each under release 2.0's numbers.

Layout
------

The flow is release 2.0's, and it rebuilt release 2.0's final DEF from commit 95b9e32 on this machine (MD5
c68041a751fe). Three changes were needed for the new netlist:

- The first layout, of revision 3's RTL alone (db6786b), failed the scan shift run on chain 6. The two delay
  flops of the fields' reset are held clear whenever the cpu reset is released, shift mode included, so a chain
  through them reads 0. The settings now keep them off the chains (``scan_chain_exclude``), the stitch and the
  floorplan check read that list, and the chain passes (271 flops on chain 6).
- The fields' release through the delay flops' clear arcs is timed by ``make fields-release-timing`` on the
  synthesized netlist's names, in place of release 2.1's session on the ECO's nets.
- ``make signoff`` builds one layout again, and revision 3's make include stays outside the build.

The clock trees and the spare groups' free loads have no step that holds their margins, and the three layouts of
this release's RTL show how they move with the netlist:

=========================== ======================== ====================== ====================================
Layout                      Tree stage's core_clk    Worst insertion, slow  Spare reach
                            mean (ns)                (ns, limit 2.7)
=========================== ======================== ====================== ====================================
Revision 3 alone (db6786b)  2.562                    2.797 (shift)          group 17 at 360 um from a cpu_clk
                                                                            net with a free load (limit 200)
Revision 4 without R4-1     2.278                    2.495 (shift)          group 2 at 257 um from a scan_enable
                                                                            net with a free load (limit 250)
Release 2.2 (135ae7f)       2.413                    2.640 (shift)          every group within reach
=========================== ======================== ====================== ====================================

Release 2.0's layout had its core_clk mean at 2.143 ns at the same stage. Release 2.2 meets both limits, and the
README lists the missing step as an open item.

Release 2.2 at every corner and mode
------------------------------------

The tables below are generated by ``flow/release_compare.py`` from the record run's build folder
(``runs/release_2_2_tables.rst``). Release 2.1's figures are in ``runs/release_2_1_tables.rst``.

.. include:: release_2_2_tables.rst

The release run's figures are the same. Against release 2.1, setup at the slow corner fell from +0.403 to
+0.278 ns on the bank read (bank 3 now, bank 4 before), hold rose at the slow and typical corners and fell 2 ps
at the fast one, and the placed and routed lookup gained 0.75 and 0.86 ns. The layout holds 259 cells more
(32,388) for 100 more synthesized cells and 19 more flops. At 117.5 MHz the same layout has +0.856 ns, on the bc_full
port register's recovery under the reset pins' 5.0 ns maximum delay, and +1.096 ns on the bank read
(``FMT_GRADE_MHZ=117.5 signoff run --only timing`` on the release run's layout).

What failed on the way, or was not run
--------------------------------------

- The revision 3 layout's scan shift failure, and the insertion and spare-reach misses above, on layouts before
  the candidate.
- Own checks that the new RTL broke before they were mended: the hazard equivalence run compared the event
  toggles with release 1.2's one-for-one, and now follows a reference of the hold-back; the E1 bad case's patch
  to release 1.4 no longer applied and was made again from its generator, which now also checks a digest of
  release 1.4's files; the F1 bad case's generator took back the whole read buffer and now takes back only the
  linked flag.
- The mend of R4-1 broke eight existing bench runs, which read the write log at the last take; they now wait
  for the documented bound.
- The review probe does not compile on release 2.1's RTL, since it reads the copy of bc_full, so it is not
  claimed to fail there; ``make release-2-1-faults`` is what fails on release 2.1.
- No ATPG was run on release 2.2, and the two delay flops stay off the chains.
- The release run's DRC leaves out the kit's extra rules, as the sign-off does at a release of over 10,000
  cells. The record run ran them.
