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
core_clk  130 MHz       SoC generator   Primary clock of the block, 7.692 ns
cpu_clk   65 MHz        Same generator  Divided by 2 from core_clk (15.384 ns), rising edges aligned with
                                        core_clk at the block pins. Paths between the two are timed both
                                        ways with no synchroniser, so the top's skew between the two pins
                                        counts against them.
rc_clk    40 to 80 MHz  Read channel    Asynchronous to the others, changed by zone. The block is timed at
                                        80 MHz.
scan_clk  25 MHz        Test controller Used only with scan_mode at 1
========= ============= =============== ===================================================================

Release 2.2 is revision 4 of the block, a new synthesis and layout of its RTL in release 2.0's outline, pins and pin
order, with the same clocks, constraints, port budgets and limits, and with the spare cells placed as in release
2.0. What the firmware sees of it is in Register revisions. Release 2.1 is revision 3, made in metal alone on the
final routed block of release 2.0. It kept release 2.0's cells, fill included, and changed only wires and vias.
Release 2.0 is revision 2. Its RTL is new, and it is synthesized and laid out anew in release 1.3.1's outline, pins
and pin order, with the same clocks, constraints, port budgets and limits. Release 1.3 was the first to run core_clk
at 130 MHz, where releases 1.0 to 1.2 ran it at 117.5 MHz (8.51 ns) and cpu_clk at 58.75 MHz. Release 1.3.1
superseded release 1.3 with a new layout of the same RTL, and release 1.4 is a functional ECO on release 1.3.1's
routed block. Releases 1.4 and 1.3.1 build from commit e36f50e, where ``make signoff`` builds both. Release 2.0's
make builds revision 2 alone. Releases 2.1 and 2.0 build from commit 95b9e32, where ``make signoff`` builds release
2.0 and then revision 3 on its routed block, and signs off both. From release 2.2 on ``make signoff`` builds
revision 4 alone.

A figure in these notes names the run that made it. Those of release 1.3.1 come from its record run at commit
17ef597, which passed the sign-off, those of release 1.4 from its record run at commit 98489c5, and those of
release 2.0 from its record run at commit cb7b3f0. Those of release 2.1 are in its own record (record *Release
2.1*). Release 2.2 is laid out anew, and the figures of its layout come from its record run at commit 135ae7f.

