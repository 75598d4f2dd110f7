// Reset synchroniser that times both assertion and release to its clock.
module fmt_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // The pin enters at the first D input, with no asynchronous clear, so that
  // assertion is as well timed as release in every flop that this output clears.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_pin};
  end

  // SCAN BYPASS
  assign rst_n_out = scan_mode ? rst_n_pin : stage[STAGES-1];

endmodule
