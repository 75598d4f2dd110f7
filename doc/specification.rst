Moraine-FMT specification
=========================

Moraine-FMT is the sector format and integrity path of the disk controller, one flat block in IHP SG13G2 with
nine SRAM macros. In the write direction it takes 512-word sectors with their LBA from the buffer manager,
stages each in a track-buffer bank, adds two header words and a CRC-32 seeded with the LBA, and sends the record
to the read channel as 16-bit NRZ. In the read direction it takes records back through an elastic buffer, checks
tag and CRC against the read descriptors, flags misdirected writes, and returns the sectors to the buffer
manager in LBA order. Everything seen at the ports and in the registers is specified in the interface note,
which this plan does not repeat.

The block runs core_clk at 130 MHz, its register file on cpu_clk (core_clk divided by 2), and its NRZ side on
rc_clk from the read channel, 40 to 80 MHz and asynchronous. Two practices come from
*Design Challenges for a Differential-Power-Analysis Aware GALS-based AES Crypto ASIC*. Its section 4,
"Challenges of Designing GALS Compatible Systems", asks for registers at both data inputs and outputs of an
island (repeated under "One-Sided Port Controllers"), and we register every crossing between rc_clk and
core_clk on both sides. Its "Test Coverage" part of the same section multiplexes a test clock into every local
clock in test mode so that all chains are reached by one tester, and we switch all three functional clocks to
scan_clk in shift mode.

Units
-----

=================== ================ ===============================================================================
Module              Clock            Job
=================== ================ ===============================================================================
fmt_clock_reset     all              Test clock muxes, reset synchronisers with the scan bypass, the delay of
                                     the header fields' reset
fmt_regs            cpu_clk          Register port, control and status, descriptor access, interrupt
fmt_wr_ingress      core_clk         bm_wr port registers, word count, LBA stages towards the lookup
fmt_hazard          core_clk         Pending band-cache writes, one-cycle range lookup, stall, bc_full and its
                                     copy for STATUS
fmt_framer          core_clk         Header words, CRC on intake, staging into a bank
fmt_tx_sequencer    core_clk         Drains staged banks in intake order, write log of sent sectors
fmt_crc64           core_clk         CRC-32 over 64 bits a cycle (one in the framer, one in the checker)
fmt_wr_gearbox      core_clk         64 to 16 bits into the write elastic buffer, START marks
fmt_elastic         core_clk, rc_clk Two-port macro, Gray pointers, mark queue, synchronisers (two instances),
                                     the count of transfers taken at the pins in the write instance
fmt_nrz_tx          rc_clk           NRZ write port registers, nrz_tx_start, the pulse of each transfer taken
fmt_nrz_rx          rc_clk           NRZ read port registers, record count, START and END marks, nrz_rx_ready
fmt_rd_gearbox      core_clk         16 to 64 bits out of the read elastic buffer
fmt_checker         core_clk         Tag and seed recovery, CRC, descriptor compare, verdict, bm_vd port, the
                                     record-cut count of revision 1
fmt_desc_table      core_clk         Descriptor macro and its four-way arbiter
fmt_track_buffer    core_clk         Six banks for both directions, allocation, registered read data
fmt_reorder         core_clk         Release window, bm_rd port
=================== ================ ===============================================================================

The SRAMs, clock gates, clock muxes and synchronisers sit behind the wrappers fmt_sram_sp_512x64,
fmt_sram_sp_256x64, fmt_sram_2p_256x16, fmt_clock_gate, fmt_clock_mux, fmt_sync and fmt_reset_sync. The hazard
tracker is built with 24 entries (HAZARD_ENTRIES, which the requirements allow from 16 to 32 and the frozen
outline up to 30). The count is set in
``rtl/include/fmt_sizes.svh``, which the testbench reads too. Fewer entries make bc_full rise sooner but do not
change the per-word rate (see Table size).

Write path
----------

The write path runs on core_clk from the north pins to the write elastic buffer. Cycles count from the edge t
that takes word 0 of a sector.

============ ===============================================================================================
Cycle        Step
============ ===============================================================================================
t            Word 0 and bm_wr_lba enter the port registers, and bm_wr_ready falls at the same edge
t+1          The LBA enters its second stage while a push sampled at t enters the transport register. The
             framer feeds header 0 and header 1 to its CRC unit.
t+1 to t+2   Lookup of the second stage against every entry and the push in transport, registered as the hit
             at t+2, the edge that writes that push into the table
t+3          bm_wr_ready is set from the registered hit
t+4          Word 1 is taken if the lookup missed, otherwise the lookup repeats every cycle
t+4 to t+514 Words 1 to 511, one a cycle, each written into the staging bank two cycles after the pin
t+515        Word 0 of the next sector can be taken if another bank is free
============ ===============================================================================================

A sector therefore takes 512 + 3 = 515 cycles at the port. The header words and the CRC are held in registers
beside the bank, and the CRC is ready one cycle after word 511.

bm_wr_ready is set one cycle ahead of the word it offers, without knowing whether the word now on offer is
taken. While the block waits for word 0 it therefore offers a word only every other cycle, and after word 511
it offers word 0 of the next sector at once if a bank is free. Word 511 is the exception. While it waits and no
word 0 may follow (no free bank, intake closed or a band read pending), the next value of bm_wr_ready takes
bm_wr_valid straight from the pin, so bm_wr_ready stays high at every edge until word 511 is taken and falls at
that edge. bm_wr_valid thus reaches the D input of the bm_wr_ready register through about two gates as well as
its pin register. The path is timed within the input budget of the ``bm_`` ports (3.4 ns maximum input delay),
and word 0 is still offered one cycle at a time, so a sector keeps its 515 cycles.

The bank write bus runs east along the channel from one shared launch stage and has no register at the bank
pins, so its route delay counts towards the macro input hold. Only one direction writes banks at a time (see
Band-read mode), so the framer and the checker never compete for the bus.

The tx sequencer drains staged banks in intake order and starts a record only when its sector is fully staged,
so a buffer-manager stall can never underrun the NRZ side inside a record. It reads one word every four cycles
through the register beside the bank and, for the far banks, one transport stage. The gearbox then writes 16 bits
a core cycle into the write elastic buffer while the buffer has room, header 0 first and the CRC last, and puts
the record's START mark into the mark queue with its first transfer (see Record marks for the order of the
two). The rc side starts the record once 8 of its transfers, or its END, have become visible, so a short pause
of the gearbox early in a record cannot make nrz_tx_valid drop. fmt_nrz_tx then sends one transfer an rc_clk
cycle and raises nrz_tx_start with the first. From word 511 at the port to nrz_tx_valid takes 30 core cycles
at 80 MHz in the testbench.

A sent sector keeps its bank until the read channel has taken the record's last transfer at the pins. Only then
is the sector written to the write log and its bank freed (see Write logging).

Hazard tracker
~~~~~~~~~~~~~~

A push and a retire pass the same three registers on the east side: the pin register, the transport stage,
which forms ``end = start + count`` in 49 bits, and the table itself. The sector's LBA passes two registers,
the pin register and the second stage. In the cycle after t+1 the lookup compares the second stage against
every valid entry and against the push in the transport stage, which the table takes at the next edge. The
entry at the head of the table is left out while a retire is in the transport stage, since that retire
frees it at the same edge. The result is registered beside the table as the hit, and bm_wr_ready is set from
it one cycle later. A push or retire sampled at or before t is therefore seen by the sector's first lookup,
and one sampled at t+1 is not.

The protocol models found that the second stage compared against the table alone misses a push sampled at
t, which is still in the transport register. The plan then compared a third LBA register, loaded at the edge
that writes the push into the table, with no bypass. We built the bypass instead, so that the lookup ends
in a register beside the table rather than running on into the bm_wr_ready pin register at the north edge.
Both forms give the same timing at the ports. The bypass adds one range compare to the lookup, and the
retire mask a decode of the head pointer. The hazard model checks the form as built, and it fails when
either the bypass or the retire mask is removed (see Protocol models).

A push and a retire applied in one cycle both take effect, and the retire applies to the table as it stood
before that push. A retire on an empty table is ignored and sets RETIRE_EMPTY, and a push in the same cycle is
kept. A full table that takes a push and a retire in one cycle does not overflow.

bc_full is a registered output, high while the valid entries plus the pushes in the two east stages are at
least HAZARD_ENTRIES - 2. Retires in flight are not subtracted. When bc_full rises at an edge, one more push
is always on its way past it, and a band cache that registers bc_full once before acting on it adds a second.
The band cache may therefore still push at the first edge after bc_full rises and must not push at the second
or any later edge while bc_full stays high. With that obligation no push is ever dropped. A margin of one
place is enough only for a band cache that acts on bc_full in the cycle it sees it, and the model fails with
it for a registered band cache (see Protocol models).

Table size
~~~~~~~~~~

The entry count is the block's sizing parameter. Release 1.0 set it to 16, the bottom of the range, because
its first synthesis came out at 32,287 cells against the planned 32,000. About 8,500 of those cells were hold
multiplexers. Release 1.1 put the load-enabled registers behind clock gates, which need none, and the block fell
to 23,771 cells and 50.5% of the frozen outline at global placement. Release 1.2 spends that room on entries.

We synthesized and placed the RTL at 16, 20, 24, 28 and 32 entries in the frozen outline, with the count given
to synthesis and nothing else changed (``make hazard-trial``, run record *Hazard table size*):

======= ====== ========= ================ ======================= ============= ===================
Entries Cells  Registers Cell area (um2)  Placed cell area (um2)  Utilization   Lookup slack (ns)
======= ====== ========= ================ ======================= ============= ===================
16      23,771 7,052     523,242          657,647                 50.45%        +0.577
20      25,007 7,446     550,926          691,860                 51.42%        +0.603
24      26,454 7,838     578,843          727,545                 52.41%        +0.922
28      27,906 8,230     608,282          762,516                 53.42%        +0.380
32      29,289 8,623     636,919          799,045                 54.44%        +0.518
======= ====== ========= ================ ======================= ============= ===================

An entry costs 98 registers, about 340 cells and 8,700 um2 once placed, a quarter of a point of utilization.
24 entries come nearest the 52% that the outline was sized for, and 24 is also the count that the requirements
planned. The placed slack of the lookup moves by the way synthesis builds the compare chains, not with the count.
The requirements allow 16 to 32 entries, but the frozen outline holds at most 30 within the floorplan check's
54% (31 entries would reach about 54.1%, and 32 reached 54.44% only because the trial lifts the check). From 28
entries on, the lookup also fell under release 1.1's margin in the trial (+0.380 ns at 28), so a count above
24 needs a new trial.

The planned size of about 32,000 cells counted a hold multiplexer for every load-enabled register. Behind a gate
a register needs none, so at the planned 24 entries the block is about 26,500 cells after synthesis and about
36,000 after layout. We take 26,500 as the planned size from release 1.2 on, and add no cell to make up the
difference.

What 24 entries change:

