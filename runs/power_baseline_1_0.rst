Register census and power of release 1.0
========================================

Release 1.1 puts every load-enabled register group behind an RTL clock gate. Before any design change we
counted the registers of release 1.0 by clock, module and class, and split its power at the workload by
part, so that the gated design has a baseline to be compared with. Every figure comes from the release run
at commit 13adb42 (see the run record *Release 1.0*): its synthesized netlist, the routed netlist of its final database,
and the sign-off's power check on that database.

The census is ``flow/register_census.py``. It reads a flat gate-level netlist and stops with an error on any
statement, cell or pin that it does not understand, and on a netlist without registers or clock ports. It
follows each register's clock pin back through buffers, inverters, clock gates and the three clock
multiplexers to a port, and takes the input that each multiplexer selects with scan_mode at 0 as the
functional clock. A register is in one of four classes:

- behind-gate: its clock passes a clock gate
- synchroniser: a stage of an fmt_sync or fmt_reset_sync instance, found by name (``<instance>.stage[..]``),
  whose input the script checks to come from a port, another clock or the stage before
- load-enabled-ungated: synthesis named it with an enable kind (``$_DFFE_PP_``, ``$_DFFE_PP0P_`` and the
  like), and its own output reaches its data input through logic, which is the feedback multiplexer
- free-running: every other register, which loads in every cycle

The same script with ``--power`` reads the sign-off's instance power table, checks that it names exactly the
instances of the netlist, and sums the power by part. The tables below were written by it with ``--rst``::

  python3 flow/register_census.py build/syn/moraine_fmt.v --out census_synthesis.tsv
  python3 flow/register_census.py build/pnr/final/moraine_fmt.v --out census_routed.tsv \
      --power build/signoff/moraine_fmt/power/instances.tsv --rst census_tables.rst

Census
------

The synthesized netlist, the placed netlist with its scan chains and the routed netlist give the same
clock, module and class for every one of the 7,052 registers. There is no latch. Synthesis's own register
record agrees: 7,052 kept registers, 2,368 of them behind a clock gate and 3,772 with an enable kind.

========  ============  ============  ===========  ====================  =====  ===========
clock     free-running  synchroniser  behind-gate  load-enabled-ungated  total  gated share
========  ============  ============  ===========  ====================  =====  ===========
core_clk  600           58            2,368        3,392                 6,418  41.1%
cpu_clk   60            3             0            205                   268    0.0%
rc_clk    131           60            0            175                   366    0.0%
total     791           121           2,368        3,772                 7,052  38.6%
========  ============  ============  ===========  ====================  =====  ===========

==============  ============  ============  ===========  ====================  =====  ===========
module          free-running  synchroniser  behind-gate  load-enabled-ungated  total  gated share
==============  ============  ============  ===========  ====================  =====  ===========
u_reorder       56            0             0            1,353                 1,409  0.0%
u_track_buffer  19            0             0            533                   552    0.0%
u_checker       12            0             0            356                   368    0.0%
u_wr_gearbox    3             0             0            274                   277    0.0%
u_regs          60            0             0            205                   265    0.0%
u_ebr           102           54            0            162                   318    0.0%
u_framer        19            0             816          160                   995    83.6%
u_ebw           118           52            0            157                   327    0.0%
u_rd_gearbox    16            0             0            155                   171    0.0%
u_desc_table    71            0             0            154                   225    0.0%
u_hazard        68            0             1,552        123                   1,743  92.7%
u_wr_ingress    126           0             0            81                    207    0.0%
u_tx_sequencer  73            0             0            38                    111    0.0%
u_nrz_tx        0             0             0            18                    18     0.0%
u_mode_ctrl     8             0             0            3                     11     0.0%
u_clock_reset   0             15            0            0                     15     -
u_nrz_rx        40            0             0            0                     40     -
total           791           121           2,368        3,772                 7,052  38.6%
==============  ============  ============  ===========  ====================  =====  ===========

