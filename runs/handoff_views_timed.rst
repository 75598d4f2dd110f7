Hand-off views timed back
=========================

The hand-off set carries one Liberty view of the block per corner, each written with only its corner loaded,
from the functional constraints without the driving cells. Until now no view was read back against the block
(record "Hand-off views", section "Not checked"). ``make handoff-views-check`` now times every view against the
flat block port by port, in both modes at the slow, typical and fast corners. It fails when a functional figure
differs by more than 10 ps, when a port or figure is missing from either side, and when a table line cannot be
read. ``make handoff-views-check-bad`` feeds it a view with one arc changed and requires that failure.

The first run is the 1.0 release hand-off set at 13adb42 (final database ``fd11a70e2462``), read from the
release build with ``HANDOFF_DIR`` pointing at it.

What is compared
----------------

Each mode and corner gets two fresh timing sessions of ``flow/check_views.tcl``, and
``flow/check_views.py`` compares their tables.

* The flat session reads the corner's cell and SRAM Liberty files, the hand-off netlist, the corner's SPEF
  and the hand-off SDC of the mode and corner, unchanged.
* The view session reads the corner's cell Liberty file and the view. It writes a wrapper with the view's
  own pins as ports around one instance of the view, so that a pin missing from the view shows as a missing
  port. It reads the same SDC with two changes. The port delays keep their clock and value but lose their
  reference pin, which lies inside the block, and the exceptions on inner pins and cells (six in the
  functional SDC, none in shift) have no object and are left out. Driving cells, loads, propagated clocks,
  uncertainties and derates stay as they are.

All figures are counted from the launching clock edge at the block's clock pin, so the reference pin changes
none of them.

==============  =======  =======================================================================
Figure          Ports    Meaning
==============  =======  =======================================================================
setup_required  inputs   latest arrival at the pin that meets setup, per capturing clock
hold_required   inputs   earliest arrival at the pin that meets hold, per capturing clock
output_max      outputs  latest arrival at the pin, per launching clock
output_min      outputs  earliest arrival at the pin, per launching clock
through         both     any path from an input to an output, constrained or not
==============  =======  =======================================================================

Both sides list the same 446 signal ports. Per corner there are 870 figures in each mode, and 5 (functional)
or 3 (shift) more on the reset pins. reg_addr[1:0], which the block ignores, scan_mode and scan_en (held by
case analysis) and the clock pins have no figure on either side. No path runs from an input to an output,
constrained or not, on either side.

The tolerance is 10 ps. Both sides use the same cells, parasitics and constraints, so a correct view can
differ only by its table form. A view gives its clock-to-output arcs at 4 loads and 6 or 7 clock slews, and its
setup and hold arcs at 9 by 9 slews, and the top's timer interpolates between them where the flat block sees
the real port net. The largest such difference in the 1.0 set is 8.2 ps. 10 ps is a fifth of the
specification's 50 ps hold uncertainty, and a fifth of the 50 ps that the integration notes (section "Skew
between core_clk and cpu_clk") keep back for timing the block flat in the top instead of alone, so the views
spend little of either. A percentage is not used, because the figures are times from a clock edge and the
tolerance would grow with the clock period rather than with the arcs.

Shift
-----

The views are written with scan_mode and scan_en held at 0. They have no arc from scan_clk, and their scan_in
and scan_out arcs are those of the functional mode. A top therefore cannot time shift through the views. It
must time shift flat, from the hand-off netlist, SPEF and shift SDC, whose figures the flat shift sessions
list for every port.

The check still times each view in shift with scan_clk also entering at its three functional clock pins, as
the block's clock muxes pass it with scan_mode at 1. This stand-in differs from the flat block by the test
clock's own route to the muxes. At the slow corner scan_clk reaches the register behind bm_rd_data[38] at
2.190 ns in shift, against 2.167 ns for core_clk in the functional mode. The shift differences are therefore
listed, and not judged against the tolerance, since they measure the clock muxes and not the view.

Results
-------

Worst difference of each figure, view minus flat, in ps, without the reset pins:

=====  ======  ========  ========  ==========  ==========  ===========  ========
Mode   Corner  Setup     Hold      Output max  Output min  Over 10 ps   Verdict
=====  ======  ========  ========  ==========  ==========  ===========  ========
func   slow    +0.8      +0.7      +8.2        -4.0        0 of 870     pass
func   typ     +0.7      -2.3      -1.9        -1.4        0 of 870     pass
func   fast    +1.1      -0.4      +2.0        +1.1        0 of 870     pass
shift  slow    -23.3     -25.9     -24.6       -24.2       870 of 870   listed
shift  typ     -9.4      -12.0     -11.2       -10.7       419 of 870   listed
shift  fast    -8.1      -9.8      -9.3        -8.4        0 of 870     listed
=====  ======  ========  ========  ==========  ==========  ===========  ========

