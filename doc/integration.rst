Integration notes
=================

Moraine-FMT is one flat hard block that sits between the buffer manager on its north edge and the read channel
on its south edge. These notes list what the chip top must provide and keep. Port-level behaviour is in the
interface note, and the reasons behind each rule are in the specification.

Clocks
------

========= ============= =============== ===================================================================
Clock     Frequency     Source          What the top must keep
========= ============= =============== ===================================================================
core_clk  117.5 MHz     SoC generator   Primary clock of the block
cpu_clk   58.75 MHz     Same generator  Divided by 2 from core_clk, rising edges aligned with core_clk at the
                                        block pins. Paths between the two are timed both ways with no
                                        synchroniser, so the top's skew between the two pins counts against
                                        them.
rc_clk    40 to 80 MHz  Read channel    Asynchronous to the others, changed by zone. The block is timed at
                                        80 MHz.
scan_clk  25 MHz        Test controller Used only with scan_mode at 1
========= ============= =============== ===================================================================

The block's own trees are built to one insertion delay of at most 2.7 ns (planned 2.3 ns at the slow corner)
with at most 0.6 ns of skew within a domain. cpu_clk's tree is built to core_clk's insertion delay, so the two
stay aligned inside the block when they are aligned at the pins.

Every clock must run during a reset, because each reset is asserted and released through synchronisers on the
clocks of the domains it clears. A reset given while rc_clk is stopped does not reach the rc domain.

Resets
------

core_rst_n, cpu_rst_n and rc_rst_n are active low and may be asserted and released at any time, alone or
together, with no order between them. Each must be held low for at least 400 ns. The length covers three-stage
synchronisers at rc_clk 40 MHz and the crossings and handshakes that each reset clears.

* core_rst_n also clears the rc ends of the elastic buffers and cuts a record in flight on nrz_tx.
* rc_rst_n also clears the core ends of the elastic buffers. Sectors whose record had started and was not yet
  fully sent are logged as lost.
* cpu_rst_n clears only the register file.
* bc_full rises at once with core_rst_n and falls after the block is released.

In scan_mode the reset pins act directly on the flops and must be held high while scan_clk runs.

Band cache
----------

* The band cache must clear its pending-write list with core_rst_n. A core reset empties the block's hazard
  table, so a pending write kept across it would no longer hold back overlapping sectors, and later retires
  would free the wrong entries.
* The band cache must stop pushing by the second rising edge after bc_full rises, and push again only once it
  has fallen. A push at the first edge is still taken, so the band cache may register bc_full once before
  acting on it. The threshold leaves room for the pushes in flight, so no push is lost.
* bc_retire frees the oldest pending write. The band cache retires in the order it pushed.

Read channel
------------

* The read channel must honour nrz_rx_ready at record boundaries. It may not start a record (nrz_rx_start with
  nrz_rx_valid) while nrz_rx_ready is low. A start made while nrz_rx_ready is low is refused and its record is
  lost. Inside a record it sends regardless of nrz_rx_ready.
* Gaps inside a record must be shorter than 64 rc_clk cycles, since a longer gap closes the record as short.
* Records must come back in the order of the read descriptors that firmware wrote for the band.
* On nrz_tx, nrz_tx_valid stays high from the first transfer of a record to its last, except when a reset cuts
  the record. The read channel may hold nrz_tx_ready low at any time.
* nrz_rx_ready can stay low for up to 5.0 us after a record when the block's six banks are full and the buffer
  manager takes sectors at full rate. The read channel must be able to wait that long between records.

Firmware
--------

The block starts in write mode with CTRL.WRITE_ENABLE set. A band read follows these steps:

#. Write one read descriptor for each record of the band, from RD_NEXT on in the order the records will arrive
   (entries 0 to 127 form a ring). A band has at most six records. Each entry is ``{status, band_seq, lba}``
   with status valid set, done clear and last_in_band set on the band's last entry. Nothing of the band is
   released before its last descriptor has been written, unless the band has six. Write DESC_INDEX, then DESC_LO, then DESC_HI, which commits
   the whole entry.