====================  =========  ===============
class                 registers  synthesis kinds
====================  =========  ===============
free-running          791        DFF 791
synchroniser          121        DFF 121
behind-gate           2,368      DFF 2,368
load-enabled-ungated  3,772      DFFE 3,772
total                 7,052
====================  =========  ===============

The 28 gates of 1.0 are the header and CRC gates of the six framer banks (104 and 32 registers each) and
one gate for each of the 16 hazard entries (97 registers each). The share that the specification asks for
(at least 95% of the load-enabled registers behind a gate) is 38.6% in 1.0, so ``--min-gated-share 95``
fails on the release netlist, as it must until the gates are in.

Two kinds of register stay outside the load-enabled class although their RTL has a load enable, because
synthesis did not record one:

- 74 registers show a plain hold multiplexer in the netlist but carry a kind without enable:
  ``u_desc_table.pin_data`` (55 of its 64 bits), ``u_regs.irq_status`` (8), ``u_tx_sequencer.bank_lost``
  (6) and five single flags. Their power is 0.34 mW.
- Counters whose enable synthesis folded into the adder, such as ``u_wr_ingress.word_count``, show no
  multiplexer at all. With the other counters, pointers and state registers they make 219 free-running
  registers whose output reaches their own input, 0.97 mW in all.

The census lists both in its notes. The gated share counts neither, so it measures what synthesis built as
a feedback multiplexer.

Power at the workload
---------------------

The sign-off's power check of the release run timed the final database at the typical corner with the
activity of the workload run::

  PASS  total  40.11 mW on the run test=workload, mode func, corner typ_1p20V_25C
  note: activity comes from a run without cell delays, so glitch power is left out

Its report gives ``power_mw`` 40.106. The table splits it by part. Each part holds dynamic power (internal
and switching), and the leakage of every cell stands on its own line. The clock buffers are every buffer and
inverter that the census passed from a clock pin to a port. Leaves drive a register's clock pin, the trunk
drives other clock buffers, gates, multiplexers and macros, and the buffers below a gate are the subtrees of
the 28 gates. The feedback multiplexers are the cells from a load-enabled register's output back to its own
data input that drive nothing else, about two cells a register.

=============  ==========================  =======  ======  =======  ======
group          part                        cells    mW      uW each  share
=============  ==========================  =======  ======  =======  ======
Clock network  clock buffers, trunk        169      2.753   16.289   6.9%
Clock network  clock buffers, leaves       587      6.246   10.641   15.6%
Clock network  clock buffers, below gates  406      0.000   0.000    0.0%
Clock network  clock gates                 28       0.049   1.753    0.1%
Clock network  clock multiplexers          3        0.011   3.756    0.0%
Clock network  all                         1,193    9.059            22.6%
Sequential     free-running                791      4.117   5.205    10.3%
Sequential     synchroniser                121      0.458   3.784    1.1%
Sequential     behind-gate                 2,368    0.742   0.313    1.8%
Sequential     load-enabled-ungated        3,772    17.601  4.666    43.9%
Sequential     all                         7,052    22.918           57.1%
Combinational  feedback multiplexers       7,647    0.107   0.014    0.3%
Combinational  other logic                 24,590   3.821   0.155    9.5%
Combinational  tie and fill cells          125,259  0.000   0.000    0.0%
Combinational  all                         157,496  3.928            9.8%
Macro          SRAM macros                 9        4.189   465.415  10.4%
Macro          all                         9        4.189            10.4%
Leakage        every cell                  165,750  0.012            0.0%
Total                                      165,750  40.106           100.0%
=============  ==========================  =======  ======  =======  ======