.. code-block:: text

   func slow
     quantity         count  worst_ps port                   clock      over  verdict
     setup_required     239      +0.8 reg_wdata[9]           cpu_clk       0  judged
     setup_required       5   +2036.0 cpu_rst_n              cpu_clk       5  exception
     hold_required      239      +0.7 reg_wdata[19]          cpu_clk       0  judged
     output_max         196      +8.2 bm_rd_data[38]         core_clk      0  judged
     output_min         196      -4.0 bm_rd_data[10]         core_clk      0  judged
   PASS every judged figure within 10.0 ps, 1313 differences over it listed as exceptions or stand-ins

In the functional mode the inputs agree within 2.3 ps at every corner. The outputs differ by up to 8.2 ps at
the slow corner. The twelve largest, 6.5 to 8.2 ps, are bm_rd_data outputs that hold repair drives straight
from a delay cell (sg13g2_dlygate4sd3_1), whose delay rises steeply with the load. For bm_rd_data[38] the
view's table steps from 6.8 fF, the port net alone, to 23.4 fF, and the pin drives 16.8 fF with the SDC's
10 fF load.

Differences over the tolerance
------------------------------

**Reset pins.** The constraints bound core_rst_n, cpu_rst_n and rc_rst_n by a ``set_max_delay
-ignore_clock_latency`` from the pin (5 ns functional, 20 ns shift). The view keeps a clocked setup arc on
each pin with the clock insertion inside it, so under the same bound it allows a later arrival by about the
insertion delay:

=====  ======  ==========  ========  =============  =============  ==========
Mode   Corner  Pin         Clock     Flat (ns)      View (ns)      Difference
=====  ======  ==========  ========  =============  =============  ==========
func   slow    core_rst_n  core_clk  1.061          2.975          +1.914
func   slow    core_rst_n  rc_clk    4.197          6.227          +2.030
func   slow    cpu_rst_n   cpu_clk   4.542          6.578          +2.036
func   slow    rc_rst_n    core_clk  4.460          6.325          +1.865
func   slow    rc_rst_n    rc_clk    4.454          6.483          +2.029
=====  ======  ==========  ========  =============  =============  ==========

At the typical and fast corners the view is 1.17 to 1.26 ns and 0.78 to 0.85 ns later, and in shift, where
the pins clear the registers directly, 5.1 to 8.3 ns at slow, 3.1 to 5.1 ns at typical and 2.0 to 3.3 ns at
fast. Every one of them is optimistic. The flat figure is what the block leaves to the top of its own
bound. For core_rst_n at the slow corner that is 1.06 ns, because its path to the asynchronous input of the
bc_full register takes 3.74 ns and the recovery check 0.20 ns. The top must take the reset pins' timing from
these flat figures, not from the view. The check lists these figures as exceptions and does not judge them.

**Shift.** All 870 figures at the slow corner and 419 at the typical corner differ by more than 10 ps (14 to
26 ps at slow, 8 to 12 ps at typical, 7 to 10 ps at fast), for the reason given above. The stand-in's clock is
early by these amounts, which is pessimistic for input setup and the earliest output, and optimistic for
input hold and the latest output.

Sources of difference
---------------------

We sized the expected sources at the slow corner in the functional mode, with the view session's
constraints changed once each against the same flat table (ranges of view minus flat, in ps):

==================================  ==============  ==============  ================  ================
Wrapper                             Setup           Hold            Output max        Output min
==================================  ==============  ==============  ================  ================
as in the check                     -0.4 to +0.8    -0.5 to +0.7    -0.5 to +8.2      -4.0 to +0.9
no timing derate                    +0.3 to +1.5    -1.2 to 0.0     -244 to -142      +141 to +245
ideal clocks                        -2160 to -1950  -2190 to -2140  -34 to -29        -2160 to -1949
no driving cells                    -6.4 to +9.2    -11.7 to -1.6   -31.8 to -21.6    -30.9 to -26.3
50 fF output load on both sides     -0.4 to +0.8    -0.5 to +0.7    -2.2 to +8.1      -5.1 to +0.9
==================================  ==============  ==============  ================  ================

