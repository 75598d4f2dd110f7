module hazard_equivalence_tb;

  localparam real PERIOD = 10.0;
  localparam int SIZES = 3;

  logic clk = 1'b0;
  int   random_cycles;

  always #(PERIOD / 2.0) clk = !clk;

  initial begin
    if (!$value$plusargs("random_cycles=%d", random_cycles))
      random_cycles = 200000;
  end

  // TABLE SIZES
  // The smallest, the planned and the largest count of the specification's range
  logic [SIZES-1:0] done;
  int               mismatches [SIZES];
  int               coverage_misses [SIZES];

  hazard_pair #(.HAZARD_ENTRIES(16)) u_16 (
    .clk             (clk),
    .random_cycles   (random_cycles),
    .done            (done[0]),
    .mismatches      (mismatches[0]),
    .coverage_misses (coverage_misses[0])
  );

  hazard_pair #(.HAZARD_ENTRIES(24)) u_24 (
    .clk             (clk),
    .random_cycles   (random_cycles),
    .done            (done[1]),
    .mismatches      (mismatches[1]),
    .coverage_misses (coverage_misses[1])
  );

  hazard_pair #(.HAZARD_ENTRIES(32)) u_32 (
    .clk             (clk),
    .random_cycles   (random_cycles),
    .done            (done[2]),
    .mismatches      (mismatches[2]),
    .coverage_misses (coverage_misses[2])
  );

  // VERDICT
  initial begin
    int failures;
    #1;
    wait (&done);
    failures = 0;
    for (int size = 0; size < SIZES; size++) begin
      failures += mismatches[size] + coverage_misses[size];
    end
    if (failures == 0) begin
      $display("HAZARD EQUIVALENCE PASS");
    end else begin
      $error("hazard equivalence: %0d mismatches or unseen cases", failures);
      $display("HAZARD EQUIVALENCE FAIL");
    end
    $finish;
  end

endmodule
