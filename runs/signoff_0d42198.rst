Whole sign-off at commit 0d42198
================================

``make signoff`` at commit 0d42198 ran from an empty build folder: synthesis, every layout stage to GDS and
the hand-off views, the sign-off command with ``--record``, then the project's own checks and the scan,
unknown-output and metastability simulations. Since the run at 51a5536 (`signoff_whole.rst`_) the design
changed in three ways. The checker starts the hold-off of rx_slot_ready also when it takes a record whose
transfers were all lost (design review V1, commit ffd41b5), the TopMetal1 stripes went from 25.2 to 75.6 um
(`power_grid_pitch.rst`_), and the bench's errors run gained the overflow and rule-breaking phases
(`bench_mutants_coverage.rst`_). The locked limits now hold the die area of the RTL freeze as a goal. The
whole make took 88 min, 81 of them in the kit's DRC deck with its extra rules.

.. _signoff_whole.rst: signoff_whole.rst
.. _power_grid_pitch.rst: power_grid_pitch.rst
.. _bench_mutants_coverage.rst: bench_mutants_coverage.rst

Verdict
-------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 10 s
  PASS  structure    7 of 7 items passed, 34 s
  PASS  equiv        6 of 6 items passed, 146 s
  PASS  crossings    8 of 8 items passed, 191 s
  PASS  antenna      1 of 1 items passed, 221 s
  PASS  grid         7 of 7 items passed, 466 s
  PASS  bench        18 of 18 items passed, 533 s
  PASS  coverage     3 of 3 items passed, 671 s
  PASS  routing      6 of 6 items passed, 808 s
  PASS  parasitics   3 of 3 items passed, 910 s
  PASS  electrical   19 of 19 items passed, 911 s
  PASS  power        5 of 5 items passed, 912 s
  PASS  slack        39 of 39 items passed, 912 s
  PASS  corners      12 of 12 items passed, 913 s
  PASS  placement    3 of 3 items passed, 947 s
  PASS  macros       15 of 15 items passed, 1109 s
  PASS  ir           2 of 2 items passed, 1127 s
  PASS  clocks       16 of 16 items passed, 1142 s
  PASS  constrained  19 of 19 items passed, 1142 s
  PASS  exceptions   3 of 3 items passed, 1142 s
  PASS  sdc          23 of 23 items passed, 1143 s
  PASS  gatesim      24 of 24 items passed, 1204 s
  PASS  lvs          12 of 12 items passed, 1292 s
  PASS  mutants      2 of 2 items passed, 1455 s
  PASS  rtl          7 of 7 items passed, 1496 s
  PASS  drc          3 of 3 items passed, 4845 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The run wrote 18 figures into
``runs/signoff.csv``:

::

  synth_cells=32221 die_area_um2=3.5705e+06 core_area_um2=3.4667e+06 cell_area_um2=7.7938e+05
  wire_length_um=3.1639e+06 power_mw=39.994 period_ns=8.51 setup_slack_ns=0.34106 hold_slack_ns=0.0429

Against the run at 51a5536:

==============================  ==================  ==================
Figure                          51a5536             0d42198
==============================  ==================  ==================
Setup slack, slow, func         +0.500 ns           +0.341 ns
Hold slack, fast                +0.071 ns           +0.043 ns
Hold slack, typical             +0.153 ns           +0.112 ns
Static drop, worst net          0.33 mV (0.03%)     0.91 mV (0.08%)
Power at the workload           40.0 mW             40.0 mW
Cells, synthesized / routed     32,241 / 41,687     32,221 / 41,444
Cell area, routed               781,841 um2         779,385 um2
Wire length                     3.24 m              3.16 m
Mutants, all / control          26 / 16             28 / 17
DRC, extra rules                0 markers, 5,082 s  0 markers, 4,845 s
==============================  ==================  ==================

The lower slacks come from the new placement that the checker fix brought, not from the grid: the layout
checks at 0af349a, with the old RTL and the new grid, gave +0.486 and +0.068 ns. The worst setup path moved
from the hazard lookup to the CRC seed, and the worst hold path from the track buffer's SRAM address to the
descriptor table's SRAM data input. `worst_paths.rst`_ gives both with what limits them.

.. _worst_paths.rst: worst_paths.rst

Worst paths
-----------

From ``make worst-paths`` on this run's reports, setup at the slow corner and hold at the fast one, with the
lines folded. A star marks a path that the reports do not show, timed by our own session on the run's
netlist, Liberty files, constraints and parasitics. "Wires add" is the delay that the wires add with their
load, against the same path timed without parasitics.

