// Design and mutant write intake held equal at every output from one reset onwards.
module write_lookup_property (
  input wire        bm_wr_valid,
  input wire [63:0] bm_wr_data,
  input wire [47:0] bm_wr_lba,
  input wire        intake_open,
  input wire        bank_available,
  input wire        bc_push,
  input wire [47:0] bc_start_lba,
  input wire [7:0]  bc_count,
  input wire        bc_retire,
  input wire        rst_n_raw,
  input wire        rst_n_request
);

  // CLOCK
  // One step of the solver is half a clock period.
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // RESET
  // The core reset is low for the first two clock periods, then free. It
  // changes only while the clock is low, half a period after the edge that
  // releases it in the block's synchroniser, so that edge does not count as
  // the clear ends (the sign-off times recovery and removal there).
  reg [2:0] age = 3'd0;
  reg       rst_n_held = 1'b0;
  wire      rst_n;

  always @($global_clock) begin
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end

    if (clk) begin
      rst_n_held <= rst_n_request;
    end
  end

  assign rst_n = rst_n_held && (age >= 3'd4);

  // UNITS
  wire [192:0] design_ports;
  wire [192:0] mutant_ports;
  wire         hidden_equal;
  wire         transport_equal;
  wire         entries_equal;
  wire         stage_equal;
  wire         hit_equal;
  wire         load_gates_equal;

  write_lookup_pair u_pair (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_raw        (rst_n_raw),
    .test_enable      (1'b0),
    .bm_wr_valid      (bm_wr_valid),
    .bm_wr_data       (bm_wr_data),
    .bm_wr_lba        (bm_wr_lba),
    .intake_open      (intake_open),
    .bank_available   (bank_available),
    .bc_push          (bc_push),
    .bc_start_lba     (bc_start_lba),
    .bc_count         (bc_count),
    .bc_retire        (bc_retire),
    .design_ports     (design_ports),
    .mutant_ports     (mutant_ports),
    .hidden_equal     (hidden_equal),
    .transport_equal  (transport_equal),
    .entries_equal    (entries_equal),
    .stage_equal      (stage_equal),
    .hit_equal        (hit_equal),
    .load_gates_equal (load_gates_equal)
  );

  // PROPERTY
  // The outputs are the claim. The relations between the registers make it
  // inductive, and are proved with it, not assumed, as is the clock's phase
  // in the first periods, which keeps the induction off states no run reaches.
  always @* begin
    if (age != 3'd7) begin
      assert (clk == age[0]);
    end

    if (age >= 3'd4) begin
      assert (design_ports == mutant_ports);
      assert (hidden_equal);
      assert (transport_equal);
      assert (entries_equal);
      assert (stage_equal);
      assert (hit_equal);
      assert (load_gates_equal);
    end
  end

endmodule
