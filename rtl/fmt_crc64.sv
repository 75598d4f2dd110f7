// CRC-32 over one 64-bit word a cycle, in two pipeline stages.
module fmt_crc64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_start,          // first word of a record: begin from in_seed
  input  logic [31:0] in_seed,
  input  logic [63:0] in_data,
  output logic [31:0] crc                // includes the word given two cycles earlier, from the second word on
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // BASIS
  // Polynomial 0x04C11DB7, most significant bit first, nothing reflected.
  // The register holds y = T^-1 x, where x is the CRC and T is built from a
  // cyclic vector of the 64-step matrix M (model/crc_basis.py). In that basis
  // M is a companion matrix, so a step is a one-bit LFSR shift and every next
  // bit has at most two state terms. The CRC is T y, formed after the register.
  `include "fmt_crc_basis.svh"

  function automatic logic [31:0] word_share_of(input logic [63:0] word);
    logic [31:0] share;
    for (int row = 0; row < 32; row++) begin
      share[row] = ^(CRC_WORD_ROWS[row * 64 +: 64] & word);
    end
    return share;
  endfunction

  function automatic logic [31:0] seed_share_of(input logic [31:0] seed);
    logic [31:0] share;
    for (int row = 0; row < 32; row++) begin
      share[row] = ^(CRC_SEED_ROWS[row * 32 +: 32] & seed);
    end
    return share;
  endfunction

  function automatic logic [31:0] crc_of(input logic [31:0] state);
    logic [31:0] value;
    for (int row = 0; row < 32; row++) begin
      value[row] = ^(CRC_OUTPUT_ROWS[row * 32 +: 32] & state);
    end
    return value;
  endfunction

  // WORD STAGE
  logic        word_valid;
  logic        word_start;
  logic [31:0] word_share;
  logic [31:0] seed_hold;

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
  logic seed_clk;

  fmt_clock_gate u_word_share_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_enable),
    .gclk        (word_share_clk)
  );

  always_ff @(posedge word_share_clk) begin
    word_share <= word_share_of(in_data);
  end

  // The seed waits here for the record's second word, so its matrix runs
  // from a register beside the loop rather than from the caller's input.
  fmt_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (in_valid && in_start),
    .test_enable (test_enable),
    .gclk        (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_hold <= in_seed;
  end

  // STATE STAGE
  // The start word loads its share alone. The seed's share, M^2 s in the
  // basis, joins with the second word, so the CRC is whole from then on.
  logic        crc_clk;
  logic [31:0] crc_state;
  logic [31:0] crc_step;
  logic        seed_due;

  assign crc_step = {crc_state[30:0], 1'b0} ^ (crc_state[31] ? CRC_LOOP_POLYNOMIAL : 32'h0);

  fmt_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (word_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (crc_clk)
  );

  always_ff @(posedge crc_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_state <= '0;
      seed_due <= 1'b0;
    end else begin
      if (word_start) begin
        crc_state <= word_share;
      end else if (seed_due) begin
        crc_state <= crc_step ^ word_share ^ seed_share_of(seed_hold);
      end else begin
        crc_state <= crc_step ^ word_share;
      end
      seed_due <= word_start;
    end
  end

  // OUTPUT
  assign crc = crc_of(crc_state);

endmodule
