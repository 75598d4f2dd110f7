Design review
=============

The plan was reviewed before any design work, against the requirements alone, by working concrete cases through
it. Only faults that could be shown with a failing case were kept. A first review found DR-1 to DR-9, and a
second review of the revised plan found S1 to S5. The protocol models then found M1 to M5 in the plan as
reviewed, each with a counterexample trace (see the specification, section Protocol models). The testbench
later found V1 in the RTL, and the sign-off's two-state bench found V2 in the gated RTL. The clock gating of release 1.1 was reviewed the same way before the RTL changed,
and that review found G1 to G4. A check of the registers that load during a reset gave G5. The review of
release 1.1 found H1, which set the table size of release 1.2, and the plan for that size was reviewed the
same way before the RTL changed and gave T1 to T4. The plan for the 130 MHz grade of release 1.3 was reviewed
before the RTL changed and gave P1 to P5, and a review of the revised plan and its RTL gave R1 to R6. A review of
the hazard lookup as built gave L1 to L3 and no fault of function. Release 1.3.1 rewrote the benches' delayed
drives, and a review of the whole bench diff against release 1.2 by a reviewer with no part in it found that only
drive timing changed, and gave K1 to K5. The ECO revision of release 1.4 was reviewed against its RTL patch
and its documents, and gave E1 to E5 (see ECO revision of release 1.4). Revision 2 of release 2.0 mends E1,
whose row says how, and its review gave F1 (see Revision 2 of release 2.0). The plan of revision 3 for release
2.1 and its change were reviewed and gave RV3-1 to RV3-7 (see Revision 3 of release 2.1). Release
2.1 then showed five faults at its ports, R4-1 to R4-5, which revision 4 of release 2.2 mends (see Revision 4 of
release 2.2). Each fault below is fixed in the specification unless the row says otherwise. No target
was eased.

