First routes
============

The first complete run of the layout stages (16-entry netlist, trees as in the clock tree record) reached
global routing with no overflow and detailed routing with 69 violations left, all of one kind:

::

  Violations left: 69 Cut Short on TopVia1.
    3 at ( 831.03 944.79 ) - ( 833.13 945.08 ): pins or wires hemmed in by obstructions or supply wires

Every marker sat on the top row of the core, under a TopMetal1 stripe of VDD. There the horizontal Metal5
stripe lies on the last VDD rail, and the vertical TopMetal1 stripes stopped at that rail. The via from
the Metal5 stripe to TopMetal1 was cut to the stripe's end (1.53 um high instead of 1.8 um), so its cuts
moved 0.135 um against those of the rail's own stacked via at the same place, and the two arrays
overlapped. On every other stripe the two arrays share a centre and their cuts coincide.

The TopMetal1 stripes now run to the die edge, as block pins usually do, and the top via is whole.

===================  ===========  ==========
Detailed route       Before       After
===================  ===========  ==========
Violations           69           0
Antenna nets         0            0
Run time             18 s         18 s
===================  ===========  ==========

Two faults showed only in a trial sign-off on the routed block:

- The sign-off reads the DEF with the flow platform's technology LEF, whose via rule from Metal5 to
  TopMetal1 is named viagen56. The flow had read the kit's copy, which names it viaTop1Array, and every
  layout check stopped at ODB-0421. The flow now reads the platform's LEF and cell views, and keeps the
  kit's SRAM Liberty, whose platform copies give the read data a capacitance limit of 6.4e-14 pF.
- The electrical check found five ports that meet logic with no buffer between: bm_rd_ready,
  nrz_tx_ready, bc_start_lba[45], cpu_rst_n and scan_clk. A first fix buffered only ports that met
  gates; repairs then removed three of those buffers, and the next whole run listed 29 ports, among them
  bc_retire and reg_rdata[0], whose only neighbour is the register at the pin:

  ::

    port  bc_retire  input   0  0  0  logic u_hazard.retire_pin$_DFF_PP0_/D
    port  reg_ack    output  0  0  0  logic u_regs.reg_ack$_DFF_PP0_/Q

  The sign-off counts that register as logic. The clock tree stage now gives every switching port a
  buffer of its own beside the pin (416 of them, the test-mode ports under case analysis aside) and keeps
  them from repair. Setup at the slow corner went from +0.68 to +0.62 ns and fast hold from +0.09 to
  +0.08 ns.

With the first two fixes the trial passed placement, grid, macros, antenna, parasitics, slack, corners,
clocks and routing (setup +0.448 ns, hold +0.060 ns at the sign-off's corners with RC at plus and minus
12%).
