Worst paths of the whole sign-off run
=====================================

These are the worst setup and hold paths of the sign-off of ``make signoff`` at commit 51a5536, the run
recorded in `signoff_whole.rst`_, for the record. ``make worst-paths`` writes the lines
(``flow/worst_paths.py``). Start, end and slack come from the sign-off's own reports of the final layout
wherever they show the path. The reports give each cell's delay together with the wire before it, and
only the worst paths of each capture clock, so a timing session of our own (``flow/worst_paths.tcl``)
times the run again from its own netlist, Liberty files, constraints and parasitics. Its slacks agree
with the sign-off's to the picosecond. That session gives the logic depth, the wire delay (RC of the
nets alone) and the delay that the wires add in all (the same path timed without parasitics, so the
wires' load on the drivers counts too), and the paths that the reports do not show.

.. _signoff_whole.rst: signoff_whole.rst

Setup, slow corner (1.08 V, 125 C), functional mode
---------------------------------------------------

===================  =============================================================  =====  =========  =============  ======  ===============
Clocks               Start and end                                                  Depth  Data path  Wires add      Slack   Source
===================  =============================================================  =====  =========  =============  ======  ===============
core_clk             ``u_wr_ingress.lookup_lba[2]`` to ``u_hazard.lookup_hit``      44     7.37 ns    1.69 ns (23%)  +0.500  sign-off report
cpu_clk              ``u_regs.reg_rdata[8]`` to port ``reg_rdata[8]``               1      1.58 ns    1.09 ns (69%)  +6.434  own session
rc_clk               port ``nrz_tx_ready`` to ``u_nrz_tx.nrz_tx_data[2]``           9      1.72 ns    0.48 ns (28%)  +4.234  sign-off report
core_clk to cpu_clk  ``u_desc_table.stat_rd_next[4]`` to ``u_regs.reg_rdata[4]``    8      2.61 ns    1.18 ns (45%)  +4.787  sign-off report
cpu_clk to core_clk  ``u_regs.cfg_format[0]`` to ``u_framer.u_crc.word_share[16]``  27     6.95 ns    1.97 ns (28%)  +0.821  own session
===================  =============================================================  =====  =========  =============  ======  ===============

Depth counts the cells after the launch register, buffers included. The RC delay of the nets alone is
under 0.1 ns on every one of these paths (at most 4% of the data path). The wires cost their time as
load on the drivers.

Hold, fast corner (1.32 V, -40 C)
---------------------------------

=======================  ==========================================================  =====  ======  ===============
Mode, clocks             Start and end                                               Depth  Slack   Source
=======================  ==========================================================  =====  ======  ===============
func, core_clk           ``u_track_buffer.read_addr[1]`` to bank 4's SRAM            4      +0.071  sign-off report
func, rc_clk             ``u_ebw.read_pointer[2]`` to the write buffer SRAM          2      +0.082  sign-off report
func, cpu_clk            port ``reg_addr[6]`` to ``u_regs.word_held[4]``             2      +0.099  sign-off report
shift, scan_clk          ``u_track_buffer.read_addr[1]`` to bank 4's SRAM            4      +0.071  sign-off report
shift, core to rc tree   ``u_ebw.write_gray[0]`` to its first sync stage             0      +0.151  own session
shift, cpu to core tree  ``u_regs.ctl_band_read`` to ``u_mode_ctrl.armed``           2      +0.153  own session
shift, core to cpu tree  ``u_checker.ev_verdict`` to ``u_regs.toggles_previous[0]``  0      +0.161  own session
shift, rc to core tree   ``u_ebw.mark_read_gray[2]`` to its first sync stage         1      +0.163  own session
=======================  ==========================================================  =====  ======  ===============

In shift mode every register runs on scan_clk, and the reports show only that clock. The cross-domain
lines take the registers of each functional tree (from the clock pins of the functional session) and
time the worst hold path from one tree's registers to another's. No path runs between the cpu_clk and
rc_clk trees. The worst functional hold path is the same in both modes. It is the SRAM address hold
that hold repair fixes with a 0.1 ns margin.

What limits the setup slack
---------------------------

The +0.50 ns comes from the hazard lookup. The looked-up LBA meets the range compare against every
pending entry in one cycle, and synthesis built the compare as a chain 44 cells deep
(``a221oi``/``nor3``/``o21ai`` stages of about 0.15 ns each), with only 3 buffers in it. Wires add 1.69 ns
to that path, mostly as load on the fan-out of ``lookup_lba`` to the 16 entries. The capture register
also gets its clock 0.20 ns before the launch register (1.976 against 2.174 ns of latency, 0.157 ns
of it given back as common-path pessimism). The next paths are the CRC's (``u_framer.u_crc.crc[28]`` to
``crc[11]``, +0.535 ns) and the crossing from the register port into the CRC (+0.821 ns).

For more margin we would first give ``u_hazard.lookup_hit`` a later clock, a useful-skew step in the
tree that needs no RTL change and is worth up to 0.2 ns. The larger step is a compare in the form of a
tree, or an end LBA computed when an entry is pushed, which would shorten the chain but changes
the RTL after its freeze.

Not checked here: the recovery and removal paths and the typical corner, and the hold paths into the
SRAMs beyond the worst of each clock.
