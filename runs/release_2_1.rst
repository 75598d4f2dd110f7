Release 2.1
===========

Release 2.1 is revision 3 of the block (ID 32'h4D465403), made in metal alone on release 2.0's final routed
database. Every cell, fill included, stays where release 2.0 placed it, and only wires and vias change, on 12 of
the 759 spare cells. Revision 3 keeps write intake closed after every cpu reset until firmware writes
CTRL.WRITE_ENABLE, and clears FORMAT and BAND_SEQ only after intake has closed, so that no sector carries header
fields that a cpu reset has cleared. Release 2.0 (revision 2) still builds from the same make, unchanged.

The release candidate is commit 8e11c77, which holds ``runs/signoff.csv`` with revision 3's figures
(``moraine_fmt_revision3``) from a recording run of the sign-off's bench, size, slack, power, routing, constraint,
exception, sdc, placement and goal checks on the ECO layout of the same scripts (commit eba1e9b), beside release
2.0's rows, which are unchanged. The record run and the release run both ran at 8e11c77, side by side, from fresh
clones with empty build folders. Later commits change documents, records, the tools README and the spare
picture's generator, which neither the sign-off nor CI runs.

Closing lines
-------------

Record run at 8e11c77 (``make signoff SIGNOFF_CORES=5 PNR_THREADS=6``, the kit's extra DRC rules on both
GDS), release 2.0 and then revision 3::

  PASS  lvs          12 of 12 items passed, 1898 s
  PASS  drc          3 of 3 items passed, 7184 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  frozen       8 of 8 items passed, 317 s
          note: clock_tree: frozen.except allows 2 changes
  PASS  lvs          12 of 12 items passed, 2588 s
  PASS  drc          3 of 3 items passed, 7199 s
  PASS  goals        12 of 12 items passed, 0 s
          note: nets_rerouted = 45, with no bound
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS moraine_fmt_revision3: 30 passed; not applicable: rebuilt, levels, faults, record

Release run at 8e11c77 (``make signoff SIGNOFF_CORES=3 PNR_THREADS=4 SIGNOFF_FLAGS=--release``)::

  PASS  drc          3 of 3 items passed, 1945 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  drc          3 of 3 items passed, 4566 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS moraine_fmt_revision3: 31 passed; not applicable: rebuilt, levels, faults

Both makes ended with exit status 0 (150 min 56 s and 128 min 2 s, side by side, with a CI run beside them),
with every own check, bad case and simulation passing on both configurations, and the two runs' sign-off
figures are equal, item for item. Both built release 2.0's final DEF unchanged (MD5 c68041a751fe, to which
``make rev3-start-check`` holds the ECO's start) and the same final DEF of revision 3 (MD5 fc3755f17309). The
record run wrote a ``runs/signoff.csv`` byte-identical to the candidate's. Revision 3's skew table for the top::

  cpu_clk late at its pin:  limited by 0.392 ns, budget 0.342 ns after a margin of 0.050 ns
  cpu_clk early at its pin: limited by 0.425 ns, budget 0.375 ns after a margin of 0.050 ns
  cpu_clk late budget 0.342 ns holds the allowance of 0.305 ns

The fault
---------

The interface note's reset table gives the fault. In revisions 0 to 2 a cpu reset alone returns FORMAT and
BAND_SEQ to their reset values while CTRL.WRITE_ENABLE returns to 1, and the framer takes FORMAT and BAND_SEQ for
a sector's headers when its word 0 is taken. Every sector taken after a cpu reset alone, and before firmware has
written BAND_SEQ again, is written with band sequence 0 and the reset format field, so a shingled band rewritten in
that time carries a band sequence older than the band's. The same holds at power-up until firmware has set them.

Resetting WRITE_ENABLE to 0 alone is not enough (design review RV3-1). The register file's reset at C, the
cpu_clk edge at which the cpu reset synchroniser's last stage falls, clears WRITE_ENABLE, FORMAT and BAND_SEQ
together, and a word 0 taken at C or at the next two core_clk edges loads its headers after the clear. Revision 3
therefore gives FORMAT and BAND_SEQ a reset of their own that asserts two cpu_clk edges later, at C+4 in core_clk
edges, and is released with the register file's, so that a write accepted in the port's first open cycle is kept
(RV3-4).

RTL patch
---------

``eco/revision3/rtl.patch`` changes three files of release 2.0's RTL. Synthesis of the patched copy gives 23,179
cells and 8,032 flops (release 2.0: 23,157 and 8,030).

=================== ===========================================================================================
Unit                Change
=================== ===========================================================================================
``fmt_regs``        ID 32'h4D465403; CTRL.WRITE_ENABLE resets to 0; FORMAT and BAND_SEQ take ``fields_rst_n``,
                    and their clock gates open on ``!fields_rst_n`` in place of the register file's in_reset
``fmt_clock_reset`` Two cpu_clk flops count the edges since cpu_rst_n_cpu fell, held clear while it is high;
                    ``cpu_rst_n_fields`` is the second flop's complement, or the pin in scan_mode
``moraine_fmt``     ``cpu_rst_n_fields`` to the register file
=================== ===========================================================================================

The delay flops, their clear, the inverter and the scan bypass mux in the RTL are the cells that the metal change
joins, so that the sign-off's equivalence compares like with like. No other reset value, register, cycle count or
FIGURE line changes.

Bench patch
-----------

``eco/revision3/bench.patch`` changes the bench, its package, the second bench and the four-state run. Every
existing check still passes on revision 3, and the FIGURE lines keep release 2.0's values (515, 2058, 512, 1672,
715, 110 and 4113).

