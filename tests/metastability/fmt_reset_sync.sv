// Simulation model of fmt_reset_sync whose first stage resolves a pin change one cycle late at random.
module fmt_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;
  logic              held = 1'b0;  // the pin resolved late at the last edge
  int unsigned       state;
  int unsigned       late_count = 0;
  int unsigned       change_count = 0;

  initial begin
    state = metastability_pkg::first_state($sformatf("%m"));
  end

  // SYNCHRONISER CHAIN
  // The pin is one bit, so each change is its own latest update.
  always @(posedge clk) begin
    logic first;
    first = rst_n_pin;
    if (!held && !$isunknown({rst_n_pin, stage[0]}) && rst_n_pin != stage[0]) begin
      change_count++;
      if (metastability_pkg::draw_late(state)) begin
        first = stage[0];
        late_count++;
      end
    end
    held <= first !== rst_n_pin;
    stage <= {stage[STAGES-2:0], first};
  end

  // SCAN BYPASS
  assign rst_n_out = scan_mode ? rst_n_pin : stage[STAGES-1];

  final begin
    metastability_pkg::report($sformatf("%m"), late_count, change_count);
  end

endmodule
