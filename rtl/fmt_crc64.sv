// CRC-32 over one 64-bit word a cycle, in two pipeline stages.
module fmt_crc64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,          // first word of a record: begin from in_seed
  input  logic [31:0] in_seed,
  input  logic [63:0] in_data,
  output logic [31:0] crc                // includes the word given two cycles earlier
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;

  // Polynomial 0x04C11DB7, most significant bit first, nothing reflected.
  // The step is linear, so the word's share and the register's share are
  // formed apart and added in the second stage.
  function automatic logic [31:0] advance(input logic [31:0] state, input logic [63:0] word);
    logic [31:0] next;
    logic        feedback;
    next = state;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = next[31] ^ word[bit_index];
      next = {next[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'h0);
    end
    return next;
  endfunction

  // WORD STAGE
  logic        word_valid;
  logic        word_start;
  logic [31:0] word_share;
  logic [31:0] seed_share;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else begin
      word_valid <= in_valid;
      word_start <= in_valid && in_start;
    end
  end

  logic word_share_clk;
  logic seed_share_clk;

  fmt_clock_gate u_word_share_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (word_share_clk)
  );

  always_ff @(posedge word_share_clk) begin
    word_share <= advance(32'h0, in_data);
  end

  fmt_clock_gate u_seed_share_gate (
    .clk         (clk),
    .enable      (in_valid && in_start),
    .test_enable (test_enable),
    .gclk        (seed_share_clk)
  );

  always_ff @(posedge seed_share_clk) begin
    seed_share <= advance(in_seed, 64'h0);
  end

  // REGISTER STAGE
  logic crc_clk;

  fmt_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (word_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else begin
      crc <= (word_start ? seed_share : advance(crc, 64'h0)) ^ word_share;
    end
  end

endmodule
