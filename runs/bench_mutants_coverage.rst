Bench coverage and mutants
==========================

The sign-off judges the testbench by two bars. All twelve runs together must reach 90% of the RTL's lines and
of its branches, and the runs must catch 26 of 30 mutants drawn over all modules and 14 of 20 more drawn in
control logic. A mutant is caught when a run fails or hangs. We ran
``signoff run signoff/moraine_fmt.toml --only coverage,mutants -j 4`` on the bench of ce37559, answered the
survivors with better tests, and ran it again. The draw comes from the RTL's own text, so with the RTL
unchanged both runs judged the same 50 mutants.

Results
-------

========  ===================  =================  ======================  ====================
Bench     Lines                Branches           All modules (26 of 30)  Control (14 of 20)
========  ===================  =================  ======================  ====================
ce37559   99.8% (1,137/1,139)  98.7% (542/549)    24 caught, fail         16 caught, pass
7c87398   99.8% (1,137/1,139)  98.9% (543/549)    26 caught, pass         16 caught, pass
a1b4c70   99.8% (1,137/1,139)  98.9% (543/549)    28 caught, pass         17 caught, pass
========  ===================  =================  ======================  ====================

The last row comes from ``signoff run signoff/moraine_fmt.toml --only bench,coverage,mutants -j 4`` on the
bench of a1b4c70 and the RTL with the fix of ffd41b5 (bench 499 s, coverage 501 s, mutants 797 s). The draw
is the same 50 mutants as before, since the fix changed no drawn expression.

The check took 8 min 52 s before and 11 min 23 s after (coverage 217 s and 338 s, mutants 530 s and 681 s),
at four threads on a shared machine. The twelve runs take about 8 s together in the sign-off's simulator
(the reorder run is the longest at 2 s), well inside the 40 s limit.

The state after the change, from
``signoff run signoff/moraine_fmt.toml --only lock,design,bench,coverage,mutants -j 4`` (14 min 8 s):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        18 of 18 items passed, 492 s
   PASS  coverage     3 of 3 items passed, 493 s
   PASS  mutants      2 of 2 items passed, 846 s
   figures: bench_bm_wr_cycles_per_sector=515 bench_nrz_cycles_per_sector=2058 bench_bm_rd_cycles_per_sector=512
            bench_verdict_latency_ns=114 bench_nrz_rx_holdoff_ns=4550

The bench check notes that no run toggles scan_clk, since scan mode is left to the scan shift simulation.

Survivors and the tests that catch them
---------------------------------------

Mutant 24 inverted the end compare of hazard place 11, so that place matched every LBA at or above its start.
The hazard run only looked up LBAs inside or just below the one range it cared about. It now looks up one
LBA above and one below every place of the full table (one range of eight and 15 of count 0) and expects no
stall. A sector that no entry covers and that has not taken word 1 five cycles after word 0 now
fails at once instead of running into the watchdog.

Mutant 27 kept ``slot_before[3][1]`` of the release window from being updated when slot 1 is loaded after
slot 3. Every band in the bench had at most six records, so slots were only ever loaded in order and the
update was never needed. The interface note (Release order) specifies how a longer band leaves, so the
reorder run now releases its example band of eight (107 down to 100, leaving as 102, 101, 100, 103 to 107)
and a band of twelve in rising order, in which every slot is refilled while the other five are held. The
mutant then leaves slots 1 and 3 each waiting for the other, and the band never ends.

The sign-off lists mutant 24 as hung, since the held sector waits for a retire that never comes after the
mismatch is printed, and mutant 27 as caught by the reorder run ("band not done after 600 us"). Both count as
caught. With no mutant on, all twelve runs pass.

The errors run now lowers nrz_tx_ready at random, which no run did before, and every run checks that a
transfer held back by nrz_tx_ready stays on the pins unchanged. This covers the held branch of the NRZ
transmit register that the first coverage run listed as missed.

Overflow and held transfers
---------------------------

Mutants 19, 29, 91 and 95 of the earlier record needed a read buffer that overflows or a write buffer that the
core side cannot keep filled, which the specified clocks never give. The errors run now leaves the specified
clocks in two short phases, and it still takes 0.6 s in the sign-off's simulator:

