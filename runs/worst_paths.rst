Worst paths of the sign-off run
===============================

These are the worst setup and hold paths of release 1.3, taken from the record run of release 1.3 at commit
3c8deb2 (``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``, core_clk at 130 MHz, 24 hazard entries). ``make
worst-paths`` writes them (``flow/worst_paths.py``). We ran it after the record run had ended, in a clone of
3c8deb2 whose build folder is the record run's, with the default run folder ``build/signoff/moraine_fmt`` and
the output in a folder of our own. Start, end and slack come from the sign-off's own reports of the final
layout wherever they show the path. The reports give each cell's delay together with the wire before it, and
only the worst paths of each capture clock, so a timing session of our own (``flow/worst_paths.tcl``) times the
run again from its own netlist, Liberty files, constraints and parasitics. Its worst slacks are the sign-off's
figures, +0.402 ns for setup and +0.133 ns for hold. That session gives the logic depth, the wire delay (RC of
the nets alone) and the delay that the wires add in all (the same path timed without parasitics, so the wires'
load on the drivers counts too), and the paths that the reports do not show.

The last two columns give the slack in ns. The column 3c8deb2 belongs to the path shown, at 130 MHz. The
column 09b205b gives, for comparison, the worst slack of the same clocks in the record run of release 1.2 at
117.5 MHz, whose paths this record described before. Its paths differ from those of 1.3.

Setup, slow corner (1.08 V, 125 C), functional mode
---------------------------------------------------

===================  =====================================================================  =====  =========  =============  ===============  =======  =======
Clocks               Start and end                                                          Depth  Data path  Wires add      Source           3c8deb2  09b205b
===================  =====================================================================  =====  =========  =============  ===============  =======  =======
core_clk             bank 5's SRAM to ``u_track_buffer.g_bank[5].pin_data[31]``             0      6.79 ns    0.03 ns (0%)   sign-off report  +0.402   +0.248
cpu_clk              port ``reg_wdata[1]`` to ``u_regs.wdata_held[1]``                      6      1.23 ns    0.13 ns (11%)  own session      +4.546   +6.295
rc_clk               port ``nrz_tx_ready`` to ``u_ebw.output_count[2]``                     9      2.20 ns    0.47 ns (21%)  sign-off report  +3.732   +3.946
core_clk to cpu_clk  ``u_hazard.group_hit[0]`` to ``u_regs.reg_rdata[3]``                   8      3.35 ns    1.50 ns (45%)  sign-off report  +3.401   +4.256
cpu_clk to core_clk  ``u_regs.desc_req`` to ``u_desc_table.launch_data[17]``                10     4.84 ns    2.21 ns (46%)  own session      +1.705   +0.729
===================  =====================================================================  =====  =========  =============  ===============  =======  =======

Depth counts the cells after the launch register, buffers included. From ``worst_paths.txt`` of our run::

  setup slow core_clk>core_clk u_track_buffer.g_bank[5].u_sram.u_macro -> u_track_buffer.g_bank[5].pin_data[31]$_DFF_P_;
      depth 0 (0 buffers); data path 6.79 ns, wire RC 0.000 ns (0%), wires add 0.03 ns (0%);
      slack +0.402 ns (sign-off report)

The framer's CRC loop, the worst path of 1.2 at +0.248 ns, is gone from the top: the CRC unit's new basis took
the loop to a few cells. The cpu_clk to core_clk paths gained 0.976 ns although the period is 0.818 ns shorter,
since FORMAT and BAND_SEQ now end at the bank's header registers and no longer pass the CRC's word matrix. The
paths from core_clk to cpu_clk lost 0.855 ns, about the 0.818 ns of the shorter period, and cpu_clk's own
paths 1.749 ns against 1.636 ns. rc_clk, whose period did not change, lost 0.214 ns with the new placement.

Hold, fast corner (1.32 V, -40 C)
---------------------------------

=======================  ====================================================================  =====  ===============  =======  =======
Mode, clocks             Start and end                                                         Depth  Source           3c8deb2  09b205b
=======================  ====================================================================  =====  ===============  =======  =======
func, core_clk           ``u_hazard.entry_valid[3]`` to the scan input of ``entry_valid[19]``  0      sign-off report  +0.133   +0.129
func, rc_clk             ``u_ebr.macro_write_enable`` to the read elastic buffer's SRAM        2      sign-off report  +0.145   +0.135
func, cpu_clk            ``u_regs.request_held`` to ``u_regs.write_held``                      0      sign-off report  +0.144   +0.144
shift, scan_clk          ``u_hazard.entry_valid[3]`` to the scan input of ``entry_valid[19]``  0      sign-off report  +0.133   +0.129
shift, core to rc tree   ``u_ebw.write_gray[0]`` to its first sync stage                       2      own session      +0.245   +0.184
shift, core to cpu tree  ``u_desc_table.desc_rdata[31]`` to ``u_regs.reg_rdata[31]``           4      own session      +0.423   +0.385
shift, cpu to core tree  ``u_regs.cfg_format[10]`` to bank 0's ``format[10]`` in the framer    1      own session      +0.288   +0.340
shift, rc to core tree   ``u_ebr.write_gray[2]`` to its first sync stage                       1      own session      +0.207   +0.205
=======================  ====================================================================  =====  ===============  =======  =======