* **Lookup.** Each bit of the second LBA stage feeds 2 x 24 comparators in the entries and two for the push in
  transport, 50 loads where 16 entries had 34. An entry compares ``start <= LBA`` in 48 bits and
  ``LBA < end`` in 49 bits, gates the result with its valid bit and the retire mask, and 25 terms are ORed
  into the hit register. Fan-out buffering adds about one stage and the OR one level over 16 entries. The path
  starts at the second stage's register and ends at the hit register, both beside the table, within one
  core cycle. No multicycle or false path is set on it. The placed slack must be at least that of release 1.1
  (+0.577 ns at the slow corner with the 5% derate, 3% uncertainty, scan flops and the gates' early clocks).
  Release 1.2 planned a fallback with each entry's compare kept in a register formed one cycle earlier, and
  did not need it. At 130 MHz that fallback would miss the clock by about 1.6 ns, and release 1.3 builds the
  lookup of *Speed grade of 130 MHz* instead.
* **Placement.** The table is placed where the lookup's fan-out meets the second LBA stage and the band-cache
  stages. The second stage is the one register that every comparator reads, so the placer pulls it to the
  table's west edge, about 1,230 um east of the bm_wr_lba pin registers (centred at 1,470 um) and 1,360 to
  1,900 um from the ``bm_`` pins, which lie between 804 and 1,345 um, and the push and transport stages between the
  table and the east pins. The hops that cross the block (pin register to second
  stage, ``bc_`` pins to the transport stage, hit to bm_wr_ready) are each a whole cycle from register to register,
  and only the fan-out needs to stay short. In the trial the table's cells span 2,390 to 3,200 um from the west
  core edge, centred at 2,810 um with the second stage at 2,700 um. We leave the table to the placer, because a
  region for it under the north gap cost the core clock 0.4 to 3.5 ns at placement.
* **bc_full.** The threshold stays at HAZARD_ENTRIES - 2 = 22 places counted over the valid entries and the
  pushes in the pin and transport stages, so a band cache that registers bc_full once still has its two pushes
  in flight covered. From an empty table with a push at every edge, the band cache gets exactly 24 pushes in
  before it must stop.
* **Push and retire at full.** With 24 valid entries the tail equals the head, so a push and a retire in one
  cycle write the new range into the place that the retire frees. The write wins over the clear of the valid
  bit, the occupancy gate stays closed, and the table stays full without overflow. The lookup in that cycle
  leaves out the retired entry by the retire mask and sees the new range by the transport compare.
* **Overflow.** A push with 24 valid entries and no retire is dropped and toggles the PUSH_OVERFLOW event. It
  is reached only if the band cache ignores bc_full.
* **Widths.** Head and tail are 5 bits (clog2 of 24) and wrap from 23 to 0 by a compare, not by overflow, so
  codes 24 to 31 never occur and no entry decodes them. The occupancy runs from 0 to 24 in 5 bits (clog2 of 25),
  and the count against bc_full's threshold, occupancy plus two pushes in flight, runs to 26 in 6 bits.
* **Gates and reset.** Each entry's 97 range bits sit behind the entry's own gate, opened by the write of that
  entry, and have no reset. The valid bit has the core reset and no gate. Release 1.2 has 231 gates, 8 more
  than 1.1. The head, tail and occupancy gates also open while the reset is held, as before.
* **Scan.** The 786 added flops join the six core_clk chains, which grow from 1,070 to 1,201 flops. A pattern
  then takes 1,201 shift cycles, 48.0 us at 25 MHz.
* **Firmware and band cache.** The band cache sees bc_full rise later, after 22 committed places, and can keep
  24 writes pending. The firmware sees the same STATUS.BC_FULL and STATUS.HAZARD_STALL bits and the same
  RETIRE_EMPTY and PUSH_OVERFLOW interrupts, and no register changes. The entry count is not readable by
  firmware, so software that sizes its pending list takes it from this document.

Read path
---------

=================================== ======================================================================
Step                                 Clock and latency
=================================== ======================================================================
NRZ input registers                  rc_clk, 1 cycle
fmt_nrz_rx: count, marks, buffer     rc_clk, 1 cycle
write
Write pointer published              rc_clk, 2 cycles after the write (the mark pointer 1 cycle after the mark,
                                     see Record marks)
Gray write pointer to core_clk       Two-stage synchroniser, 2 to 3 core cycles
Buffer read and register at the      core_clk, 2 cycles
macro pins
fmt_rd_gearbox, four transfers a     core_clk
word
fmt_checker                          Header 0 gives the tag and seed, each word feeds the CRC and is written into
                                     the reserved bank, the verdict follows the CRC
=================================== ======================================================================

The verdict must come at most 5 core cycles after the read elastic buffer delivers the record's 2,058th
transfer. We plan it in 3. The last data word reaches the CRC unit two cycles before the last CRC half word is
delivered, so the recomputed CRC is ready when the received one is complete. The compare is registered one
cycle after delivery, the verdict register follows, and bm_vd_valid leaves its pin register in the third cycle.
The checker's status write-back has the highest priority at the table and is done in the same cycle.

The checker consumes read descriptors in the order the release window fetched them, so the k-th record of a
band belongs to the k-th descriptor. It writes the record's 512 data words into the bank reserved for it.

fmt_reorder holds the six oldest unreleased read descriptors, fetched ahead of their records, in six slots. It
keeps the order between the slots as a matrix that is updated when a slot is loaded, so only one LBA compare a
slot is made in a cycle. The window releases its lowest LBA, and only after that descriptor's own verdict is
out. A higher LBA whose verdict came first stays in its bank. The window also releases only while it is
complete, that is while it holds six descriptors or has been closed by ``last_in_band``. A window with a slot
still unfetched, because the next descriptor is not yet written or not yet read from the table, could later
receive a lower LBA, so it waits.

The bank is read at one word a cycle through the register beside its pins and one transport stage into a short
queue at the bm_rd port. bm_rd_ready is not registered at the pin. It drives the load enable of the bm_rd
output registers and the pop of the queue directly, because a registered copy would arrive one cycle late and
halve the rate (see Pin edges). A sector takes at most 515 cycles back to back (512 words and up to 3 cycles to
turn to the next bank).

A ``last_in_band`` descriptor closes the window until its band has been released, so a band of fewer than six
records drains and bands never interleave. A band holds at most six descriptors. In a longer band the window
fills, releases its lowest and can then fetch a still lower LBA, so the release is in LBA order only within
each window. The block does not check the limit, and the firmware keeps to it. Records arrive in descriptor
order, and a record starts only with a bank reserved for it. When six banks hold read records they therefore
hold exactly the window, and the window's lowest is among them, so the window always makes progress. The
reference model checks the release order for the cases listed in the interface note.

A record whose transfers were all lost to a full buffer reaches the core side as an END mark with error and no
transfer. The checker takes the next descriptor for it, gives it framing_error, and the window releases it in
order as 512 words of undefined data. A record that rc_rst_n closes before its first transfer reaches the
checker arrives the same way (see Record marks, Reset ENDs).

rx_slot_ready is the core side's level that a bank is reserved for the next record. The checker holds it low
for at least 8 core cycles after each record start, even when the next bank is already reserved. A record
whose transfers were all lost reaches the checker as an END alone, and taking it starts the same hold-off,
because the read channel side has seen that record's start and waits for a fresh rise.
fmt_nrz_rx samples the synchronised level at every rc_clk edge and, after a record start, raises nrz_rx_ready
again only once it has seen the level low and then high. The low level must outlast one rc_clk period and the
synchroniser (8 core cycles are 61.5 ns, against 25 ns at 40 MHz). A shorter low level could pass unseen, and
nrz_rx_ready would then stay low for good.

Throughput
----------

=============================================== ========================= ====================================
Figure                                          Derivation                Value
=============================================== ========================= ====================================
Transfers a record                              2 + 512 words x 4 + 2     2,058
Record time at 80 MHz                           2,058 x 12.5 ns           25.7 us
Record time at 40 MHz                           2,058 x 25 ns             51.5 us
Core-side writes of a record                    2,058 x 7.692 ns          15.8 us, 1.62 times faster than
                                                                          the NRZ side at 80 MHz
Buffer-manager write port, a bank free          512 words + 3 lookup      515 cycles, 3.96 us
Read release, bm_rd_ready high                  512 words + 3 turn        at most 515 cycles, 3.96 us
Banks that keep the NRZ side busy               3.96 us staging against   2
                                                25.7 us draining
=============================================== ========================= ====================================

The core side fills a record 1.62 times faster than 80 MHz drains it, and a record starts only when fully
staged, so the write elastic buffer never runs dry inside a record. On the read side the core reads the elastic
buffer at 130 million transfers a second against at most 80 million written, so the buffer holds only the few
transfers in the pointer synchronisers and cannot overflow while the read channel keeps to nrz_rx_ready.

The workload run prints three figures that are held to the specification's goals:

========================== ========================================================================== =======
Figure                     Measured over                                                              Limit
========================== ========================================================================== =======
nrz_cycles_per_sector      rc_clk cycles a record over back-to-back writes                            2,058
bm_wr_cycles_per_sector    core_clk cycles a sector at the write port, back to back, a bank free,     515
                           no hazard
bm_rd_cycles_per_sector    core_clk cycles a sector while six reordered sectors drain with             515
                           bm_rd_ready high
========================== ========================================================================== =======

Longest hold-off of nrz_rx_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold-off arises only with a band of more than six descriptors. With bands of at most six, nrz_rx_ready is low
after the band's last record until the next band read. The hold-off is longest when the window's lowest record
arrives last and a seventh record is waiting. The seventh bank is free only after that record has been checked
and its sector released. At 80 MHz:

================================================== ============= =========
Step                                               Cycles        Time (ns)
================================================== ============= =========
Pin register, buffer write and pointer exposure    4 rc          50.0
Write pointer synchroniser to core                 3 core        23.1
Buffer read and gearbox                            2 core        15.4
Verdict                                            5 core        38.5
Window selects and starts the release              3 core        23.1
Drain of the bank                                  515 core      3,961.4
Next bank reserved                                 2 core        15.4
rx_slot_ready to nrz_rx_ready                      4 rc          50.0
Total                                                            4,176.9
================================================== ============= =========

The figure is about 4.2 us (334 rc_clk cycles at 80 MHz, and 4.3 us at 40 MHz). We set the specification's
limit at 5.0 us with bm_rd_ready held high. A buffer manager that holds bm_rd_ready low lengthens the hold-off
by the same time.

Memories
--------

Macro sizes and read times are from the kit's macro views. The read times are at the slow corner and, like every
figure below that rests on the SRAM model, are estimates until sign-off measures them.

==================== ================================ ===== =============== ======================= ==========
Use                  Macro                            Count Size (um)       Ports and clocks        Read (ns)
==================== ================================ ===== =============== ======================= ==========
Track-buffer bank    RM_IHPSG13_1P_512x64_c2_bm_bist  6     784.48 x 191.34 single, core_clk        6.42-6.56
Descriptor table     RM_IHPSG13_1P_256x64_c2_bm_bist  1     784.48 x 118.78 single, core_clk        5.15-5.29
Write elastic buffer RM_IHPSG13_2P_256x16_c2_bm_bist  1     419.95 x 136.97 A write core_clk,       5.07-5.21
                                                                            B read rc_clk
Read elastic buffer  RM_IHPSG13_2P_256x16_c2_bm_bist  1     419.95 x 136.97 A write rc_clk,         5.07-5.21
                                                                            B read core_clk
==================== ================================ ===== =============== ======================= ==========

The macros cover 1.109 mm2. The banks are used by fmt_track_buffer (written by the framer or the checker, read
by the tx sequencer or the release window), the descriptor table by fmt_desc_table, and the two-port macros by
the two fmt_elastic instances. The BIST inputs are tied off, A_DLY and B_DLY are tied to 1, and the bit masks are
tied high, since every write is a whole word.

Read latency budgets at the slow corner (estimates):

================================ ========= ================ ====================== ======================
Macro and reading clock          Period    Read, 5% derate  Uncertainty            Left for setup, skew
================================ ========= ================ ====================== ======================
512x64 on core_clk               7.692 ns  6.89 ns          0.256 ns               0.55 ns
256x64 on core_clk               7.692 ns  5.55 ns          0.256 ns               1.89 ns
256x16 read port on core_clk     7.692 ns  5.47 ns          0.256 ns               1.97 ns
256x16 read port on rc_clk       12.5 ns   5.47 ns          0.375 ns               6.66 ns
================================ ========= ================ ====================== ======================

About 0.2 ns is left at the banks once the register's setup of about 0.33 ns is taken, so every macro output goes
straight into a register beside its pins, and the banks' clocks are tapped early (see Speed grade of 130 MHz).

Macro input hold is up to 1.05 ns at the slow corner (DIN and BM of the 512x64) and 0.41 ns at the fast corner,
against about 0.26 ns of clock-to-output. The route of the shared write bus covers part of it, and delay cells at
each pin make up the rest. With the bit masks tied, about 590 macro input pins remain, which is near 19,000 um2
of delay cells or 3% of the cell area (an estimate). The hold-share script reports macro-pin hold cells
separately. If the share passes 7%, the stage that launches into the macros moves to the falling edge of
core_clk, which gives 3.85 ns of hold and about 3 ns of setup. Such a stage takes its clock gate on
the inverted core_clk, because the kit's gate latches its enable at the rising edge of its own clock and would
otherwise load a cycle late. Hold buffers and delay cells must stay
under 10% of the standard-cell area.

The flow repairs hold to a margin of 0.1 ns after the clock tree and at global routing. Extraction moves the
fast corner's hold by a few tens of picoseconds, and the sign-off times that corner at its minimum RC (the
nominal capacitance times 0.88), so the ECO stage times the routed block at the sign-off's own extraction
corners and repairs once more wherever hold has fallen below the margin. Between core_clk and cpu_clk the
repairs take a hold uncertainty of 0.2 ns in place of 0.05 ns. The extra 0.15 ns is left to the top as skew
between the two clock pins, which the integration notes derive from the sign-off's slack.

Speed grade of 130 MHz
----------------------

From release 1.3 the block runs core_clk at 130 MHz (7.692 ns) and cpu_clk at 65 MHz (15.384 ns). The grade is
set by the track-buffer banks. Their read takes 6.89 ns at the slow corner with the 5% derate, and at 7.692 ns
less the 0.256 ns setup uncertainty 0.55 ns is left for the capture register's setup and the skew between macro
and register. At 135 MHz only 0.26 ns would be left, about the setup time alone. The setup uncertainty stays at
the 117.5 MHz figures of 0.256 and 0.511 ns, which exceed 3% of the new periods, and the port budgets stay in ns
as given. The constraints take the grade from ``FMT_GRADE_MHZ`` (130 unless set to 117.5), so that one layout can
be timed at both grades.

Release 1.2's RTL, synthesized and placed at 130 MHz with scan flops, gates, the 5% derate and the uncertainty,
missed the clock in five classes of paths (run record *Speed grade trial at 130 MHz*):

===================================== ========== ========== ===========================================================
Class                                 Placed     After tree Cause
===================================== ========== ========== ===========================================================
Framer's CRC loop                     -0.44 ns   +0.134 ns  64-step XOR matrix, 27 cells, synthesis shares gates
                                                            among the 32 outputs and chains them
