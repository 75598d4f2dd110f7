Scan shift and unknown outputs after reset
==========================================

We ran the two simulations that the sign-off does not make on placements at commits 2a5146f (24 hazard
entries), 1bbb8bf and 3d52ff5 (16 entries), and on the routed netlist of a layout of the 16-entry design:
``make scan-sim`` on the placed and routed netlists, and ``make xprop-sim`` on the RTL and on the synthesized
netlist, with ``make xprop-sim-placed`` on the placed and routed ones. Both run in the four-state simulator
with the kit's cell models and no cell delay.

Scan shift
----------

With scan_mode and scan_en at 1, the bench shifts zeros, ones, alternating bits, a walking one and a
pseudo-random stream through all eight chains at once, one segment each, and compares every bit at scan_out
with the bit that entered exactly the chain's length of shifts earlier. The lengths come from the chain list
that the stitching writes. The functional clocks run during the shift, so a clock mux that let one through
would show as extra shifts.

========================  ==============================  ===========  =======  ======
Netlist                   Chains (flops)                  Shifts       Result   Time
========================  ==============================  ===========  =======  ======
placed, 24 entries        4 x 1,201, 2 x 1,200, 268, 366  8,503        pass     5.0 s
placed, 16 entries        4 x 1,070, 2 x 1,069, 268, 366  7,586        pass     5.3 s
routed, 16 entries        as above                        7,586        pass     6.3 s
routed, chains end reset  as above                        7,586        pass     4.7 s
16 entries, chain 3 cut   as above                        7,586        fail     5.3 s
========================  ==============================  ===========  =======  ======

In the cut copy (``make scan-sim-bad``) the middle flop of chain 3 takes its scan input from where its
predecessor takes its own, so the chain is one flop short. Chain 3 failed with the walking one one shift
early, and the other seven passed.

The chain's flops sit behind clock gates and, after the clock tree, behind buffers of different depth. With
zero-delay cell models an event-driven simulator can clock a flop after its predecessor has already changed.
In a check of three flops with five buffers and a gate on the later clocks, Icarus moved a bit through two
flops on one edge and the four-state simulator did not, so the cells need no output delay here.

Unknown control outputs
-----------------------

The bench holds the inputs at idle values through a 600 ns reset and 200 core cycles after it, then sends
one sector on bm_wr, takes its 2,058-transfer record from nrz_tx, writes a read descriptor, and sends the
record back on nrz_rx in a band read until the verdict, the 512 released words and BAND_DONE. Then it asserts
rc_rst_n, cpu_rst_n and core_rst_n one at a time for the shortest length (400 ns) with idle inputs, and sends
one more sector. From the end of the first 400 ns on, every valid, ready, start, last, ack, irq and full output
and scan_out is sampled in the middle of each cycle of its clock, with scan_mode and scan_en at 0.

===============================  ========  ===============  ===============================================
Design                           Samples   Unknown samples  Result
===============================  ========  ===============  ===============================================
RTL                              121,433   0                pass
synthesized netlist              121,433   0                pass
placed netlist at 3d52ff5        121,433   22,697           fail: scan_out[0] 6,936, [1] 3,883, [2] 11,878
routed netlist                   121,433   22,697           fail: the same three outputs
placed, chains end on reset      121,433   0                pass
routed, chains end on reset      121,433   0                pass
RTL, nrz_tx_valid no reset       121,433   174              fail, as it must
netlist, nrz_tx_valid no reset   121,433   174              fail, as it must
===============================  ========  ===============  ===============================================

Each run takes 1 to 5 s. The first layout netlists failed because chains 0, 1 and 2 ended on data registers
without a reset (``u_reorder.bm_rd_lba``, ``u_desc_table.pin_data`` and ``u_reorder.slot_band_seq`` in the routed
one), whose output reached scan_out unknown until traffic loaded them. A shorter form of the bench, without the
resets alone, found the same on the placements of 2a5146f and 1bbb8bf at scan_out[0] and scan_out[1]. The
stitching now ends each chain on a register that a reset clears, and both layout netlists then pass (the
last two rows). ``xprop-sim-placed`` joined CI with that change.
