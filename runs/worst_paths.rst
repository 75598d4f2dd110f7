Worst paths of the sign-off run
===============================

These are the worst setup and hold paths of release 1.2, taken from the record run of release 1.2 at
commit 09b205b (``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``, 24 hazard entries, scan chains stitched by
clock gate, the larger hold margin at input ports). ``make worst-paths`` writes them
(``flow/worst_paths.py``). We ran it in the record run's clone after the sign-off's timing checks had
finished, with the default run folder ``build/signoff/moraine_fmt``. Start, end and slack come from the
sign-off's own reports of the final layout wherever they show the path. The reports give each cell's delay
together with the wire before it, and only the worst paths of each capture clock, so a timing session of
our own (``flow/worst_paths.tcl``) times the run again from its own netlist, Liberty files, constraints and
parasitics. Its worst slacks are the sign-off's figures, +0.248 ns for setup and +0.129 ns for hold. That
session gives the logic depth, the wire delay (RC of the nets alone) and the delay that the wires add in
all (the same path timed without parasitics, so the wires' load on the drivers counts too), and the paths
that the reports do not show.

The last two columns give the slack in ns. The column 09b205b belongs to the path shown. The column
1e60661 gives, for comparison, the worst slack of the same clocks in release 1.1, taken from the working
sign-off run at commit 1e60661 that this record described for 1.1 (see the record *Clock gating of release
1.1*). Its paths differ from those of 1.2. The record run of 1.1 at a4abd6a gave +0.470 ns for setup and
+0.083 ns for hold (record *Release 1.1*).

Setup, slow corner (1.08 V, 125 C), functional mode
---------------------------------------------------

===================  =====================================================================  =====  =========  =============  ===============  =======  =======
Clocks               Start and end                                                          Depth  Data path  Wires add      Source           09b205b  1e60661
===================  =====================================================================  =====  =========  =============  ===============  =======  =======
core_clk             ``u_framer.u_crc.crc[31]`` to ``u_framer.u_crc.crc[15]``               31     7.65 ns    1.29 ns (17%)  sign-off report  +0.248   +0.438
cpu_clk              port ``reg_write`` to ``u_regs.write_held``                            5      1.13 ns    0.12 ns (11%)  own session      +6.295   +6.693
rc_clk               port ``nrz_tx_ready`` to ``u_nrz_tx.nrz_tx_valid``                     7      2.01 ns    0.62 ns (31%)  sign-off report  +3.946   +4.420
core_clk to cpu_clk  ``u_wr_ingress.stat_write_count[6]`` to ``u_regs.reg_rdata[6]``        3      3.21 ns    1.76 ns (55%)  sign-off report  +4.256   +4.545
cpu_clk to core_clk  ``u_regs.cfg_format[11]`` to ``u_framer.u_crc.word_share[6]``          30     6.91 ns    1.64 ns (24%)  own session      +0.729   +1.006
===================  =====================================================================  =====  =========  =============  ===============  =======  =======

Depth counts the cells after the launch register, buffers included. The RC delay of the nets alone is at
most 0.052 ns on these paths (1% or less of the data path), so the wires cost their time as load on the
drivers, as in 1.1. From ``build/paths/worst_paths.txt`` of the record run::

  setup slow core_clk>core_clk u_framer.u_crc.crc[31]$_DFF_PP0_ -> u_framer.u_crc.crc[15]$_DFF_PP0_;
      depth 31 (10 buffers); data path 7.65 ns, wire RC 0.040 ns (1%), wires add 1.29 ns (17%);
      slack +0.248 ns (sign-off report)

Hold, fast corner (1.32 V, -40 C)
---------------------------------

=======================  ====================================================================  =====  ===============  =======  =======
Mode, clocks             Start and end                                                         Depth  Source           09b205b  1e60661
=======================  ====================================================================  =====  ===============  =======  =======
func, core_clk           ``u_ebw.macro_write_enable`` to the write elastic buffer's SRAM       2      sign-off report  +0.129   +0.105
func, rc_clk             ``u_ebw.output_count[2]`` to the write elastic buffer's SRAM          5      sign-off report  +0.135   +0.137
func, cpu_clk            ``u_regs.descriptor_staged[0]`` to ``u_regs.desc_wdata[0]``           0      sign-off report  +0.144   +0.128
shift, scan_clk          ``u_ebw.macro_write_enable`` to the write elastic buffer's SRAM       2      sign-off report  +0.129   +0.098
shift, core to rc tree   ``u_ebr.read_live`` to its first sync stage                           2      own session      +0.184   +0.220
shift, core to cpu tree  ``u_checker.ev_crc_error`` to ``u_regs.toggles_previous[2]``          3      own session      +0.385   +0.351
shift, cpu to core tree  ``u_regs.cfg_band_seq[0]`` to bank 0's ``band_seq[0]`` in the framer  2      own session      +0.340   +0.287
shift, rc to core tree   ``u_ebw.read_gray[2]`` to its first sync stage                        1      own session      +0.205   +0.161
=======================  ====================================================================  =====  ===============  =======  =======

In shift mode every register runs on scan_clk, and the reports show only that clock. The cross-domain
lines take the registers of each functional tree (from the clock pins of the functional session) and
time the worst hold path from one tree's registers to another's. No path runs between the cpu_clk and
rc_clk trees.

Where the hazard lookup stands
------------------------------

The hazard lookup was the worst setup path of release 1.1 (+0.438 ns in the working run at 1e60661). At 24
entries it is no longer the worst. Its best-timed endpoint ``u_hazard.lookup_hit`` has +0.458 ns at the slow
corner, from ``u_wr_ingress.lookup_lba[1]``, and comes 21st among the core_clk setup endpoints of the
sign-off's timing table. The 20 endpoints below it all lie in the framer's CRC: 15 registers of the CRC
loop from ``crc[31]`` (+0.248 to +0.457 ns), four seed shares from ``u_wr_ingress.lba_pin[29]`` (+0.420 to
+0.453 ns) and one word share from ``u_wr_ingress.ready_offered`` (+0.431 ns). From the sign-off's timing
table::

  slack  max  setup  0  0.247653  u_framer.u_crc.crc[15]$_DFF_PP0_/D  u_framer.u_crc.crc[31]$_DFF_PP0_/Q
  slack  max  setup  0  0.419728  u_framer.u_crc.seed_share[23]$_DFF_P_/D  u_wr_ingress.lba_pin[29]$_DFF_P_/Q
  slack  max  setup  0  0.458100  u_hazard.lookup_hit$_DFF_PP0_/D  u_wr_ingress.lookup_lba[1]$_DFF_P_/Q

The sign-off's setup report shows only the five worst paths of each clock group, so the lookup path is not
among them, and we did not break down its clock arrival.

What limits the setup slack
---------------------------

The worst setup path is the framer's CRC register loop, ``u_framer.u_crc.crc[31]`` to ``crc[15]``, at
+0.248 ns. It runs through 31 cells of the XOR trees that fold a 64-bit word into the register each cycle,
10 of them buffers, with a data path of 7.65 ns of which the wires add 1.29 ns.

Both registers sit behind the CRC's own clock gate ``u_framer.u_crc.u_crc_gate`` and its two buffer levels.
From the sign-off's setup report::

     1    4.1621    0.0478    0.1662    1.9503 ^ u_framer.u_crc.u_crc_gate.u_gate/GCLK (sg13g2_slgcp_1)
     5   43.7916    0.0908    0.1876    2.1378 ^ clkbuf_0__00665_/X (sg13g2_buf_4)
     6   27.3973    0.0676    0.1974    2.3352 ^ clkbuf_leaf_0__00665_/X (sg13g2_buf_4)
                    0.0676    0.0008    2.3360 ^ u_framer.u_crc.crc[31]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
     ...
                    0.0720    0.0016   10.6275 ^ u_framer.u_crc.crc[15]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_2)
                             -0.2560   10.3715   clock uncertainty
                              0.2038   10.5752   clock reconvergence pessimism
                             -0.3380   10.2372   library setup time