#. Enable the interrupts needed in IRQ_ENABLE (at least READ_READY and BAND_DONE).
#. Set CTRL.BAND_READ. Write intake closes at the next sector boundary and staged sectors are sent first.
#. Wait for READ_READY, then let the read channel send the band's records.
#. Handle VERDICT, MISDIRECTED, CRC_ERROR and FRAMING_ERROR as they come. The verdicts are also in each
   descriptor's status and in the counters.
#. Wait for BAND_DONE. CTRL.BAND_READ is then clear and write intake reopens.
#. Clear IRQ_STATUS by writing ones.

Firmware must not rewrite a read descriptor between its fetch and its release. After a core reset alone it
clears IRQ_STATUS, since the reset can set event bits, and rewrites the read descriptors it still needs, because
RD_NEXT starts again from entry 0. Sent write sectors are logged in entries 128 to 255, from WLOG_NEXT.

Scan
----

scan_mode is static. The top ties it to 0 in functional use and changes it only with the clocks stopped. With
scan_mode at 1, all three functional clocks are replaced by scan_clk and the chains shift while scan_en is 1.
scan_en is also the test enable of every clock gate.

========= ========== ================================ ==================================
Chain     Clock      Input                            Output
========= ========== ================================ ==================================
0 to 5    core_clk   scan_in[0] to scan_in[5]         scan_out[0] to scan_out[5]
6         cpu_clk    scan_in[6]                       scan_out[6]
7         rc_clk     scan_in[7]                       scan_out[7]
========= ========== ================================ ==================================

No chain crosses a domain. In shift mode the tester's budget is 16 ns (40% of the scan_clk period) on scan_in
and on scan_out.

Port budgets
------------

These budgets are locked, and the block meets them at its pins against the clock of each interface.

=========== ================ =========== ======================== ============================
Prefix      Clock            Input delay Output delay             Note
=========== ================ =========== ======================== ============================
``bm_``     core_clk         0.4 / 3.4   3.4                      0.5 ns hold at the neighbour
``nrz_``    rc_clk (80 MHz)  0.8 / 5.6   5.6
``reg_``    cpu_clk          8.5         8.5
``bc_``     core_clk         3.8         3.8
=========== ================ =========== ======================== ============================

Delays are in ns, given as minimum / maximum where the two differ. Every data port is registered at the pin,
except bm_rd_ready and nrz_tx_ready, which drive the load enable of their port's output registers directly and
are held to the same budgets.

Pin edges
---------

====== ======================================= =============================================================
Edge   Ports                                   Place
====== ======================================= =============================================================
North  ``bm_`` (buffer manager)                In the gap between the descriptor table and bank 0
South  ``nrz_`` (read channel)                 Between the two elastic buffers
West   Clocks, resets, scan, ``reg_``          Between the write elastic buffer and the descriptor table
East   ``bc_`` (band cache)                    Along the central channel
====== ======================================= =============================================================

The exact pin order is written by the flow with the hand-off views.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes, a VDD and VSS pair of 3.2 um every 75.6 um across
the block. The top connects them with its own TopMetal2 straps, and TopMetal2 over the block belongs to the top.
Inside the block the grid uses Metal1 rails and horizontal Metal5 stripes, and signals use Metal1 to Metal5.

The block keeps its static drop within 3% of 1.2 V (36 mV) per rail, measured from its TopMetal1 pins. The top's
own drop adds to it, so the top must budget its share of the chip's limit on top of the block's.

Hand-off views
--------------

This section is to be filled by the flow. ``make gds`` builds the block's GDS, and ``make views`` builds the
other hand-off views.

=========== =============== =========================================================
View        Make target     File
=========== =============== =========================================================
GDS         make gds        to be filled by the flow
LEF         make views      to be filled by the flow
Liberty     make views      to be filled by the flow
Netlist     make views      to be filled by the flow
SPEF        make views      to be filled by the flow
SDC         make views      to be filled by the flow (one file for each mode)
=========== =============== =========================================================