Tests are named by their testbench run (``+test=NAME``). DR-9 is covered by runs of the flow instead.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The release stage learned a record's LBA only on arrival. Records 103, 101, 105, 100, 102, 104 at
       80 MHz left in arrival order, because a bank drains in 515 core cycles and records arrive about 3,023
       core cycles apart. Waiting for six full banks instead kept the last five records of a six-record band in
       the banks for good.
     - high
     - The window holds the LBAs of the six oldest unreleased read descriptors, fetched ahead, and releases the
       lowest once its verdict is out. ``last_in_band`` closes the window, so a short band drains.
     - reorder (that order with no seventh record, and a four-record band followed by lower LBAs). The
       reference model's self-test checks both orders.
   * - DR-2
     - A band-cache push sampled at the edge of a sector's word 0 was still in the east pin or transport
       register during the lookup, so the sector went out while the write was pending. Every sector had a
       two-cycle blind window.
     - high
     - The LBA passes the same two register stages as a push before the lookup, so a push sampled at or before
       word 0's edge is seen. M1 corrects how the lookup sees a push still in transport.
     - hazard (an overlapping push from 3 cycles before to 1 cycle after word 0)
   * - DR-3
     - Record boundaries did not cross the 16-bit elastic buffers. Since 2,058 = 4 x 514 + 2, the CRC half word
       waited for transfers that never came after the last record, and a short record, an overflow or an
       rc-only reset misframed every later record.
     - high
     - Record marks cross each buffer in a four-entry queue with its own Gray pointer. The reader closes a
       record at 2,058 transfers or at a mark, flags framing_error, and starts the next record clean.
     - framing (one record then idle with the verdict in time, three back to back, a record cut at transfer
       1,000 followed by good ones), reset_rc (rc_rst_n alone inside a record)
   * - DR-4
     - After rc_rst_n alone, the core ends of the elastic buffers were released by an rc_clk synchroniser at any
       phase of core_clk, so a pointer and its Gray copy could resolve differently and slip by one transfer.
     - medium
     - Every reset is released in each domain it clears by a synchroniser on that domain's clock, and both ends
       are out of reset before either port takes a transfer. The minimum length counts the slowest release at
       40 MHz.
     - reset_rc (release at stepped phases of core_clk), and recovery and removal at sign-off with no exception
       on the release synchronisers
   * - DR-5
     - core_rst_n alone emptied the hazard table while the band cache kept its pending writes. A sector
       overlapping a write from before the reset went out, and later retires freed the wrong entries.
     - medium
     - The band cache clears its pending list with core_rst_n (integration notes). bc_full is high from the
       assertion of core_rst_n until the tracker and east stages are released. A retire on an empty table is
       ignored and sets a sticky interrupt.
     - reset_core (three entries, core_rst_n alone, overlapping sectors, pushes and retires in the first cycle
       after the reset)
   * - DR-6
     - A descriptor of a 48-bit LBA, a 32-bit band sequence and an 8-bit status needs 88 bits, and the table is
       64 bits wide.
     - high
     - The descriptor is ``{status[7:0], band_seq[7:0], lba[47:0]}``, and header word 1 carries the same 8-bit
       band sequence.
     - regs (an all-ones LBA and band sequence 255, read back through the register port and compared with the
       header on nrz_tx_data)
   * - DR-7
     - At 80 MHz, when the window's lowest record arrives last and a seventh follows back to back, the seventh
       delivers about 356 transfers while the first bank drains, against about 272 places in the buffer.
     - medium
     - nrz_rx_ready is flow control at record boundaries, high only while a bank is reserved for the next
       record, and the read channel starts no record while it is low. The specification gives the longest
       hold-off (5.0 us).
     - overflow (80 MHz, that order, a seventh record back to back: no overflow, correct data and verdicts,
       hold-off measured)
   * - DR-8
     - The framer took one word a cycle, but the gearbox writes the write buffer 16 bits a cycle, so the write
       port moved one word every four cycles, about 3,023 core cycles a sector at 80 MHz. The planned figure
       measured only read drains and could not see it.
     - high
     - Sectors are staged in free banks at one word a cycle (515 cycles a sector), and the tx sequencer drains a
       fully staged bank at the NRZ rate. A third goal measures the write port.
     - workload and rate40 (``bm_wr_cycles_per_sector`` at rc_clk 80 and 40 MHz)
   * - DR-9
     - The plan put the macro input hold on the shared bus ahead of a register at each bank's pins, where it
       changes nothing. About 1,054 macro input pins each needed about 0.84 ns at the slow corner.
     - medium
     - No register at the bank pins on the write side, so the bus route counts. Delay cells at each pin are
       budgeted (about 590 pins with the masks tied, about 3% of the cell area, an estimate) and reported
       apart. The launch moves to the falling edge if the share passes 7%.
     - Min-delay report to every macro DIN, BM and ADDR pin at the slow and fast corners, the hold-share
       script, and sign-off hold (runs, not a testbench test)
   * - S1
     - A short read record never closed when no bank was free to take the next one, because the reader waited
       for transfers that never came, and the read path hung.
     - high
     - Every record end crosses as an END mark. fmt_nrz_rx writes it after the 2,058th transfer, after 64
       rc_clk cycles without a transfer inside a record, or at an early start.
     - framing
   * - S2
     - Write intake during a band read put write sectors into banks that the release window needed. The LBA
       order of the release broke, and six staged writes left no bank for the window, a deadlock.
     - high
     - Band-read mode. Each band is read or written, never both. Intake closes and staged sectors drain before
       read mode starts, and nrz_rx_ready is low in write mode.
     - errors (writes offered during a band read are held, and the release order stays correct)
   * - S3
     - A record's first data could cross the elastic buffer ahead of its START mark, because the mark and the
       data pointer pass separate synchronisers, and the record was misframed.
     - medium
     - The mark pointer is published one writing-clock cycle after the mark, and the data pointer only
       EXPOSE_DELAY writing-clock cycles after the write (4 core_clk cycles in the write buffer, 2 rc_clk cycles
       in the read buffer). This covers the one reading-clock cycle by which two independent synchronisers can
       resolve apart, which a one-cycle lead did not. The reader gives a visible mark priority over data at the
       same pointer, and every crossing has a 5.0 ns maximum delay.
     - framing, reset_rc, reset_all, reorder and workload with every data and reset synchroniser resolving a
       changed bit one destination cycle late at random (``make meta-sim``, one chance in two, seeds 1 to 8). A
       copy that publishes the data pointer in the same cycle as its mark passes every run without injection
       and fails on a misframed record with it (``make meta-sim-bad``).
   * - S4
     - An asynchronous assertion of one reset cleared one end of a crossing at any phase of the other domain's
       clock, and the other domain's logic, still running, could capture a half-cleared value.
     - high
     - Each reset is asserted as well as released through a synchroniser on every clock whose flops it clears.
       Only bc_full is set at once by the pin. It drives only the port, and STATUS reads a copy set by the
       synchronised core reset (R4-5).
     - reset_cpu, reset_rc, status_reset (listed after reset_core), and recovery and removal at sign-off
   * - S5
     - rc_rst_n could lose the end of a sector that had already been logged as sent, because the sector was
       logged once its last transfer was written into the write buffer.
     - high
     - A sector is logged as sent only after the read channel has taken its last transfer at the pins. The write
       buffer counts the transfers taken at the pins and lets the writing end retire a record's END only once the
       count has reached it (R4-1). On rc_rst_n every sector whose record had started into the write buffer and
       had not been logged as sent is logged with framing_error and its bank is freed. Staged sectors whose
       records had not started stay in their banks and are sent after the release. A sector whose last transfer
       the pins take just before the reset, or after it, can still be logged as lost, within the window that the
       interface note gives (Resets at the ports), but no sector is logged as sent whose end the read channel did
       not receive.
     - reset_rc, tx_stall (listed after reset_rc), and tx_window of the review probe at 40 and 80 MHz
       (``make review-probe``)
   * - M1
     - With the compare on the LBA's second register, a push sampled at word 0's edge was still in the
       transport register during the compare and reached the table one edge later, so the overlapping sector
       went out (push of LBA 0 count 1 with word 0 of LBA 0).
     - high
     - The plan moved the compare to a third LBA register with no bypass. The RTL keeps the second register and
       compares it against the table and the push still in the transport stage, leaves out the entry that a
       retire in transport is about to free, and registers the hit. The port timing is the same. The hazard
       model checks this form at two and three entries, and fails when the bypass or the retire mask is
       removed.
     - hazard (push at -2 to +1 edges from word 0, word 1 four edges after word 0). No run samples a retire at
       word 0's edge, which the model's retire-mask case needs.
   * - M2
     - bc_full is computed from registers and is itself registered, so with a threshold of HAZARD_ENTRIES
       pushes on consecutive edges overflowed the table, and with HAZARD_ENTRIES - 1 a band cache that
       registers bc_full still dropped one.
     - high
     - Threshold HAZARD_ENTRIES - 2 over valid entries and pushes in flight. The band cache may push at the
       first edge after bc_full rises and must stop at the second.
     - overflow (pushes at every edge, the table fills exactly, PUSH_OVERFLOW clear)
   * - M3
     - The window released its lowest LBA while a slot was still unfetched, so a band 1, 0 left as 1, 0.
     - high
     - Release only while the window holds six descriptors or is closed by ``last_in_band``.
     - reorder (descriptor 0 written after record 1's verdict)
   * - M4
     - Band done at the release of the ``last_in_band`` descriptor ended read mode and reopened intake while a
       band 1, 0 still had sector 1 in a bank.
     - high
     - Band done when the window is closed and empty.
     - reorder (BAND_DONE and a waiting write only after the second release)
   * - M5
     - A band longer than the window left out of LBA order (band 1, 2, 0 at two banks left as 1, 0, 2).
     - medium
     - A band holds at most six descriptors, which firmware keeps to. The block does not check it.
     - reorder (six-record band with its lowest LBA last)
   * - V1
     - A read record whose transfers were all lost left nrz_rx_ready low for good when the next record's bank
       was already reserved, and the band read hung. The checker took the record on its END alone, so the
       hold-off of rx_slot_ready, which started only at a record start, never ran, and fmt_nrz_rx kept waiting
       for the level to fall.
     - high
     - Taking an END alone starts the hold-off like a record start (RTL fix in fmt_checker).
     - errors (core_clk slowed so that the read buffer overflows, then a one-transfer record whose start is
       lost, followed by a record in the same band)
   * - V2
     - In the sign-off's two-state bench the domain resets start low with no falling edge. A register with an
       asynchronous reset behind a closed gate then saw neither a reset edge nor a clock edge and was never
       cleared (WLOG_NEXT read 0x04 for 0x84, FORMAT read 0 for 4d46), and seven of the twelve runs failed.
     - high
     - Every gate whose registers have a reset also opens while that reset is held (RTL fix in every gated
       unit). The registers without a reset that share such a gate are rewritten before they are read.
     - Every bench run in the sign-off's two-state simulator, with the same logs as before in the four-state
       simulator
   * - G1
     - The plan put the delay below a gate at 0.3 ns. A gate drives at most eight loads, so 64 registers need a
       gate, eight buffers and eight registers on each, which takes 0.52 ns at the slow corner with no wire,
       0.73 ns for a compact group and 1.22 ns for a bank's read data spread along 760 um of macro pins, plus
       0.2 ns of enable setup. A far bank group would pass the 2.7 ns insertion limit, and before the tree
       the ideal clocks show every enable path 0.5 to 1.4 ns better than it is.
     - medium
     - The plan budgets 0.55 to 0.75 ns of early arrival and 0.2 ns of setup at a gate. A group that spans
       more than about 200 um gets one gate for each 16 registers along its edge. Until the tree stands, the
       layout flow times each gate's enable against a clock 0.75 ns early.
     - The sign-off's gating and setup checks and its insertion and skew figures on the routed block
       (runs/release_1_1.rst)
   * - G2
     - In four-state simulation of the RTL an unknown enable makes the registers behind the gate load, since a
       change from 0 to x counts as a rising edge, while the netlist's registers go unknown. A missing
       qualifier would pass the RTL unknown-output run and show only in the netlist runs.
     - low
     - A check bound to every fmt_clock_gate fails a run in which an enable is unknown at a rising clock edge
       after the resets are released. The netlist unknown-output run checks the qualification as well.
     - The enable check bound to every gate in all twelve bench runs and the zone run on the RTL (make
       gate-enable-sim, with a bad case that drops one qualifier), and the unknown-output runs on the
       synthesized netlist
   * - G3
     - The plan's fallback for a high hold share, moving the stage that launches into the macros to the falling
       edge, does not work behind the kit's gate. The gate latches its enable at the rising edge of its own
       clock, so a falling-edge stage would load a cycle late and the macro would write the previous address
       and data. Leaving that stage ungated instead drops the gated share to 94.3%.
     - low
     - Such a stage takes its gate on the inverted core_clk and stays counted in the share. The fallback is
       not needed at the present hold share.
     - None while the fallback is unused. The hold share is reported by make signoff.
   * - G4
     - Two groups load on an input port, not on a register: bm_rd_data on bm_rd_ready and nrz_tx_data on
       nrz_tx_ready. Their gates can open during a reset, the plan gave their enables no budget at the gate's
       early clock, and a stop of rc_clk in its high phase leaves an open gate's output high, against the
       plan's claim that it goes low.
     - low
     - The plan lists the two as exceptions with their budgets (3.9 ns and 5.8 ns from the pin to the gate),
       states that the two registers may load during a reset while their valid is low, and bases the
       zone-change argument on the latch.
     - reset_core and reset_rc (no port change during and after each reset), zone (period changes and stops),
       and the sign-off's gating check at the two gates
   * - G5
     - Six gates of the RTL (seven instances, since the elastic buffer is used twice) clock registers with a
       reset, and so open while it is held, and registers without one, which then load their data input during
       the reset. A read of such a value before the next normal load would reach the CRC, a macro, the
       descriptor table or a port (the CRC's word-0 step in the first cycle after a reset would feed the CRC
       the word left in word0_hold). Nothing had shown that no such read occurs.
     - low
     - None needed. Each of the ten register groups is read only under a qualifier that the reset clears and
       that is set at or after the group's own load (the list is in the run record *Reset-time loads behind
       mixed clock gates*).
     - A tracker beside each group fails a run that reads it before its first load after a reset, in all
       twelve bench runs and the zone run at 16 and 24 entries (make reset-read-sim, with a bad case that sets
       the word-0 step at reset, which the bench passes and the tracker fails). make reset-read-gates counts
       the mixed gates in the synthesized netlist.
   * - H1
     - Release 1.1 left the hazard table at 16 entries, the bottom of the range, although its clock gates had
       taken out about 8,500 hold multiplexers. The block synthesized to 23,771 cells, 26% under the plan, and
       filled the frozen outline to 50.45% at global placement against the 52% it was sized for, so bc_full
       stopped the band cache sooner than the outline required.
     - medium
     - Release 1.2 sets 24 entries, the count whose utilization at global placement comes nearest 52%
       (52.41%), after a trial at 16 to 32 entries. The planned size becomes about 26,500 cells.
     - make hazard-trial (run record *Hazard table size*); the floorplan check; hazard (bc_full_cycles and
       hazard_stall_cycles at 16 and 24 entries)
   * - T1
     - The testbench took the table size as the literal 16. With the count at 24 the hazard run took 24 pushes
       before bc_full and reported pushes 17 to 24 as overflow (``pushes taken: expected 16, observed 24``),
       so the bench failed on correct RTL.
     - medium
     - The bench reads the count from the include file that sets the RTL's default, and has no literal.
     - hazard and overflow at 16 and 24 entries (the simulator's ``--define FMT_HAZARD_ENTRIES``)
   * - T2
     - The plan's fallback for the lookup compared each entry one cycle early against its old contents. A push
       sampled at t-1 is in transport during t and written at t+1, so its place held the old range when the
       compare was formed, and in the lookup cycle it was in no stage that the lookup reads: the sector went
       on while the write was pending. The same happened to a push taken with a retire during a stall. Read
       against the pin register, the compare also followed bm_wr_lba after word 0.
     - medium (not built)
     - The fallback compares against the second stage's next value (``word_first ? lba_pin : lookup_lba``),
       an entry written at that edge takes the transport stage's compare, and the push then in transport is
       compared in the lookup cycle. It must pass the hazard model before it is built. Release 1.2 does not
       build it, because the lookup meets its margin at 24 entries.
     - Not built. The hazard run's pushes at t-1 and during a stall, and the hazard model, would cover it.
   * - T3
     - The plan allowed any count from 16 to 32, but in the frozen outline 31 entries reach about 54.1% and 32
       reached 54.44% at global placement, over the floorplan check's 54%. At 28 the lookup slack (+0.380 ns)
       was under release 1.1's margin.
     - low
     - The specification states that the frozen outline holds at most 30 entries, and that a count above 24
       needs a new trial and, below the margin, the corrected fallback.
     - The floorplan check (it fails above 54%); make hazard-lookup
   * - T4
     - The plan gave the second LBA stage as about 1,200 um from the bm_wr_lba pins, but the ``bm_`` pins lie
       between 804 and 1,345 um, 1,360 to 1,900 um from the stage. The two whole-cycle hops around the lookup
       were not reported.
     - low
     - Distances corrected (1,230 um from the pin registers). make hazard-lookup reports the slack of both
       hops, +4.088 and +3.964 ns at 24 entries.
     - make hazard-lookup, make hazard-trial
   * - P1
     - The plan built the lookup fallback at 130 MHz, with each entry's compares formed one cycle early
       against ``word_first ? lba_pin : lookup_lba``. The pin register sits under the north gap, 1.3 to 1.9 mm
       from the table: its hop to the second stage alone took 2.66 ns routed, and with the mux and the 50
       compares behind their fan-out the flag path arrived about 11.07 ns into a 9.48 ns window, some 1.6 ns
       short. The lookup cycle also kept the compare of the push in transport, 6.63 ns routed, not the 4 ns
       planned, and the lookup check would not have timed the new path.
     - high
     - The fallback is not built. The compare uses the ranges' length under 256 (equality of the upper 40 bits
       and a low-byte compare), each quarter of the table reads its own copy of the second stage, and each
       quarter registers its own hit, whose OR is lookup_hit in the same cycle as before. A first revision with
       4-bit groups in a balanced tree met after the tree but not at placement.
     - make hazard-lookup-check at 16, 24 and 32 entries; hazard; the proof of the compare against release
       1.2's (make hazard-compare-equivalence); the old and new trackers side by side (make
       hazard-equivalence-sim); the sign-off's timing
   * - P2
     - The plan clocked the banks' pin registers later by three buf_2 below their gates. Their clocks then
       reached 2.841 ns at the slow corner with the sign-off's parasitics, over the requirements' 2.7 ns
       insertion delay, and the descriptor table's registers stood at 2.91 ns in the same layout.
     - high
     - No register is clocked later than its tree. Each bank's clock pin is fed instead from a tree buffer
       whose output arrives early enough for the macro to lead its registers' mean by 0.1 ns, within the
       0.6 ns skew. Every SRAM's own clock buffer stands beside its tap rather than at the pin, so the wire to
       the pin no longer slows the leaf's other registers (the descriptor table's cause).
     - The own clock-tree check (insertion and skew at every corner and mode); the sign-off's timing
   * - P3
     - The CRC's matrices were written as the bit-serial function advance(). Synthesized as it stands at
       7.692 ns, the loop took 6.7 ns and the word share missed by 0.15 ns from an input at 0 ns, where the
       same matrices as explicit rows took 2.9 and 3.6 ns. A transform applied after the existing shares would
       have added about 2.3 ns to the word share, the block's worst path.
     - medium
     - Every matrix of the unit (T^-1 W, T^-1 M^2, T) is one generated constant matrix, and the generator
       checks them against the bit-serial step. The specification records that plain rows would also meet.
     - make crc-basis-check and its bad case (the generator's check of the transformed unit against the
       bit-serial CRC on random records, which fails on a flipped bit); every bench run
   * - P4
     - The plan's reason for changing the RTL, that routing would not hold the margins after the tree, was
       contradicted by a routed run: release 1.2's RTL with only the banks' clocking passed the sign-off's
       timing at 130 MHz with +0.151 ns of setup.
     - low
     - The run is recorded, and each RTL change is justified by the margin it plans (0.5 ns after the tree)
       against a synthesis that spends any slack its estimate shows.
     - Run record *Speed grade trial at 130 MHz*
   * - P5
     - Figures that depend on the period were left at 117.5 MHz: the read budgets (0.55, 1.89 and 1.97 ns
       left), the throughput and hold-off tables (3.96 us a sector, 4,177 ns of hold-off), the 8-cycle low
       level of rx_slot_ready (61.5 ns), the write buffer's mark lead (30.8 ns, 0.8 ns over its 30 ns need),
       the falling-edge fallback's hold (3.85 ns), the reset table's cpu and core figures, the clocking table,
       the interface note's clock rates and the skew left to the top.
     - low
     - Each figure is moved to 130 MHz, and the skew left to the top is derived again from the 130 MHz sign-off
       run by make domain-skew.
     - make domain-skew; the documents
   * - R1
     - The revised plan's 4-bit group tree did not survive synthesis: the lookup's worst path was again a chain
       of 33 AOI and OAI cells, +0.543 ns after the tree and +0.409 ns once all changes were in, under the
       plan's 0.5 ns. The lookup check timed the placed layout, whose slack bounded the slack after the tree in
       neither direction (+0.789 placed against +0.543, and -0.423 against +0.098 for release 1.2).
     - medium
     - The lookup is built as in *Speed grade of 130 MHz* (compare by the ranges' length, four copies of the
       stage, a hit register for each group): +2.456 ns placed and +1.884 ns routed at 24 entries. The check's
       placed margin is the loss from placement to the routed block, 0.57 ns, rounded to 0.6 ns.
     - make hazard-lookup-check at 16, 24 and 32 entries; the sign-off's timing
   * - R2
     - The bank read's margin rests on a lead that the derate mostly takes back: routed, the macros were 0.16 to
       0.21 ns ahead of their pin registers at the midpoint of their arrivals but only 0.03 ns in the setup
       check, and the worst bank read had +0.359 ns against the plan's 0.5 ns.
     - medium
     - The banks are the grade's limit by design (0.55 ns left after the read and the uncertainty). The lead is
       set as far as the 0.6 ns skew allows once routed, and the bank read is stated as the one class under
       0.5 ns, with its measured slack in the release record.
     - The sign-off's timing; the own clock-tree check
   * - R3
     - The core_clk copies of FORMAT and BAND_SEQ changed the function at the ports: a write acknowledged at the
       edge that takes word 0 reached that sector in release 1.2 and the next one with the copies. A unit bench
       with random writes found 128 of 691 sectors different; the locked bench accepts either value.
     - medium
     - The copies are gone. Header 0, header 1 and word 0 enter the CRC in the three cycles after word 0 from
       the bank's header registers, which take FORMAT and BAND_SEQ with word 0 as before, and the interface
       note keeps release 1.2's rule.
     - Every bench run; the unit bench with release 1.2's sampling (0 errors over 691 sectors, 398 with a write
       at word 0's edge)
   * - R4
     - Figures of the plan did not match the RTL as built: the word share's 4 ns (5.5 to 6.3 ns measured), the
       lookup's 4.5 ns, the cell counts, and *Table size* still prescribed the fallback that the 130 MHz
       section rejects.
     - low
     - Figures restated from the runs that measured them, and the fallback removed from *Table size*.
     - The documents
   * - R5
     - The integration notes still gave 117.5 MHz, the skew left to the top from the 8.51 ns run and a 68 ns low
       level of rx_slot_ready.
     - low
     - Moved to 130 MHz, with the skew derived again by make domain-skew from the 130 MHz record run.
     - make domain-skew; the integration notes
   * - R6
     - Tests that P1 and P3 named did not exist: no make target ran the CRC generator or compared its output with
       the committed include file, and ``make hazard-equivalence`` was no target.
     - low
     - make crc-basis-check makes the include file again and compares it, and make crc-basis-check-bad flips a
       matrix bit; the lookup's runs are make hazard-equivalence-sim and make hazard-compare-equivalence, each
       with a bad case, in make signoff and CI.
     - make crc-basis-check, make crc-basis-check-bad, make hazard-equivalence-sim(-bad),
       make hazard-compare-equivalence(-bad)
   * - L1
     - The lookup check is automated at 24 entries only. make hazard-trial builds 16 to 32 entries but checks no
       margin, so a change that took the placed slack at 32 entries under 0.6 ns would pass make signoff and CI.
     - low
     - Not automated. The specification records the placed slack at 16, 24 and 32 entries from make
       hazard-trial at 3c8deb2 (+2.375, +1.818 and +1.618 ns).
     - make hazard-trial, read by hand
   * - L2
     - The placement part of the lookup report files the copies of the second stage under the table, since the
       pattern for the table is tested first, so it reports 48 lookup registers instead of 192. The slack and
       the check's verdict are not affected.
     - low
     - Not mended; the report's placement lines are read with that in mind.
     - None
   * - L3
     - The plan described the compare as one 40-bit equality and gave no figure for the compare of the push in
       transport, which is the lookup's worst path after the tree (4.76 ns, +1.665 ns at 24 entries), since the
       transport registers also drive every entry.
     - low
     - Description and timing plan corrected.
     - make hazard-lookup (it times every part)
   * - K1
     - On release 1.2's RTL at 117.5 MHz the revised benches print a verdict latency of 110 ns in the
       sign-off's simulator, where release 1.2's record has 114 ns. The sign-off's simulator ran the old
       drives one after another, so the framing run's word 0 reached the block 4 ns late; the four-state
       simulator printed 110 ns with the old bench too.
     - low
     - None needed: 110 ns is what the bench measures as the language standard reads its drives. Every other
       figure, the coverage and the mutant counts equal release 1.2's, and the record of the bench drives
       states the one figure that moved.
     - The neutrality run at release 1.2 (bench, coverage, mutants); make sim with the old and new benches,
       logs equal byte for byte
   * - K2
     - A drive made at time 0, before its port's driver has started to wait on the drive variable, would be
       lost.
     - low
     - Not mended in the benches, which change only their drives in this release: neither bench drives a
       port at time 0, and both simulators landed a time-0 probe correctly.
     - The review's trace of all 17 driven ports in every run, in both simulators
   * - K3
     - The bench drive table took any added line that starts with ``//`` as a comment, so a copy of the bench
       with ``// verilator lint_off INITIALDLY`` ahead of the drivers passed it.
     - medium
     - A comment that a tool reads counts as another change, and the table fails on it.
     - make bench-drive-table-bad
   * - K4
     - Two writes of one drive variable in one time step land as the later value alone, so a zero-width
       pulse that the old style gave as an extra event disappears.
     - low
     - None needed: the block samples these ports at clock edges only, and no bench process waits on a port's
       event.
     - Every bench run (FIGURE lines and logs equal in both simulators)
   * - K5
     - The record of the bench drives cited two commits from before they were taken onto main, which a fresh
       clone cannot find, and counted two clocked processes that write a drive variable where there are
       three.
     - low
     - Cited as they stand on main; the count corrected.
     - The record of the bench drives