Checker's CRC loop                    +0.52 ns   -0.027 ns  The same matrix
Framer's seed shares                  -0.31 ns   +0.016 ns  Fold and seed matrix behind the LBA pin register's fan-out
Framer's word shares                  -0.32 ns   +0.081 ns  Word 0's select decoded from the port registers in the
                                                            same cycle, then the 64-bit word matrix
Hazard lookup                         -0.42 ns   +0.098 ns  48-bit ripple compares behind 1 ns of buffers for the
                                                            fan-out of 50 compares a bit, then the OR of 25
Track-buffer bank read                -0.41 ns   -0.049 ns  Macro clocked 0.54 ns after its pin registers
===================================== ========== ========== ===========================================================

The placed figures time the gates' registers 0.75 ns early (see Clock gating), which costs the shares and the
bank read and flatters the lookup by as much. The descriptor table's read (+0.76 ns after the tree), the
elastic buffers' read ports (+1.5 ns and more), the paths between core_clk and cpu_clk (+0.28 ns and +3.8 ns)
and the ports met the clock.

With only the banks' clocking below, the same RTL routed and passed the sign-off's timing at 130 MHz with
+0.151 ns of setup (the framer's word share), +0.193 ns at the seed shares and +0.198 ns at the lookup (run
record *Speed grade trial at 130 MHz*). Each of those paths is as long as synthesis left it, since synthesis
trades whatever slack its estimate shows for area, and its estimate fell 0.3 to 0.5 ns short of the placed
timing here. A change of the netlist elsewhere, a new synthesis or the next release can take that margin away,
so each class is fixed at its cause and planned to leave at least 0.5 ns after the tree at 7.692 ns.

Every cycle count stays: 515 write-port cycles a sector, the lookup against every pending entry in one core
cycle, and the verdict within 5 core cycles of the read elastic buffer's last transfer.

CRC unit
~~~~~~~~

The CRC register holds its state in another basis, in which the loop's 64-step matrix M becomes a companion
matrix (a state-space transformation). The polynomial 0x104C11DB7 is irreducible and M is the one-bit step
raised to the 64th power, so M's characteristic polynomial is 0x104C11DB7 itself and every nonzero vector v is
cyclic. With T = [v, Mv, ..., M^31 v] and the state y = T^-1 x, one word d gives

  y' = C y + T^-1 W d,   C y = {y[30:0], 0} + (y[31] ? 0x04C11DB7 : 0)

so each next-state bit depends on at most two state bits and the word's share. The word's share T^-1 W d is
formed in the stage before the loop, as one generated matrix (at most 35 of the 64 bits a row). The seed s is
registered with the record's first word and its share T^-1 M^2 s is added with the second word, which leaves the
seed matrix a whole cycle from a register. The CRC leaves the unit as x = T y, a generated 32-by-32 matrix after
the register and off the loop. From the second word on, T y equals the plain CRC register in every cycle, so the
framer's CRC registers, two cycles after word 511, and the checker's compare at a record's close see the same
value in the same cycle as before. The checker compares the CRC only at a complete close, which needs all 514
words of the record, and a cut record masks crc_error, so no reader sees the CRC before the second word.

``model/crc_basis.py`` generates the matrices (``rtl/include/fmt_crc_basis.svh``) from the bit-serial step of
the reference model, checks T times T^-1 against the identity, and runs the transformed unit against the plain
step on random records. It fails when a matrix bit is flipped (``make crc-basis-check``, which also makes the
include file again and compares it, and ``make crc-basis-check-bad``). Timing plan at 7.692 ns: the loop about
1.5 ns of its 7.1 ns, the word share about 5.5 ns from the framer's feed and bank registers, the seed share about
3 ns from its register, and the output matrix about 3 ns ahead of the framer's CRC registers or the checker's
compare.

The same matrices written as plain rows in the original basis would also have met the clock, with the loop at
about 2.9 ns in a synthesis of the unit alone. We kept the transformed loop because it was built and measured
first and its loop has nothing for synthesis to share or chain. The unit alone took the block from 27,240 to
24,759 synthesized cells.

Framer's CRC feed
~~~~~~~~~~~~~~~~~

The framer feeds header 0, header 1 and word 0 to the CRC unit in the three cycles after word 0, all from
registers: the headers from the bank's header registers, and word 0 from its hold register.

========= =================================================================================================
Cycle     Step
========= =================================================================================================
t         Word 0 is taken. The bank's header registers load FORMAT, BAND_SEQ, the LBA and the write count, and
          word 0 waits in its register, as in release 1.2
t+1       Header 0 from the bank's header registers enters the CRC unit with the start select, and the seed
          from the same LBA enters its register
t+2       Header 1 from the bank's header registers, with the seed's share
t+3       Word 0 from its register
t+4       Word 1 at the earliest, since the lookup holds bm_wr_ready low until t+3
========= =================================================================================================

The CRC input's select is the three one-hot feed registers, and a data word is selected when none is set, so
the word matrix starts at registers only. Word 511 still enters at the same cycle, so the CRC is complete two
cycles after it, as before. The next sector's header 0 enters at its t+1, so the CRC register changes one edge
after the bank's CRC register has taken the old sector's value. FORMAT and BAND_SEQ reach only the header
registers, as in release 1.2, so the path from the register file ends there with no matrix behind it, and a
sector takes the values that the register file holds in the cycle of its word 0.

Hazard lookup
~~~~~~~~~~~~~

Three changes take the lookup's compares out of synthesis's hands and its fan-out off one register:

* **Compare.** A range holds fewer than 256 sectors, so its end's upper 41 bits are the start's upper 40 bits
  or, after a carry out of the low byte, one more. An LBA inside the range therefore has its upper 40 bits equal
  to one of the two, and only its low byte is compared by magnitude. The compare is two equalities of the upper
  bits (40 against the start, 41 against the end) and two 8-bit compares, whatever chain synthesis would build
  across 48 bits, so each bit of a copy still drives two compares an entry. It equals the plain compare for every
  start, count and LBA, and the entries hold only ranges formed as start plus count.
* **Copies.** The entries form groups of at most six (entry index modulo the group count, four groups at 24
  entries), and each group reads its own copy of the second LBA stage. Group 0 reads the write port's stage
  itself, and the other copies load at the same edges from the same pin register (``word_first``, and during
  reset) behind one gate beside the table. Each bit then fans out to a quarter of the table at 24 entries.
* **Group hits.** Each group registers its own hit beside its entries, and the push in transport joins group 0.
  lookup_hit is the OR of the group hits, formed in the next cycle at the write port, so it has the value
  and the cycle of release 1.2's hit register in every case.

The lookup is still against every pending entry in one core cycle. Timing plan at 7.692 ns: about 3 ns from a
copy to its group hit, about 4.8 ns for the compare of the push in transport into group 0's hit (the transport
registers also feed every entry, and took 1.3 ns of buffers after the tree), and the OR of the group hits into
bm_wr_ready's logic within its whole cycle. The groups
hold at most six entries each, so 16, 24 and 32 entries give 3, 4 and 6 groups. Synthesized and placed at
7.692 ns with nothing else changed (``make hazard-trial``, commit 3c8deb2):

======= ====== ========= ============= ==================== =======================
Entries Cells  Registers Utilization   Lookup slack, placed Hops in / out (ns)
======= ====== ========= ============= ==================== =======================
16      20,843 7,153     49.79%        +2.375 ns            +3.416 / +3.598
24      22,995 7,988     51.80%        +1.818 ns            +3.455 / +3.346
32      25,275 8,871     53.91%        +1.618 ns            +3.085 / +3.158
======= ====== ========= ============= ==================== =======================

Release 1.2's lookup gave +0.577, +0.922 and +0.518 ns at 117.5 MHz, and at 130 MHz release 1.2's RTL gave
-0.13 to -0.16 ns. The slack now stays well above the check's margin of 0.6 ns at every count, which is the
0.57 ns that the lookup lost from placement to the routed block at 24 entries.

The fallback of *Table size*, with each entry's compares kept in registers formed one cycle earlier against
``word_first ? lba_pin : lookup_lba``, is not built. It moves the compares behind the hop from the pin register
under the north gap to the table, which alone took 2.66 ns routed, and it would miss the clock by about 1.6 ns.
The first revision of this plan built each compare from 4-bit groups in a balanced tree instead. It met the
clock after the tree (+0.59 ns), but its placed slack followed the fan-out's wire load (-0.17 ns at 24 entries,
+0.67 at 16, +0.36 at 32), since the wires to 100 loads a bit are not yet buffered at placement.

Track-buffer banks
~~~~~~~~~~~~~~~~~~

Each bank's read data goes straight into the register beside its pins as before, and the clock tree now
clocks the bank early against those registers. After the tree is built, each bank's clock pin gets a buf_8 of
its own, fed from the nearest tree buffer whose output arrives 0.1 ns, plus that buf_8's own delay, ahead of
the mean register arrival at the slow corner, and placed beside that buffer, so that the wire of up to 600 um
to the pin hangs on the new buffer. The other SRAMs keep their leaf-level tap, also with a buf_8 beside the leaf
rather than at the pin, since a wire of 450 um on a leaf's parent net delayed the descriptor table's registers
past the 2.7 ns insertion limit. No register is clocked later than the tree gives it, so the insertion delay is
the tree's own, and the skew within core_clk, which counts the macros' clock pins, must stay within 0.6 ns.
Timing plan at 7.692 ns: 6.79 ns of read and 0.32 ns of setup against 7.44 ns, plus the lead. The lead grows
by about half once routed. At 0.3 ns the routed core_clk skew reached 0.604 ns, and at 0.2 ns the skew of scan_clk
in shift, which spans all three trees and counts the banks' pins, reached 0.636 ns in the record run at 3c8deb2,
each over the 0.6 ns limit. At 0.1 ns the same flow gives 0.495 ns in shift and 0.415 ns for core_clk. The bank
read is the grade's one class with less than 0.5 ns after the tree, about 0.3 to 0.4 ns, since the grade is set
by it.

Clocking
--------

========= ============================ ============ ======================= ============================================
Clock     Source                       Period       Uncertainty hold/setup  Contents
========= ============================ ============ ======================= ============================================
core_clk  SoC clock generator          7.692 ns     0.05 / 0.256 ns         Everything but the two below
cpu_clk   core_clk divided by 2        15.384 ns    0.05 / 0.511 ns         Register file
rc_clk    Read channel, 40 to 80 MHz   12.5 ns      0.05 / 0.375 ns         NRZ registers, rc sides of the elastic
                                                                            buffers
scan_clk  SoC test controller          40 ns        0.05 / 1.2 ns           Every register, in shift mode only
========= ============================ ============ ======================= ============================================

Each functional clock passes one fmt_clock_mux near the west edge, which selects scan_clk when scan_mode is 1.
scan_mode is static and changes only with the clocks stopped. Clock gating uses sg13g2_slgcp_1 behind
fmt_clock_gate, with scan_en as the test enable.

cpu_clk comes from the same generator as core_clk, divided by 2 and edge-aligned. The divider stands at the top,
so the block has no pin inside it to derive cpu_clk from. The constraints therefore declare cpu_clk with its own
create_clock at its port, with a period of 15.384 ns and its rising edge at 0 like core_clk's, and name the two as
related clocks in the sign-off configuration. The register port is timed against cpu_clk at the boundary. Paths between the
two domains are timed both ways with no synchroniser and no exception. Each has one core period, because a
cpu_clk edge always coincides with a core_clk edge. The two trees start at separate ports with no common path,
so the cpu_clk tree is built to the core_clk insertion delay.

The core domain signals each event to the register file by toggling a level. A toggle must change at most once
in a cpu_clk cycle, because two changes between cpu edges would cancel. Three toggles can see events on
consecutive core cycles and hold back the second:

* ev_retire_empty and ev_push_overflow in fmt_hazard, since a retire on an empty table and a dropped push can
  come at every edge
* ev_framing_error in fmt_checker, since the tx sequencer reports write sectors lost to rc_rst_n one a cycle,
  and one can meet a framing verdict

Each of them changes at most every other core cycle. An event in the cycle after a change waits one core cycle,
and further events that come while one waits join it, so a burst of any length changes the toggle at least
once. The counters still count every event, so an event that waited can set its IRQ_STATUS bit one cpu_clk cycle
after its count loads. ev_framing_error runs on the free core clock, not on the framing counter's gated clock.
The hold-back costs two flops a toggle.

The other toggles need none, because their events are at least two core cycles apart. Verdicts come at least
two core cycles apart, and misdirected and crc_error verdicts a whole record apart. The read elastic buffer keeps
its END marks two core cycles apart for the record-cut event (see Records cut in the read channel), and
READ_READY and BAND_DONE each need a full pass through the modes, at least three cycles.

rc_clk is asynchronous to both. Every crossing is registered on both sides, with Gray-coded buffer and mark-queue
pointers and two-stage synchronisers (fmt_sync). We constrain each crossing from its launching register to its
first synchroniser stage with a maximum delay of 5.0 ns that ignores clock latency, which is less than one
period of the faster clock. There is no clock-group exception between the domains. The bound keeps the bits of a
Gray pointer together. It cannot by itself keep a mark pointer and its data pointer in order, because two
independent synchronisers can resolve up to one reading-clock cycle apart, whatever the path skew. The elastic
buffers cover that with a delay on the data pointer (see Record marks).

