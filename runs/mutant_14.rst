Mutant 14
=========

Mutant 14 of the sign-off's draw (``make coverage-117`` at 3c8deb2) holds ``in_reset`` at 0 in the load
enable of the second LBA stage, ``lookup_load = word_first || in_reset`` in ``rtl/fmt_wr_ingress.sv``. That
enable opens the sector gate, which clocks the stage (``lookup_lba``) and the write count, and the hazard
tracker's copy gate, which clocks the group copies of the stage. The bench does not catch it. We have now
proved it equal to the design from reset, so it is an equivalent mutant and no test can kill it.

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
time 0 without an edge.

The equivalence tool
--------------------

``make mutant14-equivalence`` synthesizes a copy of the RTL with the term held (``tests/mutants/hold_term.py``)
and has the equivalence tool compare the copy's netlist with the RTL at the block's ports after a reset of
all three reset pins for 16 ticks (the specification's minimum of 400 ns in cycles of rc_clk at 40 MHz), in
functional mode, with free registers and a release edge that does not count as a clock edge.
``make mutant14-equivalence-bad`` holds ``word_first`` at 0 instead and must be found unequal.

==========================================  ===============  ==========================================  ========
Run                                         Edge at release  Result                                      Time
==========================================  ===============  ==========================================  ========
Block, mutant 14                            may count        not equal, reg_rdata[0] in frame 42          93 s
Block, mutant 14                            does not count   no answer at the 600 s budget               592 s
Write intake and hazard tracker, mutant 14  does not count   no answer at the 300 s budget               276 s
Write intake and hazard tracker, mutant 14  does not count   no answer at the 1,500 s budget             1,349 s
``make mutant14-equivalence-bad``           does not count   not equal, reg_rdata[0] (passes)            2 min 7 s
``make mutant14-equivalence``               does not count   no answer at the 600 s budget (fails)       617 s
==========================================  ===============  ==========================================  ========

Where an edge may count as the clear ends, the tool found a real difference under that reading: the sector
gate latched its enable open during the reset, so at the edge that releases the synchronised core reset the
write count counts to 1 in the design and stays 0 in the mutant. The block's release excludes that edge,
because each domain reset is released by a synchroniser flop on its own clock and the sign-off times recovery
and removal at every cleared flop.

Under that reading the tool reported that the stage's gates differ between the two designs but found no
relation between the registers that shows why no port does. The relation it lacks is that the stages are
equal, or no first word has been taken since the reset. Its hint files take relations, which it checks
rather than believes, but the pages that describe them are not installed with this build, and we did
not find how a hint names a register. A four times longer budget on the smaller unit gave no answer either,
so the equivalence tool was seen to fail at this step, and an open tool stands in for it.

Property proof
--------------

``make mutant14-proof`` proves the mutant equal to the design on the smallest unit that holds the stage and
all that reads it: the write intake, which holds the stage and counts the hit, and the hazard tracker, which
holds the copies, compares them and returns the hit. ``tests/mutants/write_lookup_pair.sv`` joins the two
units of the design and those of a copy of the intake with the term held (the generator renames its module)
on shared inputs, and ``tests/mutants/write_lookup_property.v`` asserts that every output of the pair agrees.
Yosys reads them with the RTL, SymbiYosys builds the model, and ABC proves it by k-induction: its bmc3 checks
the first 12 steps from the start, and its ind, allowed up to 6 frames, proves that steps which keep every
assertion lead to a step that keeps them, which closes at the third frame. Nothing is assumed but the
block's own conditions:

* Each copy starts in any state of its own. The core reset is held for the first two clock periods, then it
  is free, so later resets at any time are covered. It changes only while the clock is low, half a period
  after the edge that the block's synchroniser releases it with, so that edge does not count as the clear
  ends, as above.
* Every other input is free in every step (the band-cache and buffer-manager ports, ``intake_open``,
  ``bank_available`` and the core reset pin, which presets the full flag), and ``test_enable`` is 0 as in
  functional mode.
* One step is half a clock period. The kit's clock gate cell is replaced by its function
  (``tests/mutants/latch_clock_gate.sv``, a latch open while the clock is low and an AND), because its
  simulation model is built from a primitive that Yosys does not read.

The outputs alone are not inductive, so the property also asserts the relations between the two copies'
registers that keep them equal. They are proved together with the outputs, not assumed.

=====================  ====================================================================================
Relation               Holds
=====================  ====================================================================================
Hidden registers       every register with a reset that no output shows, the pin registers of the band-cache
                       port and the gates other than the two load gates, equal
Transport stage        start and end equal while a push is in transport
Table entries          each entry's start and end equal while the entry is valid, and its gate equal
Second LBA stage       the stage and the group copies equal, unless no first word has been taken since the
                       reset (``lookup_started``, ``lookup_armed``, ``lookup_passed`` low and the word count 0)
Group hits             equal while ``lookup_armed`` is high
Load gates             the sector and copy gates' latches equal while the reset is not held
Clock phase            the clock's phase matches the step count in the first periods
=====================  ====================================================================================

``make mutant14-proof-bad`` runs the same proof on a copy with ``word_first`` held at 0 instead, so the stage
loads only in reset and the write count never counts. It passes only if the base case finds a difference
(exit status 2). It fails at step 8 on the load gates, and with the outputs asserted alone the difference
reaches ``sector_write_count[0]`` and ``stat_write_count[0]`` at step 11.

Why the unit's outputs give the block's ports
---------------------------------------------

The mutant changes only ``fmt_wr_ingress``. The lookup nets (``lookup_lba``, ``lookup_load``,
``lookup_load_lba``, ``lookup_hit``) run between the two units and nowhere else, so the pair's outputs are
everything that the rest of the block reads from them. The rest of the block is the same logic in both
designs. Take any run of the design and give the mutant's rest of the block the same start state and the
same port inputs. The proof holds for every input sequence of the unit, including the one that the rest of
the block feeds back (``intake_open``, ``bank_available``), and for every start state of either unit, so
cycle by cycle the unit's outputs agree, the rest of the block sees the same inputs and holds the same state,
and every port agrees. The same holds the other way, so every port trace of one design after reset is one
of the other.

The block's reset meets the proof's: ``core_rst_n`` is held low for 16 ticks, and the unit's reset is that
pin through a three-flop synchroniser on the core clock, so it changes only at core clock edges and is low for
at least 13 cycles. Before it first goes low the unit runs from its power-up state, and whatever state it
reaches then is one of the start states that the proof covers, since it covers them all.

Results
-------

=======================================================  ====================================  ==========
Run                                                      Result                                Time
=======================================================  ====================================  ==========
``make mutant14-proof``                                  proved (base 12 steps, induction)     112 s
  base case, 12 steps                                    no difference                         38 s
  inductive step, up to 6 frames                         closes at the third frame             73 s
``make mutant14-proof-bad``                              difference at step 8 (passes)         13 s
Base case at 16 steps (trial)                            no difference                         441 s
ABC's pdr on the outputs alone (trial)                   no answer after 35 min, stopped       35 min
ABC's pdr with the relations (trial)                     1 of 7 proved after 20 min, stopped   20 min
SMT k-induction, z3, 6 steps, no phase relation (trial)  no answer after 20 min, stopped       20 min
ABC's ind without the clock phase relation (trial)       no induction in 4 frames              26 s
=======================================================  ====================================  ==========

Without the clock phase relation the induction may start from a state that no run reaches, in which the
reset ends on a rising edge and the write count counts in the design alone. With it the induction closes.

What stays open
---------------

* The proof covers functional mode only (``scan_mode`` and ``scan_en`` at 0), like the block's equivalence
  checks.
* It takes the release edge as not counting, which rests on the sign-off's recovery and removal checks.
* The clock gate cell is modelled by its function, not by the kit's simulation model.
* It compares the mutant's RTL with the design's RTL, as the sign-off's mutant check does. No netlist of the
  mutant is built.

``make mutant14-proof`` takes about 2 minutes, in one thread. The equivalence tool's targets stay as the
record of the attempt above and fail with no answer.
