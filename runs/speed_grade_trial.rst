Speed grade trial at 130 MHz
============================

Release 1.3 runs the block at a faster grade: core_clk at 130 MHz (7.692 ns instead of 8.51 ns) and cpu_clk
at 65 MHz (15.384 ns instead of 17.02 ns). Before changing the RTL that was frozen for release 1.2, we laid it
out as it stands at the new clocks, to see which paths miss, by how much and what limits them. This record is
the reason for the RTL changes of release 1.3.

What was run
------------

The trial takes the RTL of release 1.2 (commit a963108) with the functional constraints of commit b66d7c7.
That commit changes only the constraints and ``design.json``, and the synthesis run's checksums of every RTL
file match both commits. The constraints set the new periods, keep the setup uncertainty at 0.256 ns on
core_clk and 0.511 ns on cpu_clk (more than 3% of the new periods) and keep the 5% OCV derate. The flow's
own targets built the trial in a build folder of its own, whose logs are those of ``make synth``, then
``make place`` and ``make cts``. The layout has scan flops, chains stitched by clock gate and the clock gates
of release 1.2, and stops after the clock tree stage with its repair (checkpoint 8_cts). Nothing was routed.
Every figure of the trial in this record comes from that build.

==================================  ========================  ========================
Figure                              Release 1.2 (117.5 MHz)   Trial (130 MHz)
==================================  ========================  ========================
Synthesized cells, macros included  26,463                    27,240 (7,838 registers)
Synthesized cell area (um2)         578,843                   585,856
Utilization at global placement     52.41%                    52.54%
Cells after the tree stage          34,227                    35,417
Cell area after the tree (um2)      779,076                   790,073
==================================  ========================  ========================

Synthesis gives the trial 1,694,692 um2 with the nine macros. Without them the counts are 26,454 cells
(release 1.2, the figure of the README) and 27,231. Utilization is the floorplan's measure at global
placement (``build/pnr/reports/utilization.txt``), against the 52% that the frozen outline was sized for.
The release 1.2 figures come from its record run at commit 09b205b.

