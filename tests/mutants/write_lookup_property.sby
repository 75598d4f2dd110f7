[tasks]
mutant
bad

[options]
mode bmc
depth 12
multiclock on
aigsmt z3

[engines]
abc bmc3

[script]
read_slang --top write_lookup_pair -I . fmt_clock_gate.sv latch_clock_gate.sv fmt_wr_ingress.sv fmt_wr_ingress_mutant.sv fmt_hazard.sv write_lookup_pair.sv
read_verilog -formal write_lookup_property.v
prep -top write_lookup_property

[files]
fmt_sizes.svh rtl/include/fmt_sizes.svh
fmt_clock_gate.sv rtl/fmt_clock_gate.sv
fmt_wr_ingress.sv rtl/fmt_wr_ingress.sv
fmt_hazard.sv rtl/fmt_hazard.sv
latch_clock_gate.sv tests/mutants/latch_clock_gate.sv
write_lookup_pair.sv tests/mutants/write_lookup_pair.sv
write_lookup_property.v tests/mutants/write_lookup_property.v
mutant: fmt_wr_ingress_mutant.sv build/mutants/m14_pair/fmt_wr_ingress.sv
bad: fmt_wr_ingress_mutant.sv build/mutants/m14_pair_bad/fmt_wr_ingress.sv
