// Sizes that the testbench reads with the RTL.
`ifndef FMT_HAZARD_ENTRIES
`define FMT_HAZARD_ENTRIES 24
`endif
