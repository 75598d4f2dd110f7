kind = "block"
kit = "ihp-sg13g2"
# Ceiling on synthesized cells: twice the estimate of about 32,000, since
# synthesis settings alone move the count by half
cells = 64000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "cpu_clk"
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.511]

[[timing.clock]]
name = "rc_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "bm_*"
modes = ["func"]
input_ns = [0.4, 3.4]
output_ns = [-0.5, 3.4]

[[timing.port]]
name = "nrz_*"
modes = ["func"]
input_ns = [0.8, 5.6]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]

[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_nrz_cycles_per_sector"
max = 2058

[[goal]]
figure = "bench_bm_wr_cycles_per_sector"
max = 515

[[goal]]
figure = "bench_bm_rd_cycles_per_sector"
max = 515

# Outline fixed at RTL freeze (8c3e661): 4:1 at 52% utilization gives a core
# of 3,728.16 x 929.88 um and a die of 3,748.32 x 952.56 um
[[goal]]
figure = "die_area_um2"
min = 3570000
max = 3571000
