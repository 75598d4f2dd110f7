// Sends staged banks in intake order through the write gearbox and logs each sector once it has left.
module fmt_tx_sequencer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // staging
  output logic [2:0]  stage_bank,
  output logic        bank_available,
  input  logic        stage_alloc,
  input  logic        stage_done,
  input  logic [2:0]  stage_done_bank,

  // header and CRC of the bank being sent
  output logic [2:0]  send_bank,
  input  logic [63:0] send_header0,
  input  logic [63:0] send_header1,
  input  logic [31:0] send_crc,

  // track-buffer reads
  output logic        drain_read_valid,
  output logic [2:0]  drain_read_bank,
  output logic [8:0]  drain_read_addr,
  input  logic [63:0] read_data,

  // write gearbox
  output logic        gear_valid,
  output logic [63:0] gear_data,
  output logic        gear_half,         // CRC: two transfers from bits [63:32]
  output logic        gear_first,
  output logic        gear_last,
  input  logic        gear_pop,
  output logic        gear_flush,

  // write elastic buffer
  input  logic        tx_record_sent,
  input  logic        tx_abort,

  // write log
  output logic [2:0]  log_bank,
  output logic        log_req,
  output logic        log_lost,
  input  logic        log_grant,

  // status
  output logic        write_busy,        // a bank is held by the write direction
  output logic [2:0]  banks_in_use,
  output logic        write_lost,        // a sector logged as lost
  output logic [31:0] cnt_sectors_sent
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int BANKS = 6;
  localparam int DEPTH = 4;              // gearbox queue entries

  typedef enum logic [2:0] {
    BANK_FREE    = 3'd0,
    BANK_STAGING = 3'd1,
    BANK_STAGED  = 3'd2,
    BANK_SENDING = 3'd3,
    BANK_SENT    = 3'd4,                 // in the elastic buffer, not yet reported sent
    BANK_LOG     = 3'd5
  } bank_state_t;

  // Banks are taken, sent, reported and logged in one order, so each step
  // keeps a pointer that goes round the six banks.
  /* verilator lint_off MULTIDRIVEN */
  bank_state_t      bank_state [BANKS];  // each bank under its own gated clock
  /* verilator lint_on MULTIDRIVEN */
  logic [BANKS-1:0] bank_lost;
  logic [2:0]       alloc_pointer;
  logic [2:0]       send_pointer;
  logic [2:0]       sent_pointer;
  logic [2:0]       log_pointer;

  function automatic logic [2:0] following(input logic [2:0] pointer);
    return (pointer == 3'(BANKS - 1)) ? 3'd0 : pointer + 3'd1;
  endfunction

  assign stage_bank = alloc_pointer;
  assign bank_available = (bank_state[alloc_pointer] == BANK_FREE);

  // RECORD ISSUE
  // Entry 0 and 1 are the headers, 2 to 513 the data words, 514 the CRC.
  logic       sending;
  logic [9:0] entry;
  logic [2:0] reserved;                    // entries in flight and queued
  logic       issue;
  logic       issue_end;
  logic       send_start;
  logic       sent_apply;

  assign send_start = !sending && (bank_state[send_pointer] == BANK_STAGED);
  assign issue = sending && (reserved < 3'(DEPTH)) && !tx_abort;
  assign issue_end = issue && (entry == 10'd514);
  assign sent_apply = tx_record_sent && (bank_state[sent_pointer] == BANK_SENT);

  assign drain_read_valid = issue && (entry >= 10'd2) && (entry <= 10'd513);
  assign drain_read_bank = send_pointer;
  assign drain_read_addr = 9'(entry - 10'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending <= 1'b0;
    end else if (tx_abort || issue_end) begin
      sending <= 1'b0;
    end else if (send_start) begin
      sending <= 1'b1;
    end
  end

  logic entry_clk;

  fmt_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (send_start || issue || in_reset),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= '0;
    end else if (send_start) begin
      entry <= '0;
    end else begin
      entry <= entry + 1'b1;
    end
  end

  // ENTRY TAGS
  // Bank data comes four cycles after the request, and the header and CRC
  // entries travel the same way so the order holds.
  typedef enum logic [1:0] {
    KIND_HEADER0 = 2'd0,
    KIND_HEADER1 = 2'd1,
    KIND_DATA    = 2'd2,
    KIND_CRC     = 2'd3
  } kind_t;

  logic [3:0] tag_valid;
  kind_t      tag_kind [4];
  logic [2:0] tag_bank [4];
  kind_t      issue_kind;

  always_comb begin
    if (entry == 10'd0) begin
      issue_kind = KIND_HEADER0;
    end else if (entry == 10'd1) begin
      issue_kind = KIND_HEADER1;
    end else if (entry == 10'd514) begin
      issue_kind = KIND_CRC;
    end else begin
      issue_kind = KIND_DATA;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      for (int stage = 0; stage < 4; stage++) begin
        tag_kind[stage] <= KIND_HEADER0;
        tag_bank[stage] <= '0;
      end
    end else begin
      tag_valid <= tx_abort ? 4'b0 : {tag_valid[2:0], issue};
      tag_kind[0] <= issue_kind;
      tag_bank[0] <= send_pointer;
      for (int stage = 1; stage < 4; stage++) begin
        tag_kind[stage] <= tag_kind[stage-1];
        tag_bank[stage] <= tag_bank[stage-1];
      end
    end
  end

  // the header and CRC registers are read as the entry arrives
  assign send_bank = tag_bank[3];

  logic reserved_clk;

  fmt_clock_gate u_reserved_gate (
    .clk         (clk),
    .enable      (tx_abort || (issue != gear_pop) || in_reset),
    .test_enable (test_enable),
    .gclk        (reserved_clk)
  );

  always_ff @(posedge reserved_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (tx_abort) begin
      reserved <= '0;
    end else if (issue) begin
      reserved <= reserved + 1'b1;
    end else begin
      reserved <= reserved - 1'b1;
    end
  end

  always_comb begin
    case (tag_kind[3])
      KIND_HEADER0: gear_data = send_header0;
      KIND_HEADER1: gear_data = send_header1;
      KIND_CRC:     gear_data = {send_crc, 32'h0};
      default:      gear_data = read_data;
    endcase
  end

  assign gear_valid = tag_valid[3];
  assign gear_half = (tag_kind[3] == KIND_CRC);
  assign gear_first = (tag_kind[3] == KIND_HEADER0);
  assign gear_last = (tag_kind[3] == KIND_CRC);
  assign gear_flush = tx_abort;

  // BANK STATES
  // An abort drops every record that has entered the elastic buffer and has
  // not been reported sent, the one being sent included.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic alloc_hit;
    logic done_hit;
    logic start_hit;
    logic sent_hit;
    logic abort_hit;
    logic end_hit;
    logic free_hit;
    logic state_clk;

    assign alloc_hit = stage_alloc && (alloc_pointer == 3'(bank));
    assign done_hit = stage_done && (stage_done_bank == 3'(bank));
    assign start_hit = send_start && (send_pointer == 3'(bank));
    assign sent_hit = sent_apply && (sent_pointer == 3'(bank));
    assign abort_hit = tx_abort && ((bank_state[bank] == BANK_SENDING) || (bank_state[bank] == BANK_SENT));
    assign end_hit = issue_end && (send_pointer == 3'(bank));
    assign free_hit = log_grant && (log_pointer == 3'(bank));

    fmt_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (alloc_hit || done_hit || start_hit || sent_hit || abort_hit || end_hit || free_hit || in_reset),
      .test_enable (test_enable),
      .gclk        (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_state[bank] <= BANK_FREE;
      end else if (alloc_hit) begin
        bank_state[bank] <= BANK_STAGING;
      end else if (done_hit) begin
        bank_state[bank] <= BANK_STAGED;
      end else if (start_hit) begin
        bank_state[bank] <= BANK_SENDING;
      end else if (sent_hit || abort_hit) begin
        bank_state[bank] <= BANK_LOG;
      end else if (end_hit) begin
        bank_state[bank] <= BANK_SENT;
      end else begin
        bank_state[bank] <= BANK_FREE;
      end
    end

    // lost flag, set by an abort and cleared by a report
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_lost[bank] <= 1'b0;
      end else if (!(alloc_hit || done_hit || start_hit)) begin
        if (sent_hit) begin
          bank_lost[bank] <= 1'b0;
        end else if (abort_hit) begin
          bank_lost[bank] <= 1'b1;
        end
      end
    end
  end

  // POINTERS
  // After an abort the report pointer moves past every dropped record, so it
  // meets the send pointer again.
  logic alloc_clk;
  logic send_clk;
  logic sent_clk;
  logic log_clk;

  fmt_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (stage_alloc || in_reset),
    .test_enable (test_enable),
    .gclk        (alloc_clk)
  );

  always_ff @(posedge alloc_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
    end else begin
      alloc_pointer <= following(alloc_pointer);
    end
  end

  fmt_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (tx_abort || issue_end || in_reset),
    .test_enable (test_enable),
    .gclk        (send_clk)
  );

  always_ff @(posedge send_clk or negedge rst_n) begin
    if (!rst_n) begin
      send_pointer <= '0;
    end else if (tx_abort) begin
      send_pointer <= sending ? following(send_pointer) : send_pointer;
    end else begin
      send_pointer <= following(send_pointer);
    end
  end

  fmt_clock_gate u_sent_gate (
    .clk         (clk),
    .enable      (tx_abort || sent_apply || in_reset),
    .test_enable (test_enable),
    .gclk        (sent_clk)
  );

  always_ff @(posedge sent_clk or negedge rst_n) begin
    if (!rst_n) begin
      sent_pointer <= '0;
    end else if (tx_abort) begin
      sent_pointer <= sending ? following(send_pointer) : send_pointer;
    end else begin
      sent_pointer <= following(sent_pointer);
    end
  end

  fmt_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (log_grant || in_reset),
    .test_enable (test_enable),
    .gclk        (log_clk)
  );

  always_ff @(posedge log_clk or negedge rst_n) begin
    if (!rst_n) begin
      log_pointer <= '0;
    end else begin
      log_pointer <= following(log_pointer);
    end
  end

  // WRITE LOG
  assign log_bank = log_pointer;
  assign log_req = (bank_state[log_pointer] == BANK_LOG);
  assign log_lost = bank_lost[log_pointer];

  // STATUS
  logic [2:0] held_count;

  always_comb begin
    held_count = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      held_count = held_count + 3'(bank_state[bank] != BANK_FREE);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_in_use <= '0;
      write_busy <= 1'b0;
      write_lost <= 1'b0;
    end else begin
      banks_in_use <= held_count;
      write_busy <= (held_count != '0) || stage_alloc;
      write_lost <= log_grant && log_lost;
    end
  end

  logic sent_count_clk;

  fmt_clock_gate u_sent_count_gate (
    .clk         (clk),
    .enable      (log_grant && !log_lost || in_reset),
    .test_enable (test_enable),
    .gclk        (sent_count_clk)
  );

  always_ff @(posedge sent_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sectors_sent <= '0;
    end else begin
      cnt_sectors_sent <= cnt_sectors_sent + 1'b1;
    end
  end

endmodule