ECO revision of release 1.4
---------------------------

The ECO revision was reviewed from the change it makes (RECORD_CUT in IRQ_STATUS[8] and IRQ_ENABLE[8],
CNT_RECORD_CUT at 0x48, revision 1 in ID), the RTL patch, the specification and interface note (sections
Records cut in the read channel and the register map), the integration notes (Register revisions) and the
layout ECO's reports. Each case was worked through the RTL and, where it is marked so, run in the four-state
simulator on a copy of the bench with probe runs added, on the patched RTL and on release 1.3.1's RTL. The
probe runs are not part of the project.

These cases were worked and hold as the documents give them:

* **END without an open record.** rc_rst_n between read records makes the read buffer raise read_end_error
  alone. The event ``rx_end & rx_end_error`` ignores it, so CNT_RECORD_CUT stays at 1 and IRQ_STATUS stays 0
  (probe run). A core reset gives the same lone pulse while the checker is held in reset.
* **Cut spacing against cpu_clk.** With END_GAP, two ENDs are at least two core_clk edges apart, and a reset END
  needs a record that a popped END has not closed. Two toggle changes two core_clk edges apart, at either phase
  of cpu_clk, are each taken as an event at their own cpu_clk edge (unit probe of the register file).
* **Read of the count against its increment.** A read whose reg_ack rises at cpu_clk edge E returns a count
  that loaded at core_clk edge E - 1 or earlier, and not one that loaded at E. All 16 bits load at one edge.
