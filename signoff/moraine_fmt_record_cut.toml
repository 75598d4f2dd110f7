include = "signoff/moraine_fmt.limits.toml"
design = "eco/record_cut/design.json"
related_clocks = [["core_clk", "cpu_clk"]]

[files]
synth = "build/record_cut/syn/moraine_fmt.v"
def = "build/record_cut/pnr/final.def"
gds = "build/record_cut/pnr/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# PORT BUDGETS
# Scan ports take 40% of the period of the chain's clock, in both modes.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

# In shift the data ports are timed on scan_clk at 40% of its period.
[[timing.port]]
name = "bm_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "nrz_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "bc_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties scan_out low"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32 bits wide at word-aligned byte addresses, so the two low address bits are ignored"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ebr.write_gray", "u_ebr.read_gray", "u_ebr.mark_write_gray", "u_ebr.mark_read_gray", "u_ebw.write_gray", "u_ebw.read_gray", "u_ebw.mark_write_gray", "u_ebw.mark_read_gray"]
reason = "elastic-buffer and mark-queue pointers, Gray coded, each through a two-stage synchroniser in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ebr.read_slot_ready_held"]
reason = "the core side's slot-ready level, held at least eight core cycles, through a two-stage synchroniser to rc_clk"

[[crossing]]
scheme = "reset"
from = ["u_ebr.read_live", "u_ebr.write_live", "u_ebw.read_live", "u_ebw.write_live"]
reason = "each end's out-of-reset flag reaches the other end through a two-stage synchroniser that opens that end's port"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cpu_rst_n", "rc_rst_n"]
to = ["u_clock_reset.*"]
modes = ["func"]
reason = "reset pins, asserted and released through a three-stage synchroniser on every clock whose registers they clear"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_hazard.bc_full"]
reason = "bc_full is set asynchronously by the pin so that the band cache stops pushing from the assertion of the reset; the register drives only the port and its own release follows the synchronised reset"

[[crossing]]
scheme = "qualified"
from = ["u_ebr.mark_entry", "u_ebw.mark_entry"]
reason = "mark-queue words, written before the mark write pointer that exposes them and read only once that pointer has passed its synchroniser"

# The ECO revision's error flag: the reset pins reach its next state through
# the read channel's in_reset, which only acts while the same pins clear the
# flag and load the mark entries that carry it
[[crossing]]
scheme = "other"
from = ["core_rst_n", "rc_rst_n"]
to = ["u_nrz_rx.record_error", "u_ebr.mark_entry"]
reason = "the reset pins reach the read channel's error flag and the mark entries' error bits only through the load terms of their reset; while that path is live the flag is held in reset, and the mark entries it loads are never read before the mark pointers, also cleared, pass them again"

# EXTRA BENCHES
# A band of twelve, beyond the six the firmware may use, after a band of three
# fills the release window's arrival queue with its head and tail at one entry
# while the head names a slot other than the first
[[extra_bench]]
top = "arrival_queue_tb"
files = ["build/record_cut/tb/moraine_fmt_tb_pkg.sv", "build/record_cut/tests/bench_extra/arrival_queue_tb.sv"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+read_stall=0", "+read_stall=30"]

# RELEASE 1.3.1 GOALS
# The ECO revision keeps release 1.3.1's goals: core_clk's period at most
# 7.692 ns, power at most 24.0 mW and cell area at most 829,000 um2
[[goal]]
figure = "period_core_clk_ns"
max = 7.692

[[goal]]
figure = "power_mw"
max = 24.0

[[goal]]
figure = "cell_area_um2"
max = 829000

# ECO GOALS
# No start cell moves or goes (fill aside), and the ECO adds at most twice
# the cells that the changed logic synthesizes to: 32 registers, one clock
# gate and 185 cells of their cones, 218 in all (make eco-cones)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 436

[[goal]]
figure = "nets_rerouted"

# FROZEN LAYOUT
# Release 1.3.1's final layout of the same make run is the start.
# Kept: ports, pins, pin order and outline (the LEF stays release 1.3.1's),
# placement (no start cell moves or goes), the clock tree (its buffers,
# places and sinks) and the layers above the signal layers (TopMetal1 and
# TopMetal2 with their vias carry only the power grid). Left out: netlist
# and logic, since the change is functional and adds registers, cones and
# three widened terms; base_layers, since new cells stand in the rows where
# fill stood; signal layers Metal1 to Metal5 and their vias, since the
# touched nets are routed again there. The except entries are the sinks
# that the change adds to the clock tree: the 32 new registers, the
# record-cut counter's clock gate and the leaf buffers below it.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "u_checker.cnt_record_cut*", "u_checker.ev_record_cut*", "u_checker.u_record_cut_gate*", "eco_record_cut_clock_leaf_*",
  "u_ebr.captured_error*", "u_ebr.issued_error*", "u_ebr.read_end_error*",
  "u_ebr.mark_entry[9]*", "u_ebr.mark_entry[21]*", "u_ebr.mark_entry[33]*", "u_ebr.mark_entry[45]*",
  "u_ebr.output_entry[16]*", "u_ebr.output_entry[36]*", "u_ebr.output_entry[56]*", "u_ebr.output_entry[76]*",
  "u_nrz_rx.record_error*", "u_regs.irq_status[8]*", "u_regs.irq_enable[8]*", "u_regs.toggles_previous[8]*",
]
reason = "the except entries are the clock-tree sinks that the ECO adds: its 32 new registers (the read channel's error flag through the read buffer, the cut counter and its toggle, and bit 8 of the interrupt status, enable and toggle sample) and the counter's clock gate, on a leaf of core_clk's tree with room under the fanout limit, with the leaf buffers that it drives, one for each group of at most six of its registers"
