Release 1.4: the record-cut ECO
===============================

Release 1.4 is the ECO revision of release 1.3.1: a functional change made on release 1.3.1's routed
database, not by a new synthesis and layout. It reports records cut in the read channel (IRQ_STATUS[8]
RECORD_CUT with IRQ_ENABLE[8], CNT_RECORD_CUT at 0x48) and reads revision 1 in ID. The specification's section
*Records cut in the read channel* gives the change, the interface note's section of the same name gives the
registers and the outcomes where requests meet, and the design review's section *ECO revision of release 1.4*
gives the review (E1 to E5). Release 1.3.1 stays buildable from the same commit: ``make signoff`` builds it
first, checks that its final DEF is byte for byte release 1.3.1's, and builds the ECO revision from it.

The release candidate is commit e36f50e: commit 98489c5, at which the record run ran, with the record file
``runs/signoff.csv`` holding the ECO configuration's rows. Those rows came from a run of the ECO
configuration with ``--record`` on the same scripts' layout; the record run wrote a record file byte-identical
to them. The release run ran at e36f50e. Both runs built the same final DEFs: release 1.3.1's is byte for
byte release 1.3.1's (MD5 d1fae4d443a3), and the ECO revision's is the same in both (MD5 7d2727d31c76). Later
commits change documents and records, and the generator of the tables below (``make eco-compare``), which
neither the sign-off nor CI runs.

Closing lines
-------------

Record run at 98489c5 (``make signoff SIGNOFF_CORES=7 PNR_THREADS=8``, the kit's extra DRC rules on both GDS
files, the two sign-offs side by side)::

  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS moraine_fmt_record_cut: 30 passed; not applicable: rebuilt, levels, faults, record

Release run at e36f50e (``make signoff SIGNOFF_CORES=7 PNR_THREADS=8 SIGNOFF_FLAGS=--release``)::

  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS moraine_fmt_record_cut: 31 passed; not applicable: rebuilt, levels, faults