All three functional trees are built to one insertion delay, planned at 2.3 ns at the slow corner against a limit
of 2.7 ns, with skew within a domain planned at 0.4 ns against a limit of 0.6 ns. In shift mode scan_clk then
sees one balanced tree through the three muxes, and the port registers stay near the mean arrival, which the
port budgets assume.

Clock gating
~~~~~~~~~~~~

Every register group that loads under an enable sits behind its own clock gate, so it sees no clock edge in a
cycle where it holds. A group is the set of registers that share one load condition in the RTL, such as one
entry of a queue, one slot's fields or one counter. The gate is an fmt_clock_gate instance placed in the RTL
beside the registers it feeds. Its enable is the group's load condition, and its test enable is scan_en.
Registers behind a gate have no hold multiplexer, and their data input is the value to load.

We write the gates in the RTL rather than let synthesis infer them, for three reasons. The requirements put
clock gates behind wrappers in the hand-written RTL. Synthesis keeps every register under its RTL name for the
sign-off's register-by-register comparison, and under that policy it leaves the enable of a kept register as a
multiplexer, so inferred gates would cost that comparison. An inferred gate also has no test enable until scan
insertion joins one, whereas an RTL gate carries scan_en from the start, so the RTL simulations, the equivalence
check and the scan shift simulation all see the same gates. Synthesis runs with gate inference off, and the RTL
gates are the only ones.

Some registers stay on the free clock:

* synchroniser stages (fmt_sync, fmt_reset_sync), which must sample in every cycle
* registers that load in every cycle, such as pipeline stages, read tags and free-running timers
* load-enabled groups narrower than two bits

The width follows from the gate's own cost. An sg13g2_slgcp_1 takes 30.8 um2 and, at the workload, 1.75 uW.
A load-enabled register on the free clock takes 4.7 uW, against 0.31 uW behind a gate, and its hold multiplexer
costs up to 18.1 um2 (sg13g2_mux2_1). A gate therefore pays for itself in power from one bit and in area from
two bits, and single-bit flags keep their multiplexer. Every register left on the free clock is listed by group
with its reason in the run record of the gated design. At least 95% of the load-enabled registers must be
behind a gate, which make signoff checks on the synthesized netlist.

The gate is a latch and an AND. The latch is open while the clock is low, so the enable must settle before the
gate's rising clock edge, and the gated clock rises only in a cycle whose enable was high at that edge. The gate
comes in one size, and the kit's cells take a fanout of 8 at most, so 64 registers need a gate, eight buffers
and eight registers on each. That subtree takes 0.5 ns at the slow corner with no wire and about 0.75 ns for a
compact group, and the gate's enable setup takes another 0.2 ns. The gate's clock therefore arrives 0.55 to
0.75 ns ahead of its registers, and its enable has that much less time than a register's data. The sign-off
times the enable against the gate's own clock arrival as a gating check. Before the tree is built the clocks
are ideal, so until the tree stands the layout flow times each gate's enable against a clock 0.75 ns early.

Enables come from registers of the same clock, with two exceptions that read an input port directly. The
release window's output stage loads when the word on the pins is taken or the pins are empty, which reads
bm_rd_ready. Its gates for bm_rd_data, bm_rd_lba and bm_rd_status, the word queue's read pointer and count,
the reservation count and the sector count all take that term. nrz_tx_data loads on nrz_tx_ready in the same
way. With the gate's early clock, bm_rd_ready has about 3.1 ns from its pin to the
gate (7.692 ns less its 3.4 ns input delay, the setup uncertainty, the gate's setup and 0.7 ns of early arrival),
and nrz_tx_ready about 5.8 ns. An enable that is unknown would make every register behind the gate load in
four-state simulation of the RTL (a change from 0 to x counts as a rising edge) and go unknown in the netlist,
so each enable is qualified by a register that the domain reset clears. A check bound to every fmt_clock_gate
fails any run in which an enable is unknown at a rising clock edge after the resets have been released.

Gates stand in the clock trees as branch points. The tree builder takes each gate's clock pin as a sink of the
trunk and builds a subtree below the gate, and it balances the gated registers to the same insertion delay as
the free ones. The placer pulls each gate to the middle of its registers. A group that spans more than about
200 um in the floorplan, such as a bank's registered read data beside the macro's output pins, which spread
over 760 um, is split into one gate for each 16 registers along the edge, with the same enable, so that no
subtree reaches across the block.

Scan, resets and rc_clk
~~~~~~~~~~~~~~~~~~~~~~~

In shift mode scan_en is 1, every gate is open, and every register shifts on scan_clk whatever its enable. In
the capture cycle scan_en is 0 and the gates act on their enables, so the enable logic is tested like any other
logic. A gated register stays in the chain of its clock's domain.

The domain resets act on the registers' asynchronous clears, which do not pass through the gate, so a closed
gate never delays a reset. A gate has no reset of its own. A gate whose registers have a reset also opens while
that reset is held. In silicon the clear needs no clock, but a two-state simulation whose domain reset starts
low, with no falling edge, clears a register only at a clock edge, and with the gate closed it would never see
one. Such a gate can also load the registers without a reset that share it, and the enables that read an input
port (bm_rd_ready, nrz_tx_ready) can be high during a reset as well. Every register so loaded is either cleared
again or rewritten before it is read, so nothing of it is seen at the ports.

rc_clk may change its period at a rising edge and may stop in either phase between records. The gate's latch is
closed while the clock is high and the AND passes only the high phase of a cycle whose enable was latched at
its start, so the gated clock never carries a pulse shorter than the clock's own. A period change at a rising
edge reaches the gated registers as the same change. A stop in the low phase leaves the gated clock low, and a
stop in the high phase leaves it high if the gate was open, which ends at the clock's next falling edge like
the free clock's.

Resets
------

The three reset pins are active low and asynchronous to every clock. Each reset is asserted and released
through a three-stage synchroniser (fmt_reset_sync) on the clock of every domain whose flops it clears. The
synchroniser's input is fed from the pin, and no functional flop has an asynchronous clear from a pin. Every flop
therefore sees a synchronous, timed assertion and release. Clocks must run during a reset. In scan_mode the pin
drives each domain reset directly through a mux in the wrapper.

============ ============================ ===================================================================
Pin          Domain resets                Clears
============ ============================ ===================================================================
core_rst_n   core_rst_n_core,             The core domain, and the rc ends of both elastic buffers and the NRZ
             core_rst_n_rc,               record in flight
             core_rst_n_rc_late
rc_rst_n     rc_rst_n_rc, rc_rst_n_core,  The NRZ port logic, and the core ends of both elastic buffers, their
             rc_rst_n_rc_late             mark queues and the read record in flight
cpu_rst_n    cpu_rst_n_cpu,               The register file. cpu_rst_n_fields clears FORMAT and BAND_SEQ, two
             cpu_rst_n_fields             cpu_clk edges after cpu_rst_n_cpu
============ ============================ ===================================================================

A unit that needs two resets ANDs them itself. Each end of an elastic buffer ANDs its two domain resets and
freezes at once when the result asserts. It then writes, reads and marks nothing, and wr_ready is low, but it
keeps its pointers. The pointers are cleared only some cycles later, when the other end is frozen as well,
since a synchroniser that still runs would otherwise see a pointer jump back to zero.

The read port and the writing end of the read elastic buffer take their rc_clk resets one edge later than the
rest of the rc domain (rc_rst_n_rc_late and core_rst_n_rc_late, one register behind each synchroniser, with the
same scan bypass). nrz_rx_ready is cleared by the earlier reset, so it falls one rc_clk edge before the port
freezes. A transfer that the pins take at the last edge with nrz_rx_ready high is therefore still registered
and written into the buffer, with its START mark if it is a first transfer. The read buffer's reading end
starts its clear only when it sees the writing end frozen, because it counts the marks queued last (see Record
marks, Reset ENDs):

================ ======== ======== ===================================================================
Elastic buffer   End      Clock    Freeze to clear
================ ======== ======== ===================================================================
Write            Writing  core_clk 8 cycles
Write            Reading  rc_clk   2 cycles
Read             Writing  rc_clk   5 cycles (2 in revisions 0 and 1)
Read             Reading  core_clk 8 cycles after it first sees the writing end's live flag low (8 cycles
                                   after the freeze in revisions 0 and 1)
================ ======== ======== ===================================================================

With the reset synchronisers, the write buffer's core end clears at most 11 core cycles after the pin and its rc
end at most 5 rc_clk cycles after it. The read buffer's rc end clears at most 10 rc_clk cycles after the pin, and
its core end at most 285 ns after it at 40 MHz and 185 ns at 80 MHz (see Minimum length). After the release each
end runs only once it sees the other end's live flag high through a synchroniser, so neither port takes a transfer
before both ends are out of reset. From revision 2 on the read buffer's core end sends back a linked flag instead
of its live flag. It rises once the core end, out of reset, has seen the rc end's live flag, so the rc end takes
no record before the core end will wait for its freeze (see Record marks, Reset ENDs). In scan_mode the clear
follows the reset directly.

The one exception to synchronised assertion is bc_full, whose port register is set at once by the core_rst_n
pin, because the band cache must stop pushing before any clock edge. It drives only the port, and STATUS reads a
copy set by the synchronised core reset. The copy (stat_bc_full in fmt_hazard) takes the same next value at every
core_clk edge, so the register file sees the full flag change only at core_clk edges, and the copy equals bc_full
from its set until the next reset.

A reset of one domain alone clears both ends of every crossing it touches and drops the record in flight there,
with a framing error where the record had begun on the far side (the exception is below), and no port accepts
a transfer while the logic behind it is in reset. The interface note
gives what each port shows during and after each reset. In short:

* core_rst_n alone loses every sector being taken, staged or sent without a log entry, and every read record
  in the banks without a verdict. The read channel sees nrz_tx_valid drop inside a record. The band cache must
  clear its pending list with core_rst_n, because the hazard table is emptied (see the integration notes).
  The register port stays up.
* rc_rst_n alone logs with framing_error every write sector whose record had entered the write elastic buffer and
  had not been logged as sent, and frees its bank (see Write logging). Staged sectors whose records had not
  started are kept and sent afterwards. Every read record whose first transfer the pins took before nrz_rx_ready
  fell gets exactly one verdict, on its own descriptor and in order, with framing_error where the reset cut it
  (see Record marks, Reset ENDs). A record that the pins refused is sent again by the read channel after the
  release. The band read goes on and ends with BAND_DONE. The buffer-manager port keeps working. In revisions 0
  and 1 a read record whose first transfer had not reached the core side was dropped whole, and the band read
  could not complete (design review E1).
* cpu_rst_n alone returns the registers to their reset values. A band read in progress goes on. Write intake
  closes and stays closed until the firmware writes CTRL.WRITE_ENABLE 1, and FORMAT and BAND_SEQ are cleared
  only after it has closed, so every sector taken carries the values that the firmware last wrote
  (see Write intake after a cpu reset).

Synchronised assertion
~~~~~~~~~~~~~~~~~~~~~~

An asynchronous assertion of one reset would clear part of a crossing at any phase of the clock of logic that is
still running. For example, rc_rst_n would clear the core end of the write elastic buffer while the gearbox and
the tx sequencer, which rc_rst_n does not reset, are sampling its pointers, so a running register could capture
a half-cleared value. Asserting every domain reset on its own clock makes the clear an ordinary timed event that
running logic sees before or after an edge, never during it. Releasing it the same way lets sign-off check
recovery and removal on every flop with no exception on the release synchronisers, and lets the release of the
core ends of the elastic buffers land on a core_clk edge, so a pointer and its Gray copy cannot resolve
differently.

Minimum length
~~~~~~~~~~~~~~

Because assertion is synchronised, a pulse shorter than the slowest synchroniser can miss a domain altogether.
From revision 2 on the read elastic buffer's reading end must also stay frozen until it has seen the writing end
frozen, closed the queued records and cleared, so the longest path runs through both clocks. The minimum length
of every reset pin is 400 ns, counted at rc_clk 40 MHz (25 ns) with every synchroniser's first stage resolving
one cycle late. The edges q and s are those of the cycle table in Record marks (Reset ENDs):

========================================================================== ======== ====== =========
Step                                                                       Clock    Cycles Time (ns)
========================================================================== ======== ====== =========
Pin taken by the first rc_clk synchroniser stage, worst phase, late (q)    rc_clk   2      50.0
Stages two and three, rc_rst_n_rc falls and clears nrz_rx_ready (q+2)      rc_clk   2      50.0
Read port and writing end freeze (q+3)                                     rc_clk   1      25.0
Last mark pointer published, live flag falls two edges later (q+6)         rc_clk   3      75.0
Live flag through the reading end's synchroniser, worst phase, late (s)    core_clk 3      23.1
Queued records counted, up to three ENDs, reading end cleared (s+8)        core_clk 8      61.5
Reading end cleared, after the pin falls                                                   284.6
Reading end's reset released after the pin rises, at the earliest          core_clk -2     -15.4
Shortest pulse that keeps the reading end frozen until its clear                           269.2
Margin for the cpu_clk half rate and clock jitter                                          130.8
Total                                                                                      400.0
========================================================================== ======== ====== =========