* Clock insertion is inside the view's arcs. Its clock pins also carry the insertion as clock tree paths
  (core_clk 1.90 to 2.09 ns at slow, 0.79 to 0.85 ns at fast). With ideal clocks the timer takes it back out
  of the arcs, and the setup, hold and earliest output figures move by about 2 ns. The views are valid only
  for a top with propagated clocks, which the hand-off SDC sets.
* The setup and hold arcs already contain the 5% derate of the block's constraints, while the clock-to-output
  arcs contain none. A top must apply the same ``set_timing_derate`` to the view's delay arcs. Without it
  the latest output arrivals come out up to 244 ps early and the earliest up to 245 ps late at slow, both
  optimistic.
* The input slew and drive come from the SDC's sg13g2_buf_4 on every input, clock pins included. Without it
  the figures move by up to 12 ps at the inputs and 32 ps at the outputs.
* The output load of 10 fF is the SDC's. At 50 fF on both sides the view still agrees within 8.1 ps.
* The view writer leaves out exceptions with ``-through`` or ``-to``. None of them touches a boundary path
  of this block, since every such exception ends at a synchroniser's first stage or starts at a mark entry.
  The ``-from`` bounds on the reset pins are the exceptions that the view cannot hold, as above.

Bad inputs
----------

``make handoff-views-check-bad`` copies the fast view with the hold arc of bm_wr_valid shifted by -20 ps
(``tests/cases/views_edited_arc.py``) and times it in the functional mode against the flat table:

.. code-block:: text

   OVER func  fast bm_wr_valid            hold_required   core_clk     0.6389    0.6190    -19.9 optimistic  over
   FAIL 1 differences over 10.0 ps, 0 errors

Two further bad inputs were run once by hand. The typical view timed in the fast session put all 870
functional figures over the tolerance (worst +1,145 ps on bm_rd_data[20]). A view table with the rows of
bc_retire removed and one value replaced by text failed with five errors, among them
``port bc_retire is missing from the view`` and ``no value in 'bc_count[1] ...'``.

Run times
---------

=============================================  ========
Step                                           Time (s)
=============================================  ========
Flat session, functional mode (one corner)     70 to 90
Flat session, shift (one corner)               40
View session                                   2
Whole ``make handoff-views-check``             366
``make handoff-views-check-bad``               4
=============================================  ========

Each session runs alone on 4 threads.

Release 1.1
-----------

``make signoff`` runs the check on every build since the gates of release 1.1 came in. In the record run of
release 1.1 at commit a4abd6a (final database ``16a2fc317b3a``) every judged figure lies within the tolerance,
and the views differ from the flat block by no more than in release 1.0::

  func slow   setup_required  +0.5 ps  hold_required -0.6 ps  output_max +7.1 ps  output_min -1.4 ps
  func typ    setup_required  +0.6 ps  hold_required -2.0 ps  output_max -2.3 ps  output_min +0.9 ps
  func fast   setup_required  +1.0 ps  hold_required -0.5 ps  output_max +1.7 ps  output_min +1.2 ps
  PASS every judged figure within 10.0 ps, 2016 differences over it listed as exceptions or stand-ins

The listed differences are those of release 1.0 in kind. The reset pins read 0.89 ns (fast) to 2.19 ns (slow)
better in the views than flat, for the reason given above, and the shift figures, with scan_clk fed to the
views' functional clock pins, differ by 9 to 29 ps, the test clock's own route to the three clock muxes. The
largest functional difference is again on a bm_rd_data output (bm_rd_data[41], +7.1 ps at slow), which the
view's load table brackets. The gates inside the block change none of the views' arcs in kind, since every
port register's clock comes through the trees as before. The bad view of ``make handoff-views-check-bad`` failed
on its one edited arc in the same run.

Release 1.2
-----------

In the record run of release 1.2 at commit 09b205b (final database ``788ec21d56c0``), with the hazard table at 24
entries and the scan chains stitched by clock gate, every judged figure again lies within the tolerance::

  func slow   setup_required  -1.5 ps  hold_required -0.6 ps  output_max +5.4 ps  output_min -2.7 ps
  func typ    setup_required  +0.6 ps  hold_required -2.1 ps  output_max -2.5 ps  output_min +0.8 ps
  func fast   setup_required  +0.8 ps  hold_required +0.3 ps  output_max +1.1 ps  output_min +1.0 ps
  PASS every judged figure within 10.0 ps, 1778 differences over it listed as exceptions or stand-ins

