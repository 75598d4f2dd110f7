Worst paths of the whole sign-off run
=====================================

These are the worst setup and hold paths of the sign-off of ``make signoff`` at commit 0d42198, the run
recorded in `signoff_0d42198.rst`_. ``make worst-paths`` writes the lines
(``flow/worst_paths.py``). Start, end and slack come from the sign-off's own reports of the final layout
wherever they show the path. The reports give each cell's delay together with the wire before it, and
only the worst paths of each capture clock, so a timing session of our own (``flow/worst_paths.tcl``)
times the run again from its own netlist, Liberty files, constraints and parasitics. Its slacks agree
with the sign-off's to the picosecond. That session gives the logic depth, the wire delay (RC of the
nets alone) and the delay that the wires add in all (the same path timed without parasitics, so the
wires' load on the drivers counts too), and the paths that the reports do not show.

.. _signoff_0d42198.rst: signoff_0d42198.rst

Setup, slow corner (1.08 V, 125 C), functional mode
---------------------------------------------------

====================  ==================================================================  =====  =========  =============  ======  ===============
Clocks                Start and end                                                       Depth  Data path  Wires add      Slack   Source
====================  ==================================================================  =====  =========  =============  ======  ===============
core_clk              ``u_wr_ingress.lba_pin[25]`` to ``u_framer.u_crc.seed_share[15]``   24     7.48 ns    1.53 ns (21%)  +0.341  sign-off report
cpu_clk               ``u_regs.reg_rdata[11]`` to port ``reg_rdata[11]``                  1      1.66 ns    1.15 ns (69%)  +6.356  own session
rc_clk                port ``nrz_tx_ready`` to ``u_nrz_tx.nrz_tx_data[4]``                10     1.94 ns    0.59 ns (31%)  +4.036  sign-off report
core_clk to cpu_clk   ``u_desc_table.desc_ack`` to ``u_regs.reg_rdata[31]``               9      2.17 ns    0.73 ns (34%)  +5.279  sign-off report
cpu_clk to core_clk   ``u_regs.cfg_format[11]`` to ``u_framer.u_crc.word_share[5]``       31     6.77 ns    1.11 ns (16%)  +0.825  own session
====================  ==================================================================  =====  =========  =============  ======  ===============

Depth counts the cells after the launch register, buffers included. The RC delay of the nets alone is
under 0.1 ns on every one of these paths (at most 4% of the data path). The wires cost their time as
load on the drivers.

Hold, fast corner (1.32 V, -40 C)
---------------------------------

=======================  ===========================================================  =====  ======  ===============
Mode, clocks             Start and end                                                Depth  Slack   Source
=======================  ===========================================================  =====  ======  ===============
func, core_clk           ``u_desc_table.launch_data[37]`` to the descriptor SRAM      2      +0.043  sign-off report
func, rc_clk             ``u_ebw.read_pointer[5]`` to the write buffer SRAM           4      +0.090  sign-off report
func, cpu_clk            ``u_desc_table.desc_rdata[50]`` to ``u_regs``'s snapshot     2      +0.150  sign-off report
shift, scan_clk          ``u_desc_table.launch_data[37]`` to the descriptor SRAM      2      +0.043  sign-off report
shift, core to rc tree   ``u_ebr.read_gray[2]`` to its first sync stage               1      +0.131  own session
shift, core to cpu tree  ``u_desc_table.desc_rdata[50]`` to ``u_regs``'s snapshot     2      +0.155  own session
shift, cpu to core tree  ``u_regs.cfg_band_seq[1]`` to ``u_framer``'s band sequence   0      +0.204  own session
shift, rc to core tree   ``u_ebw.read_gray[7]`` to its first sync stage               1      +0.230  own session
=======================  ===========================================================  =====  ======  ===============

In shift mode every register runs on scan_clk, and the reports show only that clock. The cross-domain
lines take the registers of each functional tree (from the clock pins of the functional session) and
time the worst hold path from one tree's registers to another's. No path runs between the cpu_clk and
rc_clk trees. The worst functional hold path is the same in both modes. It is the data-input hold of the
descriptor table's SRAM, which hold repair fixes with a 0.1 ns margin.

What limits the setup slack
---------------------------

The +0.341 ns comes from the CRC seed. The five worst core_clk paths (+0.341 to +0.387 ns) all start at the
registered LBA in the write intake and end in ``u_framer.u_crc.seed_share``, the seed that the CRC takes from
the sector's LBA in one cycle. Synthesis built it 24 cells deep, 6 of them buffers, and the wires add
1.53 ns, because the LBA registers sit by the north pins and the CRC seed in the central channel, about
0.7 mm away, and the LBA also fans out to the hazard table and the framer's banks. The capture register
also gets its clock 0.19 ns before the launch register (2.013 against 2.204 ns of latency, 0.104 ns of it
given back as common-path pessimism). The hazard lookup, which limited the layout of the run at 51a5536 to
+0.500 ns, is no longer among the worst paths. Such swaps between two paths of nearly equal depth follow from
a new placement after a small netlist change (here the checker fix).

For more margin we would first give ``seed_share`` a later clock, a useful-skew step in the tree that needs no
RTL change and is worth up to 0.19 ns, and then do the same for the hazard lookup. The larger step is a seed
computed one cycle earlier, from the LBA as it arrives, which changes the RTL after its freeze.

What limits the hold slack
--------------------------

The worst hold paths in both modes end at the descriptor table's SRAM inputs, at +0.043 ns. Hold repair in
the flow keeps 0.1 ns of margin at the fast corner with nominal RC, while the sign-off times the fast corner
with its minimum RC (capacitance times 0.88), so the wires charge faster and most of the margin goes. The first
change is to time the flow's fast corner with the same minimum RC, so that repair sees what the sign-off sees.

Not checked here: the recovery and removal paths and the typical corner, and the hold paths into the
SRAMs beyond the worst of each clock.
