// Gathers 16-bit transfers from the read elastic buffer into record words and the CRC.
module fmt_rd_gearbox (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // read elastic buffer, core side
  input  logic        rx_valid,
  input  logic [15:0] rx_data,
  input  logic        rx_first,
  input  logic        rx_end,
  output logic        rx_ready,

  // record words to the checker
  output logic        record_start,
  output logic        word_valid,
  output logic [9:0]  word_index,        // 0 and 1 are the headers
  output logic [63:0] word_data,
  output logic        crc_valid,         // the 2,058th transfer
  output logic [31:0] crc_data,
  output logic        record_end
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [11:0] LAST_TRANSFER = 12'd2057;

  // The checker never stalls the buffer.
  assign rx_ready = 1'b1;

  // TRANSFER COUNT
  logic        in_record;
  logic [11:0] transfer;                   // number of the incoming transfer in its record
  logic [47:0] gathered;
  logic [11:0] this_transfer;
  logic        accept;

  assign this_transfer = rx_first ? 12'd0 : transfer;
  assign accept = rx_valid && (rx_first || in_record);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
    end else begin
      if (accept) begin
        in_record <= (this_transfer != LAST_TRANSFER);
      end else if (rx_end) begin
        in_record <= 1'b0;
      end
    end
  end

  // GATHERING
  logic gather_clk;

  fmt_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (accept || in_reset),
    .test_enable (test_enable),
    .gclk        (gather_clk)
  );

  always_ff @(posedge gather_clk or negedge rst_n) begin
    if (!rst_n) begin
      transfer <= '0;
    end else begin
      transfer <= this_transfer + 1'b1;
    end
  end

  always_ff @(posedge gather_clk) begin
    gathered <= {gathered[31:0], rx_data};
  end

  // OUTPUTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_start <= 1'b0;
      word_valid <= 1'b0;
      crc_valid <= 1'b0;
      record_end <= 1'b0;
    end else begin
      record_start <= rx_valid && rx_first;
      word_valid <= accept && (this_transfer[1:0] == 2'd3) && (this_transfer < 12'd2056);
      crc_valid <= accept && (this_transfer == LAST_TRANSFER);
      record_end <= rx_end;
    end
  end

  // WORD AND CRC
  // Same enable as the gathering, on a gate of its own, so that neither
  // subtree takes much over 100 registers.
  logic word_clk;

  fmt_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_index <= this_transfer[11:2];
    word_data <= {gathered, rx_data};
    crc_data <= {gathered[15:0], rx_data};
  end

endmodule
