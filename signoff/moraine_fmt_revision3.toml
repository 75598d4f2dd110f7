include = "signoff/moraine_fmt.limits.toml"
design = "eco/revision3/design.json"
related_clocks = [["core_clk", "cpu_clk"]]

[files]
synth = "build/revision3/syn/moraine_fmt.v"
def = "build/revision3/pnr/final.def"
gds = "build/revision3/pnr/final.gds"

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
from = ["u_ebr.g_clear_after_peer.read_linked", "u_ebr.write_live", "u_ebw.read_live", "u_ebw.write_live"]
reason = "each end's out-of-reset flag reaches the other end through a two-stage synchroniser that opens that end's port; the read buffer's core end sends its linked flag, set once it has seen the rc end live, and the rc end's flag also starts the core end's count of records to close and its clear"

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
reason = "mark-queue words, written before the mark write pointer that exposes them and read only once that pointer has passed its synchroniser, also when the read buffer's core end counts the STARTs still queued at an rc reset"

# EXTRA BENCHES
# A band of twelve, beyond the six the firmware may use, after a band of three
# fills the release window's arrival queue with its head and tail at one entry
# while the head names a slot other than the first
[[extra_bench]]
top = "arrival_queue_tb"
files = ["build/revision3/tb/moraine_fmt_tb_pkg.sv", "build/revision3/tests/bench_extra/arrival_queue_tb.sv"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"
plusargs = ["+read_stall=0", "+read_stall=30"]

# RELEASE 2.0 GOALS
# Revision 3 keeps release 2.0's goals at 130 MHz: core_clk's period at most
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

# METAL ONLY
# No cell is added, removed, moved or resized, fill included
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# FROZEN LAYOUT
# Release 2.0's final routed database is the start. Kept: ports, pins, pin
# order and outline (the LEF stays release 2.0's), placement and base layers
# (every cell, fill included, where it was: only wires and vias change) and
# the clock tree. Left out: netlist and logic, since the change is functional
# and rewires cells. The except entries are the two spare flops that the
# change hangs on a cpu_clk leaf as new sinks.
[frozen]
start = "build/pnr/final.def"
keep = ["ports", "clock_tree", "base_layers", "placement", "pins", "pin_order", "outline"]
except = ["spare_29_flop_0", "spare_29_flop_1"]
reason = "the two spare flops that count the cpu_clk edges of the FORMAT and BAND_SEQ reset's delay join the ungated cpu_clk leaf clknet_leaf_18__00568_ as its two new sinks, which it had free under the fanout limit; no clock cell moves or changes and no other sink is added or removed"
