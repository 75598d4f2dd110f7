module xprop_tb;

  localparam real CORE_PERIOD = 7.692;
  localparam real RC_PERIOD = 12.5;
  localparam real SCAN_PERIOD = 40.0;

  // The specification's shortest reset; outputs are checked from its end on
  localparam real RESET_NS = 400.0;

  localparam logic [47:0] SECTOR_LBA = 48'h0000_2468_ACE0;
  localparam int RECORD_TRANSFERS = 2058;
  localparam int SECTOR_WORDS = 512;
  localparam int WAIT_CYCLES = 20000;

  // PORTS
  logic core_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cpu_rst_n = 1'b0;
  logic rc_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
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

  // CLOCKS
  // cpu_clk is core_clk divided by two, with its edges on rising core_clk edges
  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b1;
      cpu_clk = ~cpu_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(RC_PERIOD / 2.0);
      rc_clk = ~rc_clk;
    end
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // CONTROL OUTPUTS
  // Each is sampled in the middle of its own clock's cycle
  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;
  int unknown_by_output [string];

  task automatic expect_known(string name, logic [7:0] value, int width);
    samples++;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        string output_name;
        output_name = width > 1 ? $sformatf("%s[%0d]", name, bit_index) : name;
        unknown++;
        if (unknown_by_output.exists(output_name))
          unknown_by_output[output_name]++;
        else
          unknown_by_output[output_name] = 1;
        if (unknown <= 20)
          $display("%0t: %s is %b", $time, output_name, value[bit_index]);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("bm_wr_ready", bm_wr_ready, 1);
      expect_known("bm_rd_valid", bm_rd_valid, 1);
      expect_known("bm_rd_last", bm_rd_last, 1);
      expect_known("bm_vd_valid", bm_vd_valid, 1);
      expect_known("bc_full", bc_full, 1);
      expect_known("scan_out", {2'b00, scan_out[5:0]}, 6);
    end
  end

  always @(negedge cpu_clk) begin
    if (checking) begin
      expect_known("reg_ack", reg_ack, 1);
      expect_known("reg_irq", reg_irq, 1);
      expect_known("scan_out[6]", scan_out[6], 1);
    end
  end

  always @(negedge rc_clk) begin
    if (checking) begin
      expect_known("nrz_tx_valid", nrz_tx_valid, 1);
      expect_known("nrz_tx_start", nrz_tx_start, 1);
      expect_known("nrz_rx_ready", nrz_rx_ready, 1);
      expect_known("scan_out[7]", scan_out[7], 1);
    end
  end

  // REGISTER PORT
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int cycles;
    @(posedge cpu_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      @(negedge cpu_clk);
      cycles++;
      if (cycles > 200)
        $fatal(1, "no reg_ack for address %h", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    @(posedge cpu_clk);
    reg_req <= 1'b0;
    reg_write <= 1'b0;
    @(posedge cpu_clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  // Firmware writes FORMAT and BAND_SEQ and then CTRL.WRITE_ENABLE after every reset that includes cpu_rst_n,
  // since write intake stays closed until then
  task automatic open_write_intake();
    register_write(8'h14, 32'h0000_4D46);
    register_write(8'h18, 32'h0000_0000);
    register_write(8'h04, 32'h0000_0001);
  endtask

  task automatic register_poll(input logic [7:0] address, input int bit_index, input string what);
    logic [31:0] data;
    for (int reads = 0; reads < 2000; reads++) begin
      register_read(address, data);
      if (data[bit_index] === 1'b1)
        return;
    end
    $fatal(1, "traffic stalled waiting for %s", what);
  endtask

  // TRAFFIC
  logic [15:0] record [RECORD_TRANSFERS];
  int sent = 0;
  int released = 0;
  int verdicts = 0;
  logic [31:0] value;

  // Monitors sample in the middle of a cycle what the next rising edge takes
  always @(negedge rc_clk) begin
    if (nrz_tx_valid === 1'b1 && nrz_tx_ready === 1'b1 && sent < RECORD_TRANSFERS) begin
      record[sent] <= nrz_tx_data;
      sent <= sent + 1;
    end
  end

  always @(negedge core_clk) begin
    if (bm_rd_valid === 1'b1 && bm_rd_ready === 1'b1)
      released <= released + 1;
    if (bm_vd_valid === 1'b1)
      verdicts <= verdicts + 1;
  end

  task automatic wait_core(string what, ref bit done);
    int cycles;
    cycles = 0;
    while (!done) begin
      @(posedge core_clk);
      cycles++;
      if (cycles > WAIT_CYCLES)
        $fatal(1, "traffic stalled waiting for %s", what);
    end
  endtask

  task automatic send_sector(input logic [47:0] lba);
    bit taken;
    bit done;
    sent = 0;
    @(posedge core_clk);
    bm_wr_valid <= 1'b1;
    bm_wr_lba <= lba;
    for (int word = 0; word < SECTOR_WORDS; ) begin
      bm_wr_data <= {32'(word) ^ 32'hA5A5_0F0F, 32'(word)};
      @(negedge core_clk);
      taken = bm_wr_ready === 1'b1;
      @(posedge core_clk);
      if (taken)
        word++;
    end
    bm_wr_valid <= 1'b0;
    done = 1'b0;
    fork
      begin
        wait (sent == RECORD_TRANSFERS);
        done = 1'b1;
      end
      wait_core("the record on nrz_tx", done);
    join
    $display("%0t: record of %0d transfers sent", $time, sent);
  endtask

  // Each reset alone, at the specification's shortest length, with the
  // inputs idle and every clock running
  task automatic reset_alone(input string name);
    case (name)
      "core_rst_n": core_rst_n = 1'b0;
      "cpu_rst_n": cpu_rst_n = 1'b0;
      default: rc_rst_n = 1'b0;
    endcase
    #(RESET_NS);
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    $display("%0t: %s alone, %0d unknown bits in %0d samples", $time, name, unknown, samples);
  endtask

  bit condition;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Safe inputs during and after the reset
    #(RESET_NS);
    checking = 1'b1;
    #(200.0);
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    repeat (200) @(posedge core_clk);
    $display("%0t: reset and safe inputs, %0d unknown bits in %0d samples", $time, unknown, samples);

    // Register port and band cache
    register_read(8'h00, value);
    if (value !== 32'h4D46_5404)
      $error("ID reads %h", value);
    open_write_intake();
    register_write(8'h10, 32'h0000_00FF);
    @(posedge core_clk);
    bc_push <= 1'b1;
    bc_start_lba <= SECTOR_LBA + 48'd1000;
    bc_count <= 8'd16;
    @(posedge core_clk);
    bc_push <= 1'b0;
    repeat (8) @(posedge core_clk);
    bc_retire <= 1'b1;
    @(posedge core_clk);
    bc_retire <= 1'b0;

    // One sector out on the write side
    nrz_tx_ready <= 1'b1;
    bm_rd_ready <= 1'b1;
    send_sector(SECTOR_LBA);

    // The same record back in a band read
    register_poll(8'h08, 1, "STATUS.WRITE_IDLE");
    register_write(8'h20, 32'h0000_0000);
    register_write(8'h24, SECTOR_LBA[31:0]);
    register_write(8'h28, {8'h03, 8'h00, SECTOR_LBA[47:32]});
    register_write(8'h04, 32'h0000_0003);
    condition = 1'b0;
    fork
      begin
        wait (nrz_rx_ready === 1'b1);
        condition = 1'b1;
      end
      wait_core("nrz_rx_ready", condition);
    join
    for (int transfer = 0; transfer < RECORD_TRANSFERS; transfer++) begin
      @(posedge rc_clk);
      nrz_rx_valid <= 1'b1;
      nrz_rx_start <= transfer == 0;
      nrz_rx_data <= record[transfer];
    end
    @(posedge rc_clk);
    nrz_rx_valid <= 1'b0;
    nrz_rx_start <= 1'b0;
    condition = 1'b0;
    fork
      begin
        wait (released == SECTOR_WORDS && verdicts == 1);
        condition = 1'b1;
      end
      wait_core("the verdict and the released sector", condition);
    join
    $display("%0t: one verdict and %0d words released", $time, released);
    register_poll(8'h0C, 7, "IRQ_STATUS.BAND_DONE");
    register_write(8'h0C, 32'h0000_00FF);

    // Resets one at a time, then one more sector
    reset_alone("rc_rst_n");
    reset_alone("cpu_rst_n");
    open_write_intake();
    reset_alone("core_rst_n");
    send_sector(SECTOR_LBA + 48'd1);
    repeat (100) @(posedge core_clk);

    // RESULT
    foreach (unknown_by_output[output_name])
      $display("%s: unknown in %0d samples", output_name, unknown_by_output[output_name]);
    if (unknown == 0)
      $display("no unknown control output in %0d samples, XPROP PASS", samples);
    else
      $error("%0d unknown control output bits in %0d samples, XPROP FAIL", unknown, samples);
    $finish;
  end

endmodule