* A write with core_clk at a quarter of its rate. The write buffer runs dry inside the record, and the run
  allows nrz_tx_valid to drop only after the record's 8th transfer, as the interface note now states. The run
  fails if the record shows no gap at all, so the phase cannot pass without testing anything.
* A band read with the read buffer overflowing three ways. core_clk stops for 258 rc_clk cycles at transfer
  205 of a record, which loses ten transfers where the full flag reads a pointer whose Gray bit 4 is set. It
  then runs at a quarter of its rate through a whole record, and almost stops while the next record's only
  transfer arrives, so that record loses its start and every transfer. A good record follows in the same band,
  and the band's last record is closed by a start against nrz_rx_ready low. The run checks the framing_error
  verdicts in order, the release order, the counters and IRQ_STATUS, and that nrz_rx_ready rises again within
  2,000 rc_clk cycles after the all-lost record. The verdict bound at the pins is not checked while the buffer
  is backed up.

This phase first found the hang that ffd41b5 fixed, where nrz_rx_ready stayed low for good after an all-lost
record. With the fix the run passes. The new checks catch these mutants:

========  =====================================================  ===============================================
Mutant    Change                                                 How the errors run sees it
========  =====================================================  ===============================================
19        read pointer into rc_clk: bit 4 of the first           The full flag rises late at the stop, so ten
          synchroniser stage stuck at 0                          unread transfers are overwritten instead of
                                                                 lost. The record ends complete with a CRC
                                                                 error, where framing_error is expected.
29        read elastic buffer: bit 0 of the next mark index      The all-lost record is not recognised as
          stuck at 0                                             empty, and nrz_rx_ready never rises again.
95        write elastic buffer: next mark always visible         The record starts on its first visible
                                                                 transfer, and nrz_tx_valid drops after
                                                                 transfer 1.
========  =====================================================  ===============================================

Before the sign-off we ran each of these on a copy of the elastic buffer with the change made by hand, and the
errors run failed on every copy and passed on the RTL. The stop is placed for mutant 19 by the buffer pointers,
which stand at 30 when the record starts, so a change to the earlier part of the errors run can move it.
All twelve runs of a1b4c70 also pass in the simulator that the team uses (``python3 tools/sim.py``).

Survivors left
--------------

Five survivors remain, two in the draw over all modules and three in control logic. None changes an output
that a run can reach, and the bars allow for them.

========  =====================================================  ===============================================
Mutant    Change                                                 Why no run sees it
========  =====================================================  ===============================================
3         read elastic buffer: mark-queue room stuck at 1        Unreachable. After an accepted start,
                                                                 nrz_rx_ready stays low until the core side has
                                                                 taken that start, so at most two marks are
                                                                 outstanding at the next accepted start and the
                                                                 room is always open there.
23        read elastic buffer: macro write enable stuck at 1     Equivalent. The macro is written again every
                                                                 cycle with the address and data of its last
                                                                 write, which it already holds.
91        read elastic buffer: pointer compare of an empty       A START whose END is visible when it reaches the
          record stuck at 1                                      head is skipped even with data between them.
                                                                 A complete record never fits in the 256 places,
                                                                 so only a cut or overflowed record is skipped,
                                                                 and its END alone then gives the same
                                                                 framing_error verdict on the same descriptor,
                                                                 with bm_rd words that are undefined either way.
93        descriptor table: fetch_valid without reset            Equivalent. Its input is cleared by the same
                                                                 reset one cycle later, and everything that reads
                                                                 it is in that reset.
94        descriptor table: the write log granted over a         Unreachable. The prefetch runs only in read
          prefetch                                               mode, and read mode starts only after every
                                                                 sent sector has been logged, so the two never
                                                                 request together.
========  =====================================================  ===============================================

Coverage
--------

No exclusion is needed. What stays uncovered is reachable from the inputs, so none is proposed either:

* the write-log wrap from entry 255 to 128, which needs 128 logged sectors (about 3.3 ms of simulation);
* the register port's request withdrawn before the table grants it, which needs a cpu reset while the other
  three requesters hold the table port for the whole request;
* the scan_mode arms of the reset multiplexers, since the runs keep scan_mode at 0 and the scan shift
  simulation covers scan mode on the netlists.
