ECO stage exercised
===================

The routed block meets every check on the flow's extraction, so the ECO stage found nothing to repair and
passed the database through. To see its repair path work once, we ran a copy of flow/eco.tcl on the
routed database with 0.25 ns more hold uncertainty on core_clk (in the copy only), which made 3,727
checks fail at the fast corner.

The round removed the fill, repaired on the extracted parasitics, took the wires off every net whose pins
changed or whose cells moved, closed the incremental global route, routed in detail, filled the rows
again and extracted once more:

::

  violations_before 3727
  nets_rerouted 15870
  router_violations 0
  violations_after 0

=======================  ==========  ==========
Fast corner, core_clk    Before      After
=======================  ==========  ==========
Hold slack (extracted)   -0.16 ns    +0.09 ns
Hold buffers             217         2,037
Router violations        0           0
Run time                             61 s
=======================  ==========  ==========

Most of the rerouted nets belong to cells that the legaliser moved to make room for the hold buffers, not
to the buffers themselves. The round left no router violation, so we keep it as it is.
