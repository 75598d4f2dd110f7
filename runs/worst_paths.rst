Worst paths of the sign-off run
===============================

These are the worst setup and hold paths of release 1.3.1, taken from the record run of release 1.3.1 at
commit 17ef597 (``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``, core_clk at 130 MHz, 24 hazard entries, the
banks' lead of 0.1 ns). ``make worst-paths`` writes them (``flow/worst_paths.py``). We ran it in a clone of
17ef597 with ``SIGNOFF_RUN_DIR`` set to the record run's sign-off folder and the output in a folder of our own,
once the run's timing was done (its DRC was still running, and the paths do not depend on it). Start, end and
slack come from the sign-off's own reports of the final layout wherever they show the path. The reports give
each cell's delay together with the wire before it, and only the worst paths of each capture clock, so a timing
session of our own (``flow/worst_paths.tcl``) times the run again from its own netlist, Liberty files,
constraints and parasitics. Its worst slacks are the sign-off's figures, +0.360 ns for setup and +0.144 ns for
hold. That session gives the logic depth, the wire delay (RC of the nets alone) and the delay that the wires
add in all (the same path timed without parasitics, so the wires' load on the drivers counts too), and the
paths that the reports do not show.

The last three columns give the slack in ns. The column 17ef597 belongs to the path shown, at 130 MHz. For
comparison, the column 3c8deb2 gives the worst slack of the same clocks in the record run of release 1.3 and
the column 09b205b that of release 1.2 at 117.5 MHz. Their paths differ from those of 1.3.1 in part.

Setup, slow corner (1.08 V, 125 C), functional mode
---------------------------------------------------

===================  ===============================================================  =====  =========  =============  ===============  =======  =======  =======
Clocks               Start and end                                                    Depth  Data path  Wires add      Source           17ef597  3c8deb2  09b205b
===================  ===============================================================  =====  =========  =============  ===============  =======  =======  =======
core_clk             bank 2's SRAM to ``u_track_buffer.g_bank[2].pin_data[38]``       0      6.80 ns    0.05 ns (1%)   sign-off report  +0.360   +0.402   +0.248
cpu_clk              port ``reg_write`` to ``u_regs.write_held``                      4      0.97 ns    0.06 ns (6%)   own session      +4.830   +4.546   +6.295
rc_clk               port ``nrz_tx_ready`` to ``u_ebw.output_count[2]``               9      1.69 ns    0.51 ns (31%)  sign-off report  +4.275   +3.732   +3.946
core_clk to cpu_clk  ``u_wr_ingress.stat_write_count[5]`` to ``u_regs.reg_rdata[5]``  6      3.49 ns    2.29 ns (66%)  sign-off report  +3.126   +3.401   +4.256
cpu_clk to core_clk  ``u_regs.desc_req`` to ``u_desc_table.launch_data[14]``          10     5.01 ns    2.91 ns (58%)  own session      +1.592   +1.705   +0.729
===================  ===============================================================  =====  =========  =============  ===============  =======  =======  =======

Depth counts the cells after the launch register, buffers included. From ``worst_paths.txt`` of our run::

  setup slow core_clk>core_clk u_track_buffer.g_bank[2].u_sram.u_macro -> u_track_buffer.g_bank[2].pin_data[38]$_DFF_P_;
      depth 0 (0 buffers); data path 6.80 ns, wire RC 0.000 ns (0%), wires add 0.05 ns (1%);
      slack +0.360 ns (sign-off report)

The bank reads lost 0.042 ns against 1.3, since the banks now lead their registers by 0.1 ns where the record
run of 1.3 had 0.2 ns (below). The worst bank is bank 2 and no longer bank 5. The paths between the two
synchronous domains are others than in 1.3. From core_clk to cpu_clk the worst now starts at the write port's
write count, which the register port reads, and lost 0.275 ns, two thirds of its delay being added by wire
across the block. From cpu_clk to core_clk the descriptor request into the descriptor table's launch register lost 0.113
ns. cpu_clk's own worst path is the port ``reg_write`` through its port buffer and three hold cells (one delay
cell, two buffers), and gained 0.284 ns, and rc_clk gained 0.543 ns with the new placement. Every row but the
bank read keeps more than 1.5 ns.

Hold, fast corner (1.32 V, -40 C)
---------------------------------

=======================  ===============================================================  =====  ===============  =======  =======  =======
Mode, clocks             Start and end                                                    Depth  Source           17ef597  3c8deb2  09b205b
=======================  ===============================================================  =====  ===============  =======  =======  =======
func, core_clk           ``u_rd_gearbox.gathered[34]`` to ``u_rd_gearbox.word_data[50]``  0      sign-off report  +0.144   +0.133   +0.129
func, rc_clk             ``u_nrz_rx.data_held[2]`` to ``u_ebr.macro_write_data[2]``       0      sign-off report  +0.144   +0.145   +0.135
func, cpu_clk            ``u_regs.descriptor_staged[22]`` to ``u_regs.desc_wdata[22]``    0      sign-off report  +0.152   +0.144   +0.144
shift, scan_clk          ``u_nrz_rx.data_held[2]`` to ``u_ebr.macro_write_data[2]``       0      sign-off report  +0.144   +0.133   +0.129
shift, core to rc tree   ``u_ebr.mark_read_gray[1]`` to its first sync stage              3      own session      +0.208   +0.245   +0.184
shift, core to cpu tree  ``u_desc_table.desc_rdata[23]`` to ``u_regs.reg_rdata[23]``      5      own session      +0.360   +0.423   +0.385
shift, cpu to core tree  ``u_regs.desc_wdata[34]`` to ``u_desc_table.launch_data[34]``    4      own session      +0.364   +0.288   +0.340
shift, rc to core tree   ``u_ebw.read_gray[1]`` to its first sync stage                   1      own session      +0.215   +0.207   +0.205
=======================  ===============================================================  =====  ===============  =======  =======  =======

In shift mode every register runs on scan_clk, and the reports show only that clock. The cross-domain
lines take the registers of each functional tree (from the clock pins of the functional session) and
time the worst hold path from one tree's registers to another's. No path runs between the cpu_clk and
rc_clk trees. Hold does not depend on the period. The worst hold of each mode moved by 11 ps against 1.3, and
the lines between trees by up to 76 ps, since the rebuilt layout changed their paths.

Where the hazard lookup stands
------------------------------

The lookup ends at the group hit registers. Its worst endpoint ``u_hazard.group_hit[0]``, which reads the write
port's own second LBA stage, has +1.797 ns at the slow corner from ``u_wr_ingress.lookup_lba[30]`` (+1.490 ns
in 1.3). The three groups that read a copy have +2.050, +2.408 and +2.436 ns, and the copies' load from the pin
register +3.288 ns. In 1.2 the lookup had +0.458 ns routed at 117.5 MHz. From the sign-off's timing table::

  slack  max  setup  0  0.359867  u_track_buffer.g_bank[2].pin_data[38]$_DFF_P_/D  u_track_buffer.g_bank[2].u_sram.u_macro/A_DOUT[38]
  slack  max  setup  0  1.797192  u_hazard.group_hit[0]$_DFF_PP0_/D  u_wr_ingress.lookup_lba[30]$_DFF_P_/Q
  slack  max  setup  0  3.287976  u_hazard.g_copy[2].lba_copy[0]$_DFF_P_/D  u_wr_ingress.lba_pin[0]$_DFF_P_/Q