The launch clock arrives at 2.336 ns and the capture clock at 2.118 ns, 0.218 ns earlier. Both run down one
branch to the gate's first subtree buffer ``clkbuf_0__00665_`` and part only at its two leaf buffers, so
nearly all of the difference is the 5% derate, late on the launch and early on the capture. Of the 0.218 ns,
0.170 ns builds up in the tree above the gate and 0.048 ns in the gate and its subtree. Pessimism removal
gives back the 0.204 ns of the shared part, and the path loses 0.015 ns to the clock in all. The slack is set
by the data path, the library setup time (0.338 ns) and the uncertainty (0.256 ns), not by the tree. A later
clock at the CRC registers would not help, since launch and capture share the gate. More margin here has to
come from the data path, and we did not try it.

In 1.1 the lookup, at 16 entries, lost 0.108 ns net to a launch register behind the write port's sector
gate. In 1.2, at 24 entries, it has +0.458 ns, 0.020 ns more than 1.1's +0.438 ns.

What limits the hold slack
--------------------------

The worst hold paths are now the enables of the write elastic buffer's SRAM at +0.129 ns (memory enable
from ``u_ebw.macro_write_enable`` in both modes) and +0.135 ns (read enable from ``u_ebw.output_count[2]`` on
rc_clk), within the repair's 0.1 ns margin. The input ports, which limited 1.1 to +0.083 ns in shift at
``bm_wr_data[60]``, now sit at +0.198 ns in shift (``bm_wr_lba[31]``) and +0.206 ns in the functional mode
(``bc_push``), after the larger hold margin that repair applies at input ports (record *Scan order by clock
gate, and the hold margin at input ports*). The flow's own timing gives +0.14 ns at the fast corner in both
modes, and the sign-off sees about 0.01 ns less.

Not checked here: the recovery and removal paths, the typical corner, the clock arrival of the lookup path,
and the hold paths into the SRAMs beyond the worst of each clock. The record run's DRC was still running when
we read these reports, so its final sign-off verdict is not part of this record.
