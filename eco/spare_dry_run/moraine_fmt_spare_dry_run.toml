include = "signoff/moraine_fmt.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cpu_clk"]]

# A scratch layout, not a release: the final layout with one spare group
# joined by metal alone
[files]
synth = "build/syn/moraine_fmt.v"
def = "build/spare_dry_run/final.def"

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

# METAL ONLY
[frozen]
start = "build/pnr/final.def"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only ECO on spares: every cell, fill among them, stays where it was, and only wires and vias change"