The lookup check on the same placed layout gives +2.374 ns placed (stage load +3.100 ns, group lookup +2.374 ns
at ``group_hit[2]``), so the lookup lost 0.577 ns from placement to the routed block, within the check's
margin of 0.6 ns by 23 ps (0.33 ns in 1.3). The placed figure comes from another build of 17ef597 whose
placed and final DEF are those of the record run, since the record run times its lookup after its
simulations, which had not ended when we wrote this.

What limits the setup slack
---------------------------

The worst setup paths are the track-buffer banks' reads, as the specification plans for the 130 MHz grade. The
225 endpoints of the timing table under +0.454 ns are all read data registers of the banks (64 each of banks
0, 1 and 2, 24 of bank 4 and 9 of bank 3). The 17 worst are bank 2's, and bank 1's follow from +0.374 ns. The
next paths are the reorder window's compares from the descriptor table's read data (+0.454 ns) and the
framer's word share (+0.572 ns), and bank 5 has +0.570 ns. The macro's access takes 6.803 ns with the late
derate and the register's setup 0.324 ns, 7.127 ns of the 7.436 ns left after the uncertainty. From the
sign-off's setup report::

     8  161.4782    0.1456    0.1921    1.9425 ^ clkbuf_leaf_54__00552_/X (sg13g2_buf_8)
     1  108.6545    0.1068    0.2186    2.1612 ^ clock_macro_7/X (sg13g2_buf_8)
                    0.1584    0.0288    2.1900 ^ u_track_buffer.g_bank[2].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
     1    6.1793    0.0709    6.8030    8.9930 ^ u_track_buffer.g_bank[2].u_sram.u_macro/A_DOUT[38] (RM_IHPSG13_1P_512x64_c2_bm_bist)
     ...
                    0.0504    0.0017    9.7906 ^ u_track_buffer.g_bank[2].pin_data[38]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                             -0.2560    9.5346   clock uncertainty
                              0.1423    9.6769   clock reconvergence pessimism
                             -0.3237    9.3532   library setup time