The reset pins read 0.91 ns (fast) to 2.19 ns (slow) better in the views than flat, and the shift figures differ
by 9 to 27 ps, as in release 1.1. The largest functional difference is on bm_wr_ready (+5.4 ps at slow). The
bad view failed on its one edited arc in the same run.

Release 1.3
-----------

In the record run of release 1.3 at commit 3c8deb2, at 130 MHz, the check failed. Ten judged figures lie over the
tolerance, all of them the setup and hold requirements of two scan inputs in the functional mode::

  func slow   setup_required  -33.4 ps  scan_in[4]   hold_required  -32.6 ps  scan_in[4]
  func typ    setup_required  -28.6 ps  scan_in[4]   hold_required  -27.6 ps  scan_in[4]
  func fast   setup_required  -23.9 ps  scan_in[4]   hold_required  -20.9 ps  scan_in[4]
  OVER func  slow scan_in[3]             setup_required  core_clk     7.7691    7.7537    -15.4 pessimistic over
  FAIL 10 differences over 10.0 ps, 0 errors

scan_in[3] differs by 13.2 to 15.4 ps at slow and typical, scan_in[4] by 20.9 to 33.4 ps at all three corners.
In the functional mode these ports are timed on core_clk at 40% of the period, and both reach the scan input
of a hazard table register (``u_hazard.g_entry[5].entry_end[20]`` and ``u_hazard.g_entry[7].entry_start[18]``),
whose requirement the views give earlier than the flat block, optimistic for hold and pessimistic for setup.
Every other judged figure lies within 6.3 ps (bm_wr_ready, output_max at slow). The reset pins and the shift
mode are listed as before. We did not find the cause in that run (it is given in the next section), and the bad
view did not run, since make stopped at the failed check.

Release 1.3.1
-------------

The release run of the 1.3 candidate 7e36bcd (final database ``095b0d579dab``) failed the check on the same ten
figures, by 12.0 to 32.8 ps. We traced both ports to their first registers on both sides and compared them with
scan_in[2], which passes.

Cause
~~~~~

Every input of the block meets its port buffer within 32 um of the pin, except these two. Their first registers,
hazard table entries 5 and 7, lie 2.45 and 2.55 mm from the west edge. Placement's repair split the two long scan
nets with a sg13g2_buf_2 part of the way, and the tree stage took any buffer that placement had put on an input as
its port buffer, wherever it lay, and kept it and the port net out of later repairs. The flat block at the slow
corner, up to the scan data pin (SCD) of each port's first register:

==========  ============================  ========  ===========  ==========  =================================
Port        First cell                    Distance  Port net     Port net    Then, up to the SCD
                                                    capacitance  resistance
==========  ============================  ========  ===========  ==========  =================================
scan_in[2]  port buffer (sg13g2_buf_4)    14 um     5.6 fF       12 ohm      hold6404 (sg13g2_dlygate4sd3_1)
scan_in[3]  load_slew4453 (sg13g2_buf_2)  866 um    103.1 fF     446 ohm     rebuffer5097 (sg13g2_buf_1)
scan_in[4]  load_slew4454 (sg13g2_buf_2)  1,143 um  183.0 fF     549 ohm     nothing
==========  ============================  ========  ===========  ==========  =================================

A Liberty view carries a port net only as the pin's capacitance, here 103.1 and 183.0 fF against 5.6 fF at
scan_in[2]. The views' setup and hold arcs are written without driving cells, so each table entry starts from an
ideal ramp at the pin and contains the wire's delay to the buffer. In the wrapper the SDC's sg13g2_buf_4 drives
the pin capacitance as a lumped load. The flat timer drives the distributed wire instead and counts the wire
within the driver's delay to the pin. The view therefore counts the wire twice in part: its capacitance at the
driver and its resistance again in the arcs, with a slower edge at the buffer. At scan_in[4], slow corner,
rising data:

===============================  ==========  ============================
Step                             Flat block  View in the wrapper
===============================  ==========  ============================
sg13g2_buf_4 delay to the pin    253.1 ps    227.7 ps
Slew at the pin                  301.5 ps    303.3 ps
Wire delay to load_slew4454      0.0 ps      41.6 ps, within the arcs
Slew at load_slew4454            318.1 ps    379.3 ps, within the arcs
load_slew4454 delay              656.9 ps    674.5 ps, within the arcs
Sum                              910.0 ps    943.8 ps
===============================  ==========  ============================

