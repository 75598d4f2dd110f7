module moraine_fmt_tb;

  import moraine_fmt_tb_pkg::*;

  // RUN SETTINGS

  bit main_ready = 1'b0;
  string test_name = "workload";
  real core_period = 8.51;
  real rc_period = 12.5;
  real watchdog_ns = 2.5e6;
  bit core_stopped = 1'b0;

  // CLOCKS

  logic core_clk = 1'b0;
  logic cpu_clk = 1'b0;
  logic rc_clk = 1'b0;
  logic scan_clk = 1'b0;

  // cpu_clk toggles in the same step as each rising core_clk edge, so both
  // domains sample before any flop of either one updates.
  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = 1'b1;
      cpu_clk = ~cpu_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
      wait (!core_stopped);
    end
  end

  initial begin : rc_clock
    string name;
    if ($value$plusargs("test=%s", name) && name == "rate40")
      rc_period = 25.0;
    #3.3;
    forever begin
      #(rc_period / 2.0);
      rc_clk = ~rc_clk;
    end
  end

  // PORTS

  logic core_rst_n = 1'b1;
  logic cpu_rst_n = 1'b1;
  logic rc_rst_n = 1'b1;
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

  // CHECK RESULTS

  int error_count = 0;
  int check_count = 0;
  bit monitors_on = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("%t  MISMATCH  %s", $realtime, message);
    if (error_count >= 40) begin
      $display("%t  too many mismatches, stopping", $realtime);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, logic [63:0] observed, logic [63:0] expected);
    check_count++;
    if (observed !== expected)
      fail($sformatf("%s: expected %0h, observed %0h", what, expected, observed));
  endfunction

  function automatic void note(string message);
    $display("%t  %s", $realtime, message);
  endfunction

  bit verbose = 1'b0;
  initial verbose = $test$plusargs("verbose");

  always @(core_rst_n or cpu_rst_n or rc_rst_n)
    if (verbose)
      $display("%t  reset pins core %b cpu %b rc %b", $realtime, core_rst_n, cpu_rst_n, rc_rst_n);

  function automatic void trace(string message);
    if (verbose)
      $display("%t  %s", $realtime, message);
  endfunction

  // EDGE COUNTERS

  // Every process reads the count before the edge's update. Inputs change 1 ns
  // after the edge that launches them, so one driven at edge N is sampled by the
  // design at edge N + 1 in every simulator.
  longint core_edge = 0;
  longint rc_edge = 0;
  longint cpu_edge = 0;

  always @(posedge core_clk) core_edge <= core_edge + 1;
  always @(posedge rc_clk) rc_edge <= rc_edge + 1;
  always @(posedge cpu_clk) cpu_edge <= cpu_edge + 1;

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic rc_cycles(int count);
    repeat (count) @(posedge rc_clk);
  endtask

  task automatic cpu_cycles(int count);
    repeat (count) @(posedge cpu_clk);
  endtask

  // RESET TRACKING

  // Edges since each pin rose (1 at the first rising edge after it), 0 while low.
  int core_open_edges = 0;
  int core_closed_edges = 0;
  int rc_open_edges = 0;
  int rc_closed_edges = 0;
  int rc_core_open_edges = 0;
  int rc_core_closed_edges = 0;
  int cpu_open_edges = 0;
  int cpu_closed_edges = 0;
  bit bc_reset_hold = 1'b1;
  real rc_reset_time = -1.0e9;
  int core_reset_count = 0;
  int rc_reset_count = 0;

  // POWER-UP

  // The flops start in any state, and a reset pin reaches its domain only through a three-stage synchroniser,
  // so until then the outputs show the start state. At power-up a core_clk or cpu_clk output is judged from
  // the fifth edge of its clock with its pin low (three stages, the port register and one edge of margin, as
  // during every later reset). The NRZ ports need both ends of their elastic buffers cleared, so they are
  // judged from the thirteenth rc_clk edge with core_rst_n and rc_rst_n low: capture and two stages, then the
  // specification's lag of the rc ends, synchroniser settling and cleared handshakes, three edges each. That
  // also covers the clear of both buffer ends (11 core_clk and 5 rc_clk cycles after the pin at most).
  // Each flag is set once, and every check holds from then on.
  bit core_powered = 1'b0;
  bit cpu_powered = 1'b0;
  bit rc_powered = 1'b0;
  int core_powerup_edges = 0;
  int cpu_powerup_edges = 0;
  int rc_powerup_edges = 0;

  // nonblocking, so that the monitors see each flag from the next edge
  always @(posedge core_clk) begin
    core_powerup_edges <= (core_rst_n === 1'b0) ? core_powerup_edges + 1 : 0;
    if (core_rst_n === 1'b0 && core_powerup_edges >= 3)
      core_powered <= 1'b1;
  end

  always @(posedge cpu_clk) begin
    cpu_powerup_edges <= (cpu_rst_n === 1'b0) ? cpu_powerup_edges + 1 : 0;
    if (cpu_rst_n === 1'b0 && cpu_powerup_edges >= 3)
      cpu_powered <= 1'b1;
  end

  always @(posedge rc_clk) begin
    rc_powerup_edges <= (core_rst_n === 1'b0 && rc_rst_n === 1'b0) ? rc_powerup_edges + 1 : 0;
    if (core_rst_n === 1'b0 && rc_rst_n === 1'b0 && rc_powerup_edges >= 11)
      rc_powered <= 1'b1;
  end

  // BAND-CACHE AND HAZARD MODEL

  typedef struct {
    int id;
    logic [47:0] start;
    logic [48:0] finish;
    longint push_edge;
  } hazard_entry_t;

  hazard_entry_t hazard_table[$];
  longint hazard_retire_edge[int];
  int hazard_next_id = 0;
  int hazard_capacity = 16;
  int push_overflow_count = 0;
  int retire_empty_count = 0;
  bit push_while_full_allowed = 1'b0;

  // WRITE SIDE SCOREBOARD

  localparam int SECTOR_TAKING = 0;
  localparam int SECTOR_STAGED = 1;
  localparam int SECTOR_SENT = 2;
  localparam int SECTOR_LOST = 3;
  localparam int SECTOR_EITHER = 4;

  localparam int HAZARD_NONE = 0;
  localparam int HAZARD_STALL = 1;

  typedef struct {
    logic [47:0] lba;
    logic [31:0] tag;
    logic [63:0] header0;
    logic [63:0] header1;
    logic [31:0] crc;
    bit has_alternative;
    logic [63:0] header0_alternative;
    logic [63:0] header1_alternative;
    logic [31:0] crc_alternative;
    int state;
    int hazard;
    int covering[$];
    longint first_edge;
    longint second_edge;
    longint last_edge;
    real end_time;
    bit overwritten;
    logic [63:0] overwritten_value;
  } sector_t;

  sector_t sectors[$];
  int tx_next = 0;

  // Configuration as the bench wrote it, with the previous values kept while a change may be in flight.
  logic [15:0] format_value = FORMAT_RESET;
  logic [7:0] band_seq_value = 8'h00;
  logic [15:0] format_previous = FORMAT_RESET;
  logic [7:0] band_seq_previous = 8'h00;
  longint config_settle_edge = 0;

  longint write_first_edges[$];
  int write_word = 0;
  logic [31:0] write_active_tag;
  logic [47:0] write_active_lba;
  bit write_expect_gapless = 1'b1;

  // WRITE DRIVER

  typedef struct {
    logic [47:0] lba;
    logic [31:0] tag;
    longint start_edge;
  } write_request_t;

  write_request_t write_queue[$];
  bit write_abort = 1'b0;
  bit write_busy = 1'b0;
  int write_taken = 0;

  task automatic queue_sector(logic [47:0] lba, logic [31:0] tag, longint start_edge = 0);
    write_request_t request;
    request.lba = lba;
    request.tag = tag;
    request.start_edge = start_edge;
    write_queue.push_back(request);
  endtask

  // The loop runs at a rising edge, so the next word 0 follows word 511 at once.
  initial begin : write_driver
    write_request_t request;
    int word;
    @(posedge core_clk);
    forever begin
      if (write_queue.size() == 0 || write_abort || core_edge + 1 < write_queue[0].start_edge) begin
        bm_wr_valid <= #1 1'b0;
        bm_wr_data <= #1 {$urandom, $urandom};
        bm_wr_lba <= #1 {16'($urandom), $urandom};
        @(posedge core_clk);
        continue;
      end
      request = write_queue.pop_front();
      write_busy = 1'b1;
      write_active_tag = request.tag;
      write_active_lba = request.lba;
      word = 0;
      while (word < WORDS_PER_SECTOR && !write_abort) begin
        bm_wr_valid <= #1 1'b1;
        bm_wr_data <= #1 data_word(request.tag, word);
        bm_wr_lba <= #1 (word == 0) ? request.lba : {16'($urandom), $urandom};
        @(posedge core_clk);
        if (bm_wr_ready === 1'b1 && core_rst_n === 1'b1)
          word++;
      end
      write_busy = 1'b0;
    end
  end

  // READ SIDE SCOREBOARD

  localparam int READ_QUEUED = 0;
  localparam int READ_SENDING = 1;
  localparam int READ_CLOSED = 2;
  localparam int READ_JUDGED = 3;
  localparam int READ_RELEASED = 4;
  localparam int READ_DROPPED = 5;

  typedef struct {
    int index;
    logic [47:0] lba;
    logic [7:0] band_seq;
    bit last_in_band;
    logic [47:0] tag_lba;
    logic [31:0] tag;
    int cut_at;
    int drop_at;
    bit corrupt_crc;
    int gap;
    int pause_at;
    int pause_length;
    int junk_before;
    bit framing;
    bit framing_either;
    bit misdirected;
    bit crc_error;
    int state;
    real close_time;
    real deadline;
    real verdict_time;
    longint close_rc_edge;
    longint start_rc_edge;
    longint release_first_edge;
    longint release_last_edge;
    bit holdoff_mark;
    bit refused;
    bit overflow;
    int band;
    bit overwritten;
    logic [63:0] overwritten_value;
  } read_record_t;

  read_record_t reads[$];
  int rx_queue[$];
  int verdict_queue[$];
  int release_queue[$];
  int read_next_index = 0;
  int band_sizes[$];
  int band_released[$];
  bit rx_ready_must_be_low = 1'b1;
  longint rx_ready_low_from_edge = 0;
  int rx_sending_id = -1;
  int rx_open_id = -1;
  int rx_open_count = 0;
  int rx_idle_count = 0;
  real holdoff_from = 0.0;
  real holdoff_ns = -1.0;
  bit holdoff_armed = 1'b0;
  bit rx_enable = 1'b1;
  bit rx_abort = 1'b0;
  // set while the read buffer is backed up, since the verdict deadline at the pins assumes it is not
  bit rx_backlog = 1'b0;

  function automatic read_record_t new_read(logic [47:0] lba, bit last_in_band = 1'b0);
    read_record_t record;
    record.index = -1;
    record.lba = lba;
    record.band_seq = 8'($urandom);
    record.last_in_band = last_in_band;
    record.tag_lba = lba;
    record.tag = $urandom;
    record.cut_at = TRANSFERS_PER_RECORD;
    record.drop_at = -1;
    record.corrupt_crc = 1'b0;
    record.gap = 0;
    record.pause_at = -1;
    record.pause_length = 0;
    record.junk_before = 0;
    record.framing = 1'b0;
    record.framing_either = 1'b0;
    record.misdirected = 1'b0;
    record.crc_error = 1'b0;
    record.state = READ_QUEUED;
    record.close_time = 0.0;
    record.deadline = 0.0;
    record.verdict_time = 0.0;
    record.close_rc_edge = 0;
    record.start_rc_edge = 0;
    record.release_first_edge = 0;
    record.release_last_edge = 0;
    record.holdoff_mark = 1'b0;
    record.refused = 1'b0;
    record.overflow = 1'b0;
    record.band = -1;
    record.overwritten = 1'b0;
    record.overwritten_value = '0;
    return record;
  endfunction

  function automatic logic [7:0] read_status(int id);
    logic [7:0] status;
    status = DESC_VALID | DESC_DONE;
    if (reads[id].last_in_band)
      status = status | DESC_LAST_IN_BAND;
    if (reads[id].framing)
      status = status | DESC_FRAMING_ERROR;
    else begin
      if (reads[id].misdirected)
        status = status | DESC_MISDIRECTED;
      if (reads[id].crc_error)
        status = status | DESC_CRC_ERROR;
    end
    return status;
  endfunction

  // EXPECTED COUNTERS AND INTERRUPTS

  int count_misdirected = 0;
  int count_crc_error = 0;
  int count_framing_error = 0;
  int count_sectors_sent = 0;
  int count_sectors_read = 0;
  logic [7:0] irq_expected = '0;
  logic [7:0] irq_possible = '0;
  int band_done_count = 0;
  int lost_reported = 0;

  longint tx_start_edges[$];
  bit read_ready_random = 1'b0;

  always @(posedge core_clk)
    if (read_ready_random)
      bm_rd_ready <= #1 ($urandom_range(0, 3) != 0);

  bit write_ready_random = 1'b0;

  always @(posedge rc_clk)
    if (write_ready_random)
      nrz_tx_ready <= #1 ($urandom_range(0, 3) != 0);

  longint release_first_edges[$];
  longint release_last_edges[$];
  real verdict_latencies[$];

  // BAND-CACHE PORT SAMPLING

  function automatic bit lba_covered(hazard_entry_t entry, logic [47:0] lba);
    return ({1'b0, lba} >= {1'b0, entry.start}) && ({1'b0, lba} < entry.finish);
  endfunction

  function automatic void sample_band_cache();
    hazard_entry_t entry;
    bit tracker_open;
    tracker_open = (core_rst_n === 1'b1) && !bc_reset_hold;
    if (bc_retire === 1'b1) begin
      if (!tracker_open) begin
        // ignored while the tracker is in reset
      end else if (hazard_table.size() == 0) begin
        retire_empty_count++;
        irq_expected[IRQ_RETIRE_EMPTY] = 1'b1;
      end else begin
        hazard_retire_edge[hazard_table[0].id] = core_edge;
        void'(hazard_table.pop_front());
      end
    end
    if (bc_push === 1'b1) begin
      if (!tracker_open)
        fail("bench pushed to the band-cache port while bc_full was high from reset");
      else if (hazard_table.size() >= hazard_capacity) begin
        push_overflow_count++;
        irq_expected[IRQ_PUSH_OVERFLOW] = 1'b1;
        if (!push_while_full_allowed)
          fail("bench pushed into a full hazard table");
      end else begin
        entry.id = hazard_next_id;
        entry.start = bc_start_lba;
        entry.finish = {1'b0, bc_start_lba} + {41'b0, bc_count};
        entry.push_edge = core_edge;
        hazard_next_id++;
        hazard_table.push_back(entry);
        // a sector already held sees this entry on its repeated lookups
        if (write_word >= 1 && write_word < 2 && sectors.size() > 0) begin
          if (sectors[$].hazard == HAZARD_STALL && lba_covered(entry, sectors[$].lba))
            sectors[$].covering.push_back(entry.id);
        end
      end
    end
  endfunction

  // WRITE PORT MONITOR

  function automatic void start_sector();
    sector_t sector;
    bit alternative;
    sector.lba = bm_wr_lba;
    sector.tag = write_active_tag;
    sector.header0 = header_zero(format_value, bm_wr_lba);
    sector.header1 = header_one(band_seq_value, 32'(write_taken));
    alternative = (core_edge <= config_settle_edge) &&
                  ((format_value != format_previous) || (band_seq_value != band_seq_previous));
    sector.has_alternative = alternative;
    sector.header0_alternative = header_zero(format_previous, bm_wr_lba);
    sector.header1_alternative = header_one(band_seq_previous, 32'(write_taken));
    sector.state = SECTOR_TAKING;
    sector.first_edge = core_edge;
    sector.second_edge = 0;
    sector.last_edge = 0;
    sector.end_time = 0.0;
    sector.overwritten = 1'b0;
    sector.overwritten_value = '0;
    sector.hazard = HAZARD_NONE;
    foreach (hazard_table[position])
      if (lba_covered(hazard_table[position], bm_wr_lba)) begin
        sector.hazard = HAZARD_STALL;
        sector.covering.push_back(hazard_table[position].id);
      end
    if (bm_wr_lba !== write_active_lba)
      fail($sformatf("bench sampled LBA %0h for a sector offered with %0h", bm_wr_lba, write_active_lba));
    sectors.push_back(sector);
    write_first_edges.push_back(core_edge);
    write_taken++;
  endfunction

  function automatic void check_second_word();
    longint release_edge;
    sector_t sector;
    sector = sectors[$];
    sectors[$].second_edge = core_edge;
    if (sector.hazard == HAZARD_NONE) begin
      if (core_edge != sector.first_edge + 4)
        fail($sformatf("sector %0h without overlap took word 1 %0d cycles after word 0 (expected 4)",
                       sector.lba, core_edge - sector.first_edge));
    end else begin
      release_edge = 0;
      foreach (sector.covering[position]) begin
        if (!hazard_retire_edge.exists(sector.covering[position])) begin
          fail($sformatf("sector %0h went on while an overlapping pending write was still there", sector.lba));
          return;
        end
        if (hazard_retire_edge[sector.covering[position]] > release_edge)
          release_edge = hazard_retire_edge[sector.covering[position]];
      end
      if (core_edge < sector.first_edge + 4)
        fail($sformatf("held sector %0h took word 1 too early", sector.lba));
      if (core_edge > release_edge + 5)
        fail($sformatf("held sector %0h went on %0d cycles after the retire (at most 5)",
                       sector.lba, core_edge - release_edge));
    end
  endfunction

  function automatic void sample_write_port();
    if (core_rst_n !== 1'b1) begin
      if (write_word != 0 && sectors.size() > 0)
        void'(sectors.pop_back());
      write_word = 0;
      return;
    end
    if (bm_wr_valid === 1'b1 && write_word >= 2 && bm_wr_ready !== 1'b1)
      fail($sformatf("bm_wr_ready dropped at word %0d inside a sector", write_word));
    // a sector that no entry covers must not wait past its lookup
    if (write_word == 1 && sectors.size() > 0 && sectors[$].hazard == HAZARD_NONE &&
        core_edge == sectors[$].first_edge + 5)
      fail($sformatf("sector %0h without overlap still held 5 cycles after word 0", sectors[$].lba));
    if (!(bm_wr_valid === 1'b1 && bm_wr_ready === 1'b1))
      return;
    if (core_open_edges < 4)
      fail($sformatf("bm_wr took a word at edge %0d after core reset (not before 4)", core_open_edges));
    if (write_word == 0)
      start_sector();
    else if (write_word == 1)
      check_second_word();
    write_word++;
    if (write_word == WORDS_PER_SECTOR) begin
      sectors[$].last_edge = core_edge;
      if (write_expect_gapless && sectors[$].hazard == HAZARD_NONE &&
          core_edge - sectors[$].first_edge != WORDS_PER_SECTOR + 2)
        fail($sformatf("sector %0h took %0d cycles at the port (expected 515)",
                       sectors[$].lba, core_edge - sectors[$].first_edge + 1));
      sectors[$].crc = record_crc(sectors[$].header0, sectors[$].header1, sectors[$].tag);
      if (sectors[$].has_alternative)
        sectors[$].crc_alternative = record_crc(sectors[$].header0_alternative,
                                                sectors[$].header1_alternative, sectors[$].tag);
      sectors[$].state = SECTOR_STAGED;
      write_word = 0;
    end
  endfunction

  // VERDICT MONITOR

  bit verdict_previous = 1'b0;

  function automatic void sample_verdict();
    int id;
    if (verdict_previous && bm_vd_valid === 1'b1)
      fail("bm_vd_valid high for two cycles in a row");
    verdict_previous = (bm_vd_valid === 1'b1);
    if (bm_vd_valid !== 1'b1)
      return;
    if (core_open_edges < 4)
      fail("verdict while the core is in reset");
    if (verdict_queue.size() == 0) begin
      fail($sformatf("unexpected verdict for descriptor %0d", bm_vd_index));
      return;
    end
    id = verdict_queue.pop_front();
    reads[id].verdict_time = $realtime;
    if (reads[id].state != READ_CLOSED)
      fail($sformatf("verdict for descriptor %0d before its record was closed", reads[id].index));
    reads[id].state = READ_JUDGED;
    if (reads[id].framing_either) begin
      // a reset met the record's end: either outcome is allowed, and the status follows the flags seen
      reads[id].framing = (bm_vd_misdirected === 1'b0 && bm_vd_crc_error === 1'b0) ? reads[id].framing : 1'b0;
    end
    expect_equal("bm_vd_index", bm_vd_index, 8'(reads[id].index));
    expect_equal($sformatf("bm_vd_misdirected of descriptor %0d", reads[id].index), bm_vd_misdirected,
                 !reads[id].framing && reads[id].misdirected);
    expect_equal($sformatf("bm_vd_crc_error of descriptor %0d", reads[id].index), bm_vd_crc_error,
                 !reads[id].framing && reads[id].crc_error);
    if (reads[id].deadline > 0.0) begin
      verdict_latencies.push_back($realtime - reads[id].close_time);
      if ($realtime > reads[id].deadline + 0.01)
        fail($sformatf("verdict of descriptor %0d came %0.1f ns after the record closed (limit %0.1f ns)",
                       reads[id].index, $realtime - reads[id].close_time,
                       reads[id].deadline - reads[id].close_time));
    end
    irq_expected[IRQ_VERDICT] = 1'b1;
    if (reads[id].framing_either) begin
      irq_possible[IRQ_FRAMING_ERROR] = 1'b1;
      irq_possible[IRQ_MISDIRECTED] = 1'b1;
      irq_possible[IRQ_CRC_ERROR] = 1'b1;
    end else if (reads[id].framing) begin
      irq_expected[IRQ_FRAMING_ERROR] = 1'b1;
      count_framing_error++;
    end else begin
      if (reads[id].misdirected) begin
        irq_expected[IRQ_MISDIRECTED] = 1'b1;
        count_misdirected++;
      end
      if (reads[id].crc_error) begin
        irq_expected[IRQ_CRC_ERROR] = 1'b1;
        count_crc_error++;
      end
    end
  endfunction

  function automatic void check_verdict_deadlines();
    int id;
    if (verdict_queue.size() == 0)
      return;
    id = verdict_queue[0];
    if (reads[id].state == READ_CLOSED && reads[id].deadline > 0.0 && $realtime > reads[id].deadline + 0.01) begin
      fail($sformatf("no verdict for descriptor %0d by %0.1f ns after its record closed", reads[id].index,
                     reads[id].deadline - reads[id].close_time));
      reads[id].deadline = 0.0;
    end
  endfunction

  // READ PORT MONITOR

  int release_word = 0;
  int release_id = -1;
  bit release_hold = 1'b0;
  logic [63:0] release_held_data;
  logic [47:0] release_held_lba;
  logic [7:0] release_held_status;
  logic release_held_last;
  bit band_done_pending = 1'b0;

  function automatic void sample_read_port();
    logic [7:0] status;
    if (core_rst_n !== 1'b1) begin
      release_word = 0;
      release_hold = 1'b0;
      return;
    end
    if (release_hold) begin
      if (bm_rd_valid !== 1'b1)
        fail("bm_rd_valid dropped before its word was taken");
      else if (bm_rd_data !== release_held_data || bm_rd_lba !== release_held_lba ||
               bm_rd_status !== release_held_status || bm_rd_last !== release_held_last)
        fail("bm_rd word changed while waiting for bm_rd_ready");
    end
    release_hold = (bm_rd_valid === 1'b1) && (bm_rd_ready !== 1'b1);
    release_held_data = bm_rd_data;
    release_held_lba = bm_rd_lba;
    release_held_status = bm_rd_status;
    release_held_last = bm_rd_last;
    if (!(bm_rd_valid === 1'b1 && bm_rd_ready === 1'b1))
      return;
    if (core_open_edges < 4)
      fail("bm_rd released a word while the core is in reset");
    if (release_word == 0) begin
      if (release_queue.size() == 0) begin
        fail($sformatf("unexpected release of LBA %0h", bm_rd_lba));
        release_id = -1;
      end else begin
        release_id = release_queue.pop_front();
        if (reads[release_id].state != READ_JUDGED)
          fail($sformatf("descriptor %0d (LBA %0h) released before its verdict", reads[release_id].index,
                         reads[release_id].lba));
        reads[release_id].state = READ_RELEASED;
        reads[release_id].release_first_edge = core_edge;
        release_first_edges.push_back(core_edge);
        expect_equal("release order: bm_rd_lba", bm_rd_lba, reads[release_id].lba);
      end
    end
    if (release_id >= 0) begin
      status = read_status(release_id);
      expect_equal($sformatf("bm_rd_lba at word %0d", release_word), bm_rd_lba, reads[release_id].lba);
      expect_equal($sformatf("bm_rd_status of LBA %0h", reads[release_id].lba), bm_rd_status, status);
      if (!reads[release_id].framing && !reads[release_id].framing_either)
        if (bm_rd_data !== data_word(reads[release_id].tag, release_word))
          fail($sformatf("bm_rd_data of LBA %0h word %0d: expected %0h, observed %0h", reads[release_id].lba,
                         release_word, data_word(reads[release_id].tag, release_word), bm_rd_data));
    end
    expect_equal($sformatf("bm_rd_last at word %0d", release_word), bm_rd_last, release_word == WORDS_PER_SECTOR - 1);
    release_word++;
    if (release_word == WORDS_PER_SECTOR) begin
      release_word = 0;
      release_last_edges.push_back(core_edge);
      count_sectors_read++;
      if (release_id >= 0) begin
        reads[release_id].release_last_edge = core_edge;
        band_released[reads[release_id].band]++;
        if (band_released[reads[release_id].band] == band_sizes[reads[release_id].band]) begin
          band_done_count++;
          irq_expected[IRQ_BAND_DONE] = 1'b1;
        end
      end
    end
  endfunction

  // CORE MONITOR

  bit control_checked = 1'b0;

  always @(posedge core_clk)
    if (monitors_on)
      core_monitor_step();

  function automatic void core_monitor_step();
    if (core_rst_n !== 1'b1) begin
      core_open_edges = 0;
      core_closed_edges++;
      bc_reset_hold = 1'b1;
      if (bc_full !== 1'b1)
        fail("bc_full low while core_rst_n is low");
      if (core_closed_edges > 4) begin
        if (bm_wr_ready !== 1'b0)
          fail("bm_wr_ready high during core reset");
        if (bm_rd_valid !== 1'b0)
          fail("bm_rd_valid high during core reset");
        if (bm_vd_valid !== 1'b0)
          fail("bm_vd_valid high during core reset");
      end
    end else begin
      core_closed_edges = 0;
      if (core_open_edges < 1000000)
        core_open_edges++;
      if (core_open_edges < 4) begin
        if (bm_wr_ready === 1'b1 || bm_rd_valid === 1'b1 || bm_vd_valid === 1'b1)
          fail($sformatf("a core port opened at edge %0d after core reset (not before 4)", core_open_edges));
      end
      if (core_open_edges == 12 && !control_checked) begin
        control_checked = 1'b1;
        if ($isunknown({bm_wr_ready, bm_rd_valid, bm_vd_valid, bc_full}))
          fail("a core-side control output is unknown after reset");
      end
    end
    if (bc_reset_hold && core_rst_n === 1'b1 && bc_full === 1'b0)
      bc_reset_hold = 1'b0;
    sample_band_cache();
    sample_write_port();
    if (core_powered)
      sample_verdict();
    check_verdict_deadlines();
    sample_read_port();
  endfunction

  // WRITE RECORD MONITOR

  int tx_count = 0;
  bit tx_in_record = 1'b0;
  int tx_sector = -1;
  bit tx_reset_in_record = 1'b0;
  bit tx_ignore = 1'b0;
  bit tx_skip_allowed = 1'b0;
  bit tx_match_main = 1'b0;
  bit tx_match_alternative = 1'b0;
  logic [15:0] tx_header [8];
  int tx_records_seen = 0;

  // A record starts only once its first transfers are in the write buffer, so they leave without a gap even
  // when a slowed core_clk lets the buffer run dry later in the record.
  localparam int TX_START_FILL = 8;
  bit tx_gaps_allowed = 1'b0;
  int tx_gap_count = 0;

  function automatic bit header_matches(int index, bit alternative);
    logic [63:0] header0;
    logic [63:0] header1;
    header0 = alternative ? sectors[index].header0_alternative : sectors[index].header0;
    header1 = alternative ? sectors[index].header1_alternative : sectors[index].header1;
    return {tx_header[0], tx_header[1], tx_header[2], tx_header[3]} == header0 &&
           {tx_header[4], tx_header[5], tx_header[6], tx_header[7]} == header1;
  endfunction

  function automatic void identify_record();
    int found;
    found = -1;
    for (int index = tx_next; index < sectors.size(); index++) begin
      if (sectors[index].state != SECTOR_STAGED)
        continue;
      if (header_matches(index, 1'b0) || (sectors[index].has_alternative && header_matches(index, 1'b1))) begin
        found = index;
        break;
      end
      if (!tx_skip_allowed)
        break;
    end
    if (found < 0) begin
      fail($sformatf("record header %0h %0h matches no staged sector (next LBA %0h)",
                     {tx_header[0], tx_header[1], tx_header[2], tx_header[3]},
                     {tx_header[4], tx_header[5], tx_header[6], tx_header[7]},
                     (tx_next < sectors.size()) ? sectors[tx_next].lba : 48'h0));
      tx_in_record = 1'b0;
      return;
    end
    for (int index = tx_next; index < found; index++) begin
      trace($sformatf("sector %0h counted as lost", sectors[index].lba));
      sectors[index].state = SECTOR_LOST;
    end
    trace($sformatf("record of sector %0h (write count %0d) on nrz_tx", sectors[found].lba,
                    sectors[found].header1[31:0]));
    tx_next = found;
    tx_sector = found;
    tx_skip_allowed = 1'b0;
    tx_match_main = header_matches(found, 1'b0);
    tx_match_alternative = sectors[found].has_alternative && header_matches(found, 1'b1);
  endfunction

  function automatic void sample_write_record();
    logic [15:0] expected;
    if (tx_ignore && !(nrz_tx_valid === 1'b1 && nrz_tx_ready === 1'b1 && nrz_tx_start === 1'b1))
      return;
    if (!(nrz_tx_valid === 1'b1 && nrz_tx_ready === 1'b1)) begin
      if (tx_in_record && nrz_tx_valid !== 1'b1 && !tx_reset_in_record) begin
        if (!tx_gaps_allowed || tx_count < TX_START_FILL)
          fail($sformatf("nrz_tx_valid dropped inside a record at transfer %0d", tx_count));
        else
          tx_gap_count++;
      end
      return;
    end
    if ((rc_rst_n !== 1'b1 && rc_closed_edges > 4) || (core_rst_n !== 1'b1 && rc_core_closed_edges > 4) ||
        (rc_open_edges > 0 && rc_open_edges < 4) || (rc_core_open_edges > 0 && rc_core_open_edges < 4))
      fail("nrz_tx transfer while the NRZ side is in reset");
    if (nrz_tx_start === 1'b1) begin
      if (tx_ignore) begin
        tx_ignore = 1'b0;
        tx_in_record = 1'b0;
      end
      if (tx_in_record) begin
        if (!tx_reset_in_record)
          fail($sformatf("record cut at transfer %0d by a new start", tx_count));
        else if (tx_sector >= 0)
          sectors[tx_sector].state = SECTOR_LOST;
        if (tx_sector >= 0 && tx_next == tx_sector)
          tx_next++;
      end
      tx_in_record = 1'b1;
      tx_reset_in_record = 1'b0;
      tx_count = 0;
      tx_sector = -1;
      tx_start_edges.push_back(rc_edge);
    end else if (!tx_in_record) begin
      fail("nrz_tx transfer outside a record");
      return;
    end
    if (tx_count < HEADER_TRANSFERS) begin
      tx_header[tx_count] = nrz_tx_data;
      tx_count++;
      if (tx_count == HEADER_TRANSFERS)
        identify_record();
      return;
    end
    if (tx_sector < 0) begin
      tx_count++;
      return;
    end
    if (tx_match_main) begin
      expected = record_transfer(sectors[tx_sector].header0, sectors[tx_sector].header1,
                                 sectors[tx_sector].tag, sectors[tx_sector].crc, tx_count);
      if (nrz_tx_data !== expected)
        tx_match_main = 1'b0;
    end
    if (tx_match_alternative) begin
      expected = record_transfer(sectors[tx_sector].header0_alternative, sectors[tx_sector].header1_alternative,
                                 sectors[tx_sector].tag, sectors[tx_sector].crc_alternative, tx_count);
      if (nrz_tx_data !== expected)
        tx_match_alternative = 1'b0;
    end
    if (!tx_match_main && !tx_match_alternative) begin
      fail($sformatf("record of LBA %0h: transfer %0d is %0h, expected %0h", sectors[tx_sector].lba,
                     tx_count + 1, nrz_tx_data,
                     record_transfer(sectors[tx_sector].header0, sectors[tx_sector].header1,
                                     sectors[tx_sector].tag, sectors[tx_sector].crc, tx_count)));
      tx_sector = -1;
    end
    tx_count++;
    if (tx_count == TRANSFERS_PER_RECORD) begin
      tx_in_record = 1'b0;
      tx_records_seen++;
      trace("record complete on nrz_tx");
      if (tx_sector >= 0) begin
        sectors[tx_sector].state = SECTOR_SENT;
        sectors[tx_sector].end_time = $realtime;
        tx_next = tx_sector + 1;
      end
    end
  endfunction

  // A transfer that nrz_tx_ready holds back stays on the pins unchanged.
  bit tx_hold = 1'b0;
  logic tx_held_start;
  logic [15:0] tx_held_data;

  function automatic void check_write_hold();
    if (rc_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      tx_hold = 1'b0;
      return;
    end
    if (tx_hold) begin
      if (nrz_tx_valid !== 1'b1)
        fail("nrz_tx_valid dropped while nrz_tx_ready was low");
      else if (nrz_tx_start !== tx_held_start || nrz_tx_data !== tx_held_data)
        fail("nrz_tx transfer changed while nrz_tx_ready was low");
    end
    tx_hold = (nrz_tx_valid === 1'b1) && (nrz_tx_ready !== 1'b1);
    tx_held_start = nrz_tx_start;
    tx_held_data = nrz_tx_data;
  endfunction

  // READ RECORD TRACKING AT THE PINS

  function automatic void close_read(int id, bit complete);
    if (id < 0)
      return;
    if (reads[id].state == READ_DROPPED)
      return;
    reads[id].state = READ_CLOSED;
    reads[id].close_time = $realtime;
    reads[id].close_rc_edge = rc_edge;
    if (!complete || reads[id].overflow)
      reads[id].framing = 1'b1;
    reads[id].deadline = $realtime + 4.0 * rc_period + 12.0 * core_period;
    if (rx_backlog)
      reads[id].deadline = 0.0;
    if (reads[id].holdoff_mark) begin
      holdoff_from = $realtime;
      holdoff_armed = 1'b1;
    end
  endfunction

  function automatic void sample_read_record();
    if (rc_rst_n !== 1'b1 || core_rst_n !== 1'b1) begin
      rx_open_id = -1;
      return;
    end
    if (nrz_rx_valid === 1'b1) begin
      if (nrz_rx_start === 1'b1) begin
        if (rx_open_id >= 0)
          close_read(rx_open_id, 1'b0);
        rx_open_id = rx_sending_id;
        rx_open_count = 0;
      end
      rx_idle_count = 0;
      if (rx_open_id >= 0) begin
        rx_open_count++;
        if (rx_open_count == TRANSFERS_PER_RECORD) begin
          close_read(rx_open_id, 1'b1);
          rx_open_id = -1;
        end
      end
    end else if (rx_open_id >= 0) begin
      rx_idle_count++;
      if (rx_idle_count == 64) begin
        close_read(rx_open_id, 1'b0);
        if (reads[rx_open_id].deadline > 0.0)
          reads[rx_open_id].deadline = reads[rx_open_id].deadline + 2.0 * rc_period;
        rx_open_id = -1;
      end
    end
  endfunction

  // RC MONITOR


  always @(posedge rc_clk)
    if (monitors_on)
      rc_monitor_step();

  function automatic void rc_monitor_step();
    if (rc_rst_n !== 1'b1) begin
      rc_open_edges = 0;
      rc_closed_edges++;
    end else begin
      rc_closed_edges = 0;
      if (rc_open_edges < 1000000)
        rc_open_edges++;
    end
    if (core_rst_n !== 1'b1) begin
      rc_core_open_edges = 0;
      rc_core_closed_edges++;
    end else begin
      rc_core_closed_edges = 0;
      if (rc_core_open_edges < 1000000)
        rc_core_open_edges++;
    end
    if (!rc_powered)
      return;
    if ((rc_rst_n !== 1'b1 && rc_closed_edges > 4) || (core_rst_n !== 1'b1 && rc_core_closed_edges > 4)) begin
      if (nrz_tx_valid !== 1'b0)
        fail("nrz_tx_valid high during reset");
      if (nrz_rx_ready !== 1'b0)
        fail("nrz_rx_ready high during reset");
    end
    if ((rc_open_edges > 0 && rc_open_edges < 4) || (rc_core_open_edges > 0 && rc_core_open_edges < 4))
      if (nrz_tx_valid === 1'b1 || nrz_rx_ready === 1'b1)
        fail("an NRZ port opened before the fourth edge after reset");
    if (rx_ready_must_be_low && rc_edge >= rx_ready_low_from_edge && nrz_rx_ready === 1'b1) begin
      fail("nrz_rx_ready high while the block cannot have a slot for the next record");
      rx_ready_must_be_low = 1'b0;
    end
    if (nrz_rx_ready === 1'b1 && sectors_pending() > 0)
      fail("nrz_rx_ready high while a write sector is staged");
    if (holdoff_armed && nrz_rx_ready === 1'b1) begin
      holdoff_ns = $realtime - holdoff_from;
      holdoff_armed = 1'b0;
    end
    check_write_hold();
    sample_write_record();
    sample_read_record();
  endfunction

  // CPU MONITOR

  bit ack_previous = 1'b0;

  always @(posedge cpu_clk)
    if (monitors_on)
      cpu_monitor_step();

  function automatic void cpu_monitor_step();
    if (cpu_rst_n !== 1'b1) begin
      cpu_open_edges = 0;
      cpu_closed_edges++;
      if (cpu_closed_edges > 4 && (reg_ack !== 1'b0 || reg_irq !== 1'b0))
        fail("reg_ack or reg_irq high during cpu reset");
    end else begin
      cpu_closed_edges = 0;
      if (cpu_open_edges < 1000000)
        cpu_open_edges++;
      if (cpu_open_edges < 4 && reg_ack === 1'b1)
        fail($sformatf("reg_ack at edge %0d after cpu reset (not before 4)", cpu_open_edges));
      if (cpu_open_edges == 12 && $isunknown({reg_ack, reg_irq}))
        fail("a register-port control output is unknown after reset");
    end
    if (!cpu_powered)
      return;
    if (reg_ack === 1'b1 && ack_previous)
      fail("reg_ack high for two cycles in a row");
    // the random start leaves requests that were dropped without waiting, so judge the handshake out of reset only
    if (reg_ack === 1'b1 && reg_req !== 1'b1 && cpu_rst_n === 1'b1)
      fail($sformatf("reg_ack without reg_req (%0d cpu edges after the pin rose)", cpu_open_edges));
    ack_previous = (reg_ack === 1'b1);
  endfunction

  // REGISTER PORT DRIVER

  bit register_busy = 1'b0;
  bit register_abort = 1'b0;
  int register_limit_override = 0;
  longint register_ack_edge = 0;
  longint register_request_edge = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                                 output logic [31:0] read_data, output bit acknowledged);
    int waited;
    int limit;
    bit slow;
    while (register_busy)
      @(posedge cpu_clk);
    register_busy = 1'b1;
    @(posedge cpu_clk);
    slow = (!write && address[7:2] == ADDRESS_DESC_LO[7:2]) || (write && address[7:2] == ADDRESS_DESC_HI[7:2]);
    limit = slow ? 34 : 6;
    reg_req <= #1 1'b1;
    reg_write <= #1 write;
    reg_addr <= #1 address;
    reg_wdata <= #1 write_data;
    register_request_edge = cpu_edge;
    acknowledged = 1'b0;
    read_data = '0;
    waited = 0;
    forever begin
      @(posedge cpu_clk);
      waited++;
      if (register_abort || cpu_rst_n !== 1'b1)
        break;
      if (reg_ack === 1'b1) begin
        acknowledged = 1'b1;
        read_data = reg_rdata;
        break;
      end
      if (waited == limit && core_closed_edges == 0 && core_open_edges > 40 && cpu_open_edges > 40 &&
          register_limit_override == 0)
        fail($sformatf("register access to %0h not acknowledged within %0d cpu_clk cycles", address, limit - 2));
      if (waited > 4000) begin
        fail($sformatf("register access to %0h never acknowledged", address));
        break;
      end
    end
    register_ack_edge = cpu_edge;
    trace($sformatf("register %s %0h: %0h%s", write ? "write" : "read", address, write ? write_data : read_data,
                    acknowledged ? "" : " (not acknowledged)"));
    reg_req <= #1 1'b0;
    reg_write <= #1 1'($urandom);
    reg_addr <= #1 8'($urandom);
    reg_wdata <= #1 $urandom;
    @(posedge cpu_clk);
    register_busy = 1'b0;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    register_access(1'b0, address, 32'h0, data, acknowledged);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit acknowledged;
    register_access(1'b1, address, data, unused, acknowledged);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    register_read(address, data);
    expect_equal(name, data, expected);
  endtask

  task automatic set_format(logic [15:0] value);
    format_previous = format_value;
    format_value = value;
    config_settle_edge = core_edge + 100000;
    register_write(ADDRESS_FORMAT, {16'h0, value});
    config_settle_edge = core_edge + 4;
  endtask

  task automatic set_band_seq(logic [7:0] value);
    band_seq_previous = band_seq_value;
    band_seq_value = value;
    config_settle_edge = core_edge + 100000;
    register_write(ADDRESS_BAND_SEQ, {24'h0, value});
    config_settle_edge = core_edge + 4;
  endtask

  // DESCRIPTOR ACCESS

  task automatic descriptor_write(input int index, input logic [63:0] value);
    register_write(ADDRESS_DESC_INDEX, 32'(index));
    register_write(ADDRESS_DESC_LO, value[31:0]);
    register_write(ADDRESS_DESC_HI, value[63:32]);
  endtask

  task automatic descriptor_read(input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    register_write(ADDRESS_DESC_INDEX, 32'(index));
    register_read(ADDRESS_DESC_LO, low);
    register_read(ADDRESS_DESC_HI, high);
    value = {high, low};
  endtask

  // BAND-CACHE DRIVER

  task automatic band_cache_push(logic [47:0] start, logic [7:0] count);
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    bc_push <= #1 1'b1;
    bc_start_lba <= #1 start;
    bc_count <= #1 count;
    @(posedge core_clk);
    bc_push <= #1 1'b0;
    bc_start_lba <= #1 {16'($urandom), $urandom};
    bc_count <= #1 8'($urandom);
  endtask

  task automatic band_cache_retire();
    bc_retire <= #1 1'b1;
    @(posedge core_clk);
    bc_retire <= #1 1'b0;
  endtask

  // READ-CHANNEL SENDER

  task automatic rx_idle();
    nrz_rx_valid <= #1 1'b0;
    nrz_rx_start <= #1 1'b0;
    nrz_rx_data <= #1 16'($urandom);
  endtask

  initial begin : read_channel_sender
    int id;
    int idle;
    logic [63:0] header0;
    logic [63:0] header1;
    logic [31:0] crc;
    int transfer;
    bit seen_low;
    idle = 0;
    seen_low = 1'b1;
    @(posedge rc_clk);
    forever begin
      if (nrz_rx_ready !== 1'b1)
        seen_low = 1'b1;
      if (rx_queue.size() > 0 && rx_enable && !rx_abort && idle >= reads[rx_queue[0]].gap &&
          ((nrz_rx_ready === 1'b1 && seen_low) || reads[rx_queue[0]].refused) && rc_rst_n === 1'b1) begin
        id = rx_queue.pop_front();
        seen_low = 1'b0;
        header0 = header_zero(FORMAT_RESET, reads[id].tag_lba);
        header1 = header_one(reads[id].band_seq, 32'(id));
        crc = record_crc(header0, header1, reads[id].tag);
        if (reads[id].corrupt_crc)
          crc = crc ^ 32'h0000_0100;
        reads[id].state = READ_SENDING;
        reads[id].start_rc_edge = rc_edge;
        if (reads[id].refused) begin
          if (nrz_rx_ready === 1'b1)
            fail("the bench meant to send a record while nrz_rx_ready was low");
          rx_sending_id = -1;
        end else begin
          verdict_queue.push_back(id);
          rx_sending_id = id;
        end
        if (reads[id].last_in_band) begin
          rx_ready_must_be_low = 1'b1;
          rx_ready_low_from_edge = rc_edge + 4;
        end
        transfer = 0;
        while (transfer < reads[id].cut_at && !rx_abort) begin
          if (transfer == reads[id].pause_at && reads[id].pause_length > 0) begin
            repeat (reads[id].pause_length) begin
              rx_idle();
              @(posedge rc_clk);
            end
            reads[id].pause_length = 0;
          end
          if (transfer == reads[id].drop_at) begin
            rx_idle();
            @(posedge rc_clk);
            transfer++;
            continue;
          end
          nrz_rx_valid <= #1 1'b1;
          nrz_rx_start <= #1 (transfer == 0);
          nrz_rx_data <= #1 record_transfer(header0, header1, reads[id].tag, crc, transfer);
          @(posedge rc_clk);
          if (nrz_rx_ready !== 1'b1)
            seen_low = 1'b1;
          transfer++;
        end
        if (reads[id].refused)
          reads[id].state = READ_DROPPED;
        idle = 0;
      end else begin
        if (rx_queue.size() > 0 && reads[rx_queue[0]].junk_before > 0 && nrz_rx_ready !== 1'b1) begin
          nrz_rx_valid <= #1 1'b1;
          nrz_rx_start <= #1 1'b0;
          nrz_rx_data <= #1 16'($urandom);
          reads[rx_queue[0]].junk_before--;
        end else
          rx_idle();
        @(posedge rc_clk);
        idle++;
      end
    end
  end

  // SCOREBOARD HELPERS

  task automatic wait_until_sent(int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while ($realtime < limit) begin
      if (write_queue.size() == 0 && !write_busy && write_word == 0 && sectors_pending() == 0)
        return;
      @(posedge core_clk);
    end
    fail($sformatf("write sectors still pending after %0d us (%0d waiting)", timeout_us, sectors_pending()));
    foreach (sectors[index])
      if (sectors[index].state == SECTOR_STAGED || sectors[index].state == SECTOR_TAKING)
        note($sformatf("pending: sector %0h, write count %0d, state %0d", sectors[index].lba,
                       sectors[index].header1[31:0], sectors[index].state));
  endtask

  function automatic int sectors_pending();
    int pending;
    pending = 0;
    foreach (sectors[index])
      if (sectors[index].state == SECTOR_STAGED || sectors[index].state == SECTOR_TAKING)
        pending++;
    return pending;
  endfunction

  // The write log holds one entry per sector that left or was lost, in record order.
  task automatic check_write_log();
    logic [31:0] data;
    logic [63:0] entry;
    logic [63:0] expected;
    int logged;
    int index;
    logged = 0;
    foreach (sectors[position])
      if (sectors[position].state != SECTOR_TAKING && sectors[position].state != SECTOR_STAGED)
        logged++;
    register_expect(ADDRESS_WLOG_NEXT, 32'(WRITE_LOG_FIRST + logged % 128), "WLOG_NEXT");
    index = 0;
    foreach (sectors[position]) begin
      if (sectors[position].state == SECTOR_TAKING || sectors[position].state == SECTOR_STAGED)
        continue;
      descriptor_read(WRITE_LOG_FIRST + index % 128, entry);
      expected = {DESC_VALID | DESC_DONE | DESC_WRITE_LOG, sectors[position].header1[39:32],
                  sectors[position].lba};
      if (sectors[position].overwritten)
        expected = sectors[position].overwritten_value;
      else if (sectors[position].state == SECTOR_LOST)
        expected[61] = 1'b1;
      else if (sectors[position].state == SECTOR_EITHER)
        expected[61] = entry[61];
      if (sectors[position].has_alternative && entry[55:48] == sectors[position].header1_alternative[39:32])
        expected[55:48] = entry[55:48];
      expect_equal($sformatf("write log entry %0d", WRITE_LOG_FIRST + index % 128), entry, expected);
      index++;
    end
  endtask

  function automatic void count_write_outcomes(output int sent, output int lost, output int either);
    sent = 0;
    lost = 0;
    either = 0;
    foreach (sectors[position]) begin
      if (sectors[position].state == SECTOR_SENT)
        sent++;
      if (sectors[position].state == SECTOR_LOST)
        lost++;
      if (sectors[position].state == SECTOR_EITHER)
        either++;
    end
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    int sent;
    int lost;
    int either;
    count_write_outcomes(sent, lost, either);
    register_expect(ADDRESS_CNT_MISDIRECTED, 32'(count_misdirected), "CNT_MISDIRECTED");
    register_expect(ADDRESS_CNT_CRC_ERROR, 32'(count_crc_error), "CNT_CRC_ERROR");
    register_read(ADDRESS_CNT_FRAMING_ERROR, data);
    if (data < 32'(count_framing_error + lost) || data > 32'(count_framing_error + lost + either))
      fail($sformatf("CNT_FRAMING_ERROR is %0d, expected %0d to %0d", data, count_framing_error + lost,
                     count_framing_error + lost + either));
    register_read(ADDRESS_CNT_SECTORS_SENT, data);
    if (data < 32'(sent) || data > 32'(sent + either))
      fail($sformatf("CNT_SECTORS_SENT is %0d, expected %0d to %0d", data, sent, sent + either));
    register_expect(ADDRESS_CNT_SECTORS_READ, 32'(count_sectors_read), "CNT_SECTORS_READ");
    register_expect(ADDRESS_WRITE_COUNT, 32'(write_taken), "WRITE_COUNT");
  endtask

  // IRQ_STATUS must hold every bit whose event came and no bit whose event did not.
  task automatic check_interrupts();
    logic [31:0] data;
    int sent;
    int lost;
    int either;
    count_write_outcomes(sent, lost, either);
    if (lost > lost_reported)
      irq_expected[IRQ_FRAMING_ERROR] = 1'b1;
    if (either > 0)
      irq_possible[IRQ_FRAMING_ERROR] = 1'b1;
    lost_reported = lost;
    register_read(ADDRESS_IRQ_STATUS, data);
    if ((data[7:0] & irq_expected) != irq_expected)
      fail($sformatf("IRQ_STATUS %0h lacks expected bits %0h", data, irq_expected));
    if ((data[7:0] & ~(irq_expected | irq_possible)) != 0)
      fail($sformatf("IRQ_STATUS %0h has unexpected bits (expected %0h)", data, irq_expected));
    if (data[31:8] != 0)
      fail($sformatf("IRQ_STATUS %0h has bits above 7", data));
    register_write(ADDRESS_IRQ_STATUS, data);
    irq_expected = '0;
    irq_possible = '0;
    register_expect(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
  endtask

  task automatic check_idle_status();
    logic [31:0] data;
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS when idle", data & 32'hFFFF_FFFB, 32'h0000_0002);
    expect_equal("STATUS.BC_FULL", data[STATUS_BC_FULL], bc_full);
  endtask

  // BAND READS

  // Writes the descriptors of one band, queues its records and computes the release order.
  task automatic prepare_band(input read_record_t band[$], input bit hold_last = 1'b0);
    logic [47:0] lbas[$];
    int order[$];
    int first;
    first = reads.size();
    foreach (band[position]) begin
      band[position].index = read_next_index;
      band[position].band = band_sizes.size();
      read_next_index = (read_next_index + 1) % READ_DESCRIPTORS;
      band[position].last_in_band = (position == band.size() - 1);
      band[position].misdirected = (band[position].tag_lba != band[position].lba);
      band[position].crc_error = band[position].corrupt_crc;
      reads.push_back(band[position]);
      lbas.push_back(band[position].lba);
      // The table starts in any state and the window polls an entry written later, so that entry is cleared first.
      if (!(hold_last && band[position].last_in_band))
        write_read_descriptor(reads.size() - 1);
      else
        descriptor_write(band[position].index, 64'h0);
    end
    band_sizes.push_back(band.size());
    band_released.push_back(0);
    release_order(lbas, order);
    foreach (order[position])
      release_queue.push_back(first + order[position]);
    for (int id = first; id < reads.size(); id++)
      rx_queue.push_back(id);
  endtask

  task automatic write_read_descriptor(int id);
    descriptor_write(reads[id].index, {(DESC_VALID | (reads[id].last_in_band ? DESC_LAST_IN_BAND : 8'h0)),
                                       reads[id].band_seq, reads[id].lba});
  endtask

  task automatic request_band_read();
    logic [31:0] data;
    rx_ready_must_be_low = 1'b0;
    register_write(ADDRESS_CTRL, 32'h3);
  endtask

  task automatic wait_read_mode(int timeout_us);
    logic [31:0] data;
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    forever begin
      register_read(ADDRESS_STATUS, data);
      if (data[STATUS_READ_MODE]) begin
        irq_expected[IRQ_READ_READY] = 1'b1;
        return;
      end
      if ($realtime > limit) begin
        fail("the block did not enter read mode");
        return;
      end
      cpu_cycles(20);
    end
  endtask

  task automatic wait_band_done(int bands_before, int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (band_done_count <= bands_before && $realtime < limit)
      @(posedge core_clk);
    if (band_done_count <= bands_before) begin
      fail($sformatf("band not done after %0d us (%0d releases left, %0d records unsent)", timeout_us,
                     release_queue.size(), rx_queue.size()));
      return;
    end
    core_cycles(40);
  endtask

  task automatic check_band_finished(int expected_next);
    logic [31:0] data;
    register_read(ADDRESS_CTRL, data);
    expect_equal("CTRL.BAND_READ after band done", data[CTRL_BAND_READ], 1'b0);
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.READ_MODE after band done", data[STATUS_READ_MODE], 1'b0);
    register_expect(ADDRESS_RD_NEXT, 32'(expected_next), "RD_NEXT");
  endtask

  task automatic check_read_descriptors(int first_id);
    logic [63:0] entry;
    for (int id = first_id; id < reads.size(); id++) begin
      if (reads[id].state != READ_RELEASED)
        continue;
      descriptor_read(reads[id].index, entry);
      expect_equal($sformatf("read descriptor %0d after its verdict", reads[id].index), entry,
                   {read_status(id), reads[id].band_seq, reads[id].lba});
    end
  endtask

  task automatic run_band(input read_record_t band[$], input int timeout_us);
    int bands_before;
    bands_before = band_done_count;
    prepare_band(band);
    request_band_read();
    wait_read_mode(60);
    wait_band_done(bands_before, timeout_us);
  endtask

  // RESETS

  task automatic release_resets_together(real length_ns);
    #(length_ns);
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
  endtask

  // Clears what a core reset clears in the bench's view of the block.
  function automatic void forget_core_state();
    sectors.delete();
    tx_next = 0;
    write_taken = 0;
    write_word = 0;
    hazard_table.delete();
    verdict_queue.delete();
    release_queue.delete();
    rx_queue.delete();
    read_next_index = 0;
    count_misdirected = 0;
    count_crc_error = 0;
    count_framing_error = 0;
    count_sectors_read = 0;
    tx_skip_allowed = 1'b1;
    tx_reset_in_record = 1'b1;
    tx_sector = -1;
    tx_ignore = 1'b1;
    rx_ready_must_be_low = 1'b1;
    release_word = 0;
    foreach (reads[id])
      if (reads[id].state < READ_RELEASED)
        reads[id].state = READ_DROPPED;
    core_reset_count++;
  endfunction

  // An rc reset cuts the record on nrz_tx and closes the read record in flight.
  function automatic void note_rc_reset();
    tx_reset_in_record = 1'b1;
    tx_skip_allowed = 1'b1;
    rc_reset_time = $realtime;
    rc_reset_count++;
    if (tx_in_record && tx_sector >= 0) begin
      sectors[tx_sector].state = SECTOR_LOST;
      if (tx_next == tx_sector)
        tx_next++;
    end
    tx_ignore = 1'b1;
    tx_sector = -1;
    foreach (sectors[position])
      if (sectors[position].state == SECTOR_SENT && $realtime - sectors[position].end_time < 200.0)
        sectors[position].state = SECTOR_EITHER;
    foreach (reads[id]) begin
      if (reads[id].state == READ_SENDING) begin
        reads[id].framing = 1'b1;
        reads[id].state = READ_CLOSED;
        reads[id].deadline = 0.0;
      end else if (reads[id].state == READ_CLOSED && !reads[id].framing) begin
        reads[id].framing_either = 1'b1;
        reads[id].deadline = 0.0;
      end
    end
    rx_open_id = -1;
  endfunction

  // TEST START

  task automatic start_block(bit random_inputs);
    logic [31:0] data;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    if (random_inputs) begin
      core_rst_n = 1'b1;
      cpu_rst_n = 1'b1;
      rc_rst_n = 1'b1;
      repeat (60) begin
        @(posedge core_clk);
        scan_in <= #1 8'($urandom);
        bm_wr_valid <= #1 1'($urandom);
        bm_wr_data <= #1 {$urandom, $urandom};
        bm_wr_lba <= #1 {16'($urandom), $urandom};
        bm_rd_ready <= #1 1'($urandom);
        nrz_tx_ready <= #1 1'($urandom);
        nrz_rx_valid <= #1 1'($urandom);
        nrz_rx_start <= #1 1'($urandom);
        nrz_rx_data <= #1 16'($urandom);
        reg_req <= #1 1'($urandom);
        reg_write <= #1 1'($urandom);
        reg_addr <= #1 8'($urandom);
        reg_wdata <= #1 $urandom;
        bc_push <= #1 1'($urandom);
        bc_start_lba <= #1 {16'($urandom), $urandom};
        bc_count <= #1 8'($urandom);
        bc_retire <= #1 1'($urandom);
      end
      #(1.7);
      core_rst_n = 1'b0;
      cpu_rst_n = 1'b0;
      rc_rst_n = 1'b0;
      bc_push <= #1 1'b0;
      bc_retire <= #1 1'b0;
      repeat (2)
        @(posedge core_clk);
    end else begin
      #(1.0);
      core_rst_n = 1'b0;
      cpu_rst_n = 1'b0;
      rc_rst_n = 1'b0;
    end
    monitors_on = 1'b1;
    bm_wr_valid <= #1 1'b0;
    bm_rd_ready <= #1 1'b1;
    nrz_tx_ready <= #1 1'b1;
    nrz_rx_valid <= #1 1'b0;
    nrz_rx_start <= #1 1'b0;
    reg_req <= #1 1'b0;
    bc_push <= #1 1'b0;
    bc_retire <= #1 1'b0;
    release_resets_together(400.0);
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    core_cycles(4);
    rx_ready_must_be_low = 1'b1;
    register_expect(ADDRESS_ID, ID_VALUE, "ID");
  endtask

  // FIGURES

  task automatic print_write_figures(int sector_count);
    longint span;
    int records;
    if (write_first_edges.size() < sector_count) begin
      fail("too few sectors for the write-port figure");
      return;
    end
    for (int sector = 1; sector < sector_count; sector++)
      note($sformatf("sector %0d took word 0 %0d cycles after sector %0d", sector,
                     write_first_edges[sector] - write_first_edges[sector - 1], sector - 1));
    span = write_first_edges[sector_count - 1] - write_first_edges[0];
    $display("FIGURE bm_wr_cycles_per_sector %0d", (span + sector_count - 2) / (sector_count - 1));
    if ((span + sector_count - 2) / (sector_count - 1) > 515)
      fail("bm_wr_cycles_per_sector over 515");
    records = tx_start_edges.size();
    if (records < sector_count) begin
      fail("too few records for the NRZ figure");
      return;
    end
    span = tx_start_edges[sector_count - 1] - tx_start_edges[0];
    $display("FIGURE nrz_cycles_per_sector %0d", (span + sector_count - 2) / (sector_count - 1));
    if ((span + sector_count - 2) / (sector_count - 1) > TRANSFERS_PER_RECORD)
      fail("nrz_cycles_per_sector over 2058");
  endtask

  task automatic print_read_figure(int first_release, int sector_count);
    longint span;
    if (release_last_edges.size() < first_release + sector_count) begin
      fail("too few releases for the read-port figure");
      return;
    end
    span = release_last_edges[first_release + sector_count - 1] - release_first_edges[first_release] + 1;
    $display("FIGURE bm_rd_cycles_per_sector %0d", (span + sector_count - 1) / sector_count);
    if ((span + sector_count - 1) / sector_count > 515)
      fail("bm_rd_cycles_per_sector over 515");
  endtask

  // CRC CROSS-CHECK

  // The reference model's vector file holds records of header 0, header 1, 512 data words and the CRC.
  logic [63:0] crc_vectors [0:4095];

  task automatic check_crc_vectors();
    int file;
    int records;
    int base;
    logic [31:0] crc;
    file = $fopen("tests/cases/crc_vectors.hex", "r");
    if (file == 0) begin
      fail("tests/cases/crc_vectors.hex is missing, so the CRC cannot be cross-checked");
      return;
    end
    $fclose(file);
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    records = int'(crc_vectors[0]);
    if (records < 1 || records > 7) begin
      fail($sformatf("CRC vector file gives %0d records", records));
      return;
    end
    for (int record = 0; record < records; record++) begin
      base = 1 + record * (WORDS_PER_SECTOR + 3);
      crc = crc_seed(crc_vectors[base][47:0]);
      for (int word = 0; word < WORDS_PER_SECTOR + 2; word++)
        crc = crc_word(crc, crc_vectors[base + word]);
      expect_equal($sformatf("CRC of vector record %0d", record), crc, crc_vectors[base + WORDS_PER_SECTOR + 2][31:0]);
    end
    // check values typed in from the specification
    crc = crc_seed(48'h000000000064);
    crc = crc_word(crc, header_zero(FORMAT_RESET, 48'h000000000064));
    crc = crc_word(crc, header_one(8'h01, 32'h0));
    for (int word = 0; word < WORDS_PER_SECTOR; word++)
      crc = crc_word(crc, 64'(word) * 64'h0001_0001_0001_0001);
    expect_equal("CRC of the counting-pattern example", crc, 32'h05AEE4C5);
    crc = crc_seed(48'hFFFFFFFFFFFF);
    crc = crc_word(crc, header_zero(FORMAT_RESET, 48'hFFFFFFFFFFFF));
    crc = crc_word(crc, header_one(8'hFF, 32'hFFFFFFFF));
    for (int word = 0; word < WORDS_PER_SECTOR; word++)
      crc = crc_word(crc, 64'hFFFF_FFFF_FFFF_FFFF);
    expect_equal("CRC of the all-ones example", crc, 32'hCD7C8CB8);
  endtask

  // TESTS

  // Waits until a record that starts from now on has passed the given transfer.
  task automatic wait_record_transfer(int transfer, int timeout_us);
    real limit;
    int records_before;
    records_before = tx_start_edges.size();
    limit = $realtime + timeout_us * 1000.0;
    while (!(tx_start_edges.size() > records_before && tx_in_record && !tx_ignore && tx_count >= transfer) &&
           $realtime < limit)
      @(posedge rc_clk);
    if ($realtime >= limit)
      fail($sformatf("no record reached transfer %0d within %0d us", transfer, timeout_us));
  endtask

  task automatic wait_sector_taken(int count, int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (!(write_taken >= count && write_word == 0) && $realtime < limit)
      @(posedge core_clk);
    if (write_taken < count)
      fail($sformatf("only %0d of %0d sectors taken within %0d us", write_taken, count, timeout_us));
  endtask

  task automatic wait_held(int timeout_cycles);
    int waited;
    waited = 0;
    while (write_word != 1 && waited < timeout_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (write_word != 1)
      fail("the sector did not reach its lookup");
    core_cycles(12);
  endtask

  task automatic expect_hazard_stall(bit expected);
    logic [31:0] data;
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.HAZARD_STALL", data[STATUS_HAZARD_STALL], expected);
    if (expected && write_word != 1)
      fail("the sector left its lookup while an overlap was pending");
  endtask

  task automatic wait_write_idle();
    while (write_queue.size() != 0 || write_busy || write_word != 0)
      @(posedge core_clk);
  endtask

  // Offers word 0 at a planned edge and pushes an overlapping write at an offset from it.
  task automatic push_at_offset(logic [47:0] lba, int offset);
    longint word_zero_edge;
    wait_write_idle();
    do
      @(posedge core_clk);
    while (bm_wr_ready !== 1'b1);
    word_zero_edge = core_edge + 6;
    queue_sector(lba, $urandom, word_zero_edge);
    while (core_edge < word_zero_edge + offset - 1)
      @(posedge core_clk);
    bc_push <= #1 1'b1;
    bc_start_lba <= #1 lba;
    bc_count <= #1 8'd1;
    @(posedge core_clk);
    bc_push <= #1 1'b0;
    while (write_word == 0)
      @(posedge core_clk);
    core_cycles(3);
    expect_equal($sformatf("edge of word 0 for the push at offset %0d", offset), sectors[$].first_edge,
                 word_zero_edge);
    expect_equal($sformatf("edge of the push at offset %0d", offset), hazard_table[$].push_edge,
                 word_zero_edge + offset);
    expect_equal($sformatf("lookup result for the push at offset %0d", offset), sectors[$].hazard,
                 (offset <= 0) ? HAZARD_STALL : HAZARD_NONE);
    if (offset <= 0) begin
      wait_held(200);
      expect_hazard_stall(1'b1);
    end
    band_cache_retire();
    wait_write_idle();
  endtask

  // WORKLOAD

  task automatic test_workload();
    read_record_t band[$];
    logic [47:0] order[6] = '{48'd104, 48'd102, 48'd105, 48'd101, 48'd103, 48'd100};
    int first_release;
    start_block(1'b0);
    set_band_seq(8'h11);
    register_write(ADDRESS_IRQ_ENABLE, 32'hFF);
    for (int sector = 0; sector < 6; sector++)
      queue_sector(48'h0000_1000 + sector, $urandom);
    wait_until_sent(200);
    print_write_figures(6);
    check_write_log();
    check_counters();
    check_idle_status();
    first_release = release_last_edges.size();
    foreach (order[position])
      band.push_back(new_read(order[position]));
    run_band(band, 200);
    print_read_figure(first_release, 6);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    expect_equal("reg_irq with every source enabled", reg_irq, 1'b1);
    check_interrupts();
    cpu_cycles(3);
    expect_equal("reg_irq after clearing", reg_irq, 1'b0);
  endtask

  task automatic test_rate40();
    read_record_t band[$];
    int first_release;
    start_block(1'b0);
    for (int sector = 0; sector < 3; sector++)
      queue_sector(48'h0000_2000 + sector, $urandom);
    wait_until_sent(220);
    print_write_figures(3);
    check_write_log();
    first_release = release_last_edges.size();
    band.push_back(new_read(48'd21));
    band.push_back(new_read(48'd22));
    band.push_back(new_read(48'd20));
    run_band(band, 220);
    print_read_figure(first_release, 3);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    check_interrupts();
  endtask

  // HAZARD

  task automatic test_hazard();
    int pushes;
    logic [47:0] base;
    logic [31:0] data;
    start_block(1'b0);
    base = 48'h0000_4000;

    // retire on an empty table
    band_cache_retire();
    core_cycles(8);
    check_interrupts();

    // fill while honouring bc_full
    pushes = 0;
    @(posedge core_clk);
    while (bc_full === 1'b0 && pushes < 40) begin
      bc_push <= #1 1'b1;
      bc_start_lba <= #1 48'h0000_9000 + pushes;
      bc_count <= #1 8'd0;
      pushes++;
      @(posedge core_clk);
    end
    bc_push <= #1 1'b0;
    core_cycles(8);
    note($sformatf("bc_full stopped the pushes after %0d", pushes));
    expect_equal("pushes taken at every edge until bc_full stops them", pushes, hazard_capacity);
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.BC_FULL with a full table", data[STATUS_BC_FULL], 1'b1);
    expect_equal("PUSH_OVERFLOW while honouring bc_full", push_overflow_count, 0);

    // a push beyond the last place is dropped
    push_while_full_allowed = 1'b1;
    while (hazard_table.size() < hazard_capacity + 1) begin
      bc_push <= #1 1'b1;
      bc_start_lba <= #1 48'h0000_9100 + hazard_table.size();
      bc_count <= #1 8'd0;
      @(posedge core_clk);
      bc_push <= #1 1'b0;
      @(posedge core_clk);
      if (push_overflow_count > 0)
        break;
    end
    core_cycles(4);
    expect_equal("pushes dropped at a full table", push_overflow_count, 1);

    // push and retire at one edge on a full table: the retire goes first, so the push is taken
    bc_push <= #1 1'b1;
    bc_retire <= #1 1'b1;
    bc_start_lba <= #1 base;
    bc_count <= #1 8'd8;
    @(posedge core_clk);
    bc_push <= #1 1'b0;
    bc_retire <= #1 1'b0;
    push_while_full_allowed = 1'b0;
    core_cycles(8);
    expect_equal("hazard table size after push and retire", hazard_table.size(), hazard_capacity);
    check_interrupts();

    // above every place and below every place of the full table: no place matches
    queue_sector(48'h0000_9100, $urandom);
    queue_sector(48'h0000_0100, $urandom);
    wait_write_idle();
    expect_hazard_stall(1'b0);

    // end - 1 stalls behind the newest entry until every older one is retired
    queue_sector(base + 7, $urandom);
    wait_held(2000);
    expect_hazard_stall(1'b1);
    repeat (hazard_capacity - 1) begin
      band_cache_retire();
      @(posedge core_clk);
    end
    core_cycles(20);
    expect_hazard_stall(1'b1);
    band_cache_retire();
    wait_write_idle();

    // start stalls, end and start - 1 do not
    band_cache_push(base, 8'd8);
    queue_sector(base, $urandom);
    wait_held(2000);
    expect_hazard_stall(1'b1);
    band_cache_retire();
    wait_write_idle();
    band_cache_push(base, 8'd8);
    queue_sector(base + 8, $urandom);
    queue_sector(base - 1, $urandom);
    wait_write_idle();
    expect_hazard_stall(1'b0);
    band_cache_retire();

    // a range that ends past the largest LBA does not wrap
    band_cache_push(48'hFFFF_FFFF_FFFC, 8'd8);
    queue_sector(48'hFFFF_FFFF_FFFF, $urandom);
    wait_held(4000);
    expect_hazard_stall(1'b1);
    band_cache_retire();
    wait_write_idle();

    // pushes around word 0
    for (int offset = -3; offset <= 1; offset++)
      push_at_offset(base + 48'h100 + offset + 3, offset);

    // push and retire at one edge on an empty table: the retire is ignored and the push taken
    core_cycles(4);
    bc_push <= #1 1'b1;
    bc_retire <= #1 1'b1;
    bc_start_lba <= #1 base + 48'h200;
    bc_count <= #1 8'd1;
    @(posedge core_clk);
    bc_push <= #1 1'b0;
    bc_retire <= #1 1'b0;
    core_cycles(8);
    check_interrupts();
    band_cache_retire();
    core_cycles(8);
    check_interrupts();
    band_cache_retire();
    core_cycles(8);
    check_interrupts();

    wait_until_sent(400);
    check_write_log();
    check_counters();
    check_idle_status();
  endtask

  // REORDER

  task automatic test_reorder();
    read_record_t band[$];
    logic [47:0] first_band[6] = '{48'd103, 48'd101, 48'd105, 48'd100, 48'd102, 48'd104};
    logic [47:0] second_band[4] = '{48'd200, 48'd203, 48'd201, 48'd202};
    logic [47:0] third_band[3] = '{48'd150, 48'd152, 48'd151};
    int bands_before;
    int second_end;
    start_block(1'b0);
    read_ready_random = 1'b1;

    foreach (first_band[position])
      band.push_back(new_read(first_band[position]));
    run_band(band, 250);
    check_band_finished(read_next_index);

    // a four-record band and a band of lower LBAs, both written before the first starts
    band.delete();
    foreach (second_band[position])
      band.push_back(new_read(second_band[position]));
    bands_before = band_done_count;
    prepare_band(band);
    second_end = read_next_index;
    band.delete();
    foreach (third_band[position])
      band.push_back(new_read(third_band[position]));
    prepare_band(band);
    request_band_read();
    wait_read_mode(60);
    wait_band_done(bands_before, 200);
    check_band_finished(second_end);
    bands_before = band_done_count;
    request_band_read();
    wait_read_mode(60);
    wait_band_done(bands_before, 200);
    check_band_finished(read_next_index);

    // the second descriptor is written only after the first record's verdict
    band.delete();
    band.push_back(new_read(48'd1));
    band.push_back(new_read(48'd0));
    bands_before = band_done_count;
    prepare_band(band, 1'b1);
    request_band_read();
    wait_read_mode(60);
    while (reads[reads.size() - 2].state < READ_JUDGED)
      @(posedge core_clk);
    core_cycles(200);
    expect_equal("releases from an incomplete window", release_queue.size(), 2);
    write_read_descriptor(reads.size() - 1);
    wait_band_done(bands_before, 100);
    check_band_finished(read_next_index);

    // a band of eight, beyond the six the firmware may use: 102, 101, 100, then 103 to 107
    band.delete();
    for (int position = 0; position < 8; position++)
      band.push_back(new_read(48'd107 - position));
    run_band(band, 400);
    check_band_finished(read_next_index);

    // a band of twelve in rising order refills every slot while the other five are held
    band.delete();
    for (int position = 0; position < 12; position++)
      band.push_back(new_read(48'd300 + position));
    run_band(band, 600);
    check_band_finished(read_next_index);

    read_ready_random = 1'b0;
    bm_rd_ready <= #1 1'b1;
    check_read_descriptors(0);
    check_counters();
    check_interrupts();
  endtask

  // FRAMING

  task automatic test_framing();
    read_record_t band[$];
    read_record_t record;
    int first;
    start_block(1'b0);

    // one record then idle, three back to back, one cut at transfer 1,000 and a good one after it
    first = reads.size();
    for (int position = 0; position < 6; position++) begin
      record = new_read(48'd10 + position);
      if (position == 1)
        record.gap = 400;
      if (position == 4)
        record.cut_at = 1000;
      band.push_back(record);
    end
    run_band(band, 250);
    check_band_finished(read_next_index);
    if (reads[first].verdict_time > 0.0)
      $display("FIGURE verdict_latency_ns %0d", int'(reads[first].verdict_time - reads[first].close_time));

    // six slots held by 101 to 105, then the lowest arrives short
    band.delete();
    for (int position = 0; position < 5; position++)
      band.push_back(new_read(48'd101 + position));
    record = new_read(48'd100);
    record.cut_at = 1000;
    band.push_back(record);
    run_band(band, 250);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    check_interrupts();
  endtask

  // OVERFLOW

  task automatic test_overflow();
    read_record_t band[$];
    read_record_t record;
    start_block(1'b0);

    // the window's lowest arrives last, and a seventh follows at once
    for (int position = 0; position < 5; position++)
      band.push_back(new_read(48'd101 + position));
    record = new_read(48'd100);
    record.holdoff_mark = 1'b1;
    band.push_back(record);
    band.push_back(new_read(48'd106));
    run_band(band, 250);
    check_band_finished(read_next_index);
    if (holdoff_ns < 0.0)
      fail("the hold-off of nrz_rx_ready was not measured");
    else begin
      $display("FIGURE nrz_rx_holdoff_ns %0d", int'(holdoff_ns));
      if (holdoff_ns > 5000.0)
        fail($sformatf("nrz_rx_ready held off for %0.1f ns (at most 5,000)", holdoff_ns));
    end

    // a transfer left out inside a record
    band.delete();
    record = new_read(48'd110);
    record.drop_at = 700;
    band.push_back(record);
    band.push_back(new_read(48'd111));
    run_band(band, 120);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    check_interrupts();
  endtask

  // ERRORS

  task automatic test_errors();
    read_record_t band[$];
    read_record_t record;
    int bands_before;
    int held_sector;
    int first;
    real core_nominal;
    core_nominal = core_period;
    start_block(1'b0);
    register_write(ADDRESS_IRQ_ENABLE, 32'h0000_000E);
    // the read channel lowers nrz_tx_ready at random
    write_ready_random = 1'b1;

    // a band read asked for while sectors are staged waits for them to be sent and logged
    queue_sector(48'h0000_3000, $urandom);
    queue_sector(48'h0000_3001, $urandom);
    wait_sector_taken(2, 30);
    record = new_read(48'h0000_0300);
    record.tag_lba = 48'h0000_0301;
    band.push_back(record);
    record = new_read(48'h0000_0302);
    record.corrupt_crc = 1'b1;
    band.push_back(record);
    record = new_read(48'h0000_0303);
    record.junk_before = 5;
    record.pause_at = 300;
    record.pause_length = 40;
    band.push_back(record);
    bands_before = band_done_count;
    prepare_band(band);
    record = new_read(48'h0000_0304);
    record.refused = 1'b1;
    record.cut_at = 300;
    record.gap = 200;
    reads.push_back(record);
    rx_queue.push_back(reads.size() - 1);
    request_band_read();
    wait_read_mode(120);
    expect_equal("write sectors still staged on entry into read mode", sectors_pending(), 0);
    check_write_log();

    // a write offered during the band read waits for band done
    held_sector = sectors.size();
    queue_sector(48'h0000_3100, $urandom);
    wait_band_done(bands_before, 200);
    check_band_finished(read_next_index);
    wait_sector_taken(3, 20);
    if (sectors.size() > held_sector && sectors[held_sector].first_edge <= release_last_edges[$])
      fail("a write sector was taken before band done");
    while (rx_queue.size() > 0)
      @(posedge rc_clk);
    rc_cycles(400);
    wait_until_sent(60);
    write_ready_random = 1'b0;
    nrz_tx_ready <= #1 1'b1;
    check_write_log();
    check_read_descriptors(0);
    check_counters();
    expect_equal("reg_irq with the error sources enabled", reg_irq, 1'b1);
    check_interrupts();

    // core_clk slowed below the NRZ rate, so the write buffer runs dry inside the record
    core_period = 4.0 * core_nominal;
    tx_gaps_allowed = 1'b1;
    queue_sector(48'h0000_3200, $urandom);
    wait_record_transfer(64, 60);
    core_period = core_nominal;
    rc_cycles(40);
    tx_gaps_allowed = 1'b0;
    if (tx_gap_count == 0)
      fail("nrz_tx_valid never dropped with core_clk slowed, so the transfers held at the record start went untested");
    wait_until_sent(60);
    check_write_log();

    // read buffer overflows: by a few transfers with core_clk stopped, then by many with it slowed
    band.delete();
    record = new_read(48'h0000_0400);
    record.overflow = 1'b1;
    record.pause_at = 463;
    record.pause_length = 60;
    band.push_back(record);
    record = new_read(48'h0000_0401);
    record.overflow = 1'b1;
    band.push_back(record);
    record = new_read(48'h0000_0402);
    record.cut_at = 1;
    band.push_back(record);
    band.push_back(new_read(48'h0000_0403));
    record = new_read(48'h0000_0404);
    record.cut_at = 600;
    band.push_back(record);
    bands_before = band_done_count;
    first = reads.size();
    rx_enable = 1'b0;
    prepare_band(band);

    // a start against nrz_rx_ready low closes the open last record
    record = new_read(48'h0000_0405);
    record.refused = 1'b1;
    record.cut_at = 300;
    reads.push_back(record);
    rx_queue.push_back(reads.size() - 1);
    request_band_read();
    wait_read_mode(60);
    rx_enable = 1'b1;

    // The three complete records before leave the buffer pointers at 30, so the stop starts where the full
    // flag reads a pointer whose Gray bit 4 is set. It loses about ten transfers, fewer than a misread of
    // that bit would hide, and the record then pauses until the buffer has drained well below full.
    while (!(rx_open_id == first && rx_open_count >= 205))
      @(posedge rc_clk);
    core_stopped = 1'b1;
    rc_cycles(258);
    core_stopped = 1'b0;

    while (reads[first].state < READ_JUDGED)
      @(posedge rc_clk);
    rx_backlog = 1'b1;
    core_period = 4.0 * core_nominal;
    while (!(rx_open_id == first + 1 && rx_open_count >= 2000))
      @(posedge rc_clk);

    // core_clk almost stopped, so the buffer stays full through the next record
    core_period = 2000.0;
    while (reads[first + 2].state < READ_CLOSED)
      @(posedge rc_clk);
    core_period = core_nominal;
    rx_backlog = 1'b0;
    repeat (2000) begin
      if (nrz_rx_ready === 1'b1)
        break;
      @(posedge rc_clk);
    end
    if (nrz_rx_ready !== 1'b1)
      fail("nrz_rx_ready stayed low after the record whose transfers were all lost");
    wait_band_done(bands_before, 300);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    check_interrupts();
  endtask

  // REGISTERS

  task automatic expect_register(logic [7:0] address, logic [31:0] expected, string name);
    register_expect(address, expected, name);
  endtask

  task automatic test_regs();
    logic [31:0] data;
    logic [63:0] entry;
    logic [63:0] value;
    read_record_t band[$];
    int first;
    int writes;
    int bands_before;
    start_block(1'b0);

    // reset values
    expect_register(ADDRESS_ID, ID_VALUE, "ID");
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL reset");
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    expect_register(ADDRESS_FORMAT, 32'h4D46, "FORMAT reset");
    expect_register(ADDRESS_BAND_SEQ, 32'h0, "BAND_SEQ reset");
    expect_register(ADDRESS_WRITE_COUNT, 32'h0, "WRITE_COUNT reset");
    expect_register(ADDRESS_DESC_INDEX, 32'h0, "DESC_INDEX reset");
    expect_register(ADDRESS_DESC_HI, 32'h0, "DESC_HI snapshot reset");
    expect_register(ADDRESS_RD_NEXT, 32'h0, "RD_NEXT reset");
    expect_register(ADDRESS_WLOG_NEXT, 32'h80, "WLOG_NEXT reset");
    expect_register(ADDRESS_CNT_MISDIRECTED, 32'h0, "CNT_MISDIRECTED reset");
    expect_register(ADDRESS_CNT_CRC_ERROR, 32'h0, "CNT_CRC_ERROR reset");
    expect_register(ADDRESS_CNT_FRAMING_ERROR, 32'h0, "CNT_FRAMING_ERROR reset");
    expect_register(ADDRESS_CNT_SECTORS_SENT, 32'h0, "CNT_SECTORS_SENT reset");
    expect_register(ADDRESS_CNT_SECTORS_READ, 32'h0, "CNT_SECTORS_READ reset");
    expect_register(8'h48, 32'h0, "unmapped 0x48");
    expect_register(8'hFC, 32'h0, "unmapped 0xFC");
    expect_register(8'h03, ID_VALUE, "ID at byte address 3");

    // read-only registers ignore writes
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_WRITE_COUNT, 32'hFFFF_FFFF);
    register_write(ADDRESS_RD_NEXT, 32'hFFFF_FFFF);
    register_write(ADDRESS_WLOG_NEXT, 32'hFFFF_FFFF);
    register_write(ADDRESS_CNT_SECTORS_SENT, 32'hFFFF_FFFF);
    register_write(ADDRESS_CNT_FRAMING_ERROR, 32'hFFFF_FFFF);
    register_write(8'h48, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after a write");
    expect_register(ADDRESS_WRITE_COUNT, 32'h0, "WRITE_COUNT after a write");
    expect_register(ADDRESS_RD_NEXT, 32'h0, "RD_NEXT after a write");
    expect_register(ADDRESS_WLOG_NEXT, 32'h80, "WLOG_NEXT after a write");
    expect_register(ADDRESS_CNT_SECTORS_SENT, 32'h0, "CNT_SECTORS_SENT after a write");
    expect_register(ADDRESS_CNT_FRAMING_ERROR, 32'h0, "CNT_FRAMING_ERROR after a write");
    expect_register(8'h48, 32'h0, "unmapped 0x48 after a write");

    // read-write registers keep their own bits
    register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE all ones");
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
    register_write(ADDRESS_FORMAT + 8'h1, 32'hFFFF_FFFF);
    expect_register(ADDRESS_FORMAT, 32'hFFFF, "FORMAT all ones at byte address 0x15");
    register_write(ADDRESS_FORMAT, 32'h4D46);
    register_write(ADDRESS_BAND_SEQ, 32'hFFFF_FFFF);
    expect_register(ADDRESS_BAND_SEQ, 32'hFF, "BAND_SEQ all ones");
    register_write(ADDRESS_BAND_SEQ, 32'h0);
    register_write(ADDRESS_DESC_INDEX, 32'hFFFF_FFFF);
    expect_register(ADDRESS_DESC_INDEX, 32'hFF, "DESC_INDEX all ones");
    register_write(ADDRESS_CTRL, 32'h0);
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL cleared");
    register_write(ADDRESS_CTRL, 32'hFFFF_FFF1);
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL write enable");

    // write-one-to-clear and the interrupt line
    band_cache_retire();
    cpu_cycles(6);
    expect_register(ADDRESS_IRQ_STATUS, 32'h10, "IRQ_STATUS after a retire on an empty table");
    expect_equal("reg_irq with no source enabled", reg_irq, 1'b0);
    register_write(ADDRESS_IRQ_ENABLE, 32'h10);
    cpu_cycles(3);
    expect_equal("reg_irq with RETIRE_EMPTY enabled", reg_irq, 1'b1);
    register_write(ADDRESS_IRQ_STATUS, 32'hEF);
    expect_register(ADDRESS_IRQ_STATUS, 32'h10, "IRQ_STATUS after clearing other bits");
    register_write(ADDRESS_IRQ_STATUS, 32'h10);
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
    cpu_cycles(3);
    expect_equal("reg_irq after clearing", reg_irq, 1'b0);
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
    irq_expected = '0;

    // 64-bit descriptor access
    value = 64'h053C_1234_5678_9ABC;
    descriptor_write(7, value);
    descriptor_read(7, entry);
    expect_equal("descriptor 7", entry, value);
    register_write(ADDRESS_DESC_INDEX, 32'd7);
    register_read(ADDRESS_DESC_LO, data);
    register_write(ADDRESS_DESC_INDEX, 32'd8);
    register_expect(ADDRESS_DESC_HI, value[63:32], "DESC_HI keeps the snapshot of the entry read by DESC_LO");
    register_write(ADDRESS_DESC_LO, 32'hDEAD_BEEF);
    register_write(ADDRESS_DESC_INDEX, 32'd9);
    register_write(ADDRESS_DESC_HI, 32'h01FF_FFFF);
    register_write(ADDRESS_DESC_INDEX, 32'd10);
    register_write(ADDRESS_DESC_HI, 32'h0155_AAAA);
    descriptor_read(9, entry);
    expect_equal("descriptor 9 with the staged low half", entry, 64'h01FF_FFFF_DEAD_BEEF);
    descriptor_read(10, entry);
    expect_equal("descriptor 10 with the same staged low half", entry, 64'h0155_AAAA_DEAD_BEEF);

    // largest LBA and band sequence through the port (DR-6)
    value = {DESC_VALID, 8'hFF, 48'hFFFF_FFFF_FFFF};
    descriptor_write(11, value);
    descriptor_read(11, entry);
    expect_equal("descriptor 11 with all-ones LBA and band sequence 255", entry, value);

    // a sector offered with WRITE_ENABLE low waits
    set_format(16'hFFFF);
    set_band_seq(8'hFF);
    register_write(ADDRESS_CTRL, 32'h0);
    queue_sector(48'hFFFF_FFFF_FFFF, $urandom);
    core_cycles(80);
    expect_equal("sectors taken with WRITE_ENABLE low", write_taken, 0);
    register_write(ADDRESS_CTRL, 32'h1);
    wait_sector_taken(1, 10);

    // register writes on the log entry while the write log fills it
    wait_record_transfer(2030, 40);
    register_write(ADDRESS_DESC_INDEX, 32'(WRITE_LOG_FIRST));
    register_write(ADDRESS_DESC_LO, 32'h5555_0000);
    writes = 0;
    while (!(sectors[0].state == SECTOR_SENT && $realtime > sectors[0].end_time + 600.0)) begin
      register_write(ADDRESS_DESC_HI, {8'h45, 8'(writes), 16'hAAAA});
      writes++;
      if (writes > 400) begin
        fail("the all-ones sector was not sent");
        break;
      end
    end
    sectors[0].overwritten = 1'b1;
    sectors[0].overwritten_value = {8'h45, 8'(writes - 1), 16'hAAAA, 32'h5555_0000};
    core_cycles(20);
    check_write_log();
    check_counters();

    // register writes on a read descriptor while the checker writes its verdict
    set_format(FORMAT_RESET);
    set_band_seq(8'h00);
    first = reads.size();
    bands_before = band_done_count;
    band.push_back(new_read(48'h40));
    band.push_back(new_read(48'h41));
    prepare_band(band);
    request_band_read();
    wait_read_mode(60);
    while (reads[first].state < READ_SENDING)
      @(posedge core_clk);
    while (rx_open_count < 2040 && reads[first].state == READ_SENDING)
      @(posedge rc_clk);
    register_write(ADDRESS_DESC_INDEX, 32'(reads[first].index));
    register_write(ADDRESS_DESC_LO, reads[first].lba[31:0]);
    writes = 0;
    while (!(reads[first].state >= READ_JUDGED && $realtime > reads[first].verdict_time + 600.0)) begin
      register_write(ADDRESS_DESC_HI, {DESC_VALID | DESC_DONE, 8'(writes), reads[first].lba[47:32]});
      writes++;
      if (writes > 400) begin
        fail("no verdict for the first record");
        break;
      end
    end
    wait_band_done(bands_before, 100);
    descriptor_read(reads[first].index, entry);
    expect_equal("read descriptor written by the port after the verdict", entry,
                 {DESC_VALID | DESC_DONE, 8'(writes - 1), reads[first].lba});
    reads[first].state = READ_JUDGED;
    check_read_descriptors(first);
    check_counters();
    check_interrupts();
  endtask

  // RESETS

  function automatic void cpu_reset_view();
    format_previous = format_value;
    band_seq_previous = band_seq_value;
    format_value = FORMAT_RESET;
    band_seq_value = 8'h00;
    config_settle_edge = core_edge + 16;
  endfunction

  task automatic test_reset_core();
    longint release_edge;
    longint cpu_release_edge;
    logic [31:0] data;
    bit acknowledged;
    start_block(1'b0);
    band_cache_push(48'h500, 8'd1);
    band_cache_push(48'h501, 8'd1);
    band_cache_push(48'h502, 8'd1);
    for (int sector = 0; sector < 4; sector++)
      queue_sector(48'h600 + sector, $urandom);
    wait_record_transfer(1000, 40);

    // core reset alone in mid-record
    write_abort = 1'b1;
    core_rst_n = 1'b0;
    forget_core_state();
    write_queue.delete();
    core_cycles(8);
    register_expect(ADDRESS_WRITE_COUNT, 32'h0, "WRITE_COUNT during core reset");
    register_expect(ADDRESS_WLOG_NEXT, 32'h80, "WLOG_NEXT during core reset");
    register_expect(ADDRESS_CNT_SECTORS_SENT, 32'h0, "CNT_SECTORS_SENT during core reset");
    fork
      begin
        register_write(ADDRESS_DESC_INDEX, 32'd3);
        register_access(1'b0, ADDRESS_DESC_LO, 32'h0, data, acknowledged);
        if (!acknowledged || core_open_edges < 4)
          fail("a descriptor read during core reset was acknowledged before the core was released");
      end
      begin
        #(400.0 - 8 * core_period);
        core_rst_n = 1'b1;
      end
    join_any
    @(posedge core_clk);
    release_edge = core_edge;
    write_abort = 1'b0;

    // first cycle after the release: a sector that overlapped the old entries, and a retire
    queue_sector(48'h500, $urandom);
    bc_retire <= #1 1'b1;
    @(posedge core_clk);
    bc_retire <= #1 1'b0;
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    bc_push <= #1 1'b1;
    bc_retire <= #1 1'b1;
    bc_start_lba <= #1 48'h700;
    bc_count <= #1 8'd1;
    @(posedge core_clk);
    bc_push <= #1 1'b0;
    bc_retire <= #1 1'b0;
    wait_sector_taken(1, 5);
    if (sectors.size() > 0 && sectors[0].first_edge > release_edge + 8)
      fail($sformatf("bm_wr opened %0d edges after core reset (by 8)", sectors[0].first_edge - release_edge));
    wait_write_idle();
    while (register_busy)
      @(posedge cpu_clk);
    irq_possible = '0;
    check_interrupts();

    queue_sector(48'h700, $urandom);
    wait_held(2000);
    expect_hazard_stall(1'b1);
    band_cache_retire();
    wait_until_sent(120);
    check_write_log();
    check_counters();
    check_idle_status();
  endtask

  task automatic rc_reset_pulse(int phase_eighths);
    trace($sformatf("rc reset, release at %0d/8 of core_clk", phase_eighths));
    rc_rst_n = 1'b0;
    note_rc_reset();
    #(400.0);
    @(posedge core_clk);
    #(phase_eighths * core_period / 8.0);
    rc_rst_n = 1'b1;
  endtask

  task automatic test_reset_rc();
    read_record_t band[$];
    read_record_t record;
    logic [31:0] data;
    start_block(1'b0);
    for (int sector = 0; sector < 6; sector++)
      queue_sector(48'h800 + sector, $urandom);
    wait_record_transfer(1500, 60);

    // rc reset alone in mid-record, with the other ports in use
    fork
      rc_reset_pulse(0);
      begin
        rc_cycles(2);
        register_expect(ADDRESS_ID, ID_VALUE, "ID during rc reset");
        band_cache_push(48'h8000, 8'd4);
        band_cache_retire();
      end
    join
    rc_cycles(1);

    // releases at stepped phases of core_clk, each in the next record's first transfers
    for (int phase = 0; phase < 8; phase++) begin
      queue_sector(48'h810 + phase, $urandom);
      wait_record_transfer(12 + 2 * phase, 40);
      rc_reset_pulse(phase);
    end
    queue_sector(48'h820, $urandom);
    queue_sector(48'h821, $urandom);
    wait_until_sent(300);
    check_write_log();
    check_counters();

    // a read record cut by rc reset gets a framing error and the band drains
    record = new_read(48'h50);
    band.push_back(record);
    band.push_back(new_read(48'h51));
    prepare_band(band);
    request_band_read();
    wait_read_mode(60);
    while (!(rx_open_id >= 0 && rx_open_count >= 1000))
      @(posedge rc_clk);
    rc_reset_pulse(3);
    wait_band_done(band_done_count, 120);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    check_interrupts();
  endtask

  task automatic test_reset_cpu();
    logic [31:0] data;
    logic [63:0] entry;
    logic [63:0] entry_before;
    logic [63:0] entry_after;
    bit acknowledged;
    longint release_edge;
    read_record_t band[$];
    start_block(1'b0);
    set_format(16'h1234);
    set_band_seq(8'h77);
    register_write(ADDRESS_IRQ_ENABLE, 32'hFF);
    entry_before = 64'h0111_2222_3333_4444;
    entry_after = 64'h0155_6666_7777_8888;
    descriptor_write(20, entry_before);
    for (int sector = 0; sector < 4; sector++)
      queue_sector(48'h900 + sector, $urandom);
    wait_sector_taken(1, 10);
    while (write_word < 100)
      @(posedge core_clk);

    // cpu reset alone during a descriptor write
    register_write(ADDRESS_DESC_INDEX, 32'd20);
    register_write(ADDRESS_DESC_LO, entry_after[31:0]);
    fork
      register_access(1'b1, ADDRESS_DESC_HI, entry_after[63:32], data, acknowledged);
      begin
        cpu_cycles(2);
        cpu_rst_n = 1'b0;
        cpu_reset_view();
        register_abort = 1'b1;
      end
    join
    #(400.0 - 2 * 2 * core_period);
    @(posedge cpu_clk);
    cpu_rst_n = 1'b1;
    register_abort = 1'b0;
    release_edge = cpu_edge;

    // first cycle after the release
    register_access(1'b0, ADDRESS_ID, 32'h0, data, acknowledged);
    expect_equal("ID read in the first cycle after cpu reset", data, ID_VALUE);
    if (register_ack_edge > release_edge + 14)
      fail($sformatf("register port opened %0d edges after cpu reset", register_ack_edge - release_edge));
    expect_register(ADDRESS_CTRL, 32'h1, "CTRL after cpu reset");
    expect_register(ADDRESS_FORMAT, 32'h4D46, "FORMAT after cpu reset");
    expect_register(ADDRESS_BAND_SEQ, 32'h0, "BAND_SEQ after cpu reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cpu reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after cpu reset");
    expect_register(ADDRESS_DESC_INDEX, 32'h0, "DESC_INDEX after cpu reset");
    expect_register(ADDRESS_DESC_HI, 32'h0, "DESC_HI after cpu reset");
    descriptor_read(20, entry);
    if (entry !== entry_before && entry !== entry_after)
      fail($sformatf("descriptor 20 half written by a cpu reset: %0h", entry));
    wait_until_sent(160);
    check_write_log();
    check_counters();

    // a band read goes on through a cpu reset
    band.push_back(new_read(48'h60));
    band.push_back(new_read(48'h61));
    prepare_band(band);
    request_band_read();
    wait_read_mode(60);
    while (!(rx_open_id >= 0 && rx_open_count >= 500))
      @(posedge rc_clk);
    cpu_rst_n = 1'b0;
    cpu_reset_view();
    #(400.0);
    cpu_rst_n = 1'b1;
    wait_band_done(band_done_count, 120);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    irq_expected = '0;
    irq_possible = 8'hFF;
    check_interrupts();
  endtask

  // Asserts all three resets together for their minimum length, then offers on every port at once.
  task automatic reset_everything(real delay_ns, logic [47:0] next_lba);
    longint release_edge;
    logic [31:0] data;
    bit acknowledged;
    #(delay_ns);
    write_abort = 1'b1;
    rx_abort = 1'b1;
    core_rst_n = 1'b0;
    cpu_rst_n = 1'b0;
    rc_rst_n = 1'b0;
    note_rc_reset();
    forget_core_state();
    cpu_reset_view();
    write_queue.delete();
    #(400.0);
    core_rst_n = 1'b1;
    cpu_rst_n = 1'b1;
    rc_rst_n = 1'b1;
    @(posedge core_clk);
    release_edge = core_edge;
    write_abort = 1'b0;
    rx_abort = 1'b0;
    nrz_rx_valid <= #1 1'b0;
    queue_sector(next_lba, $urandom);
    fork
      register_access(1'b0, ADDRESS_ID, 32'h0, data, acknowledged);
      band_cache_push(48'hB000 + next_lba, 8'd0);
      band_cache_retire();
    join
    expect_equal("ID read right after the resets", data, ID_VALUE);
    wait_sector_taken(1, 5);
    if (sectors.size() > 0 && sectors[0].first_edge > release_edge + 8)
      fail($sformatf("bm_wr opened %0d edges after the resets (by 8)", sectors[0].first_edge - release_edge));
    irq_possible = 8'hFF;
  endtask

  task automatic test_reset_all();
    read_record_t band[$];
    int records_before;
    start_block(1'b1);

    // at successive transfers of a record leaving through the write elastic buffer
    queue_sector(48'hA00, $urandom);
    for (int offset = 0; offset < 6; offset++) begin
      records_before = tx_start_edges.size();
      while (tx_start_edges.size() == records_before)
        @(posedge rc_clk);
      rc_cycles(offset);
      reset_everything(offset * 1.37, 48'hA01 + offset);
    end
    wait_until_sent(60);
    check_write_log();
    check_counters();

    // at successive transfers of a record arriving through the read elastic buffer
    for (int offset = 0; offset < 4; offset++) begin
      band.delete();
      band.push_back(new_read(48'h70 + offset));
      prepare_band(band);
      request_band_read();
      wait_read_mode(60);
      while (!(rx_open_id >= 0))
        @(posedge rc_clk);
      rc_cycles(offset);
      reset_everything(offset * 2.11, 48'hA10 + offset);
      wait_until_sent(60);
    end
    band.delete();
    band.push_back(new_read(48'h7F));
    band.push_back(new_read(48'h7E));
    run_band(band, 120);
    check_band_finished(read_next_index);
    check_write_log();
    check_counters();
    check_interrupts();
  endtask

  // MAIN

  bit test_known;

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    $timeformat(-9, 1, " ns", 12);
    note($sformatf("test %s, core_clk %0.3f ns, rc_clk %0.1f ns", test_name, core_period,
                   (test_name == "rate40") ? 25.0 : 12.5));
    check_crc_vectors();
    test_known = 1'b0;
    test_known |= (test_name == "workload");
    test_known |= (test_name == "rate40");
    test_known |= (test_name == "hazard");
    test_known |= (test_name == "reorder");
    test_known |= (test_name == "framing");
    test_known |= (test_name == "overflow");
    test_known |= (test_name == "regs");
    test_known |= (test_name == "reset_core");
    test_known |= (test_name == "reset_rc");
    test_known |= (test_name == "reset_cpu");
    test_known |= (test_name == "reset_all");
    test_known |= (test_name == "errors");
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    main_ready = 1'b1;
  end

  // RUNS
  // Each run has a process of its own, so that no generated procedure holds every run.

  initial begin : run_workload
    wait (main_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_rate40
    wait (main_ready);
    if (test_name == "rate40") begin
      test_rate40();
      finish_run();
    end
  end

  initial begin : run_hazard
    wait (main_ready);
    if (test_name == "hazard") begin
      test_hazard();
      finish_run();
    end
  end

  initial begin : run_reorder
    wait (main_ready);
    if (test_name == "reorder") begin
      test_reorder();
      finish_run();
    end
  end

  initial begin : run_framing
    wait (main_ready);
    if (test_name == "framing") begin
      test_framing();
      finish_run();
    end
  end

  initial begin : run_overflow
    wait (main_ready);
    if (test_name == "overflow") begin
      test_overflow();
      finish_run();
    end
  end

  initial begin : run_regs
    wait (main_ready);
    if (test_name == "regs") begin
      test_regs();
      finish_run();
    end
  end

  initial begin : run_reset_core
    wait (main_ready);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin : run_reset_rc
    wait (main_ready);
    if (test_name == "reset_rc") begin
      test_reset_rc();
      finish_run();
    end
  end

  initial begin : run_reset_cpu
    wait (main_ready);
    if (test_name == "reset_cpu") begin
      test_reset_cpu();
      finish_run();
    end
  end

  initial begin : run_reset_all
    wait (main_ready);
    if (test_name == "reset_all") begin
      test_reset_all();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (main_ready);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  task automatic finish_run();
    if (verdict_queue.size() != 0)
      fail($sformatf("%0d records still wait for a verdict", verdict_queue.size()));
    if (release_queue.size() != 0)
      fail($sformatf("%0d sectors were never released", release_queue.size()));
    if (rx_queue.size() != 0)
      fail($sformatf("%0d read records were never sent", rx_queue.size()));
    note($sformatf("%0d checks, %0d mismatches", check_count, error_count));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // WATCHDOG

  initial begin : watchdog
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