At 80 MHz the rc_clk steps take half as long, and the reading end clears at most 185 ns after the pin. The
read buffer's writing end clears at q+8, at most 250 ns after the pin at 40 MHz, and after the pin rises it is
released no earlier than 8 rc_clk cycles later (q'+8, 200 ns), by which time the reading end's live flag has
been low since its clear, so the writing end waits for the reading end's release. The write buffer's clears
(11 core cycles, 85 ns, and 5 rc_clk cycles, 125 ns at 40 MHz) fall within the same length, and so does every
reset together. cpu_rst_n needs three cpu_clk cycles for its synchroniser and two more before the fields' reset
clears FORMAT and BAND_SEQ, five cycles or 77 ns at 65 MHz (85 ns at 58.75 MHz), also within the 400 ns. After
the pin rises, each port stays closed until its domain reset has been released by the three-stage
synchroniser, and both ends of an elastic buffer are out of reset before either port accepts a transfer.

Revisions 0 and 1 counted the same 400 ns from rc_clk steps alone (capture, two stages, the lag of the rc ends,
the pointer and ready synchronisers and the return handshakes, 300 ns, and 100 ns of margin). A pulse of less than
270 ns at 40 MHz can release the reading end from revision 2 on before it has seen the writing end frozen. It
then closes no queued record and is not cleared while the writing end is, so the two ends' pointers no longer
agree.

Modes and test
--------------

The block has two modes, each with its own constraints:

========= =========== ===================================================================================
Mode      scan_mode   Clocks and what is timed
========= =========== ===================================================================================
func      0           core_clk, cpu_clk, rc_clk. scan_en is held at 0.
shift     1           scan_clk through all three muxes, with scan_en at 1. The reset pins act directly and
                      are held high while scan_clk runs.
========= =========== ===================================================================================

The design has full scan and clock gating throughout. The flops are swapped to scan flops after the floorplan
and stitched by location after a first global placement, into eight chains that never cross a domain:

========= ========== ==============================================================================
Chain     Clock      Contents
========= ========== ==============================================================================
0 to 5    core_clk   Core-domain flops, balanced in length, stitched by location along the block
6         cpu_clk    Register file
7         rc_clk     NRZ port logic and the rc ends of the elastic buffers
========= ========== ==============================================================================

No chain ends on a synchroniser's first stage. Each ends on a register that a reset clears and that no clock gate
holds, so that scan_out stays known in functional mode. A register behind a gate can keep an unknown value for
long, such as reg_rdata after a read of an unwritten descriptor. scan_in[k] starts chain k and scan_out[k] ends it. The scan ports
have their own budgets, since the requirements leave them to us. In shift mode the tester takes 40% of the
40 ns period on each side, so scan_in has an input delay of 0 to 16.0 ns and scan_out an output delay of 16.0 ns
against scan_clk. This leaves the first and last segment of each chain 8 ns beside the insertion delay. In
functional mode the scan ports are timed on their chain's clock. scan_mode and scan_en are constants in each
mode.

The two delay flops of the fields' reset are synthesized as scan flops, but the layout settings keep them off the
chains (see Write intake after a cpu reset, Structure). The chains hold every other functional flop.

Shift-mode hold between domains whose functional trees differ is the main test risk, because the long outline
stretches the scan_clk tree along the block. Building the three functional trees to one insertion delay is our
answer.

Band-read mode
--------------

Each band is read or written, never both at once. The block starts in write mode. Firmware sets CTRL.BAND_READ
to request a band read. Write intake then closes at the next sector boundary (bm_wr_ready stays low), staged
sectors drain to the NRZ side and are logged, and the block enters read mode, sets READ_READY and READ_MODE,
and starts fetching read descriptors. In read mode all six banks serve the release window, and nrz_rx_ready can
rise. The band is done when the window is closed by ``last_in_band`` and empty, that is when every descriptor
of the band has been released and the last sector has left the bm_rd port. The block then sets BAND_DONE,
CTRL.BAND_READ clears itself, read mode ends, and intake reopens if CTRL.WRITE_ENABLE is 1. nrz_rx_ready is low
in write mode.

Band done does not come at the release of the ``last_in_band`` descriptor itself. That descriptor need not have
the highest LBA, and a band whose last descriptor has the lowest LBA would end read mode while its other sectors
still sat in the banks, which the protocol models found. The window's per-band state is cleared when read mode ends at
band done, before a new band read can fetch, so a band read requested in the first cycle after BAND_DONE starts
with an open window.

We take four decisions beyond this:

* The block starts a band read when it sees CTRL.BAND_READ at 1 in write mode, and once started the band read
  ends only at band done or core reset, so a write of 0 or a cpu reset does not cancel it.
* A CTRL write writes BAND_READ as given, so a write of 0 clears the bit without ending a band read. Band done's
  clear wins over a write at the same cpu_clk edge, so BAND_READ is 0 for at least one cpu_clk cycle after every
  band.
* The mode control starts another band read only once it has seen BAND_READ at 0 in write mode since the last
  one started (its armed flag). Neither the delay of the self-clear nor a write of 1 made during the band read
  can then start a second one, and each write of 1 has one outcome. It is absorbed by band done's clear when it
  is acknowledged at or before the clearing edge, and it starts the next band read when acknowledged later.
* Read descriptors are fetched only in read mode.

The mode keeps every bank with one direction. A write sector staged during a band read would break the LBA
order of the release and, with six staged writes, leave no bank for the window. In write mode the read side is
closed by nrz_rx_ready, and in read mode intake is closed by bm_wr_ready.

Record marks
------------

Record boundaries cross both elastic buffers beside the data, in a four-entry mark queue with its own Gray
pointer and synchronisers. An entry is ``{start, end, error, pointer[8:0]}``. It holds a START, an END, or both
where one record ends at the transfer with which the next begins.

On the write side the gearbox writes a START mark for each record, and fmt_nrz_tx raises nrz_tx_start when its
read pointer reaches the marked transfer. The rc side starts a record only once 8 of its transfers, or its END,
are visible.

On the read side fmt_nrz_rx counts the transfers of a record. It writes a START mark at nrz_rx_start and an END
mark after the 2,058th transfer. It also writes an END mark for a short record after 64 rc_clk cycles inside a
record without nrz_rx_valid, and one when nrz_rx_start comes early. An early start writes one entry with both
the old record's END and the new record's START, and the reader takes the END first, so the checker never
sees a START inside an open record. A transfer lost to a full buffer inside a record is still counted, so the
count stays aligned, and the record's END mark carries error 1. The core side opens a record at each START and
closes it at each END. A record whose END comes before its 2,058th delivered transfer is closed with
framing_error, and the next record starts clean at its own START. The verdict does not read the END's error
bit, because a lost transfer always leaves the record short of 2,058 delivered transfers. Revision 1 counts the
bit instead (see Records cut in the read channel).

An END with error may follow a START with no transfer in between, when every transfer of the record was lost.
Both marks then point at the same place in the buffer. The reader drops the empty START and delivers the END
alone. The checker treats an END that arrives with no record open, and is not the END of a record that has
just completed, as such a record (see Read path).

The mark pointer and the data pointer cross in separate synchronisers, which can resolve up to one
reading-clock cycle apart when a first stage goes metastable, whatever the path skew. Each buffer therefore
publishes its mark pointer one writing-clock cycle after the mark is written, but its data pointer only
EXPOSE_DELAY writing-clock cycles after the write:

==================== ============= ============ ============ ==============================================
Buffer               Writing clock EXPOSE_DELAY Mark leads   Covers
==================== ============= ============ ============ ==============================================
Write elastic buffer core_clk      4 cycles     30.8 ns      One rc_clk cycle at 40 MHz (25 ns) and margin
Read elastic buffer  rc_clk        2 cycles     at least     One core_clk cycle (7.692 ns) and margin
                                                25 ns
==================== ============= ============ ============ ==============================================

At 130 MHz the write buffer's lead of 30.8 ns covers the 25 ns of an rc_clk cycle at 40 MHz and the 5.0 ns bound
on the crossing with 0.8 ns to spare, where 117.5 MHz left 4.0 ns. Every transfer is delayed the same way, so
none is held back and the rate is unchanged. The reader gives a
visible mark priority over data at the same pointer. It therefore never delivers a record's data before its
START, nor data beyond an END before the END. This rests on the exposure delay and on the 5.0 ns bound on the
crossings. Simulation models of the synchronisers that resolve a changed bit one cycle late at random test it
(``make meta-sim``), and a copy that publishes the mark with the data pointer fails there.

With the read channel keeping to nrz_rx_ready, at most three marks are outstanding (the END of one record and
the START and END of the next), so the queue of four never fills.

Reset ENDs
~~~~~~~~~~

From revision 2 on the block decides at the pins which read records a reset closes. A read record whose first
transfer the block took (nrz_rx_valid and nrz_rx_start at an rc_clk edge where nrz_rx_ready is high) always gets
exactly one verdict, on its own descriptor and in order, and framing_error if the reset cut it. For this the
reading end of the read elastic buffer counts a record as open from the read of its START mark out of the queue to
the pop of its END. A record whose first transfer has left the macro but has not been popped is open, and so is
one whose END still waits in the output queue or in the mark queue. Revisions 0 and 1 counted a record as open
only from the pop of its first transfer.

At a reset, one error END closes each record whose START was queued and whose END was not delivered, however
many the queue holds:

* nrz_rx_ready falls one rc_clk edge before the read port and the writing end freeze (see Resets), so a first
  transfer taken at the pins is written with its START mark before the freeze, and none is taken after it.
* The writing end publishes its mark pointer one edge after its last mark, lowers its live flag two edges after
  that and clears two edges after the flag. The flag thus leads the clear of the mark pointer, and trails the
  final mark pointer, by two rc_clk cycles, the lead that the table above gives the mark pointer over the data
  pointer. The reading end, seeing the flag low through its synchroniser, has therefore seen the final mark
  pointer and not yet the cleared one.
* The reading end keeps a three-bit count of open records, which a START read from the queue raises and a
  popped END lowers. From its freeze it gives one END with error for each open record, one every other core
  cycle. In the cycle in which it first sees the writing end's live flag low, it adds every START mark between
  its mark read pointer and the final mark pointer, and closes those records the same way. Only then does its
  clear start, eight cycles later, which leaves room for three more ENDs.
* The reading end sets its linked flag at the first core_clk edge at which it is out of reset and sees the
  writing end's live flag high, and keeps it until its clear. The writing end runs, and nrz_rx_ready can rise,
  only once the linked flag has crossed its own synchroniser. A reading end that freezes unlinked therefore
  has no START queued and none can follow, so it treats the writing end as frozen, counts at once and clears.
  A linked reading end waits for the live flag to fall, as above. Without the linked flag, a second reset
  that reached the reading end before it saw the writing end live after the first release would clear the
  reading end while the writing end took a record (design review F1).

Each reset END is read_end with read_end_error. An END for a record that the checker has open cuts it. An END
for a record whose first transfer never reached the checker arrives with no record open, and the checker takes
the next descriptor for it with framing_error, as for a record whose transfers were all lost (see Read path).
That descriptor is the record's own, because records arrive in descriptor order and the read channel can start
a record only once the checker has taken the one before it and reserved a bank for the next (the slot
hold-off). At a reset at most two records are therefore open or queued, and the next descriptor is reserved for
each. A reset that finds no open record and no queued START gives no END, and read_end_error then stays low
(revision 1 pulsed it alone).

With q the rc_clk edge at which the first stage of rc_rst_n's rc_clk synchroniser takes the low pin, p the
core_clk edge at which the first stage of its core_clk synchroniser takes it (each one edge later if that stage
resolves late), and s the core_clk edge at which the reading end first sees the writing end's live flag low
(p+2 if the reading end freezes unlinked), the reset path runs as follows:

=========== ======== ===============================================================================================
Edge        Clock    Step
=========== ======== ===============================================================================================
q+2         rc_clk   rc_rst_n_rc falls and clears nrz_rx_ready. A transfer taken at this edge is still written.
q+3         rc_clk   The last transfer and mark are written, and the read port and the writing end freeze
q+4         rc_clk   The final mark pointer is published
q+6         rc_clk   The writing end's live flag falls
q+8         rc_clk   The writing end is cleared
p+2         core_clk rc_rst_n_core falls and the reading end freezes
p+3         core_clk END with error for the first open record (p+4 if the reading end popped an END at p+2), and for
                     each further one two edges after the last
p+4         core_clk CNT_RECORD_CUT and its toggle load, one edge after each END
p+5         core_clk bm_vd_valid with the record's framing_error verdict, two edges after its END (three for a
                     record whose first transfer the checker had not taken)
p+5 or p+6  cpu_clk  IRQ_STATUS[8] is set at the first cpu_clk edge after p+4
p+7 or p+8  cpu_clk  reg_irq rises if IRQ_ENABLE[8] is set
s           core_clk The synchronised live flag is low, two or three core_clk edges after q+6, or p+2 unlinked
s+1         core_clk The queued START marks are added to the count of open records
s+2         core_clk END with error for the first record still open, then every other edge
s+3         core_clk CNT_RECORD_CUT and its toggle load
s+5         core_clk bm_vd_valid with framing_error for a record whose first transfer the checker had not taken
s+4 or s+5  cpu_clk  IRQ_STATUS[8] is set, if p+4 has not already set it
s+6 or s+7  cpu_clk  reg_irq rises, likewise
s+8         core_clk The reading end is cleared
=========== ======== ===============================================================================================

