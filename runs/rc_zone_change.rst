rc_clk changes between zones
============================

The read channel changes rc_clk between 40 and 80 MHz from one disk zone to the next, and the integration
notes (section "Changing rc_clk between zones") allow a change or a stop only between records, with nrz_tx_valid
low, no record open on nrz_rx and nrz_rx_ready high. No bench run tested this before. Every run kept rc_clk at
12.5 ns, or at 25.0 ns in rate40.

We added the run ``+test=zone`` to the bench at 32aaa48. The rc_clk generator now takes a new period only at a
rising edge and stops only after a falling edge, so no phase is shorter than the half period of either zone.
With a fixed period it makes the same edges as before, and the rate40 and workload logs of the simulator are
identical to those made before the change.

Sequence
--------

Each zone writes two sectors back to back over nrz_tx and reads a band back through the read channel model.
The change is made inside the band, after its first record has closed and been judged, while nrz_rx_ready is
high for the next record. The bench holds the read channel model back until then. The last records of the band
and the next write sectors then run at the new period.

======  ===========  =========================================  ================  ===================
Zone    rc_clk (ns)  Change (time, rc_clk edge)                 Descriptors read  nrz_tx edges/record
======  ===========  =========================================  ================  ===================
0       12.5         start                                      0                 2058
1       25.0         83.4 us, edge 6673, after descriptor 0     1, 2              2058
2       17.5         304.9 us, edge 15532, after descriptor 2   3, 4, 5           2058
3       20.0         503.4 us, edge 26701, after descriptor 5   6, 7              2058
4       12.5         683.3 us, edge 35696, after descriptor 7   8                 2058
======  ===========  =========================================  ================  ===================

The zone of 17.5 ns also holds the stop. After descriptor 3 has closed and been judged, and with nrz_rx_ready
high, rc_clk stays low for 3 us and then restarts. Descriptor 4, the following write sectors and the later bands pass.
At the end the run checks the read descriptors, the write log, the counters and the interrupts as the other
runs do. From the simulator's log:

.. code-block:: text

     83422.1 ns  rc_clk 25.0 ns from edge 6673, after descriptor 0 (was 12.5 ns)
    252104.5 ns  rc_clk 25.0 ns: nrz_cycles_per_sector 2058
    304897.0 ns  rc_clk 17.5 ns from edge 15532, after descriptor 2 (was 25.0 ns)
    344104.5 ns  rc_clk stopped low after descriptor 3, 3008.8 ns to the next rising edge 17601
    466377.8 ns  rc_clk 17.5 ns: nrz_cycles_per_sector 2058
    774610.0 ns  rc_clk 12.5 ns: nrz_cycles_per_sector 2058
    781596.7 ns  13904 checks, 0 mismatches
   BENCH PASS

The per-zone counts are notes, not FIGURE lines, so the run adds nothing to the bench's figures.

Results
-------

========================================  ========================================  ===========
Run                                       Result                                    Time
========================================  ========================================  ===========
simulator, zone                           pass, 13,904 checks, 782 us simulated     5.5 s
simulator, zone, stop in record (N = 8)   fail, ends at the watchdog                15.3 s
Verilator in the sign-off's bench check   pass, all 13 runs                         1.45 s run
sign-off's design check, 13 runs listed   fail, "13 runs (at most 12)"              2 s
========================================  ========================================  ===========

The simulator runs were made with ``tools/sim.py --only +test=zone --threads 4``. The sign-off's bench check
took 143 s with four jobs, most of it to build the bench. The zone run took 1.45 s of Verilator's time against
0.14 to 1.63 s for the other twelve, and it applied an average rc_clk period of 18.75 ns.

The design check allows twelve bench runs, and the list already holds twelve. We therefore left
``+test=zone`` out of design.json and run it as a simulation of its own: ``make zone-sim`` runs it, and
``make zone-sim-bad`` runs the failing variant below and requires the run to fail on nrz_rx_ready stuck low.
Both run in ``make signoff`` and in CI's simulation step. The sign-off's bench check does not run the zone
run, and its Verilator pass above was made with the list edited for that check only.

Failing variant
---------------

``+zone_stop_in_record=N`` stops rc_clk for 2 us, N edges after the start of descriptor 3, while nrz_rx_ready
is low. The checker's slot-ready level then drops for its hold-off of 8 core cycles (68 ns) and rises again
while rc_clk is stopped, so fmt_nrz_rx never sees it low, and nrz_rx_ready stays low until a reset. With N = 8:

.. code-block:: text

    305072.0 ns  rc_clk stops 8 edges into the record of descriptor 3, nrz_rx_ready 0
    607092.1 ns  MISMATCH  the NRZ ports were not idle after descriptor 3 within 300 us (nrz_rx_ready 0)
    910114.7 ns  MISMATCH  band not done after 300 us (2 releases left, 1 records unsent)
   2500000.0 ns  MISMATCH  watchdog: the run did not finish
   BENCH FAIL

The stop must fall after the record's first transfer has reached the core side and before the low level has
reached the rc side. With N = 6 and 8 the run fails. With N = 2 and 4 the first transfer has not crossed yet,
and with N = 12 the rc side has already seen the low level, so those runs pass. The variant is kept out of
design.json.

What was not checked
--------------------

* The run is functional only. The block is timed at 80 MHz, and the zones of 25.0, 17.5 and 20.0 ns are not
  timed separately.
* The generator is glitch-free by construction. No bench monitor measures the phases of rc_clk.
* Every change and the stop are made in read mode, between read records. A change between write records in
  write mode, where nrz_rx_ready is low throughout, is not simulated. Write sectors run in every zone, but the
  zone changes only during a band read.
* Coverage, mutants and the netlist runs were not repeated with the zone run, since it is not listed.
