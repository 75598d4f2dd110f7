Metastability injection
=======================

A record's START mark and its data cross each elastic buffer in separate two-stage synchronisers, which can
resolve up to one reading-clock cycle apart. The design covers that by publishing the data pointer
EXPOSE_DELAY writing-clock cycles after the write and the mark pointer one cycle after the mark (design
review case S3). Until now that rested on reading alone. In the simulator every synchroniser resolved on the
first edge that saw a change, so a copy without the exposure delay passed every bench run just as well.

We ran at ed3c6d3, with the RTL frozen at 8c3e661 and the bench of 7c87398, on a clean export of that commit.

What was injected
-----------------

``make meta-sim`` runs the bench with simulation models in place of ``fmt_sync`` and ``fmt_reset_sync``
(``tests/metastability/``). Synthesis reads only ``rtl/``, so the netlist is unchanged. The models keep the
ports, the stages and the resets of the RTL. When the first stage samples a bit that differs from the value it
holds, it keeps the old value for one more cycle with a given chance and takes the new one at the next edge,
so no change resolves more than one cycle late. Each bit of each instance draws from its own stream, seeded by
``+metastability_seed`` and the instance path. ``+metastability_rate`` gives the chance in percent (50 by
default). Each model counts the bit changes it sampled and those it resolved late, and prints both when the
run ends.

Only the bits of the source register's latest update can resolve late. An earlier update settled at least one
source period before the edge, because every crossing is bound to 5.0 ns, which is less than the faster
clock's period. Without that rule a Gray pointer that moved twice between two reading edges could come out
as a value that it never held. Changes from an unknown value are not injected.

We included the reset synchronisers. ``fmt_reset_sync`` samples an asynchronous pin in the same way as
``fmt_sync`` samples a pointer bit, so a release or an assertion can resolve one cycle late in one domain and
not in another. All five instances draw independently.

Results
-------

The make variables ``META_SEED``, ``META_RATE`` and ``META_RUNS`` set the seed, the rate and the runs. At seed 1
and a rate of 50%, all five runs passed:

=========  ===========  ==========  ===================  ==================  ==============  ======
Run        Bit changes  Late        Marks late, write    Marks late, read    Resets late     Result
                                    buffer               buffer
=========  ===========  ==========  ===================  ==================  ==============  ======
framing    44,975       19,804      0 of 0               13 of 23            0 of 5          pass
reset_rc   38,605       17,403      16 of 23             2 of 4              17 of 45        pass
reset_all  28,885       12,856      9 of 16              6 of 12             53 of 110       pass
reorder    143,441      63,132      0 of 0               39 of 70            0 of 5          pass
workload   49,094       21,996      7 of 12              6 of 12             0 of 5          pass
=========  ===========  ==========  ===================  ==================  ==============  ======

The mark columns count the synchroniser that carries the mark pointer to the reader. The framing and reorder
runs send no write record, so the write buffer's marks are covered by reset_rc, reset_all and workload. Fewer
than half of the changes resolve late because the bits of an earlier update are not at risk. A pointer that
core_clk writes can move every core cycle, and rc_clk samples about one and a half core cycles an edge.

=============================  ========  ===========================  =======  =============
Setting                        Runs      Late of bit changes          Result   Time
=============================  ========  ===========================  =======  =============
seeds 1 to 8, rate 50%         40        1,078,758 of 2,440,258       pass     16.0 to 19.1 s
seed 1, rate 100%              5         248,147 of 302,811           pass     19.5 s
seed 1, rate 50%, all twelve   12        218,327 of 487,140           pass     30.6 s
frozen synchronisers           5         none                         pass     16.9 s
=============================  ========  ===========================  =======  =============

Times are for the whole set of runs at four simulator threads on a shared machine. Injection costs no
measurable time. Over the 40 runs of the first row, 660 of 1,376 mark pointer changes and 697 of 1,360 reset
pin changes resolved late.

Copy with the mark published beside its data
--------------------------------------------

``make meta-sim-bad`` writes a copy of ``fmt_elastic`` in which the Gray data pointer takes the write pointer
itself (``tests/metastability/break_exposure.py``), so the data pointer and the mark pointer are published
at the same writing edge. Without injection the copy passed all five runs at each of the eight seeds. With
injection it failed on a misframed record:

====  =======================  ==========================  ==========================  ============  ============
Seed  framing                  reset_rc                    reset_all                   reorder       workload
====  =======================  ==========================  ==========================  ============  ============
1     25 for 05                header matches no sector    header matches no sector    27 for 07     25 for 05
2     25 for 05                header matches no sector    header matches no sector    25 for 05     27 for 07
3     pass                     header matches no sector    header matches no sector    25 for 05     outside
4     25 for 05                header matches no sector    outside                     25 for 05     pass
5     25 for 05                outside                     outside                     25 for 05     outside
6     25 for 05                header matches no sector    header matches no sector    25 for 05     25 for 05
7     25 for 05                header matches no sector    header matches no sector    25 for 05     25 for 05
8     25 for 05                outside                     outside                     25 for 05     outside
====  =======================  ==========================  ==========================  ============  ============

Each cell gives the run's first bench message. "25 for 05" is ``bm_rd_status of LBA d: expected 5, observed
25``, a read verdict that differs only by framing_error. "header matches no sector" is ``record header ...
matches no staged sector`` and "outside" is ``nrz_tx transfer outside a record``, both from the write
direction. Each run of the target, with and without injection, took 21.8 to 33.0 s.

In framing at seed 1 the read buffer's data pointer reached 31 one core cycle before its mark pointer showed
the START at 30, so transfer 30 left without its START. The START then stayed at the head of the mark queue
behind the read pointer until the pointer came round 512 transfers later, and the checker closed the record
with framing_error. A record start exposes the fault only where its mark resolves late and its data pointer
does not. In two of the 40 runs no record start did (framing at seed 3, workload at seed 4), so the target
asks for at least one run that fails on a misframed record and no run that fails on anything else.

Not covered
-----------

- A resolution later than one cycle, and a value that changes between edges. The models resolve to the old
  or the new value at an edge.
- The 5.0 ns bound on the crossings and the skew between the bits of one pointer. Sign-off checks the bound,
  and the latest-update rule above rests on it.
- Clock ratios other than the bench's. rc_clk runs at 80 MHz (40 MHz in rate40) from one start phase, and the
  phase drifts through each run because the periods are not multiples of each other.
- We traced only the first failure of framing at seed 1, a START behind its data. Whether the copy also
  delivers data beyond an END ahead of the END, and whether the bench would tell that apart, was not checked.
- The netlist simulations and the sign-off's bench runs do not use the models.

Both targets have since joined CI and ``make signoff``. In the whole run at commit 0d42198, with the checker fix
of ffd41b5, the five runs passed at seed 1 (19,804 of 44,975 bit changes late in framing, 21,996 of 49,094 in
workload), and the copy failed in all five.
