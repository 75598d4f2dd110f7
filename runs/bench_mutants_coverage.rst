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
========  ===================  =================  ======================  ====================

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

Survivors left
--------------

Four survivors remain in each draw. All eight sit where no test at the specified clocks can see them, and
the bars allow for them.

========  =====================================================  ===============================================
Mutant    Change                                                 Why no run sees it
========  =====================================================  ===============================================
3         read elastic buffer: mark-queue room stuck at 1        With the read channel keeping to nrz_rx_ready
                                                                 at most three marks are outstanding, and they
                                                                 retire within a few cycles, so the room check
                                                                 never closes at a record start.
19        read pointer into rc_clk: bit 4 of the first           Only the full flag reads this pointer, and it
          synchroniser stage stuck at 0                          misreads it by at most 31 places. The core side
                                                                 reads 117.5 million transfers a second against
                                                                 at most 80 million written, so the buffer holds
                                                                 only the transfers in the synchronisers.
23        read elastic buffer: macro write enable stuck at 1     The macro is written again every cycle with the
                                                                 address and data of its last write, which it
                                                                 already holds.
29        read elastic buffer: bit 0 of the next mark index      Only the detection of a record whose transfers
          stuck at 0                                             were all lost reads it, and that needs the read
                                                                 elastic buffer to overflow (as for 19).
91        read elastic buffer: pointer compare of an empty       As 29. A short record whose END is already
          record stuck at 1                                      visible at its START is then skipped, but it
                                                                 gets the same framing_error verdict and takes
                                                                 the same descriptor either way.
93        descriptor table: fetch_valid without reset            Its input is cleared by the same reset one cycle
                                                                 later, and everything that reads it is in that
                                                                 reset.
94        descriptor table: the write log granted over a         The prefetch runs only in read mode, and read
          prefetch                                               mode starts only after every sent sector has
                                                                 been logged, so the two never request together.
95        write elastic buffer: next mark always visible         The NRZ side may start a record before eight
                                                                 transfers are visible. The core fills the buffer
                                                                 1.47 times faster than 80 MHz drains it, so only
                                                                 nrz_tx_start comes a few rc_clk cycles earlier,
                                                                 and the interface note gives only an upper bound
                                                                 for it.
========  =====================================================  ===============================================

Mutants 19, 29 and 91 would be seen by a run in which the read elastic buffer overflows, and the
specification names the overflow run for the record whose transfers were all lost. That run only leaves out a
transfer inside a record. The buffer can overflow only with rc_clk faster than core_clk, outside the
specified 40 to 80 MHz, so we left it out and note the gap here.

Coverage
--------

No exclusion is needed. What stays uncovered is reachable from the inputs, so none is proposed either:

* the write-log wrap from entry 255 to 128, which needs 128 logged sectors (about 3.3 ms of simulation);
* the register port's request withdrawn before the table grants it, which needs a cpu reset while the other
  three requesters hold the table port for the whole request;
* the scan_mode arms of the reset multiplexers, since the runs keep scan_mode at 0 and the scan shift
  simulation covers scan mode on the netlists.
