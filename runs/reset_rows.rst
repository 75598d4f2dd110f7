Reset rows inside the block
===========================

Release 2.0's bench judges the rc reset path at the pins: nrz_rx_ready cleared at q+2, the verdicts at p+5 and by
s+5, IRQ_STATUS[8] and reg_irq. The rows of the specification's reset table (section Record marks, Reset ENDs)
that no pin shows were not checked, and the four mutants drawn here in the read buffer's linked flag showed what
that leaves: two of them pass the bench and the F1 sweep. This record adds a monitor for those rows and the
linked flag's mutants. The RTL, the bench and the release are unchanged: release 2.0's candidate stays cb7b3f0.

The runs below are of commit e504cd2 (``make reset-rows-sim``, ``make reset-rows-sim-bad``, ``make
f1-mutants``), on the RTL of release 2.0.

The monitor
-----------

``tests/rc_reset/reset_rows_monitor.sv`` is bound into the block and read ahead of the design. It takes q and p
as the rc_clk and core_clk edges at which the first stage of rc_rst_n's synchronisers takes the low pin, so a
stage that resolves late moves them with it, and judges each row after its edge has settled, at the falling edge
of the same clock:

========  ========  ============================================================================================
Edge      Clock     Row judged
========  ========  ============================================================================================
q+1, q+2  rc_clk    rc_rst_n_rc still high at q+1 and low at q+2, the writing end not frozen before q+3
q+2..q+8  rc_clk    nrz_rx_ready low
q+3       rc_clk    the writing end frozen, its mark pointer then unchanged up to q+7
q+4       rc_clk    that pointer published in Gray code
q+6       rc_clk    the writing end's live flag low, high up to q+5 where it ran at q
q+8       rc_clk    the writing end cleared, not before
p+2       core_clk  rc_rst_n_core low and the reading end frozen
p+3       core_clk  an error END where a record was open at p+2, at p+4 where the reading end popped an END at p+2
s         core_clk  the live flag seen low: at p+2 if the reading end froze unlinked, else two or three core_clk
                    edges from q+6 (four with late synchroniser models), and low from then on
s+1       core_clk  the queued STARTs counted, not before
s+2, s+3  core_clk  an error END for a record still open at s+1, at s+3 where an END came at s+1
s+7       core_clk  no record open, the reading end not yet cleared
s+8       core_clk  the reading end cleared, and held cleared with its linked flag low until the release
any       core_clk  no two error ENDs at successive edges; CNT_RECORD_CUT loads one edge after each error END,
                    by one, and at no other edge
========  ========  ============================================================================================

A reset that meets a core reset, scan mode or a pin released before its rows end is counted as skipped. Each run
prints the counts after the bench's verdict, a failed row is an error, and a run with no reset judged fails.

Results
-------

======================  ======================  ====================  ==========  ===========  ======  =======
Run                     Resets judged (rc /     Linked / unlinked     Reset ENDs  Count loads  Failed  Skipped
                        core)                   at p+2
======================  ======================  ====================  ==========  ===========  ======  =======
reset_rc (80 MHz)       22 / 22                 22 / 0                13          13           0       0
rate40 (40 MHz)         1 / 1                   1 / 0                 2           2            0       0
E1 sweep 80-early       88 / 88                 88 / 0                137         137          0       0
E1 sweep 80-late        88 / 88                 88 / 0                141         141          0       0
E1 sweep 40-early       140 / 140               140 / 0               227         227          0       0
E1 sweep 40-late        140 / 140               140 / 0               240         240          0       0
F1 sweep 40-late        66 / 66                 44 / 22               3           3            0       0
F1 sweep 40-early       58 / 58                 50 / 8                12          12           0       0
F1 sweep 80-late        50 / 50                 38 / 12               4           4            0       0
F1 sweep 80-early       50 / 50                 40 / 10               7           7            0       0
======================  ======================  ====================  ==========  ===========  ======  =======

``make reset-rows-sim`` passed in 2 min 54 s (four runs side by side, one thread each in the sweeps).

``make reset-rows-sim-bad`` builds the read buffer's reading end with READ_CLEAR_STAGES 9 in place of 8, which
clears it one core_clk edge late. reset_rc still ends with BENCH PASS, and the monitor fails every one of its 22
resets on the row of s+8::

  reset rows: the reading end not cleared at s+8 (edge at 23679.8 ns), rc_rst_n fell at 23522.0 ns

The monitor's first runs failed rows that the design keeps, through three faults of the monitor, which were
mended in it and not in the design: it stamped the time of q+6 at that edge's falling edge, after the core_clk
edge that saw the flag low; it counted the crossing from the first core_clk edge after q+6, where in a
simulation without delays an edge at the same instant may take the new value; and it took the first reset END
at p+3 where the reading end had popped an END at p+2, which puts it at p+4. The specification's row of p+3 now
says the last.

The linked flag's mutants
-------------------------

Each mutant changes one bit of one term of the read buffer's linked flag (``tests/rc_reset/hand_mutants.py list
--set f1``). ``make f1-mutants`` runs each against reset_rc and rate40, then the F1 sweep, then the F1 sweep with
the monitor, and passed in 3 min 32 s:

====================  ===========================================================  ==========================================
Mutant                Change                                                       First caught by
====================  ===========================================================  ==========================================
linked_in_reset       read_rst_n stuck at 1 in the flag's set term                 the monitor in the F1 sweep: live flag
                                                                                   seen high again at s+6
linked_not_held       the flag's own term stuck at 0                               the bench: no verdict for 61h at 40 MHz
peer_live_unlinked    read_linked stuck at 1 in read_peer_live                     the monitor in the F1 sweep: live flag
                                                                                   seen high again at s+5
live_across_stuck     the flag sent to the writing end stuck at 1                  the F1 sweep: descriptor 24 misdirected
====================  ===========================================================  ==========================================

The two that only the monitor catches let the reading end link, or take the writing end as live, while it is
frozen. The reading end's clear then starts, the live flag is seen high again and the clear ends before the
release. In every run here the records' verdicts at the pins stay the same, so the bench alone does not see
them, and they are listed as such in the design review's weaknesses.

What stays open
---------------

- The monitor runs only in own simulations, not in the sign-off's bench or its netlist simulations, whose bench
  may not reach inside the design.
- It judges the read buffer and the count; IRQ_STATUS[8] and reg_irq are judged at the pins by the bench.
- The ten hand mutants of the E1 logic (``make e1-mutants``) are not run against the monitor; all ten are caught
  without it.
