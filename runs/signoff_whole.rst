Whole sign-off of the routed block
==================================

``make signoff`` at commit 51a5536 removed the layout build, ran every stage from synthesis to GDS and the
hand-off views, then the sign-off command on the result. This was the first whole run after the fixes that
the earlier trial runs asked for (the platform's technology LEF, a buffer at every switching port, the
crossing list, the macro keep-outs for the NWell rule, and the clustered scan enable tree).

Every check that finished passed:

::

  PASS  structure    7 of 7 items passed, 47 s
  PASS  bench        18 of 18 items passed, 175 s
  PASS  crossings    8 of 8 items passed, 204 s
  PASS  coverage     3 of 3 items passed, 231 s
  PASS  electrical   19 of 19 items passed, 241 s
  PASS  slack        39 of 39 items passed, 246 s
  PASS  clocks       16 of 16 items passed, 488 s
  PASS  gatesim      24 of 24 items passed, 619 s
  PASS  mutants      2 of 2 items passed, 823 s
  PASS  ir           2 of 2 items passed, 888 s
  PASS  rtl          7 of 7 items passed, 997 s
  PASS  lvs          12 of 12 items passed, 1284 s

The kit's DRC deck, with its extra rules, ended after 5,082 s with no marker, and the run closed with

::

  PASS  drc          3 of 3 items passed, 5082 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures were then written with ``signoff run --record`` (placement, bench, size, slack, power,
routing, constrained and exceptions) into ``runs/signoff.csv``. The project's own checks on the same layout:

===========================================  ======================================
Check                                        Result
===========================================  ======================================
Insertion delay, slow, func                  core 2.134, cpu 2.056, rc 2.010 ns
Skew, slow                                   core 0.213, cpu 0.025, rc 0.077 ns
Hold buffers and delay cells                 1.80% of cell area, 0.02% at SRAM inputs
Typical-corner hold                          +0.146 ns
TopMetal2 shapes                             0
Utilization at global placement              52.7%
===========================================  ======================================

The own checks, their bad cases and the scan and unknown-output simulations passed in the same run.
