Clock gating of release 1.1
===========================

Release 1.0 clocked 3,772 load-enabled registers in every cycle and held them through a feedback
multiplexer, which took 17.6 mW of its 40.1 mW at the workload (see *Register census and power of release
1.0*). Release 1.1 puts every load-enabled group of two bits or more behind an fmt_clock_gate in the RTL,
with scan_en as the test enable, as the specification's section *Clock gating* says. The figures below come
from the working sign-off run at commit 1e60661 on the build of that commit (every check but DRC and LVS,
all 27 passed), unless a row names another run. The release run's figures are in the record *Release 1.1*.

Gates in the RTL, not inferred
------------------------------

Synthesis keeps every register under its RTL name for the sign-off's register-by-register comparison, and
under that policy it leaves the enable of a kept register as a multiplexer, so inference would gate next to
nothing without giving up that comparison. An inferred gate would also have no test enable until scan
insertion joined one. The RTL gates carry scan_en from the start, and the RTL simulations, the equivalence
check and the scan shift simulation all see the same 223 gates. Synthesis runs with inference off.

Census
------

``flow/register_census.py`` on the synthesized netlist of commit 1e60661 (``make gated-share`` fails under
95%):

========  ============  ============  ===========  ====================  =====  ===========
Clock     Free-running  Synchroniser  Behind-gate  Load-enabled-ungated  Total  Gated share
========  ============  ============  ===========  ====================  =====  ===========
core_clk  383           58            5,932        45                    6,418  99.2%
rc_clk    81            60            220          5                     366    97.8%
cpu_clk   51            3             211          3                     268    98.6%
Total     515           121           6,363        53                    7,052  99.2%
========  ============  ============  ===========  ====================  =====  ===========

Release 1.0 had 2,368 registers behind 28 gates and a share of 38.6%. Some registers that 1.0 counted as
free-running were counters and pointers whose enable synthesis had folded into the adder. They load under
an enable in the RTL and are gated too, which is why 515 registers are free-running against 791.

============== ===== =========
Unit           Gates Registers
============== ===== =========
u_reorder      64    1,377
u_track_buffer 28    533
u_hazard       20    1,662
u_ebr          17    196
u_ebw          17    192
u_framer       16    979
u_desc_table   13    217
u_tx_sequencer 13    75
u_checker      10    359
u_regs         10    211
u_wr_gearbox   8     277
u_rd_gearbox   2     166
u_wr_ingress   2     89
u_mode_ctrl    1     2
u_nrz_rx       1     12
u_nrz_tx       1     16
Total          223   6,363
============== ===== =========

The gates of the hazard entries and the framer's bank headers and CRC stores are those of release 1.0. Each
bank's registered read data in the track buffer and the descriptor table's launch and read data are split
into one gate for every 16 registers along the macro's pin edge (review finding G1).

Registers left on the free clock
--------------------------------

Every one of the 53 load-enabled registers that stay on the free clock is a single-bit flag, which a gate
does not pay for (the width rule of the specification):

================ ==================================================================================
Unit             Flags
================ ==================================================================================
u_reorder        bank_busy of each of the six slots, pending_valid, fetch_req, fetch_outstanding,
                 info_write, info_read, bm_rd_valid, bm_rd_last, closed, band_finished, drain_active
u_hazard         entry_valid of each of the 16 entries (each with its own enable), ev_push_overflow,
                 ev_retire_empty
u_mode_ctrl      armed, ev_read_ready, ev_band_done
u_regs           ctl_write_enable, ctl_band_read, desc_req
u_checker        open, end_expected
u_ebr, u_ebw     first_pending (both), record_open (u_ebr)
u_nrz_rx         in_record, waiting_low
u_nrz_tx         nrz_tx_valid, nrz_tx_start
u_wr_ingress     lookup_armed, lookup_passed
u_desc_table     desc_ack
u_rd_gearbox     in_record
================ ==================================================================================

The 121 synchroniser stages and the 515 registers that load in every cycle (pin registers, pipeline
stages, read tags, the elastic buffers' Gray pointers, live flags and clear delays) have no enable to gate.

Faults found on the way
-----------------------

- The sign-off's two-state bench failed seven of its twelve runs on the first gated RTL. Its domain resets
  start low with no falling edge, so a register with an asynchronous reset behind a closed gate was never
  cleared (WLOG_NEXT read 0x04 for 0x84). Every gate whose registers have a reset now also opens while the
  reset is held (design review V2).
- The sign-off's reading of the RTL took each array written one entry per gated clock as one memory with a
  write port on every entry's clock and could not map it, so its RTL comparison stopped with an error. The
  14 arrays are now packed arrays and the comparison passes.
- In the placed netlist's unknown-output run scan_out[6] went unknown, because the register-file chain ended
  on reg_rdata, which keeps the unknown value of a read of an unwritten descriptor. Chains now end on a
  register with a reset that no gate holds.
- The first layout stopped at the floorplan stage, because the gated netlist fills 50.5% of the outline fixed
  at RTL freeze and the check asked for 52% within 2 points. The outline stays, nothing is added to fill it,
  and the check now fails only above the band.

Results
-------

========================================  ================  ================
Figure                                    Release 1.0       Working run
                                          (13adb42)         (1e60661)
========================================  ================  ================
Registers behind a gate                   2,368 (38.6%)     6,363 (99.2%)
Clock gates                               28                223
Synthesized cells                         32,221            23,771
Routed cells without fill                 42,215            32,733
Cell area (um2)                           786,016           719,940
Power at the workload (mW)                40.106            19.555
Clock network (mW)                        9.059             4.840
Sequential (mW)                           22.918            6.785
Combinational (mW)                        3.928             3.731
Macros (mW)                               4.189             4.187
Leakage (mW)                              0.012             0.012
Setup, slow, func (ns)                    +0.294            +0.438
Hold, worst corner (ns)                   +0.110            +0.098
========================================  ================  ================

The power split is the census script's with ``--power`` on the run's instance table. A gated register
takes 0.51 uW on average against 4.67 uW for a load-enabled register on the free clock in release 1.0, and
a gate takes 1.88 uW. The baseline record had predicted 24.0 mW from the registers alone, and 19.0 mW if
the leaf clock buffers went quiet as well. The leaves did go: the clock network fell from 9.06 to 4.84 mW,
since the buffers below a gate switch only when it opens.

Every bench run gives the same log as in release 1.0 in the four-state simulator, and passes in the
sign-off's two-state bench. The unknown-output runs, the metastability runs, the zone run and the check of
every gate's enable (``make gate-enable-sim``) pass, and the synthesized netlist is equivalent to the RTL.

What was not done or stays open:

- No run measured how often each enable is high. The gearboxes and the bank read data load often, so their
  saving is smaller than that of the slot and queue entries.
- The word data, index and CRC registers of the read gearbox load on every accepted transfer, though only
  every fourth value is used. Loading them once a word would save more but change their contents between
  words, which the release kept out.
- The mutant check leaves one survivor that release 1.0 did not have, in the enable of the arrival queue's
  entry 3 (see the record *Release 1.1*).

Release 1.2
-----------

With 24 hazard entries the synthesized netlist of release 1.2 has 231 gates, eight more than 1.1, one for each
added entry. ``make gated-share`` in its record run at commit 09b205b reads::

  Gated share of load-enabled registers: 7,141 / (7,141 + 61) = 99.2%
  PASS gated share 99.2% is at least 95%

The eight registers more on the free clock are the added entries' valid bits, single-bit flags like the 16
before them.