* **Write of 1 against an event.** A cut counted at E - 2 or E - 1 leaves bit 8 set after the write, and one
  counted at E or later sets it again at the next cpu_clk edge (unit probe, E - 4 to E + 2).
* **cpu reset.** The first cpu_clk edge after the release only takes the toggle levels, so a cut counted
  during the reset shows in the count alone, as the interface note states.
* **Scan of the new flops.** In scan_mode the reset pins act directly, so the counter and the three register
  file flops are held out of reset while the tester holds the pins high. The new clock gate and its copies take
  scan_en as their test enable, so they are open in shift. Each new flop is stitched into a chain of its own
  domain, never behind the chain's last flop.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A read record that rc_rst_n cuts before its first transfer reaches the core side gets no END, no verdict
       and no count, and the records after it take the wrong descriptors, in both revisions. Probe run at
       80 MHz: a band of three records (LBAs 60h, 61h, 62h), and rc_rst_n low for 400 ns from the rc_clk edge
       after the pins take the first transfer of 61h. Record 60h, whose tail was still in the buffer, gets
       framing_error and counts as a cut, as it should. Record 62h then takes descriptor 1 and gets
       misdirected, descriptor 2 (last_in_band) never gets a record and keeps status 8'h03, and 150 us later
       RD_NEXT is 3, STATUS.READ_MODE is still 1 and BAND_DONE has not come. Write intake stays closed until
       a core reset. CNT_RECORD_CUT reads 1, for 60h alone. The window is about 95 ns at 80 MHz and 140 ns at
       40 MHz before the reset reaches the core end, and the read channel cannot tell which side of it its
       record fell on, so neither resending the record nor going on is right every time. The interface note
       says that such a record is dropped whole and that the next record takes its descriptor, but not what
       follows from it.
     - high
     - Not mended in release 1.4, whose change is the reporting of cut records alone. Its interface note gives
       the outcome and the firmware's recovery (a core reset and the band read again), which revisions 0 and 1
       keep. Revision 2 (release 2.0) mends it at the read port and the read elastic buffer, and not by the fix
       that this review first proposed, one error END at the head of the queue, which in the probe case closes
       60h and still drops 61h, whose START waits behind 60h's END. The rule is decided at the pins. nrz_rx_ready
       falls one rc_clk edge before the read port and the buffer's writing end freeze, so a first transfer taken
       with nrz_rx_ready high reaches the buffer. The writing end lowers its live flag only after its last mark
       pointer has crossed. The reading end counts the records open from their START mark to the pop of their
       END, adds the START marks still queued once it sees the writing end frozen, and closes each such record
       with one error END before it clears. Every record that the pins took then gets framing_error on its own
       descriptor, in order, and counts in CNT_RECORD_CUT. A reset that finds no record gives no END. The
       interface note gives the rule and the outcomes, and the specification the cycles.
     - The probe case at the end of reset_rc (80 MHz) and rate40 (40 MHz), which checks one verdict a descriptor
       in order, framing_error and the count for both closed records, BAND_DONE, RD_NEXT and write intake. make
       e1-sweep runs the e1_sweep run, outside the sign-off's list of runs, at 80 and 40 MHz with the
       synchroniser models resolving early and late. It steps the reset's fall one core_clk cycle at a time from
       four rc_clk cycles before a record's first transfer at the pins to past its pop at the core end, in each
       quarter of the core_clk period. make e1-bench-bad sees reset_rc, rate40 and the sweep fail on release
       1.4's RTL with revision 1's ID expected (62h's verdict misdirected on 61h's descriptor), and make
       e1-mutants expects each of ten mutants drawn by hand in the new reset logic to fail the bench or the
       sweep. make signoff runs all three.
   * - E2
     - The patched bench is the base bench unchanged, since the bench patch is empty. On the patched RTL every
       bench run fails, because each reads ID as it starts (regs: ``ID: expected 4d465400, observed
       4d465401``, and ``IRQ_ENABLE all ones: expected ff, observed 1ff``), so the bench check of the ECO
       configuration cannot pass. None of the new checks exists (a cut by rc_rst_n with bit 8 and the count, a
       cut by lost transfers, whole records with crc_error or misdirected, a write of 1 in the cycle of a cut,
       several cuts, each reset alone, the first access after each reset). No check is aimed at the mutants
       drawn in the new logic, and the bad case that takes the event from read_end_error alone has nothing
       that can fail. The base bench's own ID and IRQ_ENABLE
       checks cannot pass unchanged on revision 1.
     - high
     - The patched bench expects ID 32'h4D465401 and 9-bit IRQ_STATUS and IRQ_ENABLE, and adds the runs and
       checks that the change calls for: a read record cut by rc_rst_n in mid-record (bit 8 and the count set,
       reg_irq with bit 8 enabled and not without), transfers lost to a full read buffer, whole records with
       crc_error and with misdirected (nothing set), a write of 1 to bit 8 in the cycle of a cut, several cuts,
       a core reset alone and a cpu reset alone, the first access after each reset, and the ID. The bad case
       with the event from read_end_error alone must fail on the rc_rst_n case with no record open.
     - Release 1.4's bench patch, kept at commit e36f50e and taken into the bench of revision 2: its sign-off
       bench, coverage (99.8% of lines, 99.0% of branches) and mutants (26 of 30 and 17 of 20 by the design's
       bench alone; the one mutant drawn in the new logic, rx_end inverted in ``rx_end & rx_end_error``, is
       caught) pass in the record run of release 1.4 at commit 98489c5, and its bad case there (``make
       eco-bench-bad`` at e36f50e) sees it fail on release 1.3.1's RTL and with the event taken from
       read_end_error alone.
   * - E3
     - The ECO adds 32 flops, not the 20 that the specification gives (17 in the checker and 3 in the register
       file, every other unit unchanged). Release 1.3.1's synthesis removed the END error path because
       read_end_error was unconnected, so the layout ECO also restores 12 flops of that path: 7 in the core end
       of the read buffer and 5 on rc_clk (the error bits of the four mark entries and the record error of the
       NRZ read port). The chains grow to 1,241 (chain 2), 1,227 (chain 4), 1,232 (chain 5), 271 (chain 6)
       and 371 (chain 7). A tester that follows the integration notes shifts 1,226 cycles, so every pattern on
       revision 1 loads chain 2 15 bits short and fails there.
     - medium
     - Fixed in the documents. The specification's revision section lists the 32 flops by unit and clock: the
       20 of the register change and the 12 of the END error path that synthesis had removed. Release 1.4's
       layout ECO spread the 24 new core_clk flops over the six core chains, so the longest grew from 1,226 to
       1,230, and the chains of revision 1 are 1,230, 1,230, 1,230, 1,228, 1,230 and 1,230 on core_clk, 271
       on cpu_clk and 371 on rc_clk, 8,020 flops. The integration notes give these beside revision 0's, with
       1,230 shift cycles (49.2 us at 25 MHz) against 1,226, and have the tester read ID to tell the revisions
       apart.
     - The scan shift simulation of ``make signoff`` in the record run of release 1.4, which reads the
       stitched chains. Revision 2 has the flops in its RTL and is stitched anew.
   * - E4
     - A core reset alone sets RECORD_CUT without a cut. Probe run: one cut (count 1), IRQ_STATUS cleared with
       32'h1FF and IRQ_ENABLE[8] at 1, then core_rst_n low for 400 ns. IRQ_STATUS reads 32'h1C8 with bit 8
       set, CNT_RECORD_CUT reads 0 and reg_irq is 1. The toggle returns to 0 with the count, which the register
       file takes as an event whenever the count was odd. Bit 8 is meant to be set only by an END with its
       error flag.
     - low
     - No change in revision 1. The outcome stays as the interface note gives it, and the firmware clears
       IRQ_STATUS after a core reset as for the other bits. A later revision can hold events_armed low while the
       core domain is in reset.
     - The patched bench's reset_rc run: after eleven cuts, a core reset alone must clear the count and leave
       bit 8 set, as the interface note gives.
   * - E5
     - The interface note says that a write of 1 to bit 8 clears only cuts counted before E - 2, "so no cut is
       lost". A cut counted after the firmware's read of IRQ_STATUS and at E - 3 of its write is cleared before
       the firmware has seen it (unit probe: bit 8 reads 0 after the write, and the count has gone up). Only
       the count keeps it.
     - low
     - The interface note now says that such a cut is cleared unseen in bit 8, that the count keeps every cut,
       and that the firmware reads CNT_RECORD_CUT after it clears bit 8 and compares it with the value it read
       last. The integration notes repeat the rule for the firmware.
     - The documents

