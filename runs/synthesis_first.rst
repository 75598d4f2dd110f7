First synthesis of the whole design
===================================

The RTL of commit 2a5146f, with ``HAZARD_ENTRIES`` 24, synthesized by ``make synth`` in 17 s on four threads.
The netlist has 34,800 cells, 7,838 of them registers, and 1,754,835 um2 with the macros, so about
0.646 mm2 of standard cells. The synthesis tool's layout estimate meets core_clk with 0.04 ns to spare.
Its timing report, which takes wires by fan-out and no repair, shows:

::

    slack   cells  startpoint                     endpoint
    -0.737  30     u_hazard.start_pin[1]          u_hazard.end_transport[47]
    -0.668  24     u_rd_gearbox.word_data[59]     u_checker.u_crc.word_share[13]
    -0.643  24     u_rd_gearbox.word_data[23]     u_checker.u_crc.seed_share[13]
    -0.616  29     u_framer.u_crc.crc[16]         u_framer.u_crc.crc[12]
    -0.463  26     u_checker.u_crc.crc[31]        u_checker.u_crc.crc[8]
    -0.462  16     bm_rd_ready (port)             u_reorder.cnt_sectors_read[31]
    -0.407  47     u_hazard.start_transport[1]    u_hazard.lookup_hit

The first is the 49-bit sum of start and count of a band-cache push, then come the word and seed shares
and the state feedback of the two CRC units, a port input into the enable of a 32-bit counter, and the
one-cycle range lookup.

187 endpoints fail in that report, with a total of -52.5 ns. The paths go to the RTL authors as they stand;
we change no setting for them.

Crossings
---------

We timed the netlist in OpenSTA with the functional constraints and listed every path between rc_clk and
core_clk and between rc_clk and cpu_clk. All of them, in both directions, end under the bounds that the
constraints set by name (first stages of the synchronisers and the mark entries of both elastic buffers);
none is timed as a synchronous path, and no hold check crosses. The reset nets are left unbuffered by
synthesis, so their recovery paths are not judged at this stage.

Equivalence
-----------

``make equivalence-synth`` proved the netlist equivalent to the RTL in about 90 s: mode replace, registers
free, scan_en held at 0, control-pulse rule off, the nine macros compared at their pins. The RTL reads some
six-entry arrays at indexes that can pass their end (framer, tx sequencer, reorder), which the reference
writes as x, so the job lets the netlist take any value there (``golden_x: dont_care``); the script prints
that assumption with the verdict.

The layout's placed netlist of this synthesis, with the scan flops swapped in and the eight chains stitched,
was proved equivalent as well by ``make equivalence``, in 11 s, with scan_out taken off both designs.

Early sign-off
--------------

The project's sign-off configuration does not exist yet, so we ran ``signoff run --early`` on the netlist
with a private configuration that holds the locked limits and both modes. lock, constrained and exceptions
passed (14 exceptions, each with a reason, each matching paths, none blanket). sdc failed in shift: the
data ports have delays on scan_clk there, and the limits give them a budget only in func. With port
budgets added for the scan ports (40% of their clock in both modes) and for the data ports in shift
(16 ns), sdc passed too and the verdict was PARTIAL. Those entries are not in the project yet. The scan
ports are not judged until the chains are stitched.
