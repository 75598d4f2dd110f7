Bench drives of release 1.3.1
=============================

Both benches drove the block's inputs with delayed nonblocking assignments (``bc_push <= #1 1'b1;``) inside
initial processes and the tasks they call, 117 in ``tb/moraine_fmt_tb.sv`` and 11 in
``tests/bench_extra/arrival_queue_tb.sv``. The language standard takes each value at the drive and lands it
1 ns later, and all drives of one step land together. The sign-off's simulator instead runs such an
assignment in an initial process as a blocking ``bc_push = #1 1'b1;`` (its INITIALDLY warning), so a step
with four drives spends 4 ns and lands them 1 ns apart. At 117.5 MHz that fitted into the 4.255 ns half
period. At 130 MHz the hazard run's band rewrite missed its falling edge, pushed into a full table and timed
out, and coverage, mutants and both gate-level hazard runs failed with it. These were the five rows of
``tb/pending`` in release 1.3.

The drive style
---------------

A drive now writes the port's drive variable with a blocking assignment, in the same place and with the same
value expression as before (``bc_push_drive = 1'b1;``). At the end of each bench one driver process per port
lands the value 1 ns after each change of its drive variable:

::

   always @(bc_push_drive)
     fork
       automatic logic value = bc_push_drive;
       #1 bc_push <= value;
     join_none

The value is held in the child's own variable when the drive variable changes, so a later drive cannot
overwrite a value still on its way, and the port is written by a nonblocking assignment, so every process
that runs at the landing time still sees the old value. No drive moves the time of its process. The drivers
stand after every other process. Placed ahead of them, they changed the random numbers of the processes that
follow in the four-state simulator, which seeds each process's generator in turn as the standard's random
stability asks. Placed last, they leave every ``$urandom`` of the benches returning what it returned before.

We rejected three other styles after the probe below:

- A ``fork ... join_none`` child per step in the driving process, holding the step's values. The four-state
  simulator seeds each new child from its parent's generator, so every later ``$urandom`` of the parent
  changed. The sign-off's simulator also warns about a nonblocking assignment in a child of an initial
  process, so the child would have landed its values with blocking assignments, ahead of processes that run
  at the same time.
- A clocking block with an output skew of 1 ns. Both simulators support it, but a drive that is not made at
  the clocking event lands at the next event plus the skew. The task that starts every run drives 1.7 ns
  after an edge, or at 1 ns before the first edge, and those drives would have moved by up to a clock
  period.
- ``always @(bc_push_drive) bc_push <= #1 bc_push_drive;``. The sign-off's simulator reads the right-hand
  side when the value lands, so of two drives 0.5 ns apart the first landed with the second one's value.

The probe
---------

A small module outside the repository makes three drives at a clock edge (one of them from ``$urandom``),
changes the source after the drive, lets another clock rise at the landing time, and then makes two drives of
one port in a step and a third one 0.5 ns later. We built it in both simulators with each style:

========================================  ==================  ===============  ===============  ===============
Checked                                   Old, sign-off's     Old, four-state  New, sign-off's  New, four-state
========================================  ==================  ===============  ===============  ===============
Process time after three drives           +3 ns               unchanged        unchanged        unchanged
Value taken at the drive                  yes                 yes              yes              yes
Landing of the three drives               +1, +2 and +3 ns    together, +1 ns  together, +1 ns  together, +1 ns
Another clock's edge at the landing sees  the new value       the old value    the old value    the old value
Later of two drives in one step wins      no                  yes              yes              yes
Drive 0.5 ns after another lands          yes                 yes              yes              yes
Next ``$urandom`` of the driving process  89                  150              89               150
INITIALDLY warnings                       4                   none             none             none
========================================  ==================  ===============  ===============  ===============

The new style gives in each simulator what the old one gives in the four-state simulator, which follows the
standard, and it leaves each simulator's random numbers as they were (the two simulators have different
generators, so their numbers differ from each other before and after).

Changed lines
-------------

Against release 1.2's benches (``git diff a963108 -- tb/moraine_fmt_tb.sv
tests/bench_extra/arrival_queue_tb.sv``) every changed line is of one of five kinds. The table below was
generated by ``tests/bench_drives/drive_table.py --base a963108 tb/moraine_fmt_tb.sv
tests/bench_extra/arrival_queue_tb.sv`` (``make bench-drive-table``), which pairs each removed drive with its
rewrite (same indent, port and value expression), matches the added declarations against the ports' own
declarations and the drivers against a five-line pattern, and fails on any other change. On a copy of the
main bench with the watchdog time changed and one ``bc_count`` value changed in three places it failed and
named those four lines. A comment that a tool reads (``lint_``, ``verilator``, ``synopsys``, ``pragma``,
``translate_``) counts as another change, and ``make bench-drive-table-bad`` sees it fail on a copy of the
main bench with ``// verilator lint_off INITIALDLY`` ahead of the port drivers.