Revision 2 of release 2.0
-------------------------

Revision 2 mends E1 in the read port, the reset block and the read elastic buffer. It was reviewed from that
RTL change, the specification (sections Resets, Minimum length, Record marks and Reset ENDs), the interface
note (A read record met by rc_rst_n) and E1's row. Each case was worked through the RTL, and where it is marked
so it was run in the four-state simulator on a copy of the bench of revision 2 with probe runs added. In the
probe runs the read channel offers a record as soon as it sees nrz_rx_ready high, whatever the reset pin, and
sends a refused record again. The synchroniser models of the metastability tests resolve either every changed
bit late (rate 100) or none late (rate 0). The probe runs are not part of the project.

These cases were worked and hold as the documents give them:

* **E1's probe case.** 60h is open with its END queued and 61h's START waits behind it. The reading end gives
  60h its END from its freeze and 61h its END after it sees the writing end frozen, both with framing_error on
  descriptors 0 and 1, CNT_RECORD_CUT counts two, 62h takes descriptor 2, and the band ends with BAND_DONE and
  RD_NEXT 3 (probe run at 80 MHz with ordinary synchronisers, and at 40 MHz with every synchroniser late).
* **A reset during the last transfers, END already written.** 60h in the probe case is such a record. Its END
  stays in the mark queue, the START read counted it as open, and the reset's error END closes it.
* **First transfer at the edge where the synchroniser resolves.** nrz_rx_ready is cleared by rc_rst_n_rc at
  q+2, and the port and writing end freeze at q+3 through the extra register, so a first transfer at q+2 is
  written with its START and one at q+3 meets nrz_rx_ready low. In the two-reset sweep below the first
  transfer met that edge at several points, early and late: taken at the last edge with nrz_rx_ready high, it
  was cut and counted, and offered at the next edge it was refused and sent again after the release.
* **Minimum pulse.** E1's probe case at 40 MHz with every synchroniser late passes with 280 ns and 300 ns
  pulses, which agrees with the 269 ns that the specification derives, so 400 ns keeps its margin.
* **Two resets in a row, outside F1's window.** Two 400 ns pulses with the gap stepped from 110 to 215 ns at
  80 MHz (3.1 ns steps, early and late, and 1.1 ns steps from 125 to 165 ns late) and from 250 to 420 ns at
  40 MHz (5.7 ns steps late, 1.3 ns steps early from 288 to 318 ns): a record taken before the second reset is
  cut and counted, a refused one is sent again, and the band ends with BAND_DONE (probe runs, 169 points
  outside the window of 12 that fail).
* **Reset in write mode.** nrz_rx_ready is low, the read buffer holds no START, and the reading end gives no END.
  The reset_rc run, which cuts a write record at transfer 1,500, passes.
* **Core reset during an rc reset.** Each end ANDs its two resets, so the overlap acts as one longer reset, and
  the reading end's clear still waits for the writing end's live flag. The reset_all and reset_core runs pass.
* **Zone change.** The specification asks for running clocks during a reset, and the integration notes forbid
  rc_rst_n while rc_clk is stopped or switching. A period change at a rising edge during the reset only
  shortens the rc_clk steps against the 40 MHz count. Worked, not run.
* **Scan of the new flops.** rc_rst_n_rc_held and core_rst_n_rc_held take their D from a synchroniser of their
  own clock, so the chain stitching treats them as ordinary rc_clk flops and not as first stages. They have no
  reset, like the synchroniser stages, so no chain ends on them. In scan_mode the late resets and both clears
  follow the pins, so write_rst_n_second, open_records and marks_counted are cleared and released by the
  tester. Worked from the RTL and the stitching script, not run in a shift simulation.
* **Area and timing.** The change adds nine flops to the RTL. The new path from the read buffer's mark entries
  through the START count into open_records is a crossing to core_clk and falls under the 5.0 ns bound of the
  functional constraints. The entries it reads were written at least three rc_clk cycles before the count, so
  the bound is not needed for function. Its timing at 130 MHz was not measured in this review.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Two rc resets in a row lose a record that the pins took between them, as in E1. Probe run at 40 MHz with
       every synchroniser late: a band of three (LBAs 60h to 62h), rc_rst_n low for 400 ns with no record
       started, then high for 299 to 311 ns, then low for 400 ns again. In the trace at a gap of 301.3 ns the
       writing end's live flag rises after the first release at the rc_clk edge at 2,415.8 ns, and the reading
       end freezes for the second reset at the core_clk edge at 2,419.1 ns, before its synchroniser shows that
       flag. Its condition to count and clear, the writing end not live, already holds, so it counts the queued
       STARTs at once (none) and starts a clear. nrz_rx_ready rises at 2,440.8 ns, the pins take 60h's first
       transfer at 2,490.8 ns, the last edge with nrz_rx_ready high, and its START is written at 2,515.8 ns.
       The reading end's clear lands at 2,480.7 ns while the writing end runs. It also clears the reading end's
       synchronisers, so the live flag is seen low again and further short counts and clears follow, each
       before the START's mark pointer is visible. 60h gets no END and no verdict, 61h's verdict (misdirected)
       lands on descriptor 0, and descriptor 1 waits for a verdict. The interface note says that the second of
       two resets closes every record taken after the first release, and the specification sets no shortest
       time between two resets.
     - high
     - The read buffer's core end sets a linked flag once it is out of reset and sees the writing end live,
       and sends that flag to the rc end in place of its live flag. The rc end, and with it nrz_rx_ready, runs
       only once the core end is linked, so the core end always waits for the writing end's freeze before it
       counts and clears. A core end that freezes unlinked counts at once, since nothing can be queued. No
       shortest time between two resets is needed. RTL at d5064d7, specification at e57299b.
     - The F1 sweep (``make f1-sweep``): two 400 ns resets with the gap stepped from 288 to 420 ns at 40 MHz
       with every synchroniser late (1.3 ns steps across the window), and coarser sets early and at 80 MHz,
       112 points, each checking one verdict a descriptor in order, the cut records' framing_error and count,
       BAND_DONE, RD_NEXT and write intake. ``make f1-bench-bad`` sees it fail on the read buffer before the
       linked flag (descriptor 24 misdirected at a gap of 298.4 ns).

Weaknesses
----------

