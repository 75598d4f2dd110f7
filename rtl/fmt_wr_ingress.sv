// Buffer-manager write port: pin registers, word count, and the sector LBA on its way to the hazard lookup.
module fmt_wr_ingress (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // buffer-manager write port
  input  logic        bm_wr_valid,
  output logic        bm_wr_ready,
  input  logic [63:0] bm_wr_data,
  input  logic [47:0] bm_wr_lba,

  // conditions for a new sector
  input  logic        intake_open,       // write mode, write enabled, no band read pending
  input  logic        bank_available,    // a bank is free for staging

  // hazard lookup
  output logic [47:0] lookup_lba,
  output logic        lookup_load,       // lookup_lba loads at this edge
  output logic [47:0] lookup_load_lba,   // the value it loads
  input  logic        lookup_hit,

  // words to the framer
  output logic        word_valid,
  output logic        word_first,
  output logic [8:0]  word_index,
  output logic [63:0] word_data,
  output logic [47:0] sector_lba,        // valid with the first word
  output logic [31:0] sector_write_count,

  // status
  output logic        sector_busy,       // a sector has been started and not completed
  output logic        stat_hazard_stall,
  output logic [31:0] stat_write_count
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // PIN REGISTERS
  logic        valid_pin;
  logic        ready_offered;              // bm_wr_ready at the edge that sampled valid_pin
  logic [63:0] data_pin;
  logic [47:0] lba_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pin <= 1'b0;
      ready_offered <= 1'b0;
    end else begin
      valid_pin <= bm_wr_valid;
      ready_offered <= bm_wr_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_pin <= bm_wr_data;
    lba_pin <= bm_wr_lba;
  end

  // WORD COUNT
  logic       taken;
  logic [8:0] word_count;                  // index of the word a transfer carries
  logic [8:0] next_index;
  logic       word_count_clk;

  assign taken = valid_pin && ready_offered;
  assign next_index = word_count + 9'(taken);

  fmt_clock_gate u_word_count_gate (
    .clk         (clk),
    .enable      (taken || in_reset),
    .test_enable (test_enable),
    .gclk        (word_count_clk)
  );

  always_ff @(posedge word_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else begin
      word_count <= word_count + 1'b1;
    end
  end

  assign word_valid = taken;
  assign word_first = taken && (word_count == '0);
  assign word_index = word_count;
  assign word_data = data_pin;
  assign sector_lba = lba_pin;
  assign sector_busy = taken || (word_count != '0);

  // LOOKUP
  // The LBA passes the pin register and this second stage, as a band-cache
  // push does, and is compared while the sector waits.
  logic lookup_armed;                      // lookup_hit belongs to this sector
  logic lookup_passed;
  logic pass;

  assign pass = lookup_passed || (lookup_armed && !lookup_hit);

  // first word, shared with the write count
  logic sector_clk;

  assign lookup_load = word_first || in_reset;
  assign lookup_load_lba = lba_pin;

  fmt_clock_gate u_sector_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (test_enable),
    .gclk        (sector_clk)
  );

  always_ff @(posedge sector_clk) begin
    lookup_lba <= lba_pin;
  end

  logic lookup_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_started <= 1'b0;
      lookup_armed <= 1'b0;
      lookup_passed <= 1'b0;
    end else begin
      lookup_started <= word_first;

      if (lookup_started) begin
        lookup_armed <= 1'b1;
      end else if (pass) begin
        lookup_armed <= 1'b0;
      end

      if (taken && (word_count == 9'd511)) begin
        lookup_passed <= 1'b0;
      end else if (lookup_armed && !lookup_hit) begin
        lookup_passed <= 1'b1;
      end
    end
  end

  assign stat_hazard_stall = lookup_armed && lookup_hit;

  // READY
  // bm_wr_ready is set a cycle before the word it offers, without knowing
  // whether the word now offered is taken, so it is high only when both the
  // next index and the one after it may be taken. A first word is offered for
  // one cycle at a time, which gives the three idle cycles of the lookup.
  // Word 511 is the exception. When no word 0 may follow, bm_wr_valid at the
  // pin decides whether word 511 is taken at this edge, so that bm_wr_ready
  // stays high until it is and falls with it.
  logic first_ok;
  logic last_offered;
  logic ready_next;

  assign first_ok = intake_open && bank_available;
  assign last_offered = bm_wr_valid && bm_wr_ready;

  always_comb begin
    if (next_index == '0) begin
      ready_next = first_ok && !bm_wr_ready;
    end else if (next_index == 9'd511) begin
      ready_next = pass && (!last_offered || first_ok);
    end else begin
      ready_next = pass;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_wr_ready <= 1'b0;
    end else begin
      bm_wr_ready <= ready_next;
    end
  end

  // WRITE COUNT
  always_ff @(posedge sector_clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_write_count <= '0;
    end else begin
      stat_write_count <= stat_write_count + 1'b1;
    end
  end

  assign sector_write_count = stat_write_count;

endmodule