In shift mode every register runs on scan_clk, and the reports show only that clock. The cross-domain
lines take the registers of each functional tree (from the clock pins of the functional session) and
time the worst hold path from one tree's registers to another's. No path runs between the cpu_clk and
rc_clk trees. Hold does not depend on the period, and the record run's hold moved by a few ps only.

Where the hazard lookup stands
------------------------------

The restructured lookup ends at the group hit registers. Its worst endpoint ``u_hazard.group_hit[0]``, which
reads the write port's own second LBA stage, has +1.490 ns at the slow corner from
``u_wr_ingress.lookup_lba[41]``. The three groups that read a copy have +1.784, +2.104 and +2.624 ns, and the
copies' load from the pin register +3.618 ns. In 1.2 the lookup had +0.458 ns routed at 117.5 MHz. From the sign-off's timing
table::

  slack  max  setup  0  0.401611  u_track_buffer.g_bank[5].pin_data[31]$_DFF_P_/D  u_track_buffer.g_bank[5].u_sram.u_macro/A_DOUT[31]
  slack  max  setup  0  1.489894  u_hazard.group_hit[0]$_DFF_PP0_/D  u_wr_ingress.lookup_lba[41]$_DFF_P_/Q
  slack  max  setup  0  3.618411  u_hazard.g_copy[3].lba_copy[19]$_DFF_P_/D  u_wr_ingress.lba_pin[19]$_DFF_P_/Q

The lookup check of the same run gives +1.818 ns placed (stage load +3.455 ns, group lookup +1.818 ns), so the
lookup lost 0.33 ns from placement to the routed block, within the check's margin of 0.6 ns.

What limits the setup slack
---------------------------

The worst setup paths are the track-buffer banks' reads, as the specification plans for the 130 MHz grade:
the 112 endpoints of the timing table under +0.52 ns are all read data registers of the banks, and the 40
worst are bank 5's. The next paths are the reorder window's compares from the descriptor table's read data
(+0.520 ns) and the framer's word share (+0.661 ns). The macro's
access takes 6.785 ns with the late derate and the register's setup 0.318 ns, 7.103 ns of the 7.436 ns left
after the uncertainty. From the sign-off's setup report::

     2   17.0367    0.1201    0.2325    2.0627 ^ clkbuf_8_25_0__00552_/X (sg13g2_buf_1)
     1   52.2429    0.0618    0.1740    2.2367 ^ clock_macro_10/X (sg13g2_buf_8)
                    0.0863    0.0109    2.2476 ^ u_track_buffer.g_bank[5].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    6.4381    0.0714    6.7849    9.0325 ^ u_track_buffer.g_bank[5].u_sram.u_macro/A_DOUT[31] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     ...
                    0.0825    0.0010    9.8336 ^ u_track_buffer.g_bank[5].pin_data[31]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2560    9.5776   clock uncertainty
                              0.1744    9.7520   clock reconvergence pessimism
                             -0.3176    9.4344   library setup time

Bank 5's clock pin takes its buf_8 from ``clkbuf_8_25_0``, 433 um from the pin, and the clock reaches the pin
at 2.248 ns with the late derate. Its pin registers, behind their gate and two buffers, take the capture
clock at 2.142 ns with the early derate, so in the check the macro is 0.106 ns late rather than early, and
pessimism removal gives back 0.174 ns of the shared part. The lead of 0.2 ns that the tree stage set in this
run at the midpoint of the arrivals is mostly taken by the derate on the two branches (design review R2).
More margin would need the lead to grow, which the core_clk skew of 0.548 ns at the slow corner, macros
counted, and the scan_clk skew in shift leave no room for. Commit 7033721 has since lowered the lead to
0.1 ns for the latter, and this record does not describe that layout.

What limits the hold slack
--------------------------

The worst hold path is a scan hop between two valid flags of the hazard table, from ``entry_valid[3]`` to
the scan input of ``entry_valid[19]`` with no cell between, at +0.133 ns in both modes. It is within the
repair's 0.1 ns margin at the flow's extraction. The read elastic buffer's SRAM enable follows at +0.145 ns.

Not checked here: the recovery and removal paths, the typical corner and the hold paths into the SRAMs beyond
the worst of each clock. The record run's own clock-tree check failed on the scan_clk skew in shift mode at
the slow corner (0.636 ns against 0.6 ns, record *Release 1.3*), which this record does not trace.
