module arrival_queue_tb;

  import moraine_fmt_tb_pkg::*;

  // CLOCKS

  real core_period = 8.51;
  real rc_period = 12.5;
  real watchdog_ns = 1.5e6;

  logic core_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;

  // cpu_clk toggles with each rising core_clk edge, so its rising edges align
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
    forever begin
      #(rc_period / 2.0);
      rc_clk = ~rc_clk;
    end
  end

  // PORTS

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
  logic bm_rd_ready = 1'b1;
  wire [63:0] bm_rd_data;
  wire [47:0] bm_rd_lba;
  wire bm_rd_last;
  wire [7:0] bm_rd_status;
  wire bm_vd_valid;
  wire [7:0] bm_vd_index;
  wire bm_vd_misdirected;
  wire bm_vd_crc_error;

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
  wire reg_irq;

  logic bc_push = 1'b0;
  logic [47:0] bc_start_lba = '0;
  logic [7:0] bc_count = '0;
  logic bc_retire = 1'b0;
  wire bc_full;

  // DRIVE VARIABLES
  // Each port follows its drive variable 1 ns later (PORT DRIVERS below).
  logic bm_rd_ready_drive = 1'b1;
  logic nrz_rx_valid_drive = 1'b0;
  logic nrz_rx_start_drive = 1'b0;
  logic [15:0] nrz_rx_data_drive = '0;
  logic reg_req_drive = 1'b0;
  logic reg_write_drive = 1'b0;
  logic [7:0] reg_addr_drive = '0;
  logic [31:0] reg_wdata_drive = '0;

  // DESIGN

  moraine_fmt dut (
    .core_clk          (core_clk),
    .cpu_clk           (cpu_clk),
    .rc_clk            (rc_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .cpu_rst_n         (cpu_rst_n),
    .rc_rst_n          (rc_rst_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .bm_wr_valid       (bm_wr_valid),
    .bm_wr_ready       (bm_wr_ready),
    .bm_wr_data        (bm_wr_data),
    .bm_wr_lba         (bm_wr_lba),
    .bm_rd_valid       (bm_rd_valid),
    .bm_rd_ready       (bm_rd_ready),
    .bm_rd_data        (bm_rd_data),
    .bm_rd_lba         (bm_rd_lba),
    .bm_rd_last        (bm_rd_last),
    .bm_rd_status      (bm_rd_status),
    .bm_vd_valid       (bm_vd_valid),
    .bm_vd_index       (bm_vd_index),
    .bm_vd_misdirected (bm_vd_misdirected),
    .bm_vd_crc_error   (bm_vd_crc_error),
    .nrz_tx_valid      (nrz_tx_valid),
    .nrz_tx_ready      (nrz_tx_ready),
    .nrz_tx_start      (nrz_tx_start),
    .nrz_tx_data       (nrz_tx_data),
    .nrz_rx_valid      (nrz_rx_valid),
    .nrz_rx_ready      (nrz_rx_ready),
    .nrz_rx_start      (nrz_rx_start),
    .nrz_rx_data       (nrz_rx_data),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .reg_irq           (reg_irq),
    .bc_push           (bc_push),
    .bc_start_lba      (bc_start_lba),
    .bc_count          (bc_count),
    .bc_retire         (bc_retire),
    .bc_full           (bc_full)
  );

  // RECORDS

  // A band of three, then a band of twelve whose first six leave in an order
  // that refills the second slot first. When the second six have been fetched
  // and none has arrived, the arrival queue of the release window is full with
  // its head and tail at entry 3, and its head names that slot.
  localparam int FIRST_BAND = 3;
  localparam int RECORDS = 15;

  logic [47:0] record_lba [RECORDS] = '{
    48'd300, 48'd302, 48'd301,
    48'd110, 48'd100, 48'd101, 48'd102, 48'd103, 48'd104,
    48'd200, 48'd201, 48'd202, 48'd203, 48'd204, 48'd205
  };

  // lowest LBA of the window of six, band by band
  int release_order [RECORDS] = '{0, 2, 1, 4, 5, 6, 7, 8, 3, 9, 10, 11, 12, 13, 14};

  function automatic bit last_in_band(int id);
    return (id == FIRST_BAND - 1) || (id == RECORDS - 1);
  endfunction

  function automatic logic [31:0] record_tag(int id);
    return 32'h5EC7_0000 ^ record_lba[id][31:0];
  endfunction

  function automatic logic [7:0] record_band_seq(int id);
    return (id < FIRST_BAND) ? 8'h21 : 8'h22;
  endfunction

  // CHECKS

  int error_count = 0;
  int check_count = 0;

  function automatic void fault(string message);
    error_count++;
    $display("%t  MISMATCH  %s", $realtime, message);
    $error("%s", message);
  endfunction

  function automatic void expect_equal(string what, logic [63:0] observed, logic [63:0] expected);
    check_count++;
    if (observed !== expected)
      fault($sformatf("%s: expected %0h, observed %0h", what, expected, observed));
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  // REGISTER PORT

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data);
    int waited;
    @(posedge cpu_clk);
    reg_req_drive = 1'b1;
    reg_write_drive = write;
    reg_addr_drive = address;
    reg_wdata_drive = write_data;
    waited = 0;
    do begin
      @(posedge cpu_clk);
      waited++;
      if (waited > 200)
        $fatal(1, "register access to %0h never acknowledged", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req_drive = 1'b0;
    @(posedge cpu_clk);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_access(1'b1, address, data, unused);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic descriptor_write(input int id);
    logic [7:0] status;
    status = DESC_VALID | (last_in_band(id) ? DESC_LAST_IN_BAND : 8'h00);
    register_write(ADDRESS_DESC_INDEX, 32'(id));
    register_write(ADDRESS_DESC_LO, record_lba[id][31:0]);
    register_write(ADDRESS_DESC_HI, {status, record_band_seq(id), record_lba[id][47:32]});
  endtask

  // poll until the field matches
  task automatic wait_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value,
                               input int timeout_us, input string what);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      register_read(address, data);
      if ((data & mask) === value)
        return;
      if ($realtime > limit)
        $fatal(1, "%s: not reached after %0d us (register %0h reads %0h)", what, timeout_us, address, data);
      repeat (16) @(posedge cpu_clk);
    end
  endtask

  // READ CHANNEL

  // Records leave in descriptor order up to send_limit, each at an edge where
  // nrz_rx_ready is high after it was seen low since the last record start.
  int send_limit = 0;
  int sent = 0;
  bit seen_low = 1'b1;

  task automatic send_record(int id);
    logic [63:0] header0;
    logic [63:0] header1;
    logic [31:0] crc;
    header0 = header_zero(FORMAT_RESET, record_lba[id]);
    header1 = header_one(record_band_seq(id), 32'(id));
    crc = record_crc(header0, header1, record_tag(id));
    for (int transfer = 0; transfer < TRANSFERS_PER_RECORD; transfer++) begin
      nrz_rx_valid_drive = 1'b1;
      nrz_rx_start_drive = (transfer == 0);
      nrz_rx_data_drive = record_transfer(header0, header1, record_tag(id), crc, transfer);
      @(posedge rc_clk);
      if (nrz_rx_ready !== 1'b1)
        seen_low = 1'b1;
    end
    nrz_rx_valid_drive = 1'b0;
    nrz_rx_start_drive = 1'b0;
  endtask

  initial begin : read_channel
    forever begin
      @(posedge rc_clk);
      if (nrz_rx_ready !== 1'b1)
        seen_low = 1'b1;
      else if (seen_low && sent < send_limit) begin
        seen_low = 1'b0;
        note($sformatf("record %0d starts with LBA %0d", sent, record_lba[sent]));
        send_record(sent);
        sent++;
      end
    end
  end

  // VERDICTS

  int verdicts = 0;

  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1 && bm_vd_valid === 1'b1) begin
      if (verdicts >= sent)
        fault($sformatf("verdict for index %0d with no record sent", bm_vd_index));
      else begin
        expect_equal($sformatf("bm_vd_index of record %0d", verdicts), bm_vd_index, verdicts);
        expect_equal($sformatf("bm_vd_misdirected of record %0d", verdicts), bm_vd_misdirected, 1'b0);
        expect_equal($sformatf("bm_vd_crc_error of record %0d", verdicts), bm_vd_crc_error, 1'b0);
      end
      note($sformatf("verdict for index %0d", bm_vd_index));
      verdicts++;
    end
  end

  // BUFFER-MANAGER READ PORT

  int released = 0;
  int word = 0;
  int read_stall = 0;                       // percent of cycles with bm_rd_ready low

  initial void'($value$plusargs("read_stall=%d", read_stall));

  always @(posedge core_clk)
    if (read_stall > 0)
      bm_rd_ready_drive = ($urandom_range(99) >= read_stall);

  always @(posedge core_clk) begin
    int id;
    logic [7:0] status;
    if (core_rst_n === 1'b1 && bm_rd_valid === 1'b1 && bm_rd_ready === 1'b1) begin
      if (released >= RECORDS)
        fault("bm_rd word after the last sector");
      else begin
        id = release_order[released];
        status = DESC_VALID | DESC_DONE | (last_in_band(id) ? DESC_LAST_IN_BAND : 8'h00);
        if (word == 0)
          note($sformatf("sector %0d leaves with LBA %0d", released, bm_rd_lba));
        expect_equal($sformatf("bm_rd_lba of sector %0d", released), bm_rd_lba, record_lba[id]);
        expect_equal($sformatf("bm_rd_status of LBA %0d", record_lba[id]), bm_rd_status, status);
        expect_equal($sformatf("bm_rd_last of LBA %0d word %0d", record_lba[id], word), bm_rd_last,
                     (word == WORDS_PER_SECTOR - 1));
        expect_equal($sformatf("bm_rd_data of LBA %0d word %0d", record_lba[id], word), bm_rd_data,
                     data_word(record_tag(id), word));
      end
      if (word == WORDS_PER_SECTOR - 1) begin
        word = 0;
        released++;
      end else
        word++;
    end
  end

  // TEST

  initial begin : main
    logic [31:0] data;
    $timeformat(-9, 1, " ns", 12);
    note($sformatf("arrival queue, core_clk %0.3f ns, rc_clk %0.1f ns, bm_rd_ready low in %0d%% of cycles",
                   core_period, rc_period, read_stall));

    // reset of every domain, longer than the specification's minimum
    #500;
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    register_read(ADDRESS_ID, data);
    expect_equal("ID", data, ID_VALUE);
    register_write(ADDRESS_FORMAT, {16'h0, FORMAT_RESET});
    register_write(ADDRESS_BAND_SEQ, 32'h0);
    register_write(ADDRESS_CTRL, 32'h1);

    // band of three leaves the arrival pointers at entry 3
    for (int id = 0; id < FIRST_BAND; id++)
      descriptor_write(id);
    register_write(ADDRESS_CTRL, 32'h3);
    send_limit = FIRST_BAND;
    wait_register(ADDRESS_CTRL, 32'h2, 32'h0, 400, "band done of the first band");
    expect_equal("sectors released by the first band", released, FIRST_BAND);

    // band of twelve, the first six records only
    for (int id = FIRST_BAND; id < RECORDS; id++)
      descriptor_write(id);
    register_write(ADDRESS_CTRL, 32'h3);
    send_limit = FIRST_BAND + 6;

    // every record of the first window released and all twelve fetched
    // before the seventh record starts
    wait_register(ADDRESS_RD_NEXT, 32'h7F, 32'(RECORDS), 600, "fetch of the second window");
    expect_equal("records sent before the second window", sent, FIRST_BAND + 6);
    note("second window fetched, the arrival queue is full");
    send_limit = RECORDS;
    wait_register(ADDRESS_CTRL, 32'h2, 32'h0, 800, "band done of the second band");

    // counters and release count
    expect_equal("verdicts", verdicts, RECORDS);
    expect_equal("sectors released", released, RECORDS);
    register_read(ADDRESS_CNT_SECTORS_READ, data);
    expect_equal("CNT_SECTORS_READ", data, RECORDS);
    register_read(ADDRESS_CNT_MISDIRECTED, data);
    expect_equal("CNT_MISDIRECTED", data, 0);
    register_read(ADDRESS_CNT_FRAMING_ERROR, data);
    expect_equal("CNT_FRAMING_ERROR", data, 0);

    note($sformatf("%0d checks, %0d mismatches", check_count, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // WATCHDOG

  initial begin : watchdog
    #(watchdog_ns);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: the run did not finish (%0d records sent, %0d verdicts, %0d sectors released)",
           sent, verdicts, released);
  end

  // PORT DRIVERS
  // A port takes the value of its drive variable 1 ns after each change,
  // through a nonblocking assignment in a child process. A drive then never
  // moves the time of its own process, and the drives of one step land
  // together. The sign-off's simulator runs a delayed nonblocking assignment
  // in an initial process as a blocking one, which this avoids. The drivers
  // stand last so that every process above keeps its random seed.

  always @(bm_rd_ready_drive)
    fork
      automatic logic value = bm_rd_ready_drive;
      #1 bm_rd_ready <= value;
    join_none

  always @(nrz_rx_valid_drive)
    fork
      automatic logic value = nrz_rx_valid_drive;
      #1 nrz_rx_valid <= value;
    join_none

  always @(nrz_rx_start_drive)
    fork
      automatic logic value = nrz_rx_start_drive;
      #1 nrz_rx_start <= value;
    join_none

  always @(nrz_rx_data_drive)
    fork
      automatic logic [15:0] value = nrz_rx_data_drive;
      #1 nrz_rx_data <= value;
    join_none

  always @(reg_req_drive)
    fork
      automatic logic value = reg_req_drive;
      #1 reg_req <= value;
    join_none

  always @(reg_write_drive)
    fork
      automatic logic value = reg_write_drive;
      #1 reg_write <= value;
    join_none

  always @(reg_addr_drive)
    fork
      automatic logic [7:0] value = reg_addr_drive;
      #1 reg_addr <= value;
    join_none

  always @(reg_wdata_drive)
    fork
      automatic logic [31:0] value = reg_wdata_drive;
      #1 reg_wdata <= value;
    join_none

endmodule
