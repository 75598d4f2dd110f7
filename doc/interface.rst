Moraine-FMT interface
=====================

Moraine-FMT sits between the buffer manager on the north edge and the read channel on the south edge. Sectors
from the buffer manager leave as 16-bit NRZ records, and records coming back leave as sectors in LBA order with
a verdict each. A register port on the west edge and the band cache's pending-write port on the east edge
complete the block. This note gives what is seen at the ports and in the registers, in enough detail to build a
self-checking testbench from it. The architecture behind it is in the specification.

All ports are active high unless the name ends in ``_n``. Every data input and output is registered at the pin, so
each one is one flop away from the pin on its own clock. The exceptions are bm_rd_ready and nrz_tx_ready, which
drive the load enable of their port's output registers directly, because a registered copy would arrive one cycle
late and halve the rate. bm_wr_valid also reaches the bm_wr_ready register directly besides its pin register, so
that bm_wr_ready can stay high until word 511 is taken (see Buffer-manager write port). The timing of these three is
held to the port budgets like any other input. An input is sampled at the rising edge of its clock, and a transfer
on a valid/ready pair takes place at a rising edge where both are high.

Ports
-----

Clocks, resets and test (west edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========== ===== ===== ========== ===========================================================================
Port       Dir   Width Clock      Meaning
========== ===== ===== ========== ===========================================================================
core_clk   in    1                Core clock, 130 MHz
cpu_clk    in    1                Firmware clock, core_clk divided by 2, rising edges aligned with core_clk
rc_clk     in    1                Read-channel clock, 40 to 80 MHz, asynchronous to the others
scan_clk   in    1                Tester clock, 25 MHz, used only when scan_mode is 1
core_rst_n in    1     async pin  Core domain reset, active low
cpu_rst_n  in    1     async pin  Register file reset, active low
rc_rst_n   in    1     async pin  Read-channel domain reset, active low
scan_mode  in    1     static     1 selects scan_clk for every domain and lets the reset pins act directly
scan_en    in    1     scan_clk   1 shifts the scan chains, also the test enable of every clock gate
scan_in    in    8     scan_clk   Chain inputs, bit k feeds chain k
scan_out   out   8     scan_clk   Chain outputs, bit k ends chain k (0 until the chains are stitched)
========== ===== ===== ========== ===========================================================================

Chains 0 to 5 hold core_clk flops, chain 6 the cpu_clk flops and chain 7 the rc_clk flops. In functional mode
scan_mode and scan_en are 0. scan_mode changes only while the clocks are stopped.

North edge: buffer manager (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ======= ======================================================================
Port               Dir   Width Reset   Meaning
================== ===== ===== ======= ======================================================================
bm_wr_valid        in    1             A write word is offered
bm_wr_ready        out   1     0       The block takes the offered word
bm_wr_data         in    64            Write word, words 0 to 511 of a sector in order
bm_wr_lba          in    48            LBA of the sector, sampled with word 0 only
bm_rd_valid        out   1     0       A read word is offered
bm_rd_ready        in    1             The buffer manager takes the offered word (not registered at the pin)
bm_rd_data         out   64    none    Read word
bm_rd_lba          out   48    none    Descriptor LBA of the sector, constant over its 512 words
bm_rd_last         out   1     0       High with word 511
bm_rd_status       out   8     none    Descriptor status after the verdict, constant over the sector
bm_vd_valid        out   1     0       One-cycle pulse for each verdict
bm_vd_index        out   8     none    Read descriptor index of the record (0 to 127)
bm_vd_misdirected  out   1     none    The record's tag LBA differs from its descriptor's LBA
bm_vd_crc_error    out   1     none    The recomputed CRC differs from the received CRC
================== ===== ===== ======= ======================================================================

South edge: read channel (rc_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ======= ======================================================================
Port               Dir   Width Reset   Meaning
================== ===== ===== ======= ======================================================================
nrz_tx_valid       out   1     0       A write transfer is offered
nrz_tx_ready       in    1             The read channel takes the offered transfer (not registered at the pin)
nrz_tx_start       out   1     0       High with the first transfer of each record
nrz_tx_data        out   16    none    Write transfer
nrz_rx_valid       in    1             A read transfer is offered (taken at every edge where it is high)
nrz_rx_ready       out   1     0       A bank is reserved for the next record, so a record may start
nrz_rx_start       in    1             High with the first transfer of each record
nrz_rx_data        in    16            Read transfer
================== ===== ===== ======= ======================================================================

West edge: register port (cpu_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ======= ======================================================================
Port               Dir   Width Reset   Meaning
================== ===== ===== ======= ======================================================================
reg_req            in    1             Request, held until reg_ack
reg_write          in    1             1 for a write, 0 for a read
reg_addr           in    8             Byte address, bits [1:0] are ignored
reg_wdata          in    32            Write data
reg_ack            out   1     0       One-cycle acknowledge
reg_rdata          out   32    none    Read data, valid in the cycle of reg_ack for a read
reg_irq            out   1     0       Interrupt, ``|(IRQ_STATUS & IRQ_ENABLE)`` through one register
================== ===== ===== ======= ======================================================================

East edge: band cache (core_clk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== ======= ======================================================================
Port               Dir   Width Reset   Meaning
================== ===== ===== ======= ======================================================================
bc_push            in    1             Adds a pending write
bc_start_lba       in    48            First LBA of the pending write, sampled with bc_push
bc_count           in    8             Number of LBAs of the pending write, sampled with bc_push
bc_retire          in    1             Frees the oldest pending write
bc_full            out   1     1       The band cache must not push
================== ===== ===== ======= ======================================================================

In the tables, "none" means that the output is not reset and is defined only while its valid (or reg_ack) is
high. The testbench must compare these outputs only then.

Write direction
---------------

Buffer-manager write port
~~~~~~~~~~~~~~~~~~~~~~~~~

A sector is 512 words. The word taken while the block waits for a sector is word 0, and bm_wr_lba is sampled
with it and nowhere else. The buffer manager need not hold a word while bm_wr_ready is low, because only a
rising edge with both signals high moves a word.

bm_wr_ready is high for word 0 only while all of these hold: a track-buffer bank is free for staging,
CTRL.WRITE_ENABLE is 1, the block is in write mode and no band read is pending. From revision 3 on WRITE_ENABLE
is 0 after every cpu reset, power-up included, so the port takes no word 0 until the firmware has written it 1 (see
A word 0 met by cpu_rst_n). After a CTRL write that clears WRITE_ENABLE or sets BAND_READ, bm_wr_ready is low for
word 0 from just after the second core_clk edge after the edge of its reg_ack, so a word 0 can still be taken at
that edge and no later. While no sector is in progress
it may be high only every other cycle, so an offered word 0 can wait one cycle more. After word 0 is taken,
bm_wr_ready is low for three cycles while the hazard lookup runs. If the lookup finds no overlap, bm_wr_ready
then stays high until word 511 has been taken, whatever bm_wr_valid does. When no word 0 may follow, it falls
just after the edge that takes word 511. If it finds an overlap, bm_wr_ready
stays low, the lookup is repeated every cycle, and the sector continues within 5 core_clk cycles of the edge
that samples the retire which removes the overlap. A sector that has passed its lookup is never stopped by a
later push.

With a free bank and no overlap, a sector takes exactly 515 core_clk cycles at the port (512 words and the three
lookup cycles), and word 0 of the next sector can be taken in the cycle after word 511.

The block counts sectors from core reset. Each sector gets the count of sectors taken before it as its write
count, and the count advances when word 0 is taken. The sector's headers take FORMAT and BAND_SEQ at the
core_clk edge after the one that takes word 0. A write of FORMAT or BAND_SEQ whose reg_ack rises at or before the
edge that takes word 0 is therefore in that sector's headers, and one whose reg_ack rises at the next edge is not.

NRZ write port
~~~~~~~~~~~~~~

A staged sector leaves as one record of 2,058 transfers. A record starts only when its sector is fully staged,
so nrz_tx_valid stays high from the first transfer of a record to its last. nrz_tx_start is high with the first
transfer, and nrz_tx_valid, nrz_tx_start and nrz_tx_data stay as they are while nrz_tx_ready is low. The read channel may lower nrz_tx_ready at any
time. When the next sector is already staged, its first transfer follows the previous record's last transfer
at the next rc_clk edge, so back-to-back records take 2,058 rc_clk cycles each. For the testbench's time-outs, a
record starts within 32 core_clk cycles plus 8 rc_clk cycles after the last of these: its sector's word 511 has
been taken, the previous record has left, and nrz_tx has been released after a reset (see First cycle after a
reset).

nrz_tx_start rises only once the write elastic buffer holds the record's first 8 transfers and they have
crossed to rc_clk. The first 8 transfers of a record are therefore offered on consecutive rc_clk edges while
nrz_tx_ready is high, whatever the ratio of the clocks. At the specified clocks the core side fills the buffer
faster than the read channel empties it, so nrz_tx_valid then stays high to the record's last transfer. With
core_clk slower than rc_clk the buffer can run dry inside a record and nrz_tx_valid can drop, but never before
the record's 8th transfer has been taken.

Records leave in the order their sectors were taken. A sector keeps its bank until the block has seen the read
channel take the record's last transfer, and it is then written to the write log (see Descriptor table). The log
entry is written within 4 rc_clk plus 24 core_clk cycles after the edge at which the read channel takes the
record's last transfer, never before it. The only exception is a reset, which can cut a record, and rc_rst_n
can also log a sector as lost when the read channel has just taken the whole record (see the rc_rst_n row of
Resets at the ports).

Read direction
--------------

NRZ read port
~~~~~~~~~~~~~

The read channel drives nrz_rx_valid with each transfer and nrz_rx_start with the first transfer of a record.
nrz_rx_start counts only together with nrz_rx_valid. The read channel starts a record only at an edge where
nrz_rx_ready is high. Inside a record it sends regardless of nrz_rx_ready, and it may leave gaps of up to 63
rc_clk cycles between transfers.

nrz_rx_ready is high only while a bank is reserved for the next record, which needs read mode, the next read
descriptor fetched into the release window, and a free bank. It goes low at the edge after a record starts and
rises again when the next bank has been reserved, which can happen while the current record is still arriving.
It is low for at least one rc_clk cycle after every record start, even when the next bank was already
reserved, so the read channel always sees a new rise before it may start the next record. A start at the edge
after a record's first transfer is refused although nrz_rx_ready still reads high there, so the read channel
starts the next record only after it has seen nrz_rx_ready low and then high. A record whose
transfers were all lost (see below) is no exception. nrz_rx_ready rises again after the same hold-off once the
core side has taken that record's end, as after any other record. It is always low in write mode. From revision
2 on it is also the first thing that a reset of the rc domain clears (see A read record met by rc_rst_n). For
the testbench's time-outs, nrz_rx_ready rises within 8 rc_clk plus 120 core_clk cycles once a bank is free for
the next record and its descriptor is valid in the table.

A record is closed in one of these ways:

* The 2,058th transfer arrives. This is the normal end.
* 64 rc_clk cycles pass inside the record without nrz_rx_valid. The record is short and gets framing_error.
* nrz_rx_start arrives before the 2,058th transfer. The open record gets framing_error, and the new record
  opens at this transfer and is checked on its own.
* A transfer finds the read elastic buffer full. It is lost but still counted, so the count stays aligned, and
  the record gets framing_error at its end. Because the core side reads faster than any rc_clk, this is not
  reached while the read channel keeps to nrz_rx_ready at the specified clocks. A record whose transfers were
  all lost still takes its descriptor and gets a framing_error verdict, so the records after it keep their
  descriptors. Every bm_rd word of a record with lost transfers is undefined, since the transfers after a lost
  one land in the wrong places. From revision 1 on the record also sets RECORD_CUT.
* rc_rst_n asserts before the core side has delivered the record's end. From revision 2 on every record whose
  first transfer the pins took is closed with framing_error on its own descriptor and sets RECORD_CUT. In
  revisions 0 and 1 only a record whose first transfer the core side had already read gets framing_error, and an
  earlier one is dropped whole, so the band read never completes (see A read record met by rc_rst_n).
  core_rst_n drops the record without a verdict (see Resets at the ports).

Transfers with nrz_rx_valid high outside a record (after a record is closed and before the next
nrz_rx_start) are ignored. A record started while nrz_rx_ready is low breaks the protocol and is refused. Its
transfers are ignored and it gets no verdict, and a record still open at that nrz_rx_start is closed with
framing_error as for an early start. The descriptors are not advanced, so the next record started with
nrz_rx_ready high belongs to the descriptor the refused one would have taken.

The k-th record of a band read belongs to the k-th read descriptor fetched for that band.

Verdict
~~~~~~~

Each record gets one verdict. bm_vd_valid is high for one core_clk cycle, with bm_vd_index, bm_vd_misdirected
and bm_vd_crc_error valid in that cycle. There is no ready. framing_error is given only in the descriptor status,
and when it is set, misdirected and crc_error are reported as 0, since the record's content cannot be trusted.
The verdict of a record that is not met by a reset is the same in every revision. From revision 1 on
IRQ_STATUS.RECORD_CUT and CNT_RECORD_CUT tell the records cut in the read channel from the other framing errors
(see Records cut in the read channel), and from revision 2 on every record that rc_rst_n meets after the pins
took its first transfer gets a verdict.

The verdict comes at most 5 core_clk cycles after the read elastic buffer delivers the record's 2,058th transfer
on the core side, or its closing mark for a record closed early. At the pins, the testbench checks that
bm_vd_valid rises within 4 rc_clk cycles plus 12 core_clk cycles after the edge that samples the record's
2,058th transfer (or the edge that closes it). This bound at the pins holds only while the read channel keeps to
nrz_rx_ready at the specified clocks, because only then does the core side read each transfer within a few
cycles of its arrival. When the core side falls behind, transfers wait in the read elastic buffer, and only
the bound from delivery holds.

The checker writes the verdict into the descriptor's status byte at the same time (``valid``, ``done``,
``last_in_band`` as fetched, and the three error bits) and counts it in the counters of the register map.

Buffer-manager read port
~~~~~~~~~~~~~~~~~~~~~~~~

Released sectors leave on bm_rd as 512 words each. bm_rd_valid stays high and bm_rd_data stays constant until
the word is taken, and bm_rd_ready may change at any time. A word is taken at every edge that sees both high,
so the next word can follow in the next cycle. bm_rd_lba is the descriptor's LBA (not the tag) and
bm_rd_status is the descriptor status after the verdict, and both are constant over the sector. bm_rd_last is
high with word 511. bm_rd_valid may drop between sectors. A sector with framing_error still leaves as 512
words, and the words that the record did not deliver are not specified. This holds for a record that
delivered no transfer at all.

With bm_rd_ready held high, released sectors leave back to back in at most 515 core_clk cycles each.

Release order
~~~~~~~~~~~~~

The release window holds the six oldest read descriptors that have not been released, fetched from the table
ahead of their records. The block releases the descriptor with the lowest LBA in the window once that
descriptor's own verdict is out, and repeats while the new lowest also has its verdict. A higher LBA whose
verdict is out waits in its bank for every lower LBA of the window. Equal LBAs leave in descriptor order.

The window releases only while it is complete, which means that it holds six descriptors or that its
``last_in_band`` descriptor has been fetched. A descriptor with ``last_in_band`` closes the window, so no
descriptor after it is fetched until every descriptor of the band has been released. A band of fewer than six
records therefore drains, and two bands never interleave. While a descriptor of the band is not yet written, or
not yet valid, nothing of the band is released, even when verdicts are out. When a release leaves room, the
next descriptor is fetched into the window. For the testbench's time-outs, the next sector in release order is
offered on bm_rd within 40 core_clk cycles after the latest of its verdict, the previous sector's last word and 64
core_clk cycles after the band's last descriptor was written.

A band holds at most six descriptors, and firmware must set ``last_in_band`` on the sixth at the latest. The
block does not check this. A longer band is released in LBA order only within each window (107 down to 100 as
one band of eight leaves as 102, 101, 100, 103 to 107).

Examples (the reference model checks the first two, and the reorder run the third):

=========================================== ==========================================================
Descriptor LBAs in record order              Release order
=========================================== ==========================================================
103, 101, 105, 100, 102, 104 (last)          100, 101, 102, 103, 104, 105
200, 203, 201, 202 (last), 150, 152, 151     200, 201, 202, 203, 150, 151, 152
(last)
1, 0 (last), with descriptor 0 written       Nothing until descriptor 0 is fetched, then 0, 1
after record 1's verdict
=========================================== ==========================================================

Longest hold-off of nrz_rx_ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With bands of at most six descriptors, as Release order requires, nrz_rx_ready is low after the band's last
record until the next band read, and otherwise only for the hold-off after each record start. The long hold-off
arises only with a band of more than six descriptors. It is longest when six banks hold the window and the
window's lowest record arrives last, since the next bank is then free only after that record's sector has been
released. With bm_rd_ready held high and the next descriptor valid in the table, nrz_rx_ready is then low for at
most 5.0 us after the last transfer of the record that completes the window. The derivation is in the
specification.

Band-read mode
--------------

The block starts in write mode. Firmware requests a band read by setting CTRL.BAND_READ. The block then closes
write intake at the next sector boundary (a sector whose word 0 has been taken is completed first), sends every
staged sector and logs it, then enters read mode. On entry it sets IRQ_STATUS.READ_READY and STATUS.READ_MODE
and starts fetching read descriptors at RD_NEXT. All six banks serve the release window in read mode.

The band is done when the window has been closed by the ``last_in_band`` descriptor and every descriptor of the band
has been released, and the last word of the band's last sector has been taken on bm_rd. This is not the release of
the ``last_in_band`` descriptor itself, which may have any LBA in the band. The block then sets
IRQ_STATUS.BAND_DONE, clears CTRL.BAND_READ and STATUS.READ_MODE within 8 core_clk cycles after the edge that takes
that word, and write intake opens again if CTRL.WRITE_ENABLE is 1. A bank is never held by both directions at once.
A band read requested in the first cycle after BAND_DONE starts with an empty window.

The block starts a band read when it sees CTRL.BAND_READ at 1 in write mode. Once started, a band read ends
only at band done or by core reset. A write of 0 to CTRL.BAND_READ clears the bit but does not cancel the band
read, and neither does a cpu reset. Once a band read has started, the block waits until it has seen
CTRL.BAND_READ at 0 in write mode before it can start another. A write of BAND_READ 1 acknowledged at or before
the cpu_clk edge at which band done clears the bit is absorbed by the clear, and one acknowledged later starts
the next band read. That edge is the first cpu_clk edge after the core_clk edge at which read mode ends, 1 or 2
core_clk edges later. From revision 3 on a cpu reset during a band read leaves WRITE_ENABLE at 0, so write
intake stays closed after band done until the firmware writes WRITE_ENABLE 1.

Band-cache port and hazard lookup
---------------------------------

bc_push with bc_start_lba and bc_count adds a pending write that covers the LBAs ``start <= LBA < end``, with
``end = start + count`` computed in 49 bits when the push is taken, so a range never wraps. A count of 0 adds an
entry that occupies a place and never matches. bc_retire frees the oldest entry, whatever its range. The table
has HAZARD_ENTRIES places, 24 as built. bc_full therefore rises at 22 committed places, and a band cache
that keeps to the rule below can have 24 writes pending. The count is not readable in any register.

Each sector is looked up once, with its LBA against every valid entry. It hits when any entry has
``start <= LBA < end``. A hit holds the sector as described for the write port.

bc_full is high while the valid entries plus the pushes still in the two register stages are at least
HAZARD_ENTRIES - 2, and during core reset (see Resets at the ports). Retires still in the register stages are
not counted. bc_full comes from a register, so it changes just after a rising edge. When it rises after edge E,
a push sampled at E + 1 is still taken, and pushes sampled at E + 2 and every later edge while bc_full stays
high are not allowed. A band cache that registers bc_full once before acting on it meets this. The two places
of margin cover the push in flight at E and that at E + 1, so no push is lost while the band cache keeps to the
rule. A retire is allowed at any time.

Requests that meet in the hazard tracker:

===================================================== ==================================================================
Case                                                  Outcome
===================================================== ==================================================================
Push and retire sampled at one edge                   Both are done. The retire frees the oldest entry of the table as
                                                      it stood before the push. A full table then takes the push
                                                      without overflow, and an empty table ignores the retire
                                                      (RETIRE_EMPTY is set) and takes the push.
Push sampled at or before the edge that samples       Seen by that sector's lookup
word 0
Push sampled after that edge                          Not seen by the first lookup. If the first lookup hit, a later
                                                      repeated lookup sees it. If it missed, the sector goes on.
Retire sampled at or before the edge that samples     Applied before that sector's lookup
word 0
Retire with an empty table                            Ignored, sets IRQ_STATUS.RETIRE_EMPTY
Push with HAZARD_ENTRIES valid entries                Dropped, sets IRQ_STATUS.PUSH_OVERFLOW. Reached only if the band
                                                      cache ignores bc_full.
===================================================== ==================================================================

For the testbench: an overlapping push sampled 3, 2 or 1 cycles before the edge that samples word 0, or at that
edge, stalls the sector. One sampled a cycle after that edge does not, and word 1 is then taken exactly four
edges after word 0. With pushes at every edge from an empty table and the band cache stopping at E + 2, the
table holds exactly HAZARD_ENTRIES entries and PUSH_OVERFLOW stays clear.

Record format and CRC
---------------------

A record is header word 0, header word 1, 512 data words and a 32-bit CRC.

=========== ================================================================================================
Word        Content
=========== ================================================================================================
header 0    ``{format[15:0], lba[47:0]}``, format from the FORMAT register (reset 16'h4D46)
header 1    ``{24'h0, band_seq[7:0], write_count[31:0]}``, band_seq from the BAND_SEQ register
data        bm_wr_data words 0 to 511 in order
CRC         32 bits over header 0, header 1 and the 512 data words
=========== ================================================================================================

The CRC register is initialised to the seed, each 64-bit word is fed most significant bit first, the polynomial
is 0x04C11DB7 and nothing is reflected or inverted. For each bit, from bit 63 down to bit 0 of each word, the
feedback is ``crc[31] ^ word[bit]``, the register shifts left by one, and the polynomial is XORed in when the
feedback is 1. The CRC sent is the register after the last data word.

The seed folds the 48-bit LBA into 32 bits: ``seed = lba[31:0] ^ {16'h0, lba[47:32]}``. The transmitter uses
the sector's LBA. The checker uses the tag, which is ``header0[47:0]`` as received.

On NRZ, each 64-bit word is sent as four transfers, bits [63:48] first and [15:0] last. The CRC follows as
[31:16] and then [15:0]. A record is therefore ``2 + 512`` words of four transfers and two more, which is
2,058 transfers. Numbering the transfers from 1, header 0 is transfers 1 to 4, header 1 is 5 to 8, data
word j is ``9 + 4j`` to ``12 + 4j``, and the CRC is 2,057 and 2,058.

Check values from the reference model (data pattern "count" is word j = ``j * 64'h0001_0001_0001_0001``):

================== ======== ======== ============ ============ ========
LBA                Data     band_seq write_count  Seed         CRC
================== ======== ======== ============ ============ ========
48'h000000000064   count    8'h01    32'h00000000 32'h00000064 05AEE4C5
48'h123456789ABC   random   8'h5A    32'h00000007 32'h56788888 546CE492
48'hFFFFFFFFFFFF   all ones 8'hFF    32'hFFFFFFFF 32'hFFFF0000 CD7C8CB8
48'h000000000000   zero     8'h00    32'h00000001 32'h00000000 515CB5E7
================== ======== ======== ============ ============ ========

The words of these records are in the CRC vector file of the test cases. The model gives the "random"
pattern, and format is 16'h4D46 in every case.

The checker computes three flags for each record:

* ``crc_error`` is 1 when the CRC recomputed from the tag's seed over the received header and data words
  differs from the received CRC.
* ``misdirected`` is 1 when the tag LBA differs from the LBA of the record's descriptor. A record written for
  another LBA therefore has a good CRC and is misdirected.
* ``framing_error`` is 1 when the record was closed before its 2,058th transfer, by an early nrz_rx_start, by
  a transfer lost to a full buffer, or by a reset. Both other flags are then 0.

The checker does not compare the format field or the band sequence.

Descriptor table
----------------

The table has 256 entries of 64 bits, ``{status[7:0], band_seq[7:0], lba[47:0]}``.

===== ============== ===========================================================================================
Bit   Name           Meaning
===== ============== ===========================================================================================
0     valid          The entry holds a descriptor
1     last_in_band   Last descriptor of a band, closes the release window
2     done           The verdict has been written (read) or the sector has been sent (write log)
3     misdirected    Verdict flag
4     crc_error      Verdict flag
5     framing_error  Verdict flag, or a write sector lost to a reset
6     write_log      Entry written by the write log
7     reserved       0
===== ============== ===========================================================================================

Entries 0 to 127 are read descriptors. Firmware writes them with valid 1 and done 0, in the order of the
records that will arrive. They form a ring consumed in order from entry 0 after core reset, and RD_NEXT gives
the next one to fetch. The window fetches an entry when it is valid and not done. An entry that is not ready is
read again every 32 core_clk cycles. Fetching runs only in read mode. After the verdict, the checker writes the
whole entry with the band sequence and LBA fetched earlier and the new status byte, so a released read
descriptor reads back with done 1.

Entries 128 to 255 are the write log, a ring from entry 128 after core reset (WLOG_NEXT gives the next entry,
and 255 wraps to 128). Each sent sector writes one entry, ``{status, band_seq, lba}`` with the band sequence
and LBA from the sector's header. The status is 8'h45 (valid, done, write_log) for a sector logged as sent, and
8'h65 (framing_error added) for a sector logged as lost to a reset (see Resets at the ports). Log entries are
written in the order of the records.

The table survives every reset. After a core reset the firmware rewrites the read descriptors it still needs,
since RD_NEXT and WLOG_NEXT start again from 0 and 128.

The table is not cleared at power-up either, so an entry that has never been written can read as a ready
descriptor (valid 1 and done 0). In read mode the window fetches every entry from RD_NEXT on until it has
fetched the band's ``last_in_band`` descriptor. Firmware therefore writes every descriptor of a band before it
sets CTRL.BAND_READ, and writes an entry whose descriptor comes only later with valid 0 first.

The table has one port, and four requesters share it. In order of priority they are the checker (status
write-back), the release window (prefetch read), the write log (write) and the register port (read or write).
One access is made per core_clk cycle. When two requests meet on one entry in one cycle, the one of higher
priority is done first and the other in a later cycle.

============================================ ===================================================================
Requests on one entry in one cycle           Outcome
============================================ ===================================================================
checker write and register read              The register read returns the verdict status
checker write and register write             The register's value lands last and stays
prefetch read and register write             The prefetch gets the entry as it was. The window keeps that copy,
                                             and the checker writes it back with the verdict later.
write log write and register read            The register read returns the new log entry
write log write and register write           The register's value lands last and stays
checker and prefetch                         Never on one entry (the checker writes only fetched entries)
checker or prefetch and write log            Never on one entry (entries 0 to 127 against 128 to 255)
============================================ ===================================================================

The firmware must not rewrite a read descriptor between its fetch and its release, because the write-back
overwrites it.

The register port reaches an entry through DESC_INDEX, DESC_LO and DESC_HI, and moves all 64 bits in one table
access in each direction:

* Read: write DESC_INDEX, read DESC_LO, read DESC_HI. The DESC_LO read copies the whole entry into a snapshot
  in one access and returns bits [31:0]. The DESC_HI read returns bits [63:32] of the snapshot, even if the
  entry has changed since.
* Write: write DESC_INDEX, write DESC_LO, write DESC_HI. The DESC_LO write only stages bits [31:0]. The DESC_HI
  write commits ``{wdata, staged}`` to entry DESC_INDEX (as it is at that moment) in one access. A DESC_LO write
  alone changes nothing in the table, and a second DESC_HI write commits the same staged half again.

A DESC_LO read or DESC_HI write is acknowledged only after its table access, so its reg_ack comes later than
that of other registers (see Register port).

Register port
-------------

The port is four-phase. The requester raises reg_req with reg_write, reg_addr and reg_wdata and holds them
until reg_ack rises. reg_ack is high for exactly one cpu_clk cycle, and for a read reg_rdata is valid in that
cycle. The requester drops reg_req in the cycle after reg_ack and may raise it again one cycle later.

There is no fixed latency. Outside a cpu reset, reg_ack comes within 4 cpu_clk cycles after the edge that
first samples reg_req high. A DESC_LO read or DESC_HI write needs the core domain, and outside a core reset it is
acknowledged within 32 cpu_clk cycles. During a core reset it waits and completes after the core is released.

Addresses are byte addresses of 32-bit registers at multiples of 4, and reg_addr[1:0] is ignored. An unmapped
address reads 0, and writes to it or to read-only registers are ignored. Unused bits read 0. reg_rdata is not
defined for writes.

Register map
~~~~~~~~~~~~

===== ================== ====== ============= ================================================================
Addr  Name               Access Reset         Fields
===== ================== ====== ============= ================================================================
0x00  ID                 RO     32'h4D465404  Block identifier, [7:0] the revision (see Revisions)
0x04  CTRL               RW     0             [0] WRITE_ENABLE, [1] BAND_READ (clears itself at band done, and
                                              a write of 0 clears it without ending a band read). Reset
                                              32'h00000001 in revisions 0 to 2
0x08  STATUS             RO     32'h00000002  [0] READ_MODE, [1] WRITE_IDLE, [2] BC_FULL, [3] HAZARD_STALL,
                                              [6:4] banks in use
0x0C  IRQ_STATUS         W1C    0             [0] VERDICT, [1] MISDIRECTED, [2] CRC_ERROR, [3] FRAMING_ERROR,
                                              [4] RETIRE_EMPTY, [5] PUSH_OVERFLOW, [6] READ_READY,
                                              [7] BAND_DONE, [8] RECORD_CUT (from revision 1)
0x10  IRQ_ENABLE         RW     0             Same bits as IRQ_STATUS
0x14  FORMAT             RW     32'h00004D46  [15:0] format field of header 0
0x18  BAND_SEQ           RW     0             [7:0] band sequence of header 1
0x1C  WRITE_COUNT        RO     0             [31:0] write count of the next sector's header
0x20  DESC_INDEX         RW     0             [7:0] table entry for DESC_LO and DESC_HI
0x24  DESC_LO            RW     0             Write: stage bits [31:0]. Read: snapshot entry DESC_INDEX,
                                              return [31:0].
0x28  DESC_HI            RW     0             Write: commit ``{wdata, staged}`` to entry DESC_INDEX. Read:
                                              snapshot [63:32].
0x2C  RD_NEXT            RO     0             [6:0] next read descriptor to fetch
0x30  WLOG_NEXT          RO     32'h00000080  [7:0] next write-log entry
0x34  CNT_MISDIRECTED    RO     0             [15:0] verdicts with misdirected
0x38  CNT_CRC_ERROR      RO     0             [15:0] verdicts with crc_error
0x3C  CNT_FRAMING_ERROR  RO     0             [15:0] verdicts with framing_error and write sectors lost
0x40  CNT_SECTORS_SENT   RO     0             [31:0] write sectors logged as sent (status 8'h45)
0x44  CNT_SECTORS_READ   RO     0             [31:0] sectors released on bm_rd, counted at the edge that takes
                                              word 511
0x48  CNT_RECORD_CUT     RO     0             [15:0] read records cut in the read channel (from
                                              revision 1, unmapped in revision 0)
===== ================== ====== ============= ================================================================

The reset values are those of revision 4. ID and CTRL differ in the earlier revisions (see Revisions). CTRL,
IRQ_STATUS, IRQ_ENABLE, FORMAT, BAND_SEQ and DESC_INDEX, with the DESC_LO stage and the DESC_HI snapshot, are
cleared by cpu reset. From revision 3 on FORMAT and BAND_SEQ are cleared two cpu_clk cycles after the others (see
A word 0 met by cpu_rst_n). STATUS, WRITE_COUNT, RD_NEXT, WLOG_NEXT and the counters live in the core domain and
are cleared by core reset. The STATUS reset value is the one read after core reset, once BC_FULL has fallen.
Counters wrap at their width.

STATUS fields:

* READ_MODE is 1 from the entry into read mode to band done.
* WRITE_IDLE is 1 when no write sector is being taken, staged, or sent and not yet logged.
* BC_FULL reads a copy of bc_full that changes only at core_clk edges. The core reset sets the copy at the third
  core_clk edge after core_rst_n falls, or the fourth when the pin falls close to an edge, and from then until the
  next reset the copy equals bc_full.
* HAZARD_STALL is 1 while a sector is held by a hazard.
* Banks in use counts the banks held by either direction (0 to 6). A write sector holds its bank from its word 0
  to its write-log entry, and a read record holds its bank from the start of its record at the core side until
  its sector has been read out of the bank.

IRQ_STATUS bits are set by events and cleared by writing 1. A bit set by an event in the same cycle as a write
that clears it stays set. Events that come closer together than one cpu_clk cycle may set a bit once, and every
event sets its bit.

============= ============================================ ==================================================
Bit           Set by                                       Level changes at (core_clk)
============= ============================================ ==================================================
VERDICT       Every verdict on bm_vd                       The edge at which bm_vd_valid rises
MISDIRECTED   A verdict with misdirected                   The edge at which bm_vd_valid rises
CRC_ERROR     A verdict with crc_error                     The edge at which bm_vd_valid rises
FRAMING_ERROR A verdict with framing_error, or a write     The edge at which bm_vd_valid rises for a
              sector logged as lost to a reset             verdict, and within 2 edges after its log entry is
                                                           written for a lost write sector
RETIRE_EMPTY  A retire with an empty hazard table          Two edges after the edge that samples bc_retire
PUSH_OVERFLOW A push dropped because the hazard table is   Two edges after the edge that samples bc_push
              full
READ_READY    The entry into read mode                     One edge before STATUS.READ_MODE rises
BAND_DONE     Band done                                    Within 4 edges after the edge that takes the
                                                           band's last bm_rd word
RECORD_CUT    A read record cut in the read channel (from  As given in Records cut in the read channel
              revision 1)
============= ============================================ ==================================================

Each event changes a level in the core domain, which the register file takes by the rule given for RECORD_CUT
(see Records cut in the read channel, Requests that meet), at the edge in the table or one edge later where a
second event of the same kind is held back. The counters take every event at once, so a held-back event can
set its bit one cpu_clk cycle after its count loads.

reg_irq is ``|(IRQ_STATUS & IRQ_ENABLE)`` through one register, so it follows a change one cpu_clk cycle later.

Resets at the ports
-------------------

Each reset pin is asserted low for at least 400 ns, and every clock runs during a reset. A reset is asserted
and released in each domain whose flops it clears through a three-stage synchroniser on that domain's clock.
In scan_mode the pins act directly. The specification derives the minimum length and gives the reasons.

While the logic behind a port is in reset, the port takes no transfer. Inputs sampled then are ignored, and the
outputs hold the reset values of the port tables. bc_full is the exception that is set at once by the
core_rst_n pin itself.

A reset of one domain alone does the following.

========== =========================================================================================================
Reset      Outcome
========== =========================================================================================================
core_rst_n Clears the core domain: write intake, the hazard table, staging, the tx sequencer, both gearboxes, the
           checker, the release window, the descriptor pointers, WRITE_COUNT, the counters and the event toggles. It
           also clears both ends of both elastic buffers. Sectors being taken, staged or sent are lost and not
           logged. Read records in banks are lost without a verdict. On the south edge, nrz_tx_valid drops even
           inside a record, so the read channel sees the record cut, and nrz_rx_ready goes low and a record arriving
           is dropped. bc_full is high from the assertion of the pin, and STATUS.BC_FULL from the third or fourth
           core_clk edge after it (see Register map). The register port keeps working, and core-domain registers
           read their reset values. Because the event toggles return to 0, a core reset alone can set the IRQ_STATUS
           bits whose toggles it finds at 1, so the firmware clears IRQ_STATUS after a core reset. After release the
           block is in write mode, and if CTRL.BAND_READ is still 1 it starts a new band read from read descriptor
           0. After an odd number of band dones since the last core reset, the register file takes the band-done
           toggle's return to 0 as a band done, which clears CTRL.BAND_READ and sets IRQ_STATUS.BAND_DONE, so a band
           read requested before the reset is not started again.
rc_rst_n   Clears the rc domain (the NRZ port logic) and both ends of both elastic buffers with their mark queues.
           nrz_tx_valid and nrz_rx_ready go low, and from revision 2 on nrz_rx_ready goes low one rc_clk edge before
           the NRZ read port stops taking transfers. A write sector whose record had started into the write elastic
           buffer and had not been logged as sent is logged with framing_error within 8 rc_clk plus 24 core_clk
           cycles after the pin falls, and its bank is freed (the sector is lost). The NRZ write port takes
           transfers until the reset has passed its synchroniser, and the report of a take needs two rc_clk edges
           and the core_clk synchroniser. A sector whose last transfer the pins take less than 3 rc_clk cycles
           before the pin falls, or after it, can therefore be logged with framing_error although the read channel
           took the whole record, and its entry can be written before the pins take that transfer. Outside this
           window the outcome is fixed. A sector whose last transfer was taken 3 or more rc_clk cycles before the
           pin falls is logged as sent, and one whose last transfer was not taken is logged as lost. Staged sectors
           whose records had not started stay in their banks and are sent after the release. From revision 2 on
           every read record whose first transfer the pins took, and whose end the core side had not delivered, gets
           a framing_error verdict on its own descriptor and is released in order. Revisions 0 and 1 differ here
           (see below). The buffer-manager, band-cache and register ports keep working.
cpu_rst_n  Clears the register file. reg_ack and reg_irq go low, and CTRL, IRQ_ENABLE, FORMAT and BAND_SEQ return
           to their reset values. From revision 3 on CTRL.WRITE_ENABLE returns to 0, so write intake closes. A sector
           whose word 0 has been taken is completed, and no word 0 is taken until the firmware writes
           WRITE_ENABLE 1. FORMAT and BAND_SEQ return to their reset values only two cpu_clk cycles later, after
           intake has closed, so every sector whose word 0 the block takes carries the FORMAT and BAND_SEQ that
           the firmware last wrote before the reset (see A word 0 met by cpu_rst_n). In revisions 0 to 2
           WRITE_ENABLE returns to 1 and the port stays open, so the sectors taken after the reset carry the
           reset FORMAT and BAND_SEQ until the firmware writes them again. A band read in progress goes on. A
           descriptor write that the core had already performed stays, and one it had not begun is dropped,
           never half written. The other ports keep working.
========== =========================================================================================================

All three together clear the whole block. From revision 3 on write intake then also stays closed until the
firmware writes WRITE_ENABLE 1, as after every reset that includes cpu_rst_n, power-up among them.

A read record met by rc_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From revision 2 on the block decides at the pins. It takes a read record when the pins sample nrz_rx_valid and
nrz_rx_start high at an rc_clk edge where nrz_rx_ready is high. When rc_rst_n asserts, nrz_rx_ready falls one
rc_clk edge before the NRZ read port and the writing end of the read elastic buffer freeze, so every transfer
taken at the pins reaches the buffer. The reset then gives the following outcome.

* Every record that the pins took, and whose end the core side had not delivered when the reset reached it, is
  closed by the reset with one error END. It gets exactly one verdict, framing_error, on its own descriptor and
  in descriptor order, and it counts in CNT_RECORD_CUT and sets RECORD_CUT. This holds for a record whose
  transfers are still arriving, for a record whose END was already written into the buffer but not delivered,
  and for a record whose START still waits in the buffer behind an earlier record's END. While the read channel
  keeps to nrz_rx_ready, one reset closes at most two records.
* A record whose end the core side had delivered before the reset keeps its own verdict, even when that verdict
  comes after the reset.
* A record started at an edge where nrz_rx_ready is low is refused, as at any other time, and gets no verdict.
* A reset that finds no record taken at the pins gives no END, no verdict and no count.
* Every record after the reset takes its own descriptor. The band read ends with BAND_DONE once the window is
  empty, and write intake opens again at band done without a core reset.

Let q be the rc_clk edge at which the first stage of the reset's rc_clk synchroniser takes the low pin, and p
the core_clk edge at which the first stage of its core_clk synchroniser takes it, each one edge later if that
stage resolves late. Let s be the core_clk edge at which the read elastic buffer's core end first sees its rc
end frozen, two or three core_clk edges after q+6. s comes 83 to 123 ns after the pin falls at 80 MHz, and at
most 223 ns after it at 40 MHz. The reset then runs as follows:

=========== ======== =============================================================================================
Edge        Clock    Seen at the ports and in the registers
=========== ======== =============================================================================================
q+2         rc_clk   nrz_rx_ready falls just after this edge. A first transfer sampled at q+2 is still taken.
q+3         rc_clk   The NRZ read port freezes. Transfers offered from this edge on are ignored until the release.
p+4         core_clk CNT_RECORD_CUT counts the first record whose START the core side had already read, and each
                     further such record two edges after the one before
p+5         core_clk bm_vd_valid with framing_error for that record, one edge after its count (two for a record
                     whose first transfer had not been popped at the core side)
p+5 or p+6  cpu_clk  IRQ_STATUS[8] is set at the first cpu_clk edge after p+4
p+7 or p+8  cpu_clk  reg_irq rises if IRQ_ENABLE[8] is set
s+3         core_clk CNT_RECORD_CUT counts the first record whose START was still queued or crossing, and each
                     further one two edges after the one before
s+5         core_clk bm_vd_valid with framing_error for that record
s+4 or s+5  cpu_clk  IRQ_STATUS[8] is set, unless p+4 has set it already
s+6 or s+7  cpu_clk  reg_irq rises, likewise
=========== ======== =============================================================================================

In design review E1's probe case (a band of three, LBAs 60h to 62h, and rc_rst_n low for 400 ns from the rc_clk
edge after the pins take the first transfer of 61h), 60h has its last transfers and its END still in the buffer,
and 61h's START waits behind that END. 60h is counted at p+4 and gets framing_error on the band's first
descriptor at p+5. 61h is counted at s+3 and gets framing_error on the second at s+5. CNT_RECORD_CUT rises by
two. The read channel sends 62h after the release, and it takes the third descriptor. The band ends with
BAND_DONE and RD_NEXT one past its last descriptor, and write intake opens again.

The read channel needs nothing but nrz_rx_ready at its own pins to follow a reset:

* A record whose first transfer it sent at an edge where nrz_rx_ready was high has been taken. It gets its
  verdict and is not sent again, even when the reset cut it after one transfer.
* A record whose start it offered while nrz_rx_ready was low was refused. It is sent again once nrz_rx_ready
  rises after the release, and takes the descriptor that it would have taken before.
* Transfers that it sends while the port is in reset are ignored.

From revision 2 on the firmware needs no recovery of its own. Each cut record shows as a framing_error verdict with
RECORD_CUT, and its sector leaves on bm_rd with undefined words. After BAND_DONE the firmware reads the cut
records' LBAs again in a band read of their own, if it needs their data.

Requests that meet at an rc reset:

================================================== ===============================================================
Case                                               Outcome
================================================== ===============================================================
First transfer at the last edge with nrz_rx_ready  Taken. The record is closed by the reset and gets framing_error
high (q+2)                                         on its own descriptor.
First transfer offered at q+3                      Refused. The record is sent again after the release.
Reset during a record's last transfers, its END    The END is not delivered. The reset's error END closes the
already written into the buffer                    record, which gets framing_error and counts as a cut.
END delivered at the core side by p+2              The record keeps its own verdict, and the reset gives no END.
A record open and the next one's START queued      Two error ENDs in order, two framing_error verdicts on the two
behind its END (design review E1)                  descriptors, and CNT_RECORD_CUT counts two, at p+4 and s+3.
Two resets in a row                                The second reset closes only records taken at the pins after
                                                   the first was released, and with none it gives no END. Each
                                                   pulse needs its minimum length, and the time between them
                                                   has no minimum.
rc_rst_n in write mode                             nrz_rx_ready is already low, so no read record is met and no
                                                   END is given. Write sectors are logged as the rc_rst_n row
                                                   of Resets at the ports gives.
core_rst_n during rc_rst_n                         The core reset's outcome holds. Read records in flight are
                                                   lost without a verdict or a count, and the band read ends.
cpu_rst_n during rc_rst_n                          The cuts are counted in CNT_RECORD_CUT, and IRQ_STATUS[8] only
                                                   as given for a cut during cpu_rst_n (see Records cut in the
                                                   read channel).
rc_clk changing zone                               Not allowed. rc_rst_n must not assert while rc_clk is stopped
                                                   or switching (integration notes, Changing rc_clk between zones).
================================================== ===============================================================

Revisions 0 and 1
^^^^^^^^^^^^^^^^^

In revisions 0 and 1, rc_rst_n drops a read record whole when the record's first transfer has not yet reached the
core side as the reset takes effect there. The read elastic buffer writes no END at a reset, so the record gets
no verdict, sets no interrupt bit, counts in no counter, and leaves its descriptor to the next record. In the
testbench the core side reads a record's first transfer about 95 ns after the pins take it at 80 MHz, and about
140 ns at 40 MHz. A record that started less than that before the reset, or during it, is therefore dropped,
and the read channel cannot tell on which side of this window its record fell.

When the read channel goes on with the band's next records, the band read cannot complete:

* Each later record is checked against the descriptor before its own. It is reported misdirected unless the two
  LBAs are equal, and its sector is released with that descriptor's LBA.
* The band's last descriptor never gets a record and keeps done at 0. BAND_DONE never comes, STATUS.READ_MODE
  and CTRL.BAND_READ stay 1, and write intake stays closed.
* RD_NEXT has passed every descriptor of the band, so it runs one descriptor ahead of the verdicts.

Firmware that finds ID[7:0] at 0 or 1 recognizes the case and recovers as follows:

#. After an rc_rst_n during a band read, or when BAND_DONE is late, wait until the read channel has sent the
   band's remaining records and the last one's verdict is due (see Verdict).
#. If BAND_DONE has not come and a descriptor of the band that RD_NEXT has passed still reads done 0, a record
   was dropped. Every verdict of the band from the reset on is then void, and so is every sector released with
   one of them.
#. Read the counters that are still needed, then have core_rst_n asserted for at least 400 ns. The core reset
   ends the band read and clears RD_NEXT and the counters. No write sector is lost, since none is in flight in
   read mode.
#. Clear IRQ_STATUS and write the band's read descriptors again from entry 0, as after every core reset.
#. Read CTRL. A CTRL write cannot clear BAND_READ in these revisions, so after the core reset the block may
   already have started the band read again from read descriptor 0 (see Resets at the ports). If BAND_READ
   reads 0, set it. Then read the whole band again.

A word 0 met by cpu_rst_n
~~~~~~~~~~~~~~~~~~~~~~~~~

From revision 3 on the block closes write intake at a cpu reset before it clears the header fields. The register
file's reset clears CTRL.WRITE_ENABLE, and FORMAT and BAND_SEQ take a reset of their own, which asserts two cpu_clk
edges later, once bm_wr_ready can no longer offer a word 0. That reset is released together with the rest of the
register file. The rule at the pins follows from it. After cpu_rst_n alone, every sector whose word 0 the block
takes carries in its headers the FORMAT and BAND_SEQ that the firmware last wrote before the reset.

Let C be the cpu_clk edge at which the last stage of the cpu reset synchroniser takes the low pin. C is the third
cpu_clk edge after the pin falls, or the fourth if the first stage resolves late. The edges below count core_clk
cycles, so C+2 and C+4 are the next two cpu_clk edges.

=========== ======== =============================================================================================
Edge        Clock    Seen at the ports and in the registers
=========== ======== =============================================================================================
C           cpu_clk  The register file is in reset from just after this edge, FORMAT and BAND_SEQ excepted. reg_ack
                     and reg_irq are low, and CTRL reads 32'h00000000 once the port is open again.
C+1         core_clk Write intake samples WRITE_ENABLE at 0
C+2         cpu_clk  bm_wr_ready is low for word 0 from just after this edge. A word 0 can therefore be taken at C,
                     C+1 or C+2, wherever bm_wr_ready was high before the edge.
C+3         core_clk The headers of a word 0 taken at C+2 load, the last that can
C+4         cpu_clk  FORMAT and BAND_SEQ return to 16'h4D46 and 0 just after this edge
=========== ======== =============================================================================================

At the pins this gives the following:

* A sector whose word 0 was taken at C+2 or earlier is completed, and its headers carry the values written
  before the reset. bm_wr_ready stays high to its word 511, or, when the sector is held by a hazard, rises
  again once the sector has passed its lookup.
* No word 0 is taken after C+2 until the firmware writes WRITE_ENABLE 1 after the release. The next sector then
  carries the FORMAT and BAND_SEQ written since the release, or their reset values if the firmware wrote none.
* The write path, the read path and the band cache are not reset. Sectors already staged are sent and logged.

Requests that meet at a cpu reset:

=================================================== ===============================================================
Case                                                Outcome
=================================================== ===============================================================
Word 0 offered at C+3 or any later edge             Waits with bm_wr_valid high until the firmware writes
                                                    WRITE_ENABLE 1 after the release
CTRL write of WRITE_ENABLE 1 after the release      bm_wr_ready rises just after the second core_clk edge after the
                                                    edge of its reg_ack, so an offered word 0 is taken at the third
                                                    if a bank is free, the block is in write mode and no band read
                                                    is pending
cpu_rst_n in read mode or during a band read        The band read goes on and ends with BAND_DONE. CTRL.BAND_READ
                                                    reads 0 after the release, and write intake stays closed
                                                    after band done until the firmware writes WRITE_ENABLE 1.
cpu_rst_n at band done                              As above. A BAND_DONE that comes while the register file is in
                                                    reset sets no IRQ_STATUS bit, so the firmware reads
                                                    STATUS.READ_MODE after the release to learn whether the band
                                                    read has ended.
cpu_rst_n with core_rst_n                           The core reset's outcome holds and no sector is in flight
                                                    after it. Write intake opens only after the firmware's CTRL
                                                    write, as after power-up.
cpu_rst_n with rc_rst_n                             Both outcomes hold, each as given for the reset alone
=================================================== ===============================================================

The pin's minimum of 400 ns covers the five cpu_clk cycles from its fall to C+4. In scan_mode the pin drives the
reset of FORMAT and BAND_SEQ directly, as it drives the rest of the register file's.

In revisions 0 to 2 FORMAT, BAND_SEQ and CTRL are all cleared at C, and WRITE_ENABLE returns to 1. Write intake
stays open through the reset, so a word 0 taken at C or later carries the reset FORMAT and BAND_SEQ, and so does
every sector taken until the firmware has written them again. A band rewritten in that time carries band
sequence 0, older than the band's own.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

A reset ends at the rising edge of its pin. In the first cycle after that, every port behind the reset is still
closed, because the release passes a three-stage synchroniser and the port register. A port takes no transfer
before the fourth rising edge of its clock after the pin rises, and is open by the eighth edge if its other
conditions hold. The south ports need both ends of their elastic buffer released. nrz_tx is released within 8
rc_clk plus 8 core_clk edges, and a staged sector's record then starts within the bound given in NRZ write port.
nrz_rx_ready, which also waits for the read buffer's linked flag, rises within 18 rc_clk plus 8 core_clk edges.

========== ============ ================================================================================================
Reset      Port         First cycle after the pin rises, and after
========== ============ ================================================================================================
core_rst_n bm_wr        bm_wr_ready is low and an offered word waits. The port opens when the core is released, in
                        write mode with CTRL.WRITE_ENABLE 1.
core_rst_n bc           bc_full is high and the band cache must not push. A retire is ignored. bc_full falls when the
                        tracker and the east stages are released, and a push and a retire sampled in the first cycle
                        with bc_full low are both taken (the retire first, so with the empty table it sets
                        RETIRE_EMPTY).
core_rst_n bm_rd, bm_vd bm_rd_valid and bm_vd_valid are low. Nothing is released before new records arrive.
core_rst_n nrz_tx,      nrz_tx_valid and nrz_rx_ready are low until both ends of the elastic buffers are released and
           nrz_rx       there is a staged sector or a reserved bank.
rc_rst_n   nrz_tx,      As above. The first record after the release starts with nrz_tx_start, and the first read
           nrz_rx       record must wait for nrz_rx_ready.
cpu_rst_n  reg          reg_ack is low. A request raised in the first cycle is held by the requester and acknowledged
                        after the release, within 8 cpu_clk cycles plus the normal latency. A request in flight when
                        the register file enters reset gets no reg_ack. If the requester keeps reg_req high through
                        the reset, the request is performed after the release, like one raised in the first cycle. A write of FORMAT,
                        BAND_SEQ or CTRL takes effect at the edge of its reg_ack, since FORMAT and BAND_SEQ leave
                        reset with the rest of the register file (design review RV3-4).
cpu_rst_n  bm_wr        From revision 3 on bm_wr_ready is low for word 0 and an offered word 0 waits until the firmware
                        writes WRITE_ENABLE 1, alone or with core_rst_n, power-up included. The port is then open by
                        the eighth core_clk edge after the edge of that write's reg_ack, if its other conditions
                        hold, so the bound counts from the firmware's CTRL write and not from the pin (see A word 0
                        met by cpu_rst_n). In revisions 0 to 2 the port stays open through cpu_rst_n alone.
========== ============ ================================================================================================

Records cut in the read channel
-------------------------------

Releases 1.4, 2.0, 2.1 and 2.2 are revisions 1 to 4 of the block. Each has one interrupt bit and one counter
more than revision 0, which tell a read record that was cut inside the block's read path from one that the read
channel ended short and from one that arrived whole and failed its CRC or its LBA compare. From revision 2 on the
block also closes every read record that rc_rst_n meets after the pins took its first transfer (see A read record
met by rc_rst_n). Revisions 3 and 4 keep revision 2's read path and its record-cut event. The section Revisions
lists every difference.

Events
~~~~~~

CNT_RECORD_CUT counts, and IRQ_STATUS.RECORD_CUT is set by, every END mark that the read elastic buffer
delivers to the core side with its error flag. Such an END closes a read record that lost transfers inside the
block:

* A record with a transfer lost to a full read elastic buffer (see NRZ read port), however it ends, at its
  2,058th transfer, after 64 idle rc_clk cycles or at an early nrz_rx_start. This includes a record whose
  transfers were all lost.
* A record that rc_rst_n cuts. From revision 2 on this is every record whose first transfer the pins took and
  whose END the core side had not delivered (see A read record met by rc_rst_n), and one reset can close more than
  one. In revision 1 it is the record whose first transfer the core side had read and whose end it had not.


Nothing else counts. A record that arrives whole, with or without crc_error or misdirected, a record that the read
channel ends short without a lost transfer, and a refused record do not. A write sector lost to rc_rst_n counts in
FRAMING_ERROR and CNT_FRAMING_ERROR as in revision 0, and not here. When rc_rst_n finds no read record, nothing
counts. Revision 1 then raises the read buffer's error flag without an END, and the later revisions raise
nothing.
core_rst_n counts nothing, because it clears the counter.

Every record that counts here also gets a framing_error verdict, since it delivers fewer than 2,058 transfers.
Firmware therefore tells the records apart as follows:

================================================= ================ ================ ==========================
Record                                            Verdict          FRAMING_ERROR    RECORD_CUT, CNT_RECORD_CUT
================================================= ================ ================ ==========================
Whole, CRC and tag good                           no flag          no               no
Whole, failed its CRC or its LBA compare          crc_error or     no               no
                                                  misdirected
Ended short by the read channel, no transfer lost framing_error    yes              no
Cut by rc_rst_n or by transfers lost in the block framing_error    yes              yes
================================================= ================ ================ ==========================

Neither the verdict nor the descriptor status marks a cut, so firmware finds the cut record by order. The count
of a cut loads one core_clk edge before bm_vd_valid rises for the record, or two edges before for a record
with no transfer delivered. IRQ_STATUS.RECORD_CUT is therefore set at the same cpu_clk edge as the record's
VERDICT and FRAMING_ERROR bits or one cpu_clk cycle earlier, and a read of CNT_RECORD_CUT made after the
verdict's interrupt already includes the cut. Over a band read, CNT_FRAMING_ERROR less CNT_RECORD_CUT counts
the records that the read channel ended short, since no write sector is sent in read mode.

For rc_rst_n from revision 2 on, the edges of each count, verdict, IRQ_STATUS[8] and reg_irq are those of the
table in A read record met by rc_rst_n. Revision 1 has only its rows from p+4 to p+8, for the one record whose
first transfer the core side had read at or before edge p+2 and whose end it had not. A record whose first
transfer the pins took less than about 95 ns before edge p+2 at 80 MHz (140 ns at 40 MHz), or later, is dropped
whole there.


For lost transfers, the count changes one core_clk edge after the core side reads the record's END, which comes
after every transfer before it.

Requests that meet
~~~~~~~~~~~~~~~~~~

A cut reaches the register file as a change of level in the core domain, which the register file compares at
each cpu_clk edge with the level it saw at the edge before. A change at one of the two core_clk edges before a
cpu_clk edge counts at that cpu_clk edge, and a change at the cpu_clk edge itself counts at the next one. In the
table, E is the cpu_clk edge at which reg_ack rises, which is the edge that performs a register access.

=================================================== ===============================================================
Case                                                Outcome
=================================================== ===============================================================
A cut and a write of 1 to bit 8 in one cycle        Bit 8 stays set. A cut counted at E - 2 or E - 1 (core_clk
                                                    edges) keeps the bit set through the write, and one counted at
                                                    E sets it at E + 2. A cut counted before E - 2 but after the
                                                    firmware's read of IRQ_STATUS is cleared by the write before
                                                    the firmware has seen bit 8 set. The count keeps every cut, so
                                                    the firmware reads CNT_RECORD_CUT after it clears bit 8 and
                                                    compares it with the value it read last.
A cut and a read of CNT_RECORD_CUT in one cycle     The read returns the count before E. A cut counted at E - 1 is
                                                    included, and one counted at E is not and shows in the next
                                                    read. All 16 bits load at one edge, so a read never returns a
                                                    mix of the old and new values. The count runs ahead of
                                                    IRQ_STATUS[8], so a read of the count made after bit 8 was
                                                    read as set always includes the cut that set it.
Two cuts closer than one cpu_clk cycle              Cannot happen. The read elastic buffer delivers nothing in the
                                                    cycle after an END, so two ENDs are at least two core_clk cycles
                                                    apart, one cpu_clk cycle. From revision 2 on an END of a
                                                    reset also waits for a cycle without an END, so the two cuts
                                                    of one reset are as far apart. At that spacing, which ENDs
                                                    waiting in the buffer behind a slow core side also reach, each
                                                    cut counts at its own cpu_clk edge. CNT_RECORD_CUT counts both,
                                                    and IRQ_STATUS[8] is set by the first.
A cut during cpu_rst_n                              Counted in CNT_RECORD_CUT, but not set in IRQ_STATUS[8]. The
                                                    first cpu_clk edge after the release only takes the level, so
                                                    a cut counted before that edge shows in the count alone, and
                                                    one counted at or after it sets the bit.
A cut during core_rst_n                             None is counted, since the counter is held at 0.
A cut and rc_rst_n                                  The reset's own cuts (above) are the only ones, one in
                                                    revision 1 and one for each record it closes from
                                                    revision 2 on.
                                                    The read buffer then delivers nothing until both its ends are
                                                    released.
=================================================== ===============================================================

Resets
~~~~~~

========== =========================================================================================================
Reset      Outcome for RECORD_CUT and CNT_RECORD_CUT
========== =========================================================================================================
core_rst_n CNT_RECORD_CUT reads 0 from two or three core_clk cycles after the pin falls. Its event level returns to
           0 as well, and that change sets IRQ_STATUS[8] when the count was odd. The exception is a cut counted at
           the core_clk edge just before the clear when that edge is a cpu_clk edge, which the register file never
           sees. IRQ_ENABLE[8] keeps its value, so reg_irq can rise. The firmware clears IRQ_STATUS after a core
           reset, as for the other bits.
rc_rst_n   Each read record that the reset closes is counted as a cut (see Events). The count and bit 8 are
           otherwise kept.
cpu_rst_n  IRQ_STATUS[8] and IRQ_ENABLE[8] return to 0 and reg_irq goes low. CNT_RECORD_CUT keeps counting, so the
           firmware compares it with its value from before the reset to find cuts made during the reset.
========== =========================================================================================================

The first access after each reset:

========== =========================================================================================================
Reset      First access after the pin rises
========== =========================================================================================================
core_rst_n The register port keeps working through a core reset. A read of CNT_RECORD_CUT returns 0, and stays 0
           at least until a read record has arrived after the release. IRQ_STATUS[8] reads as the reset left it,
           and a write of 1 clears it.
rc_rst_n   The register port keeps working. A read of CNT_RECORD_CUT includes each of the reset's cuts from the
           edge at which it is counted (p+4 and later, or s+3 and later, see A read record met by rc_rst_n).
cpu_rst_n  The first request is acknowledged after the release (see First cycle after a reset). ID reads
           the revision's value (see Revisions), IRQ_ENABLE[8] reads 0, IRQ_STATUS[8] reads 0 unless a cut
           was counted at or after the first cpu_clk edge after the release, and CNT_RECORD_CUT reads every cut
           since the last core reset. A write of 1 to IRQ_ENABLE[8] takes effect at the edge of its reg_ack.
========== =========================================================================================================

Revisions
---------

The low byte of ID gives the revision. Release 1.3.1 and every release before it are revision 0, release 1.4 is
revision 1, release 2.0 is revision 2, release 2.1 is revision 3 and release 2.2 is revision 4. No revision
changes a port, a clock, the 2,058 rc_clk cycles of a record or the 515 core_clk cycles of a sector at the
write port, and only these registers and outcomes differ:

======================= ================== ================== ================== ================== ==================
Item                    Revision 0         Revision 1         Revision 2         Revision 3         Revision 4
                        (to release 1.3.1) (release 1.4)      (release 2.0)      (release 2.1)      (release 2.2)
======================= ================== ================== ================== ================== ==================
ID                      32'h4D465400       32'h4D465401       32'h4D465402       32'h4D465403       32'h4D465404
CTRL after cpu reset    32'h00000001       As revision 0      As revision 0      32'h00000000       As revision 3
Write intake after      Open               As revision 0      As revision 0      Closed until the   As revision 3
cpu_rst_n                                                                        firmware writes
                                                                                 WRITE_ENABLE 1
FORMAT and BAND_SEQ at  Cleared with the   As revision 0      As revision 0      Cleared two        As revision 3
cpu_rst_n               register file                                            cpu_clk cycles
                                                                                 later, after
                                                                                 intake has closed
CTRL write of           Leaves BAND_READ   As revision 0      As revision 0      As revision 0      Clears BAND_READ,
BAND_READ 0             at 1                                                                        and the band read
                                                                                                    goes on
CTRL write of           Leaves BAND_READ   As revision 0      As revision 0      As revision 0      Absorbed by the
BAND_READ 1 at the      at 1 in write                                                               clear
cpu_clk edge of band    mode, and no band
done's clear            read starts
bm_wr_ready for word    High every other   As revision 0      As revision 0      As revision 0      High at every
511 when no word 0 may  edge until the                                                              edge until the
follow                  word is taken                                                               word is taken
Write-log entry of a    When the record's  As revision 0      As revision 0      As revision 0      After the pins
sent sector and the     last transfer                                                               take the record's
bank free               leaves the write                                                            last transfer
                        buffer, up to five
                        transfers before
                        the pins take it,
                        so an rc_rst_n can
                        lose a sector
                        logged as sent
Two events of one kind  RETIRE_EMPTY,      As revision 0      As revision 0      As revision 0      Every event sets
one core_clk cycle      PUSH_OVERFLOW and                                                           its bit
apart                   FRAMING_ERROR may
                        stay clear
STATUS.BC_FULL          bc_full itself,    As revision 0      As revision 0      As revision 0      A copy set by the
                        set at once by                                                              synchronised core
                        core_rst_n                                                                  reset
IRQ_STATUS[8]           Reads 0, a write   RECORD_CUT, write  As revision 1      As revision 1      As revision 1
                        is ignored         1 to clear
IRQ_ENABLE[8]           Reads 0, a write   Enable of          As revision 1      As revision 1      As revision 1
                        is ignored         RECORD_CUT, reset
                                           0
reg_irq                 ``|(IRQ_STATUS     ``|(IRQ_STATUS     As revision 1      As revision 1      As revision 1
                        [7:0] & IRQ_ENABLE [8:0] & IRQ_ENABLE
                        [7:0])``           [8:0])``
0x48                    Unmapped, reads 0  CNT_RECORD_CUT,    As revision 1      As revision 1      As revision 1
                                           RO, [15:0], reset
                                           0
Record at rc_rst_n      Dropped whole,     As revision 0      Closed with        As revision 2      As revision 2
                        without a verdict,                    framing_error on
                        unless the core                       its own descriptor
                        side had read its                     when the pins took
                        first transfer                        its first transfer
======================= ================== ================== ================== ================== ==================

ID[31:8] is 24'h4D4654 in every revision. Firmware that may run on more than one revision reads ID after every
cpu reset and acts on ID[7:0]:

* It uses RECORD_CUT and CNT_RECORD_CUT only when ID[7:0] is 1 to 4.
* It keeps the recovery of a dropped read record for ID[7:0] 0 and 1.
* On 3 and 4 it writes FORMAT, BAND_SEQ and then CTRL with WRITE_ENABLE 1 after every cpu reset, power-up
  included. The same writes are harmless on the earlier revisions, where WRITE_ENABLE is already 1, so firmware
  can make them on every revision.
* On every revision it requests a band read only in write mode, after the BAND_DONE of the band before. On 4 an
  earlier request is absorbed by band done's clear. On 0 to 3 one that meets the clear leaves BAND_READ at 1 in
  write mode with no band read started, which no CTRL write can clear and a cpu reset does.

Reading 0x48 tells nothing, since revision 0 reads 0 there, as the later revisions do before their first cut.
Firmware written for revision 0 runs on revisions 1 and 2 with two differences. A write of all ones to IRQ_ENABLE
also enables RECORD_CUT, and a write of 8'hFF to IRQ_STATUS leaves RECORD_CUT set, so IRQ_STATUS is cleared with
32'h1FF or all ones. From revision 2 on its recovery of a dropped record never finds one, since every descriptor
of the band gets its verdict. Revisions 3 and 4 also need the CTRL write after every cpu reset, and firmware that
never writes WRITE_ENABLE 1 leaves write intake closed for good.