s comes 83 to 123 ns after the pin at 80 MHz and at most 223 ns after it at 40 MHz (see Minimum length). After
the release, nrz_rx_ready rises only when the writing end is live, sees the reading end's linked flag and the
checker has a bank reserved for the next record, so every later record takes its own descriptor, the band read
ends with BAND_DONE, and write intake opens again when read mode ends, without a core reset.

Two resets in a row need no shortest time between them, only the minimum length of each pulse. A reset that
reaches the reading end before it is linked finds no record taken since the last clear, and one that reaches
it linked is the case above. If either end misses the high time between the pulses, that end stays cleared
and the other end is never linked, so neither takes a record.

In design review E1's probe case (a band of three, LBAs 60h to 62h, and rc_rst_n low for 400 ns from the rc_clk edge
after the pins take the first transfer of 61h), 60h is open with its last transfers and its END still in the buffer,
and the START of 61h waits behind that END. From revision 2 on the block gives 60h its END at p+3 and 61h its END at
s+2. Both get framing_error, on descriptors 0 and 1, and both count in CNT_RECORD_CUT. 62h is sent after the release
and takes descriptor 2, and the band ends with BAND_DONE and RD_NEXT 3. One error END at the head of the queue would
have closed 60h and still dropped 61h.

Write logging
-------------

A sent write sector keeps its bank and is logged only after the read channel has taken the record's last
transfer at the pins. Up to five transfers are still inside the block when the write elastic buffer issues a
record's last transfer from the macro (the issued and captured registers, the four-entry output queue and
fmt_nrz_tx's output register), and the read channel may hold them there with nrz_tx_ready low. The write buffer
therefore counts the takes at the pins. It is built with SENT_AT_TAKE, which the read buffer leaves off:

* fmt_nrz_tx gives a pulse at each rc_clk edge where nrz_tx_valid and nrz_tx_ready are both high, and the
  reading end counts these takes in read-pointer space.
* The mark pointer that the reading end publishes to the writing end is a done pointer. It moves at most one
  mark per rc_clk edge, past a START as soon as the START is read and past an END only once the count of
  transfers taken at the pins equals the END's pointer, which points past the record's last transfer.
* The writing end retires the END once the done pointer has crossed its synchroniser and pulses
  tx_record_sent. The tx sequencer then writes the sector's entry into the next write-log entry of the
  descriptor table with status 8'h45, CNT_SECTORS_SENT counts it, and the bank is freed.

The taken count (9 bits) and the done pointer (3 bits) are 12 rc_clk flops behind two clock gates. From the edge
at which the pins take the last transfer, the done pointer is published two rc_clk edges later, and the log
entry is written four or five core_clk edges after the pointer has crossed, 55.8 to 88.4 ns in all between
40 and 80 MHz in simulation of the RTL. The interface note's bound, 4 rc_clk plus 24 core_clk cycles, covers it.
Back-to-back records stay 2,058 rc_clk cycles apart and sectors 515 core_clk cycles apart at the write port. An
END waits in the mark queue only until its record's last transfer is taken, so the write buffer holds at most two
marks and its queue never fills.