The block's own trees are built to one insertion delay of at most 2.7 ns with at most 0.6 ns of skew within a
domain. cpu_clk's tree is built to core_clk's insertion delay, so the two stay aligned inside the block when
they are aligned at the pins. Since release 1.1 the trees also branch at the clock gates inside the block
(232 in release 1.3.1), which the top never sees. The track-buffer banks' clock pins are fed from tree
buffers that lead their registers slightly (0.1 ns in release 1.3.1, 0.2 ns in the record run of release 1.3),
inside the block's own skew. The mean arrival at the port registers, which the port budgets count from, was
this in the record run of release 2.2 at commit 135ae7f (release 2.0's record run at cb7b3f0 for comparison):

========  =========  ========  =========  ================
Clock     slow (ns)  typ (ns)  fast (ns)  slow, 2.0 (ns)
========  =========  ========  =========  ================
core_clk  2.366      1.495     1.001      2.154
cpu_clk   2.410      1.501     0.999      2.124
rc_clk    2.441      1.535     1.045      2.186
scan_clk  2.393      1.507     1.011      2.176
========  =========  ========  =========  ================

Every clock must run during a reset, because each reset is asserted and released through synchronisers on the
clocks of the domains it clears. A reset given while rc_clk is stopped does not reach the rc domain.

Skew between core_clk and cpu_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths between core_clk and cpu_clk are timed both ways inside the block with the two clocks aligned at
their pins. Whatever skew the top leaves between the two pins comes out of the slack of these paths. If cpu_clk
arrives later than core_clk, the hold slack from core_clk to cpu_clk and the setup slack from cpu_clk to core_clk
shrink by the same amount. If it arrives earlier, the other two shrink. ``make domain-skew`` times the paths
between the two domains at each corner from a sign-off run and derives the budget. These are the figures of the
record run of release 1.3.1 at commit 17ef597, at 130 MHz (release 1.3's record run at 3c8deb2 for comparison):

=================  =================  ================  ===============  ===============  ==============
Corner             Launch, capture    Setup slack (ns)  Hold slack (ns)  Setup, 1.3 (ns)  Hold, 1.3 (ns)
=================  =================  ================  ===============  ===============  ==============
slow 1.08 V 125 C  core_clk, cpu_clk  3.126             0.906            3.401            0.969
slow 1.08 V 125 C  cpu_clk, core_clk  1.592             1.003            1.705            1.113
typ 1.20 V 25 C    core_clk, cpu_clk  4.811             0.553            4.846            0.638
typ 1.20 V 25 C    cpu_clk, core_clk  4.040             0.582            4.066            0.552
fast 1.32 V -40 C  core_clk, cpu_clk  5.747             0.355            5.693            0.418
fast 1.32 V -40 C  cpu_clk, core_clk  5.330             0.359            5.339            0.283
=================  =================  ================  ===============  ===============  ==============

The slacks already contain the 50 ps hold uncertainty. We keep back another 50 ps for the difference between
timing the block alone and timing it flat in the top. The top may therefore let cpu_clk arrive up to 0.305 ns
later or 0.309 ns earlier than core_clk at the block's pins, at every corner (release 1.3 allowed 0.368 and
0.233 ns in its record run, release 1.2 0.329 and 0.286 ns, release 1.1 0.314 and 0.256 ns, release 1.0 0.363
and 0.244 ns). Both limits come from hold at the fast corner, so they hold at 117.5 MHz as well. A top built
for release 1.3 that lets cpu_clk arrive more than 0.305 ns late must tighten its balance for 1.3.1. The flow's
hold repairs give these paths 0.15 ns more margin than the others for this purpose.

Release 1.4 (revision 1) narrows the late side: its new paths from CNT_RECORD_CUT's counter (core_clk) into the
register file's read data (cpu_clk) have 0.283 ns of hold at the fast corner, so the top may let cpu_clk
arrive up to 0.233 ns later or 0.309 ns earlier than core_clk at the pins. ``make domain-skew`` on the record
run of release 1.4 at commit 98489c5 gives, from core_clk to cpu_clk, setup 2.624, 4.483 and 5.458 ns and hold
0.742, 0.457 and 0.283 ns at the slow, typical and fast corners, and from cpu_clk to core_clk setup 1.572,
4.029 and 5.323 ns and hold 1.009, 0.586 and 0.359 ns. A top built for release 1.3.1 that lets cpu_clk arrive
more than 0.233 ns late must tighten its balance for revision 1.

Release 2.0 (revision 2) is laid out anew, so its budget comes from its own record run. Its goal is at least
release 1.3.1's 0.305 ns on the late side.

``make domain-skew`` on the record run of release 2.0 at commit cb7b3f0 gives:

=================  =================  ================  ===============
Corner             Launch, capture    Setup slack (ns)  Hold slack (ns)
=================  =================  ================  ===============
slow 1.08 V 125 C  core_clk, cpu_clk  3.660             0.905
slow 1.08 V 125 C  cpu_clk, core_clk  1.099             1.245
typ 1.20 V 25 C    core_clk, cpu_clk  5.099             0.576
typ 1.20 V 25 C    cpu_clk, core_clk  3.680             0.713
fast 1.32 V -40 C  core_clk, cpu_clk  5.876             0.392
fast 1.32 V -40 C  cpu_clk, core_clk  5.050             0.424
=================  =================  ================  ===============

So the top may let cpu_clk arrive up to 0.342 ns later or 0.374 ns earlier than core_clk at the pins of release
2.0, more than release 1.3.1's 0.305 and 0.309 ns. Both limits come from hold at the fast corner, the late one
from core_clk's registers into the register file's read data. The flow's hold repairs give the paths between the
two clocks 0.28 ns more margin than the others since release 2.0 (0.15 ns before), because revision 2's first
layout with the old margin left only 0.212 ns for cpu_clk late.

Release 2.1 (revision 3) keeps release 2.0's clock trees, and its two new flops join an ungated cpu_clk leaf net
by metal. Its own sign-off measures the allowance again on the changed layout and holds the late side to at
least 0.305 ns. The record of release 2.1 gives both limits. Release 2.2 (revision 4) has clock trees of its
own, and ``make domain-skew`` on its record run at commit 135ae7f gives:

=================  =================  ================  ===============
Corner             Launch, capture    Setup slack (ns)  Hold slack (ns)
=================  =================  ================  ===============
slow 1.08 V 125 C  core_clk, cpu_clk  2.654             0.988
slow 1.08 V 125 C  cpu_clk, core_clk  1.010             1.327
typ 1.20 V 25 C    core_clk, cpu_clk  4.522             0.620
typ 1.20 V 25 C    cpu_clk, core_clk  3.572             0.750
fast 1.32 V -40 C  core_clk, cpu_clk  5.535             0.401
fast 1.32 V -40 C  cpu_clk, core_clk  4.955             0.443
=================  =================  ================  ===============

So the top may let cpu_clk arrive up to 0.351 ns later or 0.393 ns earlier than core_clk at the pins of release
2.2, both above release 2.0's 0.342 and 0.374 ns.

Changing rc_clk between zones
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

rc_clk drives only the NRZ ports and the rc ends of the two elastic buffers. Every path into the core domains
crosses a Gray-coded pointer or a held level through a two-stage synchroniser, so the block works at any
rc_clk frequency from 40 to 80 MHz without a reset, and the core side sees a change only as a change in rate.
The block is timed at 80 MHz, and the neighbour's budgets on the ``nrz_`` ports are absolute (5.6 ns), so they
hold at every slower zone too.

The top and the read channel must keep the following while rc_clk changes frequency:

* Change only between records, with nrz_tx_valid low and no record in progress on nrz_rx. In read mode
  nrz_rx_ready must also be high. In write mode it stays low, and no read record can start.
* The switch must be free of glitches. No high or low phase may be shorter than 6.25 ns, the half period at
  which the block is timed.
* No rc_clk period may be longer than 25 ns (40 MHz) while nrz_rx_ready is low after a record start. The block
  signals a free bank by a low level of at least 8 core cycles (61.5 ns at 130 MHz) that the rc side must see,
  and a longer period or a stop can let it pass unseen, which leaves nrz_rx_ready low until the next reset.
* rc_clk may stop only in the state of the first item. In write mode, sectors then collect in the write
  elastic buffer and the staging banks until bm_wr_ready falls. Traffic resumes at the first edge after the
  clock restarts.
* rc_rst_n must not be asserted while rc_clk is stopped or switching, because it reaches the rc domain only
  through a synchroniser on rc_clk.

A record takes 25.7 us at 80 MHz and 51.5 us at 40 MHz. The write direction slows in proportion, and the
buffer manager sees it as a longer wait on bm_wr_ready.

The bench's zone run (``make zone-sim``) changes rc_clk from 12.5 ns to 25.0, 17.5, 20.0 and back to 12.5 ns
between read records, with write sectors in every zone, and stops it once for 3 us. A stop inside a read
record, against the third item, leaves nrz_rx_ready low until a reset, and ``make zone-sim-bad`` shows it.
Changes between write records in write mode are not simulated.

Speed grades
------------

Each layout is made once, for core_clk at 130 MHz. Its constraints take the grade from ``FMT_GRADE_MHZ``,
130 unless it names 117.5, which gives the clocks of releases 1.0 to 1.2 (core_clk 8.51 ns, cpu_clk 17.02 ns)
with the same uncertainty and data port budgets. One layout serves both grades:

=========  =================  =================  ==================  ======================================
Grade      core_clk, cpu_clk  Setup, func, slow  Hold, worst corner  Source
=========  =================  =================  ==================  ======================================
130 MHz    7.692, 15.384 ns   +0.360 ns          +0.144 ns (fast)    record run of release 1.3.1 at 17ef597
117.5 MHz  8.51, 17.02 ns     +1.178 ns          +0.144 ns (fast)    the same layout timed again at
                                                                     117.5 MHz (``--only timing``)
=========  =================  =================  ==================  ======================================

Release 2.2 gives +0.278 ns at 130 MHz in its record run at 135ae7f, and +0.856 ns at 117.5 MHz on the same
layout timed again (``FMT_GRADE_MHZ=117.5``, ``--only timing`` on the release run's layout), with +0.101 ns of hold
at the fast corner at both grades. Its worst path at 130 MHz is a bank read (bank 3,
``u_track_buffer.g_bank[3].u_sram.u_macro`` to ``pin_data[48]``), which has +1.096 ns at 117.5 MHz. There the
worst is the recovery of the bc_full port register from the core_rst_n pin, held by the reset pins' maximum delay.
Release 2.0 gave +0.403 ns at 130 MHz in its record run at cb7b3f0 and +1.221 ns at 117.5 MHz, on a bank read
at both (bank 4).

Release 1.3 gave +0.402 ns at 130 MHz and +1.129 ns at 117.5 MHz in its record run at 3c8deb2, and its
candidate 7e36bcd +0.343 ns and +1.123 ns. At 117.5 MHz the worst path of release 1.3.1 is the same bank read
(bank 2), with +1.178 ns, and the next a crossing bounded by its 5.0 ns maximum delay (+1.219 ns), which does
not follow the grade. Hold is the same at both grades, and so is the skew left to the top
between core_clk and cpu_clk. The hand-off views and constraints are written at 130 MHz. A top that runs the
slower grade may time the block with them, which only adds setup margin, or time it flat with the constraints
read at ``FMT_GRADE_MHZ=117.5``. The data ports' budgets are in ns and the same
at both grades, and only the scan ports' functional budgets, 40% of their chain's period, follow the grade.

Resets
------

core_rst_n, cpu_rst_n and rc_rst_n are active low and may be asserted and released at any time, alone or together,
with no order between them. Each must be held low for at least 400 ns. The length covers three-stage synchronisers
at rc_clk 40 MHz and the crossings and handshakes that each reset clears. From revision 2 on it also covers the
core end of the read elastic buffer, which stays frozen until it has seen the rc end frozen and has closed the
records met by the reset. That path needs 269 ns at 40 MHz with late synchronisers, and a shorter rc_rst_n pulse
can leave the two ends of the buffer out of step (see the specification, section Minimum length).

* core_rst_n also clears the rc ends of the elastic buffers and cuts a record in flight on nrz_tx.
* rc_rst_n also clears the core ends of the elastic buffers. Sectors whose record had started and had not been
  logged as sent are logged as lost, which can include a sector whose last transfer the read channel took just
  before the reset (interface note, Resets at the ports). From revision 2 on every read record that the pins
  took before nrz_rx_ready fell gets a framing_error verdict on its own descriptor, and the band read completes. In
  revisions 0 and 1 a read record can be dropped whole, and the band read then stalls until a core reset (see
  Firmware).
* cpu_rst_n clears only the register file. From revision 3 on it also closes write intake until the firmware
  writes CTRL.WRITE_ENABLE 1, and it clears FORMAT and BAND_SEQ only after intake has closed, so a sector never
  carries header fields that the reset has cleared. bm_wr_ready then stays low for word 0 after every cpu reset,
  power-up included, until the firmware has written CTRL (see Firmware).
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
* The block keeps 24 pending writes (HAZARD_ENTRIES as built since release 1.2, 16 in releases 1.0 and 1.1).
  bc_full rises once the valid entries and the pushes in flight reach 22, so a band cache that fills the
  table at one push a cycle gets exactly 24 pushes in. No register reports the count.

Read channel
------------

* The read channel must honour nrz_rx_ready at record boundaries. It may not start a record (nrz_rx_start with
  nrz_rx_valid) while nrz_rx_ready is low. A start made while nrz_rx_ready is low is refused and its record is
  lost. Inside a record it sends regardless of nrz_rx_ready.
* From revision 2 on the read channel decides at an rc reset from nrz_rx_ready at its pins alone. A record whose
  first transfer it sent with nrz_rx_ready high was taken, gets its verdict and is not sent again. A record
  that was refused is sent again after the release.
* Gaps inside a record must be shorter than 64 rc_clk cycles, since a longer gap closes the record as short.
* Records must come back in the order of the read descriptors that firmware wrote for the band.
* On nrz_tx, nrz_tx_valid stays high from the first transfer of a record to its last, except when a reset cuts
  the record. The read channel may hold nrz_tx_ready low at any time.
* With bands of at most six descriptors, nrz_rx_ready is low after the band's last record until the next band
  read. Only a band of more than six descriptors, which the firmware must not write, holds it low for up to
  5.0 us after a record when the block's six banks are full and the buffer manager takes sectors at full rate.

Firmware
--------

After every cpu reset, power-up included, the firmware brings the register file up in this order:

#. Read ID and take the revision from ID[7:0] (see Register revisions).
#. Write FORMAT and BAND_SEQ with the values that the next sectors must carry in their headers.
#. Write CTRL with WRITE_ENABLE 1 (32'h00000001), which opens write intake.

Revisions 3 and 4 need these steps. Their CTRL reads 32'h00000000 after a cpu reset and bm_wr_ready stays low for
word 0 until the CTRL write, so firmware that never writes WRITE_ENABLE 1 leaves the buffer manager waiting for
good. Each write takes effect at the edge of its reg_ack, also in the first cycle that the port is open, so the
first sector after the CTRL write carries the FORMAT and BAND_SEQ written before it. Revisions 0 to 2 leave a cpu
reset with WRITE_ENABLE set and take sectors at once, and those sectors carry the reset FORMAT and BAND_SEQ until
the firmware has written them. The same steps do no harm there.

Every write of CTRL also writes WRITE_ENABLE from bit 0, so the firmware keeps bit 0 at 1 in each CTRL write unless
it means to close intake. In revision 4 it writes BAND_READ from bit 1 as well, and a write of 0 there clears the
bit without ending a band read in progress. The block starts in write mode. A band read follows these steps:

#. Write one read descriptor for each record of the band, from RD_NEXT on in the order the records will arrive
   (entries 0 to 127 form a ring). A band has at most six records. Each entry is ``{status, band_seq, lba}``
   with status valid set, done clear and last_in_band set on the band's last entry. Nothing of the band is
   released before its last descriptor has been written, unless the band has six. Write DESC_INDEX, then DESC_LO, then DESC_HI, which commits
   the whole entry.
#. Enable the interrupts needed in IRQ_ENABLE (at least READ_READY and BAND_DONE).
#. Set CTRL.BAND_READ with WRITE_ENABLE kept at 1 (32'h00000003). Write intake closes at the next sector
   boundary and staged sectors are sent first.
#. Wait for READ_READY, then let the read channel send the band's records.
#. Handle VERDICT, MISDIRECTED, CRC_ERROR and FRAMING_ERROR as they come, and from revision 1 on RECORD_CUT.
   The verdicts are also in each descriptor's status and in the counters.
#. Wait for BAND_DONE. CTRL.BAND_READ is then clear and write intake reopens, since WRITE_ENABLE is 1.
#. Clear IRQ_STATUS by writing ones to all its bits (32'h1FF covers every revision).

The firmware requests the next band read only after it has seen BAND_DONE of the band before. In revision 4 an
earlier request is absorbed by band done's clear. In revisions 0 to 3 one that meets the clear leaves BAND_READ
at 1 in write mode with no band read started, which no CTRL write can clear and a cpu reset does (see the
interface note, section Revisions).

Firmware must not rewrite a read descriptor between its fetch and its release. After a core reset alone it
clears IRQ_STATUS, since the reset can set event bits, and rewrites the read descriptors it still needs, because
RD_NEXT starts again from entry 0. A band read requested before the core reset starts again from entry 0 only
while CTRL.BAND_READ still reads 1, since the reset clears the bit after an odd number of band dones (see the
interface note, section Resets at the ports). Sent write sectors are logged in entries 128 to 255, from WLOG_NEXT.

A cpu reset does not end a band read in progress, and CTRL.BAND_READ reads 0 after it. A BAND_DONE that comes
while the register file is in reset sets no IRQ_STATUS bit, so after the reset the firmware reads
STATUS.READ_MODE to learn whether the band read is still running. From revision 3 on write intake reopens at
its band done only once the firmware has written WRITE_ENABLE 1.

An rc_rst_n during a band read closes, from revision 2 on, every read record that the read channel had started
with nrz_rx_ready high, each with a framing_error verdict on its own descriptor and a count in CNT_RECORD_CUT. The
band read still ends with BAND_DONE, write intake reopens, and no core reset is needed. The firmware reads the cut
records again in a later band read if it needs their data. In revisions 0 and 1 the same reset can drop a read
record whole. The band read then never reaches BAND_DONE, and write intake stays closed until a core reset. The
interface note gives the outcome in each revision and the recovery that revisions 0 and 1 need, a core reset and
the whole band read again (section A read record met by rc_rst_n). From revision 1 on, a write of 1 that clears
RECORD_CUT can also clear a cut that the firmware has not yet seen in IRQ_STATUS, so the firmware reads
CNT_RECORD_CUT after it clears the bit and compares it with the value it read last.

Register revisions
~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.3.1 are revision 0 of the register map, release 1.4 is revision 1, release 2.0 is revision 2,
release 2.1 is revision 3 and release 2.2 is revision 4. No later revision changes a port or a clock, and these
registers and outcomes differ (the interface note, section Revisions, lists every difference):

======== ========== ================== ================== ================== ================== ==================
Address  Register   Revision 0         Revision 1         Revision 2         Revision 3         Revision 4
======== ========== ================== ================== ================== ================== ==================
0x00     ID         32'h4D465400       32'h4D465401       32'h4D465402       32'h4D465403       32'h4D465404
0x04     CTRL       Reset 32'h00000001 As revision 0      As revision 0      Reset 32'h00000000 As revision 3,
                    and a write of 0                                         and writes as      and a write of 0
                    leaves BAND_READ                                         revision 0         clears BAND_READ
                    at 1
0x08     STATUS     BC_FULL is bc_full As revision 0      As revision 0      As revision 0      BC_FULL is a copy
                    itself                                                                      set by the
                                                                                                synchronised core
                                                                                                reset
0x0C     IRQ_STATUS Bits [7:0]         Bit 8 RECORD_CUT   As revision 1      As revision 1      As revision 1, and
                                       added, write 1 to                                        every event sets
                                       clear                                                    its bit
0x10     IRQ_ENABLE Bits [7:0]         Bit 8 added, reset As revision 1      As revision 1      As revision 1
                                       0, and reg_irq
                                       includes bit 8
0x48     (none)     Unmapped, reads 0  CNT_RECORD_CUT,    As revision 1      As revision 1      As revision 1
                                       read-only, [15:0],
                                       cleared by core
                                       reset, wraps
(pins)   cpu_rst_n  Write intake stays As revision 0      As revision 0      Write intake       As revision 3
                    open, and sectors                                        closed until the
                    carry the reset                                          firmware writes
                    FORMAT and                                               WRITE_ENABLE 1.
                    BAND_SEQ until the                                       FORMAT and
                    firmware writes                                          BAND_SEQ are
                    them                                                     cleared after it
                                                                             has closed.
(pins)   rc_rst_n   A read record can  As revision 0      Every read record  As revision 2      As revision 2
                    be dropped whole,                     taken at the pins
                    and the band read                     gets its verdict,
                    stalls                                and the band read
                                                          completes
(pins)   bm_wr,     bm_wr_ready can    As revision 0      As revision 0      As revision 0      bm_wr_ready stays
         nrz_tx     drop before word                                                            high to word 511,
                    511, and a sector                                                           and a sector is
                    can be logged                                                               logged as sent
                    before the read                                                             only after the
                    channel takes its                                                           read channel
                    last transfer                                                               takes its last
                                                                                                transfer
======== ========== ================== ================== ================== ================== ==================

RECORD_CUT is set, and CNT_RECORD_CUT counts one, for each read record cut inside the block's read path, by
rc_rst_n or by transfers lost to a full read buffer. Such a record also gets framing_error as before. A
framing_error without RECORD_CUT is a record that the read channel itself ended short, and a record that
arrived whole and failed its CRC or LBA compare has crc_error or misdirected instead. The interface note gives
the exact cases and the outcomes where a cut meets a register access or a reset (section Records cut in the
read channel).

Firmware tells the revisions apart by ID[7:0], 0 to 4, with ID[31:8] equal to 24'h4D4654 in all five. It
reads ID after every cpu reset, uses RECORD_CUT and CNT_RECORD_CUT only on revisions 1 to 4, and keeps the
recovery of a dropped read record for revisions 0 and 1. Reading 0x48 is no test, since revision 0 reads 0
there, as do the later revisions before their first cut. Firmware of revision 0 runs unchanged on revisions 1
and 2, with two things to note. A write of all ones to IRQ_ENABLE also enables RECORD_CUT. A write of 8'hFF to
IRQ_STATUS leaves RECORD_CUT set, so the bit stays visible in IRQ_STATUS, although without its enable it does
not raise reg_irq.

Revisions 3 and 4 need firmware that writes WRITE_ENABLE 1 after every cpu reset, power-up included, after
FORMAT and BAND_SEQ (see Firmware). Firmware of the earlier revisions that leaves CTRL alone until a band read
runs on revisions 3 and 4 only with that write added, since write intake otherwise stays closed. Firmware that
takes RECORD_CUT only at ID[7:0] 1 or 2 must take it at 3 and 4 as well.

Scan
----

scan_mode is static. The top ties it to 0 in functional use and changes it only with the clocks stopped. With
scan_mode at 1, all three functional clocks are replaced by scan_clk and the chains shift while scan_en is 1.
scan_en is also the test enable of every clock gate, and in scan_mode the reset pins act directly on the flops,
bypassing their synchronisers.

============ ========== ============ ============ ============ ============ ============
Chain        Clock      Revision 0   Revision 1   Revision 2   Revision 3   Revision 4
============ ========== ============ ============ ============ ============ ============
0            core_clk   1,226        1,230        1,231        1,231        1,232
1            core_clk   1,226        1,230        1,230        1,230        1,231
2            core_clk   1,225        1,230        1,230        1,230        1,231
3            core_clk   1,226        1,228        1,231        1,231        1,233
4            core_clk   1,226        1,230        1,229        1,229        1,230
5            core_clk   1,225        1,230        1,230        1,230        1,231
6            cpu_clk    268          271          271          271          271
7            rc_clk     366          371          378          378          390
Flops in all            7,988        8,020        8,030        8,030        8,049
Shift cycles            1,226        1,230        1,231        1,231        1,233
============ ========== ============ ============ ============ ============ ============


scan_in[k] starts chain k and scan_out[k] ends it. The chains hold every functional flop but the two delay flops of
the fields' reset (revisions 3 and 4). No chain crosses a domain or ends on a synchroniser's first stage. All eight
shift together on scan_clk, so a pattern takes as many shift cycles as the longest chain has flops: 1,226 in
revision 0, 49.0 us at 25 MHz, 1,230 in revision 1, 49.2 us, 1,231 in revisions 2 and 3, 49.2 us, and 1,233 in
revision 4, 49.3 us. Revision 4's lengths are those of the record run of release 2.2 at commit 135ae7f, and
revision 2's those of the record run of release 2.0 at commit cb7b3f0. In both the 66 spare flops are on no
chain. Revision 0's figure is the same in release 1.3, and was 1,201 in release 1.2, before
the lookup's copies of the LBA stage, and 1,070 in release 1.1, whose table had 16 entries. Revision 0's lengths are
those of the record run of release 1.3.1 at commit 17ef597, and the stitch is written to ``scan_chains.txt`` in the
layout's reports. The order within the chains differs from 1.3, since the registers were placed again. Since release
1.2 the registers of one clock gate follow each other in a chain, so that few scan hops cross between gate subtrees.
Since release 1.1 each chain ends on a register with a reset that no clock gate holds, so scan_out is known in
functional mode. Every clock gate is open while scan_en is 1, so the gated registers shift like the others.

Revision 1 kept revision 0's chains and added its 32 new flops to them, each behind a flop of its own domain
and never behind a chain's last flop. Release 1.4's layout ECO spread the 24 core_clk flops over the six
core_clk chains. Revision 1's lengths are those of the record run of release 1.4 at commit 98489c5, whose scan
shift simulation passed through every chain. Revision 2 is stitched anew, by location, like revision 0, so its
chains share no order with either earlier revision. Its spare flops are on no chain.

Revision 3 keeps revision 2's chains, flop for flop and in the same order. Its two new flops are spare flops
that stay on no chain, because their clear is held while cpu_rst_n is high in scan_mode (see the
specification, section Write intake after a cpu reset). Its logic differs from revision 2's, so its patterns
differ too, although every chain has the same length.

Revision 4 is stitched anew, by location, like revision 2. It adds seven core_clk flops (the hold-back of three
event toggles and the copy of bc_full) and twelve rc_clk flops (the write buffer's count of transfers taken at
the pins and its done pointer). Its two delay flops are synthesized scan flops, which the layout settings keep
off the chains for the reason given for revision 3, and its spare flops are on no chain. Its lengths come from a
layout of commit 1e91f60 through the scan stitch, ahead of the record run of release 2.2.

Patterns are made for one revision's netlist and fit only its chains, so the tester must know the revision
before it shifts. It reads ID at 0x00 through the register port in functional mode, before scan_mode is set,
and loads the patterns of revision ID[7:0] (0 to 4, see Register revisions). A pattern of the wrong revision
fails. Between revisions of different lengths it loads every chain off by the difference, and between revisions
2 and 3 it loads the chains as they are and fails at the compare of the changed logic.

The tester applies the signals in this order:

#. Stop the functional clocks, hold core_rst_n, cpu_rst_n and rc_rst_n high, then set scan_mode to 1.
#. Set scan_en to 1 and shift as many scan_clk cycles as the revision's longest chain has flops (the table
   above).
#. Set scan_en to 0 with scan_clk stopped, give the capture pulses, and set scan_en to 1 again before the next
   shift.
#. A reset pin may be pulsed low only while scan_clk is stopped, since it clears the flops directly.
#. To leave test, stop scan_clk, set scan_mode to 0, start the functional clocks and reset every domain.

In shift mode the tester's budget is 16 ns, 40% of the 40 ns period, on scan_in (0 to 16 ns input delay) and on
scan_out (16 ns output delay), against scan_clk at the pins. The data ports are timed on scan_clk with the same
budgets in shift, so that every port register stays timed. In functional mode the scan ports are timed on their
chain's clock at 40% of its period.

The block is timed in the two modes of the specification, func and shift. Capture (scan_mode 1, scan_en 0) has no
mode of its own. Its clock paths are those of shift, and the shift mode's timing keeps the flops' functional
data inputs timed as well, so the capture paths between two functional trees have their hold checked there. The
worst of them, from the core_clk tree to the rc_clk tree, has +0.208 ns at the fast corner in the record run
of release 1.3.1 at commit 17ef597 (``make worst-paths``), against +0.207 ns in the record run of release 1.3.

In shift mode scan_clk reaches all three trees, and the track-buffer banks' clock pins, which lead core_clk's
registers by design, then meet the cpu_clk registers. At the slow corner the scan_clk skew is 0.403 ns in the
record run of release 1.3.1, within the 0.6 ns of the specification, and setup and hold in shift are met at
every corner (+13.106 ns and +0.144 ns at worst). In the record run of release 1.3, with the banks' lead of
0.2 ns, it was 0.636 ns and over the limit.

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
except bm_rd_ready and nrz_tx_ready, which drive the load enable of their port's output registers directly.
From revision 4 on bm_wr_valid also reaches the bm_wr_ready register through about two gates. These paths are
held to the same budgets.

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

The exact pin order is in ``pin_order.tsv`` among the hand-off views, with each pin's edge, layer, centre and
order along the edge. Releases 2.0 and 2.2 keep release 1.3.1's outline, pins and pin order. ``make
lef-pins-check`` compares the outline and pin shapes of their hand-off LEF with release 1.3.1's and fails on a
moved pin. Release 2.1 changed no pin and no base layer, and its sign-off compared its pins and outline with
release 2.0's LEF.

Power
-----

The block's supply pins are its vertical TopMetal1 stripes, 49 for VDD and 49 for VSS, each 3.2 um wide and
running the full height of the block. Stripes of one net are 75.6 um apart. The first VDD stripe is centred at
x = 47.88 um and each VSS stripe lies 37.8 um to the right of a VDD stripe. The LEF lists every stripe as a pin
shape of its net.

The top connects them with horizontal TopMetal2 straps and TopVia2 where a strap crosses a stripe of its net.
Inside the block the grid uses Metal1 rails, stacked vias from the rails to TopMetal1, and horizontal Metal5
stripes that also feed the SRAMs' Metal4 supply pins. The block draws nothing on TopMetal2, so the top's straps
may run anywhere over it. Two TopMetal2 lines must stay 5 um apart where one of them is wider than 5 um and they
run side by side for more than 50 um (the kit's TM2.bR), in straps and rings too.

The specification's limit on static IR drop is 3% of 1.2 V, 36 mV, per net, and it covers the block and the top
together. The sign-off measures the block's own drop from its TopMetal1 pins at the workload's power at
130 MHz (20.05 mW in release 2.2, 19.9 mW in release 1.3.1, 19.3 mW at 117.5 MHz in release 1.2) and read 0.53 mV
(0.04%) on VDD and 0.50 mV on VSS in the record run of release 2.2 at commit 135ae7f (0.72 and 1.07 mV in the
record run of release 1.3.1 at commit 17ef597). The top may therefore spend 34.9 mV (2.91%) on its own grid and
package, measured to the block's stripes, which covers every release since 1.3.1.

Hand-off views
--------------

``make handoff`` builds every view into ``build/handoff`` from the final database of one run, and writes
``manifest.tsv`` beside them with each file's size, checksum, commit and run. The views are not kept in the
repository. ``make signoff`` builds them in the same run as the sign-off.

=============================================== ================================================================
File                                            Serves
=============================================== ================================================================
``moraine_fmt.gds``                             The top's GDS merge, DRC and LVS
``moraine_fmt.lef``                             Floorplan, placement and routing of the top. Pins, supply
                                                stripes on TopMetal1 and obstructions on Metal1 to Metal5
``moraine_fmt_slow.lib``, ``_typ``, ``_fast``   The top's timing with the block as one cell. Each is written
                                                with only its corner loaded and its own extraction corner
``moraine_fmt.v``                               Flat timing of the top, gate-level simulation, equivalence
``moraine_fmt_slow_max_rc.spef``                Flat timing at the slow corner (maximum RC)
``moraine_fmt_typ_nominal_rc.spef``             Flat timing at the typical corner
``moraine_fmt_fast_min_rc.spef``                Flat timing at the fast corner (minimum RC)
``moraine_fmt_func_slow.sdc`` and the others    The block's constraints for each mode and corner, with the port
                                                budgets resolved to reference pins. Each is read alone by any
                                                timer, with the netlist and the SPEF of its corner
``pin_order.tsv``, ``pin_order.tcl``            The pins' edge, layer, centre and order, and the commands that
                                                placed them
``hold_share.txt``                              Hold buffers and delay cells by class, their share of cell
                                                area, and the typical-corner hold slack in both modes
``spare_cells.csv``                             Every spare cell with its group, kind, cell, place and the tie
                                                nets of its inputs, for a metal-only ECO. Every spare of
                                                release 2.2 is free.
=============================================== ================================================================

Since release 2.0 the block carries 33 groups of spare cells (759 cells, 1.5% of the standard-cell area), placed
on a regular grid and beside the register file, the checker and the read buffer (see the specification, section
Spare cells). A metal-only fix takes a spare's input off its tie net and onto the nets it needs, and leaves the
base layers as they are. A spare flop joins a clock by metal to a tree net of its group's clock with a free load,
and the reset and scan-enable trees keep a free load near every group. The spare dry run of release 2.0 joined
one flop and three gates this way, and the sign-off's frozen and routing checks passed on it (record *Spare
dry run*). A fix that uses spares must be timed again, and a spare flop that the fix uses either joins a chain
by the same ECO or stays off every chain with its reason written down, since the spares are on none.

Release 2.1 was such a fix. Its spare list marked every spare that revision 3 joined, and its hand-off set
held a mask list that compared its GDS with release 2.0's layer by layer. Release 2.2 is a new layout, so every
mask is new and its hand-off set has no mask list. Its spares are placed as in release 2.0 and are all free for
a later change.

The timing views hold only the block's interface. Paths inside the block are closed by its own sign-off, and
the top's timing through the Liberty views does not see them. They are written from the functional constraints
without the input driving cells, so the top adds its own drivers once. The maximum and minimum RC corners are
the nominal extraction with every capacitance scaled by 1.12 and 0.88, as in the sign-off.

``make handoff-views-check`` times each Liberty view back against the flat block, port by port in each mode and
corner, and ``make signoff`` runs it (record *Hand-off views timed back*). In the functional mode every input
requirement and output delay of the views of release 1.3.1 lies within 10 ps of the flat block's, at worst
6.6 ps (the output delay of bm_wr_ready at the slow corner), and scan_in[3] and scan_in[4] within 2 ps. In
release 1.3 the views gave the setup and hold requirements of those two ports 13 to 33 ps earlier than the flat
block, because their port nets ran about a millimetre to buffers deep in the block, which a view carries only
as pin capacitance. Release 1.3.1 buffers both within 15 um of their pins, so the views give them 6.5 and 5.0 fF
of pin capacitance (106 and 173 fF in the record run of release 1.3), and the top may take their figures from
the views like any other port. The views hold only under three conditions, which the top must keep:

* Clocks are propagated. With ideal clocks the timer takes the block's insertion delay, which lies inside the
  view's arcs, out of them again.
* The block's 5% derate applies to the view's delay arcs. The setup and hold arcs already contain it, but the
  clock-to-output arcs do not, and without it output arrivals read 140 to 245 ps early.
* The three reset pins are budgeted from the flat figures, not from the views. Their bound is a maximum delay
  that ignores clock latency, which a view can hold only as a clocked arc, so the views read them 0.87 to
  2.13 ns better than they are.

The views are written with scan_mode and scan_en at 0 and have no scan_clk arc. Shift mode must be timed flat,
with the netlist, the SPEF and the shift SDC of each corner.

Models behind the figures
~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM has Liberty views from the kit at all three corners, so no timing figure rests on a typical-only
model. The kit's fast SRAM view is characterised at -55 C, against -40 C for the cells. The sign-off's DRC and LVS
take the SRAMs as the kit's black boxes and do not check inside them. The power of 19.9 mW and the IR drop are
estimates, because the workload's activity comes from a simulation without cell delays (no glitch power) and
the SRAMs' share (4.2 mW) comes from the kit's Liberty tables.
