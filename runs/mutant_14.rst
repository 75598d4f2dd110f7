Mutant 14
=========

Mutant 14 of the sign-off's draw (``make coverage-117`` at 3c8deb2) holds ``in_reset`` at 0 in the load
enable of the second LBA stage, ``lookup_load = word_first || in_reset`` in ``rtl/fmt_wr_ingress.sv``. That
enable opens the sector gate, which clocks the stage (``lookup_lba``) and the write count, and the hazard
tracker's copy gate, which clocks the group copies of the stage. The bench does not catch it, and until now
it had neither a test nor a proof.

Why it survives
---------------

With the mutant both gates stay closed while the core reset is held. The write count has an asynchronous
clear, which needs no clock. The stage and its copies have no reset: the design loads them from the pin
register during the reset, and the mutant keeps what they held. Neither value reaches a port before the next
sector's first word loads them, because the lookup's hit counts only while ``lookup_armed`` is high, and that
rises one cycle after ``word_first`` has loaded the stage.

The specification (section Scan, resets and rc_clk) gives the term's purpose: a two-state simulation
whose domain reset starts low with no falling edge would otherwise never clear the write count. We tried that
start in a throwaway bench that reads WRITE_COUNT after the reset, from random start states, on the design and
on the mutant (4 seeds in the simulator's two-state trial, 6 in the sign-off's two-state simulator). Every run
read 0. In the sign-off's simulator the seeds whose core domain reset started low had the count cleared at
time 0 without an edge. So no run of ours can see the mutant, and we tried to prove it equal instead.

Method
------

``make mutant14-proof`` writes a copy of the RTL with the term held (``tests/mutants/hold_term.py``, into
``build/mutants/m14/``), synthesizes the copy with the project's synthesis script and runs the equivalence
tool in its reset mode: the RTL of the design is the golden and the copy's netlist the candidate, registers
are free and only the ports are compared. The proof assumes what the block's specification gives:

* All three reset pins are held low together for 16 ticks of every clock, then left free, so later resets
  of any domain are covered. 16 ticks are the specification's minimum reset of 400 ns in cycles of rc_clk at
  40 MHz. The tool's list of registers that the reset sets grows from 1,122 at 4 ticks to 1,517 at 16 and
  stays there at 32 and 64, so every synchroniser and the elastic buffers' clears have acted.
* Functional mode: ``scan_mode`` and ``scan_en`` are held at 0. All four clocks are listed, and the rule on
  control pulses is off, as in the other equivalence checks.
* A clock edge does not count as a clear ends. Each domain reset is released by a synchroniser flop on its
  own clock, so at that edge the clear is still active, and the sign-off times recovery and removal at every
  cleared flop.
* Where the RTL reads past the end of an array, the netlist may take any value, as in
  ``make equivalence-synth``.

``make mutant14-proof-bad`` runs the same proof on a copy with ``word_first`` held at 0 instead, so the stage
loads only in reset and the write count never counts. It succeeds only if the proof finds a difference.

Results
-------

==========================================  ===============  ==========================================  ========
Run                                         Edge at release  Result                                      Time
==========================================  ===============  ==========================================  ========
Block, mutant 14                            may count        not equal, reg_rdata[0] in frame 42          93 s
Block, mutant 14                            does not count   no answer at the 600 s budget               592 s
Write intake and hazard tracker, mutant 14  does not count   no answer at the 300 s budget               276 s
``make mutant14-proof-bad``                 does not count   not equal, reg_rdata[0] (passes)            2 min 7 s
``make mutant14-proof``                     does not count   no answer at the 600 s budget (fails)       617 s
==========================================  ===============  ==========================================  ========

Where an edge may count as the clear ends, the tool found a real difference under that reading: the sector
gate latched its enable open during the reset, so at the edge that releases the synchronised core reset the
write count counts to 1 in the design and stays 0 in the mutant. The block's release excludes that edge,
which is why the proof takes it as not counting.

Under that assumption the tool gives no answer::

    diagnosis: points that differ, with registers paired by name or behaviour (2):
               u_wr_ingress.u_sector_gate.u_gate:input, u_hazard.u_copy_gate.u_gate:input
    diagnosis: no trace: runs made paired registers differ, but no port showed it
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... no-proof no relation between the registers was found

The stage and its copies differ between the two designs after a reset, and what makes them harmless is a
relation the search does not find by itself: the stages are equal, or no first word has been taken since the
reset, so ``lookup_started`` and ``lookup_armed`` are low. The unit run (the write intake and the hazard tracker
in a wrapper that we did not commit, with every input free) gave the same answer, so the size of the block is not the
cause.

What stays open
---------------

A proof with no answer is not a pass, so mutant 14 remains a survivor with neither a test nor a proof.
The next step is to give the equivalence tool the relation above as a hint, which it checks rather than
believes. A pass would also need the copy's netlist proved against the copy, as ``make equivalence-synth`` does for
the design, which we did not run. Neither target is part of ``make signoff`` or CI: the proof takes
about 11 minutes and fails, and the bad case alone proves nothing.
