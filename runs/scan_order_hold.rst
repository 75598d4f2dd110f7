Scan order by clock gate, and the hold margin at input ports
============================================================

Release 1.1 held 2,529 hold cells against 1,812 in release 1.0, most of the new ones ahead of scan data
pins, and its shift hold at the fast corner was +0.083 ns at ``bm_wr_data[60]``, under the flow's own
0.1 ns repair margin. We traced both on the 24-entry design of release 1.2. Every figure below comes from
our runs of the flow with ``SYN_PARAMETERS=HAZARD_ENTRIES=24`` and four threads, all three on one
synthesized netlist (26,463 cells, 7,838 registers, 231 clock gates), unless it is marked as release 1.1.

Cause of the hold cells
-----------------------

We traced each hold cell of the routed netlist to the pins it feeds, and each scan hop from the scan
input of a register back to the register that drives it. Each register was sorted by the clock gate that
drives its clock pin, or as free where none does. In the baseline layout (commit b2f465f) the stitching
ordered registers by place alone, so most hops ran from one gate's subtree into another's:

========================  ======  =================  ==========
Scan hop                  Hops    Hops with a hold   Hold cells
                                  cell
========================  ======  =================  ==========
Within one gate           1,997   4                  7
Gate to another gate      4,895   670                715
Gate to free, free to     434     92                 110
gate
Free to free              473     1                  1
Scan input to register    8       8                  18
========================  ======  =================  ==========

A hop inside one gate shares the gate's subtree down to its last buffers and needed repair 4 times in
1,997. A hop between two gates meets the difference of two subtrees' insertion delays and needed it
670 times in 4,895. Release 1.1's routed netlist shows the same split: 0 hold cells on 2,086 hops within
a gate and 600 on 4,027 hops between gates. The growth from 1.0 came with the gates: release 1.0 had 28,
release 1.1 has 223, and the order by place did not follow their branches.

Order by gate group
-------------------

The stitching (``flow/scan_stitch.tcl``) now forms groups before it orders a chain. The registers of one
gate are one group, and the free registers of a clock are split by place into groups of at most 32. The
groups of a clock are ranked by the height of their centre and cut into bands of equal register count,
so the chain lengths stay as they were and a band boundary splits at most one group. In each band the
groups follow each other in rows that run east and back west, and inside a group each step goes to the
nearest register not yet taken. The chains stay one to a clock, so no lock-up latch is needed, as
before. The tail rule is unchanged: a chain ends on a register that reset clears, that no gate clocks
and that is no synchroniser's first stage. The stitching report now gives the hops between gates of each
chain (278 in all).

With that order, at commit 7c995d8, the hops between different gates fell from 5,329 to 276 and the
hold cells on scan paths from 851 to 61.

Hold margin at input ports
--------------------------

In release 1.1 the sign-off's hold slack at input ports lay below the flow's by 0.028 ns on average and
up to 0.066 ns in shift at the fast corner (247 ports), and by 0.014 ns and up to 0.034 ns in the
functional mode. Between registers the median difference was 0.007 ns. The reason is in the port paths'
clocks. The port budgets count from a reference register near the mean arrival. The flow chooses one
register for both of its corners in one session, and the sign-off chooses one for each corner. A port path
also gets no pessimism removal between the reference and the capturing register, so the whole difference
in their clock latencies stays in the slack. At ``bm_wr_data[60]`` the capture clock arrived at 1.051 ns
in the flow's report and at 1.091 ns in the sign-off's, while the launch moved by 6 ps.

The repair stages (tree, global route, ECO) now read each minimum input delay lower by 0.04 ns in the
functional mode and 0.07 ns in shift, on top of the 0.1 ns margin. Both values are 1.1's largest
differences, rounded up. The final report still reads the constraints as they are. This went in at
commit b6226a6.

Before and after
----------------

Flow figures come from the final report of each run, which reads the nominal extraction at every corner.
The sign-off column is ``signoff run --only slack`` on the layout of b6226a6.

==================================  ==============  ==============  ==============  ==============
Figure                              Baseline        Gate order      Gate order and  Sign-off of
                                    b2f465f         7c995d8         port margin     b6226a6
                                                                    b6226a6
==================================  ==============  ==============  ==============  ==============
Hold cells                          2,905           1,969           1,981
Hold cells ahead of scan inputs     851             61              53
Hold cell share of cell area        3.74%           2.95%           2.99%
Hops between different gates        5,329           276             276
Setup, core_clk, slow               +0.49 ns        +0.53 ns        +0.31 ns        +0.248 ns
Hold, func, slow / typ / fast       +0.37 / +0.21   +0.38 / +0.23   +0.37 / +0.23   +0.363 / +0.231
                                    / +0.12 ns      / +0.14 ns      / +0.14 ns      / +0.129 ns
Hold, shift, slow / typ / fast      +0.37 / +0.24   +0.38 / +0.23   +0.37 / +0.23   +0.363 / +0.231
                                    / +0.13 ns      / +0.14 ns      / +0.14 ns      / +0.129 ns
Worst input port hold, fast,                                                        +0.198 ns /
shift / func                                                                        +0.206 ns
ECO endpoints under the margin      62              37              29
==================================  ==============  ==============  ==============  ==============

