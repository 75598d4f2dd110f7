// Splits each 64-bit record entry into 16-bit transfers for the write elastic buffer.
module fmt_wr_gearbox (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // entries from the tx sequencer
  input  logic        gear_valid,
  input  logic [63:0] gear_data,
  input  logic        gear_half,         // two transfers from bits [63:32]
  input  logic        gear_first,
  input  logic        gear_last,
  output logic        gear_pop,
  input  logic        gear_flush,

  // write elastic buffer, core side
  output logic        wr_valid,
  output logic [15:0] wr_data,
  output logic        wr_first,
  output logic        wr_last,
  input  logic        wr_ready
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int DEPTH = 4;

  // ENTRY QUEUE
  // The tx sequencer never sends more entries than there are places. Each
  // entry loads through its own gate, so the arrays have one writer per entry.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0] queue_half;
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_last;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_nonempty;

  assign queue_nonempty = (queue_count != '0);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    logic queue_clk;

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (gear_valid && (queue_write == 2'(entry))),
      .test_enable (test_enable),
      .gclk        (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      queue_data[entry] <= gear_data;
      queue_half[entry] <= gear_half;
      queue_first[entry] <= gear_first;
      queue_last[entry] <= gear_last;
    end
  end

  // TRANSFERS
  // Bits [63:48] go first.
  logic [1:0]  phase;
  logic        final_phase;
  logic [63:0] head_data;

  assign head_data = queue_data[queue_read];
  assign final_phase = queue_half[queue_read] ? (phase == 2'd1) : (phase == 2'd3);
  assign wr_valid = queue_nonempty && wr_ready && !gear_flush;
  assign wr_first = wr_valid && queue_first[queue_read] && (phase == 2'd0);
  assign wr_last = wr_valid && queue_last[queue_read] && final_phase;
  assign gear_pop = wr_valid && final_phase;

  always_comb begin
    case (phase)
      2'd0:    wr_data = head_data[63:48];
      2'd1:    wr_data = head_data[47:32];
      2'd2:    wr_data = head_data[31:16];
      default: wr_data = head_data[15:0];
    endcase
  end

  // POINTERS AND COUNT
  // A flush clears all four in the cycle it is seen.
  logic queue_write_clk;
  logic queue_read_clk;
  logic queue_count_clk;
  logic phase_clk;

  fmt_clock_gate u_queue_write_gate (
    .clk         (clk),
    .enable      (gear_flush || gear_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (queue_write_clk)
  );

  always_ff @(posedge queue_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else if (gear_flush) begin
      queue_write <= '0;
    end else begin
      queue_write <= queue_write + 1'b1;
    end
  end

  fmt_clock_gate u_queue_read_gate (
    .clk         (clk),
    .enable      (gear_flush || gear_pop || in_reset),
    .test_enable (test_enable),
    .gclk        (queue_read_clk)
  );

  always_ff @(posedge queue_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
    end else if (gear_flush) begin
      queue_read <= '0;
    end else begin
      queue_read <= queue_read + 1'b1;
    end
  end

  fmt_clock_gate u_queue_count_gate (
    .clk         (clk),
    .enable      (gear_flush || (gear_valid != gear_pop) || in_reset),
    .test_enable (test_enable),
    .gclk        (queue_count_clk)
  );

  always_ff @(posedge queue_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (gear_flush) begin
      queue_count <= '0;
    end else if (gear_valid) begin
      queue_count <= queue_count + 1'b1;
    end else begin
      queue_count <= queue_count - 1'b1;
    end
  end

  // gear_pop is only ever high with wr_valid
  fmt_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (gear_flush || wr_valid || in_reset),
    .test_enable (test_enable),
    .gclk        (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (gear_flush || gear_pop) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

endmodule
