module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SCAN_PERIOD = 40.0;

  // The functional clocks run, and the clock muxes must keep them out
  localparam real CORE_PERIOD = 7.692;
  localparam real CPU_PERIOD = 15.384;
  localparam real RC_PERIOD = 12.5;

  // PORTS
  logic core_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cpu_rst_n = 1'b1;
  logic rc_rst_n = 1'b1;
  logic scan_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  logic bm_wr_valid = 1'b0;
  wire bm_wr_ready;
  logic [63:0] bm_wr_data = '0;
  logic [47:0] bm_wr_lba = '0;
  wire bm_rd_valid;
  logic bm_rd_ready = 1'b0;
  wire [63:0] bm_rd_data;
  wire [47:0] bm_rd_lba;
  wire bm_rd_last;
  wire [7:0] bm_rd_status;
  wire bm_vd_valid;
  wire [7:0] bm_vd_index;
  wire bm_vd_misdirected;
  wire bm_vd_crc_error;
  wire nrz_tx_valid;
  logic nrz_tx_ready = 1'b0;
  wire nrz_tx_start;
  wire [15:0] nrz_tx_data;
  logic nrz_rx_valid = 1'b0;
  wire nrz_rx_ready;
  logic nrz_rx_start = 1'b0;
  logic [15:0] nrz_rx_data = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_irq;
  logic bc_push = 1'b0;
  logic [47:0] bc_start_lba = '0;
  logic [7:0] bc_count = '0;
  logic bc_retire = 1'b0;
  wire bc_full;

  moraine_fmt dut (.*);

  // FUNCTIONAL CLOCKS
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(CPU_PERIOD / 2.0) cpu_clk = ~cpu_clk;
  always #(RC_PERIOD / 2.0) rc_clk = ~rc_clk;

  // PATTERNS
  // Each pattern takes one segment of shifts, longer than every chain, so a
  // chain holds one pattern alone before the next one enters. The walking
  // one enters after a full segment of zeros, at a place of its own in each
  // chain, and the last segment is pseudo-random and differs between chains.
  int length [CHAINS];
  int segment;
  int total;

  function automatic logic stream(int chain, int shift);
    int pattern;
    int place;
    logic [31:0] hash;
    pattern = shift / segment;
    place = shift % segment;
    case (pattern)
      0: return 1'b0;
      1: return 1'b1;
      2: return place[0];
      3: return 1'b0;
      4: return place == chain;
      default: begin
        hash = 32'(shift) * 32'h9E3779B1 ^ 32'(chain + 1) * 32'h85EBCA77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2C1B3C6D;
        return hash[17];
      end
    endcase
  endfunction

  // SHIFT AND COMPARE
  int errors [CHAINS];
  int arrival [CHAINS];
  int walking_start;
  int longest;
  int failed;
  logic expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      longest = length[chain] > longest ? length[chain] : longest;
      errors[chain] = 0;
      arrival[chain] = -1;
    end
    segment = longest + 16;
    total = 6 * segment + longest;
    walking_start = 4 * segment;
    $display("shifting %0d cycles, %0d a pattern", total, segment);

    #(SCAN_PERIOD / 4.0);
    for (int shift = 0; shift <= total; shift++) begin
      // After this many rising edges, scan_out[k] shows the bit that entered
      // length[k] edges ago
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= walking_start && arrival[chain] < 0 && scan_out[chain] === 1'b1)
          arrival[chain] = shift - walking_start - chain;
        if (shift >= length[chain]) begin
          expected = stream(chain, shift - length[chain]);
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 5)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", chain, shift,
                       scan_out[chain], expected);
          end
        end
        if (shift < total)
          scan_in[chain] = stream(chain, shift);
      end
      #(SCAN_PERIOD / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4.0);
    end

    // RESULT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && arrival[chain] == length[chain]) begin
        $display("chain %0d: %0d flops, walking one out after %0d shifts, PASS", chain,
                 length[chain], arrival[chain]);
      end else begin
        failed++;
        $error("chain %0d: %0d flops, walking one out after %0d shifts, %0d wrong bits, FAIL", chain,
               length[chain], arrival[chain], errors[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