On rc_rst_n, every sector whose record had entered the write elastic buffer and whose END had not been retired
is logged with framing_error (status 8'h65), counted in CNT_FRAMING_ERROR, and its bank is freed. This includes
a record stopped with transfers still waiting for nrz_tx_ready. The NRZ write port keeps taking transfers until
the reset has passed its rc_clk synchroniser, while the done pointer needs two rc_clk edges after the take and
the two-stage core_clk synchroniser to reach the writing end, which freezes about three core_clk edges after the
pin falls. An END whose last transfer the pins take shortly before the fall, or after it, can therefore stay
unretired, and the sector is then logged as lost although the read channel took the whole record. The interface
note gives this window at the pins (Resets at the ports, rc_rst_n). A sector whose last transfer was not taken is
never logged as sent.

tx_record_sent pulses come in the order the records were sent. Each frees the one bank waiting for that record,
the oldest sent bank, so the write log is written in record order.

Records cut in the read channel
-------------------------------

Release 1.4 is a functional ECO on the routed block of release 1.3.1. Its RTL is that of release 1.3.1 with one
change, and the low byte of the ID register gives the revision: 0 for release 1.3.1 and every release before
it, 1 for release 1.4. Revision 1 connects the error flag that an END mark carries across the read elastic
buffer, which revision 0 leaves unconnected, to a new interrupt bit and a new counter. Firmware can then tell
a read record that was cut inside the block's read path, by an rc_clk-domain reset or by transfers lost to a
full read buffer, from a record that the read channel itself ended short and from one that arrived whole and
failed its CRC or its LBA compare. The registers and what firmware sees are in the interface note (section
Records cut in the read channel).

====================== ================================= ===========================================================
Unit                   Revision 0 (up to release 1.3.1)  Revision 1 (release 1.4)
====================== ================================= ===========================================================
moraine_fmt            read_end_error of the read        ``rx_end & rx_end_error`` goes to the checker as the cut
                       buffer unconnected                event
fmt_checker            Three error counters with their   CNT_RECORD_CUT (16 bits) and its event toggle, which load
                       event toggles                     together behind one clock gate opened by the cut event
                                                         (or the reset), and are cleared by core reset
fmt_regs               Eight event bits, ID              IRQ_STATUS[8] RECORD_CUT, IRQ_ENABLE[8], a ninth sample of
                       32'h4D465400                      the toggles, the read of CNT_RECORD_CUT at 0x48, ID
                                                         32'h4D465401
fmt_elastic (u_ebr)    RTL as released. Synthesis        RTL unchanged. The END error path is kept, since it now
                       removes the END error path,       reaches the checker
                       whose end is unconnected
fmt_nrz_rx             RTL as released. Synthesis        RTL unchanged. The record's error bit is kept for the END
                       removes the record's error bit    mark
Every other unit       As released                       Unchanged
====================== ================================= ===========================================================

Revision 1 adds 32 flops. Twenty belong to the register change, and twelve are the END error path of the read
elastic buffer and the NRZ read port, which release 1.3.1's synthesis removed and which release 1.4's layout
ECO put back:

===================== ========= ===== =====================================================================
Unit                  Clock     Flops Registers
===================== ========= ===== =====================================================================
fmt_checker           core_clk  17    cnt_record_cut[15:0] and ev_record_cut, the counter and its event
                                      toggle
fmt_regs              cpu_clk   3     irq_status[8], irq_enable[8] and toggles_previous[8], the new bit, its
                                      enable and the sample of the toggle
fmt_elastic (u_ebr)   core_clk  7     captured_error, issued_error, read_end_error and output_entry[16],
                                      [36], [56] and [76], the END's error flag through the reading end and
                                      its output queue
fmt_elastic (u_ebr)   rc_clk    4     mark_entry[9], [21], [33] and [45], the error bits of the four mark
                                      entries
fmt_nrz_rx            rc_clk    1     record_error, the error of the open record
Total                           32    24 on core_clk, 3 on cpu_clk and 5 on rc_clk
===================== ========= ===== =====================================================================

The checker also gains one clock gate, and the design the counter's adder, the wider interrupt logic and one
more read select. Like every flop of the block the new flops are scan flops in a chain of their own domain
(see Modes and test). Release 1.4's layout ECO spread the 24 core_clk flops over the six core_clk chains, so the
longest grew from 1,226 to 1,230 flops. The cpu_clk chain grew from 268 to 271 and the rc_clk chain from 366 to
371, 8,020 flops in all against 7,988. The integration notes give each chain's length in every revision.

No port and no cycle count changes. The verdict on bm_vd and the descriptor status stay as they are, with
framing_error from the short count. The new counter follows the others. It counts in the core
domain, wraps at 16 bits and reaches the register file as a level, timed both ways like every path between
core_clk and cpu_clk. The toggle changes with every count, so it always equals the count's bit 0. The cut
reaches the register file only as this change of level, never as the one-cycle pulse, so no phase of cpu_clk
can miss it.

What sets RECORD_CUT
~~~~~~~~~~~~~~~~~~~~

The event is ``read_end && read_end_error`` at the core end of the read elastic buffer, a pulse of one core
cycle. read_end is the one-cycle pulse that the buffer gives for each END it delivers, and the buffer raises
read_end_error in two ways.

* **With an END mark from the queue.** fmt_nrz_rx sets the error bit of an END mark when a transfer of that
  record found the buffer without room, at any time from the record's start to the END's own cycle, in which
  the last transfer can be the one lost. It does not depend on how the record ends (2,058th transfer, 64
  idle rc_clk cycles or an early nrz_rx_start). The entry of an early start carries the old record's END with
  the old record's losses, and the new record collects its own. The error bit travels with the END, or with
  the last transfer that the END rides on, through the output queue, and read_end and read_end_error are set at
  the edge that pops that entry. A record whose transfers were all lost arrives as such an END alone. The
  error bit of a START mark is never delivered.
* **At a reset of the reading end.** That end ANDs rc_rst_n_core and core_rst_n_core. It stops delivering at the
  edge where the result falls, and gives read_end with read_end_error for each record that is open or whose
  START is still queued, as Record marks (Reset ENDs) gives. In revision 1 it set read_end_error for one cycle
  at the next edge, with read_end only if a record was open from the pop of its first transfer, and the flag
  pulsed alone when none was.

A core reset produces the same ENDs, but core_rst_n_core clears the checker at the edge where it falls, so the
ENDs reach a counter held at 0. A record is therefore cut by reset only through rc_rst_n, while core_rst_n
leaves the checker running. The cycles after rc_rst_n are those of the table in Record marks (Reset ENDs). For
a record that the checker has open, the rows from p+2 to p+8 are those of revision 1.

A record whose START mark the reading end has read but whose first transfer it has not popped is closed from p+3.
One whose START is still in the mark queue, or still crossing in the mark pointer's synchroniser, is closed once
the reading end sees the writing end frozen, at s+2 or later. Both count as cuts. A record whose END was popped by
p+2 is not cut by the reset, even while its verdict is still to come. In revisions 0 and 1 a record whose first
transfer had not been popped was dropped whole, without END, verdict or count, and the next record took its
descriptor, so the band's last descriptor never got a record and BAND_DONE never came (design review E1). Those
revisions left the recovery to the firmware, by a core reset and a second read of the band (see the interface
note, section Resets at the ports).

Cut events come no closer together than the buffer's ENDs. The read elastic buffer is built with END_GAP, so that
read_end is a registered pulse of one cycle and, while it is high, the buffer offers neither a transfer nor another
END. The next END is therefore popped two edges later at the earliest. An END from a reset also waits for a cycle
without read_end, and after the last one the reading end delivers nothing until it has been cleared and released.
Two cut events are thus at least two core cycles apart, which is one cpu_clk cycle. That
spacing is reached when END marks wait in the buffer behind a slow core side, such as the END of a record that lost
transfers followed by that of a record whose transfers were all lost. The two toggle changes then fall on core
edges of the same phase against cpu_clk, so the register file sees them at two successive cpu_clk edges and takes
each as an event, and the counter counts both.

The write elastic buffer
~~~~~~~~~~~~~~~~~~~~~~~~

The write elastic buffer keeps revision 1's reset behaviour and cycles (CLOSE_ON_RESET off), and its reading
end, on rc_clk, raises the same error flag when a reset cuts a record that is being sent. The flag stays
unconnected in every revision. Reporting it
would add a crossing from rc_clk into the cpu domain, and the loss is already reported. A write sector lost to
rc_rst_n is logged with framing_error (status 8'h65) and counts in IRQ_STATUS.FRAMING_ERROR and
CNT_FRAMING_ERROR (see Write logging), through the write buffer's abort pulse in the core domain.

Resets
~~~~~~

* core_rst_n clears the counter and the toggle with the rest of the core domain. The register file then sees
  the toggle return to 0, so a core reset sets IRQ_STATUS.RECORD_CUT when the count was odd, as it sets the
  other event bits whose toggles were at 1.
* rc_rst_n cuts the open and queued records as above and leaves the counter.
* cpu_rst_n clears IRQ_STATUS[8] and IRQ_ENABLE[8]. The first cpu_clk edge after the release only takes the
  toggles' levels, so a cut counted while the register file was in reset shows in the count alone.

Revision 2
~~~~~~~~~~

Release 2.0 takes revision 1's registers as they were signed off and mends design review E1 in the read port
and the read elastic buffer. ID reads 32'h4D465402. No port, register or other cycle count changes, and the
write elastic buffer keeps its behaviour and cycles.

====================== ============================================= ===============================================
Unit                   Revision 1 (release 1.4)                      Revision 2 (release 2.0)
====================== ============================================= ===============================================
fmt_clock_reset        Reset synchronisers                           Two registers give the read port and the read
                                                                     buffer's writing end their rc_clk resets one
                                                                     edge later than the rest of the rc domain
fmt_nrz_rx             nrz_rx_ready cleared with the port            nrz_rx_ready cleared one edge ahead of the port
fmt_elastic (u_ebr)    One reset END for a record open from the pop  CLOSE_ON_RESET: a count of open records, the
                       of its first transfer. The core end clears 8  queued STARTs added once the writing end is
                       cycles after the freeze, the rc end 2.        seen frozen, one error END for each (Record
                                                                     marks, Reset ENDs). The live flag falls three
                                                                     edges after the freeze and the rc end clears
                                                                     five after it. The core end sends back a
                                                                     linked flag in place of its live flag.
fmt_elastic (u_ebw)    As released                                   Unchanged (CLOSE_ON_RESET off)
fmt_regs               ID 32'h4D465401                               ID 32'h4D465402
fmt_checker            Counts every END with error                   Unchanged. A reset END for a record that it has
                                                                     not taken goes through its path for an END with
                                                                     no record open.
====================== ============================================= ===============================================

Revision 2 adds 10 flops to revision 1's 8,020 (synthesis of the revision 2 RTL gives 8,030 registers and
23,180 cells, against 8,020 registers for revision 1's RTL, from ``make synth`` at commits d5064d7 and
cf3849d):

=================== ======== ===== =============================================================================
Unit                Clock    Flops Registers
=================== ======== ===== =============================================================================
fmt_clock_reset     rc_clk   2     rc_rst_n_rc_held and core_rst_n_rc_held, the later rc_clk resets
fmt_elastic (u_ebr) rc_clk   4     g_live_late.write_rst_n_second, which delays the live flag, and
                                   write_clear_delay[4:2], the writing end's clear from two stages to five
fmt_elastic (u_ebr) core_clk 3     g_close_all.open_records[2:0] and g_close_all.marks_counted, in place of
                                   record_open
fmt_elastic (u_ebr) core_clk 1     g_clear_after_peer.read_linked, the linked flag
Total                        10    4 on core_clk and 6 on rc_clk
=================== ======== ===== =============================================================================

The new flops are scan flops in a chain of their own domain, like every flop of the block, so the rc_clk chain
grows by six and the core_clk chains by four between them.

Write intake after a cpu reset
------------------------------

From revision 3 on write intake stays closed after every cpu reset until the firmware opens it, so that no
sector carries header fields that a reset has cleared. The change touches no port, no other register or reset
value and no cycle count outside the cpu reset, and leaves the read path as it was.

The fault follows from the reset table of the interface note. In revisions 0 to 2 a cpu reset alone returns
FORMAT and BAND_SEQ to their reset values while CTRL.WRITE_ENABLE returns to 1, and the framer takes FORMAT and
BAND_SEQ for a sector's headers when its word 0 is taken. Every sector taken after a cpu reset alone and before
the firmware has restored BAND_SEQ is therefore written with band sequence 0 and the reset format field, so a
shingled band rewritten in that time carries a band sequence older than the band's. At power-up the same holds
until the firmware has set them.

The change has two parts, in the register file and its reset:

* CTRL.WRITE_ENABLE resets to 0, so CTRL reads 32'h00000000 after a cpu reset. The firmware writes FORMAT,
  BAND_SEQ and then WRITE_ENABLE 1 after every cpu reset, power-up included (see the integration notes).
* FORMAT and BAND_SEQ take a reset of their own, cpu_rst_n_fields, which asserts two cpu_clk edges after
  cpu_rst_n_cpu and is released with it.

The rule at the pins follows. After cpu_rst_n alone, every sector whose word 0 the block takes carries the FORMAT
and BAND_SEQ that the firmware last wrote before the reset.

Timing of the fields' reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

WRITE_ENABLE's reset value alone does not meet the rule. Let C be the core_clk edge, also a cpu_clk edge, at which
cpu_rst_n_cpu falls. fmt_mode_ctrl registers intake_open from WRITE_ENABLE at C+1, and bm_wr_ready, which is set
one cycle ahead of the word it offers, is low for word 0 only from just after C+2. A word 0 taken at C, C+1 or
C+2 loads the bank's header registers one edge later, at C+3 at the latest, from FORMAT and BAND_SEQ. With the
fields cleared at C those sectors would still carry band sequence 0 (design review RV3-1).

================ ============================================================================================
Edge             Step
================ ============================================================================================
C                cpu_rst_n_cpu falls and clears the register file but FORMAT and BAND_SEQ. WRITE_ENABLE is 0.
C+1              intake_open falls
C+2              bm_wr_ready falls for word 0, the last edge that can take one. The first delay flop sets.
C+3              The last header load
C+4              The second delay flop sets and cpu_rst_n_fields falls. FORMAT and BAND_SEQ are cleared.
================ ============================================================================================

The clear comes one core_clk edge after the last header load that the reset can meet. Release is the other
bound. If FORMAT and BAND_SEQ left reset two cycles after the register port opened, a write accepted in the
port's first open cycle would land while they were still held and be lost (design review RV3-4). The delay
therefore acts on assertion alone, and cpu_rst_n_fields rises with cpu_rst_n_cpu.

After a reset that includes cpu_rst_n, write intake opens only with the firmware's CTRL write, so the first
cycle in which bm_wr can take a word 0 counts from that write and not from the pin (design review RV3-2). The
interface note gives the bound at the pins.

Structure
~~~~~~~~~

=========================== ========================================= =========================================
Unit                        Revision 2 (release 2.0)                  From revision 3
=========================== ========================================= =========================================
fmt_clock_reset             cpu_rst_n_cpu from the cpu_clk reset      Also cpu_rst_n_fields, from two flops
                            synchroniser                              (cpu_fields_delay[1:0]) and the scan
                                                                      bypass
fmt_regs, ctl_write_enable  Resets to 1                               Resets to 0
fmt_regs, cfg_format and    Cleared by rst_n. Their gates open on     Cleared by fields_rst_n. Their gates open
cfg_band_seq                the write or while rst_n is held          on the write or while fields_rst_n is
                                                                      held
moraine_fmt                                                           cpu_rst_n_fields drives
                                                                      u_regs.fields_rst_n
=========================== ========================================= =========================================

The two flops run on cpu_gclk, take ``{cpu_fields_delay[0], 1'b1}`` at each edge, and are cleared
asynchronously while cpu_rst_n_cpu is high. They count the cpu_clk edges since cpu_rst_n_cpu fell, and
``cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[1]``. Because they are held clear while the
register file is out of reset, the fields' reset is released by their clear, with the register file's and
without a cpu_clk edge of its own. In scan_mode the pin drives it, as it drives cpu_rst_n_cpu. No gate sits on
the reset net. The clock gates of FORMAT and BAND_SEQ open while their own reset is held, for the reason given in
Clock gating.

At power-up the two flops are unknown until cpu_rst_n_cpu has been low for two cpu_clk edges. They are then 1,
FORMAT and BAND_SEQ are cleared, and all of it lies well inside the 400 ns of the pin, so nothing unknown is left
when the register file is released.

The release runs through the flops' clear-to-output arc, which the sign-off's timer leaves out, so the sign-off
times the fields' reset only from the flops' clock. ``make fields-release-timing`` times the path from the cpu
reset synchroniser's last stage through that arc to the 24 reset pins of FORMAT and BAND_SEQ and to their two
clock gates with the clear arcs on, and its bad case finds the path untimed with the arcs off (design review
RV3-5).

The two flops are synthesized as scan flops, and the layout settings keep them off the scan chains. Their clear
is active whenever cpu_rst_n_cpu is high, which in scan_mode is the pin that the tester holds high, so on a chain
they would pass only 0 to the flops behind them and break it. Scan neither loads nor observes them, and in
capture the scan bypass hides their output, so the delay stage and the functional input of the bypass are
covered by the functional bench alone (the sweep of cpu_rst_n's fall across word 0). Their stuck-at faults and those
of the logic from them to the bypass's functional input cannot be detected by scan (design review RV3-7).

Release 2.1 built revision 3 in metal alone on the final routed database of release 2.0, with two of its spare
flops as the delay flops. Release 2.2 synthesizes the change with the rest of the RTL and lays the block out
anew. The record of release 2.1 keeps the metal change (record *Release 2.1*).

Protocol models
---------------

The hazard ordering of the write path and the bank protocol of both directions were model-checked in Murphi
before their RTL was written. ``make model`` runs both models outside CI with the Rumur checker, whose C is
compiled with -O2 -mcx16 and searched on four threads. Every property must hold, and a model with no result
within 300 s fails. A second target builds weakened variants of the models, each with one rule undone, and
requires the checker to catch each of them.

========= ============================================= ======================== ================================
Model     Contents and properties                       Size                     Left out
========= ============================================= ======================== ================================
hazard    The write path cycle by cycle, one step a     Two entries, LBAs 0 to   Resets, the 511 body words (the
          core_clk edge: east pin and transport         3, counts 0 to 2. A      next word 0 may come at any
          registers, the table, the two LBA registers,  second run has three     later edge), bm_wr_valid gaps,
          the lookup with the bypass of the push in     entries and a band cache bank availability, wider LBAs
          transport, the retire mask and the            that registers bc_full   and counts
          registered hit, the registered bc_full, and   once.
          a band cache that keeps its own list. No
          sector passes its lookup while a covering
          write is pending, the first lookup hits
          exactly when the band cache's list covers
          the LBA, the table equals that list,
          RETIRE_EMPTY is set exactly, no push is
          dropped, and a stalled sector always goes
          on again.
bank      A message model of the banks with the tx      Two banks, so a window   Resets, the real record length
          sequencer, the release window, the checker,   of two, bands of one or  and buffer depth, CRC, tag and
          rx_slot_ready, fmt_nrz_tx, fmt_nrz_rx and the two records, LBAs 0 to   verdict values (only the
          read channel. The two elastic buffers and the 2, records of two        framing outcome), bm_rd_ready
          sent-record path are queues of two messages,  transfers                stalls, the descriptor port's
          and a message that a state does not expect                             arbitration (a fetch may come
          is an error. Records may be cut short, cut                             late), the write log and the
          by an early start or lose transfers. It                                register port
          checks bank ownership, data, write and read
          order, LBA order within a band, and that
          every band read completes and the block
          returns to idle.
========= ============================================= ======================== ================================

Deadlock is checked as progress. From every reachable state a state in which the stalled sector goes on, or
the band read is done with every bank free, must be reachable.

Results, as measured in the notes beside the models (*Protocol models*, section Results):

======================== ==================================== =========== ======== ===========
Run                      Configuration                        States      Time     Result
======================== ==================================== =========== ======== ===========
hazard                   2 entries, margin 1, no delay        52,048      4 s      all hold
hazard_registered_full   3 entries, margin 2, delay 1         693,672     65 s     all hold
bank                     2 banks, bands of up to 2            33,344      0 s      all hold
======================== ==================================== =========== ======== ===========

Both hazard runs model the lookup as built. The three runs take about 85 s together with compilation. The
weakened variants take between 75 s and two minutes, and every one of them is caught, among them the lookup
without the bypass of the push in transport and the lookup without the retire mask. The plan's form, a third
LBA register with no bypass, was checked first and reaches the same 52,048 states, because the registered hit
of the form as built always equals what that compare gives one edge later.

Each counterexample, whether it showed a fault of the plan or a slip in a model, forced a decision, and all but
one became a directed test in the named testbench run. No run yet samples a retire at word 0's edge. The
testbench's check that a sector with no overlap takes word 1 four edges after word 0 would catch a missing
retire mask there, so the test needs only that case added to the hazard run.

================================================= ======================================== ==========
Counterexample                                    Decision (section)                       Test run
================================================= ======================================== ==========
Lookup on the second LBA register misses a push   Bypass of the push in transport          hazard
sampled with word 0                               (Hazard tracker)
A retire sampled with word 0 leaves its entry in  The head entry is left out while a       none yet
the compare, and the sector stalls one cycle for  retire is in transport (Hazard tracker)
nothing
Three pushes on consecutive edges overflow two    bc_full at HAZARD_ENTRIES - 2, the band  overflow
entries                                           cache stops at the second edge (Hazard
                                                  tracker)
Window released before it was full                Release only while full or closed        reorder
                                                  (Read path)
Lowest LBA among those with a verdict released    Release the lowest LBA after its own     reorder
                                                  verdict (Read path)
Band done at the ``last_in_band`` release left    Band done when closed and empty          reorder
a sector in a bank                                (Band-read mode)
Band longer than the window left out of order     At most six descriptors a band           reorder
                                                  (Read path)
A short low level of rx_slot_ready passed unseen  Low for at least 8 core cycles, sampled  reorder at
                                                  every rc_clk edge (Read path)            40 MHz
A record with all transfers lost, START then END  The checker takes it with framing_error  none (see
                                                  (Read path, Record marks)                weaknesses)
Per-band state cleared after band done, a new     Cleared before a new band can fetch      reorder
band never fetched                                (Band-read mode)
================================================= ======================================== ==========

The models also fixed three rules that no counterexample broke but that the RTL must keep: a push and a retire
in one cycle (Hazard tracker), an early start sending its END before the new START (Record marks), and
tx_record_sent in sent order (Write logging).

Floorplan
---------

The outline is 4:1, pressed between the buffer manager on the north and the read channel on the south, at 52%
utilization. Utilization is placed cell area plus macro area over core area, measured at global placement of
the scan netlist before the clock tree and repair. The cell area comes from the first synthesis, and the outline
is fixed at RTL freeze. For a cell area A\ :sub:`cells` and the macro area A\ :sub:`macros` = 1.109 mm2:

.. math::

   A_{core} = \frac{A_{cells} + A_{macros}}{0.52}, \qquad H = \sqrt{A_{core} / 4}, \qquad W = 4H

With about 0.65 mm2 of cells this gives a core of about 3.66 x 0.92 mm (the formula gives 3.38 mm2 and
3.68 x 0.920 mm at exactly 0.65 mm2). This is a plan estimate until the first synthesis.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL froze at commit 8c3e661, with 16 hazard entries. Its synthesized netlist has 591,431 um2 of cells, and
693,792 um2 with every flop counted as its scan twin, which is the area that is placed. With the macros'
1,108,836 um2 the formula gives a core of 3,728.16 x 929.88 um (aspect 4.01 after rounding to sites and rows)
inside a die of 3,748.32 x 952.56 um. From the freeze on the flow takes this core as given (``frozen_core`` in
``flow/settings.tcl``) instead of computing it from the netlist. The measured utilization at global placement
is in the runs table. An RTL change after the freeze needs a reason from a report, a review or a failing
test, written in its commit and in runs/.

The layout adds about a third to the synthesized cell area. In release 1.0 (the whole sign-off run at commit
0d42198) 32,221 cells and 590,086 um2 grew to 41,444 cells and 779,385 um2 without fill. The clock gates of
release 1.1 took out the hold multiplexers, and in its working sign-off run at commit 1e60661 23,771
synthesized cells grow to 719,940 um2 without fill. Release 1.2 spends the room on the hazard table at its
planned 24 entries (see Table size). In its record run at commit 09b205b, 26,454 synthesized cells and
578,973 um2 grow to 35,354 cells and 789,567 um2 without fill, 34% more cells. The scan flops add 113,770 um2 and
no cell. Besides repair buffering, the growth is the scan enable tree, the tie cells by place, the clock trees
with the buffers below the 231 gates, and hold repair, which the scan order by gate cut from 2,529 cells in
release 1.1 to 1,993. No antenna diode is needed, and no repair buffer sits on a tie net. The netlist of
release 1.2 fills 52.4% of the outline fixed at RTL freeze at global placement, against the 52% it was sized
for. The record of the cell growth gives the breakdown by stage.

Macros are placed flush with the north and south core edges, in R0 on the north row and MX on the south row, so
every macro's pin edge faces the central channel. There is no rotation, so the SRAMs' vertical Metal4 supply pins
cross the horizontal Metal5 stripes.

::

                    north: bm_* pins in the gap
    +-----------+------+-----------+-----------+-----------+
    | desc  R0  | gap  | bank0 R0  | bank1 R0  | bank2 R0  |
    +-----------+      +-----------+-----------+-----------+
    W clocks, regs, checker, write path, hazard table, reorder   E bc_*
    +-------+---+-------+-----------+-----------+-----------+--+
    | EBW MX|nrz|EBR MX | bank3 MX  | bank4 MX  | bank5 MX  |  |
    +-------+---+-------+-----------+-----------+-----------+--+
                    south: nrz_* pins between the elastic buffers

Sizes at the planned 3.66 x 0.92 mm core (estimates):

=============================================== ===================================================
Item                                            Size
=============================================== ===================================================
North row: descriptor table and banks 0 to 2    4 x 784.48 = 3,137.9 um, leaving 522 um for the gap
                                                and the spacing between macros
South row: two elastic buffers and banks 3 to 5 2 x 419.95 + 3 x 784.48 = 3,193.3 um, leaving 467 um
                                                for the nrz gap, spacing and the east margin
Central channel under the banks                 920 - 2 x 191.34 = 537 um, 142 rows of 3.78 um
Spacing between macros in a row                 4.8 um, for the kit's well and edge-metal rules
Halo on the channel side of each macro          12 um for pin access, and 4.8 um on every other side
                                                that faces rows
North gap between the table and bank 0          about 520 um, for 248 ``bm_`` pins
nrz gap between the elastic buffers             161.28 um (336 sites), for 38 ``nrz_`` pins and the
                                                rc_clk port logic
East margin of the south row                    about 305 um, cells
Core to die margin                              10.08 um (21 sites) east and west, 11.34 um (3 rows)
                                                north and south
=============================================== ===================================================

The cells cover 0.65 of the 2.26 mm2 left beside the macros, a local density near 29%. The rc_clk logic sits
between the two elastic buffers, close to the west clock ports. The write intake's pin registers sit under the
north gap. The hazard table sits east of the channel's middle with the second LBA stage at its west edge,
because the lookup fans each LBA bit out to 2 x HAZARD_ENTRIES comparators, and two more for the push in
transport, within one cycle (see Table size). The checker and the release window sit in the channel between
the intake and the banks. Read data is registered at each bank's pins, and one transport stage serves
the far banks on the way to the bm_rd port and the tx sequencer.

Pin edges
~~~~~~~~~

====== ================================================ ====== ===================================================
Edge   Interface                                        Pins   Place
====== ================================================ ====== ===================================================
North  Buffer manager, bm_wr, bm_rd, bm_vd              248    In the gap between the descriptor table and bank 0
South  Read channel, nrz_tx, nrz_rx                     38     Between the two elastic buffers
West   Clocks, resets, scan, register port (``reg_``)   101    Between the write elastic buffer and the
                                                               descriptor table, outside their halos and
                                                               20 um from each corner, about 600 um
East   Band cache, ``bc_``                              59     Along the channel, outside the bank halos
====== ================================================ ====== ===================================================

Port budgets: ``bm_`` inputs 0.4 ns minimum and 3.4 ns maximum, outputs 3.4 ns with 0.5 ns of hold at the
neighbour. ``nrz_`` inputs 0.8 and 5.6 ns, outputs 5.6 ns. ``reg_`` 8.5 ns in and out against cpu_clk. ``bc_`` 3.8 ns in
and out. The scan budgets are in Modes and test.

Every data input is registered at the pin, with two exceptions. bm_rd_ready and nrz_tx_ready each drive the
load enable of their port's output registers directly, because a transfer takes place at the edge that sees
ready high, and a registered copy would arrive one cycle late and halve the rate. bm_wr_valid is registered at
the pin but also reaches the bm_wr_ready register through about two gates (see Write path). These paths from
the pin are timed against the port budgets above at sign-off like any other input.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a fix after the base layers are made can be done in metal alone. The
flow's spare stage inserts them after global placement, ahead of the scan stitch and the clock trees, and
detailed placement legalizes them with the logic around them. Every spare is named ``spare_NN_``, where NN is
its group, and every own check counts spares apart by that prefix.

Each group holds the cells that a metal fix needs, in the kinds that the synthesized netlist uses most (counts
from the synthesized netlist of the run below):

============ ==================== ===== ==============================================================
Kind         Cell                 Count Reason
============ ==================== ===== ==============================================================
flop         ``sg13g2_sdfrbpq_1`` 2     Every register is this scan flop with reset (8,019 in synthesis)
nand2        ``sg13g2_nand2_1``   2     1,086 in synthesis
nor2         ``sg13g2_nor2_1``    2     644
inv          ``sg13g2_inv_1``     2     1,622
xnor2        ``sg13g2_xnor2_1``   2     3,301, the CRC and compare logic's most used cell
mux2         ``sg13g2_mux2_1``    1     A select in one cell, which synthesis builds from AOI22
oai21        ``sg13g2_o21ai_1``   1     560
aoi21        ``sg13g2_a21oi_1``   1     380
buffer       ``sg13g2_buf_2``     2     Synthesis's buffer (547), also a repeater on a long ECO wire
clock_buffer ``sg13g2_buf_8``     1     The clock trees' buffer
clock_gate   ``sg13g2_slgcp_1``   1     The gate with a test enable that all 233 clock gates use
tie_low      ``sg13g2_tielo``     2     Flop and clock gate pins
tie_high     ``sg13g2_tiehi``     4     Gate inputs
============ ==================== ===== ==============================================================

A group is 23 cells and 348.4 um2. The flops and the clock gate are tied low, so the flops are held in reset,
take no clock and are on no scan chain. Every other input is tied high. No tie net has more than 7 loads, so
each keeps one load of the fanout limit of 8 free for the constants of an ECO. The gates and ties are
dont_touch. The flops are left free, because a dont_touch flop stops the tree builder, and their tied clock
pins keep them out of the trees and the repairs.

Groups stand on a regular grid of 310 by 230 um, half a pitch in from the core's corner. A grid point is skipped
where the group's 48 by 15.12 um footprint would meet a macro or its keep-out, which leaves 27 of 48 points.
Two more groups, 64 um apart, stand at each of three spots: the centre of the register file's cells, the centre
of the checker's cells, and the middle of the read elastic buffer's channel edge. That gives 33 groups, 759
cells and 66 spare flops, 11,496 um2 or 1.48% of the other standard cells of the final layout. Utilization at
global placement is 0.5190 without the spares and 0.5223 with them, both inside the floorplan's band.

Reserved loads
^^^^^^^^^^^^^^

A spare flop can join a clock tree, its reset and the scan enable only by metal, at a net that has a free load
under the fanout limit of 8. It joins either directly at a leaf net or a level up, through its group's clock
buffer or one of its buffers. A spare flop is free-running, so its clock net must have no clock gate above it.

* The scan enable tree is built with one load held free in its first level at every group. A stand-in load at
  the centre of the group's flops takes a place in the clustering and is never connected.
* The clock trees are built with clusters of at most 8, and no load is held for the spares. Most registers sit
  behind the 233 clock gates, and of core_clk's 214 ungated tree nets 164 have a free load. A group that finds
  no leaf with room nearby takes the clock a level up through its own clock buffer.
* The reset trees come from repair. A group reaches a reset net with room through one of its buffers.

A group serves the clocks that have a register within 150 um of its flops. Each group must then find a net
with a free load within 200 um on each clock tree it serves, within 700 um on those clocks' resets, and within
250 um on the scan enable. A tap wire of 200 um on a tree net delays that net's other sinks by some tens of ps
at the slow corner (an estimate), against 0.28 ns of skew and 0.12 ns of insertion delay left to the limits
at that corner. Resets and the scan enable are timed as data, the enable at scan_clk in shift, so a longer
wire through the group's buffer costs only slack there. The hazard table's entry registers have no reset,
which leaves the east end of the channel about 650 um from a core reset net with room. The three groups at
the east edge of the core have no register within 150 um, and their gates serve logic alone.

Hand-off and check
^^^^^^^^^^^^^^^^^^

The hand-off list ``spare_cells.csv`` gives every spare with its group, kind, master, place, orientation and
the tie net of each input. The flow generates it from the spare stage's record and the final DEF. The spare
check finds every listed spare placed, with no load on its outputs and each input on its listed tie net. It
also gives each group's distance to the nearest net with a free load on each tree, and the area share, which
must lie between 1% and 2%.

Every spare of the block as built is free, and the spare check holds each of them to the rules above.

The figures above come from the working layout run at commit cd53429 (revision 2's RTL of main at cf3849d),
through the final stage and the own checks.

Power grid
~~~~~~~~~~

The grid has Metal1 rails along the cell rows, horizontal Metal5 stripes over cells and macros, and vertical
TopMetal1 stripes that are the block's supply pins. TopMetal2 is left to the top level. Signals route on Metal1
to Metal5. The TopMetal1 stripes are a VDD and VSS pair of 3.2 um every 75.6 um. Each rail reaches every
TopMetal1 stripe of its net through a stack of vias, with eight cuts at each level from Via1 to Via4 and three
TopVia1 cuts, about 11 ohm in all. The Metal5 stripes are a VDD and VSS pair of 1.8 um every 22.68 um (six rows),
each centred on a rail of its own net. They join the TopMetal1 stripes at every crossing and carry the SRAMs'
supply from their Metal4 pins, and every bank is crossed by eight pairs. The rails feed only the stacks.

The static IR drop limit is 3% of 1.2 V, 36 mV, per net. At the workload the block takes about 40 mW, 4 mW of
it in the macros, so the cells draw about 30 mA a net over the 2.26 mm2 of rows beside the macros, 13 mA/mm2 or
0.05 uA per um of rail. Between two stacks 75.6 um apart a rail (0.31 ohm/um) drops 11 uV at its middle, and
each stack carries 3.8 uA, 43 uV. The CRC and compare logic is about four times as dense in power as the
average, which brings the estimate near 0.2 mV. The sign-off measures the drop with the TopMetal1 stripes as
ideal sources, and read 0.91 mV (0.08%) for this grid in the whole run at commit 0d42198 and 0.82 mV (0.07%)
in the working sign-off run of release 1.1 at commit 1e60661, where the block takes 19.6 mW. That leaves more
than 35 mV, 97% of the limit, to the top level's grid and its feed to the stripes.

Every stack takes a place on the Metal2 to Metal5 tracks, and there are 8,126 of them. A pitch of 25.2 um
needed 24,425 and gave 0.33 mV. The earlier choice of 25.2 um rested on a drop of 12.9% at 75.6 um that the
layout tool reported with its default activity, under which the CRC trees alone drew 36 mW and the block
219 mW. The grid study in runs/ gives the figures.