* Release 1.4, the ECO revision, narrowed the skew that the top may spend with cpu_clk late at the pins from
  0.305 to 0.233 ns, because its new paths from the record-cut counter into the register file's read data had
  0.283 ns of hold at the fast corner, which the ECO's repair held only to the flow's margins. Its scan_clk
  skew in shift was 0.573 ns at the slow corner (limit 0.6 ns), and its new paths' hold at the fast corner
  +0.106 ns. The integration notes keep that budget for tops that carry release 1.4. Revision 2 is laid out
  anew with those paths in its RTL, and its repairs hold the paths between core_clk and cpu_clk to 0.28 ns
  more margin than the others, which leaves the top 0.342 ns for cpu_clk arriving late in the record run of
  release 2.0 (release 1.3.1: 0.305 ns).

* Mutant 14 of the sign-off's draw survives the bench: ``in_reset`` held at 0 in ``word_first || in_reset``, the
  load enable of the second LBA stage and its copies, which have no reset and are read only after a word 0 has
  loaded them. It is an equivalent mutant. A property proof shows it equal to the design at every output of
  the write intake and hazard tracker from a reset on, and so at the block's ports, in functional mode and with
  the release edge of the reset not counting (``make mutant14-proof``, record Mutant 14). The equivalence tool
  gave no answer on it, so open tools stand in, with the kit's clock gate replaced by its function.
* The banks' clocks lead their registers by 0.1 ns at the tree stage. The flow's clock-tree report now counts
  as the own check and reads the sign-off's cut resistance, but the tree stage, on placement estimates, still
  reads 0.1 to 0.2 ns less skew than the routed block, so a skew miss shows from global routing on.
* The banks' early taps are chosen on the tree's estimated arrivals, and a tap that earlier macros filled gets
  a copy on its parent net. A bank's lead is therefore whatever that tap gives once routed, not a measured
  0.1 ns.
* The bank read is the grade's limit: about 0.3 to 0.4 ns after the tree and at sign-off, under the 0.5 ns that
  the plan keeps for every other class.
* The padding of the framer's header selects spreads them over half as much area again, and their own paths
  lost slack with it (the log select into the descriptor table most). Setup is repaired to a margin of 0.2 ns
  to keep them above the bank read.
* A drive made at time 0 in either bench, before its port's driver waits, would be lost (K2). Neither bench
  makes one.
* The sign-off's rtl check rests 105 of 26,609 compare points on random cycles on revision 2's layout (112 of
  26,491 in the record run of release 1.3.1, 105 in release 1.3, 32 in release 1.2).

* S3 is tested only with resolutions at most one cycle late and at the testbench's clock ratios, and only in
  simulation models of the synchronisers. The 5.0 ns bound on the crossings, which this rests on, is checked
  at sign-off.
* The retire mask of the hazard lookup (M1) is proved in the hazard model. Since release 1.2 the hazard run
  samples a retire one edge before, at and one edge after word 0's edge, with the covering entry alone in the
  table.
* A transfer lost to a full read buffer and a record whose transfers were all lost are reached only in the
  errors run, with core_clk stopped or slowed below rc_clk, since at the specified clocks the core side reads
  faster than the read channel writes. Release 1.3.1's RTL left the error flag that an END mark carries across
  the read buffer unconnected, so there such a record got framing_error from its short count alone. Since
  revision 1 the flag reaches IRQ_STATUS[8] (RECORD_CUT) and CNT_RECORD_CUT, and revision 2 has that
  connection in its RTL, so a bench run can see the flag there. The verdict still comes from the short count,
  and the write elastic buffer's flag stays unconnected in every revision (see the specification, section
  Records cut in the read channel).
* In releases 1.4 and 1.3.1 a read record that rc_rst_n drops whole, before its first transfer reaches the core
  side, leaves the band read unable to complete (E1), and the firmware recovers with a core reset and reads the
  band again. Revision 2 closes it. Its probe case runs in two listed bench runs, but the sweep of the reset's
  fall (make e1-sweep) and the sweep of two resets in a row (make f1-sweep) stand outside the sign-off's list
  of runs, so the sign-off's netlist simulations and drawn mutants do not use them, and they rest on
  simulation models of the synchronisers resolving early or late. The ten hand-drawn mutants of the rc reset
  logic run against the bench and the E1 sweep, not the F1 sweep. The bench checks the reset path's cycles at
  the pins (nrz_rx_ready at q+2, the verdicts at p+5 and by s+5); the rows inside the buffer (the writing end's
  freeze at q+3, its live flag at q+6, its clear at q+8, the reset ENDs, the count at s+1, the clear at s+8 and
  CNT_RECORD_CUT's loads) are judged only by a monitor bound into the block in own simulations (make
  reset-rows-sim, run record Reset rows inside the block), not in the sign-off's bench or netlist simulations.
  Of four mutants drawn by hand in the linked flag (make f1-mutants), two are caught by the bench or the F1
  sweep and two only by that monitor: they let the frozen reading end link or take the writing end as live,
  which ends its clear before the release but leaves every verdict at the pins the same in these runs.
* The spare cells' reserved loads rest on reach: a group counts a tree net with a free load within 200 um for
  the clocks, 250 um for the scan enable and 700 um for the resets, the last because the hazard table's
  registers have no reset and leave the east end far from a reset net with room. A fix that joins a far net
  adds that wire's delay, which the ECO must time.
* The check that a transfer held back by nrz_tx_ready stays on the pins has not been seen to fail, since no
  drawn mutant changes that path. The check that a record's first 8 transfers leave without a gap, made with
  core_clk slowed, fails when the write buffer starts a record on its first visible transfer.
* Five drawn mutants survive the testbench (see the run record Bench coverage and mutants). Two are
  unreachable (the mark room of the read buffer and the write-log grant of the descriptor table), two are
  equivalent (the macro write enable of the read buffer and a fetch flag without reset), and one skips a record
  start without comparing its pointer, which gives a cut record the same verdict on the same descriptor.
* The zone-change run changes rc_clk only between read records. A change between write records is not
  simulated, and the run stands outside the sign-off's list of bench runs, so the netlist simulations and the
  mutants do not use it.
* Capture (scan_mode 1, scan_en 0) is not a timing mode of its own. Its hold between the functional trees is
  checked only through the shift mode, which keeps the flops' data inputs timed.
* The hand-off Liberty views are timed back against the block in the functional mode only, within 10 ps. Their
  writer leaves out exceptions with ``-through`` or ``-to``, so the reset pins' maximum delays are listed by the
  check but not judged, and shift can only be timed flat. The hand-off SDC take the reference pins that each
  corner's session chose, which differ from the sign-off's, and the standalone check reads the flow's
  extraction, which holds 1.9% more capacitance than the sign-off's.
* Release 1.1 added a sixth surviving mutant, in the enable of entry 3 of the release window's arrival queue. It
  shows only when the queue is full with its head and tail on that entry and the head naming a slot other
  than the first, which takes a band of at least twelve descriptors, more than the six that firmware may use.
  A second bench of the top (``tests/bench_extra/``) reaches it and catches the mutant, but the sign-off does not
  count a second bench at a release, where the mutant stays a survivor.
* That no register loaded during a reset is read before its next load (G5) is checked in the states that the
  bench runs reach, with the argument of its run record for the rest.
* The check of every gate's enable runs in the four-state simulator only. In the sign-off's two-state bench
  nothing is unknown, so it could not fire there.
* The hazard lookup's placed slack follows the compare chains that each synthesis builds more than the entry
  count: with the flow of release 1.2 it reads +0.915 ns at 24 entries but -0.109 ns at 20 and +0.356 ns at
  28. ``make hazard-lookup-check`` holds every layout to release 1.1's +0.577 ns, but a change elsewhere in the
  RTL can move the lookup under it, and the fallback of T2 is not built.
* The hazard run's range edges are probed on one entry. A fault at a single place that also matches its end
  LBA would pass.
* The twelve bench runs took 32.6 s together at 24 entries in a development run, against the 40 s that the
  sign-off's gate-level and mutant runs are sized for.
* Setup fell from +0.470 ns in release 1.1 to +0.248 ns, on the framer's CRC loop, whose data path changed
  with the new placement. The limit is met, and the flow repairs setup only to 0 ns.
* The power at the workload (19.6 mW in release 1.1) comes from an activity without cell delays, so glitch power
  is left out, and no run measured how often each gate is open.

* The sweep of cpu_rst_n across word 0 (``make cpu-reset-sweep``) takes the reset synchroniser as resolving at its
  first edge, so it does not say which edge is C when the first stage resolves late. The bench never runs in
  scan_mode, so the scan bypass of the fields' reset is not simulated, and the hand mutant that inverts that select
  is caught only because reset_cpu releases the pin in the same time step as a cpu_clk edge.

* The two delay flops of the fields' reset stay off every scan chain (RV3-7), so their stuck-at faults and those of
  the logic from them to the bypass's functional input cannot be detected by scan (22 of about 231,800 at
  the cell pins of release 2.1's ECO netlist).

* The fields' reset is released through a delay flop's clear arc, which the sign-off's timer leaves out (RV3-5).
  ``make fields-release-timing`` times that path in an own session and stands in for it.