.. list-table::
   :header-rows: 1

   * - Bench
     - Kind
     - Count
     - Lines at a963108
     - Lines now

   * - tb/moraine_fmt_tb.sv
     - delayed drive written to its drive variable
     - 117
     - 363-365, 375-377, 519, 525, 1184-1187, 1213-1216, 1276-1278, 1280-1282, 1286, 1288, 1294-1296,
       1351-1353, 1364-1366, 1679-1695, 1701-1702, 1712-1719, 1871-1873, 1875, 2087-2089, 2093, 2104-2106,
       2108, 2117-2120, 2122-2123, 2176-2179, 2181-2182, 2280-2283, 2286-2287, 2316, 2318, 2362-2364, 2369,
       2381-2383, 2385, 2549-2550, 2555-2556, 2561-2562, 2645, 2781, 3099, 3101, 3104-3107, 3109-3110, 3292
     - 383-385, 395-397, 539, 545, 1204-1207, 1233-1236, 1296-1298, 1300-1302, 1306, 1308, 1314-1316,
       1371-1373, 1384-1386, 1699-1715, 1721-1722, 1732-1739, 1891-1893, 1895, 2107-2109, 2113, 2124-2126,
       2128, 2137-2140, 2142-2143, 2196-2199, 2201-2202, 2300-2303, 2306-2307, 2336, 2338, 2382-2384, 2389,
       2401-2403, 2405, 2569-2570, 2575-2576, 2581-2582, 2665, 2801, 3119, 3121, 3124-3127, 3129-3130, 3312

   * - tb/moraine_fmt_tb.sv
     - drive variable declared
     - 17
     -
     - 107-123

   * - tb/moraine_fmt_tb.sv
     - port driver
     - 85
     -
     - 3538-3542, 3544-3548, 3550-3554, 3556-3560, 3562-3566, 3568-3572, 3574-3578, 3580-3584, 3586-3590,
       3592-3596, 3598-3602, 3604-3608, 3610-3614, 3616-3620, 3622-3626, 3628-3632, 3634-3638

   * - tb/moraine_fmt_tb.sv
     - comment
     - 9
     -
     - 105-106, 3530-3536

   * - tb/moraine_fmt_tb.sv
     - blank line
     - 19
     -
     - 104, 3537, 3543, 3549, 3555, 3561, 3567, 3573, 3579, 3585, 3591, 3597, 3603, 3609, 3615, 3621, 3627,
       3633, 3639

   * - tests/bench_extra/arrival_queue_tb.sv
     - delayed drive written to its drive variable
     - 11
     - 191-194, 203, 256-258, 263-264, 309
     - 202-205, 214, 267-269, 274-275, 320

   * - tests/bench_extra/arrival_queue_tb.sv
     - drive variable declared
     - 8
     -
     - 86-93

   * - tests/bench_extra/arrival_queue_tb.sv
     - port driver
     - 40
     -
     - 422-426, 428-432, 434-438, 440-444, 446-450, 452-456, 458-462, 464-468

   * - tests/bench_extra/arrival_queue_tb.sv
     - comment
     - 9
     -
     - 84-85, 414-420

   * - tests/bench_extra/arrival_queue_tb.sv
     - blank line
     - 10
     -
     - 83, 421, 427, 433, 439, 445, 451, 457, 463, 469

The 128 rewritten lines keep their order. After the added declarations they sit 20 lines further down in the
main bench and 11 in the arrival-queue bench.

Neutrality at release 1.2
-------------------------

In a clone of release 1.2 (a963108, 117.5 MHz) with only the two bench files replaced by those of commit
80507cd, we ran::

  signoff run signoff/moraine_fmt.toml --only bench,coverage,mutants -j 4 --out build/signoff_bcm_final

::

  PASS  bench        18 of 18 items passed, 269 s
  PASS  coverage     3 of 3 items passed, 392 s
  PASS  mutants      2 of 2 items passed, 695 s

The run took 11 min 36 s. Against release 1.2's own release run:

=============================  ====================  ===================
Figure                         Release 1.2           Revised benches
=============================  ====================  ===================
bench_bm_wr_cycles_per_sector  515                   515
bench_nrz_cycles_per_sector    2058                  2058
bench_bm_rd_cycles_per_sector  512                   512
bench_bc_full_cycles           1672                  1672
bench_hazard_stall_cycles      715                   715
bench_verdict_latency_ns       114                   110
bench_nrz_rx_holdoff_ns        4550                  4550
Coverage, lines / branches     99.8% / 99.0%         99.8% / 99.0%
Mutants, all / control         27 of 30 / 17 of 20   27 of 30 / 17 of 20
=============================  ====================  ===================

