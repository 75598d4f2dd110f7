Synthesis with the layout's views
=================================

The sign-off and the layout time the standard cells with the layout platform's Liberty and LEF files,
an older revision than the kit's with other delay tables. Synthesis and the equivalence job read the
kit's files until then. We moved them to the same views as the layout, in two steps.

First we took the platform's files for the cells and for the two single-port SRAMs, as the sign-off
lists them. The platform's single-port SRAM views differ from the kit's only in one line: the read data
bus has a maximum capacitance of ``"6.4e-14"`` pF, which no net meets, so synthesis reported 448 more
capacitance violators, one for each read-data net. The sign-off reads a corrected copy of those files,
and the layout keeps the kit's SRAM views. So we kept the kit's SRAM views too, with the platform's cells.

All runs use the RTL of commit 8c3e661 and the same settings (5% margin, unknown selects as the RTL
gives them).

==========================  ======  ===========  ========  ========  =======  ================
Views                       Cells   Area (um2)   WNS (ns)  TNS (ns)  Failing  Capacitance over
==========================  ======  ===========  ========  ========  =======  ================
Kit                         32,599  1,704,040    -0.779    -68.745   ~180     9
Platform with its SRAMs     32,330  1,702,414    -0.616    -51.055   154      457
Platform cells, kit SRAMs   32,250  1,700,070    -0.707    -57.478   149      9
==========================  ======  ===========  ========  ========  =======  ================

The nine capacitance violators left are the high-fan-out nets (resets, scan enable) that synthesis
leaves to the layout. Worst paths of the last run::

    slack   cells  startpoint                     endpoint
    -0.707  22     u_rd_gearbox.word_data[27]     u_checker.u_crc.seed_share[10]
    -0.707  25     u_rd_gearbox.word_data[60]     u_checker.u_crc.word_share[11]
    -0.693  26     u_wr_ingress.lba_pin[31]       u_framer.u_crc.seed_share[9]
    -0.688  32     u_hazard.start_pin[0]          u_hazard.end_transport[47]
    -0.576  27     u_checker.u_crc.crc[30]        u_checker.u_crc.crc[23]
    -0.534  26     u_framer.u_crc.crc[30]         u_framer.u_crc.crc[26]
    -0.283  --     u_hazard.end_transport[1]      u_hazard.lookup_hit

``make equivalence-synth`` proved each netlist equivalent to the RTL. The early sign-off with the
project's configuration, ``signoff run signoff/moraine_fmt.toml --early build/syn/moraine_fmt.v``, passed
lock, constrained, exceptions and sdc in both modes on the last one (SIGNOFF PARTIAL, 18,101 timed
endpoints, 14 exceptions).