We read the view's share of the wire in the flat block with the driving cell replaced by a 300 ps input
transition at the pin. The 33.8 ps between the sums accounts for the 32.8 ps by which the view gives the setup
requirement earlier. At scan_in[3] the arcs hold 17.3 ps of wire delay, and the view is 15.5 ps earlier.

The rest was ruled out. With the driving cells left out on both sides and the same input transition set on the
pin, at three of the tables' index points (18.6, 174 and 329.4 ps), the views and the flat block agree within
0.6 ps at scan_in[2], scan_in[3] and scan_in[4]. The pin slews in the wrapper, 180 and 303 ps at slow, lie
between the index points 174 and 329.4 ps, so the tables are interpolated, not extrapolated. The SDCs set no
input transition. Case analysis holds scan_en at 0 on both sides, and both time the scan data pin of the first
register, as at scan_in[2], which agrees within 0.1 ps. Neither path has a hold cell.

Fix
~~~

A buffer that placement's repair put on an input now serves as the port buffer only within 50 um of the pin
(``port_buffer_reach`` in ``flow/cts.tcl``). Farther in, the tree stage inserts a sg13g2_buf_4 at the pin in front
of it, as at every other input, and the far buffer becomes an ordinary one that the repairs may change. 50 um lies
above the 32 um of the farthest port buffer that the stage places itself and far below 866 um. The reset pins,
whose buffers from placement lie 11 to 24 um in, keep theirs. We fixed the layout and not the views, because a
Liberty pin carries a port net only as capacitance. No way of writing the views removes the difference while the
port net is a long wire, and a top that drives a 183 fF scan input would pay for it too.

Placement is unchanged. The tree stage now inserts 430 port buffers instead of 428, and the two new ones stand 14
and 11 um from their pins, with port nets of 6.5 and 6.3 fF. They add 29 um2, and the data reach the first
registers 366 ps (scan_in[3]) and 31 ps (scan_in[4]) sooner after the input delay at slow. From the tree stage
on, the flow runs again on a netlist two cells larger, so the tree, the repairs and the routes are rebuilt and
the final DEF differs throughout. The other differences below come from that rebuild, in both directions, and
every limit holds. The closest is the scan_clk skew in shift at slow, which keeps 49 ps of its 0.6 ns limit
against 105 ps before, and global routing leaves 13 more gcells congested after its repair.

Before and after
~~~~~~~~~~~~~~~~

Our run at commit 11df2df took the release run's placed database with its stage stamps, rebuilt the layout from
the tree stage on (final database ``46e444ac72ba``) and wrote and checked the views with ``make
handoff-views-check handoff-views-check-bad`` on 4 threads. The check passes, and the bad view still fails on its
edited arc::

  func slow   setup_required  +0.7 ps  hold_required +0.6 ps  output_max +6.7 ps  output_min -1.6 ps
  func typ    setup_required  +0.7 ps  hold_required -2.1 ps  output_max -1.9 ps  output_min +1.1 ps
  func fast   setup_required  +1.0 ps  hold_required -0.4 ps  output_max +1.3 ps  output_min +1.1 ps
  PASS every judged figure within 10.0 ps, 1632 differences over it listed as exceptions or stand-ins

Setup and hold requirements of the two ports, view minus flat, in ps:

======  ==============  ==============  ==============  ==============
Corner  scan_in[3]      scan_in[3]      scan_in[4]      scan_in[4]
        7e36bcd         11df2df         7e36bcd         11df2df
======  ==============  ==============  ==============  ==============
slow    -15.5 / -14.2   +0.7 / +0.4     -32.8 / -31.4   +0.2 / +0.6
typ     -12.2 / -12.0   +0.4 / -1.3     -29.0 / -28.0   -0.1 / -1.3
fast    -9.9 / -9.8     +0.5 / 0.0      -23.5 / -20.9   +0.5 / -0.1
======  ==============  ==============  ==============  ==============

The views' pin capacitance at scan_in[3] and scan_in[4] fell from 103.1 and 183.0 fF to 6.5 and 6.3 fF. The
reset pins and the shift mode are listed as before (the reset pins 0.86 to 2.26 ns better in the views in the
functional mode, and shift up to 25 ps off).

The layout of our run against the release run, from the sign-off's timing, placement, routing and antenna checks
(``signoff run --only timing,placement,routing,antenna`` with its own ``--out``, all 11 passed) and the own
checks of ``make signoff-own`` and ``make domain-skew``, all of which passed:

