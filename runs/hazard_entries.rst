Hazard table size
=================

The specification plans about 32,000 cells, with the hazard table's entry count set between 16 and 32 to
come nearest after a trial synthesis. We synthesized the RTL of commit 2a5146f with the parameter given on
the synthesis command line and nothing else changed.

==============  ======  =========  =======================  ==========  ===========
Entries         Cells   Registers  Area (um2, with macros)  WNS (ns)    TNS (ns)
==============  ======  =========  =======================  ==========  ===========
16              32,287  7,052      1,700,776                -0.696      -54.107
17              32,397  7,152      1,705,596                -0.916      -74.956
18              32,802  7,250      1,714,074                -0.773      -47.012
20              33,812  7,446      1,731,637                -0.510      -31.071
24              34,800  7,838      1,754,835                -0.737      -52.510
==============  ======  =========  =======================  ==========  ===========

An entry costs about 98 registers and 310 to 350 cells. 16 entries come nearest to 32,000 (0.9% over). The
slack moves between these runs by the way the tool builds the carry and compare chains, not with the entry
count: the worst path is the same 49-bit sum in each run.

The parameter's default is part of the RTL, so the bench and the sign-off see the same value as
synthesis. The synthesis flow passes no parameter.