::

  setup func core_clk>core_clk u_wr_ingress.lba_pin[25] -> u_framer.u_crc.seed_share[15]
                               depth 24, data 7.48 ns, wires add 1.53 ns (21%), slack +0.341 ns
  setup func cpu_clk>cpu_clk   u_regs.reg_rdata[11] -> reg_rdata[11]
                               depth 1, data 1.66 ns, wires add 1.15 ns (69%), slack +6.356 ns *
  setup func rc_clk>rc_clk     nrz_tx_ready -> u_nrz_tx.nrz_tx_data[4]
                               depth 10, data 1.94 ns, wires add 0.59 ns (31%), slack +4.036 ns
  setup func core_clk>cpu_clk  u_desc_table.desc_ack -> u_regs.reg_rdata[31]
                               depth 9, data 2.17 ns, wires add 0.73 ns (34%), slack +5.279 ns
  setup func cpu_clk>core_clk  u_regs.cfg_format[11] -> u_framer.u_crc.word_share[5]
                               depth 31, data 6.77 ns, wires add 1.11 ns (16%), slack +0.825 ns *
  hold func core_clk           u_desc_table.launch_data[37] -> u_desc_table.u_sram.u_macro
                               depth 2, data 0.51 ns, wires add 0.22 ns (43%), slack +0.043 ns
  hold func rc_clk             u_ebw.read_pointer[5] -> u_ebw.u_sram.u_macro
                               depth 4, data 0.45 ns, wires add 0.06 ns (14%), slack +0.090 ns
  hold func cpu_clk            u_desc_table.desc_rdata[50] -> u_regs.descriptor_snapshot[18]
                               depth 2, data 0.22 ns, wires add 0.03 ns (14%), slack +0.150 ns
  hold shift scan_clk          u_desc_table.launch_data[37] -> u_desc_table.u_sram.u_macro
                               depth 2, data 0.50 ns, wires add 0.22 ns (43%), slack +0.043 ns
  hold shift core_clk>rc_clk   u_ebr.read_gray[2] -> u_ebr.u_read_pointer_sync.stage[0][2]
                               depth 1, data 0.19 ns, wires add 0.02 ns (11%), slack +0.131 ns *
  hold shift core_clk>cpu_clk  u_desc_table.desc_rdata[50] -> u_regs.descriptor_snapshot[18]
                               depth 2, data 0.22 ns, wires add 0.03 ns (14%), slack +0.155 ns *
  hold shift cpu_clk>core_clk  u_regs.cfg_band_seq[1] -> u_framer.g_bank[0].band_seq[1]
                               depth 0, data 0.22 ns, wires add 0.08 ns (35%), slack +0.204 ns *
  hold shift rc_clk>core_clk   u_ebw.read_gray[7] -> u_ebw.u_read_pointer_sync.stage[0][7]
                               depth 1, data 0.25 ns, wires add 0.01 ns (4%), slack +0.230 ns *
  hold shift cpu_clk>rc_clk no path
  hold shift rc_clk>cpu_clk no path

The CRC seed from the LBA limits setup. It runs 24 cells deep over about 0.7 mm, and its capture clock comes
0.19 ns before the launch clock. A later clock on ``seed_share`` is the first change for margin. The data-input
hold of the descriptor table's SRAM limits hold, because the flow repairs hold at nominal RC and the sign-off
times the fast corner at minimum RC. Timing the flow's fast corner at that RC is the first change there.
`worst_paths.rst`_ gives the detail.

Own checks
----------

=======================================  ===================================================
Check                                    Result
=======================================  ===================================================
Insertion delay, slow, func              core 2.218, cpu 2.238, rc 2.239 ns (limit 2.7)
Skew, worst corner and mode              core 0.262, cpu 0.021, rc 0.233, scan 0.284 ns
Hold buffers and delay cells             1.88% of cell area, 0.01% at SRAM inputs
Typical-corner hold                      +0.115 ns
TopMetal2 shapes                         0
Utilization at global placement          52.7%
Floorplan and scan targets               7 met, 0 missed
=======================================  ===================================================

Each own check failed on its bad input in the same run. The scan shift passed on all eight chains and
caught the bypassed flop of chain 3. No control output was unknown after reset in the RTL, the synthesized
and the final netlist, and the register without reset was caught. The metastability runs passed, and the copy
that publishes the mark with its data failed in all five runs.

Not checked: the DRC deck reads the SRAMs as black boxes and did not check density. The rtl check rests 35 of
23,681 compare points in the CRC on 20,000 random cycles rather than a proof.