Every figure but one is that of release 1.2. The framing run's verdict latency is 110 ns where release 1.2
printed 114 ns. The four-state simulator printed 110 ns for the old bench as well, in release 1.2's
own gate-enable and reset-read runs, and ``make sim`` in the same clone gave the same 12 logs, byte for byte,
with the old benches and with the new ones. The 4 ns came from the old drives as the sign-off's simulator ran
them, and 110 ns is what the bench measures as the standard reads it. The mutant counts are those that bind
at a release, from the main bench alone. With the arrival-queue bench, mutant 29 of the draw is caught too
(28 of 30), which release 1.2's release run did not count.

Neutrality at 130 MHz
---------------------

On release 1.3's RTL in this tree (commit 7cee55a, 130 MHz) we ran the sign-off's function checks, with the
synthesized and final netlists of the 1.3 candidate's release run copied into ``build/syn`` and
``build/pnr`` for gatesim, and the four-state simulator::

  signoff run signoff/moraine_fmt.toml --only bench,coverage,mutants,gatesim -j 4 --out build/signoff_function130
  make sim
  make sim-bad

::

  PASS  coverage     3 of 3 items passed, 765 s
  PASS  bench        18 of 18 items passed, 832 s
  PASS  gatesim      24 of 24 items passed, 994 s
  PASS  mutants      2 of 2 items passed, 1288 s
  figures: bench_bm_wr_cycles_per_sector=515 bench_nrz_cycles_per_sector=2058 bench_bm_rd_cycles_per_sector=512
           bench_bc_full_cycles=1672 bench_hazard_stall_cycles=715 bench_verdict_latency_ns=110
           bench_nrz_rx_holdoff_ns=4113

The run took 21 min 31 s at four threads on a shared machine. Coverage was 99.8% of lines and 99.0% of
branches, and the mutants 27 of 30 and 17 of 20 (26 of 30 with the main bench alone). No build log of the
sign-off's simulator had a warning, and both netlists passed all twelve runs from every start. ``make sim``
passed its 12 runs in 46 s, and ``make sim-bad`` caught the early full mark.

Both simulators print the same FIGURE lines in every run:

========  =======================  ====================  ====================
Run       Figure                   Sign-off's simulator  Four-state simulator
========  =======================  ====================  ====================
framing   verdict_latency_ns       110                   110
hazard    bc_full_cycles           1672                  1672
hazard    hazard_stall_cycles      715                   715
overflow  nrz_rx_holdoff_ns        4113                  4113
rate40    bm_wr_cycles_per_sector  515                   515
rate40    nrz_cycles_per_sector    2058                  2058
rate40    bm_rd_cycles_per_sector  512                   512
workload  bm_wr_cycles_per_sector  515                   515
workload  nrz_cycles_per_sector    2058                  2058
workload  bm_rd_cycles_per_sector  512                   512
========  =======================  ====================  ====================

The four-state simulator's logs of all twelve runs are the same, byte for byte, as those of the old bench in
the release run of the 1.3 candidate, and so are the two runs of the arrival-queue bench at 130 MHz. With both
benches the survivors at 130 MHz are mutants 3, 14 and 26, where release 1.2's draw leaves 3 and 26. Mutant 14
(the load enable of the second LBA stage) is the survivor that release 1.3 already listed. With the main bench
alone 26 of 30 are caught, exactly the sign-off's bar, which binds at a release.

Pending rows and stand-ins
--------------------------

Nothing fails under the five rows of ``tb/pending`` any more, so the file is gone. ``make coverage-117`` and
``make gate-hazard-sim`` stood in for the sign-off's checks at 130 MHz only and are removed, with the
configuration's variable that let the former run at 117.5 MHz. ``make sim`` keeps running every bench run in
the four-state simulator in ``make signoff`` and CI, and ``make sim-bad`` stays as its bad case: the hazard run
fails on a tracker whose bc_full rises two places early (``bc_full stopped the pushes after 22``).

Not run or left open
--------------------

- The full sign-off and CI were not run on these commits. Gatesim ran on netlists copied from the candidate's
  release run, not on a layout of this tree.
- With every warning class on, the sign-off's simulator flags the driven ports (procedural assignment to a
  variable with an initial value) and the three clocked processes that write a drive variable (blocking
  assignment in sequential logic). The sign-off builds the bench with those classes off, and we silenced
  nothing in the benches. Its build log for both benches has no warning at all.
- The design review's list of release 1.3's weaknesses still describes the rows and the stand-ins as they
  were.
