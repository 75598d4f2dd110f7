{
  "top": "moraine_fmt",
  "files": [
    "build/revision3/rtl/fmt_clock_gate.sv",
    "build/revision3/rtl/fmt_clock_mux.sv",
    "build/revision3/rtl/fmt_sync.sv",
    "build/revision3/rtl/fmt_reset_sync.sv",
    "build/revision3/rtl/fmt_sram_sp_512x64.sv",
    "build/revision3/rtl/fmt_sram_sp_256x64.sv",
    "build/revision3/rtl/fmt_sram_2p_256x16.sv",
    "build/revision3/rtl/fmt_crc64.sv",
    "build/revision3/rtl/fmt_clock_reset.sv",
    "build/revision3/rtl/fmt_regs.sv",
    "build/revision3/rtl/fmt_mode_ctrl.sv",
    "build/revision3/rtl/fmt_wr_ingress.sv",
    "build/revision3/rtl/fmt_hazard.sv",
    "build/revision3/rtl/fmt_framer.sv",
    "build/revision3/rtl/fmt_tx_sequencer.sv",
    "build/revision3/rtl/fmt_wr_gearbox.sv",
    "build/revision3/rtl/fmt_elastic.sv",
    "build/revision3/rtl/fmt_nrz_tx.sv",
    "build/revision3/rtl/fmt_nrz_rx.sv",
    "build/revision3/rtl/fmt_rd_gearbox.sv",
    "build/revision3/rtl/fmt_checker.sv",
    "build/revision3/rtl/fmt_desc_table.sv",
    "build/revision3/rtl/fmt_track_buffer.sv",
    "build/revision3/rtl/fmt_reorder.sv",
    "build/revision3/rtl/moraine_fmt.sv"
  ],
  "inc": ["build/revision3/rtl/include"],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.692, "target_ns": 7.692},
    {"port": "cpu_clk", "period_ns": 15.384, "target_ns": 15.384},
    {"port": "rc_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cpu_rst_n", "active": "low", "sync": false},
    {"port": "rc_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "moraine_fmt_tb",
    "files": ["build/revision3/tb/moraine_fmt_tb_pkg.sv", "build/revision3/tb/moraine_fmt_tb.sv"],
    "inc": ["build/revision3/rtl/include"],
    "data": ["tests/cases/crc_vectors.hex"],
    "defines": ["FUNCTIONAL"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=rate40",
      "+test=hazard",
      "+test=reorder",
      "+test=framing",
      "+test=overflow",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_rc",
      "+test=reset_cpu",
      "+test=reset_all",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/moraine_fmt_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_nrz_cycles_per_sector", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