Revision 3 of release 2.1
-------------------------

Revision 3 keeps write intake closed after every cpu reset and clears FORMAT and BAND_SEQ two cpu_clk edges after
the rest of the register file, in metal alone on release 2.0's routed block. It was reviewed from the RTL change,
the gate-level ECO plan, release 2.0's netlist and the ECO's routed netlist with its table of joined pins, and the
specification and interface note as they stood for revision 2. C is the cpu_clk edge at which the cpu reset
synchroniser's last stage falls, and edges after it count core_clk cycles, so C+2 and C+4 are cpu_clk edges.

Cases marked as run come from a probe bench of the top on revision 3's RTL in the four-state simulator
(``tests/revision3/review/cpu_reset_probe_tb.sv``, which ``make fields-review-probe`` runs on the RTL as built). It
reads the headers of every record from nrz_tx_data and compares them with the FORMAT and BAND_SEQ that the firmware
last wrote, cleared in the model at C+4. It fails when a word 0 is taken after C+2 and before the CTRL write that
follows the reset. ``make fields-review-bad-fields`` sees the sweep fail on revision 3 with FORMAT and BAND_SEQ
cleared together with the register file (record 0's FORMAT, word 0 at C+1). ``make fields-review-bad-release`` sees
the first-cycle run fail with their release two cpu_clk edges late (FORMAT written in the first open cycle reads
16'h4D46).

These cases were worked and hold as the documents give them:

* **cpu_rst_n alone across word 0.** While the port waits for a word 0, bm_wr_ready is high every other core_clk
  cycle, with its parity fixed by the CTRL write and flipped after a sector of 515 cycles, so the sweep sets
  cpu_rst_n's fall in core_clk steps in two phases: 15 points with the probe sector offered first (word 0 at
  C-3, C-1 and C+1) and 15 points with a sector ahead of it (word 0 at C-6 to C+2 in even steps). Every word 0
  taken at C-4 to C+2 carries the values written before the reset, and a word 0 offered at C+3 or later waits
  until the CTRL write after the release. The sector after it then carries the values written after the
  release. CTRL, FORMAT and BAND_SEQ read 0, 16'h4D46 and 0 in the open port after every reset (run, 364
  checks).
* **cpu_rst_n in mid-sector.** The fall at word 200 completes the sector with its headers, and the next sector
  waits for the CTRL write (run). In revision 3 bm_wr_ready for word 511 waited one cycle when intake had
  closed, as for any sector with no word 0 to follow, which R4-2 shows to be a fault.
* **cpu_rst_n in read mode, during a band read and at band done.** Write intake is closed in those modes
  whatever WRITE_ENABLE holds. The band read goes on, and after band done intake_open stays low until the CTRL
  write. A BAND_DONE toggle during the reset is taken as a level when the events rearm, so no IRQ_STATUS bit is
  set, as the interface note now says. Worked from fmt_mode_ctrl and fmt_regs, not run in the probe.
* **Power-up.** All three resets low from time 0 with every register unknown: FORMAT and BAND_SEQ hold 16'h4D46
  and 0 at the release, CTRL reads 0, and a word 0 offered for 200 cycles is not taken until the CTRL write, and is
  taken after it (run). The fields' reset needs the pin
  low for five cpu_clk edges at power-up (three in the synchroniser and two in the delay flops), which the
  400 ns minimum covers with 26 cycles at 65 MHz.
* **All three resets together and each pair.** With core_rst_n the core's own reset closes intake, so the cpu
  reset's edges do not matter, and intake then waits for the CTRL write. cpu_rst_n with rc_rst_n gives the
  outcome of each alone, because rc_rst_n does not reach the framer's header registers. core_rst_n with rc_rst_n
  does not touch the changed logic. Every probe point starts from all three together (run). The pairs were
  worked from the RTL.
* **A FORMAT, BAND_SEQ or CTRL write in the first open cycle.** A request raised while the port is in reset is
  held at the first cpu_clk edge after the release and is acknowledged. The written value reads back, and the
  next sector carries it (run, one point each). The fields' reset is released through the delay flops'
  asynchronous clear in the same cycle as the register file's, so their first load at the second edge is kept.
* **Scan shift through the changed flops.** The CTRL flop's Q (net _00011_) keeps the scan data input of the next
  flop on chain 6 (``u_regs.toggles_previous[0]``), and its only other load is the new inverter, which takes the
  two functional loads (checked in the ECO's routed netlist). The flop now holds WRITE_ENABLE itself, so the
  shift is unchanged and only its capture value is inverted against release 2.0. The two delay flops have their
  SCE and SCD tied low and are on no chain. In scan_mode their RESET_B follows the inverted pin, so with the pin
  high in shift and capture they are held clear, and the mux passes the pin to the fields. Worked from the netlist
  and the chain list, not run in a shift simulation.
* **The four-state start of the ECO netlist.** The delay flops are unknown until in_reset resolves from the
  synchroniser, and they then count to 1 with the pin still low, so FORMAT and BAND_SEQ are cleared before the
  release. The changed CTRL flop starts from its reset. Worked from the netlist, not run.
* **ID.** Only bit 0 differs between 32'h4D465402 and 32'h4D465403. The spare mux takes net _04461_, the decode
  of word 0 that is low at ID's address, and forces reg_rdata[0]'s D to 1 there. The probe reads no ID, and the
  bench does.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV3-1
     - With WRITE_ENABLE's reset changed alone, the register file's reset at C clears WRITE_ENABLE, FORMAT and
       BAND_SEQ together. intake_open takes WRITE_ENABLE at C+1 and bm_wr_ready falls only after C+2, so a word 0
       taken at C, C+1 or C+2 loads its headers after the clear and carries band sequence 0.
     - high
     - FORMAT and BAND_SEQ take their own reset, which asserts at C+4 through two flops on an ungated cpu_clk leaf
       and is released with the register file's. In metal, two spare flops, an inverter, a mux for scan_mode and
       four buffers to the 24 RESET_B pins, with the two clock gates' reset term moved to the new reset.
     - The probe sweep above and its bad case. The bench's sweep of cpu_rst_n across word 0 (``make
       cpu-reset-sweep``, 18 points) and the mutants drawn by hand in the changed logic (``make
       fields-reset-mutants``). The bad case on WRITE_ENABLE's reset changed alone ran on release 2.1 (``make
       rev3-bench-bad`` at commit 95b9e32).
   * - RV3-2
     - With WRITE_ENABLE at 0 after every cpu reset, a bench or firmware that sends before it writes CTRL waits
       for ever, and the first-cycle bound for bm_wr after a reset with cpu_rst_n no longer holds.
     - medium
     - The bound counts the firmware's CTRL write, the firmware writes FORMAT, BAND_SEQ and then CTRL after
       every reset that includes cpu_rst_n, and both benches are patched for it.
     - The patched bench and four-state run. The probe's power-up run (a word 0 waits for the CTRL write).
   * - RV3-3
     - The CTRL flop's single Q also feeds the next flop's scan data input, so moving every load of Q to an
       inverter inverts each bit shifted through it.
     - medium
     - Only the functional loads move to the inverter, and the ECO script checks that the scan data input
       stayed on Q.
     - The ECO's routed netlist (net _00011_ above) and the scan shift simulation through every chain of the
       ECO netlist. From release 2.2 synthesis builds the CTRL flop's reset value, so the case no longer arises.
   * - RV3-4
     - A fields' reset released two cpu_clk edges after the register port opens loses a write of FORMAT or
       BAND_SEQ accepted in the port's first open cycle.
     - medium
     - The delay flops are held clear while the register file is out of reset, so the fields' reset is
       released with it and needs no edge to end.
     - The probe's first-cycle run and its bad case.
   * - RV3-5
     - The fields' reset and in_fields_reset at the two clock gates are released through the delay flops'
       RESET_B to Q arc. The timer does not time through set and clear arcs by default, so the recovery check at
       the 24 RESET_B pins and the enable setup at the two gates are timed only from the delay flops' clock,
       whose Q does not change at the release. The real path starts at the synchroniser's last stage and passes
       the reset buffer tree, two wires of about 230 and 100 um, the flop's clear, an inverter, the mux and a
       buffer. If it came later than the next cpu_clk edge, the gates would open at that edge as well and
       could load the cleared write data into FORMAT and BAND_SEQ.
     - low
     - No change is needed in the RTL or the plan, because the path is a few nanoseconds against a 15.4 ns cycle.
       The ECO's own timing report should time it once with set and clear arcs enabled, from
       ``u_clock_reset.u_cpu_reset_cpu.stage[2]`` to the RESET_B pins and to the gates, and the run record
       should give its slack.
     - ``make fields-release-timing`` times it with the clear arcs on in every sign-off run, and ``make
       fields-release-timing-bad`` finds it untimed with the arcs off. On release 2.1's ECO layout (``make
       rev3-release-timing`` at commit 95b9e32) it gave recovery +10.213 ns and removal +3.955 ns at the slow
       corner, removal +1.457 ns at the fast one, and the gates' enable +9.461 ns setup and +1.702 ns hold at
       worst.
   * - RV3-6
     - A cpu_rst_n pulse that the synchroniser takes low at exactly two cpu_clk edges releases the register file
       at C+4, the same edge at which the second delay flop loads 1, so the fields' reset can be a runt on the
       24 flops. One edge fewer never asserts it, and three or more give a clean pulse.
     - low
     - None. Such a pulse lasts less than 46 ns, far below the 400 ns minimum, and the interface note asks for at
       least five cpu_clk cycles.
     - Worked from the RTL.
   * - RV3-7
     - The delay flops stay off every scan chain and are held clear in scan_mode with the pin high, so stuck-at
       faults on the two flops, the inverter after them and the mux's functional input cannot be detected by
       scan. The plan does not yet say so or give the coverage cost. Release 2.0's capture values of the CTRL
       flop and of reg_rdata[0] also change, so tester patterns of release 2.0 do not apply to revision 3.
     - low
     - The release record and the integration notes state both: two flops, one inverter and one mux input
       without scan coverage, and patterns made again for revision 3.
     - Documents of release 2.1 (the release record's scan section and the integration notes' chain table), and
       the specification's section Write intake after a cpu reset. From release 2.2 the two flops are
       synthesized scan flops that the layout settings keep off the chains, and the floorplan check fails when
       one of them is missing or stands on a chain.