Bank 2's clock pin takes its buf_8 (``clock_macro_7``) from ``clkbuf_leaf_54``, which also feeds bank 1's. The
buf_8 stands beside the tap, 800 um from the pin, and the clock reaches the pin at 2.190 ns with the late
derate. Its pin registers, behind their gate and two buffers, take the capture clock at 2.099 ns with the
early derate, so in the check the macro is 0.091 ns late rather than early, and pessimism removal gives back
0.142 ns of the shared part. The tree stage aims each bank's tap 0.1 ns plus the buf_8's delay ahead of the
registers' mean arrival, and the derate on the two branches takes that lead and more. The setup repair's
margin of 0.2 ns does not reach these paths, which hold no cell between the macro and the register. A larger
lead would give the bank reads more room, but the scan_clk skew in shift (0.403 ns at the slow corner, limit
0.6 ns, record *Clock trees*) and core_clk's own skew bound it, and with 0.2 ns the record run of 1.3 broke
the first.

What limits the hold slack
--------------------------

The worst hold path is the read elastic buffer's write data, from ``u_nrz_rx.data_held[2]`` to
``u_ebr.macro_write_data[2]`` with no cell between, at +0.144 ns in both modes. The read gearbox's gather into
its word register follows within 0.3 ps, and the 1.3 scan hop between two valid flags of the hazard table is
no longer among the worst. Each is within 0.05 ns of the repair's 0.1 ns margin at the flow's extraction.

Not checked here: the recovery and removal paths, the typical corner and the hold paths into the SRAMs beyond
the worst of each clock. The record run's sign-off passed, and so did its own clock-tree check at every corner
and mode (record *Clock trees*).

Release 2.0
-----------

``make worst-paths`` on the record run of release 2.0 at commit cb7b3f0 (``SIGNOFF_RUN_DIR`` set to its sign-off
folder, once its timing was done). The worst slacks are the sign-off's, +0.403 ns for setup and +0.104 ns for
hold, against +0.360 and +0.144 ns in release 1.3.1:

=======================  =====================================================================  =====  ======
Class                    Path                                                                   Depth  Slack
=======================  =====================================================================  =====  ======
setup, core_clk          bank 4's read data to ``u_track_buffer.g_bank[4].pin_data[50]``        0      +0.403
setup, cpu_clk           ``reg_addr[2]`` to ``u_regs.word_held[0]``                             2      +5.026
setup, rc_clk            ``nrz_tx_ready`` to ``u_nrz_tx.nrz_tx_start``                          6      +4.205
setup, core to cpu       ``u_wr_ingress.stat_write_count[15]`` to ``u_regs.reg_rdata[15]``      4      +3.660
setup, cpu to core       ``u_regs.desc_req`` to ``u_desc_table.launch_data[37]``                14     +1.099
hold, core_clk           ``u_track_buffer.write_select[3]`` to bank 3's SRAM                    4      +0.104
hold, rc_clk             ``u_ebr.macro_write_data[11]`` to the read buffer's SRAM               3      +0.111
hold, cpu_clk            ``u_regs.descriptor_staged[21]`` to ``u_regs.desc_wdata[21]``          0      +0.137
shift, scan_clk          ``u_track_buffer.write_select[3]`` to bank 3's SRAM                    4      +0.104
shift, core to rc tree   ``u_ebw.write_gray[5]`` to its first sync stage                        0      +0.111
shift, rc to core tree   ``u_ebr.write_live`` to its first sync stage                           1      +0.159
shift, core to cpu tree  ``u_desc_table.desc_rdata[57]`` to ``u_regs.descriptor_snapshot[25]``  1      +0.397
shift, cpu to core tree  ``u_regs.cfg_format[9]`` to ``u_framer.g_bank[3].format[9]``           4      +0.430
=======================  =====================================================================  =====  ======

The bank read is still the grade's limit, now at bank 4, and every other class keeps more than 1 ns. Hold binds
at the SRAM inputs, which the repair holds to the flow's margin of 0.1 ns, where release 1.3.1's ECO stage had
padded them to +0.144 ns (record *Hold repair at the fast corner*). The lookup's worst hit register,
``u_hazard.group_hit[2]``, has +1.177 ns routed from ``u_hazard.g_copy[2].lba_copy[25]`` in the sign-off's timing
table, 0.528 ns under its placed figure of +1.705 ns, within the lookup check's margin of 0.6 ns.