The chains were 1,201, 1,201, 1,200, 1,201, 1,201 and 1,200 registers long on core_clk, 268 on cpu_clk
and 366 on rc_clk in every run. The functional hold row gives the worst of core_clk, cpu_clk and rc_clk. With the port margin, the flow's
slack at input ports in shift at the fast corner lay above the sign-off's by 0.016 ns on average and by up
to 0.065 ns, so the measured difference holds on this layout too. All ports now sit near 0.2 ns at sign-off.

Not settled
-----------

- Setup in the flow fell from +0.53 to +0.31 ns between the gate-order run and the run with the port
  margin. The worst path runs from ``u_framer.u_crc.crc[31]`` to ``crc[15]`` through no port and no hold
  cell, and its capture clock arrives 0.21 ns before its launch. Both runs share the placement up to the
  tree, so the loss comes from the tree and repairs after the port margin's hold cells moved cells around
  it. We did not rerun to separate that from run-to-run spread, and the sign-off's setup of the baseline
  was not run.
- The margin at ports overshoots: 0.07 ns covers the largest difference, and ports end near 0.2 ns.
- The 12 hold cells that the margin added are few, but we did not count which ports they serve.
- The overflow of the three runs was not read; the router left no violation in any of them.

On the layout of b6226a6, ``make scan-sim`` shifted a walking one through all eight chains (SCAN SHIFT
PASS), ``make scan-sim-bad`` caught the bypassed flop of chain 3, and ``make equivalence`` proved the
stitched netlist equal to the 24-entry RTL (exit 0). Cells in the runs table count the routed netlist
without fill.

The record run of release 1.2
-----------------------------

The record run of release 1.2 at commit 09b205b (``make signoff SIGNOFF_CORES=8 PNR_THREADS=8``) built the
24-entry design from synthesis with the stitching by gate and the port margin. Its final DEF is
byte-identical to that of the run with the port margin at b6226a6 above, so the flow figures of that run
hold for it. The figures below come from the record run's own reports: its sign-off timing (``slack`` and
``corners``, which passed), its hold-share report, its stitching report and our trace of its routed
netlist. Release 1.1 figures come from its record run at a4abd6a, whose hold slacks and port hold we read
from that run's sign-off timing tables, and its hops from the trace of 1.1's routed netlist above.

=======================================  ===================  ========================  ===================
Figure                                   1.1 record, a4abd6a  b6226a6, flow / sign-off  1.2 record, 09b205b
=======================================  ===================  ========================  ===================
Hold cells (repair, census)              --                   1,981                     1,981
Hold cells (hold-share report)           2,529                --                        1,993
Hold cell share of cell area             3.69%                2.99%                     2.99%
Hold cells ahead of scan inputs          699                  53                        53
Hops between different gates             4,027                276                       278 (stitching)
Setup, func, slow (ns)                   +0.470               +0.31 / +0.248            +0.248
Hold, func, slow (ns)                    +0.341               +0.37 / +0.363            +0.363
Hold, func, typical (ns)                 +0.197               +0.23 / +0.231            +0.231
Hold, func, fast (ns)                    +0.104               +0.14 / +0.129            +0.129
Hold, shift, slow (ns)                   +0.314               +0.37 / +0.363            +0.363
Hold, shift, typical (ns)                +0.175               +0.23 / +0.231            +0.231
Hold, shift, fast (ns)                   +0.083               +0.14 / +0.129            +0.129
Worst input port hold, fast, shift (ns)  +0.083               -- / +0.198               +0.198
Worst input port hold, fast, func (ns)   +0.105               -- / +0.206               +0.206
Chain lengths, core_clk                  1,069 to 1,070       1,200 to 1,201            1,200 to 1,201
Chain lengths, cpu_clk / rc_clk          268 / 366            268 / 366                 268 / 366
=======================================  ===================  ========================  ===================

Hold cells are the cells that hold repair added (census) or every hold buffer and delay cell in the final
netlist (hold-share report, which also counts cells that a later repair resized). The share is the
hold-share report's, against the specification's 10%. The hold slacks are the worst of core_clk, cpu_clk and
rc_clk in each corner of each mode. The worst hold path is the write elastic buffer's SRAM enable at +0.129
ns at the fast corner in both modes, not an input port. The ports sit at +0.198 ns in shift
(``bm_wr_lba[31]``) and +0.206 ns in the functional mode (``bc_push``). From the stitching report of the
record run::

  chain 0 clock core_clk length 1201 hops between gates 79 first u_reorder.arrival_count\[0\]$_DFF_PP0_ ...
  chain 6 clock cpu_clk length 268 hops between gates 12 first u_regs.irq_status\[2\]$_DFF_PP0_ ...
  chain 7 clock rc_clk length 366 hops between gates 26 first u_nrz_tx.nrz_tx_valid$_DFFE_PN0P_ ...

The stitching report counts 278 hops between gates, and our trace of the run at b6226a6 counted 276 hops
between different gates. We did not find which two hops the counts take differently. Our trace of the
record run's netlist finds 53 hold cells ahead of scan data inputs, 52 of them ahead of nothing else, as at
b6226a6.

Not checked on the record run: the ECO endpoints under the margin, the flow's overflow, and which ports the
margin's extra hold cells serve. The scan shift simulation and the equivalence of the stitched netlist run
in the record run's ``make signoff`` after its DRC, which had not finished when we read its reports, so
their results on this run are not part of this record.
