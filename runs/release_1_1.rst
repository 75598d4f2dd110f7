Release 1.1
===========

Release 1.1 is commit 8a5415c. It keeps the function, the interface, the outline and every target of release
1.0, and adds clock gating throughout, tie cells by place, a scan enable tree that no later stage rebuilds and
Liberty views timed back against the block. Release 1.0 (commit 13adb42) stays the reference and builds from
its own commit. Two runs from fresh clones beside the project's usual place, each with an empty build folder,
make the release.

The record run
--------------

At commit a4abd6a we ran::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8

with the default ``--record``, so that the kit's extra DRC rules, which a release leaves out for a block of
over 10,000 cells, ran on the 1.1 layout. The make rebuilt synthesis, the layout, the GDS, the hand-off set
and the layout picture, ran the sign-off, then the own checks with their bad cases and every simulation, and
ended with exit status 0 after 103 min 29 s. It wrote ``runs/signoff.csv``, which commit 8a5415c holds. The
closing lines of its sign-off::

  PASS  drc          3 of 3 items passed, 5089 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_256x16_c2_bm_bist (the kit's)
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_fmt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run
---------------

At commit 8a5415c, which adds the record and documents only, we ran::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release

This rebuilt the design and the hand-off set, ran the sign-off with ``--release``, which runs every check and
allows nothing open, and then the own checks and simulations. ``signoff/pending`` does not exist. The make ended
with exit status 0 after 40 min 32 s, and its final DEF is byte-identical to the record run's. The closing lines
of its sign-off::

  PASS  rtl          7 of 7 items passed, 1123 s
  PASS  lvs          12 of 12 items passed, 1166 s
  PASS  drc          3 of 3 items passed, 1233 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed as well: lock, design, size, structure, equiv, bench, crossings, placement, antenna,
grid, parasitics, electrical, slack, corners, coverage, mutants, gatesim, routing, constrained, clocks,
exceptions, sdc, macros, power and ir. The goals hold the die area of the outline, the three throughput
figures, and this release's power (19.5 mW against 32.0) and cell area (719,528 against 760,000 um2). The
record check found every main figure within its tolerance of ``runs/signoff.csv``. The rtl check rests 32 of
23,675 compare points on 20,000 random cycles (the CRC word shares), as release 1.0 did with 35.

Own checks
----------

Both runs passed the own checks and their bad cases: clock trees (insertion delay and skew at every corner and
mode), hold share (3.69% of the cell area, typical-corner hold +0.203 ns in func and +0.182 ns in shift), no
TopMetal2, the floorplan and scan targets (utilization 50.4% of the outline fixed at RTL freeze), the hand-off
SDC read alone, the Liberty views timed back (every functional figure within 10 ps), the scan shift through all
eight chains, the unknown-output runs on the RTL, the synthesized and the placed netlist, the metastability,
zone-change and gate-enable runs, the gated share (99.2%) and the census's bad cases, and the skew left to the
top (cpu_clk 0.314 ns late or 0.256 ns early). Each hand-off SDC read alone by a fresh timer::

  HANDOFF-SDC func  slow setup 0.397 ns hold 0.351 ns
  HANDOFF-SDC func  typ  setup 2.551 ns hold 0.203 ns
  HANDOFF-SDC func  fast setup 3.410 ns hold 0.117 ns
  HANDOFF-SDC shift slow setup 13.044 ns hold 0.334 ns
  HANDOFF-SDC shift typ  setup 15.754 ns hold 0.199 ns
  HANDOFF-SDC shift fast setup 17.236 ns hold 0.106 ns

Release 1.0 against 1.1
-----------------------

Release 1.0 figures from its release run at 13adb42 (``release_1_0.rst``), release 1.1 figures from the record
run at a4abd6a. Power is the sign-off's at the workload, split by the register census (``--power``).

==========================================  ====================  ====================
Figure                                      Release 1.0           Release 1.1
==========================================  ====================  ====================
Setup, func, slow (ns)                      +0.294                +0.470
Setup, shift, slow (ns)                     +12.98                +13.12
Hold, func, slow / typical / fast (ns)      +0.384 / +0.213 /     +0.341 / +0.197 /
                                            +0.110                +0.104
Hold, shift, slow / typical / fast (ns)     +0.384 / +0.213 /     +0.314 / +0.175 /
                                            +0.110                +0.083
Insertion delay, slow, core / cpu / rc      2.218 / 2.247 /       2.465 / 2.374 /
(ns)                                        2.238                 2.360
Skew, worst corner, core / cpu / rc (ns)    0.253 / 0.024 /       0.245 / 0.042 /
                                            0.229                 0.114
Skew left to the top, cpu late / early      0.363 / 0.244         0.314 / 0.256
(ns)
Hold cells, share of cell area              2.72%                 3.69%
Synthesized cells                           32,221                23,771
Cells after routing (no fill)               42,215                32,571
Cell area (um2)                             786,016               719,528
Power at the workload (mW)                  40.106                19.528
Clock network (mW)                          9.059                 4.869
Sequential (mW)                             22.918                6.788
Combinational (mW)                          3.928                 3.673
Macros (mW)                                 4.189                 4.187
Leakage (mW)                                0.012                 0.012
Static IR drop, worst net                   0.08% (0.91 mV)       0.06% (0.77 mV)
Load-enabled registers behind a gate        38.6% (28 gates)      99.2% (223 gates)
Utilization at global placement             52.7%                 50.4%
Mutants caught, all / control               28 / 17               27 / 17
==========================================  ====================  ====================

The gates cut the sequential power by 16.1 mW and the clock network's by 4.2 mW, since the buffers below a
closed gate stop switching. Setup rose because the hold multiplexers left the paths. Hold fell at the fast
corner to +0.083 ns in shift, at the north input port bm_wr_data[60], within the repair's margin of 0.1 ns less the difference
between the flow's extraction and the sign-off's. The hold cells grew from 1,812 to 2,529, mostly ahead of
scan data pins, and no cause in the gating was found (``cell_growth.rst``).

Release 1.0 built again
-----------------------

Release 1.0 must still build and pass from its own commit. After the two runs above, a fresh clone of 13adb42
beside the project's usual place ran ``make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release``
with an empty build folder. Its sign-off ended with ``SIGNOFF PASS moraine_fmt: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, the own checks and simulations passed, and the make ended with exit status 0
after 38 min 41 s. Its final DEF is byte-identical to that of the 1.0 release run. The lock it compared holds
the testbench of release 1.0, which is unchanged in 1.1.

CI
--

``.ci/run`` from a fresh clone of 8a5415c beside the project's usual place, with an empty HOME, passed in
13 min 48 s::

  ci-signoff       pass     823 s
  ci-layout        pass      46 s
  ci-equivalence   pass      12 s
  ci-simulation    pass     177 s
  ci-early         pass      57 s
  5 passed, 0 failed

Its sign-off step compared the lock and, with the second bench, caught 28 of 30 and 17 of 20 mutants (90.0%
and 85.0% by the design's own bench alone, which is what binds at a release).

Not run or not checked
----------------------

* ``make grid-study``, ``make cell-census`` and ``make worst-paths`` were run on the working build at commit
  1e60661, whose layout differs from the release's only in the register that ends each scan chain. Their
  records name that run.
* The second bench of the top (``tests/bench_extra/``), which catches the one new surviving mutant, entered at
  commit 5c31368, after the record run's commit. The sign-off does not count it at a release. CI's sign-off
  step at 8a5415c ran it and caught 28 of 30 and 17 of 20.
* ``make model`` (the protocol models) was not run. The models did not change in release 1.1.
* The sign-off's DRC and LVS take the SRAMs as the kit's black boxes, and its DRC did not check density.
* Capture with scan_en at 0 has no timing mode of its own. The shift mode keeps the functional data inputs
  timed, which covers hold between the trees (``doc/integration.rst``).
