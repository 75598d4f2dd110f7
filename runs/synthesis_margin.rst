Synthesis margin
================

The first full synthesis met the clock by the synthesis tool's own layout estimate, with 0.09 ns to spare,
and missed it by 1.08 ns in its timing report, which takes wires by fan-out and no repair. The tool trades
every spare picosecond for area, so its 49-bit range compares and the start-plus-count sum of the hazard
tracker came out as ripple chains of 35 to 47 cells. Placement adds wire along the hazard table, so a
netlist built to a few tens of picoseconds would start layout late.

We gave synthesis a 5% late derate of its own on top of the constraints' 5%, in the synthesis script. The
constraints stay the same for every tool.

Both runs used the RTL of the working tree at about commit 4e6bcd8, in a scratch copy with the two top-level
connections removed that did not elaborate then (``rc_rst_n`` of the read gearbox and the checker), and
``HAZARD_ENTRIES`` 24.

================  ==========  ===========  ========  ==========================================
Run               WNS (ns)    TNS (ns)     Cells     Area (um2, with macros)
================  ==========  ===========  ========  ==========================================
No margin         -1.081      -141.392     34,459    1,753,643
5% margin         -0.545      -37.445      34,933    1,756,074
================  ==========  ===========  ========  ==========================================

The margin costs 474 cells (1.4%) and 2,431 um2 (0.4% of the cell area) and halves the worst slack. Worst
paths before, from the timing report::

    -1.081  u_hazard.start_pin[0]           -> u_hazard.end_transport[47]       35 cells
    -1.074  bm_rd_ready (port)              -> u_reorder.cnt_sectors_read[30]   19 cells
    -1.068  u_checker.u_crc.crc[26]         -> u_checker.u_crc.crc[26]          29 cells
    -0.958  u_wr_ingress.lookup_lba[2]      -> u_hazard.lookup_hit              47 cells

Not checked here: placement of either netlist. The layout's own runs decide whether the margin is enough.
