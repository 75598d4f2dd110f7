Reset-time loads behind mixed clock gates
=========================================

Every clock gate whose registers have a reset also opens while that reset is held (design review V2). Six
gates of the RTL also clock registers without a reset, which then load whatever their data input shows during
the reset. The read elastic buffer and the write elastic buffer are two instances of one unit, so the
synthesized netlist has seven such gate instances of 223 (``make reset-read-gates``, which fails if the count
changes). We show below that none of these registers is read before its first normal load after a reset, and
``make reset-read-sim`` checks it in every bench run.

Registers and reading conditions
--------------------------------

Each register is read only under a qualifier that the unit's reset clears. In every row the qualifier is set
only at or after the edge of the register's own normal load, so after a reset it stays false until that load.

=================================  ==========================================  ============  ==========================================================
Gate (enable without reset term)   Registers without reset                     Read when     Why the qualifier waits for the load
=================================  ==========================================  ============  ==========================================================
u_checker.u_descriptor_gate        descriptor_lba, descriptor_band_seq,        close         close needs open, which is cleared by the reset and set
(take)                             descriptor_last, descriptor_index                         only by take, the descriptor's own load.
u_checker.u_verdict_gate           check_index, check_entry                    check_req     check_req is cleared by the reset and set by close, the
(close)                                                                        and grant     same edge that loads them. Their data come from the
                                                                                             descriptor, which close finds loaded.
u_checker.u_verdict_gate           bm_vd_index, bm_vd_misdirected,             bm_vd_valid   bm_vd_valid is cleared by the reset and set by close at the
(close)                            bm_vd_crc_error                                           same edge.
u_framer.u_first_word_gate         word0_hold                                  feed_word0    feed_word0 is cleared by the reset and follows word_first,
(word_first)                                                                                 the load, two edges later.
u_rd_gearbox.u_gather_gate         gathered, three 16-bit lanes                word_valid    transfer is cleared by the reset and counts accepts, and the
(accept)                                                                       or crc_valid  first accept after the reset needs rx_first (in_record is
                                                                                             cleared). A word is read at the fourth transfer of a group,
                                                                                             after three accepts have filled all lanes, and the CRC
                                                                                             reads the lowest lane at the 2,058th.
u_wr_ingress.u_sector_gate         lookup_lba                                  lookup_armed  lookup_started and lookup_armed are cleared by the reset
(word_first)                                                                                 and follow word_first, the load. The hazard tracker
                                                                                             registers its compare, and the hit is used only while
                                                                                             lookup_armed is high.
u_ebw, u_ebr .u_write_take_gate    macro_write_addr, macro_write_data          macro write   macro_write_enable is cleared with write_clear_n and
(write_take)                                                                   enable        follows write_take, the load, at the same edge.
=================================  ==========================================  ============  ==========================================================

No other logic reads these registers. The values loaded during the reset therefore never reach the
descriptor table, the track-buffer banks, the elastic-buffer macros, the CRC or a port while its valid is high.

The check
---------

``tests/reset_read/`` puts one tracker beside each register group, bound into the top, with the unit's own
load and reading condition taken from the RTL. A tracker clears its written flag while the group's reset is
held, the releasing edge included, and sets it at a normal load. A read while the flag is clear fails the run.
The verdict registers count as written only if the descriptor was, and each lane of ``gathered`` only if the
lane below it was, because they load from those. The summary fails a missing run, a register that no run read,
and a bench failure that is not listed.

``make reset-read-sim`` runs the twelve listed bench runs and the zone run in the four-state simulator at 16
entries and with ``FMT_HAZARD_ENTRIES=24``:

=====================================  =========  ==========  ==========  =======  ===========
Register                               Runs read  Reads (16)  Reads (24)  Resets   Early reads
=====================================  =========  ==========  ==========  =======  ===========
u_checker descriptor                   11         90          90          24       0
u_checker check_index, check_entry     11         90          90          24       0
u_checker bm_vd_* port                 11         90          90          24       0
u_framer word0_hold                    10         73          64          24       0
u_rd_gearbox gathered[15:0]            11         44,401      44,401      24       0
u_rd_gearbox gathered[31:16]           11         44,319      44,319      24       0
u_rd_gearbox gathered[47:32]           11         44,319      44,319      24       0
u_wr_ingress lookup_lba                10         331         292,622     24       0
u_ebw macro write stage                10         114,759     94,179      34       0
u_ebr macro write stage                11         177,474     177,474     34       0
=====================================  =========  ==========  ==========  =======  ===========

Resets count assertions of the group's reset over the 13 runs. The elastic buffers see rc_rst_n as well.
Both sizes end with ``RESET READ PASS: 10 registers, 13 runs``, in about 40 s each.

At 24 entries the bench's hazard run fails by itself, with or without the trackers, because the bench still
fills a table of 16 entries (``bench pushed into a full hazard table`` and a time-out). The run is listed as a
bench miss at 24 in the make target. Its trackers still ran to the time-out with no early read, and the
summary fails once that run passes, so that the listing is removed.

The bad case
------------

``make reset-read-sim-bad`` copies the framer with ``feed_word0`` set at reset instead of cleared, so the
first cycle after a reset feeds the CRC the word that the reset-time load left in word0_hold. The bench run
regs passes the copy, since the next first word reseeds the CRC. With the trackers the same run fails::

    ERROR: tests/reset_read/reset_read_register.sv:36: reset read: u_framer word0_hold read before its first
    load after reset (load 0, read 1)

What it does not cover
----------------------

* The check covers the states that the runs reach. The table above is the argument for every state, and the
  tracker would fail a run that broke it.
* Shift mode opens every gate and loads every register from the chain. Capture after a shift is not a
  functional state and is not checked.
* The two groups whose enables read an input port (bm_rd_data on bm_rd_ready and nrz_tx_data on
  nrz_tx_ready) can load during a reset without sharing a gate with reset registers. They are covered by the
  design review's G4, not by these trackers.
* tag_lba in the checker has no reset and a gate that stays closed during a reset, so it keeps its last
  value. It is read only when a record completes, after its own load at word 0 of that record.
