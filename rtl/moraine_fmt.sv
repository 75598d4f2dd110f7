// Sector format and integrity path between the buffer manager and the read channel.
`include "fmt_sizes.svh"

module moraine_fmt #(
  parameter int HAZARD_ENTRIES = `FMT_HAZARD_ENTRIES
) (
  // CLOCKS, RESETS AND TEST
  input  logic        core_clk,
  input  logic        cpu_clk,
  input  logic        rc_clk,
  input  logic        scan_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,        // also sets bc_full asynchronously
  /* verilator lint_on SYNCASYNCNET */
  input  logic        cpu_rst_n,
  input  logic        rc_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,           // stitched by the scan flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // BUFFER MANAGER WRITE
  input  logic        bm_wr_valid,
  output logic        bm_wr_ready,
  input  logic [63:0] bm_wr_data,
  input  logic [47:0] bm_wr_lba,

  // BUFFER MANAGER READ
  output logic        bm_rd_valid,
  input  logic        bm_rd_ready,
  output logic [63:0] bm_rd_data,
  output logic [47:0] bm_rd_lba,
  output logic        bm_rd_last,
  output logic [7:0]  bm_rd_status,

  // VERDICTS
  output logic        bm_vd_valid,
  output logic [7:0]  bm_vd_index,
  output logic        bm_vd_misdirected,
  output logic        bm_vd_crc_error,

  // NRZ WRITE
  output logic        nrz_tx_valid,
  input  logic        nrz_tx_ready,
  output logic        nrz_tx_start,
  output logic [15:0] nrz_tx_data,

  // NRZ READ
  input  logic        nrz_rx_valid,
  output logic        nrz_rx_ready,
  input  logic        nrz_rx_start,
  input  logic [15:0] nrz_rx_data,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  // BAND CACHE
  input  logic        bc_push,
  input  logic [47:0] bc_start_lba,
  input  logic [7:0]  bc_count,
  input  logic        bc_retire,
  output logic        bc_full
);

  /* verilator lint_off PINCONNECTEMPTY */

  // The scan flow replaces this tie with the chain outputs.
  assign scan_out = 8'h00;

  // CLOCKS AND RESETS
  logic core_gclk;
  logic cpu_gclk;
  logic rc_gclk;
  logic core_rst_n_core;
  logic rc_rst_n_core;
  logic rc_rst_n_rc;
  logic core_rst_n_rc;
  logic rc_rst_n_rc_late;
  logic core_rst_n_rc_late;
  logic cpu_rst_n_cpu;
  logic cpu_rst_n_fields;
  logic core_rst_n_raw;

  fmt_clock_reset u_clock_reset (
    .core_clk           (core_clk),
    .cpu_clk            (cpu_clk),
    .rc_clk             (rc_clk),
    .scan_clk           (scan_clk),
    .core_rst_n         (core_rst_n),
    .cpu_rst_n          (cpu_rst_n),
    .rc_rst_n           (rc_rst_n),
    .scan_mode          (scan_mode),
    .core_gclk          (core_gclk),
    .cpu_gclk           (cpu_gclk),
    .rc_gclk            (rc_gclk),
    .core_rst_n_core    (core_rst_n_core),
    .rc_rst_n_core      (rc_rst_n_core),
    .rc_rst_n_rc        (rc_rst_n_rc),
    .core_rst_n_rc      (core_rst_n_rc),
    .rc_rst_n_rc_late   (rc_rst_n_rc_late),
    .core_rst_n_rc_late (core_rst_n_rc_late),
    .cpu_rst_n_cpu      (cpu_rst_n_cpu),
    .cpu_rst_n_fields   (cpu_rst_n_fields),
    .core_rst_n_raw     (core_rst_n_raw)
  );

  // REGISTER FILE SIGNALS
  logic        ctl_write_enable;
  logic        ctl_band_read;
  logic [15:0] cfg_format;
  logic [7:0]  cfg_band_seq;
  logic        desc_req;
  logic        desc_write;
  logic [7:0]  desc_index;
  logic [63:0] desc_wdata;
  logic        desc_ack;
  logic [63:0] desc_rdata;
  logic        stat_read_mode;
  logic        stat_write_idle;
  logic        stat_bc_full;
  logic        stat_hazard_stall;
  logic [2:0]  stat_banks;
  logic [31:0] stat_write_count;
  logic [6:0]  stat_rd_next;
  logic [7:0]  stat_wlog_next;
  logic [15:0] cnt_misdirected;
  logic [15:0] cnt_crc_error;
  logic [15:0] cnt_framing_error;
  logic [31:0] cnt_sectors_sent;
  logic [31:0] cnt_sectors_read;
  logic        ev_verdict;
  logic        ev_misdirected;
  logic        ev_crc_error;
  logic        ev_framing_error;
  logic        ev_retire_empty;
  logic        ev_push_overflow;
  logic        ev_read_ready;
  logic        ev_band_done;
  logic [15:0] cnt_record_cut;
  logic        ev_record_cut;

  // MODE SIGNALS
  logic       read_mode;
  logic       intake_open;
  logic       sector_busy;
  logic       write_busy;
  logic [2:0] write_banks;
  logic [2:0] read_banks;
  logic       band_done;

  // WRITE PATH SIGNALS
  logic        bank_available;
  logic [47:0] lookup_lba;
  logic        lookup_load;
  logic [47:0] lookup_load_lba;
  logic        lookup_hit;
  logic        word_valid;
  logic        word_first;
  logic [8:0]  word_index;
  logic [63:0] word_data;
  logic [47:0] sector_lba;
  logic [31:0] sector_write_count;
  logic [2:0]  stage_bank;
  logic        stage_alloc;
  logic        stage_done;
  logic [2:0]  stage_done_bank;
  logic        stage_write_valid;
  logic [2:0]  stage_write_bank;
  logic [8:0]  stage_write_addr;
  logic [63:0] stage_write_data;
  logic [2:0]  send_bank;
  logic [63:0] send_header0;
  logic [63:0] send_header1;
  logic [31:0] send_crc;
  logic [2:0]  log_bank;
  logic [47:0] log_lba;
  logic [7:0]  log_band_seq;
  logic        log_req;
  logic        log_lost;
  logic        log_grant;
  logic        drain_read_valid;
  logic [2:0]  drain_read_bank;
  logic [8:0]  drain_read_addr;
  logic        gear_valid;
  logic [63:0] gear_data;
  logic        gear_half;
  logic        gear_first;
  logic        gear_last;
  logic        gear_pop;
  logic        gear_flush;
  logic        write_lost;

  // WRITE ELASTIC BUFFER SIGNALS
  logic        wr_valid;
  logic [15:0] wr_data;
  logic        wr_first;
  logic        wr_last;
  logic        wr_ready;
  logic        tx_record_sent;
  logic        tx_abort;
  logic        tx_stream_valid;
  logic [15:0] tx_stream_data;
  logic        tx_stream_first;
  logic        tx_stream_ready;
  logic        tx_stream_taken;

  // READ ELASTIC BUFFER SIGNALS
  logic        rx_write_valid;
  logic [15:0] rx_write_data;
  logic        rx_write_first;
  logic        rx_write_last;
  logic        rx_write_end;
  logic        rx_write_error;
  logic        rx_write_room;
  logic        rx_write_mark_room;
  logic        rx_write_active;
  logic        rx_slot_ready_rc;
  logic        rx_valid;
  logic [15:0] rx_data;
  logic        rx_first;
  logic        rx_ready;
  logic        rx_end;
  logic        rx_end_error;
  logic        rx_slot_ready;

  // READ PATH SIGNALS
  logic        record_start;
  logic        record_word_valid;
  logic [9:0]  record_word_index;
  logic [63:0] record_word_data;
  logic        crc_valid;
  logic [31:0] crc_data;
  logic        record_end;
  logic        slot_reserved;
  logic [2:0]  arrival_slot;
  logic [47:0] arrival_lba;
  logic [7:0]  arrival_band_seq;
  logic        arrival_last;
  logic [6:0]  arrival_index;
  logic        record_open;
  logic        verdict_valid;
  logic [2:0]  verdict_slot;
  logic [7:0]  verdict_status;
  logic        record_write_valid;
  logic [2:0]  record_write_bank;
  logic [8:0]  record_write_addr;
  logic [63:0] record_write_data;
  logic        check_req;
  logic [6:0]  check_index;
  logic [63:0] check_entry;
  logic        check_grant;
  logic        fetch_req;
  logic        fetch_grant;
  logic        fetch_valid;
  logic        fetch_ready;
  logic [63:0] fetch_entry;
  logic [6:0]  fetch_index;
  logic        release_read_valid;
  logic [2:0]  release_read_bank;
  logic [8:0]  release_read_addr;
  logic [63:0] bank_read_data;

  // REGISTER FILE
  fmt_regs u_regs (
    .clk               (cpu_gclk),
    .test_enable       (scan_en),
    .rst_n             (cpu_rst_n_cpu),
    .fields_rst_n      (cpu_rst_n_fields),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .ctl_write_enable  (ctl_write_enable),
    .ctl_band_read     (ctl_band_read),
    .cfg_format        (cfg_format),
    .cfg_band_seq      (cfg_band_seq),
    .desc_req          (desc_req),
    .desc_write        (desc_write),
    .desc_index        (desc_index),
    .desc_wdata        (desc_wdata),
    .desc_ack          (desc_ack),
    .desc_rdata        (desc_rdata),
    .stat_read_mode    (stat_read_mode),
    .stat_write_idle   (stat_write_idle),
    .stat_bc_full      (stat_bc_full),
    .stat_hazard_stall (stat_hazard_stall),
    .stat_banks        (stat_banks),
    .stat_write_count  (stat_write_count),
    .stat_rd_next      (stat_rd_next),
    .stat_wlog_next    (stat_wlog_next),
    .cnt_misdirected   (cnt_misdirected),
    .cnt_crc_error     (cnt_crc_error),
    .cnt_framing_error (cnt_framing_error),
    .cnt_sectors_sent  (cnt_sectors_sent),
    .cnt_sectors_read  (cnt_sectors_read),
    .cnt_record_cut    (cnt_record_cut),
    .ev_verdict        (ev_verdict),
    .ev_misdirected    (ev_misdirected),
    .ev_crc_error      (ev_crc_error),
    .ev_framing_error  (ev_framing_error),
    .ev_retire_empty   (ev_retire_empty),
    .ev_push_overflow  (ev_push_overflow),
    .ev_read_ready     (ev_read_ready),
    .ev_band_done      (ev_band_done),
    .ev_record_cut     (ev_record_cut)
  );

  // MODE
  fmt_mode_ctrl u_mode_ctrl (
    .clk              (core_gclk),
    .test_enable      (scan_en),
    .rst_n            (core_rst_n_core),
    .ctl_write_enable (ctl_write_enable),
    .ctl_band_read    (ctl_band_read),
    .bm_wr_ready      (bm_wr_ready),
    .sector_busy      (sector_busy),
    .write_busy       (write_busy),
    .write_banks      (write_banks),
    .band_done        (band_done),
    .read_banks       (read_banks),
    .read_mode        (read_mode),
    .intake_open      (intake_open),
    .stat_read_mode   (stat_read_mode),
    .stat_write_idle  (stat_write_idle),
    .stat_banks       (stat_banks),
    .ev_read_ready    (ev_read_ready),
    .ev_band_done     (ev_band_done)
  );

  // WRITE INTAKE
  fmt_wr_ingress u_wr_ingress (
    .clk                (core_gclk),
    .test_enable        (scan_en),
    .rst_n              (core_rst_n_core),
    .bm_wr_valid        (bm_wr_valid),
    .bm_wr_ready        (bm_wr_ready),
    .bm_wr_data         (bm_wr_data),
    .bm_wr_lba          (bm_wr_lba),
    .intake_open        (intake_open),
    .bank_available     (bank_available),
    .lookup_lba         (lookup_lba),
    .lookup_load        (lookup_load),
    .lookup_load_lba    (lookup_load_lba),
    .lookup_hit         (lookup_hit),
    .word_valid         (word_valid),
    .word_first         (word_first),
    .word_index         (word_index),
    .word_data          (word_data),
    .sector_lba         (sector_lba),
    .sector_write_count (sector_write_count),
    .sector_busy        (sector_busy),
    .stat_hazard_stall  (stat_hazard_stall),
    .stat_write_count   (stat_write_count)
  );

  // HAZARD TRACKER
  fmt_hazard #(
    .HAZARD_ENTRIES (HAZARD_ENTRIES)
  ) u_hazard (
    .clk              (core_gclk),
    .rst_n            (core_rst_n_core),
    .rst_n_raw        (core_rst_n_raw),
    .test_enable      (scan_en),
    .bc_push          (bc_push),
    .bc_start_lba     (bc_start_lba),
    .bc_count         (bc_count),
    .bc_retire        (bc_retire),
    .bc_full          (bc_full),
    .stat_bc_full     (stat_bc_full),
    .lookup_lba       (lookup_lba),
    .lookup_load      (lookup_load),
    .lookup_load_lba  (lookup_load_lba),
    .lookup_hit       (lookup_hit),
    .ev_retire_empty  (ev_retire_empty),
    .ev_push_overflow (ev_push_overflow)
  );

  // FRAMER
  fmt_framer u_framer (
    .clk                (core_gclk),
    .rst_n              (core_rst_n_core),
    .test_enable        (scan_en),
    .word_valid         (word_valid),
    .word_first         (word_first),
    .word_index         (word_index),
    .word_data          (word_data),
    .sector_lba         (sector_lba),
    .sector_write_count (sector_write_count),
    .cfg_format         (cfg_format),
    .cfg_band_seq       (cfg_band_seq),
    .stage_bank         (stage_bank),
    .stage_alloc        (stage_alloc),
    .stage_done         (stage_done),
    .stage_done_bank    (stage_done_bank),
    .stage_write_valid  (stage_write_valid),
    .stage_write_bank   (stage_write_bank),
    .stage_write_addr   (stage_write_addr),
    .stage_write_data   (stage_write_data),
    .send_bank          (send_bank),
    .send_header0       (send_header0),
    .send_header1       (send_header1),
    .send_crc           (send_crc),
    .log_bank           (log_bank),
    .log_lba            (log_lba),
    .log_band_seq       (log_band_seq)
  );

  // TX SEQUENCER
  fmt_tx_sequencer u_tx_sequencer (
    .clk              (core_gclk),
    .test_enable      (scan_en),
    .rst_n            (core_rst_n_core),
    .stage_bank       (stage_bank),
    .bank_available   (bank_available),
    .stage_alloc      (stage_alloc),
    .stage_done       (stage_done),
    .stage_done_bank  (stage_done_bank),
    .send_bank        (send_bank),
    .send_header0     (send_header0),
    .send_header1     (send_header1),
    .send_crc         (send_crc),
    .drain_read_valid (drain_read_valid),
    .drain_read_bank  (drain_read_bank),
    .drain_read_addr  (drain_read_addr),
    .read_data        (bank_read_data),
    .gear_valid       (gear_valid),
    .gear_data        (gear_data),
    .gear_half        (gear_half),
    .gear_first       (gear_first),
    .gear_last        (gear_last),
    .gear_pop         (gear_pop),
    .gear_flush       (gear_flush),
    .tx_record_sent   (tx_record_sent),
    .tx_abort         (tx_abort),
    .log_bank         (log_bank),
    .log_req          (log_req),
    .log_lost         (log_lost),
    .log_grant        (log_grant),
    .write_busy       (write_busy),
    .banks_in_use     (write_banks),
    .write_lost       (write_lost),
    .cnt_sectors_sent (cnt_sectors_sent)
  );

  // WRITE GEARBOX
  fmt_wr_gearbox u_wr_gearbox (
    .clk         (core_gclk),
    .test_enable (scan_en),
    .rst_n       (core_rst_n_core),
    .gear_valid  (gear_valid),
    .gear_data   (gear_data),
    .gear_half   (gear_half),
    .gear_first  (gear_first),
    .gear_last   (gear_last),
    .gear_pop    (gear_pop),
    .gear_flush  (gear_flush),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_ready    (wr_ready)
  );

  // WRITE ELASTIC BUFFER
  // The START mark leads the record's first transfer by four core cycles, which
  // covers one rc_clk cycle at 40 MHz, so it crosses first at every zone.
  fmt_elastic #(
    .EXPOSE_DELAY       (4),
    .WRITE_CLEAR_STAGES (8),
    .READ_CLEAR_STAGES  (2),
    .START_FILL         (8),
    .END_GAP            (1'b0),
    .CLOSE_ON_RESET     (1'b0),
    .SENT_AT_TAKE       (1'b1)
  ) u_ebw (
    .scan_mode         (scan_mode),
    .test_enable       (scan_en),
    .write_clk         (core_gclk),
    .write_core_rst_n  (core_rst_n_core),
    .write_rc_rst_n    (rc_rst_n_core),
    .write_valid       (wr_valid),
    .write_data        (wr_data),
    .write_first       (wr_first),
    .write_last        (wr_last),
    .write_end         (1'b0),
    .write_error       (1'b0),
    .write_ready       (wr_ready),
    .write_room        (),
    .write_mark_room   (),
    .write_active      (),
    .write_record_sent (tx_record_sent),
    .write_abort       (tx_abort),
    .write_slot_ready  (),
    .read_clk          (rc_gclk),
    .read_core_rst_n   (core_rst_n_rc),
    .read_rc_rst_n     (rc_rst_n_rc),
    .read_valid        (tx_stream_valid),
    .read_data         (tx_stream_data),
    .read_first        (tx_stream_first),
    .read_ready        (tx_stream_ready),
    .read_end          (),
    .read_end_error    (),
    .read_taken        (tx_stream_taken),
    .read_slot_ready   (1'b0)
  );

  // NRZ WRITE PORT
  fmt_nrz_tx u_nrz_tx (
    .clk          (rc_gclk),
    .test_enable  (scan_en),
    .rc_rst_n     (rc_rst_n_rc),
    .core_rst_n   (core_rst_n_rc),
    .stream_valid (tx_stream_valid),
    .stream_data  (tx_stream_data),
    .stream_first (tx_stream_first),
    .stream_ready (tx_stream_ready),
    .stream_taken (tx_stream_taken),
    .nrz_tx_valid (nrz_tx_valid),
    .nrz_tx_start (nrz_tx_start),
    .nrz_tx_data  (nrz_tx_data),
    .nrz_tx_ready (nrz_tx_ready)
  );

  // NRZ READ PORT
  fmt_nrz_rx u_nrz_rx (
    .clk              (rc_gclk),
    .test_enable      (scan_en),
    .rc_rst_n         (rc_rst_n_rc_late),
    .core_rst_n       (core_rst_n_rc_late),
    .rc_rst_n_early   (rc_rst_n_rc),
    .core_rst_n_early (core_rst_n_rc),
    .nrz_rx_valid     (nrz_rx_valid),
    .nrz_rx_start     (nrz_rx_start),
    .nrz_rx_data      (nrz_rx_data),
    .nrz_rx_ready     (nrz_rx_ready),
    .write_valid      (rx_write_valid),
    .write_data       (rx_write_data),
    .write_first      (rx_write_first),
    .write_last       (rx_write_last),
    .write_end        (rx_write_end),
    .write_error      (rx_write_error),
    .write_room       (rx_write_room),
    .write_mark_room  (rx_write_mark_room),
    .write_active     (rx_write_active),
    .slot_ready       (rx_slot_ready_rc)
  );

  // READ ELASTIC BUFFER
  // Here the writer's clock is the slower one, so two rc_clk cycles of lead suffice.
  // The writing end clears five edges after it freezes, two after its live flag
  // falls, so that the reading end counts the queued marks before the pointer clears.
  fmt_elastic #(
    .EXPOSE_DELAY       (2),
    .WRITE_CLEAR_STAGES (5),
    .READ_CLEAR_STAGES  (8),
    .START_FILL         (0),
    .END_GAP            (1'b1),
    .CLOSE_ON_RESET     (1'b1)
  ) u_ebr (
    .scan_mode         (scan_mode),
    .test_enable       (scan_en),
    .write_clk         (rc_gclk),
    .write_core_rst_n  (core_rst_n_rc_late),
    .write_rc_rst_n    (rc_rst_n_rc_late),
    .write_valid       (rx_write_valid),
    .write_data        (rx_write_data),
    .write_first       (rx_write_first),
    .write_last        (rx_write_last),
    .write_end         (rx_write_end),
    .write_error       (rx_write_error),
    .write_ready       (),
    .write_room        (rx_write_room),
    .write_mark_room   (rx_write_mark_room),
    .write_active      (rx_write_active),
    .write_record_sent (),
    .write_abort       (),
    .write_slot_ready  (rx_slot_ready_rc),
    .read_clk          (core_gclk),
    .read_core_rst_n   (core_rst_n_core),
    .read_rc_rst_n     (rc_rst_n_core),
    .read_valid        (rx_valid),
    .read_data         (rx_data),
    .read_first        (rx_first),
    .read_ready        (rx_ready),
    .read_end          (rx_end),
    .read_end_error    (rx_end_error),
    .read_taken        (1'b0),
    .read_slot_ready   (rx_slot_ready)
  );

  // READ GEARBOX
  fmt_rd_gearbox u_rd_gearbox (
    .clk          (core_gclk),
    .test_enable  (scan_en),
    .rst_n        (core_rst_n_core),
    .rx_valid     (rx_valid),
    .rx_data      (rx_data),
    .rx_first     (rx_first),
    .rx_end       (rx_end),
    .rx_ready     (rx_ready),
    .record_start (record_start),
    .word_valid   (record_word_valid),
    .word_index   (record_word_index),
    .word_data    (record_word_data),
    .crc_valid    (crc_valid),
    .crc_data     (crc_data),
    .record_end   (record_end)
  );

  // CHECKER
  fmt_checker u_checker (
    .clk                (core_gclk),
    .test_enable        (scan_en),
    .rst_n              (core_rst_n_core),
    .record_start       (record_start),
    .word_valid         (record_word_valid),
    .word_index         (record_word_index),
    .word_data          (record_word_data),
    .crc_valid          (crc_valid),
    .crc_data           (crc_data),
    .record_end         (record_end),
    .slot_reserved      (slot_reserved),
    .arrival_slot       (arrival_slot),
    .arrival_lba        (arrival_lba),
    .arrival_band_seq   (arrival_band_seq),
    .arrival_last       (arrival_last),
    .arrival_index      (arrival_index),
    .record_open        (record_open),
    .verdict_valid      (verdict_valid),
    .verdict_slot       (verdict_slot),
    .verdict_status     (verdict_status),
    .record_write_valid (record_write_valid),
    .record_write_bank  (record_write_bank),
    .record_write_addr  (record_write_addr),
    .record_write_data  (record_write_data),
    .check_req          (check_req),
    .check_index        (check_index),
    .check_entry        (check_entry),
    .check_grant        (check_grant),
    .rx_slot_ready      (rx_slot_ready),
    .bm_vd_valid        (bm_vd_valid),
    .bm_vd_index        (bm_vd_index),
    .bm_vd_misdirected  (bm_vd_misdirected),
    .bm_vd_crc_error    (bm_vd_crc_error),
    .write_lost         (write_lost),
    .record_cut         (rx_end & rx_end_error),
    .cnt_misdirected    (cnt_misdirected),
    .cnt_crc_error      (cnt_crc_error),
    .cnt_framing_error  (cnt_framing_error),
    .ev_verdict         (ev_verdict),
    .ev_misdirected     (ev_misdirected),
    .ev_crc_error       (ev_crc_error),
    .ev_framing_error   (ev_framing_error),
    .cnt_record_cut     (cnt_record_cut),
    .ev_record_cut      (ev_record_cut)
  );

  // TRACK BUFFER
  fmt_track_buffer u_track_buffer (
    .clk                (core_gclk),
    .test_enable        (scan_en),
    .rst_n              (core_rst_n_core),
    .stage_write_valid  (stage_write_valid),
    .stage_write_bank   (stage_write_bank),
    .stage_write_addr   (stage_write_addr),
    .stage_write_data   (stage_write_data),
    .record_write_valid (record_write_valid),
    .record_write_bank  (record_write_bank),
    .record_write_addr  (record_write_addr),
    .record_write_data  (record_write_data),
    .drain_read_valid   (drain_read_valid),
    .drain_read_bank    (drain_read_bank),
    .drain_read_addr    (drain_read_addr),
    .release_read_valid (release_read_valid),
    .release_read_bank  (release_read_bank),
    .release_read_addr  (release_read_addr),
    .read_data_valid    (),
    .read_data          (bank_read_data)
  );

  // RELEASE WINDOW
  fmt_reorder u_reorder (
    .clk                (core_gclk),
    .test_enable        (scan_en),
    .rst_n              (core_rst_n_core),
    .read_mode          (read_mode),
    .fetch_req          (fetch_req),
    .fetch_grant        (fetch_grant),
    .fetch_valid        (fetch_valid),
    .fetch_ready        (fetch_ready),
    .fetch_entry        (fetch_entry),
    .fetch_index        (fetch_index),
    .arrival_valid      (),
    .arrival_slot       (arrival_slot),
    .arrival_lba        (arrival_lba),
    .arrival_band_seq   (arrival_band_seq),
    .arrival_last       (arrival_last),
    .arrival_index      (arrival_index),
    .slot_reserved      (slot_reserved),
    .record_open        (record_open),
    .verdict_valid      (verdict_valid),
    .verdict_slot       (verdict_slot),
    .verdict_status     (verdict_status),
    .release_read_valid (release_read_valid),
    .release_read_bank  (release_read_bank),
    .release_read_addr  (release_read_addr),
    .read_data          (bank_read_data),
    .bm_rd_valid        (bm_rd_valid),
    .bm_rd_ready        (bm_rd_ready),
    .bm_rd_data         (bm_rd_data),
    .bm_rd_lba          (bm_rd_lba),
    .bm_rd_last         (bm_rd_last),
    .bm_rd_status       (bm_rd_status),
    .band_done          (band_done),
    .banks_in_use       (read_banks),
    .cnt_sectors_read   (cnt_sectors_read)
  );

  // DESCRIPTOR TABLE
  fmt_desc_table u_desc_table (
    .clk            (core_gclk),
    .test_enable    (scan_en),
    .rst_n          (core_rst_n_core),
    .check_req      (check_req),
    .check_index    (check_index),
    .check_entry    (check_entry),
    .check_grant    (check_grant),
    .fetch_req      (fetch_req),
    .fetch_grant    (fetch_grant),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_entry    (fetch_entry),
    .fetch_index    (fetch_index),
    .log_req        (log_req),
    .log_lba        (log_lba),
    .log_band_seq   (log_band_seq),
    .log_lost       (log_lost),
    .log_grant      (log_grant),
    .desc_req       (desc_req),
    .desc_write     (desc_write),
    .desc_index     (desc_index),
    .desc_wdata     (desc_wdata),
    .desc_ack       (desc_ack),
    .desc_rdata     (desc_rdata),
    .stat_rd_next   (stat_rd_next),
    .stat_wlog_next (stat_wlog_next)
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