Both makes ended with exit status 0, with every own check, bad case and simulation passing on both
configurations: the record run in 142 min 23 s (the kit's extra DRC rules took 5,668 s on release 1.3.1's GDS
and 5,644 s on the ECO revision's, side by side), the release run in 113 min 58 s, at low priority beside the
record run. Release 1.3.1's sign-off in the record run compared its record (22 of 22 figures within bounds),
and the ECO revision's wrote the 20 figures that the candidate already held.

CI (``.ci/run`` from a fresh clone of the candidate e36f50e with an empty HOME) passed its six steps in
15 min 20 s: the sign-off's source checks 790 s, the flow and floorplan checks 40 s, equivalence 13 s,
simulations 449 s, the early sign-off 73 s, and the ECO configuration's lock, design, bench, coverage and
mutants with its early sign-off on its synthesized netlist 914 s. The ECO step runs beside the others, so CI
takes about as long as release 1.3.1's (15 min 45 s) and about 15 minutes more processor time. A first CI run
at 39e9c7e, before the candidate and on a busier machine, also passed its six steps, in 20 min 30 s.

The change
----------

The RTL and bench stay release 1.3.1's. The patches ``eco/record_cut/rtl.patch`` and
``eco/record_cut/bench.patch`` are applied to a copy in the build folder (``make eco-sources``), and the
configuration ``signoff/moraine_fmt_record_cut.toml`` signs off the copy, with release 1.3.1's limits, goals and
constraints. The RTL patch connects the read elastic buffer's END error flag to a counter and a toggle in the
checker (core_clk), and widens the register file's event, status and enable vectors to nine bits (cpu_clk).

Connecting the flag also brings back the END error path through the read buffer, which release 1.3.1's
synthesis had removed because nothing read it. The changed logic therefore synthesizes to 32 new registers, one
clock gate and 185 cone cells (218 cells, ``make eco-cones`` prints the count):

==================================================================  =========  ======
Registers                                                           Clock      Count
==================================================================  =========  ======
cnt_record_cut[15:0], ev_record_cut (checker)                       core_clk   17
irq_status[8], irq_enable[8], toggles_previous[8] (register file)   cpu_clk    3
captured_error, issued_error, read_end_error, output_entry error    core_clk   7
bits (read buffer, read side)
mark_entry error bits of the four mark entries (read buffer, write  rc_clk     4
side)
record_error (NRZ receiver)                                         rc_clk     1
==================================================================  =========  ======

Method
------

The ECO is a stage of its own, ``11_eco record cut``, in a layout folder of its own, and runs again only when
the content of one of its inputs changes: release 1.3.1's final database as ``make`` rebuilds it, the
synthesized netlists of both RTLs and release 1.3.1's scan-chain list. From its database, the final stage, the
GDS and the hand-off views are made with the same scripts as for the base.

1. ``eco/record_cut/cones.py`` compares the two synthesized netlists. Registers that only the patched one has
   are new; each new register's data and enable cones are copied gate for gate, down to registers that both
   netlists share, top ports and constants. Clock, reset and scan pins are not copied.
2. ``eco/record_cut/eco.tcl`` reads release 1.3.1's final database and finds every object by query: each cone
   input by its register's name, a port past a buffer that the port drives (so that the port nets and the
   LEF's antenna figures stay as they were), and every tree pin through the registers that share the pin's net
   in the patched netlist. It creates the new registers under their RTL names as scan flops and the cone cells
   under the prefix ``eco_record_cut_``.
3. Three registers of the register file keep their cones, and a term is ORed in front of each by hand:
   reg_rdata[15:0] takes CNT_RECORD_CUT at word 0x12, reg_rdata[0] takes the ID's revision bit at word 0x00,
   reg_rdata[8] takes IRQ_STATUS[8] and IRQ_ENABLE[8] at words 0x03 and 0x04, reg_irq takes bit 8 when enabled,
   and IRQ_STATUS's clock gate also opens on the new event. The equivalence proofs check every edit.
4. Each new register is placed at the mean of the cells it joins and of the registers that share its clock,
   and the counter's registers are drawn together. Its clock pin joins the nearest leaf of the same tree that
   has room under the fanout limit of 8, preferring leaves of its kin (registers of its unit whose names begin
   as its own). The counter's clock gate is copied so that each copy clocks at most six registers, and each
   copy joins a leaf of core_clk's tree. Where a register's tree has no leaf with room nearby, it gets a leaf
   buffer of its own a level up (IRQ_STATUS[8] and IRQ_ENABLE[8], below their gates). Reset pins join the
   nearest net of the same reset that has room; tie pins a tie cell with room, or a new one. The scan enable
   tree has no room near the new flops, so they take enable buffers of their own, each on the nearest net of
   the enable tree with room.
5. Each new flop follows the nearest flop of a chain of its clock, never a synchroniser's stage and never the
   last flop of a chain, and each chain takes at most its clock's share of the new flops, so that the longest
   chain grows from 1,226 to 1,230 flops. The new chain list replaces the old one for the scan shift
   simulation.
6. Every new cell goes into the fill nearest its place: the fill under it comes out, no start cell moves, and
   the rest of the gap is filled again after routing. The wires of every net whose pins changed come off, the
   incremental global route gives them guides, and the router routes them.
7. ``eco/record_cut/repair.tcl`` reads the edited database with the constraints afresh (they name the new mark
   entries among their exceptions only then), extracts it, times both modes at the slow and fast corners, and
   repairs where a check fails or hold falls under the flow's 0.1 ns margin. Start cells keep their size and
   place. Each short hold endpoint first gets a delay cell, and the repair mends what is left; its buffers go
   into fill like the other new cells, and their nets are routed again.
8. The stage records cells added, removed, resized and moved, fill taken out and put back, the nets routed
   again, each tree pin's net, each new flop's place in its chain and the chains' lengths
   (``record_cut_summary.txt``), and fails if a start cell moved or went.

Cells, nets, timing and power
-----------------------------

The tables are generated by ``make eco-compare`` from the record run's reports; the release run's give the
same figures. The ECO added 304 cells against a bound of 436, twice the 218 that the changed logic
synthesizes to. The figure of 589 nets rerouted is the sign-off's, which counts every net whose wires differ
from the start, neighbours that the router moved among them; the ECO's own count of 452 takes the nets whose
pins changed. Setup is release 1.3.1's at every corner in the functional mode, since the worst paths (the
track-buffer banks' reads) are untouched. Hold falls to +0.106 ns at the fast corner, on the new paths, which
the repair takes to the flow's 0.1 ns margin; release 1.3.1's worst hold path is unchanged. Power rises by
0.053 mW at the workload (the sign-off's default typical corner) and the cell area by 4,862 um2.

.. include:: eco_record_cut_tables.rst

Where the ECO's cells went
--------------------------

.. image:: eco_record_cut.png
   :alt: the routed block with the cells that the ECO added marked in red

The picture is written by ``make eco-picture`` from the record run's final DEFs: every cell that the ECO added
is red, ringed 6 um wide so that it shows on the whole die. The ECO's cells stand in the west half, beside the
register file (upper left), the read buffer and NRZ receiver (lower left) and the checker between them, where
the logic that they join lies. The legalizer put them 7.9 um from their places on average and at most
51.2 um away. The layout picture of the README (``doc/layout.png``) is the ECO revision's, from the same run.

Own checks on the ECO revision
------------------------------

``make signoff`` runs every own check on the ECO revision's layout and views as on release 1.3.1's
(``make eco-own``), with their bad cases, and adds four of its own: the start DEF against release 1.3.1's, the
hand-off LEF against release 1.3.1's (equal, since pins and outline are kept), the scan shift through the
ECO's chain list, and the patched bench in the four-state simulator with its bad case. Figures of the record
run at 98489c5, at the slow corner unless named:

=======================================  =========================  =========================  ==========
Own check                                Release 1.3.1              ECO revision               Limit
=======================================  =========================  =========================  ==========
Insertion delay, func: core, cpu, rc     2.408, 2.422, 2.342 ns     2.546, 2.601, 2.353 ns     2.7 ns
Skew, func: core, cpu, rc                0.388, 0.089, 0.126 ns     0.519, 0.243, 0.309 ns     0.6 ns
Skew, shift: scan_clk                    0.403 ns                   0.573 ns                   0.6 ns
Clock-path slew at typical (sign-off)    55.0 ps                    93.2 ps                    150 ps
Hold share, typical hold                 2.87%, +0.233 ns           2.88%, +0.198 ns           10%, 0 ns
Floorplan and scan                       7 met                      7 met (chains read from    all met
                                                                    the routed DEF)
TopMetal2                                none                       none                       none
Hazard lookup margin                     +2.374 ns (placed)         +2.408 ns (the ECO's       0.6 ns
                                                                    database, estimates)
Hand-off SDC, each mode and corner       read clean                 read clean                 clean
Views timed back, judged ports           within 10 ps               within 10 ps               10 ps
Scan shift, every chain                  pass                       pass (1,230 the longest)   pass
Hand-off LEF                             --                         equal to release 1.3.1's   equal
Patched bench, four-state simulator      --                         12 of 12 runs pass         all pass
=======================================  =========================  =========================  ==========

The new registers' clock pins joined these nets (``record_cut_summary.txt``): the read buffer's error bits
leaves of their output entries' and mark entries' gates, captured_error, issued_error and read_end_error
leaves of core_clk's tree beside the read side's registers, record_error a leaf of rc_clk's tree, and
toggles_previous[8] a leaf of cpu_clk's. IRQ_STATUS[8] and IRQ_ENABLE[8] each took a leaf buffer on their
gate's output, whose one leaf was full. The counter's gate and its three copies each joined a leaf of
core_clk's tree and clock four or five registers. No tree net exceeds the fanout limit (the sign-off's
electrical check). The counter's registers come 0.13 ns after the tree's latest register at the slow corner,
a gate's delay after their leaves, which raises core_clk's skew from 0.388 to 0.519 ns; IRQ_ENABLE[8] behind
its leaf buffer is cpu_clk's latest register. The new flops joined chains 0 to 5 (24 core_clk flops, the
longest chain from 1,226 to 1,230), chain 6 (3 cpu_clk flops, 268 to 271) and chain 7 (5 rc_clk flops, 366
to 371).

