Sign-off from a rebuilt layout
==============================

``make signoff`` removed the layout, hand-off and check folders, built the layout again from the
synthesized netlist (32,241 cells) to GDS and the views in 3 minutes 15 seconds of layout stages, ran the
sign-off command on signoff/moraine_fmt.toml, the own checks with their bad cases, and the scan shift and
unknown-output simulations of the final netlist. It ended with exit status 0:

::

  PASS  drc          3 of 3 items passed, 5082 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

==========================================  ==================
Figure                                      Value
==========================================  ==================
Setup slack, slow (func / shift)            +0.500 / +13.46 ns
Hold slack, slow / typical / fast (func)    +0.248 / +0.153 / +0.071 ns
Hold slack, slow / typical / fast (shift)   +0.248 / +0.142 / +0.071 ns
Clock latency, slow (core, cpu, rc)         2.05, 2.00, 1.94 ns
Clock skew / clock-pin slew                 0.224 ns / 67 ps
Hold cells (own check)                      1.80% of cell area
DRC markers / router violations             0 / 0
Static drop                                 0.027%
Power (workload)                            40.0 mW
Utilization                                 54.5%
==========================================  ==================

The whole run took 85 minutes on the shared machine, most of it in the DRC deck's extra rules on one
core. The timing figures are the sign-off's, with extracted parasitics at plus and minus 12% RC.
