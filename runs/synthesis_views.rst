Synthesis with the sign-off's views
===================================

The sign-off times the layout with the layout platform's Liberty and LEF files for the standard cells and the
single-port SRAMs, which are an older revision than the kit's (other delay tables), and with the kit's files
for the two-port SRAM, which the platform lacks. Synthesis and the equivalence job read the kit's files until
then. We moved both to the sign-off's views, so that synthesis builds for the delays that are judged.

Both runs use the RTL of commit 8c3e661 and the same settings (5% margin, unknown selects as the RTL gives
them).

============  ======  ===========  ========  ========  ========
Views         Cells   Area (um2)   WNS (ns)  TNS (ns)  Failing
============  ======  ===========  ========  ========  ========
Kit           32,599  1,704,040    -0.779    -68.745   about 180
Sign-off's    32,330  1,702,414    -0.616    -51.055   154
============  ======  ===========  ========  ========  ========

Worst paths with the sign-off's views::

    slack   cells  startpoint                     endpoint
    -0.616  27     u_rd_gearbox.word_data[31]     u_checker.u_crc.seed_share[10]
    -0.578  26     u_framer.u_crc.crc[30]         u_framer.u_crc.crc[11]
    -0.576  27     u_wr_ingress.lba_pin[30]       u_framer.u_crc.seed_share[11]
    -0.567  27     u_checker.u_crc.crc[24]        u_checker.u_crc.crc[4]
    -0.542  30     u_hazard.start_pin[1]          u_hazard.end_transport[46]
    -0.456  47     u_wr_ingress.lookup_lba[1]     u_hazard.lookup_hit

The platform's single-port SRAM views give their read data outputs a maximum capacitance of 6.4e-14 pF, where
the kit's give 0.064 pF. Synthesis reports every one of those 448 nets over that limit and does not act on it.
The sign-off reads its own corrected copy of these files.

``make equivalence-synth`` proved the new netlist equivalent to the RTL. The early sign-off, with the project's
configuration and a draft design description in place of the missing ``design.json``, passed lock,
constrained, exceptions and sdc in both modes.
