Synthesis with 16 hazard entries
================================

The RTL of commit 8c3e661 builds the hazard table with 16 entries by default (see ``hazard_entries.rst``).
``make synth`` gives the same netlist as the trial with the parameter on the command line: 32,287 cells,
7,052 of them registers, 1,700,776 um2 with the macros (591,940 um2 of standard cells). The synthesis tool's
layout estimate meets core_clk with 0.02 ns to spare; its timing report shows a worst slack of -0.696 ns and
172 failing endpoints with a total of -54.1 ns::

    slack   cells  startpoint                     endpoint
    -0.696  30     u_framer.u_crc.crc[31]         u_framer.u_crc.crc[16]
    -0.598  29     u_checker.u_crc.crc[26]        u_checker.u_crc.crc[13]
    -0.590  24     u_rd_gearbox.word_data[29]     u_checker.u_crc.seed_share[13]
    -0.590  29     u_wr_ingress.lba_pin[24]       u_framer.u_crc.seed_share[3]
    -0.574  18     bm_rd_ready (port)             u_reorder.cnt_sectors_read[31]
    -0.505  23     u_rd_gearbox.word_data[63]     u_checker.u_crc.word_share[8]
    -0.458  31     u_hazard.start_pin[1]          u_hazard.end_transport[46]
    -0.116  47     u_hazard.start_transport[1]    u_hazard.lookup_hit

With fewer entries the range lookup is no longer among the worst paths. The CRC units now lead.

``make equivalence-synth`` proved the netlist equivalent to the RTL, under the same assumptions as in
``synthesis_first.rst``. The early sign-off on the netlist, with the private configuration described there,
passed lock, constrained, exceptions and sdc in both modes (18,101 timed endpoints, 14 exceptions).
