Hand-off views
==============

``make handoff`` builds the set that a chip team takes from the block, from the final database of
one run. We built it from the layout of the run at commit 0d42198 (final database sha256 prefix
82ca34b64dfd, final stage ended 2026-12-26 02:01 UTC) with the scripts at commit 96c81d2. The work
tree held uncommitted changes to other flow scripts at the time, so the manifest marks the commit
``-dirty``. The hand-off sessions use none of the changed settings.

The set
-------

=================================  ===========================================================
File                               Content
=================================  ===========================================================
moraine_fmt.gds                    the routed block with the kit's cell and SRAM layouts
moraine_fmt.lef                    abstract, 3748.32 x 952.56 um, 448 pins (446 signal, VDD, VSS)
moraine_fmt_{slow,typ,fast}.lib    timing model of each corner, timed with that corner's SPEF
moraine_fmt.v                      final netlist
moraine_fmt_slow_max_rc.spef       nominal extraction with every capacitance times 1.12
moraine_fmt_typ_nominal_rc.spef    nominal extraction (the flow's own)
moraine_fmt_fast_min_rc.spef       nominal extraction with every capacitance times 0.88
moraine_fmt_{func,shift}_*.sdc     constraints of each mode at each corner, standing alone
pin_order.tcl                      the flow's placement of the pins
pin_order.tsv                      port, direction, edge, layer, centre and order along the edge
hold_share.txt                     hold buffers and delay cells by end and by master, typical hold
manifest.tsv                       size, sha256, commit and run of every file above
=================================  ===========================================================

Each Liberty file carries its corner's operating point in its header (1.08 V and 125 C, 1.20 V and
25 C, 1.32 V and -40 C). Each SDC has 1,654 lines in the functional mode and 1,354 in shift, with 877
port delays each. The port budgets are written with the reference pin that the sign-off's helper chose
in that session, and the pin differs by corner, as in the sign-off's own effective constraints. At the
slow corner the functional budgets take ``u_hazard.g_entry[3].entry_start[46]`` for core_clk, at the
typical corner ``u_track_buffer.g_bank[2].pin_data[1]`` and at the fast corner ``u_hazard.tail[1]``.
These are not the pins that the sign-off chose. The helper takes the register nearest the mean arrival,
and many registers lie within picoseconds of it, so a small change in the parasitics picks another one.
The pin table has 38 pins on the south edge, 59 on the east, 248 on the north and 101 on the west, and
agrees with the placement script for every signal pin.

The hold-share report gives 1,113 cells, 14,631 um2, or 1.88 % of the standard-cell area, against the
limit of 10 %. Of these, 9 cells end at SRAM inputs, 361 at output ports and 743 at registers. The
typical-corner hold slack is +0.115 ns in both modes.

Parasitics
----------

The sign-off extracts once with the flow's rules file and writes the same values for every corner, with
``*C_UNIT 1.12 PF`` at the slow corner and ``*C_UNIT 0.88 PF`` at the fast one. The hand-off scales the
values instead and keeps the unit at 1 pF, so that a reader that ignores the unit still gets the corner.
We checked two nets by hand against the sign-off's files, taking C times C_UNIT:

============  ======  ===================  =============  ==========
Net           Corner  Hand-off (fF)        Sign-off (fF)  Difference
============  ======  ===================  =============  ==========
bm_rd_valid   slow    2.0505               1.8846         +8.8 %
bm_rd_valid   typ     1.8308               1.6826         +8.8 %
bm_rd_valid   fast    1.6111               1.4807         +8.8 %
_00184_       slow    7.7010               7.8903         -2.4 %
_00184_       fast    6.0508               6.1995         -2.4 %
============  ======  ===================  =============  ==========

The ratio between corners is exact, 1.12 and 0.88 in both files. The nominal values differ because the
flow's extraction and the sign-off's are separate runs (the sign-off also sets its own via resistances).
Over all nets the flow's nominal capacitance is 483.9 pF against the sign-off's 474.9 pF, 1.9 % more,
and the slow corner sums to 542.0 pF against 531.9 pF.

Standalone constraints
----------------------

``make handoff-sdc-check`` starts a fresh timer for each mode and corner, reads only that corner's
Liberty files (cells and SRAMs), the hand-off netlist, the corner's SPEF and the SDC, and fails on any
warning or error, on an unconstrained endpoint or when no path is timed. All six sessions read without a
warning and report no unconstrained endpoint. Their worst slacks against the sign-off's report:

=====  ======  ==============  ===============  ======  =============  ==============  ======
Mode   Corner  Setup (ns)      Sign-off setup   Diff.   Hold (ns)      Sign-off hold   Diff.
=====  ======  ==============  ===============  ======  =============  ==============  ======
func   slow    +0.305          +0.341           -0.036  +0.244         +0.234          +0.010
func   typ     +2.248          +2.246           +0.002  +0.115         +0.112          +0.003
func   fast    +3.137          +3.127           +0.010  +0.042         +0.043          -0.001
shift  slow    +12.955         +13.054          -0.099  +0.244         +0.234          +0.010
shift  typ     +15.731         +15.780          -0.049  +0.115         +0.112          +0.003
shift  fast    +17.267         +17.235          +0.032  +0.042         +0.043          -0.001
=====  ======  ==============  ===============  ======  =============  ==============  ======

Hold agrees within 10 ps at every corner. Setup at the slow corner is 36 ps worse in the functional
mode, which follows from the 1.9 % more capacitance of the flow's extraction. The shift setup slacks
are large and differ by up to 99 ps, since they depend on which reference pin each session chose.

Two bad inputs in ``tests/cases/`` must fail the same session, and ``make signoff-own-cases`` runs them.
A copy of a few lines of the slow functional SDC with one reference pin renamed fails with::

    Warning 363: moraine_fmt.sdc line 10, pin 'u_hazard.g_entry[3].entry_start[48]$_DFF_P_/CLK' not found.
    Error 130: moraine_fmt.sdc line 10, pin  not found.

and constraints that still source the sign-off's helper fail with::

    Error: the constraints source /opt/signoff/sdc.tcl

The check would also fail on unclocked registers. An SDC with only the core clock gave
``Warning: There are 636 unclocked register/latch pins``. The pin table fails on its own bad input, a
pin moved by one track.

Run times
---------

============================================  ========
Step                                          Time (s)
============================================  ========
GDS copy and abstract LEF                     1
SPEF of one corner                            5
Liberty of one corner                         2
SDC of one mode and corner (six)              1
Pin table                                     1
Typical-corner timing sessions (two)          43
Hold-share report and manifest                4
Whole ``make handoff`` from an empty folder   80
``make handoff-sdc-check`` (six sessions)     84
============================================  ========

Not checked
-----------

* The Liberty models were not read back into a timer against the block's own timing. The layout tool
  warns that the model leaves out exceptions with ``-through`` or ``-to``, so it may be too tight. The
  models are timed in the functional mode only.
* The LEF and GDS were opened at their headers only. LVS and DRC belong to the sign-off of the same run.
* The standalone check reads the kit's SRAM views, as the own checks do, while the sign-off reads its
  corrected copies of the platform's single-port views.
* The capacitance scales were first written in the Makefile. From commit e9ebbfe on they are read from the
  flow's settings, which the ECO stage reads too, so both use the same factors.
