Release 1.0
===========

Release 1.0 is commit 13adb42. We cloned it beside the project's usual place, so that the sign-off
compares the lock, gave it an empty build folder, and ran::

  make signoff SIGNOFF_CORES=8 PNR_THREADS=8 SIGNOFF_FLAGS=--release

This rebuilt synthesis, the layout, the GDS, the hand-off set and the layout picture, then ran the
sign-off command with ``--release``, which runs every check and allows nothing open, and after it the
project's own checks with their bad cases, the scan, unknown-output, metastability and zone-change
simulations, and the skew left to the top. ``signoff/pending`` does not exist. The make ended with exit
status 0 after 38 min 31 s. The layout's final DEF is byte-identical to that of the record run at commit
e9ebbfe, whose figures ``runs/signoff.csv`` holds.

The same command had passed at commit 84061b0 (36 min 36 s, the same verdict and figures). The bench's
zone-change run and its two simulation targets (``rc_zone_change.rst``) came after it, and since the bench's
rc_clk generator changed with them, we ran the release again at 13adb42.

Closing lines of the sign-off
-----------------------------

::

  PASS  rtl          7 of 7 items passed, 1509 s
  PASS  lvs          12 of 12 items passed, 1630 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The DRC check of the same run read::

  PASS  drc          3 of 3 items passed, 1280 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked

Every other check passed as well: lock, design, size, structure, equiv, bench, crossings, placement,
antenna, grid, parasitics, electrical, slack, corners, coverage, routing, constrained, clocks, exceptions,
sdc, macros, power, gatesim, ir and mutants. The record check found every main figure within its
tolerance of ``runs/signoff.csv``.

In a release the sign-off leaves out the kit's extra DRC rules for a block of over 10,000 cells. The
record run at commit e9ebbfe ran them on the same layout and ended with no marker after 4,556 s. The GDS
files of the two runs differ only in the time stamps of their structures, and KLayout's layout comparison
finds them identical.

Own checks and the hand-off set
-------------------------------

The own checks passed in the same run: clock trees (insertion delay and skew at every corner and mode),
hold share (2.72% of the cell area, typical-corner hold +0.236 ns in both modes), no TopMetal2, the
floorplan and scan targets (7 met), the scan shift through all eight chains, the unknown-output runs on the
RTL, the synthesized and the placed netlist, the metastability runs, the zone-change run and its bad case, and each own check's bad case. The
hand-off set holds 18 files and its manifest, all from the final database ``fd11a70e2462``. Each hand-off
SDC was read alone by a fresh timer with the hand-off views:

::

  HANDOFF-SDC func  slow setup 0.221 ns hold 0.386 ns
  HANDOFF-SDC func  typ  setup 2.241 ns hold 0.236 ns
  HANDOFF-SDC func  fast setup 3.133 ns hold 0.137 ns
  HANDOFF-SDC shift slow setup 12.890 ns hold 0.387 ns
  HANDOFF-SDC shift typ  setup 15.695 ns hold 0.236 ns
  HANDOFF-SDC shift fast setup 17.260 ns hold 0.137 ns

These read the flow's own extraction, which holds 1.9% more capacitance than the sign-off's, so slow setup
comes out 73 ps below the sign-off's +0.294 ns and fast hold 27 ps above its +0.110 ns.

Figures before and after the closure work
-----------------------------------------

The first whole sign-off ran at commit 51a5536 (``signoff_whole.rst``). The closure work that followed
brought the locked die area goal, the 75.6 um grid, the checker fix and the worst-path and growth records
(commit 0d42198, ``signoff_0d42198.rst``), then hold repaired at the sign-off's extraction corners and the
hand-off set (commit e9ebbfe, ``hold_repair_corners.rst``). The release run reproduces the last.

==========================================  ===============  ===============  ===============
Figure                                      51a5536          0d42198          13adb42
==========================================  ===============  ===============  ===============
Sign-off verdict                            PASS, DRC        PASS             PASS with
                                            late                              ``--release``
Setup, func, slow (ns)                      +0.500           +0.341           +0.294
Setup, shift, slow (ns)                     +13.46           +13.05           +12.98
Hold, slow / typical / fast (ns)            +0.248 / +0.153  +0.234 / +0.112  +0.384 / +0.213
                                            / +0.071         / +0.043         / +0.110
Skew left to the top, cpu late/early (ns)   not derived      0.100 / 0.148    0.363 / 0.244
Insertion delay, slow, core/cpu/rc (ns)     2.134 / 2.056 /  2.218 / 2.238 /  2.218 / 2.247 /
                                            2.010            2.239            2.238
Hold cells, share of cell area              1.80%            1.88%            2.72%
Cells after routing (no fill)               not recorded     41,444           42,215
Cell area (um2)                             781,841          779,385          786,016
Power at the workload (mW)                  40.0             40.0             40.1
Static IR drop                              0.02%            0.08%            0.08%
Die area (um2)                              3,570,500        3,570,500        3,570,500
DRC markers, extra rules included           not finished     0                0 (e9ebbfe run)
Mutants caught, all / control               26 / 16          28 / 17          28 / 17
==========================================  ===============  ===============  ===============

The static drop rose from 0.02% to 0.08% when the TopMetal1 pitch went from 25.2 um back to 75.6 um
(``power_grid_pitch.rst``). Setup fell from +0.500 to +0.294 ns as the checker fix and the hold repairs
moved the placement around the CRC seed, which limits setup in every run since.

CI at the release commit
------------------------

``.ci/run`` from a fresh clone of 13adb42 with an empty HOME passed in 13 min 9 s, beside the release run::

  ci-signoff       pass     785 s
  ci-layout        pass      62 s
  ci-equivalence   pass      18 s
  ci-simulation    pass     102 s
  ci-early         pass      84 s
  5 passed, 0 failed

At 84061b0 it had passed in 10 min 36 s.

Not run or not checked
----------------------

* ``make model`` (the protocol models) runs outside CI and was not part of the release run. It ran
  afterwards with ``make model-broken`` from a clone of commit e9ebbfe, whose models are those of the
  release. Every property holds (hazard 52,048 states in 5 s, hazard_registered_full 693,672 states in
  62 s, bank 33,344 states in 1 s), and each weakened variant is caught.
* ``make grid-study``, ``make cell-census`` and ``make worst-paths`` were not run on the release build.
  Their records name the runs they read. ``make domain-skew`` ran as part of ``make signoff``.
* The sign-off's DRC and LVS take the SRAMs as the kit's black boxes, and its DRC did not check density.
* The stricter antenna deck that the kit's notes describe for a top's GDS was not run. The block's own
  antenna check passed.
* The Liberty views were not timed back against the block. The hand-off SDC of each mode and corner was
  read alone by a fresh timer (``handoff_views.rst``), and that check ran again in this run.
* Capture with scan_en at 0 has no timing mode of its own. The shift mode keeps the functional data inputs
  timed, which covers hold between the trees (``doc/integration.rst``).