What failed on the way
----------------------

Each failure below was seen on a trial of the ECO stage and mended in the script before the candidate:

- The sign-off's netlist reader stopped on a cell and a net of the same name (a hand-edit cell and its output
  net); the hand edits' nets now end in ``_net``.
- The crossings check found the reset pins reaching the restored error flag's next state through the read
  channel's in_reset. The path is live only while the same pins hold the flag in reset, and the ECO
  configuration lists it (scheme other, with that reason).
- New flops whose scan enable joined the nearest enable net with room, up to 2.8 mm away, broke the slew limit
  at the slow corner (4.49 ns against 2.507). They now take enable buffers of their own.
- The counter's copied gates, spread with their registers, first clocked them up to 0.25 ns after the tree's
  latest register, and one gate with leaf buffers below it did the same; core_clk's skew rose to 0.773 ns and
  0.642 ns at the slow corner, over the 0.6 ns limit. The gate a level up the tree then clocked the counter
  0.3 ns before the others, which met the skew limit but cost 130 repair buffers for hold into the register
  file. Gate copies on leaves, with their registers drawn together, give 0.519 ns (release 1.3.1: 0.388 ns).
- The hold repair strung chains of small buffers at the fast corner (118 to 131 buffers for 6 to 19
  endpoints, the smallest buffers or, with those barred, the next size); a delay cell at each short endpoint
  first took 13 cells, and the repair none more for hold.
