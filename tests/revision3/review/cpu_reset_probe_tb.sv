// Probe of revision 3's cpu reset against word 0, the first open register cycle and power-up.
module cpu_reset_probe_tb;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_FORMAT = 8'h14;
  localparam logic [7:0] ADDRESS_BAND_SEQ = 8'h18;
  localparam logic [15:0] FORMAT_RESET = 16'h4D46;

  // CLOCKS
  real core_period = 7.692;
  logic core_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic rc_clk = 1'b0;

  // cpu_clk rises at every other rising core_clk edge, in the same step
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      cpu_clk = ~cpu_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : rc_clock
    #3.3;
    forever #6.25 rc_clk = ~rc_clk;
  end

  // PORTS
  logic core_rst_n = 1'b0;
  logic cpu_rst_n = 1'b0;
  logic rc_rst_n = 1'b0;
  logic bm_wr_valid = 1'b0;
  wire bm_wr_ready;
  logic [63:0] bm_wr_data = '0;
  logic [47:0] bm_wr_lba = '0;
  wire nrz_tx_valid;
  wire nrz_tx_start;
  wire [15:0] nrz_tx_data;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire bc_full;

  moraine_fmt dut (
    .core_clk (core_clk), .cpu_clk (cpu_clk), .rc_clk (rc_clk), .scan_clk (1'b0),
    .core_rst_n (core_rst_n), .cpu_rst_n (cpu_rst_n), .rc_rst_n (rc_rst_n),
    .scan_mode (1'b0), .scan_en (1'b0), .scan_in (8'h00), .scan_out (),
    .bm_wr_valid (bm_wr_valid), .bm_wr_ready (bm_wr_ready), .bm_wr_data (bm_wr_data), .bm_wr_lba (bm_wr_lba),
    .bm_rd_valid (), .bm_rd_ready (1'b1), .bm_rd_data (), .bm_rd_lba (), .bm_rd_last (), .bm_rd_status (),
    .bm_vd_valid (), .bm_vd_index (), .bm_vd_misdirected (), .bm_vd_crc_error (),
    .nrz_tx_valid (nrz_tx_valid), .nrz_tx_ready (1'b1), .nrz_tx_start (nrz_tx_start), .nrz_tx_data (nrz_tx_data),
    .nrz_rx_valid (1'b0), .nrz_rx_ready (), .nrz_rx_start (1'b0), .nrz_rx_data (16'h0000),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_irq (),
    .bc_push (1'b0), .bc_start_lba (48'h0), .bc_count (8'h00), .bc_retire (1'b0), .bc_full (bc_full)
  );

  // RESULTS
  function automatic string signed_text(longint value);
    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  int errors = 0;
  int checks = 0;

  function automatic void fail(string message);
    errors++;
    $display("PROBE FAIL at %0t: %s", $realtime, message);
  endfunction

  function automatic void expect_value(string what, logic [63:0] seen, logic [63:0] expected);
    checks++;
    if (seen !== expected)
      fail($sformatf("%s: %0h, expected %0h", what, seen, expected));
  endfunction

  // EDGE COUNT AND RESET EDGE
  // C is the core_clk edge at which the register file's synchronised reset falls.
  longint core_edge = 0;
  longint reset_edge = -1000;
  longint ctrl_open_edge = -1;             // edge of the reg_ack of the last CTRL write of 1

  always @(negedge dut.u_clock_reset.cpu_rst_n_cpu)
    if (core_rst_n === 1'b1)
      reset_edge = core_edge;

  // HEADER MODEL
  // The firmware's values, with the block's clear of FORMAT and BAND_SEQ applied at C+4.
  logic [15:0] model_format = FORMAT_RESET;
  logic [7:0] model_band_seq = 8'h00;
  logic [15:0] written_format = FORMAT_RESET;
  logic [7:0] written_band_seq = 8'h00;

  // WRITE PORT
  // Words are offered while words_left is nonzero. A word 0 taken is logged with its edge and the model's fields.
  int words_left = 0;
  int word_index = 0;
  logic [47:0] sector_lba = '0;
  longint word0_edges[$];
  logic [15:0] expect_formats[$];
  logic [7:0] expect_band_seqs[$];
  logic [47:0] expect_lbas[$];

  // Edge count, the model's clear and the word log share one block, so that their order at an edge is fixed.
  always @(posedge core_clk) begin
    core_edge++;
    if (core_edge == reset_edge + 4) begin
      model_format = FORMAT_RESET;
      model_band_seq = 8'h00;
    end
    if (bm_wr_valid === 1'b1 && bm_wr_ready === 1'b1) begin
      if (word_index == 0) begin
        word0_edges.push_back(core_edge);
        expect_formats.push_back(model_format);
        expect_band_seqs.push_back(model_band_seq);
        expect_lbas.push_back(sector_lba);
        if (reset_edge >= 0 && core_edge > reset_edge + 2 && (ctrl_open_edge < reset_edge || core_edge <= ctrl_open_edge))
          fail($sformatf("word 0 taken at C%s, before the CTRL write after the reset", signed_text(core_edge - reset_edge)));
      end
      word_index = (word_index + 1) % 512;
      words_left--;
    end
    #1;
    bm_wr_valid = words_left > 0;
    bm_wr_data = {16'hD0D0, sector_lba[15:0], 16'(word_index), 16'h0};
    if (word_index == 0 && words_left > 0 && words_left % 512 == 0)
      bm_wr_lba = sector_lba;
  end

  task automatic offer_sectors(logic [47:0] lba, int count);
    @(posedge core_clk);
    sector_lba = lba;
    words_left = 512 * count;
  endtask

  // NRZ RECORDS
  // The first eight transfers are header 0 and header 1, most significant first.
  logic [15:0] header[8];
  int transfer = 0;
  int records = 0;

  always @(posedge rc_clk) begin
    if (nrz_tx_valid === 1'b1) begin
      if (nrz_tx_start === 1'b1)
        transfer = 0;
      if (transfer < 8)
        header[transfer] = nrz_tx_data;
      if (transfer == 7) begin
        if (records >= expect_formats.size()) begin
          fail("record with no sector taken");
        end else begin
          expect_value($sformatf("record %0d LBA", records), {header[1], header[2], header[3]}, expect_lbas[records]);
          expect_value($sformatf("record %0d FORMAT (word 0 at C%s)", records, signed_text(word0_edges[records] - reset_edge)),
                       header[0], expect_formats[records]);
          expect_value($sformatf("record %0d BAND_SEQ (word 0 at C%s)", records, signed_text(word0_edges[records] - reset_edge)),
                       header[5][7:0], expect_band_seqs[records]);
        end
        records++;
      end
      transfer++;
    end
  end

  // REGISTER PORT
  task automatic register_access(bit write, logic [7:0] address, logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge cpu_clk);
    #1;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge cpu_clk);
      waited++;
      if (waited > 200) begin
        fail($sformatf("no reg_ack for address %0h", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    if (write && address == ADDRESS_FORMAT) begin
      written_format = data[15:0];
      model_format = data[15:0];
    end
    if (write && address == ADDRESS_BAND_SEQ) begin
      written_band_seq = data[7:0];
      model_band_seq = data[7:0];
    end
    if (write && address == ADDRESS_CTRL && data[0])
      ctrl_open_edge = core_edge;
    #1;
    reg_req = 1'b0;
    @(posedge cpu_clk);
    @(posedge cpu_clk);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_expect(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    register_access(1'b0, address, 32'h0, data);
    expect_value(what, data, expected);
  endtask

  // RESETS
  task automatic reset_all();
    core_rst_n = 1'b0;
    cpu_rst_n = 1'b0;
    rc_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    reset_edge = -1000;
    model_format = FORMAT_RESET;
    model_band_seq = 8'h00;
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic wait_records(int count);
    int waited = 0;
    while (records < count && waited < 200000) begin
      @(posedge rc_clk);
      waited++;
    end
    expect_value("records sent", records, count);
  endtask

  task automatic clear_log();
    word0_edges.delete();
    expect_formats.delete();
    expect_band_seqs.delete();
    expect_lbas.delete();
    records = 0;
    words_left = 0;
    word_index = 0;
  endtask

  // SWEEP POINT
  // Phase 0 offers the probe sector step core_clk cycles after cpu_rst_n falls. Phase 1 sends a sector ahead and
  // lets cpu_rst_n fall step cycles after its word 500, so that the probe's word 0 comes at the other parity of
  // cpu_clk. Phase 2 lets it fall at word 200 of the probe sector.
  int offsets_seen[int];

  task automatic sweep_point(int phase, int step);
    logic [15:0] format_before;
    logic [7:0] band_seq_before;
    int sectors;
    clear_log();
    reset_all();
    format_before = 16'hA000 + 16'(phase * 64 + step);
    band_seq_before = 8'h40 + 8'(phase * 32 + step);
    register_write(ADDRESS_FORMAT, {16'h0, format_before});
    register_write(ADDRESS_BAND_SEQ, {24'h0, band_seq_before});
    register_write(ADDRESS_CTRL, 32'h1);
    repeat (6) @(posedge core_clk);

    sectors = (phase == 1) ? 3 : 2;
    if (phase == 0) begin
      fork
        begin
          #2.1;
          cpu_rst_n = 1'b0;
          #400;
          cpu_rst_n = 1'b1;
        end
        begin
          repeat (step) @(posedge core_clk);
          offer_sectors(48'h1000 + 48'(step), sectors);
        end
      join
    end else begin
      offer_sectors(48'h2000 + 48'(phase * 256 + step), sectors);
      wait (word_index == ((phase == 1) ? 500 : 200));
      repeat (step) @(posedge core_clk);
      #2.1;
      cpu_rst_n = 1'b0;
      #400;
      cpu_rst_n = 1'b1;
    end

    // after the release
    while (dut.u_clock_reset.cpu_rst_n_cpu !== 1'b1)
      @(posedge cpu_clk);
    register_expect(ADDRESS_CTRL, 32'h0, "CTRL after cpu reset");
    register_expect(ADDRESS_FORMAT, {16'h0, FORMAT_RESET}, "FORMAT after cpu reset");
    register_expect(ADDRESS_BAND_SEQ, 32'h0, "BAND_SEQ after cpu reset");
    repeat (40) @(posedge core_clk);
    register_write(ADDRESS_FORMAT, {16'h0, format_before ^ 16'h0F0F});
    register_write(ADDRESS_BAND_SEQ, {24'h0, band_seq_before ^ 8'hFF});
    register_write(ADDRESS_CTRL, 32'h1);
    wait (words_left == 0);
    wait_records(sectors);
    for (int index = 0; index < word0_edges.size(); index++)
      if (word0_edges[index] - reset_edge >= -4 && word0_edges[index] - reset_edge <= 4)
        offsets_seen[int'(word0_edges[index] - reset_edge)] = 1;
    $display("point phase %0d step %0d: word 0 at C%s", phase, step, offsets_text());
  endtask

  function automatic string offsets_text();
    string text = "";
    foreach (word0_edges[index])
      text = {text, " ", signed_text(word0_edges[index] - reset_edge)};
    return text;
  endfunction

  // FIRST OPEN CYCLE
  // The request is raised while the port is in reset, so that the first edge after the release samples it.
  task automatic first_cycle_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] read_data;
    clear_log();
    reset_all();
    register_write(ADDRESS_FORMAT, 32'h1357);
    register_write(ADDRESS_BAND_SEQ, 32'h35);
    register_write(ADDRESS_CTRL, 32'h1);
    @(posedge cpu_clk);
    cpu_rst_n = 1'b0;
    #400;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    @(posedge cpu_clk);
    #2.1;
    cpu_rst_n = 1'b1;
    while (dut.u_clock_reset.cpu_rst_n_cpu !== 1'b1)
      @(posedge cpu_clk);
    @(posedge cpu_clk);
    checks++;
    if (dut.u_regs.request_held !== 1'b1)
      fail("first open cycle not probed: the request was not held at the first edge after the release");
    while (reg_ack !== 1'b1)
      @(posedge cpu_clk);
    #1;
    reg_req = 1'b0;
    if (address == ADDRESS_FORMAT) model_format = data[15:0];
    if (address == ADDRESS_BAND_SEQ) model_band_seq = data[7:0];
    if (address == ADDRESS_CTRL) ctrl_open_edge = core_edge;
    repeat (2) @(posedge cpu_clk);
    register_access(1'b0, address, 32'h0, read_data);
    expect_value($sformatf("register %0h written in the first open cycle", address), read_data, data);
    if (address != ADDRESS_FORMAT) register_write(ADDRESS_FORMAT, 32'h2468);
    if (address != ADDRESS_BAND_SEQ) register_write(ADDRESS_BAND_SEQ, 32'h46);
    if (address != ADDRESS_CTRL) register_write(ADDRESS_CTRL, 32'h1);
    offer_sectors(48'h7000 + 48'(address), 1);
    wait (words_left == 0);
    wait_records(1);
    $display("first open cycle write of %0h: sector taken at C%s", address, offsets_text());
  endtask

  // POWER-UP
  // All resets are low from time 0 with every register unknown. A word 0 offered must wait for the CTRL write.
  task automatic power_up();
    longint ctrl_edge;
    #400;
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    checks++;
    if (dut.u_regs.cfg_format !== FORMAT_RESET || dut.u_regs.cfg_band_seq !== 8'h00)
      fail($sformatf("fields after power-up: %0h %0h", dut.u_regs.cfg_format, dut.u_regs.cfg_band_seq));
    offer_sectors(48'h5000, 1);
    register_expect(ADDRESS_CTRL, 32'h0, "CTRL after power-up");
    repeat (200) @(posedge core_clk);
    expect_value("word 0 taken before CTRL is written at power-up", word0_edges.size(), 0);
    register_write(ADDRESS_FORMAT, 32'h5A5A);
    register_write(ADDRESS_BAND_SEQ, 32'h5A);
    register_write(ADDRESS_CTRL, 32'h1);
    wait (words_left == 0);
    wait_records(1);
    if (word0_edges.size() > 0)
      $display("power-up: word 0 taken %0d core_clk edges after the CTRL write's reg_ack", word0_edges[0] - ctrl_open_edge);
  endtask

  // MAIN
  initial begin
    static int last_step = 14;
    static string test = "sweep";
    void'($value$plusargs("test=%s", test));
    #1.7;
    if (test == "power_up") begin
      power_up();
    end else if (test == "first_cycle") begin
      #400;
      first_cycle_write(ADDRESS_FORMAT, 32'h0000C3C3);
      first_cycle_write(ADDRESS_BAND_SEQ, 32'h0000003C);
      first_cycle_write(ADDRESS_CTRL, 32'h00000001);
    end else begin
      #400;
      void'($value$plusargs("last_step=%d", last_step));
      for (int phase = 0; phase < 2; phase++)
        for (int step = 0; step <= last_step; step++)
          sweep_point(phase, step);
      sweep_point(2, 0);
      for (int offset = -4; offset <= 4; offset++) begin
        checks++;
        if (!offsets_seen.exists(offset) && offset <= 2)
          fail($sformatf("no word 0 taken at C%s in the sweep", signed_text(offset)));
      end
    end
    $display("%0d checks, %0d failed", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("PROBE FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