The tables below come from ``make speed-trial`` at the commit that adds this record, run in the trial's clone
on that build as it stands (``build/trial/speed_trial.txt``, 4 threads, 14 s). The target runs
``flow/speed_trial.tcl`` in the layout tool on the checkpoints 6_detail_place and 8_cts, at the slow corner
(1.08 V, 125 C) in the functional mode with placement estimates of the wires, and ``flow/speed_trial.py``
formats the result. For 8_cts the session reads the constraints with the tree's propagated clocks, as the
tree stage does. The classes are a table in the script, each given by the start and the end of its paths
(registers, SRAM clock pins, clocks or port prefixes). Every endpoint of a class counts with its worst path of
that class, so one endpoint can count in two classes (the framer's word shares are reached from cpu_clk too).
Endpoints that no class reaches fall to "other" by register group, and only groups that fail are listed on
their own. The scan data inputs, which the functional mode times too, are in "other" (7,838 of its
endpoints, none failing), and the recovery checks of the resets are left out (none fails).

For the worst path of each class the tables give the depth (cells after the launch register, with the
buffers and inverters among them in parentheses), the data path from the launch clock to the endpoint, the
RC delay of the wires alone, and the delay that the wires add in all. The last is the same path through the
same pins timed in a second session without parasitics, as in the record *Worst paths of the sign-off run*.
The session agrees with the flow's own summaries: at placement 468 failing core_clk endpoints and a total of
-173.2 ns (the placed timing report: -0.44 ns and -172.67 ns), after the tree 99 failing endpoints and
-2.19 ns (the tree stage's report, which rounds each slack to 0.01 ns: -0.05 ns and -2.23 ns).

At placement
------------

=========================  =========  =======  ==========  ================  ==============  ===============  ==============  ============  ==============
Class                      Endpoints  Failing  Worst (ns)  Failing, on time  Worst, on time  Depth (buffers)  Data path (ns)  Wire RC (ns)  Wires add (ns)
=========================  =========  =======  ==========  ================  ==============  ===============  ==============  ============  ==============
framer CRC loop            32         29       -0.439      29                -0.439          27 (7)           7.50            0.03 (0%)     1.69 (23%)
checker CRC loop           32         0        +0.516      0                 +0.516          26 (4)           6.56            0.02 (0%)     1.15 (18%)
framer seed share          32         27       -0.312      0                 +0.438          23 (6)           6.64            0.03 (0%)     1.37 (21%)
checker seed share         32         0        +0.400      0                 +0.400          26 (5)           6.68            0.02 (0%)     1.00 (15%)
framer word share          32         27       -0.325      16                -0.239          37 (13)          6.64            0.02 (0%)     1.07 (16%)
checker word share         32         0        +0.519      0                 +0.519          23 (3)           6.55            0.01 (0%)     0.88 (13%)
hazard lookup              1          1        -0.423      1                 -1.173          36 (4)           8.25            0.04 (0%)     3.20 (39%)
cpu_clk to core_clk        263        0        +0.215      0                 +0.215          36 (11)          6.85            0.08 (1%)     1.58 (23%)
core_clk to cpu_clk        87         0        +3.599      0                 +4.014          2 (0)            2.24            0.02 (1%)     1.52 (68%)
track-buffer bank read     384        384      -0.407      0                 +0.343          0 (0)            6.76            0.00 (0%)     0.02 (0%)
descriptor table read      64         0        +0.294      0                 +1.044          2 (2)            6.06            0.02 (0%)     0.46 (8%)
write elastic buffer read  16         0        +5.612      0                 +6.362          0 (0)            5.41            0.01 (0%)     0.08 (1%)
read elastic buffer read   16         0        +0.791      0                 +1.541          1 (1)            5.56            0.01 (0%)     0.13 (2%)
ports bm\_                 256        0        +1.469      0                 +1.829          3 (0)            1.52            0.06 (4%)     1.05 (70%)
ports nrz\_                45         0        +4.208      0                 +4.324          6 (0)            1.20            0.01 (1%)     0.20 (16%)
ports reg\_                74         0        +5.502      0                 +5.433          0 (0)            0.87            0.06 (7%)     0.51 (59%)
ports bc\_                 59         0        +0.796      0                 +0.796          3 (3)            2.84            0.71 (25%)    2.36 (83%)
other, all else            15271      0        +0.164      0                 +0.559          34 (8)           6.16            0.03 (1%)     1.03 (17%)
=========================  =========  =======  ==========  ================  ==============  ===============  ==============  ============  ==============

Before the tree the flow times every clock gate's registers 0.75 ns early. ``gate_clock_early`` in
``flow/common.tcl`` sets that latency on the gates' clock pins, and it reaches every register behind them, so a
path into a gated register loses 0.75 ns and a path out of one gains as much. The columns "on time" give the
same classes with that latency taken off the gates' clock pins in the same session. It decides three classes:

- The track-buffer bank read fails at all 384 endpoints only because of it. The registers at the macro pins are
  gated and the macros are not, and with the gates on time the class has +0.343 ns. The descriptor table and
  the elastic buffers' reads gain 0.75 ns in the same way.
- The framer's seed shares, gated registers fed from the ungated LBA pin registers, fail at 27 endpoints with
  the early clock and meet with +0.438 ns on time.
- The hazard lookup is flattered. Its launch registers ``u_wr_ingress.lookup_lba`` are gated and the hit
  register is not, so the lookup falls from -0.423 ns to -1.173 ns on time.

The CRC loops, the checker's shares and the paths from cpu_clk to core_clk have gated registers at both ends
and do not move. The framer's word shares move from -0.325 ns to -0.239 ns, because their worst path changes
from an ungated start (``u_wr_ingress.valid_pin``) to a gated one (``u_framer.current_bank[1]``).

After the tree
--------------

=========================  =========  =======  ==========  ===============  ==============  ============  ==============
Class                      Endpoints  Failing  Worst (ns)  Depth (buffers)  Data path (ns)  Wire RC (ns)  Wires add (ns)
=========================  =========  =======  ==========  ===============  ==============  ============  ==============
framer CRC loop            32         0        +0.134      28 (5)           6.96            0.03 (0%)     1.12 (16%)
checker CRC loop           32         3        -0.027      22 (3)           7.10            0.02 (0%)     1.49 (21%)
framer seed share          32         0        +0.016      24 (6)           6.78            0.02 (0%)     1.28 (19%)
checker seed share         32         0        +0.404      23 (2)           6.59            0.02 (0%)     1.08 (16%)
framer word share          32         0        +0.081      39 (14)          6.94            0.03 (0%)     1.27 (18%)
checker word share         32         0        +0.400      24 (5)           6.60            0.02 (0%)     0.95 (14%)
hazard lookup              1          0        +0.098      44 (7)           6.91            0.03 (0%)     2.06 (30%)
cpu_clk to core_clk        263        0        +0.279      28 (7)           6.59            0.08 (1%)     1.43 (22%)
core_clk to cpu_clk        87         0        +3.762      2 (0)            2.59            0.03 (1%)     1.85 (71%)
track-buffer bank read     384        96       -0.049      0 (0)            6.77            0.00 (0%)     0.02 (0%)
descriptor table read      64         0        +0.761      1 (1)            5.80            0.05 (1%)     0.26 (4%)
write elastic buffer read  16         0        +6.329      0 (0)            5.43            0.01 (0%)     0.08 (2%)
read elastic buffer read   16         0        +1.485      1 (1)            5.59            0.01 (0%)     0.13 (2%)
ports bm\_                 256        0        +0.965      5 (2)            2.06            0.08 (4%)     1.40 (68%)
ports nrz\_                45         0        +3.943      6 (1)            2.00            0.02 (1%)     1.01 (50%)
ports reg\_                74         0        +5.028      2 (2)            0.76            0.00 (0%)     0.04 (5%)
ports bc\_                 59         0        +0.801      5 (5)            2.76            0.53 (19%)    2.04 (74%)
other, all else            15271      0        +0.806      39 (2)           6.21            0.01 (0%)     1.61 (26%)
=========================  =========  =======  ==========  ===============  ==============  ============  ==============

After the tree and its repair two classes fail: the bank read at 96 endpoints (-0.049 ns) and the checker's
CRC loop at 3 (-0.027 ns). Four more are within 0.14 ns: the framer's seed shares (+0.016 ns), its word shares
(+0.081 ns), the lookup (+0.098 ns) and the framer's CRC loop (+0.134 ns). In release 1.2 the worst core_clk
slack fell from +0.469 ns after the tree to +0.248 ns at sign-off, so a class with less than about 0.22 ns at
this stage is expected to fail once routed.

The same target on the checkpoints of release 1.2's record run, timed with these constraints at the
117.5 MHz grade (``FMT_GRADE_MHZ=117.5``, which gives release 1.2's clocks and budgets), shows what each class
lost. The period is 0.818 ns shorter.

=========================  =========================  ======================  ===========
Class, after the tree      Release 1.2, 117.5 MHz     Trial, 130 MHz          Change (ns)
=========================  =========================  ======================  ===========
framer CRC loop            +0.469                     +0.134                  -0.335
checker CRC loop           +0.768                     -0.027                  -0.795
framer seed share          +0.594                     +0.016                  -0.578
checker seed share         +0.783                     +0.404                  -0.379
framer word share          +0.597                     +0.081                  -0.516
checker word share         +0.811                     +0.400                  -0.411
hazard lookup              +0.547                     +0.098                  -0.449
cpu_clk to core_clk        +0.880                     +0.279                  -0.601
track-buffer bank read     +0.958                     -0.049                  -1.007
descriptor table read      +1.379                     +0.761                  -0.618
read elastic buffer read   +2.197                     +1.485                  -0.712
=========================  =========================  ======================  ===========

That column comes from the same target on the record run's layout folder, which it reads without writing
to it::

  FMT_GRADE_MHZ=117.5 make speed-trial PNR_DIR=<record run>/build/pnr SPEED_TRIAL_DIR=build/trial/release12

Worst paths after the tree
--------------------------

From ``build/trial/8_cts.paths``, the checker's CRC loop (lines left out where the XOR chain goes on)::

  Startpoint: u_checker.u_crc.crc[26]$_DFF_PP0_
  Endpoint: u_checker.u_crc.crc[9]$_DFF_PP0_
            2.5045    2.5045   clock network delay (propagated)
       6    0.4962    3.0007 ^ u_checker.u_crc.crc[26]$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
       3    0.1344    3.1393 v _22645_/Y (sg13g2_inv_2)
       4    0.3333    3.4733 ^ _22646_/Y (sg13g2_xnor2_1)
       2    0.3558    3.8297 ^ _32143_/X (sg13g2_xor2_1)
       ...
       4    0.5774    6.4676 ^ _34876_/Y (sg13g2_xnor2_1)
       ...
       1    0.1414    9.4120 v remap6973/Y (sg13g2_a22oi_1)
       1    0.1900    9.6022 v _35215_/Y (sg13g2_xnor2_1)
                      9.6022   data arrival time
            2.2669    9.9589   clock network delay (propagated)
           -0.2560    9.7029   clock uncertainty
            0.2235    9.9264   clock reconvergence pessimism
           -0.3516    9.5748   library setup time
                     -0.0274   slack (VIOLATED)

The hazard lookup, from the LBA register through its fan-out inverters into the compare chain::

  Startpoint: u_wr_ingress.lookup_lba[2]$_DFF_P_
  Endpoint: u_hazard.lookup_hit$_DFF_PP0_
            2.4933    2.4933   clock network delay (propagated)
       1    0.3347    2.8280 ^ u_wr_ingress.lookup_lba[2]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1    0.0636    2.8916 v _20479_/Y (sg13g2_inv_2)
       2    0.0587    2.9504 ^ _23018_/Y (sg13g2_inv_4)
       5    0.0750    3.0256 v _20311_/Y (sg13g2_inv_4)
       5    0.0947    3.1221 ^ rebuffer5733/Y (sg13g2_inv_4)
       7    0.1135    3.2401 v rebuffer5747/Y (sg13g2_inv_2)
       1    0.1596    3.4001 ^ _21283_/Y (sg13g2_a22oi_1)
       1    0.1742    3.5744 v _21285_/Y (sg13g2_a221oi_1)
       1    0.2175    3.7921 ^ _21286_/Y (sg13g2_a221oi_1)
       ...
       1    0.0762    9.4029 v _38885_/Y (sg13g2_nand2_2)
                      9.4030   data arrival time
            2.2722    9.9642   clock network delay (propagated)
                      0.0979   slack (MET)

The track-buffer bank read, whole::

  Startpoint: u_track_buffer.g_bank[1].u_sram.u_macro
  Endpoint: u_track_buffer.g_bank[1].pin_data[4]$_DFF_P_
            2.7874    2.7874   clock network delay (propagated)
            0.0000    2.7874 ^ u_track_buffer.g_bank[1].u_sram.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
       1    6.7723    9.5597 ^ u_track_buffer.g_bank[1].u_sram.u_macro/A_DOUT[4] (RM_IHPSG13_1P_512x64_c2_bm_bist)
            0.0002    9.5599 ^ u_track_buffer.g_bank[1].pin_data[4]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                      9.5599   data arrival time
            7.6920    7.6920   clock core_clk (rise edge)
            2.2476    9.9396   clock network delay (propagated)
           -0.2560    9.6836   clock uncertainty
            0.1495    9.8331   clock reconvergence pessimism
           -0.3217    9.5115   library setup time
                     -0.0485   slack (VIOLATED)

What limits each class
----------------------

**CRC loops.** The register stage of the CRC (``fmt_crc64``) adds the word share to the register advanced
by the 64-step matrix of the polynomial in one cycle. Each bit of the register is the XOR of 10 to 19 of the
32 register bits, plus the word share and the choice of the seed share, so a balanced tree of two-input XOR
gates would be about seven levels deep. Synthesis shares partial sums among the 32 outputs and builds chains
instead. The checker's worst path runs through 18 XOR gates, 22 cells in all (28 in the framer's), with
fan-outs of up to 6 on the shared XOR terms, and takes 7.10 ns. Launch and capture sit behind the same gate, and
after pessimism removal the clock costs the path only 0.014 ns, so the slack is set by the data path, the
setup time (0.352 ns) and the uncertainty (0.256 ns). Both units use the same RTL, and their slacks swap
between placement and the tree (framer -0.439 to +0.134 ns, checker +0.516 to -0.027 ns) with what placement
and repair make of the chains, so neither loop has a margin to rely on.

**Seed and word shares.** These are one cycle of the same matrices into registers. The seed share advances
the seed, folded from the LBA, over 64 zero bits, and each word share bit is the XOR of 24 to 34 of the word's
64 bits. In the framer the word first passes its choice among the first header word, the second header word
(read from the six banks' header registers by ``current_bank``), the held first data word and the data word.
The framer's worst word share path starts at ``u_wr_ingress.word_count`` and runs through 39 cells, 14 of
them buffers, and its seed shares start at the LBA pin registers ``u_wr_ingress.lba_pin``. They have +0.081
and +0.016 ns, the checker's shares, fed from the read gearbox with no such choice, +0.40 ns. The paths from
cpu_clk to core_clk end in the framer's word shares too (``u_regs.cfg_format``, +0.279 ns), through the first
header word.

**Hazard lookup.** The one-cycle lookup compares the LBA with the start (48 bits) and end (49 bits) of every
one of the 24 entries and ORs the results into ``u_hazard.lookup_hit``, which is the class's only endpoint.
Each bit of ``u_wr_ingress.lookup_lba`` drives 50 comparators (two for each entry and two for a push in
transport) through five levels of inverters, and synthesis builds each compare as a ripple chain of
AND-OR-invert cells across the bits. After the tree the worst path has 44
cells, 7 of them inverters, and a data path of 6.91 ns. At placement, with the gates on time, it missed by
1.173 ns, and only the tree stage's repair brought it to +0.098 ns.

**Bank read.** The read itself leaves no room: the 512x64 macro's access is 6.772 ns with the late derate and
the pin register's setup 0.322 ns, 7.094 ns of the 7.436 ns that remain of the period after the uncertainty.
The macro's A_CLK arrives at 2.787 ns and its pin registers at 2.248 ns, so the macro's branch is 0.54 ns late,
and pessimism removal gives back only 0.150 ns. The tree stage gives each macro clock pin a twin of the
nearest ungated leaf buffer, fed from that leaf's parent and placed at the pin. Bank 1's pin is 317 um from
the leaf that its twin copies (``build/pnr/reports/macro_clock_leaves.txt``). In release 1.2 the worst bank's
branch was 0.31 ns late, at 233 um. No RTL change can shorten the access: the macro's clock has to arrive no
later than its pin registers' clock, which is a change of the clock tree stage.

**The rest.** The descriptor table read has +0.761 ns and the read elastic buffer's +1.485 ns. The write
elastic buffer is read on rc_clk (+6.329 ns). The ports have +0.80 ns or more (``bc_`` is the closest, from
``u_hazard.bc_full`` to its pin, with 0.53 ns of wire RC), core_clk to cpu_clk +3.762 ns, and the other
register groups +0.806 ns or more.

What follows
------------

The CRC's register and share stages and the hazard lookup need RTL changes to leave margin for routing at
130 MHz. The specification's cycle counts stay: 515 write-port cycles a sector, the verdict within 5 core
cycles and the lookup against every pending entry in one core cycle. The bank read needs the macros' clock
branch earlier, not RTL.

Routed with the banks' clocking alone
-------------------------------------

We then took the trial's netlist through the whole flow with the banks' clocking of commit f5d786b (a buf_8
beside each bank's leaf, and three buf_2 below the gates of the banks' pin registers), and timed the routed
block with ``signoff run signoff/moraine_fmt.toml --only timing`` at both grades. The 130 MHz run passed all
eight timing groups:

========================== =========== ============================================================
Figure                     130 MHz     Path
========================== =========== ============================================================
Setup, slow corner         +0.151 ns   ``u_wr_ingress.word_count[5]`` to ``u_framer.u_crc.word_share[4]``
Next setup paths           +0.193 ns,  ``u_wr_ingress.lba_pin[28]`` to ``u_framer.u_crc.seed_share[15]``
                           +0.198 ns   and the hazard lookup
Hold, fast corner          +0.124 ns
Setup at 117.5 MHz         +0.969 ns   the same layout with ``FMT_GRADE_MHZ=117.5``
========================== =========== ============================================================

So release 1.2's RTL reaches 130 MHz once the banks are clocked right, by 0.15 ns. That margin is whatever
synthesis left, since synthesis spends on area any slack that its estimate shows, and its estimate was 0.3 to
0.5 ns short of the placed timing on these paths. The RTL changes of release 1.3 are made to keep 0.5 ns after
the tree at each class whatever synthesis does (specification, *Speed grade of 130 MHz*). This layout also
failed the own clock-tree check, with the descriptor table's registers at 2.710 ns of insertion delay against
the 2.7 ns limit and the banks' pin registers close behind, which commit 6a0a735 mends (design review P2).

Not checked
-----------

Apart from the routed run above, nothing was routed or extracted, so every figure rests on placement estimates
of the wires. Hold, the fast and
typical corners, the shift mode and the sign-off were not run. Only one placement seed was tried. The "on time"
columns put every gated register on the ideal clock, which is not what the tree builds (a gate's subtree is
0.55 to 0.75 ns). The trial's netlist was checked only by synthesis's own proof, not by the equivalence run.
The release 1.2 column times its record run's checkpoints again, as a reference, and is not that run's own
report.