- **ID.** The bench expects 32'h4D465403. ``+id_revision`` selects an older revision for the bad cases.
- **Firmware order.** After every reset that includes cpu_rst_n, power-up included, the bench writes FORMAT,
  BAND_SEQ and then CTRL. The writes are padded to a multiple of 13 cpu_clk cycles (16 rc_clk cycles within
  8 ps), which keeps the FIGURE lines that count from the start against rc_clk.
- **New checks.** CTRL reads 0 after power-up and after every cpu reset; a word 0 offered at power-up waits for
  the CTRL write and is taken at the third core_clk edge after its reg_ack; FORMAT, BAND_SEQ and CTRL written in
  the port's first open cycle after a cpu reset take effect; the header fields of every sector (from
  nrz_tx_data) match the values written before a cpu reset.
- **The sweep** (``make rev3-sweep``, a run of its own outside the sign-off's twelve): word 0 at each core_clk
  edge from C-4 to C+4 with the pin falling in either core_clk cycle of the cpu_clk cycle, 18 points. A word 0
  at C to C+2 is taken with the fields written before the reset, and from C+3 on none is taken until the CTRL
  write; the next sector carries the new fields.
- **Bad cases** (``make rev3-bench-bad``). The patched bench on release 2.0's RTL with revision 2's ID expected
  passes every ID read and fails reset_cpu on ``record header fields of sector 902 (write count 2): FORMAT 4d46
  and BAND_SEQ 0, expected 1234 and 77 as written before the cpu reset``. The sweep on release 2.0's RTL with
  WRITE_ENABLE's reset and the ID changed alone fails on ``cpu reset sweep, word 0 at C+0 ... sent with FORMAT
  4d46 and BAND_SEQ 0``.
- **Hand mutants** (``make rev3-mutants``, ``tests/revision3/hand_mutants.py``): all six caught.

========================== ===================================================================== ======================
Mutant                     Change                                                                Caught by
========================== ===================================================================== ======================
``delay_one_stage``        the fields' reset from the first delay flop, clearing at C+2          the sweep
``delay_never_set``        the delay chain's input stuck at 0, so no cpu reset clears the fields FORMAT reset
``delay_bypass_inverted``  the scan select of the fields' reset inverted                         FORMAT after cpu reset
``release_delayed``        the fields' reset released two cpu_clk edges late                     first open cycle
``id_revision_bit``        bit 1 of the ID's revision byte cleared                               ID
``write_enable_reset_one`` CTRL.WRITE_ENABLE resetting to 1 again                                CTRL reset
========================== ===================================================================== ======================

Gate-level plan
---------------

What synthesis made of release 2.0, read in its final netlist:

- **CTRL.WRITE_ENABLE.** The flop ``u_regs.ctl_write_enable`` (sg13g2_sdfrbpq_1, Q only) holds the complement of
  WRITE_ENABLE, so that its reset to 0 reads as 1. Its Q feeds an inverter (the CTRL read and the next-state
  logic) and a NOR4 (write intake), and the scan data input of ``u_regs.toggles_previous[0]`` on chain 6. Its D
  is an a22oi's output, the complement of the next value.
- **ID.** The constant is folded into the read multiplexer. Bit 0 of 32'h4D465402 is 0, so reg_rdata[0]'s cone
  has no ID term, but the decode of word_held == 0 exists as a NAND3 of three NOR2 pairs of word_held.
- **FORMAT and BAND_SEQ.** 24 flops on the cpu reset's buffer tree, with clock gates whose enable is an a21o of
  the write decode and in_reset, the inverter of that tree.

The metal change, made by ``eco/revision3/eco.tcl``, which finds every net by query and takes the nearest free
spare of each kind:

#. **CTRL's reset value.** A spare inverter between the a22oi and the flop's D, so that the flop holds
   WRITE_ENABLE itself, and one from Q to a new net that takes the two functional loads. The scan data input of
   the next flop stays on Q, and the script checks it (RV3-3).
#. **ID 03.** A spare mux whose select is the decode's output (low at ID's address), with its tied-high input
   selected there and read_value[0] otherwise, drives reg_rdata[0]'s D.
#. **The fields' reset.** Two spare flops on an ungated cpu_clk leaf with two free loads, RESET_B on in_reset,
   the first with D tied high and the second taking the first's Q. A spare inverter and the spare mux with
   scan_mode as select and the cpu_rst_n pin as its test input give cpu_rst_n_fields, four spare buffers drive
   six of the 24 RESET_B pins each, and a spare inverter gives in_fields_reset to the two gate enables in place
   of in_reset.

The delay flops keep SCE and SCD tied low and stay off every scan chain. On a chain they would shift only 0,
because in scan_mode their clear follows the inverted pin, which is low while the pin is high in shift. Their
stuck-at faults, with those of the inverter after them and the mux's functional input, 22 of about 231,800
stuck-at faults at the pins of the ECO netlist's cells (0.01%), cannot be detected by scan (RV3-7). The chains,
their lengths and the scan definition are release 2.0's. The captured values of the CTRL flop and of reg_rdata[0]
change, so tester patterns are made again for revision 3.

Spares joined
-------------

.. include:: release_2_1_joins.rst

The sign-off counts 45 nets routed again, the script's 38 and seven that the router moved besides. No cell was
added, removed, moved or resized, and the router left no violation and no antenna violation.

Timing of the fields' release
-----------------------------

The fields' reset and the two gate enables are released through the second delay flop's clear-to-output arc.
The timer leaves such arcs out by default, so the sign-off times that release only from the delay flops' clock
(design review RV3-5). ``make rev3-release-timing`` times it again with the arcs on, from the synchroniser's last
stage to the 24 RESET_B pins and the two gates::

  corner slow, clear arcs 1
  resets max  slack   10.213 ns  to u_regs.cfg_format[11]$_DFF_PP1_/RESET_B
  resets min  slack    3.955 ns  to u_regs.cfg_format[5]$_DFF_PP0_/RESET_B
  gates  max  slack    9.461 ns  to u_regs.u_format_gate.u_gate/GATE
  gates  min  slack    4.622 ns  to u_regs.u_band_seq_gate.u_gate/GATE
  corner fast, clear arcs 1
  resets max  slack   13.108 ns  to u_regs.cfg_format[11]$_DFF_PP1_/RESET_B
  resets min  slack    1.457 ns  to u_regs.cfg_band_seq[5]$_DFF_PP0_/RESET_B
  gates  max  slack   12.825 ns  to u_regs.u_format_gate.u_gate/GATE
  gates  min  slack    1.702 ns  to u_regs.u_band_seq_gate.u_gate/GATE

``make rev3-release-timing-bad`` runs the same session with the arcs off and finds no path.

Release 2.0 against revision 3
------------------------------

The tables below are generated by ``flow/release_compare.py`` from the record run's two layout folders
(``runs/release_2_1_tables.rst``). Revision 3's layout is an ECO with no global route of its own.

.. include:: release_2_1_tables.rst

The figures of the release run are the same. Revision 3 adds two flops and 22 cells to the synthesized netlist,
but the layout holds release 2.0's 32,129 cells. The placed lookup of revision 3 is timed on the ECO's routed
database with placement estimates, as for release 1.4, and its routed lookup equals release 2.0's. Hold at the
fast corner is 1 ps less, and cpu_clk's tree has two more sinks and 7 ps more skew.

.. image:: release_2_1_spares.png
   :alt: release 2.0's layout with its 759 spare cells in red and the 13 that revision 3 joined in black

The picture is drawn by ``flow/spare_picture.py`` (``make rev3-spare-picture``) from the record run's final
DEF and spare list. The 12 spare cells and one tie cell are those of grid group 15 and of groups 29 and 30, which stand beside the
checker, where the register file's flops were placed too.

Mask list
---------

``flow/mask_list.py`` compares release 2.0's GDS with revision 3's layer by layer, by an XOR of the flattened
top cell in tiles, and fails if any base layer differs (every layer but the metals and their vias, MIM,
passivation, text and the boundary). ``make mask-list-bad`` sees it fail on release 2.0's GDS with one inverter
moved a site (Activ, GatPoly, Cont and pSD differ), and ``make mask-list-metal`` pass with one Metal2 box added.
The list of the record run, which the hand-off set holds as ``mask_list.rst``:

.. include:: release_2_1_masks.rst
   :start-line: 5

What failed on the way, or was not run
--------------------------------------

- The ECO script's first run found no decode of ID's address, because instance names keep the netlist's escaped
  brackets. Its queries now match them, before any layout was written.
- The first timing session of the fields' release crashed the timer, which stops when ``-through`` is given a
  net. It names the second delay flop's output pin.
- The first run of release 2.0's own checks on revision 3's layout failed twice: the clock-tree check took the
  two used spare flops for free spares on a clock net, and the spare check's bad case needed a placed layout,
  which an ECO has none of. The clock-tree check now reads the marked list, and revision 3 runs its own bad
  case. Both were mended before the candidate.
- The release run's DRC left out the kit's extra rules, as the sign-off does at a release of over 10,000 cells.
  The record run ran them on both GDS.
- The two delay flops are on no scan chain (see Gate-level plan), and no ATPG was run on revision 3.
- The bench never runs in scan_mode, so the scan bypass of the fields' reset is not simulated, and the sweep
  takes the reset synchroniser as resolving at its first edge (design review weaknesses).
- Revision 3's drawn mutants of the sign-off run in ``make signoff`` and not in CI.
- The hand-off set's ``manifest.tsv`` lists every other file but not ``mask_list.rst``, which is copied in
  after the views are written.
- The floorplan check's note counts the two used spare flops among its 66 spare flops on no chain.
- CI passed six of six steps from a fresh clone of 3b8dd55 with an empty HOME in 16 min 8 s, beside the
  record and release runs, and from a fresh clone of 3c8a679 in 14 min 18 s.
