// Simulation model of fmt_sync whose first stage resolves a changed bit one cycle late at random.
module fmt_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage [STAGES];
  logic [WIDTH-1:0] held = '0;           // bits that resolved late at the last edge
  logic [WIDTH-1:0] seen = '0;
  logic [WIDTH-1:0] latest_change = '0;  // bits of the source's latest update
  int unsigned      state;
  int unsigned      late_count = 0;
  int unsigned      change_count = 0;

  initial begin
    state = metastability_pkg::first_state($sformatf("%m"));
  end

  // LATEST SOURCE UPDATE
  // Only the bits of the latest update can be near the edge. An earlier update
  // settled at least one source period before it, because every crossing is
  // bound to less than the faster period.
  always @(d) begin
    for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
      latest_change[bit_index] = d[bit_index] !== seen[bit_index];
    end
    seen = d;
  end

  // SYNCHRONISER CHAIN
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < STAGES; index++) begin
        stage[index] <= '0;
      end
      held <= '0;
    end else begin
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] late;
      first = d;
      late = '0;
      for (int bit_index = 0; bit_index < WIDTH; bit_index++) begin
        if (!held[bit_index] && !$isunknown({d[bit_index], stage[0][bit_index]})
            && d[bit_index] != stage[0][bit_index]) begin
          change_count++;
          if (latest_change[bit_index] && metastability_pkg::draw_late(state)) begin
            first[bit_index] = stage[0][bit_index];
            late[bit_index] = 1'b1;
            late_count++;
          end
        end
      end
      stage[0] <= first;
      held <= late;
      for (int index = 1; index < STAGES; index++) begin
        stage[index] <= stage[index-1];
      end
    end
  end

  assign q = stage[STAGES-1];

  final begin
    metastability_pkg::report($sformatf("%m"), late_count, change_count);
  end

endmodule