==============================================  ================  ================
Figure                                          Release 7e36bcd   Run at 11df2df
==============================================  ================  ================
Setup slack, functional, slow                   +0.343 ns         +0.325 ns
Setup slack, functional, typical and fast (ns)  +2.137, +2.822    +2.246, +2.856
Hold slack, worst (fast)                        +0.136 ns         +0.133 ns
Clock skew, port skew                           0.246, 0.124 ns   0.243, 0.111 ns
scan_clk skew in shift, slow (own, limit 0.6)   0.495 ns          0.551 ns
cpu_clk budget at its pin, late and early       0.360, 0.269 ns   0.377, 0.242 ns
Hold buffers and delay cells, share of area     3.17%             2.98%
Placed cells, cell area (um2)                   31,861, 769,917   31,661, 769,476
Congested gcells after global route's repair    70                83
Router violations                               0                 0
==============================================  ================  ================

We repeated the run from a fresh copy of the release run's databases (9 minutes) and got the same final DEF and
the same report. We did not run the rest of the sign-off (DRC, LVS, power, IR drop, the netlist checks and the
simulations) on this layout. The candidate's record run covers them.

The candidate 17ef597
~~~~~~~~~~~~~~~~~~~~~

The candidate keeps the fix of 11df2df (the port buffers of dd9d34b) and adds the later layout changes
of the release, so its scan chains and port nets differ from those above. The figures below come from
the views check of the candidate's record run (``make signoff`` with the kit's extra DRC rules, from a
fresh clone), which ran it among its own checks after SIGNOFF PASS. The check passes, and the bad view
still fails on its edited arc (bm_wr_valid, -20.3 ps at fast)::

  func slow   setup_required  +1.6 ps  hold_required -1.6 ps  output_max +6.6 ps  output_min -1.1 ps
  func typ    setup_required  +0.8 ps  hold_required -1.9 ps  output_max -1.7 ps  output_min +1.0 ps
  func fast   setup_required  +0.8 ps  hold_required -0.5 ps  output_max +1.5 ps  output_min +0.9 ps
  PASS every judged figure within 10.0 ps, 1976 differences over it listed as exceptions or stand-ins

The largest functional differences are the setup requirement of scan_in[3] (+1.6 ps at slow) and the
latest output of bm_wr_ready (+6.6 ps at slow). In the candidate scan_in[3] reaches the scan data pin of
``u_hazard.g_entry[2].entry_start[13]`` through a port buffer (sg13g2_buf_4) 14 um in from the west
edge, and scan_in[4] reaches ``u_clock_reset.u_core_reset_core.stage[0]`` through a hold cell
(sg13g2_dlygate4sd3_1) as far in, then its port buffer. The views give the two pins 6.5 and 5.0 fF at
slow, against 6.4 fF at scan_in[2].

Setup and hold requirements, view minus flat, in ps:

======  ==============  ==============  ==============  ==============
Corner  scan_in[3]      scan_in[3]      scan_in[4]      scan_in[4]
        7e36bcd         17ef597         7e36bcd         17ef597
======  ==============  ==============  ==============  ==============
slow    -15.5 / -14.2   +1.6 / +0.5     -32.8 / -31.4   +0.4 / -0.3
typ     -12.2 / -12.0   +0.7 / -0.3     -29.0 / -28.0   +0.3 / -1.1
fast    -9.9 / -9.8     +0.4 / -0.2     -23.5 / -20.9   +0.4 / -0.1
======  ==============  ==============  ==============  ==============

The listed differences are of the same kinds as before. The reset pins read 0.87 to 2.13 ns better in
the views than flat in the functional mode, and the shift figures, with scan_clk fed to the views'
functional clock pins, differ by up to 29.9 ps at slow, 14.5 ps at typical and 11.0 ps at fast.

The integration run of the same commit wrote the same report, byte for byte, from a hand-off netlist,
Liberty views, corner extractions and SDCs that are each identical to the record run's.

Not covered
-----------

* Shift is not judged and the reset pins are not judged, for the reasons above. Both are listed in the
  check's report with every figure.
* In the functional mode the reset pins also reach the inputs of the scan-mode reset muxes, which case
  analysis blocks. These path ends have no clock, so the flat side gives them no figure.
* The views' pulse-width and period limits, pin capacitances and transition and capacitance limits are not
  compared.
* Both sides use the open timer. The layout tool's reading of the views is not checked.
* The top's real drivers and loads differ from the SDC's. Only the 50 fF load above was tried.
