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

Release 1.2 trial
-----------------

The review of release 1.1 found the count at the bottom of its range with the block far under its planned
size: the clock gates of 1.1 took out about 8,500 hold multiplexers, so 16 entries synthesize to 23,771 cells
and fill the frozen outline to 50.45% at global placement, against the 52% that it was sized for. That finding
is the reason for changing the RTL after its freeze (design review, row H1).

We ran ``make hazard-trial`` with the scripts of the commit that adds this section, on the RTL of release 1.1
with the count taken from an include file (the netlist at 16 is the same, byte for byte). Each count is given to synthesis on its command
line and placed in the frozen outline by the flow's own stages up to detailed placement. Cell area counts the
synthesized cells alone, placed cell area the scan netlist after timing-driven global placement with its
buffers, and utilization adds the macros over the frozen core, as the floorplan check reads it. The lookup
slack is the worst setup slack of any path into the hit register or out of the second LBA stage, at the slow
corner with 5% derate, 3% uncertainty, the scan flops and the gates' early clocks, from ``make hazard-lookup``.
The hops give the worst slack from the LBA pin register into the second stage and from the hit register
onward, each a whole cycle across the block.

=======  ======  =========  ===============  ======================  ===============  =================  ==================
Entries  Cells   Registers  Cell area (um2)  Placed cell area (um2)  Utilization (%)  Lookup slack (ns)  Hops in / out (ns)
=======  ======  =========  ===============  ======================  ===============  =================  ==================
16       23,771  7,052      523,242          657,647                 50.45            +0.577             +4.537 / +4.144
20       25,007  7,446      550,926          691,860                 51.42            +0.603             +4.278 / +3.854
24       26,454  7,838      578,843          727,545                 52.41            +0.922             +4.088 / +3.964
28       27,906  8,230      608,282          762,516                 53.42            +0.380             +3.908 / +3.900
32       29,289  8,623      636,919          799,045                 54.44            +0.518             +4.197 / +3.491
=======  ======  =========  ===============  ======================  ===============  =================  ==================

The scan chains of release 1.2 are stitched by clock gate (run record *Scan order and hold cells*), which
moves the placement after stitching. We ran ``make hazard-trial`` again with the flow of the release, at the
commit that adds this paragraph. Size and utilization are the same, and the placed slack of the lookup moves
by up to 0.7 ns:

=======  ======  =========  ===============  ======================  ===============  =================  ==================
Entries  Cells   Registers  Cell area (um2)  Placed cell area (um2)  Utilization (%)  Lookup slack (ns)  Hops in / out (ns)
=======  ======  =========  ===============  ======================  ===============  =================  ==================
16       23,771  7,052      523,242          657,733                 50.45            +0.559             +4.250 / +4.096
20       25,007  7,446      550,926          691,927                 51.42            -0.109             +3.767 / +3.779
24       26,454  7,838      578,843          727,685                 52.41            +0.915             +4.019 / +3.918
28       27,906  8,230      608,282          762,630                 53.42            +0.356             +3.799 / +3.621
32       29,289  8,623      636,919          799,176                 54.44            +0.199             +4.213 / +3.491
=======  ======  =========  ===============  ======================  ===============  =================  ==================

With this flow the lookup misses at 20 entries (-0.109 ns, 46 cells deep) and meets at 24 with +0.915 ns. The
slack follows the compare chains that synthesis builds in each run far more than the count, so the
specification's margin is checked on every layout (``make hazard-lookup-check``, at least +0.577 ns) rather
than taken from the trial.

An entry costs 98 registers, about 335 cells and 8,740 um2 once placed, 0.25 points of utilization. 24
entries come nearest 52% (0.41 points over, against 0.58 under at 20), so 1.2 sets the default to 24, the
count that the requirements planned. At 32 entries the placement passed only because the trial lifts the
floorplan check's limit of 54%.

The lookup slack does not fall with the count. At 16 the worst path runs from ``lookup_lba[10]`` through 44
cells and arrives at 7.304 ns, at 24 from ``lookup_lba[2]`` through 49 cells, faster ones, and arrives at
6.959 ns. Synthesis builds the 48-bit and 49-bit compares differently in each run, and that moves the slack
more than the added fan-out and OR level do. At 24 entries the lookup meets the release 1.1 margin
(+0.577 ns) with 0.345 ns to spare, so the RTL keeps its one-cycle lookup as it is.

With 24 entries the block stays well off the 32,000 cells of the plan, which counted a hold multiplexer for
every load-enabled register. The specification now gives about 26,500 cells as the planned size, with that
reason, and nothing is added to fill the outline.
