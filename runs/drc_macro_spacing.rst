Macro spacing and side keep-outs
================================

The first whole sign-off run on the routed block passed placement, grid, macros, antenna, routing, lvs,
parasitics, corners, slack, clocks, electrical, power and ir (0.026% static drop), and failed drc on one
rule:

::

  FAIL  drc          3 of 4 items passed, 6355 s
        fail rule/NW.b1: 27 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
        is 1.8 um' at (3365.59, 189.00) in moraine_fmt, (3365.59, 173.88) in moraine_fmt, ...

Every marker lay on the east edge of bank 5, where the rows run up to the macro: the SRAM's well reaches
its boundary, and the first cell's well stood 1.78 um from it. The deck's own marker file also held 804
Metal1 spacing, 152 Metal3 spacing and 142 Metal3 width markers on the lines where two SRAMs abutted
(banks 1 and 2 at x = 2958.56 um, the read buffer and bank 3 at x = 1011.26 um), which the sign-off does
not count as the inside of its black boxes, but which are metal of two macros closer than the rules
allow.

The floorplan now keeps side-by-side macros 4.8 um apart and puts a 4.8 um keep-out beside every macro
side that faces rows. The north gap shrinks by 9.6 um and the south-east gap by 14.4 um. The floorplan
check holds both.

====================================  ===========  ===========
Routed block                          Abutted      Spaced
====================================  ===========  ===========
NW.b1 markers                         27           0
Metal1 and Metal3 markers at macros   1,098        0
Main DRC rules                        fail         pass
Setup, core_clk, slow (flow)          +0.62 ns     +0.40 ns
Hold, fast (flow)                     +0.08 ns     +0.06 ns
Hold cells                            1.86%        1.85%
====================================  ===========  ===========

The check of the spaced block ran the main rules only (extra_rules = false in a trial copy of the
configuration, 23 minutes); the whole run before had taken 105 minutes for them with the extra rules,
which found nothing. The timing change comes with a new synthesized netlist (32,250 cells) that arrived
between the two runs, not with the spacing.
