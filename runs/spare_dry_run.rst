Spare cells dry run
===================

This run proves the spare scheme before release 2.0 and is not a release. We took the final layout of the
working run at commit cd53429 (``spare_cells.rst``), joined one spare flop and three spare gates by metal alone
in a scratch copy, and ran the sign-off's frozen and routing checks on it under a scratch configuration.
``make -f eco/spare_dry_run/dry_run.mk`` runs it all.

What was joined
---------------

Group 16 stands beside the descriptor table, about (778, 580) um. The script picks the nearest net with a free
load of each kind. Every pin below left its group's tie, and three new nets join the spares to each other.

================ ======= ==================================== ==============================================
Spare            Pin     Joined to                            Kind
================ ======= ==================================== ==============================================
spare_16_flop_0  CLK     ``clknet_leaf_108__00552_``          Ungated leaf of core_clk's tree, 65.7 um away
spare_16_flop_0  RESET_B ``net3790``                          Core reset net, 4.7 um away
spare_16_flop_0  SCE     ``scan_enable_buffer_0_211_net``     Scan enable net held free for the group
spare_16_flop_0  D       ``spare_16_dry_run_data``            Output of the NAND2
spare_16_nand2_0 A       ``u_desc_table.stat_rd_next[0]``     Register output
spare_16_nand2_0 B       ``u_desc_table.launch_data[2]``      Register output
spare_16_inv_0   A       ``spare_16_dry_run_state``           Output of the spare flop
spare_16_xnor2_0 A       ``spare_16_dry_run_inverted``        Output of the inverter
spare_16_xnor2_0 B       ``u_desc_table.desc_rdata[0]``       Register output
================ ======= ==================================== ==============================================

The flop's scan data input stays tied, so it is on no chain, and the XNOR2's output is left unloaded, so the
function of the block does not change. No cell was added, moved or removed. The touched nets lost their wires
and were routed again, and the router left no violation.

Sign-off
--------

The sign-off's frozen and routing checks passed on the scratch layout (``signoff run
eco/spare_dry_run/moraine_fmt_spare_dry_run.toml --only frozen,routing -j 4 --out build/signoff/spare_dry_run``)::

    PASS  frozen       4 of 4 items passed, 125 s
    PASS  routing      6 of 6 items passed, 538 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PARTIAL moraine_fmt_spare_dry_run (not signed off): 2 passed; not run: lock, design, ...

The frozen items base_layers, placement, pins and outline each read 0 changes, with 0 cells added, removed,
resized or moved. The sign-off counts 14 nets routed again, the script's 12 and two that the router moved
besides. Routing found 0 of 32,898 signal nets open, 0 rule violations and 0 shorts, with no net above Metal5.

On release 2.0's layout
-----------------------

We ran the dry run again on the final layout of release 2.0 (the final DEF of its record run at cb7b3f0, MD5
c68041a751fe, with the dry run's scripts as they stand at commit 9f73dec). The script picked group 16 again, now at
(767, 580) um beside the checker, and joined its flop to ``clknet_leaf_87__00552_`` (111.7 um away), the core
reset net ``net4824`` (46.1 um) and the enable net held for it (7.1 um), and the NAND2 and XNOR2 to three
checker registers. 12 nets were routed again, with no cell added, moved or removed and no router violation::

    PASS  frozen       4 of 4 items passed, 120 s
    PASS  routing      6 of 6 items passed, 397 s

What was not run
----------------

Only the frozen and routing checks were run on the scratch layout. Its timing, DRC on a GDS and LVS were not
run, and no GDS was written. The spare check would now fail on group 16, whose joined pins left their ties, as
it should on a layout that has used its spares.
