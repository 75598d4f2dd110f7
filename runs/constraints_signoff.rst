Constraints at the sign-off's timing checks
===========================================

The first routed block (final DEF at 19:55) was timed by the sign-off command's timing group with both
constraint files, ``signoff run --only timing`` (7 minutes on four jobs). The project's sign-off
configuration was used as it stood in the work tree, with a draft design description in place of the
missing ``design.json``.

============  =======  ==============================================================
Check         Result   Figures
============  =======  ==============================================================
parasitics    pass     3 of 3
corners       pass     12 of 12; the RC rules are nominal only, max and min at 1.12 and 0.88
slack         pass     39 of 39; setup +0.584 ns, hold +0.048 ns
clocks        pass     16 of 16, port registers near the mean clock arrival
sdc           pass     23 of 23, in both modes
constrained   pass     19 of 19; the reset pins are timed by their bounds alone
exceptions    pass     3 of 3; 14 exceptions, 3,466 excepted endpoints, longest bound 20 ns
electrical    fail     29 ports reach logic with no buffer between (``bc_retire``, ...)
============  =======  ==============================================================

The port buffers are a layout matter and went to the layout. The constraints needed no change. The same
files passed the early checks on the synthesized netlist, on the placed netlist with its chains stitched,
and on this DEF.
