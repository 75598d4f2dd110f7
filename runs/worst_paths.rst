Worst paths of the sign-off run
===============================

These are the worst setup and hold paths of release 1.1, taken from the working sign-off run at commit
1e60661 (every check but DRC and LVS, all 27 passed, see the record *Clock gating of release 1.1*).
``make worst-paths`` writes them (``flow/worst_paths.py``). Start, end and slack come from the sign-off's
own reports of the final layout wherever they show the path. The reports give each cell's delay together
with the wire before it, and only the worst paths of each capture clock, so a timing session of our own
(``flow/worst_paths.tcl``) times the run again from its own netlist, Liberty files, constraints and
parasitics. Its worst slacks are the sign-off's figures, +0.438 ns for setup and +0.098 ns for hold. That
session gives the logic depth, the wire delay (RC of the nets alone) and the delay that the wires add in
all (the same path timed without parasitics, so the wires' load on the drivers counts too), and the paths
that the reports do not show.

The last two columns give the slack in ns. The column 1e60661 belongs to the path shown, and the
column 0d42198 gives, for comparison, the worst slack of the same clocks in the whole sign-off run at
commit 0d42198, before release 1.0 (the record *Whole sign-off at commit 0d42198*), whose paths differ
from those of 1.1.

Setup, slow corner (1.08 V, 125 C), functional mode
---------------------------------------------------

===================  =================================================================  =====  =========  =============  ===============  =======  =======
Clocks               Start and end                                                      Depth  Data path  Wires add      Source           1e60661  0d42198
===================  =================================================================  =====  =========  =============  ===============  =======  =======
core_clk             ``u_wr_ingress.lookup_lba[2]`` to ``u_hazard.lookup_hit``          44     7.35 ns    1.83 ns (25%)  sign-off report  +0.438   +0.341
cpu_clk              port ``reg_wdata[19]`` to ``u_regs.wdata_held[19]``                2      0.74 ns    0.02 ns (2%)   own session      +6.693   +6.356
rc_clk               port ``nrz_tx_ready`` to ``u_nrz_tx.nrz_tx_start``                 6      1.53 ns    0.66 ns (43%)  sign-off report  +4.420   +4.036
core_clk to cpu_clk  ``u_wr_ingress.stat_write_count[21]`` to ``u_regs.reg_rdata[21]``  5      2.81 ns    1.43 ns (51%)  sign-off report  +4.545   +5.279
cpu_clk to core_clk  ``u_regs.cfg_format[11]`` to ``u_framer.u_crc.word_share[11]``     29     6.75 ns    1.40 ns (21%)  own session      +1.006   +0.825
===================  =================================================================  =====  =========  =============  ===============  =======  =======

Depth counts the cells after the launch register, buffers included. The RC delay of the nets alone is at
most 0.063 ns on these paths (2% or less of the data path), so the wires cost their time as load on
the drivers. From ``build/paths/worst_paths.txt``::

  setup slow core_clk>core_clk u_wr_ingress.lookup_lba[2]$_DFF_P_ -> u_hazard.lookup_hit$_DFF_PP0_;
      depth 44 (5 buffers); data path 7.35 ns, wire RC 0.032 ns (0%), wires add 1.83 ns (25%);
      slack +0.438 ns (sign-off report)

Hold, fast corner (1.32 V, -40 C)
---------------------------------

=======================  ==============================================================  =====  ===============  =======  =======
Mode, clocks             Start and end                                                   Depth  Source           1e60661  0d42198
=======================  ==============================================================  =====  ===============  =======  =======
func, core_clk           port ``bc_start_lba[0]`` to ``u_hazard.start_pin[0]``           3      sign-off report  +0.105   +0.043
func, rc_clk             ``u_ebr.macro_write_enable`` to the read elastic buffer's SRAM  3      sign-off report  +0.137   +0.090
func, cpu_clk            port ``reg_wdata[1]`` to ``u_regs.wdata_held[1]``               2      sign-off report  +0.128   +0.150
shift, scan_clk          port ``bm_wr_data[61]`` to ``u_wr_ingress.data_pin[61]``        2      sign-off report  +0.098   +0.043
shift, core to rc tree   ``u_ebw.mark_write_gray[0]`` to its first sync stage            1      own session      +0.220   +0.131
shift, core to cpu tree  ``u_desc_table.desc_rdata[20]`` to ``u_regs.reg_rdata[20]``     3      own session      +0.351   +0.155
shift, cpu to core tree  ``u_regs.cfg_band_seq[4]`` to bank 5's ``band_seq[4]``          2      own session      +0.287   +0.204
shift, rc to core tree   ``u_ebw.read_gray[8]`` to its first sync stage                  1      own session      +0.161   +0.230
=======================  ==============================================================  =====  ===============  =======  =======

In shift mode every register runs on scan_clk, and the reports show only that clock. The cross-domain
lines take the registers of each functional tree (from the clock pins of the functional session) and
time the worst hold path from one tree's registers to another's. No path runs between the cpu_clk and
rc_clk trees.

What limits the setup slack
---------------------------

The hazard lookup is the worst path again, as it was in the run at 51a5536. It runs from the registered
lookup LBA in the write port through the range compare against every pending entry to
``u_hazard.lookup_hit``, 44 cells deep, and the wires add 1.83 ns. The next four core_clk paths in the
sign-off report (+0.475 to +0.526 ns) are the CRC updates in ``u_checker`` and ``u_framer``. The CRC seed,
which limited the run at 0d42198 to +0.341 ns, is no longer among them.

The launch register now sits behind the write port's sector gate, so its clock arrives after that of
the capture register, which no gate delays. From the sign-off's setup report::

     1   23.3478    0.1589    0.2401    1.8331 ^ u_wr_ingress.u_sector_gate.u_gate/GCLK (sg13g2_slgcp_1)
                    0.0620    0.0055    2.4854 ^ u_wr_ingress.lookup_lba[2]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                    0.0500    0.0026   10.7624 ^ u_hazard.lookup_hit$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                              0.1245   10.6308   clock reconvergence pessimism
                                        0.4379   slack (MET)

The launch latency is 2.485 ns against 2.252 ns at the capture register, 0.233 ns that the path loses,
of which 0.125 ns comes back as common-path pessimism. A later clock at ``u_hazard.lookup_hit`` is the
first step for more margin and needs no RTL change.

What limits the hold slack
--------------------------

The SRAM input paths that limited the run at 0d42198 to +0.043 ns are no longer among the worst, since
the flow has repaired hold at the extraction corners from release 1.0 on. The worst hold paths are now the north and east input ports, each a port buffer and one or two
hold cells ahead of its pin register, at +0.098 to +0.105 ns. Repair aims at a 0.1 ns margin, and the
flow's own timing after it gives +0.12 ns at the fast corner in both modes. The sign-off sees about
0.02 ns less, so ``bm_wr_data[61]`` in shift mode ends 2 ps under the margin. We did not trace that
difference.

Not checked here: the recovery and removal paths and the typical corner, and the hold paths into the
SRAMs beyond the worst of each clock.
