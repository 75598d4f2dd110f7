{
  "top": "moraine_fmt",
  "files": [
    "rtl/fmt_clock_gate.sv",
    "rtl/fmt_clock_mux.sv",
    "rtl/fmt_sync.sv",
    "rtl/fmt_reset_sync.sv",
    "rtl/fmt_sram_sp_512x64.sv",
    "rtl/fmt_sram_sp_256x64.sv",
    "rtl/fmt_sram_2p_256x16.sv",
    "rtl/fmt_crc64.sv",
    "rtl/fmt_clock_reset.sv",
    "rtl/fmt_regs.sv",
    "rtl/fmt_mode_ctrl.sv",
    "rtl/fmt_wr_ingress.sv",
    "rtl/fmt_hazard.sv",
    "rtl/fmt_framer.sv",
    "rtl/fmt_tx_sequencer.sv",
    "rtl/fmt_wr_gearbox.sv",
    "rtl/fmt_elastic.sv",
    "rtl/fmt_nrz_tx.sv",
    "rtl/fmt_nrz_rx.sv",
    "rtl/fmt_rd_gearbox.sv",
    "rtl/fmt_checker.sv",
    "rtl/fmt_desc_table.sv",
    "rtl/fmt_track_buffer.sv",
    "rtl/fmt_reorder.sv",
    "rtl/moraine_fmt.sv"
  ],
  "inc": ["rtl/include"],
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
    "files": ["tb/moraine_fmt_tb_pkg.sv", "tb/moraine_fmt_tb.sv"],
    "inc": ["rtl/include"],
    "data": ["tests/cases/crc_vectors.hex"],
    "defines": ["FUNCTIONAL"],
    "timescale": "1ns/1ps",
    "seconds": 8,
    "plusargs": [
      "+test=workload",
      "+test=rate40",
      "+test=hazard",
      "+test=reorder",
      "+test=framing,irq_pairs",
      "+test=overflow",
      "+test=regs,band_ctrl",
      "+test=reset_core,status_reset",
      "+test=reset_rc,tx_stall",
      "+test=reset_cpu",
      "+test=reset_all",
      "+test=errors,wr_ready_hold"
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
