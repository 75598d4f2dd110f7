// Checks each read record against its tag, CRC and descriptor, stores its data and gives the verdict.
module fmt_checker (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // record words
  input  logic        record_start,
  input  logic        word_valid,
  input  logic [9:0]  word_index,
  input  logic [63:0] word_data,
  input  logic        crc_valid,
  input  logic [31:0] crc_data,
  input  logic        record_end,        // END mark, also after a cut record

  // release window
  input  logic        slot_reserved,
  input  logic [2:0]  arrival_slot,
  input  logic [47:0] arrival_lba,
  input  logic [7:0]  arrival_band_seq,
  input  logic        arrival_last,
  input  logic [6:0]  arrival_index,
  output logic        record_open,
  output logic        verdict_valid,
  output logic [2:0]  verdict_slot,
  output logic [7:0]  verdict_status,

  // track-buffer writes
  output logic        record_write_valid,
  output logic [2:0]  record_write_bank,
  output logic [8:0]  record_write_addr,
  output logic [63:0] record_write_data,

  // status write-back
  output logic        check_req,
  output logic [6:0]  check_index,
  output logic [63:0] check_entry,
  input  logic        check_grant,

  // flow control towards the read channel
  output logic        rx_slot_ready,

  // verdict port
  output logic        bm_vd_valid,
  output logic [7:0]  bm_vd_index,
  output logic        bm_vd_misdirected,
  output logic        bm_vd_crc_error,

  // counters and events
  input  logic        write_lost,
  input  logic        record_cut,        // an END mark delivered with its error flag
  output logic [15:0] cnt_misdirected,
  output logic [15:0] cnt_crc_error,
  output logic [15:0] cnt_framing_error,
  output logic        ev_verdict,
  output logic        ev_misdirected,
  output logic        ev_crc_error,
  output logic        ev_framing_error,
  output logic [15:0] cnt_record_cut,
  output logic        ev_record_cut
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // OPEN RECORD
  // A record that starts without a reserved bank breaks the protocol and is
  // not taken. Every record ends with an END mark: after a complete record it
  // is expected, and an END with no record open is a record whose transfers
  // were all lost, which takes the next descriptor with a framing error.
  logic        open;
  logic        end_expected;
  logic        empty_record;
  logic        empty_pending;
  logic [2:0]  slot;
  logic [47:0] descriptor_lba;
  logic [7:0]  descriptor_band_seq;
  logic        descriptor_last;
  logic [6:0]  descriptor_index;
  logic [47:0] tag_lba;
  logic        take;
  logic        cut;                        // closed before its 2,058th transfer
  logic        complete;
  logic        close;

  assign empty_record = record_end && !open && !end_expected && !empty_pending;
  assign take = (record_start || empty_record) && slot_reserved;
  assign cut = open && (record_start || record_end || empty_pending);
  assign complete = open && crc_valid && !cut;
  assign close = cut || complete;
  assign record_open = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open <= 1'b0;
      end_expected <= 1'b0;
      empty_pending <= 1'b0;
    end else begin
      if (take) begin
        open <= 1'b1;
      end else if (close) begin
        open <= 1'b0;
      end

      if (complete) begin
        end_expected <= 1'b1;
      end else if (record_end || record_start) begin
        end_expected <= 1'b0;
      end

      empty_pending <= empty_record && slot_reserved;
    end
  end

  // DESCRIPTOR AND TAG
  logic descriptor_clk;
  logic tag_clk;

  fmt_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (take || in_reset),
    .test_enable (test_enable),
    .gclk        (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= arrival_slot;
    end
  end

  always_ff @(posedge descriptor_clk) begin
    descriptor_lba <= arrival_lba;
    descriptor_band_seq <= arrival_band_seq;
    descriptor_last <= arrival_last;
    descriptor_index <= arrival_index;
  end

  fmt_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (open && word_valid && (word_index == '0)),
    .test_enable (test_enable),
    .gclk        (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_lba <= word_data[47:0];
  end

  // CRC
  // The seed comes from the tag as received.
  logic [31:0] crc_value;

  fmt_crc64 u_crc (
    .clk         (clk),
    .test_enable (test_enable),
    .rst_n       (rst_n),
    .in_valid    (open && word_valid),
    .in_start    (word_index == '0),
    .in_seed     (word_data[31:0] ^ {16'h0, word_data[47:32]}),
    .in_data     (word_data),
    .crc         (crc_value)
  );

  // BANK WRITES
  assign record_write_valid = open && word_valid && (word_index >= 10'd2) && !cut;
  assign record_write_bank = slot;
  assign record_write_addr = 9'(word_index - 10'd2);
  assign record_write_data = word_data;

  // VERDICT
  // A framing error hides the other two flags, since the content is not
  // trusted.
  logic       framing_error;
  logic       crc_error;
  logic       misdirected;
  logic [7:0] status;

  assign framing_error = cut;
  assign crc_error = !cut && (crc_value != crc_data);
  assign misdirected = !cut && (tag_lba != descriptor_lba);
  assign status = {2'b00, framing_error, crc_error, misdirected, 1'b1, descriptor_last, 1'b1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
      check_req <= 1'b0;
      bm_vd_valid <= 1'b0;
    end else begin
      verdict_valid <= close;
      bm_vd_valid <= close;
      if (close) begin
        check_req <= 1'b1;
      end else if (check_grant) begin
        check_req <= 1'b0;
      end
    end
  end

  logic verdict_clk;

  fmt_clock_gate u_verdict_gate (
    .clk         (clk),
    .enable      (close || in_reset),
    .test_enable (test_enable),
    .gclk        (verdict_clk)
  );

  always_ff @(posedge verdict_clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict_slot <= '0;
      verdict_status <= '0;
      ev_verdict <= 1'b0;
    end else begin
      verdict_slot <= slot;
      verdict_status <= status;
      ev_verdict <= !ev_verdict;
    end
  end

  always_ff @(posedge verdict_clk) begin
    check_index <= descriptor_index;
    check_entry <= {status, descriptor_band_seq, descriptor_lba};
    bm_vd_index <= {1'b0, descriptor_index};
    bm_vd_misdirected <= misdirected;
    bm_vd_crc_error <= crc_error;
  end

  // SLOT READY
  // Low for at least eight cycles after each record start, so the read
  // channel side sees a fresh rise for the next record. A record whose
  // transfers were all lost brings no start here, only its END, which must
  // restart the hold-off too, or the read channel waits for good.
  logic [3:0] holdoff;
  logic       record_begun;

  assign record_begun = record_start || empty_record;

  logic holdoff_clk;

  fmt_clock_gate u_holdoff_gate (
    .clk         (clk),
    .enable      (record_begun || (holdoff != '0) || in_reset),
    .test_enable (test_enable),
    .gclk        (holdoff_clk)
  );

  always_ff @(posedge holdoff_clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (record_begun) begin
      holdoff <= 4'd9;
    end else begin
      holdoff <= holdoff - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_slot_ready <= 1'b0;
    end else begin
      rx_slot_ready <= slot_reserved && (holdoff == '0) && !record_begun;
    end
  end

  // COUNTERS AND EVENTS
  // Each counter and its event toggle load together, except the framing error toggle.
  logic framing_count;
  logic misdirected_clk;
  logic crc_error_clk;
  logic framing_error_clk;

  assign framing_count = (close && framing_error) || write_lost;

  fmt_clock_gate u_misdirected_gate (
    .clk         (clk),
    .enable      (close && misdirected || in_reset),
    .test_enable (test_enable),
    .gclk        (misdirected_clk)
  );

  always_ff @(posedge misdirected_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_misdirected <= '0;
      ev_misdirected <= 1'b0;
    end else begin
      cnt_misdirected <= cnt_misdirected + 1'b1;
      ev_misdirected <= !ev_misdirected;
    end
  end

  fmt_clock_gate u_crc_error_gate (
    .clk         (clk),
    .enable      (close && crc_error || in_reset),
    .test_enable (test_enable),
    .gclk        (crc_error_clk)
  );

  always_ff @(posedge crc_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_crc_error <= '0;
      ev_crc_error <= 1'b0;
    end else begin
      cnt_crc_error <= cnt_crc_error + 1'b1;
      ev_crc_error <= !ev_crc_error;
    end
  end

  fmt_clock_gate u_framing_error_gate (
    .clk         (clk),
    .enable      (framing_count || in_reset),
    .test_enable (test_enable),
    .gclk        (framing_error_clk)
  );

  always_ff @(posedge framing_error_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_framing_error <= '0;
    end else begin
      cnt_framing_error <= cnt_framing_error + 16'(close && framing_error) + 16'(write_lost);
    end
  end

  // Lost write sectors come one a cycle and can meet a framing verdict, but the
  // register file samples the toggle every other cycle. An event in the cycle
  // after a flip waits for the next cycle, and events that meet a waiting one
  // join it.
  logic framing_flip;
  logic framing_flipped;                   // ev_framing_error flipped at the last edge
  logic framing_waiting;

  assign framing_flip = (framing_count || framing_waiting) && !framing_flipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_framing_error <= 1'b0;
      framing_flipped <= 1'b0;
      framing_waiting <= 1'b0;
    end else begin
      ev_framing_error <= ev_framing_error ^ framing_flip;
      framing_flipped <= framing_flip;
      framing_waiting <= (framing_count || framing_waiting) && framing_flipped;
    end
  end

  // Records cut in the read channel (revision 1): every END mark that the read
  // elastic buffer delivers with its error flag
  logic record_cut_clk;

  fmt_clock_gate u_record_cut_gate (
    .clk         (clk),
    .enable      (record_cut || in_reset),
    .test_enable (test_enable),
    .gclk        (record_cut_clk)
  );

  always_ff @(posedge record_cut_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_record_cut <= '0;
      ev_record_cut <= 1'b0;
    end else begin
      cnt_record_cut <= cnt_record_cut + 1'b1;
      ev_record_cut <= !ev_record_cut;
    end
  end

endmodule