The sign-off's own groups (clock 9.060, sequential 22.923, combinational 3.932 and macro 4.191 mW) differ
from ours by their leakage, 0.012 mW in all. The load-enabled registers on the free clock take 44% of the block's power
at 4.67 uW each, fifteen times a gated register's 0.31 uW. The specification's estimate of 4.9 uW for such a
register is 5% higher than this. The leaf clock buffers add about 1.36 uW for each register on the free
core_clk (0.98 uW on cpu_clk, 1.26 uW on rc_clk), while the subtrees below the 1.0 gates draw almost nothing,
since those gates are open in few cycles of the workload.

Prediction
----------

We assumed that every load-enabled ungated group goes behind one gate and that a group is one RTL register,
the instance name without its last bit index. Groups of one bit keep their multiplexer, as the specification
asks. A gated register then falls to the behind-gate average of 1.0 (0.313 uW), each group adds one gate at
the 1.0 gates' average (1.753 uW), and its feedback multiplexer cells go. The leaf clock buffers that the
gated registers leave are given in a column of their own at the per-register figures above. The census
prints these tables with ``--power``.

==============  =======  =====  =====  ======  ========  =========  =========
module          ungated  gated  gates  now mW  after mW  saving mW  leaves mW
==============  =======  =====  =====  ======  ========  =========  =========
u_reorder       1,353    1,343  62     6.606   0.529     6.076      1.831
u_track_buffer  533      533    11     2.541   0.186     2.355      0.727
u_checker       356      348    16     1.667   0.137     1.530      0.474
u_wr_gearbox    274      274    10     1.190   0.103     1.087      0.374
u_rd_gearbox    155      154    4      0.869   0.055     0.813      0.210
u_framer        160      160    4      0.823   0.057     0.766      0.218
u_desc_table    154      153    6      0.754   0.058     0.695      0.209
u_ebr           162      160    11     0.679   0.069     0.610      0.211
u_ebw           157      156    11     0.663   0.068     0.595      0.204
u_hazard        123      121    5      0.610   0.047     0.563      0.165
u_regs          205      202    9      0.500   0.079     0.421      0.198
u_wr_ingress    81       80     2      0.403   0.029     0.374      0.109
u_tx_sequencer  38       38     3      0.187   0.017     0.170      0.052
u_nrz_tx        18       16     1      0.069   0.007     0.062      0.020
u_mode_ctrl     3        0      0      0.000   0.000     0.000      0.000
total           3,772    3,738  155    17.559  1.443     16.117     5.001
==============  =======  =====  =====  ======  ========  =========  =========

========  =======  =====  =====  ======  ========  =========  =========
clock     ungated  gated  gates  now mW  after mW  saving mW  leaves mW
========  =======  =====  =====  ======  ========  =========  =========
core_clk  3,392    3,364  134    16.433  1.289     15.145     4.586
rc_clk    175      172    12     0.626   0.075     0.551      0.217
cpu_clk   205      202    9      0.500   0.079     0.421      0.198
total     3,772    3,738  155    17.559  1.443     16.117     5.001
========  =======  =====  =====  ======  ========  =========  =========

Under these assumptions the power falls from 40.1 to 24.0 mW, and to 19.0 mW if the leaf buffers of the
gated registers go quiet as well. The goal of 32.0 mW needs 8.1 mW, half of the saving without the leaves.
About 38% of the saving lies in u_reorder.

The prediction is high for groups that load in many cycles. The registers behind the 1.0 gates load once a
sector staged in their bank or once a band-cache push, so their average is little more than a register at
rest. Groups such as the gearbox registers and the bank read data are likely to keep much of their clock
power, and we have not measured how often each enable is high. The count of 155 gates is an upper bound where several RTL
registers share one load condition and a lower one where a gate must be split by region.

Not checked
-----------

- The power table is at the typical corner with zero-delay activity, so glitch power is left out, as the
  sign-off notes.
- Synchroniser stages are found by name, and the script checks only where their input comes from.
- The hold multiplexer test evaluates at most 14 inputs, and the feedback path found in the synthesized and
  routed netlists differs in detail (repair buffers share some cells), although the classes agree.
- The new gates' own subtrees and the tree builder's rebalancing are not modelled.