After the review the ECO netlist's scan shift through all eight chains, its four-state start (``make
rev3-xprop-sim-placed`` at commit 95b9e32) and the sign-off's netlist simulations of the bench passed, and RV3-5 was
timed as above. Not run in this review: a shift simulation of the ECO netlist, the four-state start and the bench on
the ECO netlist, the timing of RV3-5, and cpu_rst_n in read mode, during a band read or at band done in the probe
(the bench's cpu reset run covers a band read through a cpu reset). The probe drives the cpu reset only at the
default core_clk period and with cpu_clk rising at every other core_clk edge, with ideal synchronisers.

Revision 4 of release 2.2
-------------------------

Release 2.1 broke rules of the interface note and the specification at its ports in the five cases below, with
inputs that the documents allow. R4-1 to R4-4 fail in simulation of release 2.1's RTL at core_clk 130 MHz,
cpu_clk at half rate, rc_clk 40 to 80 MHz and 24 and 16 hazard entries. R4-5 is a metastable capture, which a
two-state simulation cannot show, and was found in the RTL and the crossing it makes. Revision 4 mends each at
its cause, wherever the same cause occurs, and is synthesized and laid out anew as release 2.2. Each test below
is a run of the testbench that fails on release 2.1's RTL. It is listed after an existing run (for example
``+test=reset_rc,tx_stall``), starts from the state that run left, and also runs alone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R4-1
     - A write sector was logged as sent, and its bank freed, before the read channel had taken its last
       transfers. The write elastic buffer consumed a record's END mark when its reading end issued the last
       transfer from the macro, and that transfer still had to pass the issued and captured registers, the
       four-entry output queue and fmt_nrz_tx's output register, five transfers in all. With nrz_tx_ready held
       low while 1 to 5 transfers were left, CNT_SECTORS_SENT and WLOG_NEXT advanced, the log entry read 8'h45
       and the bank took a seventh sector. An rc_rst_n in that window logged the sector 8'h45, with
       CNT_FRAMING_ERROR and FRAMING_ERROR unchanged, although the read channel never received the record's end.
       S5's case still failed inside this window.
     - high
     - fmt_nrz_tx gives a pulse at each edge where the pins take a transfer. The write buffer counts those
       takes and publishes to its writing end a done pointer that passes an END only once the count has reached
       it, so the sector is logged as sent and its bank freed only after the pins take the last transfer, and an
       rc_rst_n before that logs it 8'h65. The take reaches the writing end through two rc_clk edges and the
       core_clk synchroniser, so an rc_rst_n shortly after the take can also log it 8'h65, within the window that
       the interface note gives (Resets at the ports). The log entry follows within 4 rc_clk plus 24 core_clk
       cycles, and no cycle count of the write direction grows. 12 rc_clk flops, on the write buffer alone
       (SENT_AT_TAKE). RTL at 1e91f60.
     - tx_stall (listed after reset_rc): seven sectors with nrz_tx_ready low, each record stalled with 1 to 6
       transfers left for 300 core_clk cycles, with nothing logged, counted or freed before the last transfer
       and the log entry within its bound after it, and a record stopped 3 transfers short and cut by rc_rst_n,
       logged 8'h65 with CNT_FRAMING_ERROR and FRAMING_ERROR. The review probe's tx_window
       (``make review-probe``) sweeps rc_rst_n from 3 rc_clk cycles before the last take to 150 ns after it at
       40 and 80 MHz, and fails when the write buffer passes an END without the taken count
       (``make review-probe-bad``).
   * - R4-2
     - bm_wr_ready fell before word 511 was taken whenever no word 0 could follow (no free bank, intake closed
       by CTRL or a band read pending). For word 511 the ready register took ``pass && (!bm_wr_ready ||
       first_ok)``, which cannot tell whether word 511 is taken at that edge, so bm_wr_ready was high only at
       every other edge. A buffer manager that missed word 511 and then offered it only after sampling
       bm_wr_ready high met it low every time, and the write path hung.
     - high
     - While word 511 waits and no word 0 may follow, the next value of bm_wr_ready takes bm_wr_valid from the
       pin, so bm_wr_ready stays high until word 511 is taken and falls at that edge. bm_wr_valid now reaches
       the bm_wr_ready register through about two gates, timed within the ``bm_`` input budget. Word 0 is still
       offered one cycle at a time, so a sector keeps its 515 cycles. RTL at e1542bc.
     - wr_ready_hold (listed after errors): word 511 withheld at the first edge where it could be taken, with
       no free bank and with intake closed by CTRL, and a buffer manager that offers it only after sampling
       bm_wr_ready high, with a monitor that bm_wr_ready stays high to word 511 whatever bm_wr_valid does.
   * - R4-3
     - Two events of one kind on consecutive core_clk cycles set no IRQ_STATUS bit at one phase of cpu_clk.
       ev_retire_empty, ev_push_overflow and ev_framing_error flipped at every event, without the hold-back
       that the specification gave, and two flips one core cycle apart fell between two cpu_clk edges. Two
       retires on an empty table or two dropped pushes left their bit clear in 4 of 8 trials, and two write
       sectors lost to one rc_rst_n left FRAMING_ERROR clear in 2 of 4.
     - medium
     - The three toggles change at most every other core cycle. An event in the cycle after a change waits one
       cycle, and events that meet a waiting one join it. The counters still count every event, and
       ev_framing_error moves to the free core clock. The other toggles' events are at least two core cycles
       apart. RTL at c2ac50c.
     - irq_pairs (listed after framing): two retires on an empty table and two pushes on a full one at
       consecutive core_clk edges, at both phases of cpu_clk, each pair also met by a write of 1 to its bit
       swept from 6 core_clk edges before the pair to 8 after, and two write sectors lost to one rc_rst_n at
       four points. The sweep catches a held-back event that is dropped, which the pairs alone cannot see
       because the first event already sets the bit.
   * - R4-4
     - CTRL.BAND_READ could not be written 0, and a write of 1 at the cpu_clk edge of band done's clear left it
       at 1 in write mode with no band read. A CTRL write only set the bit and won over the clear at that edge,
       and fmt_mode_ctrl armed only on seeing the bit at 0. CTRL written 32'h1 during a band read then read
       32'h3, and a core reset left the block in read mode, polling a done descriptor 0 with intake closed. A
       write of 32'h3 acknowledged 3 or 4 core_clk edges after the band's last bm_rd word left CTRL 32'h3 and
       STATUS 32'h2 for good.
     - high
     - A CTRL write writes BAND_READ as given, band done's clear wins over a write at its edge, and the mode
       control arms only on BAND_READ at 0 in write mode since the last band read started. A write of 1
       acknowledged at or before the clearing edge is absorbed, and a later one starts the next band read.
       RTL at c3f4389.
     - band_ctrl (listed after regs): a CTRL write of 32'h3 acknowledged from 4 core_clk edges before to 12
       after the band's last bm_rd word, absorbed or starting the next band read and absorbed ones first, and
       CTRL written 32'h1 during a band read, read back, then a core reset that leaves write mode with intake
       open.
   * - R4-5
     - bc_full, set at once by the core_rst_n pin, also drove STATUS bit 2, which loads reg_rdata on cpu_clk.
       The pin is asynchronous to cpu_clk, so reg_rdata[2] could go metastable at the port. The timer leaves
       the set arc out, and the sign-off's crossing waiver said that the register drove only the port, so no
       check bounded the path. S4 closed on the same sentence.
     - medium
     - The hazard tracker keeps a copy of the full flag with the same next value, set by the synchronised core
       reset like every other core flop, and STATUS reads the copy. bc_full drives only the port, so the
       waiver's reason holds. RTL at 4c1bc7e.
     - status_reset (listed after reset_core): core_rst_n falls 1 ns after the core_clk edge before the one that
       loads a STATUS read, and BC_FULL must read 0 there while the bc_full port is already high, and 1 later
       in the reset.