- The ECO took the test-mode port's signal from the port net, which changed the port's antenna figures in the
  hand-off LEF; it now takes it past a buffer that the port drives.
- The new layout folder's make rebuilt the base's stages there through a nested make; a make whose layout
  folder is the ECO's now has no stages before the ECO.

Not run or open
---------------

- Design review E1 is not mended in release 1.4: a read record that rc_rst_n catches before its first transfer
  reaches the core side gets no END, no verdict and no count, in both revisions. The interface note gives
  the firmware's recovery, and no bench run covers it.
- The new paths' hold at the fast corner is +0.106 ns, the flow's 0.1 ns repair margin and 0.038 ns under
  release 1.3.1's worst; the scan_clk skew in shift (0.573 ns) is 0.027 ns under the limit.
- The new paths from the counter (core_clk) into the register file's read data (cpu_clk) have 0.283 ns of
  hold at the fast corner, where release 1.3.1's worst core_clk to cpu_clk path had 0.355 ns. The skew that the
  top may spend with cpu_clk late at the pins falls from 0.305 to 0.233 ns (``make domain-skew``; the
  integration notes give it). The ECO's repair held these paths to the flow's margins (0.1 ns, and 0.2 ns of
  domain uncertainty), which are lower than what release 1.3.1's layout happened to leave.
- The sign-off's own clock skew figure rises from 0.201 to 0.540 ns; its port-skew and slew items pass.
- The write elastic buffer's END error flag stays unconnected, as the request asks.
- The ECO's repair after routing runs at the slow and fast corners (the flow's repair corners); the typical
  corner is timed by the sign-off and the own checks only.
- The gated share of release 1.4 is taken outside ``make signoff`` (99.2%, 233 gates).
- The release run was started from the candidate before the record run had ended, with the ECO
  configuration's rows from the earlier run of the same scripts; the record run's record file then came out
  byte-identical to the candidate's.
