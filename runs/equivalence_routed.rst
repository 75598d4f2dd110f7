Equivalence of the routed netlist
=================================

The first routed block (final netlist of the layout at 19:38, with scan flops, chains, clock trees, hold
delay cells, repair buffers, tie, fill and antenna cells) was checked against the RTL with the same job as
the synthesized and placed netlists: scan_en held at 0, scan_out taken off both designs, all four clocks,
the control-pulse rule off, the synthesis stages as hints.

The check gave no answer after 14.5 minutes on four threads (exit 2)::

    diagnosis: not decided (no-proof): _6431_[0]:data (6046 gates over 342 inputs and registers), ...
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 6196 registers
               of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The registers keep their names through the layout, but timing repair renames most nets, so the stages
no longer guide the search. The placed netlist, whose nets still carry their synthesis names, is proved
against the RTL in 11 s.

We compare the routed netlist with the synthesized netlist instead, register by register
(``make equivalence-final``). That check passed in seconds::

    Verdict: EQUIVALENT (exit 0): ... mode strict, register by register, assuming inputs held at
    constants: scan_en=0; ... boxes, compared at their pins alone: 9; instances dropped: 0 in the
    golden, 124854 in the candidate; cells of the candidate that only load a net let off: 19

The dropped instances are fill and tap cells, the let-off cells antenna diodes. With
``make equivalence-synth`` (synthesized netlist against the RTL, passed) this proves the routed netlist
equal to the RTL in functional mode. Not checked here: shift mode, which the scan shift simulation
covers, and glitches on clocks and resets, which the sign-off's crossing check covers.
