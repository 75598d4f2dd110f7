// Probe of revision 4's write logging, word 511, event hold-back, BAND_READ and STATUS.BC_FULL at the ports.
module port_probe_tb;

  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_DESC_INDEX = 8'h20;
  localparam logic [7:0] ADDRESS_DESC_LO = 8'h24;
  localparam logic [7:0] ADDRESS_DESC_HI = 8'h28;
  localparam logic [7:0] ADDRESS_WLOG_NEXT = 8'h30;
  localparam logic [7:0] ADDRESS_CNT_FRAMING_ERROR = 8'h3C;
  localparam logic [7:0] ADDRESS_CNT_SECTORS_SENT = 8'h40;
  localparam int RECORD = 2058;

  // CLOCKS
  // cpu_clk rises at every other rising core_clk edge, in the same step. core_edge counts
  // core_clk edges, and cpu_parity is the parity of the edges at which cpu_clk rises.
  real core_period = 7.692;
  real rc_period = 12.5;
  real rc_phase = 3.3;
  logic core_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;
  longint core_edge = 0;
  int cpu_parity = 0;
  bit cpu_skip = 0;                      // hold cpu_clk for one core cycle to change its phase

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_edge++;
      core_clk = 1'b1;
      if (cpu_skip) begin
        cpu_skip = 0;
      end else begin
        cpu_clk = ~cpu_clk;
      end
      if (cpu_clk)
        cpu_parity = int'(core_edge % 2);
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  initial begin : rc_clock
    void'($value$plusargs("rc_ns=%f", rc_period));
    void'($value$plusargs("rc_phase=%f", rc_phase));
    #(rc_phase);
    forever #(rc_period / 2.0) rc_clk = ~rc_clk;
  end

  function automatic bit is_cpu_edge(longint at_edge);
    return int'(at_edge % 2) == cpu_parity;
  endfunction

  // PORTS
  logic core_rst_n = 1'b0;
  logic cpu_rst_n = 1'b0;
  logic rc_rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic bm_wr_valid = 1'b0;
  wire bm_wr_ready;
  logic [63:0] bm_wr_data = '0;
  logic [47:0] bm_wr_lba = '0;
  wire bm_rd_valid;
  logic bm_rd_ready = 1'b1;
  wire bm_rd_last;
  wire bm_vd_valid;
  wire nrz_tx_valid;
  logic nrz_tx_ready = 1'b1;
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
  logic bc_push = 1'b0;
  logic [47:0] bc_start_lba = '0;
  logic [7:0] bc_count = '0;
  logic bc_retire = 1'b0;
  wire bc_full;

  moraine_fmt dut (
    .core_clk (core_clk), .cpu_clk (cpu_clk), .rc_clk (rc_clk), .scan_clk (scan_clk),
    .core_rst_n (core_rst_n), .cpu_rst_n (cpu_rst_n), .rc_rst_n (rc_rst_n),
    .scan_mode (scan_mode), .scan_en (1'b0), .scan_in (8'h00), .scan_out (),
    .bm_wr_valid (bm_wr_valid), .bm_wr_ready (bm_wr_ready), .bm_wr_data (bm_wr_data), .bm_wr_lba (bm_wr_lba),
    .bm_rd_valid (bm_rd_valid), .bm_rd_ready (bm_rd_ready), .bm_rd_data (), .bm_rd_lba (), .bm_rd_last (bm_rd_last),
    .bm_rd_status (),
    .bm_vd_valid (bm_vd_valid), .bm_vd_index (), .bm_vd_misdirected (), .bm_vd_crc_error (),
    .nrz_tx_valid (nrz_tx_valid), .nrz_tx_ready (nrz_tx_ready), .nrz_tx_start (nrz_tx_start), .nrz_tx_data (nrz_tx_data),
    .nrz_rx_valid (nrz_rx_valid), .nrz_rx_ready (nrz_rx_ready), .nrz_rx_start (nrz_rx_start), .nrz_rx_data (nrz_rx_data),
    .reg_req (reg_req), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata), .reg_irq (),
    .bc_push (bc_push), .bc_start_lba (bc_start_lba), .bc_count (bc_count), .bc_retire (bc_retire), .bc_full (bc_full)
  );

  // RESULTS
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

  // WRITE PORT
  // Words are offered back to back while words_left is nonzero. With hold_last set, word 511 is
  // withheld at the first edge where it could be taken and then offered only in the cycle after
  // bm_wr_ready was sampled high, as a careful buffer manager does. With last_at set, word 511 is
  // first offered at that core edge. Every taken word 0 logs its edge.
  int words_left = 0;
  int word_index = 0;
  logic [47:0] sector_lba = '0;
  bit hold_last = 0;
  bit last_missed = 0;
  bit ready_seen = 0;
  bit toggle_valid = 0;
  longint last_at = -1;
  longint word0_edges[$];
  longint word511_edges[$];
  longint ready_low_at_511 = 0;          // edges with word 511 due and bm_wr_ready low
  bit last_due = 0;

  always @(posedge core_clk) begin
    if (bm_wr_valid === 1'b1 && bm_wr_ready === 1'b1) begin
      if (word_index == 0)
        word0_edges.push_back(core_edge);
      if (word_index == 511) begin
        word511_edges.push_back(core_edge);
        last_missed = 0;
      end
      word_index = (word_index + 1) % 512;
      words_left--;
      if (word_index == 0)
        sector_lba++;
    end else if (last_due && bm_wr_ready !== 1'b1) begin
      ready_low_at_511++;
    end
    last_due = (word_index == 511) && words_left > 0;
    ready_seen = (bm_wr_ready === 1'b1);
    #0.5;
    if (words_left <= 0) begin
      bm_wr_valid = 1'b0;
    end else if (word_index == 511 && last_at >= 0) begin
      bm_wr_valid = (core_edge + 1 >= last_at);
    end else if (word_index == 511 && hold_last) begin
      if (!last_missed) begin
        bm_wr_valid = 1'b0;
        if (ready_seen)
          last_missed = 1;
      end else begin
        bm_wr_valid = ready_seen;
      end
    end else if (toggle_valid && word_index >= 505) begin
      bm_wr_valid = 1'($urandom);
    end else begin
      bm_wr_valid = 1'b1;
    end
    bm_wr_data = {16'hD0D0, sector_lba[15:0], 16'(word_index), 16'h0};
    bm_wr_lba = sector_lba;
  end

  // NRZ WRITE RECEIVER
  // The read channel takes transfers while nrz_tx_ready is high. With stop_left k > 0 it lowers
  // nrz_tx_ready once k transfers of the record are left, until take_one or tx_resume.
  int tx_taken = 0;                      // transfers of the current record taken
  int records_taken = 0;
  int stop_left = 0;
  bit tx_resume = 0;
  bit take_one = 0;
  real last_take_time = 0.0;
  real last_transfer_times[$];

  always @(posedge rc_clk) begin
    if (nrz_tx_valid === 1'b1 && nrz_tx_ready === 1'b1) begin
      if (nrz_tx_start === 1'b1)
        tx_taken = 0;
      tx_taken++;
      if (tx_taken == RECORD) begin
        records_taken++;
        last_take_time = $realtime;
        last_transfer_times.push_back($realtime);
      end
      take_one = 0;
    end
    #0.5;
    if (stop_left > 0 && tx_taken == RECORD - stop_left && !tx_resume)
      nrz_tx_ready = take_one;
    else
      nrz_tx_ready = 1'b1;
  end

  // WRITE LOG MONITOR
  real log_times[$];
  bit log_lost_flags[$];

  always @(posedge core_clk) begin
    if (dut.u_desc_table.log_grant === 1'b1) begin
      log_times.push_back($realtime);
      log_lost_flags.push_back(dut.u_desc_table.log_lost);
    end
  end

  // REGISTER PORT
  int ack_latency = -1;
  longint ack_edge = 0;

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
      if (waited > 400) begin
        fail($sformatf("no reg_ack for address %0h", address));
        break;
      end
    end while (reg_ack !== 1'b1);
    // the loop sees reg_ack one cpu_clk edge after the edge at which it rises
    ack_edge = core_edge - 2;
    read_data = reg_rdata;
    #1;
    reg_req = 1'b0;
    @(posedge cpu_clk);
    @(posedge cpu_clk);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic descriptor_write(int index, logic [63:0] value);
    register_write(ADDRESS_DESC_INDEX, index);
    register_write(ADDRESS_DESC_LO, value[31:0]);
    register_write(ADDRESS_DESC_HI, value[63:32]);
  endtask

  task automatic descriptor_read(int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    register_write(ADDRESS_DESC_INDEX, index);
    register_read(ADDRESS_DESC_LO, low);
    register_read(ADDRESS_DESC_HI, high);
    value = {high, low};
  endtask

  // RESETS
  task automatic reset_all();
    words_left = 0;
    word_index = 0;
    hold_last = 0;
    last_at = -1;
    toggle_valid = 0;
    stop_left = 0;
    tx_resume = 0;
    take_one = 0;
    bc_push = 0;
    bc_retire = 0;
    bm_rd_ready = 1'b1;
    rx_send = 0;
    core_rst_n = 1'b0;
    cpu_rst_n = 1'b0;
    rc_rst_n = 1'b0;
    #400;
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    repeat (20) @(posedge core_clk);
    word0_edges.delete();
    word511_edges.delete();
    log_times.delete();
    log_lost_flags.delete();
    last_transfer_times.delete();
    records_taken = 0;
    tx_taken = 0;
    ready_low_at_511 = 0;
    sector_lba = 48'h1000;
  endtask

  task automatic offer_sectors(logic [47:0] lba, int count);
    @(posedge core_clk);
    sector_lba = lba;
    word_index = 0;
    words_left = 512 * count;
  endtask

  // NRZ READ SENDER
  // Sends rx_records records of RECORD transfers, each started at an edge where nrz_rx_ready is high.
  // The CRC is not formed, so every verdict carries crc_error, which does not matter here.
  int rx_send = 0;
  logic [47:0] rx_lba = '0;

  initial begin : rx_sender
    forever begin
      @(posedge rc_clk);
      if (rx_send > 0 && nrz_rx_ready === 1'b1) begin
        for (int transfer = 0; transfer < RECORD; transfer++) begin
          #0.5;
          nrz_rx_valid = 1'b1;
          nrz_rx_start = (transfer == 0);
          case (transfer)
            0: nrz_rx_data = 16'h4D46;
            1: nrz_rx_data = rx_lba[47:32];
            2: nrz_rx_data = rx_lba[31:16];
            3: nrz_rx_data = rx_lba[15:0];
            default: nrz_rx_data = 16'(transfer);
          endcase
          @(posedge rc_clk);
        end
        #0.5;
        nrz_rx_valid = 1'b0;
        nrz_rx_start = 1'b0;
        rx_lba++;
        rx_send--;
        repeat (20) @(posedge rc_clk);
      end
    end
  end

  // edge at which band done's event clears BAND_READ, and the edge at which read mode ends
  longint clear_edge = -1;
  longint leave_edge = -1;

  always @(posedge core_clk) begin
    if (dut.u_mode_ctrl.leave_read === 1'b1)
      leave_edge = core_edge;
    if (cpu_clk === 1'b1 && dut.u_regs.events[7] === 1'b1)
      clear_edge = core_edge;
  end

  // bm_rd with the band's last word held while hold_rd_last is set, until release_rd_at
  bit hold_rd_last = 0;
  longint release_rd_at = -1;
  longint rd_last_edge = -1;
  bit rd_last_waiting = 0;

  always @(posedge core_clk) begin
    if (bm_rd_valid === 1'b1 && bm_rd_ready === 1'b1 && bm_rd_last === 1'b1)
      rd_last_edge = core_edge;
    rd_last_waiting = (bm_rd_valid === 1'b1 && bm_rd_last === 1'b1 && bm_rd_ready !== 1'b1);
    #0.5;
    if (hold_rd_last && bm_rd_valid === 1'b1 && bm_rd_last === 1'b1)
      bm_rd_ready = (release_rd_at >= 0 && core_edge + 1 == release_rd_at);
    else
      bm_rd_ready = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // FAULT 1: rc_rst_n around a record's last take
  // ---------------------------------------------------------------------------
  // The write log after an rc reset. A sector whose last transfer the pins took 3 rc_clk cycles
  // or more before rc_rst_n fell must be logged 8'h45, and one whose last transfer they never
  // took 8'h65. Inside the window either is accepted. In every case the entries, the two
  // counters and FRAMING_ERROR must agree, and CNT_SECTORS_SENT may count only records whose
  // last transfer was taken.
  task automatic tx_window_judge(string point, real offset, bit taken, string detail);
    logic [63:0] entry;
    logic [31:0] wlog_next;
    logic [31:0] sent;
    logic [31:0] framing;
    logic [31:0] status;
    logic [7:0] first_status = 8'h00;
    int logged_sent = 0;
    int logged_lost = 0;
    bit in_window;
    register_read(ADDRESS_WLOG_NEXT, wlog_next);
    for (int index = 128; index < int'(wlog_next[7:0]); index++) begin
      descriptor_read(index, entry);
      if (index == 128)
        first_status = entry[63:56];
      if (entry[63:56] == 8'h45)
        logged_sent++;
      else if (entry[63:56] == 8'h65)
        logged_lost++;
      else
        fail($sformatf("%s: log entry %0d status %0h", point, index, entry[63:56]));
    end
    register_read(ADDRESS_CNT_SECTORS_SENT, sent);
    register_read(ADDRESS_CNT_FRAMING_ERROR, framing);
    register_read(ADDRESS_IRQ_STATUS, status);
    in_window = taken && offset < 3.0 * rc_period;
    $display("%s: log 128 status %0h, WLOG_NEXT %0h, sent %0d, framing %0d, FRAMING_ERROR %0d%s%s", point, first_status,
             wlog_next, sent, framing, status[3], detail, in_window ? "  (inside the window)" : "");

    checks++;
    if (wlog_next[7:0] == 8'h80)
      fail($sformatf("%s: the sector is not logged", point));
    else if (!taken && first_status != 8'h65)
      fail($sformatf("%s: sector whose last transfer was not taken is logged %0h", point, first_status));
    else if (taken && !in_window && first_status != 8'h45)
      fail($sformatf("%s: sector whose last transfer the pins took %0.2f ns before rc_rst_n fell is logged %0h", point,
                     offset, first_status));
    expect_value($sformatf("%s: CNT_SECTORS_SENT against the entries logged 8'h45", point), sent, logged_sent);
    expect_value($sformatf("%s: CNT_FRAMING_ERROR against the entries logged 8'h65", point), framing, logged_lost);
    expect_value($sformatf("%s: FRAMING_ERROR against CNT_FRAMING_ERROR", point), status[3], framing != 0);
    checks++;
    if (sent > records_taken)
      fail($sformatf("%s: CNT_SECTORS_SENT %0d counts a sector whose last transfer was not taken (%0d taken)", point, sent,
                     records_taken));
  endtask

  // One sector, its record stopped with one transfer left. The read channel takes the last
  // transfer at one edge, and rc_rst_n (or core_rst_n) falls offset ns after that edge for 400 ns.
  task automatic tx_window_point(real offset, int sectors, int stopped, bit core_reset = 0);
    logic [63:0] entry;
    logic [31:0] wlog_next;
    real take_time;
    real fall_time;
    bit taken;
    string point;
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
    descriptor_write(128, 64'h11_22_0000_0000_0000);
    stop_left = 1;
    offer_sectors(48'h3000, sectors);
    while (!(nrz_tx_valid === 1'b1 && tx_taken == RECORD - 1))
      @(posedge rc_clk);
    repeat (stopped) @(posedge rc_clk);
    #0.0;
    // The last transfer is taken at the edge n after this one, and the pin falls offset ns after
    // that edge, which can be before it. take_one set just after an edge raises nrz_tx_ready for the
    // next one.
    begin
      int lead = 1;
      while (lead * rc_period + offset < 0.5)
        lead++;
      fork
        begin
          #(lead * rc_period + offset);
          fall_time = $realtime;
          if (core_reset)
            core_rst_n = 1'b0;
          else
            rc_rst_n = 1'b0;
        end
        begin
          repeat (lead - 1) @(posedge rc_clk);
          #0.2;
          take_one = 1;
          @(posedge rc_clk);
          take_time = $realtime;
          #0.3;
          taken = (tx_taken == RECORD);
        end
      join
    end
    #400;
    core_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    take_one = 0;
    stop_left = 0;
    repeat (400) @(posedge core_clk);
    point = $sformatf("tx window %s rc %0.2f ns phase %0.2f, pin falls %7.2f ns after the last take's edge (%0d sectors, taken %0d)",
                      core_reset ? "core_rst_n" : "rc_rst_n", rc_period, rc_phase, fall_time - take_time, sectors, taken);

    // a core reset clears the log pointer and the counters, so its points are shown only
    if (core_reset) begin
      descriptor_read(128, entry);
      register_read(ADDRESS_WLOG_NEXT, wlog_next);
      $display("%s: log 128 status %0h, WLOG_NEXT %0h", point, entry[63:56], wlog_next);
    end else begin
      tx_window_judge(point, fall_time - take_time, taken,
                      $sformatf(", log at take%+0.1f ns", log_times.size() > 0 ? log_times[0] - take_time : -1.0));
    end
  endtask

  // Back to back: the second record follows without a stop, and the reset falls offset ns after
  // the first record's last take.
  task automatic tx_window_back_to_back(real offset);
    real take_time;
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
    offer_sectors(48'h3400, 3);
    while (records_taken < 1)
      @(posedge rc_clk);
    take_time = last_take_time;
    if (offset > $realtime - take_time)
      #(offset - ($realtime - take_time));
    offset = $realtime - take_time;
    rc_rst_n = 1'b0;
    #400;
    rc_rst_n = 1'b1;
    repeat (400) @(posedge core_clk);
    tx_window_judge($sformatf("tx window back to back rc %0.2f ns, reset %6.2f ns after record 1's last take", rc_period,
                              offset), offset, 1, "");
  endtask

  // Bound from the pin's fall to the lost entry (8 rc_clk plus 24 core_clk)
  task automatic tx_lost_bound(int left);
    real fall_time;
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    stop_left = left;
    offer_sectors(48'h3800, 1);
    while (!(nrz_tx_valid === 1'b1 && tx_taken == RECORD - left))
      @(posedge rc_clk);
    repeat (50) @(posedge rc_clk);
    #1.3;
    fall_time = $realtime;
    rc_rst_n = 1'b0;
    #400;
    rc_rst_n = 1'b1;
    stop_left = 0;
    repeat (100) @(posedge core_clk);
    checks++;
    if (log_times.size() != 1 || !log_lost_flags[0])
      fail($sformatf("stopped with %0d left: %0d log writes", left, log_times.size()));
    else begin
      $display("lost entry with %0d left: written %0.1f ns after rc_rst_n fell (bound %0.1f ns)", left,
               log_times[0] - fall_time, 8 * rc_period + 24 * core_period);
      if (log_times[0] - fall_time > 8 * rc_period + 24 * core_period)
        fail("lost entry after its bound");
    end
  endtask

  task automatic test_tx_window();
    real offsets[$] = '{0.5, 3.0, 6.0, 9.0, 12.0, 15.0, 18.0, 21.0, 25.0, 30.0, 35.0, 40.0, 45.0, 50.0, 55.0,
                        60.0, 70.0, 80.0, 90.0, 100.0, 120.0, 150.0};
    for (real ahead = 3.0 * rc_period; ahead > 0.0; ahead -= rc_period / 4.0)
      tx_window_point(-ahead, 1, 20);
    foreach (offsets[index])
      tx_window_point(offsets[index], 1, 20);
    tx_window_point(5.0, 1, 20, 1);
    tx_window_point(20.0, 1, 20, 1);
    tx_window_point(10.0, 2, 20);
    tx_window_point(40.0, 2, 20);
    foreach (offsets[index])
      if (index % 2 == 0)
        tx_window_back_to_back(offsets[index]);
    tx_lost_bound(1);
    tx_lost_bound(3);
    tx_lost_bound(6);
  endtask

  // ---------------------------------------------------------------------------
  // FAULT 2: word 511
  // ---------------------------------------------------------------------------
  // Five sectors staged with nrz_tx_ready low, the sixth takes the last bank, and word 511 is
  // withheld and then offered only after bm_wr_ready was seen high.
  task automatic test_word511();
    int unused_count;
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    stop_left = RECORD;                  // nothing taken on nrz_tx
    hold_last = 1;
    offer_sectors(48'h4000, 6);
    repeat (8000) @(posedge core_clk);
    expect_value("careful buffer manager, no bank free: sectors completed", word511_edges.size(), 6);
    expect_value("edges with word 511 due and bm_wr_ready low", ready_low_at_511, 0);

    // toggling bm_wr_valid around word 511 with a free bank
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    toggle_valid = 1;
    offer_sectors(48'h4100, 4);
    repeat (6000) @(posedge core_clk);
    expect_value("toggling valid: sectors completed", word511_edges.size(), 4);
    expect_value("toggling valid: word 511 due with bm_wr_ready low", ready_low_at_511, 0);
    toggle_valid = 0;

    // back-to-back sectors: word 0 spacing
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    offer_sectors(48'h4200, 4);
    repeat (2500) @(posedge core_clk);
    for (int index = 1; index < word0_edges.size(); index++)
      expect_value($sformatf("core_clk cycles of sector %0d", index), word0_edges[index] - word0_edges[index-1], 515);

    measure_ack_latency();
    // word 511 offered from an edge around the one at which the CTRL write that closes intake
    // takes effect: no word 0 may be taken after the second edge after the write's reg_ack
    for (int shift = -6; shift <= 6; shift++) begin
      longint closing;
      reset_all();
      register_write(ADDRESS_CTRL, 32'h1);
      offer_sectors(48'h4300, 2);
      while (word_index < 400)
        @(posedge core_clk);
      // word 511 is withheld, then the CTRL write's ack edge is predicted and word 511 offered
      // from ack + 2 + shift
      last_at = 64'd1 << 40;
      while (word_index != 511)
        @(posedge core_clk);
      repeat (4) @(posedge cpu_clk);
      begin
        longint predicted;
        predicted = core_edge + 2 + ack_latency;
        last_at = predicted + 2 + shift;
        #1;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDRESS_CTRL;
        reg_wdata = 32'h0;
        do @(posedge cpu_clk); while (reg_ack !== 1'b1);
        ack_edge = core_edge - 2;
        #1;
        reg_req = 1'b0;
        checks++;
        if (ack_edge != predicted)
          fail($sformatf("closing: ack at %0d, predicted %0d", ack_edge, predicted));
      end
      closing = ack_edge + 2;
      repeat (1000) @(posedge core_clk);
      last_at = -1;
      checks++;
      if (word511_edges.size() < 1)
        fail($sformatf("closing shift %0d: word 511 of the first sector not taken", shift));
      else
        $display("closing: word 511 at ack%+0d, word 0 of the next sector %s",
                 word511_edges[0] - ack_edge, word0_edges.size() > 1 ? $sformatf("at ack+%0d", word0_edges[1] - ack_edge) : "not taken");
      if (word0_edges.size() > 1 && word0_edges[1] > closing)
        fail($sformatf("closing shift %0d: word 0 taken at ack+%0d", shift, word0_edges[1] - ack_edge));
      expect_value("closing: word 511 due with bm_wr_ready low", ready_low_at_511, 0);
    end

    // word 511 of the sixth sector around the edge at which a bank frees. The bank frees three
    // edges after the cycle in which the write buffer retires record 1's END.
    for (int step = 0; step <= 5; step++) begin
      longint retire_edge;
      longint free_edge;
      reset_all();
      register_write(ADDRESS_CTRL, 32'h1);
      stop_left = 1;
      offer_sectors(48'h4400, 7);
      while (word0_edges.size() < 6)
        @(posedge core_clk);
      last_at = 64'd1 << 40;
      while (word_index != 511)
        @(posedge core_clk);
      repeat (20) @(posedge core_clk);
      tx_resume = 1;
      do begin
        @(posedge core_clk);
        #0.2;
      end while (dut.u_ebw.mark_retire !== 1'b1);
      retire_edge = core_edge;
      last_at = retire_edge + 1 + step;
      free_edge = -1;
      repeat (2000) begin
        @(posedge core_clk);
        #0.2;
        if (free_edge < 0 && dut.u_tx_sequencer.bank_available === 1'b1)
          free_edge = core_edge;
      end
      checks++;
      if (word0_edges.size() < 7)
        fail($sformatf("bank free step %0d: seventh word 0 not taken", step));
      else
        $display("bank free after edge F: word 511 of sector 6 at F%s%0d, word 0 of sector 7 at F+%0d",
                 (word511_edges[5] - free_edge) >= 0 ? "+" : "", word511_edges[5] - free_edge, word0_edges[6] - free_edge);
      if (word0_edges.size() >= 7 && word0_edges[6] <= free_edge)
        fail($sformatf("bank free step %0d: word 0 taken before its bank was free", step));
      expect_value("bank free: word 511 due with bm_wr_ready low", ready_low_at_511, 0);
    end
  endtask

  // ---------------------------------------------------------------------------
  // FAULT 3: bursts of events
  // ---------------------------------------------------------------------------
  task automatic retire_burst(int length, int phase, bit reset_after, output bit seen);
    logic [31:0] status;
    register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
    while (!(is_cpu_edge(core_edge + 1) == (phase == 0)))
      @(posedge core_clk);
    #1;
    bc_retire = 1'b1;
    repeat (length) @(posedge core_clk);
    #1;
    bc_retire = 1'b0;
    if (reset_after) begin
      core_rst_n = 1'b0;
      #400;
      core_rst_n = 1'b1;
      while (bc_full !== 1'b0)
        @(posedge core_clk);
    end
    repeat (30) @(posedge core_clk);
    register_read(ADDRESS_IRQ_STATUS, status);
    seen = status[4];
  endtask

  task automatic push_burst(int length, int phase, output bit seen);
    logic [31:0] status;
    register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
    while (!(is_cpu_edge(core_edge + 1) == (phase == 0)))
      @(posedge core_clk);
    #1;
    bc_push = 1'b1;
    bc_start_lba = 48'hF000;
    bc_count = 8'd1;
    repeat (length) @(posedge core_clk);
    #1;
    bc_push = 1'b0;
    repeat (30) @(posedge core_clk);
    register_read(ADDRESS_IRQ_STATUS, status);
    seen = status[5];
  endtask

  task automatic test_irq_bursts();
    bit seen;
    int set_count;
    reset_all();
    for (int length = 1; length <= 5; length++) begin
      set_count = 0;
      for (int trial = 0; trial < 8; trial++) begin
        retire_burst(length, trial % 2, 0, seen);
        set_count += seen;
      end
      $display("retires on an empty table, burst of %0d: RETIRE_EMPTY set in %0d of 8", length, set_count);
      expect_value($sformatf("RETIRE_EMPTY after a burst of %0d", length), set_count, 8);
    end

    // fill the table ignoring bc_full, then bursts of dropped pushes
    for (int length = 1; length <= 5; length++) begin
      set_count = 0;
      for (int trial = 0; trial < 8; trial++) begin
        reset_all();
        @(posedge core_clk);
        #1;
        bc_push = 1'b1;
        bc_start_lba = 48'hE000;
        bc_count = 8'd1;
        repeat (`FMT_HAZARD_ENTRIES) @(posedge core_clk);
        #1;
        bc_push = 1'b0;
        repeat (6) @(posedge core_clk);
        push_burst(length, trial % 2, seen);
        set_count += seen;
      end
      $display("pushes on a full table, burst of %0d: PUSH_OVERFLOW set in %0d of 8", length, set_count);
      expect_value($sformatf("PUSH_OVERFLOW after a burst of %0d", length), set_count, 8);
    end

    // a burst of two with the core reset's clear arriving while the second waits: the bit is
    // set by the toggle's return, or not at all
    for (int trial = 0; trial < 4; trial++) begin
      reset_all();
      retire_burst(2, trial % 2, 1, seen);
      $display("two retires then core_rst_n at once (phase %0d): RETIRE_EMPTY %0d", trial % 2, seen);
    end
  endtask

  // lost write sectors: three sectors back to back at the rc clock given, reset while record 1
  // has late transfers taken, so that two are lost
  task automatic test_irq_lost();
    logic [31:0] status;
    logic [31:0] framing;
    int set_count = 0;
    for (int trial = 0; trial < 8; trial++) begin
      reset_all();
      register_write(ADDRESS_CTRL, 32'h1);
      register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
      offer_sectors(48'h6000, 3);
      while (!(nrz_tx_valid === 1'b1 && tx_taken >= 1900 + trial * 20))
        @(posedge rc_clk);
      #(trial * 1.7);
      rc_rst_n = 1'b0;
      #400;
      rc_rst_n = 1'b1;
      repeat (200) @(posedge core_clk);
      register_read(ADDRESS_IRQ_STATUS, status);
      register_read(ADDRESS_CNT_FRAMING_ERROR, framing);
      set_count += status[3];
      $display("lost sectors trial %0d: CNT_FRAMING_ERROR %0d, FRAMING_ERROR %0d", trial, framing, status[3]);
      checks++;
      if (framing != 0 && !status[3])
        fail("sectors lost with FRAMING_ERROR clear");
    end
  endtask

  // ---------------------------------------------------------------------------
  // FAULT 4: CTRL.BAND_READ
  // ---------------------------------------------------------------------------
  // A band of one descriptor (index 0) and the next band's descriptor (index 1). The band's last
  // bm_rd word is held, and a CTRL write of value is acknowledged at a cpu_clk edge at spacing s
  // core_clk edges from the edge that takes the last word.
  task automatic band_point(int spacing, logic [31:0] value, output string outcome);
    logic [31:0] ctrl;
    logic [31:0] status;
    longint ack_target;
    longint write_ack;
    int mode_seen;
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    descriptor_write(0, {8'h03, 8'h00, 48'h10});
    descriptor_write(1, {8'h03, 8'h00, 48'h20});
    rx_lba = 48'h10;
    hold_rd_last = 1;
    release_rd_at = -1;
    register_write(ADDRESS_CTRL, 32'h3);
    rx_send = 1;
    while (!rd_last_waiting)
      @(posedge core_clk);
    // measure nothing here: the request is raised so that its ack falls on ack_target
    ack_target = core_edge + 40;
    while (!is_cpu_edge(ack_target))
      ack_target++;
    release_rd_at = ack_target - spacing;
    fork
      begin
        // the ack of a CTRL write comes ack_latency core edges after the first sampling edge
        while (core_edge < ack_target - ack_latency - 1)
          @(posedge core_clk);
        #1;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_addr = ADDRESS_CTRL;
        reg_wdata = value;
        do @(posedge cpu_clk); while (reg_ack !== 1'b1);
        write_ack = core_edge - 2;
        #1;
        reg_req = 1'b0;
      end
    join
    repeat (4) @(posedge cpu_clk);
    hold_rd_last = 0;
    repeat (60) @(posedge core_clk);
    register_read(ADDRESS_CTRL, ctrl);
    register_read(ADDRESS_STATUS, status);
    mode_seen = dut.u_mode_ctrl.mode;
    repeat (3000) @(posedge core_clk);
    outcome = $sformatf("ack at last word%+0d, read mode ends at last word%+0d, clear at last word%+0d (target %+0d, release at %+0d): CTRL %0h, STATUS %0h, mode %0d, after 3,000 cycles mode %0d",
                        write_ack - rd_last_edge, leave_edge - rd_last_edge, clear_edge - rd_last_edge,
                        ack_target - rd_last_edge, release_rd_at - rd_last_edge, ctrl, status & 32'h3,
                        mode_seen, dut.u_mode_ctrl.mode);
    checks++;
    if (ctrl[1] && dut.u_mode_ctrl.mode == 0)
      fail($sformatf("BAND_READ 1 in write mode with no band read: %s", outcome));
  endtask

  task automatic measure_ack_latency();
    longint first_sample;
    @(posedge cpu_clk);
    #1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDRESS_CTRL;
    reg_wdata = 32'h1;
    @(posedge cpu_clk);
    first_sample = core_edge;
    while (reg_ack !== 1'b1)
      @(posedge cpu_clk);
    ack_latency = int'(core_edge - 2 - first_sample);
    #1;
    reg_req = 1'b0;
    repeat (2) @(posedge cpu_clk);
    $display("CTRL write acknowledged %0d core_clk edges after the edge that first samples reg_req", ack_latency);
  endtask

  task automatic test_band_ctrl();
    string outcome;
    reset_all();
    measure_ack_latency();
    for (int spacing = -6; spacing <= 14; spacing++) begin
      band_point(spacing, 32'h3, outcome);
      $display("band done, write of 3: %s", outcome);
    end
    for (int spacing = -4; spacing <= 6; spacing++) begin
      band_point(spacing, 32'h1, outcome);
      $display("band done, write of 1: %s", outcome);
    end
  endtask

  // Writes during a band read: 0 in read mode, 0 then 1, 0 in closing, each followed by the
  // band's end or a core reset, and a cpu reset in read mode after a write of 1.
  task automatic band_read_writes(int variant);
    logic [31:0] ctrl;
    logic [31:0] status;
    reset_all();
    register_write(ADDRESS_CTRL, 32'h1);
    descriptor_write(0, {8'h03, 8'h00, 48'h10});
    descriptor_write(1, {8'h03, 8'h00, 48'h20});
    rx_lba = 48'h10;
    if (variant == 2) begin
      // closing: a staged sector that waits with nrz_tx_ready low keeps the block closing
      stop_left = RECORD;
      offer_sectors(48'h7000, 1);
      repeat (700) @(posedge core_clk);
    end
    register_write(ADDRESS_CTRL, 32'h3);
    repeat (10) @(posedge core_clk);
    if (variant != 2)
      while (dut.u_mode_ctrl.mode != 2)
        @(posedge core_clk);
    case (variant)
      0, 3: register_write(ADDRESS_CTRL, 32'h1);
      1: begin
        register_write(ADDRESS_CTRL, 32'h1);
        register_write(ADDRESS_CTRL, 32'h3);
      end
      2: register_write(ADDRESS_CTRL, 32'h1);
      4: begin
        register_write(ADDRESS_CTRL, 32'h1);
        register_write(ADDRESS_CTRL, 32'h3);
        cpu_rst_n = 1'b0;
        #400;
        cpu_rst_n = 1'b1;
        repeat (20) @(posedge core_clk);
        register_write(ADDRESS_CTRL, 32'h3);
      end
    endcase
    register_read(ADDRESS_CTRL, ctrl);
    $display("band read variant %0d: CTRL after the writes %0h, mode %0d", variant, ctrl, dut.u_mode_ctrl.mode);
    if (variant == 2) begin
      stop_left = 0;
      while (dut.u_mode_ctrl.mode != 2)
        @(posedge core_clk);
      $display("band read variant 2: read mode entered after the write of 0 in closing");
    end
    if (variant == 3) begin
      core_rst_n = 1'b0;
      #400;
      core_rst_n = 1'b1;
      repeat (100) @(posedge core_clk);
      register_read(ADDRESS_CTRL, ctrl);
      register_read(ADDRESS_STATUS, status);
      $display("band read variant 3: after core reset CTRL %0h STATUS %0h, intake_open %0d", ctrl, status,
               dut.u_mode_ctrl.intake_open);
      expect_value("write of 0 then core reset: read mode", status[0], 0);
      expect_value("write of 0 then core reset: intake open", dut.u_mode_ctrl.intake_open, 1);
      return;
    end
    rx_send = 1;
    while (rx_send > 0 || bm_rd_valid !== 1'b0 || dut.u_mode_ctrl.mode != 0)
      @(posedge core_clk);
    repeat (200) @(posedge core_clk);
    register_read(ADDRESS_CTRL, ctrl);
    register_read(ADDRESS_STATUS, status);
    $display("band read variant %0d: after band done CTRL %0h STATUS %0h, mode 3,000 cycles later %0d", variant,
             ctrl, status, dut.u_mode_ctrl.mode);
    expect_value($sformatf("variant %0d: BAND_READ after band done", variant), ctrl[1], 0);
    repeat (3000) @(posedge core_clk);
    expect_value($sformatf("variant %0d: no further band read", variant), dut.u_mode_ctrl.mode, 0);
    register_write(ADDRESS_CTRL, 32'h3);
    repeat (20) @(posedge core_clk);
    checks++;
    if (dut.u_mode_ctrl.mode == 0)
      fail($sformatf("variant %0d: a new request does not start a band read", variant));
  endtask

  task automatic test_band_writes();
    for (int variant = 0; variant <= 4; variant++)
      band_read_writes(variant);
  endtask

  // ---------------------------------------------------------------------------
  // FAULT 5: STATUS.BC_FULL
  // ---------------------------------------------------------------------------
  // core_rst_n falls or rises at offsets around the edge that loads a STATUS read; every read is
  // compared with the copy's documented value, and the copy with the port at every edge outside
  // the three or four edges after the fall.
  longint fall_edge = -1000;
  int copy_mismatch = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && core_edge > fall_edge + 4 && dut.u_hazard.stat_bc_full !== bc_full)
      copy_mismatch++;
  end

  task automatic test_bc_full();
    logic [31:0] status;
    reset_all();
    for (int offset = 0; offset < 12; offset++) begin
      longint read_edge;
      fork
        register_read(ADDRESS_STATUS, status);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge core_clk);
          #1.3;
          fall_edge = core_edge;
          core_rst_n = 1'b0;
        end
      join
      $display("core_rst_n fell 1.3 ns after edge F, STATUS read acknowledged at F%+0d: BC_FULL %0d", ack_edge - fall_edge,
               status[2]);
      expect_value($sformatf("BC_FULL read at F+%0d", ack_edge - fall_edge), status[2], (ack_edge - fall_edge) >= 4);
      #400;
      core_rst_n = 1'b1;
      while (bc_full !== 1'b0)
        @(posedge core_clk);
      repeat (10) @(posedge core_clk);
    end
    // rise
    for (int offset = 0; offset < 10; offset++) begin
      fall_edge = core_edge;
      core_rst_n = 1'b0;
      #400;
      fork
        register_read(ADDRESS_STATUS, status);
        begin
          @(posedge reg_req);
          repeat (offset) @(posedge core_clk);
          #1.3;
          core_rst_n = 1'b1;
        end
      join
      $display("core_rst_n rose, STATUS read %0d edges later: BC_FULL %0d, bc_full port %0d", offset, status[2], bc_full);
      repeat (30) @(posedge core_clk);
    end
    expect_value("edges where the copy differs from bc_full outside a reset's fall", copy_mismatch, 0);

    // scan_mode with the core clocks from scan_clk: the pin sets both at once
    fork
      begin
        repeat (4000) begin
          #20 scan_clk = ~scan_clk;
        end
      end
      begin
        #100;
        scan_mode = 1'b1;
        #200;
        core_rst_n = 1'b0;
        #1;
        expect_value("scan_mode: copy set by the pin at once", dut.u_hazard.stat_bc_full, 1);
        expect_value("scan_mode: port set by the pin at once", bc_full, 1);
        #400;
        core_rst_n = 1'b1;
        #2000;
        $display("scan_mode: after release bc_full %0d, copy %0d", bc_full, dut.u_hazard.stat_bc_full);
        expect_value("scan_mode: copy equals port", dut.u_hazard.stat_bc_full, bc_full);
        scan_mode = 1'b0;
      end
    join
  endtask

  // ---------------------------------------------------------------------------
  // FIRST CYCLE AFTER A RESET
  // ---------------------------------------------------------------------------
  task automatic test_first_cycle();
    longint rise_edge;
    real rise_time;
    logic [31:0] status;
    for (int trial = 0; trial < 4; trial++) begin
      reset_all();
      register_write(ADDRESS_CTRL, 32'h1);
      @(posedge core_clk);
      #(1.0 + trial * 1.7);
      core_rst_n = 1'b0;
      #400;
      offer_sectors(48'h8000, 1);
      @(posedge core_clk);
      #(1.0 + trial * 1.7);
      core_rst_n = 1'b1;
      rise_edge = core_edge;
      // bc_full, and a push and a retire sampled at the first edge that sees it low
      while (bc_full !== 1'b0)
        @(posedge core_clk);
      $display("core_rst_n rose after edge R: bc_full low from R+%0d, STATUS.BC_FULL copy %0d there", core_edge - rise_edge,
               dut.u_hazard.stat_bc_full);
      #1;
      bc_push = 1'b1;
      bc_retire = 1'b1;
      bc_start_lba = 48'h9000;
      bc_count = 8'd4;
      @(posedge core_clk);
      #1;
      bc_push = 1'b0;
      bc_retire = 1'b0;
      while (word0_edges.size() == 0 && core_edge < rise_edge + 100)
        @(posedge core_clk);
      $display("core_rst_n rose after edge R: word 0 taken at R+%0d", word0_edges.size() > 0 ? word0_edges[0] - rise_edge : -1);
      checks++;
      if (word0_edges.size() == 0 || word0_edges[0] - rise_edge < 4 || word0_edges[0] - rise_edge > 8)
        fail("word 0 after core_rst_n outside the fourth to eighth edge");
      repeat (20) @(posedge core_clk);
      register_read(ADDRESS_IRQ_STATUS, status);
      $display("push and retire at the first edge with bc_full low: table holds %0d, RETIRE_EMPTY %0d",
               dut.u_hazard.occupied, status[4]);
      expect_value("push taken after core reset", dut.u_hazard.occupied, 1);
      expect_value("RETIRE_EMPTY after core reset", status[4], 1);
    end

    // rc_rst_n held while a sector is staged; time from the rise to nrz_tx_valid
    for (int trial = 0; trial < 4; trial++) begin
      reset_all();
      register_write(ADDRESS_CTRL, 32'h1);
      rc_rst_n = 1'b0;
      #400;
      offer_sectors(48'h8100, 1);
      repeat (600) @(posedge core_clk);
      #(trial * 2.9);
      rc_rst_n = 1'b1;
      rise_time = $realtime;
      while (nrz_tx_valid !== 1'b1)
        @(posedge rc_clk);
      $display("rc_rst_n rose: nrz_tx_valid after %0.1f ns (8 rc_clk plus 8 core_clk is %0.1f ns)", $realtime - rise_time,
               8 * rc_period + 8 * core_period);
    end
  endtask

  // MAIN
  initial begin
    static string test = "tx_window";
    void'($value$plusargs("test=%s", test));
    #1.7;
    if (test == "tx_window")
      test_tx_window();
    else if (test == "word511")
      test_word511();
    else if (test == "irq_bursts")
      test_irq_bursts();
    else if (test == "irq_lost")
      test_irq_lost();
    else if (test == "band_ctrl")
      test_band_ctrl();
    else if (test == "band_writes")
      test_band_writes();
    else if (test == "first_cycle")
      test_first_cycle();
    else if (test == "bc_full")
      test_bc_full();
    else
      fail({"unknown test ", test});
    $display("%0d checks, %0d mismatches", checks, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
