`include "fmt_sizes.svh"

module moraine_fmt_tb;

  import moraine_fmt_tb_pkg::*;

  // RUN SETTINGS

  bit main_ready = 1'b0;
  string test_name = "workload";
  // A run may list further tests after its first (+test=framing,irq_pairs). Each of them starts from the state
  // that the test before it left.
  string test_list[$];
  int test_list_next = 1;
  string listed_test = "";
  event listed_test_changed;
  real core_period = 8.51;
  real rc_period = 12.5;
  real watchdog_ns = 2.5e6;
  // an earlier revision's ID is expected only where the bench runs on an earlier release's RTL as a bad case
  logic [31:0] id_expected = ID_VALUE;
  bit core_stopped = 1'b0;
  bit rc_stopped = 1'b0;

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

  // A new rc_period is taken only at a rising edge and a stop only after a falling one, so that a zone change
  // never makes a phase shorter than the half period of either zone.
  initial begin : rc_clock
    string name;
    real half;
    if ($value$plusargs("test=%s", name) && name == "rate40")
      rc_period = 25.0;
    void'($value$plusargs("rc_period_ns=%f", rc_period));
    half = rc_period / 2.0;
    #3.3;
    forever begin
      #(half);
      rc_clk = ~rc_clk;
      if (rc_clk)
        half = rc_period / 2.0;
      else
        wait (!rc_stopped);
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

  // DRIVE VARIABLES
  // Each port follows its drive variable 1 ns later (PORT DRIVERS below).
  logic [7:0] scan_in_drive = '0;
  logic bm_wr_valid_drive = 1'b0;
  logic [63:0] bm_wr_data_drive = '0;
  logic [47:0] bm_wr_lba_drive = '0;
  logic bm_rd_ready_drive = 1'b0;
  logic nrz_tx_ready_drive = 1'b0;
  logic nrz_rx_valid_drive = 1'b0;
  logic nrz_rx_start_drive = 1'b0;
  logic [15:0] nrz_rx_data_drive = '0;
  logic reg_req_drive = 1'b0;
  logic reg_write_drive = 1'b0;
  logic [7:0] reg_addr_drive = '0;
  logic [31:0] reg_wdata_drive = '0;
  logic bc_push_drive = 1'b0;
  logic [47:0] bc_start_lba_drive = '0;
  logic [7:0] bc_count_drive = '0;
  logic bc_retire_drive = 1'b0;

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
  int hazard_capacity = `FMT_HAZARD_ENTRIES;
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
    string fields_source;       // which firmware writes the header fields come from
    bit fields_sent;
    logic [15:0] sent_format;
    logic [7:0] sent_band_seq;
  } sector_t;

  sector_t sectors[$];
  int tx_next = 0;

  // Configuration as the bench wrote it, with the previous values kept while a change may be in flight.
  logic [15:0] format_value = FORMAT_RESET;
  logic [7:0] band_seq_value = 8'h00;
  logic [15:0] format_previous = FORMAT_RESET;
  logic [7:0] band_seq_previous = 8'h00;
  longint config_settle_edge = 0;

  // WRITE INTAKE AFTER CPU RESET
  // CTRL.WRITE_ENABLE returns to 0 at the cpu_clk edge C where the cpu reset synchroniser's last stage falls,
  // the third cpu_clk edge that samples the pin low. A word 0 taken at C, C+1 or C+2 still gets the header
  // fields that firmware wrote before the reset, and none is taken from C+3 on until firmware writes
  // WRITE_ENABLE 1, after FORMAT and BAND_SEQ. The write lands at the edge where reg_ack rises, and the bench
  // samples reg_ack at the next cpu_clk edge, two core_clk edges later. intake_open and bm_wr_ready follow one
  // edge each, so a word 0 offered before the write is taken at the first core_clk edge after the one that
  // samples reg_ack.
  localparam int INTAKE_OPEN_EDGES = 1;
  bit intake_closed = 1'b0;
  longint intake_closed_edge = 0;
  longint cpu_stage_edge = 0;       // C
  longint intake_write_edge = 0;    // core_clk edge that sampled reg_ack of the CTRL write
  longint intake_first_word = -1;   // edge of the first word 0 after that write
  string fields_source = "as written at power-up";
  int cpu_reset_count = 0;

  // A core_clk edge named from C, such as C+2
  function automatic string edge_name(longint offset);
    return $sformatf("C%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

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

  // Word of the next sector that the buffer manager withholds, and how it offers that word afterwards
  int write_hold_word = -1;
  bit write_hold_lazy = 1'b0;
  longint write_withheld_edge = -1;

  task automatic queue_sector(logic [47:0] lba, logic [31:0] tag, longint start_edge = 0);
    write_request_t request;
    request.lba = lba;
    request.tag = tag;
    request.start_edge = start_edge;
    write_queue.push_back(request);
  endtask

  // The buffer manager leaves bm_wr_valid low at the first edge at which the word could be taken. It then offers
  // the word until it is taken or, as a lazy one, only in the cycle after each edge that samples bm_wr_ready
  // high with bm_wr_valid low. Both may drop bm_wr_valid while bm_wr_ready is low.
  task automatic offer_withheld_word(logic [31:0] tag, int word);
    bit offered;
    bm_wr_valid_drive = 1'b0;
    bm_wr_data_drive = data_word(tag, word);
    do
      @(posedge core_clk);
    while (!(bm_wr_ready === 1'b1 || write_abort));
    write_withheld_edge = core_edge;
    offered = 1'b0;
    while (!write_abort) begin
      if (write_hold_lazy)
        bm_wr_valid_drive = !offered && bm_wr_ready === 1'b1;
      else
        bm_wr_valid_drive = 1'b1;
      offered = bm_wr_valid_drive;
      @(posedge core_clk);
      if (offered && bm_wr_ready === 1'b1 && core_rst_n === 1'b1)
        return;
    end
  endtask

  // The loop runs at a rising edge, so the next word 0 follows word 511 at once.
  initial begin : write_driver
    write_request_t request;
    int word;
    @(posedge core_clk);
    forever begin
      if (write_queue.size() == 0 || write_abort || core_edge + 1 < write_queue[0].start_edge) begin
        bm_wr_valid_drive = 1'b0;
        bm_wr_data_drive = {$urandom, $urandom};
        bm_wr_lba_drive = {16'($urandom), $urandom};
        @(posedge core_clk);
        continue;
      end
      request = write_queue.pop_front();
      write_busy = 1'b1;
      write_active_tag = request.tag;
      write_active_lba = request.lba;
      word = 0;
      while (word < WORDS_PER_SECTOR && !write_abort) begin
        if (word == write_hold_word) begin
          write_hold_word = -1;
          offer_withheld_word(request.tag, word);
          if (!write_abort)
            word++;
          continue;
        end
        bm_wr_valid_drive = 1'b1;
        bm_wr_data_drive = data_word(request.tag, word);
        bm_wr_lba_drive = (word == 0) ? request.lba : {16'($urandom), $urandom};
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
    bit cut_counted;
    bit cut_either;     // closed at the pins before an rc reset, and its END may or may not have crossed
    bit taken;          // the pins took its first transfer
    int refusals;
    longint start_plan; // rc_clk edge of its first transfer, 0 while held, -1 when the sender chooses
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
  bit rx_ignore_pin = 1'b0;  // offer on nrz_rx_ready alone, whatever rc_rst_n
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
    record.cut_counted = 1'b0;
    record.cut_either = 1'b0;
    record.taken = 1'b0;
    record.refusals = 0;
    record.start_plan = -1;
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
  int count_record_cut = 0;
  int count_record_cut_either = 0;
  logic [8:0] irq_expected = '0;
  logic [8:0] irq_possible = '0;
  int band_done_count = 0;
  int band_done_at_core_reset = 0;
  int lost_reported = 0;

  longint tx_start_edges[$];
  bit read_ready_random = 1'b0;

  always @(posedge core_clk)
    if (read_ready_random)
      bm_rd_ready_drive = ($urandom_range(0, 3) != 0);

  bit write_ready_random = 1'b0;

  always @(posedge rc_clk)
    if (write_ready_random)
      nrz_tx_ready_drive = ($urandom_range(0, 3) != 0);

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
    if (intake_closed && core_edge >= intake_closed_edge)
      fail($sformatf("word 0 of sector %0h taken at core_clk edge %s of a cpu reset, before CTRL.WRITE_ENABLE was written 1",
                     bm_wr_lba, edge_name(core_edge - cpu_stage_edge)));
    if (intake_first_word < 0)
      intake_first_word = core_edge;
    sector.fields_source = fields_source;
    sector.fields_sent = 1'b0;
    sector.sent_format = '0;
    sector.sent_band_seq = '0;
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

  bit write_drop_reported = 1'b0;   // one report of a dropped bm_wr_ready a sector

  function automatic void sample_write_port();
    if (core_rst_n !== 1'b1) begin
      if (write_word != 0 && sectors.size() > 0)
        void'(sectors.pop_back());
      write_word = 0;
      return;
    end
    // once the lookup has passed, bm_wr_ready stays high to word 511 whatever bm_wr_valid does
    if (write_word >= 2 && bm_wr_ready !== 1'b1 && !write_drop_reported) begin
      write_drop_reported = 1'b1;
      if (bm_wr_valid === 1'b1)
        fail($sformatf("bm_wr_ready dropped at word %0d inside a sector", write_word));
      else
        fail($sformatf("bm_wr_ready low at core_clk edge %0d with word %0d of sector %0h withheld",
                       core_edge, write_word, sectors[$].lba));
    end
    // a sector that no entry covers must not wait past its lookup
    if (write_word == 1 && sectors.size() > 0 && sectors[$].hazard == HAZARD_NONE &&
        core_edge == sectors[$].first_edge + 5)
      fail($sformatf("sector %0h without overlap still held 5 cycles after word 0", sectors[$].lba));
    if (!(bm_wr_valid === 1'b1 && bm_wr_ready === 1'b1))
      return;
    if (core_open_edges < 4)
      fail($sformatf("bm_wr took a word at edge %0d after core reset (not before 4)", core_open_edges));
    if (write_word == 0) begin
      start_sector();
      write_drop_reported = 1'b0;
    end else if (write_word == 1)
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
      if (bm_vd_misdirected === 1'b0 && bm_vd_crc_error === 1'b0 && (reads[id].misdirected || reads[id].crc_error))
        resolve_either(id, 1'b1, 1'b0);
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
  bit read_hold_last = 1'b0;   // the buffer manager holds back the last word of each sector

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
        if (reads[release_id].framing_either && reads[release_id].state == READ_JUDGED)
          resolve_either(release_id, (bm_rd_status & DESC_FRAMING_ERROR) != 0, 1'b1);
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
    if (read_hold_last && release_word == WORDS_PER_SECTOR - 1)
      bm_rd_ready_drive = 1'b0;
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

  // A record with the LBA and write count of a staged sector that it may be, whose FORMAT or BAND_SEQ differs, is
  // that sector with the wrong header fields. The scoreboard then takes the headers that the record shows, so that
  // the checks of its data and of the records after it go on.
  function automatic int adopt_header_fields();
    logic [63:0] header0;
    logic [63:0] header1;
    header0 = {tx_header[0], tx_header[1], tx_header[2], tx_header[3]};
    header1 = {tx_header[4], tx_header[5], tx_header[6], tx_header[7]};
    for (int index = tx_next; index < sectors.size(); index++) begin
      if (sectors[index].state != SECTOR_STAGED)
        continue;
      if (header0[47:0] == sectors[index].lba && header1[63:40] == 24'h0 &&
          header1[31:0] == sectors[index].header1[31:0]) begin
        fail($sformatf("record header fields of sector %0h (write count %0d): FORMAT %0h and BAND_SEQ %0h, expected %0h and %0h %s",
                       sectors[index].lba, header1[31:0], header0[63:48], header1[39:32],
                       sectors[index].header0[63:48], sectors[index].header1[39:32], sectors[index].fields_source));
        sectors[index].header0 = header0;
        sectors[index].header1 = header1;
        sectors[index].has_alternative = 1'b0;
        sectors[index].crc = record_crc(header0, header1, sectors[index].tag);
        return index;
      end
      if (!tx_skip_allowed)
        break;
    end
    return -1;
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
    if (found < 0)
      found = adopt_header_fields();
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
    sectors[found].fields_sent = 1'b1;
    sectors[found].sent_format = tx_header[0];
    sectors[found].sent_band_seq = tx_header[5][7:0];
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
    if (reads[id].overflow) begin
      reads[id].cut_counted = 1'b1;
      count_record_cut++;
      irq_expected[IRQ_RECORD_CUT] = 1'b1;
    end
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
        // a start that meets nrz_rx_ready low opens no record
        rx_open_id = (nrz_rx_ready === 1'b1) ? rx_sending_id : -1;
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
      if (cpu_closed_edges == 3) begin
        cpu_stage_edge = core_edge;
        intake_closed_edge = core_edge + 3;
        intake_closed = 1'b1;
      end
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
  // core_clk edge at which reg_ack rose, which performs the access, and its time
  longint register_ack_core_edge = 0;
  real register_ack_time = 0.0;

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
    reg_req_drive = 1'b1;
    reg_write_drive = write;
    reg_addr_drive = address;
    reg_wdata_drive = write_data;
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
    register_ack_core_edge = core_edge - 2;
    register_ack_time = $realtime - 2.0 * core_period;
    if (write && acknowledged && address[7:2] == ADDRESS_CTRL[7:2] && write_data[CTRL_WRITE_ENABLE]) begin
      intake_closed = 1'b0;
      intake_write_edge = core_edge;
      intake_first_word = -1;
    end
    trace($sformatf("register %s %0h: %0h%s", write ? "write" : "read", address, write ? write_data : read_data,
                    acknowledged ? "" : " (not acknowledged)"));
    reg_req_drive = 1'b0;
    reg_write_drive = 1'($urandom);
    reg_addr_drive = 8'($urandom);
    reg_wdata_drive = $urandom;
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
    fields_source = $sformatf("as written at %0.1f ns", $realtime);
  endtask

  task automatic set_band_seq(logic [7:0] value);
    band_seq_previous = band_seq_value;
    band_seq_value = value;
    config_settle_edge = core_edge + 100000;
    register_write(ADDRESS_BAND_SEQ, {24'h0, value});
    config_settle_edge = core_edge + 4;
    fields_source = $sformatf("as written at %0.1f ns", $realtime);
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
    bc_push_drive = 1'b1;
    bc_start_lba_drive = start;
    bc_count_drive = count;
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    bc_start_lba_drive = {16'($urandom), $urandom};
    bc_count_drive = 8'($urandom);
  endtask

  task automatic band_cache_retire();
    bc_retire_drive = 1'b1;
    @(posedge core_clk);
    bc_retire_drive = 1'b0;
  endtask

  // READ-CHANNEL SENDER

  task automatic rx_idle();
    nrz_rx_valid_drive = 1'b0;
    nrz_rx_start_drive = 1'b0;
    nrz_rx_data_drive = 16'($urandom);
  endtask

  // The pins take a record when its first transfer meets nrz_rx_ready high. One taken while rc_rst_n is low is
  // cut by that reset. Only a planned start, or any start while the sender ignores the pin, can meet
  // nrz_rx_ready low without breaking the protocol, and the read channel then sends the record again after the
  // release.
  function automatic void note_read_start(int id);
    if (reads[id].refused || reads[id].state != READ_SENDING)
      return;
    reads[id].taken = (nrz_rx_ready === 1'b1);
    if (reads[id].taken) begin
      if (rc_rst_n !== 1'b1)
        cut_read(id);
      return;
    end
    if (reads[id].start_plan < 0 && !rx_ignore_pin)
      return;
    trace($sformatf("first transfer of descriptor %0d refused, to be sent again", reads[id].index));
    reads[id].refusals++;
    reads[id].state = READ_QUEUED;
    reads[id].start_plan = -1;
    foreach (verdict_queue[position])
      if (verdict_queue[position] == id) begin
        verdict_queue.delete(position);
        break;
      end
    rx_queue.push_front(id);
    rx_sending_id = -1;
  endfunction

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
      if (rx_queue.size() > 0 && reads[rx_queue[0]].start_plan > 0 && rc_edge + 1 > reads[rx_queue[0]].start_plan) begin
        fail($sformatf("the sender missed the planned first transfer of descriptor %0d", reads[rx_queue[0]].index));
        reads[rx_queue[0]].start_plan = -1;
      end
      if (rx_queue.size() > 0 && rx_enable && !rx_abort && idle >= reads[rx_queue[0]].gap &&
          ((reads[rx_queue[0]].start_plan < 0 && (rc_rst_n === 1'b1 || rx_ignore_pin) &&
            ((nrz_rx_ready === 1'b1 && seen_low) || reads[rx_queue[0]].refused)) ||
           (reads[rx_queue[0]].start_plan > 0 && rc_edge + 1 == reads[rx_queue[0]].start_plan))) begin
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
          nrz_rx_valid_drive = 1'b1;
          nrz_rx_start_drive = (transfer == 0);
          nrz_rx_data_drive = record_transfer(header0, header1, reads[id].tag, crc, transfer);
          @(posedge rc_clk);
          if (nrz_rx_ready !== 1'b1)
            seen_low = 1'b1;
          if (transfer == 0)
            note_read_start(id);
          if (reads[id].state == READ_QUEUED)
            break;
          transfer++;
        end
        if (reads[id].refused)
          reads[id].state = READ_DROPPED;
        idle = 0;
      end else begin
        if (rx_queue.size() > 0 && reads[rx_queue[0]].junk_before > 0 && nrz_rx_ready !== 1'b1) begin
          nrz_rx_valid_drive = 1'b1;
          nrz_rx_start_drive = 1'b0;
          nrz_rx_data_drive = 16'($urandom);
          reads[rx_queue[0]].junk_before--;
        end else
          rx_idle();
        @(posedge rc_clk);
        idle++;
      end
    end
  end

  // SCOREBOARD HELPERS

  // A sector is logged within this bound after the edge at which the read channel takes its record's last
  // transfer.
  function automatic real log_bound_ns();
    return 4.0 * rc_period + 24.0 * core_period;
  endfunction

  // Waits until every sector has left, and then for the last one's log entry.
  task automatic wait_until_sent(int timeout_us);
    real limit;
    real last_end;
    limit = $realtime + timeout_us * 1000.0;
    while ($realtime < limit) begin
      if (write_queue.size() == 0 && !write_busy && write_word == 0 && sectors_pending() == 0) begin
        last_end = 0.0;
        foreach (sectors[index])
          if (sectors[index].state == SECTOR_SENT && sectors[index].end_time > last_end)
            last_end = sectors[index].end_time;
        while ($realtime < last_end + log_bound_ns())
          @(posedge core_clk);
        return;
      end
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
    register_read(ADDRESS_CNT_RECORD_CUT, data);
    check_count++;
    if (data < 32'(count_record_cut) || data > 32'(count_record_cut + count_record_cut_either))
      fail($sformatf("CNT_RECORD_CUT is %0d, expected %0d to %0d", data, count_record_cut,
                     count_record_cut + count_record_cut_either));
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
    if ((data[8:0] & irq_expected) != irq_expected)
      fail($sformatf("IRQ_STATUS %0h lacks expected bits %0h", data, irq_expected));
    if ((data[8:0] & ~(irq_expected | irq_possible)) != 0)
      fail($sformatf("IRQ_STATUS %0h has unexpected bits (expected %0h)", data, irq_expected));
    if (data[31:9] != 0)
      fail($sformatf("IRQ_STATUS %0h has bits above 8", data));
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
    count_record_cut = 0;
    count_record_cut_either = 0;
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
    band_done_at_core_reset = band_done_count;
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
      if (sectors[position].state == SECTOR_SENT && $realtime - sectors[position].end_time < log_bound_ns())
        sectors[position].state = SECTOR_EITHER;
    foreach (reads[id]) begin
      // a record still on its way to the pins is judged at its first transfer (note_read_start)
      if (reads[id].state == READ_SENDING && reads[id].taken) begin
        cut_read(id);
      end else if (reads[id].state == READ_CLOSED && !reads[id].framing) begin
        reads[id].framing_either = 1'b1;
        reads[id].deadline = 0.0;
      end
      // closed at the pins, but the core side may not have taken its END yet
      if (reads[id].state == READ_CLOSED && reads[id].verdict_time == 0.0 && !reads[id].cut_counted &&
          !reads[id].cut_either) begin
        reads[id].cut_either = 1'b1;
        count_record_cut_either++;
        irq_possible[IRQ_RECORD_CUT] = 1'b1;
      end
    end
    rx_open_id = -1;
  endfunction

  // Every record that the pins took gets a verdict. The reset closes one still arriving with an error END, so
  // it gets framing_error and counts as a cut.
  function automatic void cut_read(int id);
    note_record_cut(id);
    reads[id].framing = 1'b1;
    reads[id].state = READ_CLOSED;
    reads[id].deadline = 0.0;
  endfunction

  // With core_rst_n low as well the checker is in reset and counts nothing.
  function automatic void note_record_cut(int id);
    if (core_rst_n !== 1'b1)
      return;
    reads[id].cut_counted = 1'b1;
    count_record_cut++;
    irq_expected[IRQ_RECORD_CUT] = 1'b1;
  endfunction

  // A record that an rc reset met after it closed at the pins takes the outcome that the verdict or the
  // released status shows. framing_error then means that the reset's error END closed it, which counts as a cut.
  function automatic void resolve_either(int id, bit framing_seen, bit count_verdict);
    if (!reads[id].framing_either)
      return;
    reads[id].framing_either = 1'b0;
    if (framing_seen)
      reads[id].framing = 1'b1;
    if (count_verdict) begin
      if (reads[id].framing) begin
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
    end
    if (reads[id].cut_either) begin
      reads[id].cut_either = 1'b0;
      count_record_cut_either--;
      if (framing_seen)
        note_record_cut(id);
    end
  endfunction

  // FIRMWARE START
  // After every reset that includes cpu_rst_n, power-up too, firmware writes FORMAT and BAND_SEQ and then CTRL
  // with WRITE_ENABLE 1, which opens write intake.
  task automatic open_write_intake();
    register_write(ADDRESS_FORMAT, {16'h0, format_value});
    register_write(ADDRESS_BAND_SEQ, {24'h0, band_seq_value});
    register_write(ADDRESS_CTRL, 32'h1);
    fields_source = (cpu_reset_count == 0) ? "as written at power-up" : "as written again after a cpu reset";
  endtask

  // Waits until a word 0 has been offered for the given number of core_clk cycles in a row.
  task automatic wait_word_offered(int cycles, string what);
    int offered;
    int waited;
    offered = 0;
    waited = 0;
    while (offered < cycles && waited < 4000) begin
      @(posedge core_clk);
      offered = (bm_wr_valid === 1'b1 && write_word == 0) ? offered + 1 : 0;
      waited++;
    end
    if (offered < cycles)
      fail($sformatf("%s: no word 0 waiting for the CTRL write", what));
  endtask

  // A word 0 offered before the CTRL write that opens intake is taken within INTAKE_OPEN_EDGES of its reg_ack.
  task automatic expect_intake_opened(string what);
    int waited;
    waited = 0;
    while (intake_first_word < 0 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (intake_first_word < 0)
      fail($sformatf("%s: no word 0 taken within 200 core_clk cycles of the CTRL write", what));
    else if (intake_first_word > intake_write_edge + INTAKE_OPEN_EDGES)
      fail($sformatf("%s: bm_wr took word 0 %0d core_clk edges after the edge of the CTRL write's reg_ack (by %0d)",
                     what, intake_first_word - intake_write_edge, INTAKE_OPEN_EDGES));
  endtask

  // TEST START

  task automatic start_block(bit random_inputs, bit open_intake = 1'b1);
    logic [31:0] data;
    longint start_edge;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    if (random_inputs) begin
      core_rst_n = 1'b1;
      cpu_rst_n = 1'b1;
      rc_rst_n = 1'b1;
      repeat (60) begin
        @(posedge core_clk);
        scan_in_drive = 8'($urandom);
        bm_wr_valid_drive = 1'($urandom);
        bm_wr_data_drive = {$urandom, $urandom};
        bm_wr_lba_drive = {16'($urandom), $urandom};
        bm_rd_ready_drive = 1'($urandom);
        nrz_tx_ready_drive = 1'($urandom);
        nrz_rx_valid_drive = 1'($urandom);
        nrz_rx_start_drive = 1'($urandom);
        nrz_rx_data_drive = 16'($urandom);
        reg_req_drive = 1'($urandom);
        reg_write_drive = 1'($urandom);
        reg_addr_drive = 8'($urandom);
        reg_wdata_drive = $urandom;
        bc_push_drive = 1'($urandom);
        bc_start_lba_drive = {16'($urandom), $urandom};
        bc_count_drive = 8'($urandom);
        bc_retire_drive = 1'($urandom);
      end
      #(1.7);
      core_rst_n = 1'b0;
      cpu_rst_n = 1'b0;
      rc_rst_n = 1'b0;
      bc_push_drive = 1'b0;
      bc_retire_drive = 1'b0;
      repeat (2)
        @(posedge core_clk);
    end else begin
      #(1.0);
      core_rst_n = 1'b0;
      cpu_rst_n = 1'b0;
      rc_rst_n = 1'b0;
    end
    monitors_on = 1'b1;
    bm_wr_valid_drive = 1'b0;
    bm_rd_ready_drive = 1'b1;
    nrz_tx_ready_drive = 1'b1;
    nrz_rx_valid_drive = 1'b0;
    nrz_rx_start_drive = 1'b0;
    reg_req_drive = 1'b0;
    bc_push_drive = 1'b0;
    bc_retire_drive = 1'b0;
    release_resets_together(400.0);
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    core_cycles(4);
    rx_ready_must_be_low = 1'b1;
    register_expect(ADDRESS_ID, id_expected, "ID");
    if (open_intake) begin
      start_edge = cpu_edge;
      open_write_intake();
      // 13 cpu_clk cycles are 16 rc_clk cycles at 80 MHz, and 8 at 40 MHz, within 8 ps, so the writes take a
      // whole number of them. Every later event then keeps its phase between the clocks, and the FIGURE lines
      // measured in ns read as without the writes.
      while ((cpu_edge - start_edge) % 13 != 0)
        @(posedge cpu_clk);
    end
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
    bc_push_drive = 1'b1;
    bc_start_lba_drive = lba;
    bc_count_drive = 8'd1;
    @(posedge core_clk);
    bc_push_drive = 1'b0;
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
    e1_probe(48'h0000_2010);
  endtask

  // ZONES

  function automatic bit read_in_flight();
    foreach (reads[id])
      if (reads[id].state == READ_SENDING)
        return 1'b1;
    return 1'b0;
  endfunction

  // Holds the read channel back until the block is between records, with nrz_tx_valid low, no record open on
  // nrz_rx, every verdict given and nrz_rx_ready high. Only then may rc_clk change or stop.
  task automatic wait_zone_idle(int after_id, int timeout_us);
    real limit;
    limit = $realtime + timeout_us * 1000.0;
    while (reads[after_id].state < READ_SENDING && $realtime < limit)
      @(posedge rc_clk);
    rx_enable = 1'b0;
    @(posedge rc_clk);
    while (!(nrz_rx_ready === 1'b1 && nrz_tx_valid === 1'b0 && nrz_rx_valid === 1'b0 && rx_open_id < 0 &&
             !read_in_flight() && verdict_queue.size() == 0) && $realtime < limit)
      @(posedge rc_clk);
    if ($realtime >= limit)
      fail($sformatf("the NRZ ports were not idle after descriptor %0d within %0d us (nrz_rx_ready %b)",
                     reads[after_id].index, timeout_us, nrz_rx_ready));
  endtask

  task automatic change_zone(int after_id, real period);
    real previous;
    wait_zone_idle(after_id, 300);
    previous = rc_period;
    rc_period = period;
    @(posedge rc_clk);
    note($sformatf("rc_clk %0.1f ns from edge %0d, after descriptor %0d (was %0.1f ns)", period, rc_edge,
                   reads[after_id].index, previous));
    rc_cycles(1);
    rx_enable = 1'b1;
  endtask

  task automatic stop_rc_clock(int after_id, real length_ns);
    real stopped_at;
    wait_zone_idle(after_id, 300);
    rc_stopped = 1'b1;
    @(negedge rc_clk);
    stopped_at = $realtime;
    #(length_ns);
    rc_stopped = 1'b0;
    @(posedge rc_clk);
    note($sformatf("rc_clk stopped low after descriptor %0d, %0.1f ns to the next rising edge %0d",
                   reads[after_id].index, $realtime - stopped_at, rc_edge));
    rx_enable = 1'b1;
  endtask

  // Breaks the integration rule on purpose: rc_clk stops a few edges into a record, while nrz_rx_ready is
  // low and the core side drops and raises its slot level.
  task automatic stop_in_record(int edges, real length_ns);
    while (!(rx_sending_id >= 0 && reads[rx_sending_id].state == READ_SENDING))
      @(posedge rc_clk);
    rc_cycles(edges);
    note($sformatf("rc_clk stops %0d edges into the record of descriptor %0d, nrz_rx_ready %b", edges,
                   reads[rx_sending_id].index, nrz_rx_ready));
    rc_stopped = 1'b1;
    @(negedge rc_clk);
    #(length_ns);
    rc_stopped = 1'b0;
  endtask

  // Back-to-back write records, whose starts must lie 2,058 rc_clk edges apart in every zone.
  task automatic zone_writes(logic [47:0] first_lba, int count);
    int first_record;
    longint span;
    first_record = tx_start_edges.size();
    for (int sector = 0; sector < count; sector++)
      queue_sector(first_lba + sector, $urandom);
    wait_until_sent(300);
    if (tx_start_edges.size() < first_record + count) begin
      fail($sformatf("too few records at rc_clk %0.1f ns", rc_period));
      return;
    end
    span = tx_start_edges[first_record + count - 1] - tx_start_edges[first_record];
    note($sformatf("rc_clk %0.1f ns: nrz_cycles_per_sector %0d", rc_period, span / (count - 1)));
    if (span != longint'(count - 1) * TRANSFERS_PER_RECORD)
      fail($sformatf("write records at rc_clk %0.1f ns lie %0d edges apart, not 2058 a record", rc_period,
                     span));
  endtask

  task automatic test_zone();
    real periods[4] = '{25.0, 17.5, 20.0, 12.5};
    read_record_t band[$];
    int first;
    int bands_before;
    int stop_edges;
    stop_edges = 0;
    void'($value$plusargs("zone_stop_in_record=%d", stop_edges));
    start_block(1'b0);
    set_band_seq(8'h21);
    zone_writes(48'h0000_3000, 2);
    foreach (periods[zone]) begin
      band.delete();
      band.push_back(new_read(48'h0000_3102 + 16 * zone));
      band.push_back(new_read(48'h0000_3100 + 16 * zone));
      if (zone == 1)
        band.push_back(new_read(48'h0000_3101 + 16 * zone));
      first = reads.size();
      bands_before = band_done_count;
      prepare_band(band);
      request_band_read();
      wait_read_mode(60);
      change_zone(first, periods[zone]);

      // one stop between the records of the second zone
      if (zone == 1 && stop_edges > 0)
        stop_in_record(stop_edges, 2000.0);
      if (zone == 1)
        stop_rc_clock(first + 1, 3000.0);

      wait_band_done(bands_before, 300);
      check_band_finished(read_next_index);
      zone_writes(48'h0000_3010 + 16 * zone, 2);
    end
    check_read_descriptors(0);
    check_write_log();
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
      bc_push_drive = 1'b1;
      bc_start_lba_drive = 48'h0000_9000 + pushes;
      bc_count_drive = 8'd0;
      pushes++;
      @(posedge core_clk);
    end
    bc_push_drive = 1'b0;
    core_cycles(8);
    note($sformatf("bc_full stopped the pushes after %0d", pushes));
    expect_equal("pushes taken at every edge until bc_full stops them", pushes, hazard_capacity);
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.BC_FULL with a full table", data[STATUS_BC_FULL], 1'b1);
    expect_equal("PUSH_OVERFLOW while honouring bc_full", push_overflow_count, 0);

    // a push beyond the last place is dropped
    push_while_full_allowed = 1'b1;
    while (hazard_table.size() < hazard_capacity + 1) begin
      bc_push_drive = 1'b1;
      bc_start_lba_drive = 48'h0000_9100 + hazard_table.size();
      bc_count_drive = 8'd0;
      @(posedge core_clk);
      bc_push_drive = 1'b0;
      @(posedge core_clk);
      if (push_overflow_count > 0)
        break;
    end
    core_cycles(4);
    expect_equal("pushes dropped at a full table", push_overflow_count, 1);

    // push and retire at one edge on a full table: the retire goes first, so the push is taken
    bc_push_drive = 1'b1;
    bc_retire_drive = 1'b1;
    bc_start_lba_drive = base;
    bc_count_drive = 8'd8;
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    bc_retire_drive = 1'b0;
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
    bc_push_drive = 1'b1;
    bc_retire_drive = 1'b1;
    bc_start_lba_drive = base + 48'h200;
    bc_count_drive = 8'd1;
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    bc_retire_drive = 1'b0;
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

  // HAZARD TABLE

  // The sweep's ranges lie in slots 512 LBAs apart, in LBA order, from just below a 32-bit carry, which the
  // range of slot 8 crosses. Counts run 255, 1, 8 and 100 in turn, so a gap of at least 257 LBAs follows each.
  localparam logic [47:0] SWEEP_BASE = 48'h0000_FFFF_EF80;
  localparam int CARRY_SLOT = 8;
  localparam logic [47:0] SWEEP_DROPPED = SWEEP_BASE + 48'(512 * CARRY_SLOT + 300);
  localparam logic [47:0] SWEEP_FIRST_REFILL = 48'h0000_0A00_0000;

  function automatic logic [47:0] sweep_start(int slot);
    return SWEEP_BASE + 48'(512 * slot);
  endfunction

  function automatic logic [7:0] sweep_count(int slot);
    case (slot % 4)
      0: return 8'd255;
      1: return 8'd1;
      2: return 8'd8;
      default: return 8'd100;
    endcase
  endfunction

  // Push k takes the slots from both ends in turn (last, first, last but one, second, ...).
  function automatic int sweep_slot(int push);
    return (push % 2 == 0) ? hazard_capacity - 1 - push / 2 : push / 2;
  endfunction

  // Even pushes are probed at their first LBA, odd ones at their last.
  function automatic logic [47:0] sweep_probe(int push);
    int slot;
    slot = sweep_slot(push);
    return (push % 2 == 0) ? sweep_start(slot) : sweep_start(slot) + 48'(sweep_count(slot)) - 1;
  endfunction

  // Offers one sector and checks its lookup. A sector that must stall is left held, and the caller frees it.
  task automatic hazard_probe(logic [47:0] lba, bit stall, string what);
    int taken_before;
    int waited;
    waited = 0;
    while ((write_queue.size() != 0 || write_busy || write_word != 0) && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 8000) begin
      fail($sformatf("%s: the previous sector still in progress after 8000 cycles", what));
      return;
    end
    taken_before = write_taken;
    queue_sector(lba, $urandom);
    waited = 0;
    while (write_taken == taken_before && waited < 8000) begin
      @(posedge core_clk);
      waited++;
    end
    if (write_taken == taken_before) begin
      fail($sformatf("%s: sector %0h not taken within 8000 cycles", what, lba));
      return;
    end
    expect_equal($sformatf("%s: bench model lookup of %0h", what, lba), sectors[$].hazard,
                 stall ? HAZARD_STALL : HAZARD_NONE);
    if (stall) begin
      if (sectors[$].covering.size() != 1)
        fail($sformatf("%s: %0d entries of the bench model cover %0h (the case needs one)", what,
                       sectors[$].covering.size(), lba));
      core_cycles(12);
      if (write_word != 1)
        fail($sformatf("%s: sector %0h went on while its pending write was in the table", what, lba));
      expect_hazard_stall(1'b1);
    end else begin
      core_cycles(6);
      if (sectors[$].second_edge != sectors[$].first_edge + 4)
        fail($sformatf("%s: sector %0h was held, but no pending write covers it", what, lba));
    end
  endtask

  // Retires the oldest entry, with a push at the same edge if asked, and checks that the held sector goes on
  // within 5 cycles of that edge.
  task automatic hazard_release(bit push, logic [47:0] start, logic [7:0] count, string what);
    longint retire_edge;
    int waited;
    if (write_word != 1)
      fail($sformatf("%s: no sector held before the retire", what));
    bc_retire_drive = 1'b1;
    bc_push_drive = push;
    bc_start_lba_drive = start;
    bc_count_drive = count;
    @(posedge core_clk);
    retire_edge = core_edge;
    bc_retire_drive = 1'b0;
    bc_push_drive = 1'b0;
    waited = 0;
    while (write_word == 1 && waited < 12) begin
      @(posedge core_clk);
      waited++;
    end
    if (write_word == 1)
      fail($sformatf("%s: sector %0h still held 12 cycles after the retire of its pending write", what,
                     sectors[$].lba));
    else if (sectors[$].second_edge > retire_edge + 5)
      fail($sformatf("%s: sector %0h went on %0d cycles after the retire (at most 5)", what, sectors[$].lba,
                     sectors[$].second_edge - retire_edge));
  endtask

  // Offers word 0 at a planned edge while the oldest entry alone covers it, and retires that entry at an
  // offset from the edge.
  task automatic retire_at_offset(logic [47:0] lba, int offset);
    longint word_zero_edge;
    string what;
    what = $sformatf("retire at offset %0d from word 0", offset);
    band_cache_push(lba, 8'd1);
    wait_write_idle();
    do
      @(posedge core_clk);
    while (bm_wr_ready !== 1'b1);
    word_zero_edge = core_edge + 6;
    queue_sector(lba, $urandom, word_zero_edge);
    while (core_edge < word_zero_edge + offset - 1)
      @(posedge core_clk);
    bc_retire_drive = 1'b1;
    @(posedge core_clk);
    bc_retire_drive = 1'b0;
    while (write_word == 0 && core_edge < word_zero_edge + 20)
      @(posedge core_clk);
    core_cycles(12);
    expect_equal($sformatf("%s: edge of word 0", what), sectors[$].first_edge, word_zero_edge);
    expect_equal($sformatf("%s: edge of the retire", what), hazard_retire_edge[hazard_next_id - 1],
                 word_zero_edge + offset);
    expect_equal($sformatf("%s: bench model lookup", what), sectors[$].hazard,
                 (offset <= 0) ? HAZARD_NONE : HAZARD_STALL);
    if (offset <= 0) begin
      if (sectors[$].second_edge != sectors[$].first_edge + 4)
        fail($sformatf("%s: sector %0h was held, but the retire came before its lookup", what, lba));
    end else if (sectors[$].second_edge == sectors[$].first_edge + 4)
      fail($sformatf("%s: sector %0h was not held, but the retire came after its lookup", what, lba));
  endtask

  task automatic expect_bc_full(bit expected, string what);
    core_cycles(8);
    expect_equal($sformatf("bc_full %s", what), bc_full, expected);
  endtask

  task automatic test_hazard_table();
    int pushes;
    int first_id;
    int overflow_before;
    int slot;
    int carry_push;
    logic [47:0] lba;
    logic [47:0] carry_other_edge;
    logic [31:0] data;
    string what;

    // fill from an empty table at every edge, as a band cache that registers bc_full once (the value at the
    // falling edge before each rising one)
    expect_equal("hazard table of the bench model empty before the fill", hazard_table.size(), 0);
    overflow_before = push_overflow_count;
    first_id = hazard_next_id;
    note($sformatf("fill from place %0d of %0d (pushes since reset modulo the size)", first_id % hazard_capacity,
                   hazard_capacity));
    pushes = 0;
    @(negedge core_clk);
    while (bc_full === 1'b0 && pushes < 2 * hazard_capacity) begin
      @(posedge core_clk);
      slot = sweep_slot(pushes);
      bc_push_drive = 1'b1;
      bc_start_lba_drive = sweep_start(slot);
      bc_count_drive = sweep_count(slot);
      pushes++;
      @(negedge core_clk);
    end
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    core_cycles(8);
    note($sformatf("bc_full stopped the fill after %0d pushes", pushes));
    expect_equal("pushes taken from an empty table until bc_full stops them", pushes, hazard_capacity);
    expect_equal("PUSH_OVERFLOW while the fill honours bc_full", push_overflow_count, overflow_before);
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.BC_FULL after the fill", data[STATUS_BC_FULL], 1'b1);
    if (pushes != hazard_capacity)
      return;

    // a push at full is dropped with PUSH_OVERFLOW, and the table keeps its entries
    push_while_full_allowed = 1'b1;
    bc_push_drive = 1'b1;
    bc_start_lba_drive = SWEEP_DROPPED;
    bc_count_drive = 8'd8;
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    core_cycles(8);
    push_while_full_allowed = 1'b0;
    expect_equal("pushes dropped at a full table (bench model)", push_overflow_count, overflow_before + 1);
    register_read(ADDRESS_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS.PUSH_OVERFLOW after a push at full", data[IRQ_PUSH_OVERFLOW], 1'b1);
    check_interrupts();
    hazard_probe(SWEEP_DROPPED, 1'b0, "LBA of the dropped push");

    // one below the carry range and one past its end
    hazard_probe(sweep_start(CARRY_SLOT) - 1, 1'b0, "one below the first LBA");
    hazard_probe(sweep_start(CARRY_SLOT) + 48'(sweep_count(CARRY_SLOT)), 1'b0, "one past the last LBA");

    // Each entry, oldest first, holds a sector that no other entry covers. A push and a retire at one edge of
    // the full table then free the sector and take a push that matches nothing, so the table stays full, the
    // retires free entries out of LBA order, and the sweep hits every place once. The first push of the sweep
    // gets a range of its own, and the last one repeats the carry range.
    carry_push = 0;
    for (int push = 0; push < hazard_capacity; push++) begin
      slot = sweep_slot(push);
      if (slot == CARRY_SLOT)
        carry_push = push;
      lba = sweep_probe(push);
      what = $sformatf("sweep push %0d, place %0d, slot %0d, count %0d, %s LBA", push,
                       (first_id + push) % hazard_capacity, slot, sweep_count(slot),
                       (push % 2 == 0) ? "first" : "last");
      hazard_probe(lba, 1'b1, what);
      if (push == 0)
        hazard_release(1'b1, SWEEP_FIRST_REFILL, 8'd8, what);
      else if (push == hazard_capacity - 1)
        hazard_release(1'b1, sweep_start(CARRY_SLOT), sweep_count(CARRY_SLOT), what);
      else
        hazard_release(1'b1, lba, 8'd0, what);
    end
    core_cycles(8);
    expect_equal("PUSH_OVERFLOW after pushes and retires at one edge of a full table", push_overflow_count,
                 overflow_before + 1);
    expect_equal("hazard table of the bench model full after the sweep", hazard_table.size(), hazard_capacity);
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.BC_FULL after the sweep", data[STATUS_BC_FULL], 1'b1);
    check_interrupts();

    // The first push of the sweep was taken and is now the oldest. Three retires from a full table take the
    // count below the threshold of HAZARD_ENTRIES - 2, and not two.
    hazard_probe(SWEEP_FIRST_REFILL + 7, 1'b1, "first push of the sweep, last LBA");
    hazard_release(1'b0, '0, '0, "first push of the sweep");
    expect_bc_full(1'b1, "one retire after the sweep");
    band_cache_retire();
    expect_bc_full(1'b1, "two retires after the sweep");
    band_cache_retire();
    expect_bc_full(1'b0, "three retires after the sweep");

    // The last push of the sweep holds a sector at the other edge of the carry range through every older retire.
    carry_other_edge = (carry_push % 2 == 0) ? sweep_start(CARRY_SLOT) + 48'(sweep_count(CARRY_SLOT)) - 1
                                             : sweep_start(CARRY_SLOT);
    hazard_probe(carry_other_edge, 1'b1, "last push of the sweep, other edge of the carry range");
    repeat (hazard_capacity - 4) begin
      band_cache_retire();
      core_cycles(5);
      if (write_word != 1)
        fail($sformatf("sector %0h went on while %0d older entries and its own remained", carry_other_edge,
                       hazard_table.size() - 1));
    end
    expect_hazard_stall(1'b1);
    hazard_release(1'b0, '0, '0, "last push of the sweep");
    expect_equal("hazard table of the bench model empty after the drain", hazard_table.size(), 0);
    check_interrupts();

    // retires around word 0 on a table that holds only the covering entry
    for (int offset = -1; offset <= 1; offset++)
      retire_at_offset(SWEEP_FIRST_REFILL + 48'h100 + 48'(offset + 1), offset);
    expect_equal("hazard table of the bench model empty after the retires around word 0", hazard_table.size(), 0);

    hazard_band_rewrite();

    wait_until_sent(400);
    check_write_log();
    check_counters();
    check_interrupts();
    check_idle_status();
  endtask

  // BAND REWRITE

  // The band cache pushes the pending writes of one band as fast as bc_full allows, in an order other than
  // their LBAs, and retires the oldest after a delay, while sectors of the same band stream in. It has a
  // generator of its own with a fixed seed, so the figures repeat in every simulator.
  localparam logic [47:0] REWRITE_BAND = 48'h0000_0005_0000;
  localparam int REWRITE_WRITES = 64;
  localparam int REWRITE_SECTORS = 6;

  int unsigned rewrite_random_state;

  function automatic int rewrite_random(int range);
    rewrite_random_state = rewrite_random_state * 32'd1664525 + 32'd1013904223;
    return int'((rewrite_random_state >> 8) % range);
  endfunction

  function automatic logic [47:0] rewrite_start(int push);
    return REWRITE_BAND + 48'(8 * ((push * 37) % REWRITE_WRITES));
  endfunction

  task automatic hazard_band_rewrite();
    int first_sector;
    int pushed;
    int retired;
    int retire_wait;
    int cycles;
    int full_cycles;
    int stall_cycles;
    int overflow_before;
    int polls;
    logic full_seen;
    logic push;
    logic retire;
    logic [31:0] data;

    // Every bank is free first, and the sectors are queued after an edge at which bm_wr_ready offered word 0,
    // so that neither the NRZ side nor the phase of the port's alternate offers reaches the figures. Six
    // sectors then never wait for a bank.
    wait_until_sent(400);
    polls = 0;
    do begin
      register_read(ADDRESS_STATUS, data);
      polls++;
    end while (!(data[STATUS_WRITE_IDLE] === 1'b1 && data[6:4] === 3'd0) && polls < 1000);
    if (polls >= 1000)
      fail($sformatf("banks still in use before the band rewrite (STATUS %0h)", data));
    do
      @(negedge core_clk);
    while (bm_wr_ready !== 1'b1);
    #2;

    rewrite_random_state = 32'd7;
    overflow_before = push_overflow_count;
    first_sector = sectors.size();
    for (int sector = 0; sector < REWRITE_SECTORS; sector++)
      queue_sector(REWRITE_BAND + 48'(rewrite_random(8 * REWRITE_WRITES)), $urandom);
    pushed = 0;
    retired = 0;
    retire_wait = 16 + rewrite_random(48);
    full_cycles = 0;
    cycles = 0;

    // The band cache registers bc_full at each rising edge, so it acts on the value seen at the falling edge
    // before it.
    @(negedge core_clk);
    while ((retired < REWRITE_WRITES || write_queue.size() != 0 || write_busy || write_word != 0) &&
           cycles < 40000) begin
      full_seen = bc_full;
      @(posedge core_clk);
      push = 1'b0;
      retire = 1'b0;
      if (retired < pushed) begin
        if (retire_wait == 0) begin
          retire = 1'b1;
          retired++;
          retire_wait = 16 + rewrite_random(48);
        end else
          retire_wait--;
      end
      if (pushed < REWRITE_WRITES) begin
        if (full_seen === 1'b0) begin
          push = 1'b1;
          bc_start_lba_drive = rewrite_start(pushed);
          bc_count_drive = 8'd8;
          pushed++;
        end else
          full_cycles++;
      end
      bc_push_drive = push;
      bc_retire_drive = retire;
      cycles++;
      @(negedge core_clk);
    end
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    bc_retire_drive = 1'b0;
    if (cycles >= 40000)
      fail($sformatf("band rewrite not done within 40000 cycles (%0d pushed, %0d retired)", pushed, retired));
    stall_cycles = 0;
    for (int position = first_sector; position < sectors.size(); position++)
      stall_cycles += int'(sectors[position].second_edge - sectors[position].first_edge) - 4;
    expect_equal("sectors of the band rewrite", sectors.size() - first_sector, REWRITE_SECTORS);
    expect_equal("PUSH_OVERFLOW in the band rewrite", push_overflow_count, overflow_before);
    note($sformatf("band rewrite with %0d entries: %0d writes in %0d cycles", hazard_capacity, REWRITE_WRITES,
                   cycles));
    $display("FIGURE bc_full_cycles %0d", full_cycles);
    $display("FIGURE hazard_stall_cycles %0d", stall_cycles);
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
    bm_rd_ready_drive = 1'b1;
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
    nrz_tx_ready_drive = 1'b1;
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
    record.overflow = 1'b1;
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
    start_block(1'b0, 1'b0);

    // reset values
    expect_register(ADDRESS_ID, id_expected, "ID");
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL reset");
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
    expect_register(ADDRESS_CNT_RECORD_CUT, 32'h0, "CNT_RECORD_CUT reset");
    expect_register(8'h4C, 32'h0, "unmapped 0x4C");
    expect_register(8'hFC, 32'h0, "unmapped 0xFC");
    expect_register(8'h03, id_expected, "ID at byte address 3");
    open_write_intake();

    // read-only registers ignore writes
    register_write(ADDRESS_ID, 32'hFFFF_FFFF);
    register_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    register_write(ADDRESS_WRITE_COUNT, 32'hFFFF_FFFF);
    register_write(ADDRESS_RD_NEXT, 32'hFFFF_FFFF);
    register_write(ADDRESS_WLOG_NEXT, 32'hFFFF_FFFF);
    register_write(ADDRESS_CNT_SECTORS_SENT, 32'hFFFF_FFFF);
    register_write(ADDRESS_CNT_FRAMING_ERROR, 32'hFFFF_FFFF);
    register_write(ADDRESS_CNT_RECORD_CUT, 32'hFFFF_FFFF);
    expect_register(ADDRESS_ID, id_expected, "ID after a write");
    expect_register(ADDRESS_STATUS, 32'h2, "STATUS after a write");
    expect_register(ADDRESS_WRITE_COUNT, 32'h0, "WRITE_COUNT after a write");
    expect_register(ADDRESS_RD_NEXT, 32'h0, "RD_NEXT after a write");
    expect_register(ADDRESS_WLOG_NEXT, 32'h80, "WLOG_NEXT after a write");
    expect_register(ADDRESS_CNT_SECTORS_SENT, 32'h0, "CNT_SECTORS_SENT after a write");
    expect_register(ADDRESS_CNT_FRAMING_ERROR, 32'h0, "CNT_FRAMING_ERROR after a write");
    expect_register(ADDRESS_CNT_RECORD_CUT, 32'h0, "CNT_RECORD_CUT after a write");

    // read-write registers keep their own bits
    register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDRESS_IRQ_ENABLE, 32'h1FF, "IRQ_ENABLE all ones");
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
    register_write(ADDRESS_IRQ_STATUS, 32'h100);
    expect_register(ADDRESS_IRQ_STATUS, 32'h10, "IRQ_STATUS after writing 1 to RECORD_CUT alone");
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

  // Write intake closes before FORMAT and BAND_SEQ are cleared, and firmware writes them again before it opens
  // intake, so every sector keeps the fields that firmware wrote.
  function automatic void cpu_reset_view();
    cpu_reset_count++;
    fields_source = $sformatf("as written before the cpu reset at %0.1f ns", $realtime);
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
    bc_retire_drive = 1'b1;
    @(posedge core_clk);
    bc_retire_drive = 1'b0;
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    bc_push_drive = 1'b1;
    bc_retire_drive = 1'b1;
    bc_start_lba_drive = 48'h700;
    bc_count_drive = 8'd1;
    @(posedge core_clk);
    bc_push_drive = 1'b0;
    bc_retire_drive = 1'b0;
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
    logic [31:0] previous;
    int cut_before;
    longint cut_edge;
    start_block(1'b0);
    for (int sector = 0; sector < 6; sector++)
      queue_sector(48'h800 + sector, $urandom);
    wait_record_transfer(1500, 60);

    // rc reset alone in mid-record, with the other ports in use
    fork
      rc_reset_pulse(0);
      begin
        rc_cycles(2);
        register_expect(ADDRESS_ID, id_expected, "ID during rc reset");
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

    // the cut sets RECORD_CUT, which reaches reg_irq only through its own enable
    check_interrupts();
    register_write(ADDRESS_IRQ_ENABLE, 32'h0F6);
    while (!(rx_open_id >= 0 && rx_open_count >= 1000))
      @(posedge rc_clk);
    @(posedge cpu_clk);
    cut_before = count_record_cut;
    cut_edge = cpu_edge;
    fork
      rc_reset_pulse(3);
      begin
        previous = 32'(cut_before);
        while (cpu_edge < cut_edge + 24) begin
          register_read(ADDRESS_CNT_RECORD_CUT, data);
          if (data != previous && data != previous + 1)
            fail($sformatf("CNT_RECORD_CUT read %0d while a cut took it from %0d", data, previous));
          previous = data;
        end
      end
      repeat (24) begin
        @(posedge cpu_clk);
        if (reg_irq !== 1'b0)
          fail("reg_irq rose at a record cut with RECORD_CUT not enabled");
      end
    join
    register_expect(ADDRESS_CNT_RECORD_CUT, 32'(cut_before + 1), "CNT_RECORD_CUT after a read record cut by rc reset");
    register_read(ADDRESS_IRQ_STATUS, data);
    expect_equal("IRQ_STATUS.RECORD_CUT after a read record cut by rc reset", data[IRQ_RECORD_CUT], 1'b1);
    expect_equal("reg_irq with RECORD_CUT set and not enabled", reg_irq, 1'b0);
    register_write(ADDRESS_IRQ_ENABLE, 32'h1F6);
    cpu_cycles(3);
    expect_equal("reg_irq with RECORD_CUT set and enabled", reg_irq, 1'b1);
    register_write(ADDRESS_IRQ_STATUS, 32'h100);
    irq_expected[IRQ_RECORD_CUT] = 1'b0;
    cpu_cycles(3);
    expect_equal("reg_irq after clearing RECORD_CUT", reg_irq, 1'b0);
    register_write(ADDRESS_IRQ_ENABLE, 32'h0);

    wait_band_done(band_done_count, 120);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    check_interrupts();

    record_cut_sweep(48'h58, 2.0, 1);
    record_cut_sweep(48'h68, core_period + 2.0, 2);
    record_cut_resets();
    e1_probe(48'h830);
  endtask

  // RECORD CUT AGAINST A CLEARING WRITE

  // Each record of a band is cut by rc reset at one phase of cpu_clk, and a write of 1 to IRQ_STATUS.RECORD_CUT
  // is issued one cpu_clk cycle earlier for each record. With RECORD_CUT alone enabled, reg_irq shows where the
  // write landed. It pulses when the write came after the event, and stays high when the write came before the
  // event or in its cycle, since the event wins. The write one cycle after the last one that leaves reg_irq
  // high must end a pulse of exactly one cycle, which shows that the write before it met the event. The pin
  // falls 2 ns after a cpu_clk edge in one band, so that the count changes between cpu_clk edges, and one
  // core_clk cycle later in the other, so that it changes with a cpu_clk edge. With p the core_clk edge that
  // takes the low pin, the count loads at p+4, RECORD_CUT is set at the first cpu_clk edge after that and
  // reg_irq one cpu_clk cycle later, which the bench samples at the next edge. Where the synchroniser models
  // resolve late (metastability injection), the reset synchroniser can take the pin one core_clk edge later,
  // so the edge of p+1 is allowed as well.
  localparam int SWEEP_RECORDS = 5;
  localparam int SWEEP_CUT_DELAY = 3;

  task automatic record_cut_sweep(logic [47:0] first_lba, real cut_offset_ns, int last_delay);
    read_record_t band[$];
    read_record_t record;
    int first;
    int delay;
    int rise[SWEEP_RECORDS];
    int fall[SWEEP_RECORDS];
    int first_stay;
    int pin_edge;
    int expected_rise;
    int late_rise;
    int injection_rate;
    logic [31:0] data;
    pin_edge = 2 * SWEEP_CUT_DELAY + int'($floor(cut_offset_ns / core_period)) + 1;
    expected_rise = (pin_edge + 4) / 2 + 3;
    late_rise = expected_rise;
    if ($value$plusargs("metastability_rate=%d", injection_rate) && injection_rate > 0)
      late_rise = (pin_edge + 5) / 2 + 3;
    check_interrupts();
    for (int position = 0; position < SWEEP_RECORDS; position++) begin
      record = new_read(first_lba + 48'(position));
      record.cut_at = 200;
      band.push_back(record);
    end
    first = reads.size();
    prepare_band(band);
    register_write(ADDRESS_IRQ_ENABLE, 32'h100);
    request_band_read();
    wait_read_mode(60);

    for (int trial = 0; trial < SWEEP_RECORDS; trial++) begin
      delay = last_delay + SWEEP_RECORDS - 1 - trial;
      while (!(rx_open_id == first + trial && rx_open_count >= 100))
        @(posedge rc_clk);
      @(posedge cpu_clk);
      rise[trial] = -1;
      fall[trial] = -1;
      fork
        begin
          cpu_cycles(SWEEP_CUT_DELAY);
          #(cut_offset_ns);
          rc_reset_pulse(3);
        end
        begin
          cpu_cycles(delay);
          register_write(ADDRESS_IRQ_STATUS, 32'h100);
        end
        for (int edge_number = 1; edge_number <= 30; edge_number++) begin
          @(posedge cpu_clk);
          if (reg_irq === 1'b1 && rise[trial] < 0)
            rise[trial] = edge_number;
          if (reg_irq !== 1'b1 && rise[trial] >= 0 && fall[trial] < 0)
            fall[trial] = edge_number;
        end
      join
      note($sformatf("cut %0.1f ns after cpu_clk edge %0d, write at edge %0d: reg_irq rose at edge %0d, fell at %0d",
                     cut_offset_ns, SWEEP_CUT_DELAY, delay, rise[trial], fall[trial]));
      if (rise[trial] < 0)
        fail($sformatf("RECORD_CUT lost to a write of 1 at cpu_clk edge %0d, with the cut %0.1f ns after edge %0d",
                       delay, cut_offset_ns, SWEEP_CUT_DELAY));
      register_read(ADDRESS_IRQ_STATUS, data);
      expect_equal($sformatf("IRQ_STATUS.RECORD_CUT after a write at edge %0d and a cut %0.1f ns after edge %0d",
                             delay, cut_offset_ns, SWEEP_CUT_DELAY),
                   data[IRQ_RECORD_CUT], rise[trial] >= 0 && fall[trial] < 0);
      if (data[IRQ_RECORD_CUT] && trial < SWEEP_RECORDS - 1)
        register_write(ADDRESS_IRQ_STATUS, 32'h100);
    end

    first_stay = SWEEP_RECORDS;
    for (int trial = SWEEP_RECORDS - 1; trial >= 0; trial--)
      if (rise[trial] >= 0 && fall[trial] < 0)
        first_stay = trial;
    for (int trial = 0; trial < SWEEP_RECORDS; trial++) begin
      if (rise[trial] != expected_rise && rise[trial] != late_rise)
        fail($sformatf("reg_irq rose at cpu_clk edge %0d after a cut taken at core_clk edge %0d (expected %0d)",
                       rise[trial], pin_edge, expected_rise));
      if (trial > first_stay && fall[trial] >= 0)
        fail($sformatf("reg_irq pulsed with a write at edge %0d, but stayed high with a later write",
                       last_delay + SWEEP_RECORDS - 1 - trial));
    end
    if (first_stay == 0 || first_stay == SWEEP_RECORDS)
      fail("the writes of the sweep did not reach both sides of the event");
    else if (fall[first_stay - 1] - rise[first_stay - 1] != 1)
      fail($sformatf("no write met the event: the first write that cleared RECORD_CUT ended a pulse of %0d cycles",
                     fall[first_stay - 1] - rise[first_stay - 1]));
    irq_expected[IRQ_RECORD_CUT] = 1'b1;

    wait_band_done(band_done_count, 200);
    check_band_finished(read_next_index);
    check_read_descriptors(first);
    check_counters();
  endtask

  // RECORD CUT ACROSS RESETS

  // Each reset alone, with RECORD_CUT set and enabled after an odd number of cuts since the last core reset.
  task automatic record_cut_resets();
    logic [31:0] data;
    bit acknowledged;
    longint release_edge;
    int cuts;
    bit cuts_odd;
    bit cuts_either;

    // cpu reset alone: RECORD_CUT and its enable clear, and the count stays
    cuts = count_record_cut;
    expect_equal("reg_irq with RECORD_CUT set and enabled before a cpu reset", reg_irq, 1'b1);
    #(1.3);
    cpu_rst_n = 1'b0;
    cpu_reset_view();
    #(400.0);
    @(posedge cpu_clk);
    cpu_rst_n = 1'b1;
    release_edge = cpu_edge;
    register_access(1'b0, ADDRESS_CNT_RECORD_CUT, 32'h0, data, acknowledged);
    expect_equal("CNT_RECORD_CUT read in the first cycle after cpu reset", data, 32'(cuts));
    if (register_ack_edge > release_edge + 14)
      fail($sformatf("register port opened %0d edges after cpu reset", register_ack_edge - release_edge));
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after cpu reset with RECORD_CUT set");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cpu reset with RECORD_CUT enabled");
    expect_equal("reg_irq after cpu reset", reg_irq, 1'b0);
    irq_expected = '0;
    irq_possible = '0;
    open_write_intake();

    // rc reset alone with no record open: the read buffer's error flag pulses alone, which is no cut
    rc_reset_pulse(5);
    register_expect(ADDRESS_CNT_RECORD_CUT, 32'(cuts), "CNT_RECORD_CUT read in the first cycle after rc reset");
    check_interrupts();

    // core reset alone: the count clears, and its event level returns to 0, so an odd count sets RECORD_CUT
    cuts_odd = (count_record_cut % 2 == 1);
    cuts_either = (count_record_cut_either > 0);
    #(1.3);
    core_rst_n = 1'b0;
    forget_core_state();
    core_cycles(8);
    register_expect(ADDRESS_CNT_RECORD_CUT, 32'h0, "CNT_RECORD_CUT during core reset");
    #(400.0 - 8 * core_period);
    core_rst_n = 1'b1;
    register_access(1'b0, ADDRESS_CNT_RECORD_CUT, 32'h0, data, acknowledged);
    expect_equal("CNT_RECORD_CUT read in the first cycle after core reset", data, 32'h0);
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    core_cycles(8);
    irq_possible = 9'h0FF;
    irq_possible[IRQ_RECORD_CUT] = cuts_either;
    irq_expected[IRQ_RECORD_CUT] = cuts_odd && !cuts_either;
    check_interrupts();
    check_counters();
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
    expect_equal("ID read in the first cycle after cpu reset", data, id_expected);
    if (register_ack_edge > release_edge + 14)
      fail($sformatf("register port opened %0d edges after cpu reset", register_ack_edge - release_edge));
    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after cpu reset");
    expect_register(ADDRESS_FORMAT, 32'h4D46, "FORMAT after cpu reset");
    expect_register(ADDRESS_BAND_SEQ, 32'h0, "BAND_SEQ after cpu reset");
    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cpu reset");
    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after cpu reset");
    expect_register(ADDRESS_DESC_INDEX, 32'h0, "DESC_INDEX after cpu reset");
    expect_register(ADDRESS_DESC_HI, 32'h0, "DESC_HI after cpu reset");
    descriptor_read(20, entry);
    if (entry !== entry_before && entry !== entry_after)
      fail($sformatf("descriptor 20 half written by a cpu reset: %0h", entry));
    wait_word_offered(40, "after a cpu reset during a descriptor write");
    open_write_intake();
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
    open_write_intake();
    wait_band_done(band_done_count, 120);
    check_band_finished(read_next_index);
    check_read_descriptors(0);
    check_counters();
    irq_expected = '0;
    irq_possible = 8'hFF;
    check_interrupts();
    first_cycle_writes();
  endtask

  // FIRST OPEN CYCLE AFTER CPU RESET

  // cpu_rst_n alone for 400 ns, falling and rising 2 ns after a cpu_clk edge, with a sector offered from the
  // middle of the reset if asked. The last count is that of the edge before the rise.
  task automatic cpu_reset_pulse(output longint release_edge, input bit offer = 1'b0,
                                 input logic [47:0] lba = 48'h0);
    @(posedge cpu_clk);
    #(2.0);
    cpu_rst_n = 1'b0;
    cpu_reset_view();
    #(200.0);
    if (offer)
      queue_sector(lba, $urandom);
    #(200.0);
    @(posedge cpu_clk);
    #(2.0);
    cpu_rst_n = 1'b1;
    release_edge = cpu_edge;
  endtask

  // A request raised in the first cycle after the pin rises is held until the port opens, so its reg_ack comes in
  // the port's first open cycle, as that of an ID read raised the same way. FORMAT and BAND_SEQ are out of reset
  // by then (RV3-4): a write of either, or of CTRL, accepted in that cycle takes effect.
  task automatic first_cycle_writes();
    longint release_edge;
    longint open_edges;
    logic [31:0] data;
    bit acknowledged;
    int taken_before;
    wait_until_sent(200);

    // the first open cycle, from an ID read
    cpu_reset_pulse(release_edge);
    register_access(1'b0, ADDRESS_ID, 32'h0, data, acknowledged);
    open_edges = register_ack_edge - release_edge;
    expect_equal("ID read in the first open cycle after cpu reset", data, id_expected);
    if (open_edges > 14)
      fail($sformatf("register port opened %0d edges after cpu reset", open_edges));
    note($sformatf("first open cycle after cpu reset: reg_ack sampled %0d cpu_clk edges after the pin rose",
                   open_edges));
    open_write_intake();

    // FORMAT first
    cpu_reset_pulse(release_edge);
    format_previous = format_value;
    format_value = 16'hF00D;
    register_access(1'b1, ADDRESS_FORMAT, 32'h0000_F00D, data, acknowledged);
    expect_equal("cpu_clk edges to the reg_ack of a FORMAT write raised at the release of cpu reset",
                 register_ack_edge - release_edge, open_edges);
    fields_source = "as written in the first open cycle after cpu reset";
    register_expect(ADDRESS_FORMAT, 32'h0000_F00D, "FORMAT written in the first open cycle after cpu reset");
    register_write(ADDRESS_BAND_SEQ, {24'h0, band_seq_value});
    register_write(ADDRESS_CTRL, 32'h1);
    taken_before = write_taken;
    queue_sector(48'h980, $urandom);
    wait_sector_taken(taken_before + 1, 10);

    // BAND_SEQ first
    cpu_reset_pulse(release_edge);
    band_seq_previous = band_seq_value;
    band_seq_value = 8'hA5;
    register_access(1'b1, ADDRESS_BAND_SEQ, 32'h0000_00A5, data, acknowledged);
    expect_equal("cpu_clk edges to the reg_ack of a BAND_SEQ write raised at the release of cpu reset",
                 register_ack_edge - release_edge, open_edges);
    fields_source = "as written in the first open cycle after cpu reset";
    register_expect(ADDRESS_BAND_SEQ, 32'h0000_00A5, "BAND_SEQ written in the first open cycle after cpu reset");
    register_write(ADDRESS_FORMAT, {16'h0, format_value});
    register_write(ADDRESS_CTRL, 32'h1);
    taken_before = write_taken;
    queue_sector(48'h981, $urandom);
    wait_sector_taken(taken_before + 1, 10);

    // CTRL first: the sector waiting through the reset takes the reset FORMAT and BAND_SEQ, which shows that
    // they were cleared, and the firmware writes them only afterwards
    wait_until_sent(200);
    cpu_reset_pulse(release_edge, 1'b1, 48'h982);
    format_previous = format_value;
    band_seq_previous = band_seq_value;
    format_value = FORMAT_RESET;
    band_seq_value = 8'h00;
    fields_source = "at their reset values, CTRL written first after cpu reset";
    register_access(1'b1, ADDRESS_CTRL, 32'h0000_0001, data, acknowledged);
    expect_equal("cpu_clk edges to the reg_ack of a CTRL write raised at the release of cpu reset",
                 register_ack_edge - release_edge, open_edges);
    expect_intake_opened("CTRL written in the first open cycle after cpu reset");
    register_expect(ADDRESS_CTRL, 32'h1, "CTRL written in the first open cycle after cpu reset");
    wait_write_idle();
    set_format(16'hF00D);
    set_band_seq(8'hA5);
    queue_sector(48'h983, $urandom);
    wait_until_sent(200);
    check_write_log();
    check_counters();
  endtask

  // Asserts all three resets together for their minimum length, then offers on every port at once.
  task automatic reset_everything(real delay_ns, logic [47:0] next_lba);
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
    write_abort = 1'b0;
    rx_abort = 1'b0;
    nrz_rx_valid_drive = 1'b0;
    queue_sector(next_lba, $urandom);
    fork
      register_access(1'b0, ADDRESS_ID, 32'h0, data, acknowledged);
      band_cache_push(48'hB000 + next_lba, 8'd0);
      band_cache_retire();
    join
    expect_equal("ID read right after the resets", data, id_expected);
    core_cycles(40);
    expect_equal("sectors taken after the resets before CTRL is written", write_taken, 0);
    open_write_intake();
    expect_intake_opened("after the three resets");
    wait_sector_taken(1, 5);
    irq_possible = 8'hFF;
  endtask

  task automatic test_reset_all();
    read_record_t band[$];
    int records_before;
    start_block(1'b1, 1'b0);

    // at power-up a word 0 offered waits until CTRL is written
    queue_sector(48'hA00, $urandom);
    core_cycles(100);
    expect_equal("sectors taken at power-up before CTRL is written", write_taken, 0);
    register_expect(ADDRESS_CTRL, 32'h0, "CTRL at power-up");
    open_write_intake();
    expect_intake_opened("at power-up");

    // at successive transfers of a record leaving through the write elastic buffer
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


  // DESIGN REVIEW E1

  // rc_rst_n low pulse in the E1 runs
  real e1_reset_ns = 400.0;

  // The reset path's cycles from the specification, with p the first core_clk edge after the pin falls and the
  // synchronisers resolving at their first edge. The open record's verdict rises at p+5 and the queued record's at
  // s+5, where s comes at most 123 ns after the pin at 80 MHz and 223 ns at 40 MHz. The bench samples each one
  // edge later. Where the synchroniser models resolve late (metastability injection), p can come one core_clk
  // edge later, so the open record's verdict may be sampled one edge later too.
  task automatic e1_probe_cycles(int open_index, int queued_index, string label);
    real fall_time;
    real queued_limit;
    int open_edge;
    int late_edge;
    int injection_rate;
    real queued_time;
    late_edge = 6;
    if ($value$plusargs("metastability_rate=%d", injection_rate) && injection_rate > 0)
      late_edge = 7;
    fall_time = $realtime;
    queued_limit = fall_time + ((rc_period < 20.0) ? 123.0 : 223.0) + 6.0 * core_period;
    open_edge = -1;
    queued_time = -1.0;
    @(posedge core_clk);
    for (int edge_number = 1; edge_number < 80 && queued_time < 0.0; edge_number++) begin
      @(posedge core_clk);
      if (bm_vd_valid === 1'b1 && bm_vd_index === 8'(open_index))
        open_edge = edge_number;
      if (bm_vd_valid === 1'b1 && bm_vd_index === 8'(queued_index))
        queued_time = $realtime;
    end
    if (open_edge != 6 && open_edge != late_edge)
      expect_equal($sformatf("%s: core_clk edge after p that samples 60h's verdict", label), open_edge, 6);
    if (queued_time < 0.0)
      fail($sformatf("%s: no verdict for 61h within 80 core_clk cycles of the pin's fall", label));
    else if (queued_time > queued_limit)
      fail($sformatf("%s: 61h's verdict sampled %0.1f ns after the pin fell (by %0.1f ns)", label,
                     queued_time - fall_time, queued_limit - fall_time));
  endtask

  // The probe case of design review E1: a band of three (LBAs 60h to 62h), with rc_rst_n low for 400 ns from
  // the rc_clk edge after the pins take 61h's first transfer. 60h has arrived whole with its END still queued
  // and 61h's START waits behind it, so both close with framing_error and count as cuts. 62h then takes its own
  // descriptor, the band ends with BAND_DONE and write intake opens again without a core reset.
  task automatic e1_probe(logic [47:0] write_lba);
    read_record_t band[$];
    int first;
    int bands_before;
    int taken_before;
    logic [31:0] cuts_before;
    logic [63:0] entry;
    string label;
    label = $sformatf("E1 probe at rc_clk %0.1f ns", rc_period);
    check_interrupts();
    register_read(ADDRESS_CNT_RECORD_CUT, cuts_before);
    first = reads.size();
    for (int position = 0; position < 3; position++)
      band.push_back(new_read(48'h60 + 48'(position)));
    bands_before = band_done_count;
    prepare_band(band);
    request_band_read();
    wait_read_mode(60);

    // the reset
    while (!reads[first + 1].taken)
      @(negedge rc_clk);
    @(posedge rc_clk);
    #(1.0);
    if (reads[first].state != READ_CLOSED || reads[first].verdict_time != 0.0)
      fail($sformatf("%s: record 60h was not waiting for its verdict at the reset", label));
    note($sformatf("%s: rc_rst_n falls for %0.1f ns, one rc_clk edge after the pins took 61h", label,
                   e1_reset_ns));
    rc_rst_n = 1'b0;
    note_rc_reset();
    fork
      e1_probe_cycles(reads[first].index, reads[first + 1].index, label);
    join_none
    // 60h's END is still behind the reset, so its error END is certain
    if (reads[first].framing_either) begin
      reads[first].framing_either = 1'b0;
      reads[first].framing = 1'b1;
    end
    if (reads[first].cut_either) begin
      reads[first].cut_either = 1'b0;
      count_record_cut_either--;
      note_record_cut(first);
    end
    #(e1_reset_ns);
    rc_rst_n = 1'b1;

    // one verdict a descriptor, band done
    wait_band_done(bands_before, 400);
    check_band_finished(read_next_index);
    for (int id = first; id < first + 3; id++) begin
      descriptor_read(reads[id].index, entry);
      expect_equal($sformatf("%s: descriptor %0d of LBA %0h", label, reads[id].index, reads[id].lba), entry,
                   {read_status(id), reads[id].band_seq, reads[id].lba});
    end
    register_expect(ADDRESS_CNT_RECORD_CUT, cuts_before + 2, $sformatf("%s: CNT_RECORD_CUT", label));
    check_counters();
    check_interrupts();

    // write intake
    taken_before = write_taken;
    queue_sector(write_lba, $urandom);
    wait_sector_taken(taken_before + 1, 20);
    wait_until_sent(120);
    check_write_log();
    check_counters();
    check_interrupts();
  endtask

  // E1 SWEEP

  // Each point is a band of three. P arrives whole, R follows it back to back with its first transfer at a
  // planned rc_clk edge S, and N follows R. rc_rst_n falls 0.5 ns before the rc_clk edge four cycles ahead of S,
  // and one core_clk cycle later for each step, past the pop of R's first transfer at the core end. The
  // specification puts that pop about 95 ns after the pins at 80 MHz and 140 ns at 40 MHz, and the last step comes
  // 16 and 21 ns later, which covers a late synchroniser. S lies in one quarter of the core_clk period for each
  // series of steps. The fall keeps 0.2 ns from every clock edge, since a tie would be a race in the simulator.
  // The synchroniser models of the make target resolve early or late.
  localparam int E1_QUARTERS = 4;
  localparam int E1_STEPS_MAX = 48;

  bit e1_before_cut [E1_QUARTERS][E1_STEPS_MAX];
  bit e1_refused [E1_QUARTERS][E1_STEPS_MAX];
  int e1_points = 0;
  bit e1_late = 1'b0;

  function automatic real core_phase(real time_ns);
    real phase;
    phase = time_ns - core_period / 2.0;
    return phase - core_period * $floor(phase / core_period);
  endfunction

  task automatic e1_sweep_point(int quarter, int step);
    read_record_t band[$];
    read_record_t record;
    int first;
    int bands_before;
    int taken_before;
    int lead;
    longint edge_now;
    real time_now;
    real first_time;
    real fall_time;
    real rc_phase;
    first = reads.size();
    for (int position = 0; position < 3; position++) begin
      record = new_read(48'h0001_0000 + 48'(4 * e1_points + position));
      record.start_plan = (position < 2) ? 0 : -1;
      band.push_back(record);
    end
    bands_before = band_done_count;
    prepare_band(band);
    request_band_read();
    wait_read_mode(120);
    check_last_write_log();

    // plan P and R
    // Plan from an rc_clk edge even when nrz_rx_ready is already high, because S is counted in edges but the
    // fall in time from the plan. A plan made between edges put S up to one rc_clk cycle after first_time.
    do
      @(posedge rc_clk);
    while (nrz_rx_ready !== 1'b1);
    edge_now = rc_edge;
    time_now = $realtime;
    for (lead = 2; lead < 2 + 16; lead++)
      if (int'($floor(core_phase(time_now + (lead + TRANSFERS_PER_RECORD) * rc_period) / (core_period / 4.0))) ==
          quarter)
        break;
    reads[first].start_plan = edge_now + lead;
    reads[first + 1].start_plan = edge_now + lead + TRANSFERS_PER_RECORD;
    first_time = time_now + (lead + TRANSFERS_PER_RECORD) * rc_period;
    fall_time = first_time - 4.0 * rc_period - 0.5 + step * core_period;
    rc_phase = fall_time - first_time - rc_period * $floor((fall_time - first_time) / rc_period);
    if (core_phase(fall_time) < 0.2 || core_phase(fall_time) > core_period - 0.2 || rc_phase < 0.2 ||
        rc_phase > rc_period - 0.2)
      fall_time = fall_time + 0.4;

    // the reset, with nrz_rx_ready cleared at q+2 (q+3 late) and seen low from the next edge on
    #(fall_time - $realtime);
    rc_rst_n = 1'b0;
    note_rc_reset();
    fork
      begin
        @(posedge rc_clk);
        rc_cycles(e1_late ? 3 : 2);
        repeat (4) begin
          @(posedge rc_clk);
          if (nrz_rx_ready !== 1'b0)
            fail($sformatf("E1 sweep: nrz_rx_ready high at rc_clk edge %0d after the pin fell (q+2 clears it)",
                           rc_edge));
        end
      end
    join_none
    #(e1_reset_ns);
    rc_rst_n = 1'b1;
    if (reads[first + 1].taken && rx_sending_id == first + 1)
      reads[first + 1].cut_at = 0;

    // one verdict a descriptor, band done, write intake
    wait_band_done(bands_before, 400);
    check_band_finished(read_next_index);
    check_read_descriptors(first);
    check_counters();
    check_interrupts();
    e1_before_cut[quarter][step] = reads[first].framing;
    e1_refused[quarter][step] = reads[first + 1].refusals > 0;
    note($sformatf("E1 sweep: quarter %0d, fall at S %0.1f ns: P %s, R %s", quarter, fall_time - first_time,
                   reads[first].framing ? "cut" : "whole", e1_refused[quarter][step] ? "refused and sent again" :
                   "taken and cut"));
    if (reads[first + 1].refusals == 0 && !reads[first + 1].framing)
      fail($sformatf("E1 sweep: record R (descriptor %0d) was taken before the reset but not cut",
                     reads[first + 1].index));
    taken_before = write_taken;
    queue_sector(48'h0002_0000 + 48'(e1_points), $urandom);
    wait_sector_taken(taken_before + 1, 20);
    e1_points++;
  endtask

  // The sweep logs more sectors than the log holds, so each point reads the newest entry alone.
  task automatic check_last_write_log();
    logic [63:0] entry;
    int logged;
    int last;
    logged = 0;
    last = -1;
    foreach (sectors[position])
      if (sectors[position].state != SECTOR_TAKING && sectors[position].state != SECTOR_STAGED) begin
        logged++;
        last = position;
      end
    register_expect(ADDRESS_WLOG_NEXT, 32'(WRITE_LOG_FIRST + logged % 128), "WLOG_NEXT");
    if (last < 0)
      return;
    descriptor_read(WRITE_LOG_FIRST + (logged - 1) % 128, entry);
    expect_equal($sformatf("write log entry %0d", WRITE_LOG_FIRST + (logged - 1) % 128), entry,
                 {DESC_VALID | DESC_DONE | DESC_WRITE_LOG, sectors[last].header1[39:32], sectors[last].lba});
  endtask

  task automatic test_e1_sweep();
    int steps;
    int before_first;
    int before_last;
    int refused_last;
    real pop_ns;
    watchdog_ns = 60.0e6;
    e1_late = $test$plusargs("metastability_rate=100");
    pop_ns = (rc_period < 20.0) ? 95.0 : 140.0;
    steps = int'($ceil((4.0 * rc_period + pop_ns) / core_period)) + 3;
    if (steps > E1_STEPS_MAX)
      steps = E1_STEPS_MAX;
    note($sformatf("E1 sweep at rc_clk %0.1f ns: %0d quarters of core_clk, %0d steps each", rc_period, E1_QUARTERS,
                   steps));
    start_block(1'b0);
    for (int quarter = 0; quarter < E1_QUARTERS; quarter++)
      for (int step = 0; step < steps; step++)
        e1_sweep_point(quarter, step);
    wait_until_sent(120);
    check_last_write_log();
    check_counters();

    // R's refusal rests on the rc_clk synchroniser alone, so it ends once along the steps. P's END crosses
    // behind the core side's other work, so a later fall can still find it queued, and P may change more than once.
    for (int quarter = 0; quarter < E1_QUARTERS; quarter++) begin
      before_first = -1;
      before_last = -1;
      refused_last = -1;
      for (int step = 0; step < steps; step++) begin
        if (!e1_before_cut[quarter][step] && before_first < 0)
          before_first = step;
        if (e1_before_cut[quarter][step])
          before_last = step;
        if (e1_refused[quarter][step])
          refused_last = step;
      end
      for (int step = 0; step <= refused_last; step++)
        if (!e1_refused[quarter][step])
          fail($sformatf("E1 sweep, quarter %0d: R was taken at step %0d but refused with a later fall", quarter,
                         step));
      note($sformatf({"E1 sweep, quarter %0d: P whole from step %0d and cut up to step %0d, ",
                      "R refused up to step %0d of %0d"}, quarter, before_first, before_last, refused_last, steps - 1));
    end
    note($sformatf("E1 sweep: %0d points", e1_points));
  endtask

  // DESIGN REVIEW F1

  // Each point is a band of three whose read waits with no record started while rc_rst_n falls for 400 ns. The
  // pin then stays high for the gap and falls for 400 ns again. From the first fall on, the read channel offers
  // the next record as soon as it sees nrz_rx_ready high, whatever the pin, and sends a refused one again. The
  // gaps come from +f1_gaps, a list of first:step:last ranges in ns. The first fall comes 2.1 ns after an rc_clk
  // edge, as in F1's failing case, and each fall keeps 0.2 ns from every clock edge, since a tie would be a race
  // in the simulator.
  real f1_gaps[$];
  int f1_points = 0;
  int f1_cut_points = 0;
  int f1_refused_points = 0;

  function automatic void f1_parse_gaps(string text);
    int start;
    int count;
    real first;
    real step;
    real last;
    start = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text.getc(position) == ",") begin
        if ($sscanf(text.substr(start, position - 1), "%f:%f:%f", first, step, last) != 3 || step <= 0.0 ||
            last < first) begin
          fail($sformatf("F1 sweep: bad range '%s' in +f1_gaps", text.substr(start, position - 1)));
        end else begin
          count = int'($floor((last - first) / step + 0.001)) + 1;
          for (int index = 0; index < count; index++)
            f1_gaps.push_back(first + index * step);
        end
        start = position + 1;
      end
  endfunction

  // Moves a fall 0.4 ns later where it would come within 0.2 ns of a core_clk or rc_clk edge.
  function automatic real f1_clear_of_edges(real time_ns, real rc_edge_time);
    real rc_phase;
    rc_phase = time_ns - rc_edge_time - rc_period * $floor((time_ns - rc_edge_time) / rc_period);
    if (core_phase(time_ns) < 0.2 || core_phase(time_ns) > core_period - 0.2 || rc_phase < 0.2 ||
        rc_phase > rc_period - 0.2)
      return time_ns + 0.4;
    return time_ns;
  endfunction

  task automatic f1_sweep_point(real gap_ns);
    read_record_t band[$];
    int first;
    int bands_before;
    int taken_before;
    int cut_count;
    int refused_count;
    logic [31:0] cuts_before;
    logic [31:0] cuts_after;
    real edge_time;
    real first_fall;
    real second_fall;
    string label;
    label = $sformatf("F1 sweep, gap %0.1f ns", gap_ns);
    first = reads.size();
    for (int position = 0; position < 3; position++)
      band.push_back(new_read(48'h0003_0000 + 48'(4 * f1_points + position)));
    rx_enable = 1'b0;
    bands_before = band_done_count;
    register_read(ADDRESS_CNT_RECORD_CUT, cuts_before);
    prepare_band(band);
    request_band_read();
    wait_read_mode(120);
    check_last_write_log();

    // first reset, no record started
    while (nrz_rx_ready !== 1'b1)
      @(posedge rc_clk);
    rc_cycles(3);
    edge_time = $realtime;
    first_fall = f1_clear_of_edges(edge_time + 2.1, edge_time);
    #(first_fall - $realtime);
    rc_rst_n = 1'b0;
    note_rc_reset();
    rx_ignore_pin = 1'b1;
    while (nrz_rx_ready !== 1'b0)
      @(posedge rc_clk);
    rx_enable = 1'b1;
    #(first_fall + e1_reset_ns - $realtime);
    rc_rst_n = 1'b1;

    // second reset after the gap
    second_fall = f1_clear_of_edges($realtime + gap_ns, edge_time);
    #(second_fall - $realtime);
    rc_rst_n = 1'b0;
    note_rc_reset();
    note($sformatf("%s: second fall %0.1f ns after the first release", label,
                   second_fall - first_fall - e1_reset_ns));
    #(e1_reset_ns);
    rc_rst_n = 1'b1;
    rx_ignore_pin = 1'b0;

    // one verdict a descriptor, band done, write intake
    wait_band_done(bands_before, 400);
    check_band_finished(read_next_index);
    check_read_descriptors(first);
    check_counters();
    check_interrupts();
    cut_count = 0;
    refused_count = 0;
    for (int id = first; id < first + 3; id++) begin
      if (reads[id].cut_counted)
        cut_count++;
      if (reads[id].refusals > 0)
        refused_count++;
    end
    register_read(ADDRESS_CNT_RECORD_CUT, cuts_after);
    expect_equal($sformatf("%s: CNT_RECORD_CUT step", label), cuts_after - cuts_before, 32'(cut_count));
    if (cut_count > 0)
      f1_cut_points++;
    if (refused_count > 0)
      f1_refused_points++;
    note($sformatf("%s: %0d cut, %0d refused and sent again", label, cut_count, refused_count));
    taken_before = write_taken;
    queue_sector(48'h0004_0000 + 48'(f1_points), $urandom);
    wait_sector_taken(taken_before + 1, 20);
    f1_points++;
  endtask

  task automatic test_f1_sweep();
    string gaps;
    watchdog_ns = 60.0e6;
    if (!$value$plusargs("f1_gaps=%s", gaps))
      gaps = "290:1.3:320";
    f1_parse_gaps(gaps);
    note($sformatf("F1 sweep at rc_clk %0.1f ns: %0d gaps (%s)", rc_period, f1_gaps.size(), gaps));
    start_block(1'b0);

    // A failed point leaves the scoreboard behind the block, so the sweep ends there.
    foreach (f1_gaps[position]) begin
      f1_sweep_point(f1_gaps[position]);
      if (error_count > 0) begin
        note($sformatf("F1 sweep: stopped after the failed point at gap %0.1f ns", f1_gaps[position]));
        break;
      end
    end
    wait_until_sent(120);
    check_last_write_log();
    check_counters();
    note($sformatf("F1 sweep: %0d points, %0d with a cut record, %0d with a refused record", f1_points,
                   f1_cut_points, f1_refused_points));
  endtask

  // DESIGN REVIEW RV3-1

  // Each point writes FORMAT and BAND_SEQ, offers sector A with word 0 at a planned core_clk edge W and sector B
  // behind it, and lets cpu_rst_n fall alone so that the cpu reset synchroniser's last stage falls at the cpu_clk
  // edge C = W - offset. The pin falls 2 ns into the first or the second core_clk cycle of the cpu_clk cycle
  // before the synchroniser's first edge. After 400 ns the firmware writes new values of FORMAT and BAND_SEQ,
  // reads CTRL, waits until the next word 0 has been offered for 40 cycles and writes CTRL. A word 0 taken up to
  // C+2 must carry the values from before the reset, none may be taken from C+3 until the CTRL write, and the
  // sectors after it must carry the new values. bm_wr_ready is high every other cycle while the port waits for a
  // word 0, so W has the parity of that toggle, and a sector sent without a reset turns it over.
  localparam int CPU_SWEEP_FIRST = -4;
  localparam int CPU_SWEEP_LAST = 4;
  int cpu_sweep_points = 0;
  int cpu_sweep_fillers = 0;

  task automatic cpu_sweep_point(int offset, int phase);
    longint ready_edge;
    longint cpu_parity;
    longint word_edge;
    longint stage_edge;
    longint fall_edge;
    int first;
    logic [15:0] format_before;
    logic [7:0] band_seq_before;
    logic [15:0] format_after;
    logic [7:0] band_seq_after;
    logic [15:0] format_expected;
    logic [7:0] band_seq_expected;
    logic [31:0] data;
    string label;
    label = $sformatf("cpu reset sweep, word 0 at %s, pin falling in core_clk cycle %0d", edge_name(offset), phase);
    format_before = 16'hC000 + 16'(cpu_sweep_points);
    band_seq_before = 8'h20 + 8'(cpu_sweep_points);
    format_after = 16'h5000 + 16'(cpu_sweep_points);
    band_seq_after = 8'h80 + 8'(cpu_sweep_points);
    set_format(format_before);
    set_band_seq(band_seq_before);

    // W on the parity of bm_wr_ready and C on a cpu_clk edge
    for (int filler = 0; ; filler++) begin
      wait_until_sent(200);
      do
        @(posedge core_clk);
      while (bm_wr_ready !== 1'b1);
      ready_edge = core_edge;
      @(posedge cpu_clk);
      cpu_parity = core_edge;
      if (((ready_edge - offset - cpu_parity) & 1) == 0)
        break;
      if (filler == 2) begin
        fail($sformatf("%s: bm_wr_ready kept its phase after two sectors", label));
        return;
      end
      queue_sector(48'h0005_0000 + 48'(cpu_sweep_fillers), $urandom);
      cpu_sweep_fillers++;
    end
    word_edge = ready_edge + 16;
    stage_edge = word_edge - offset;
    fall_edge = stage_edge - 6 + phase;
    first = sectors.size();
    queue_sector(48'h0006_0000 + 48'(2 * cpu_sweep_points), $urandom, word_edge);
    queue_sector(48'h0006_0001 + 48'(2 * cpu_sweep_points), $urandom);

    // the reset
    while (core_edge < fall_edge)
      @(posedge core_clk);
    #(2.0);
    cpu_rst_n = 1'b0;
    cpu_reset_view();
    #(400.0);
    cpu_rst_n = 1'b1;
    if (cpu_stage_edge != stage_edge)
      fail($sformatf("%s: the synchroniser's last stage fell at core_clk edge %0d, planned at %0d", label,
                     cpu_stage_edge, stage_edge));

    // the firmware
    set_format(format_after);
    set_band_seq(band_seq_after);
    register_expect(ADDRESS_CTRL, 32'h0, $sformatf("%s: CTRL after the reset", label));
    wait_word_offered(40, label);
    register_write(ADDRESS_CTRL, 32'h1);
    expect_intake_opened(label);
    wait_until_sent(200);

    // word 0 of A, and the fields of every sector from nrz_tx_data
    if (sectors.size() < first + 2) begin
      fail($sformatf("%s: %0d sectors taken, expected A and B", label, sectors.size() - first));
      return;
    end
    if (offset <= 2 && sectors[first].first_edge != word_edge)
      fail($sformatf("%s: word 0 of A taken at %s, offered at %s", label,
                     edge_name(sectors[first].first_edge - stage_edge), edge_name(offset)));
    if (offset > 2 && sectors[first].first_edge <= intake_write_edge)
      fail($sformatf("%s: word 0 of A taken at %s, before the CTRL write", label,
                     edge_name(sectors[first].first_edge - stage_edge)));
    for (int index = first; index < sectors.size(); index++) begin
      format_expected = (sectors[index].first_edge < intake_write_edge) ? format_before : format_after;
      band_seq_expected = (sectors[index].first_edge < intake_write_edge) ? band_seq_before : band_seq_after;
      if (!sectors[index].fields_sent)
        fail($sformatf("%s: sector %0h not seen on nrz_tx", label, sectors[index].lba));
      else if (sectors[index].sent_format != format_expected || sectors[index].sent_band_seq != band_seq_expected)
        fail($sformatf("%s: sector %0h (word 0 at %s) sent with FORMAT %0h and BAND_SEQ %0h, expected %0h and %0h %s",
                       label, sectors[index].lba, edge_name(sectors[index].first_edge - stage_edge), sectors[index].sent_format,
                       sectors[index].sent_band_seq, format_expected, band_seq_expected,
                       (sectors[index].first_edge < intake_write_edge) ? "(written before the reset)" :
                       "(written after it)"));
      check_count++;
    end
    note($sformatf("%s: A taken at %s %s, B at %s, CTRL reg_ack sampled at %s", label,
                   edge_name(sectors[first].first_edge - stage_edge),
                   (sectors[first].first_edge < intake_write_edge) ? "before the reset" : "after the CTRL write",
                   edge_name(sectors[first + 1].first_edge - stage_edge), edge_name(intake_write_edge - stage_edge)));
    cpu_sweep_points++;
  endtask

  task automatic test_cpu_reset_sweep();
    watchdog_ns = 20.0e6;
    start_block(1'b0);

    // A failed point leaves the scoreboard behind the block, so the sweep ends there.
    for (int phase = 0; phase < 2 && error_count == 0; phase++)
      for (int offset = CPU_SWEEP_FIRST; offset <= CPU_SWEEP_LAST && error_count == 0; offset++) begin
        cpu_sweep_point(offset, phase);
        if (error_count > 0)
          note($sformatf("cpu reset sweep: stopped after the failed point at %s in core_clk cycle %0d",
                         edge_name(offset), phase));
      end
    wait_until_sent(200);
    check_write_log();
    check_counters();
    note($sformatf("cpu reset sweep: %0d points, %0d sectors sent between them to turn bm_wr_ready's phase",
                   cpu_sweep_points, cpu_sweep_fillers));
  endtask

  // LISTED TESTS

  // Work beside a listed test's own steps runs in the side processes at the end of the module
  event log_poll_start;
  bit log_poll_busy = 1'b0;
  logic [31:0] log_poll_entry;
  string log_poll_what;
  event side_access_start;
  bit side_access_busy = 1'b0;
  bit side_access_write;
  logic [7:0] side_access_address;
  logic [31:0] side_access_wdata;
  logic [31:0] side_access_result;
  longint side_access_edge;   // a cpu_clk edge

  task automatic start_side_access(bit write, logic [7:0] address, logic [31:0] data, longint start_edge);
    side_access_write = write;
    side_access_address = address;
    side_access_wdata = data;
    side_access_edge = start_edge;
    side_access_busy = 1'b1;
    ->side_access_start;
  endtask

  // A listed test starts the block itself when it runs alone. After another test it waits until the write path
  // has drained, and the watchdog gives it time of its own.
  task automatic listed_start(string name, real length_ns);
    watchdog_ns = watchdog_ns + length_ns;
    if (test_list[0] == name) begin
      start_block(1'b0);
      return;
    end
    wait_until_sent(300);
    bm_rd_ready_drive = 1'b1;
    nrz_tx_ready_drive = 1'b1;
    core_cycles(40);
  endtask

  // Next write-log entry after n more, from 128 to 255 and round again
  function automatic logic [31:0] write_log_after(logic [31:0] entry, int count);
    return 32'(WRITE_LOG_FIRST + (int'(entry) - WRITE_LOG_FIRST + count) % 128);
  endfunction

  task automatic expect_log_entry(logic [31:0] entry, logic [7:0] status, int sector, string what);
    logic [63:0] value;
    descriptor_read(int'(entry), value);
    expect_equal($sformatf("%s: write log entry %0d", what, entry), value,
                 {status, sectors[sector].header1[39:32], sectors[sector].lba});
  endtask

  // Retires every entry of the hazard table at consecutive edges.
  task automatic drain_hazard_table();
    int entries;
    entries = hazard_table.size();
    if (entries == 0)
      return;
    bc_retire_drive = 1'b1;
    core_cycles(entries);
    bc_retire_drive = 1'b0;
    core_cycles(8);
    expect_equal("hazard table of the bench model after the drain", hazard_table.size(), 0);
  endtask

  // TX STALL

  real stall_last_time = -1.0;     // rc_clk edge that took the record's last transfer
  longint stall_last_core_edge = 0;  // the first core_clk edge after it

  // The read channel takes transfers until the record that starts next has `left` of its transfers left, then
  // lowers nrz_tx_ready.
  task automatic take_record_until(int left, int timeout_us);
    int taken;
    real limit;
    taken = -1;
    limit = $realtime + timeout_us * 1000.0;
    nrz_tx_ready_drive = 1'b1;
    while ($realtime < limit) begin
      @(posedge rc_clk);
      if (nrz_tx_valid === 1'b1 && nrz_tx_ready === 1'b1) begin
        if (nrz_tx_start === 1'b1)
          taken = 0;
        if (taken >= 0)
          taken++;
        if (taken == TRANSFERS_PER_RECORD - left) begin
          nrz_tx_ready_drive = 1'b0;
          return;
        end
      end
    end
    fail($sformatf("no record reached %0d transfers left within %0d us", left, timeout_us));
  endtask

  // Lets the stalled record's last transfers go and notes the edge that takes the last one.
  task automatic release_stall(int left);
    int taken;
    stall_last_time = -1.0;
    taken = 0;
    nrz_tx_ready_drive = 1'b1;
    while (taken < left) begin
      @(posedge rc_clk);
      if (nrz_tx_valid === 1'b1 && nrz_tx_ready === 1'b1)
        taken++;
    end
    stall_last_time = $realtime;
    stall_last_core_edge = core_edge;
  endtask

  // Reads WLOG_NEXT back to back from the release of a stall until it advances. A read loaded at or before the
  // edge that took the last transfer must show the old entry. A read returns the value from the core_clk edge
  // before the one that loads it, so one loaded a cycle or more after the bound must show the new entry.
  task automatic poll_log_bound(logic [31:0] entry_before, string what);
    logic [31:0] data;
    for (int reads_made = 0; reads_made < 80; reads_made++) begin
      register_read(ADDRESS_WLOG_NEXT, data);
      if (data === write_log_after(entry_before, 1)) begin
        if (stall_last_time < 0.0 || register_ack_time <= stall_last_time)
          fail($sformatf({"%s: WLOG_NEXT advanced in a read loaded at %0.1f ns, before the read channel took the ",
                          "record's last transfer"}, what, register_ack_time));
        else
          note($sformatf("%s: WLOG_NEXT advanced in a read loaded %0.1f ns after the last transfer (bound %0.1f ns)",
                         what, register_ack_time - stall_last_time, log_bound_ns()));
        return;
      end
      expect_equal($sformatf("%s: WLOG_NEXT before the log entry", what), data, entry_before);
      if (stall_last_time >= 0.0 && register_ack_time - core_period >= stall_last_time + log_bound_ns()) begin
        fail($sformatf({"%s: WLOG_NEXT still %0h in a read loaded %0.1f ns after the read channel took the record's ",
                        "last transfer (bound %0.1f ns)"}, what, data, register_ack_time - stall_last_time,
                       log_bound_ns()));
        return;
      end
    end
    fail($sformatf("%s: WLOG_NEXT never advanced", what));
  endtask

  // Case A: seven sectors with nrz_tx_ready low, so six fill the banks and the seventh waits. Each record stalls
  // in turn with k transfers left (k = 1 to 6) for 300 core_clk cycles. Nothing may be logged, counted or freed
  // before the read channel takes the last transfer.
  task automatic tx_stall_case_a();
    logic [31:0] sent_before;
    logic [31:0] entry_before;
    logic [31:0] data;
    int first;
    int taken_before;
    int head;
    string what;
    register_read(ADDRESS_CNT_SECTORS_SENT, sent_before);
    register_read(ADDRESS_WLOG_NEXT, entry_before);
    nrz_tx_ready_drive = 1'b0;
    first = sectors.size();
    taken_before = write_taken;
    for (int sector = 0; sector < 7; sector++)
      queue_sector(48'h0000_B000 + 48'(sector), $urandom);
    wait_sector_taken(taken_before + 6, 60);
    take_record_until(1, 60);
    for (int left = 1; left <= 6; left++) begin
      head = first + left - 1;
      what = $sformatf("record of sector %0h stalled with %0d transfer%s left", sectors[head].lba, left,
                       (left == 1) ? "" : "s");
      core_cycles(300);
      register_read(ADDRESS_CNT_SECTORS_SENT, data);
      expect_equal($sformatf("%s: CNT_SECTORS_SENT", what), data, sent_before + 32'(left - 1));
      register_read(ADDRESS_WLOG_NEXT, data);
      expect_equal($sformatf("%s: WLOG_NEXT", what), data, write_log_after(entry_before, left - 1));
      register_read(ADDRESS_STATUS, data);
      expect_equal($sformatf("%s: STATUS.WRITE_IDLE", what), data[STATUS_WRITE_IDLE], 1'b0);
      // the stalled record's bank and the staged ones, the seventh sector's from the second stall on
      expect_equal($sformatf("%s: STATUS banks in use", what), data[6:4], (left <= 2) ? 6 : 8 - left);
      if (left == 1)
        expect_equal($sformatf("%s: sectors taken with six banks staged", what), write_taken, taken_before + 6);
      log_poll_entry = write_log_after(entry_before, left - 1);
      log_poll_what = what;
      log_poll_busy = 1'b1;
      ->log_poll_start;
      release_stall(left);
      if (left < 6)
        take_record_until(left + 1, 60);
      wait (!log_poll_busy);
      if (sectors[head].state != SECTOR_SENT)
        fail($sformatf("%s: the record did not complete after the stall", what));
      if (left == 1) begin
        wait_sector_taken(taken_before + 7, 20);
        if (sectors.size() > first + 6 && sectors[first + 6].first_edge < stall_last_core_edge)
          fail($sformatf("%s: the seventh sector's word 0 was taken %0d core_clk edges before its bank was free",
                         what, stall_last_core_edge - sectors[first + 6].first_edge));
      end
      register_read(ADDRESS_CNT_SECTORS_SENT, data);
      expect_equal($sformatf("%s: CNT_SECTORS_SENT after the last transfer", what), data, sent_before + 32'(left));
    end
    nrz_tx_ready_drive = 1'b1;
    wait_until_sent(60);
    for (int sector = 0; sector < 7; sector++)
      expect_log_entry(write_log_after(entry_before, sector), DESC_VALID | DESC_DONE | DESC_WRITE_LOG, first + sector,
                       "stalled records");
  endtask

  // Case B: the read channel stops with 3 transfers left, and rc_rst_n falls 200 core_clk cycles later. The
  // sector is lost, since the read channel never took its end.
  task automatic tx_stall_case_b();
    logic [31:0] sent_before;
    logic [31:0] framing_before;
    logic [31:0] entry_before;
    logic [31:0] data;
    int sector;
    string what;
    check_interrupts();
    register_read(ADDRESS_CNT_SECTORS_SENT, sent_before);
    register_read(ADDRESS_CNT_FRAMING_ERROR, framing_before);
    register_read(ADDRESS_WLOG_NEXT, entry_before);
    sector = sectors.size();
    queue_sector(48'h0000_B100, $urandom);
    take_record_until(3, 60);
    what = "record stopped with 3 transfers left and cut by rc_rst_n";
    core_cycles(200);
    rc_reset_pulse(0);
    nrz_tx_ready_drive = 1'b1;
    core_cycles(300);
    register_expect(ADDRESS_WLOG_NEXT, write_log_after(entry_before, 1), $sformatf("%s: WLOG_NEXT", what));
    expect_log_entry(entry_before, DESC_VALID | DESC_DONE | DESC_FRAMING_ERROR | DESC_WRITE_LOG, sector, what);
    register_expect(ADDRESS_CNT_SECTORS_SENT, sent_before, $sformatf("%s: CNT_SECTORS_SENT", what));
    register_expect(ADDRESS_CNT_FRAMING_ERROR, framing_before + 1, $sformatf("%s: CNT_FRAMING_ERROR", what));
    register_read(ADDRESS_IRQ_STATUS, data);
    expect_equal($sformatf("%s: IRQ_STATUS.FRAMING_ERROR", what), data[IRQ_FRAMING_ERROR], 1'b1);
    check_interrupts();
  endtask

  task automatic test_tx_stall();
    listed_start("tx_stall", 600.0e3);
    tx_stall_case_a();
    tx_stall_case_b();
    check_counters();
    check_interrupts();
  endtask

  // WRITE READY HOLD

  // Waits until the withheld word has been taken, and lets a lazy buffer manager go after 400 cycles.
  task automatic wait_withheld_word(int taken_before, string what);
    int waited;
    waited = 0;
    while ((write_taken < taken_before + 1 || write_withheld_edge < sectors[$].first_edge) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) begin
      fail($sformatf("%s: the sector never reached its word 511", what));
      return;
    end
    waited = 0;
    while (write_word != 0 && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (write_word != 0) begin
      fail($sformatf({"%s: word 511 of sector %0h not taken within 400 core_clk cycles of the edge at which it ",
                      "could first be taken"}, what, sectors[$].lba));
      write_hold_lazy = 1'b0;
      while (write_word != 0)
        @(posedge core_clk);
    end else
      note($sformatf("%s: word 511 taken at edge E+%0d, E being the first edge at which it could be", what,
                     sectors[$].last_edge - write_withheld_edge));
  endtask

  task automatic test_wr_ready_hold();
    int taken_before;
    string what;
    listed_start("wr_ready_hold", 500.0e3);
    write_expect_gapless = 1'b0;

    // five sectors staged and the sixth in the last free bank, its word 511 withheld for one edge
    nrz_tx_ready_drive = 1'b0;
    taken_before = write_taken;
    for (int sector = 0; sector < 5; sector++)
      queue_sector(48'h0000_C000 + 48'(sector), $urandom);
    wait_sector_taken(taken_before + 5, 40);
    what = "no free bank after the sector";
    write_hold_word = WORDS_PER_SECTOR - 1;
    write_hold_lazy = 1'b0;
    queue_sector(48'h0000_C005, $urandom);
    wait_withheld_word(taken_before + 5, what);
    if (sectors[$].last_edge != write_withheld_edge + 1)
      fail($sformatf("%s: word 511 offered again at the edge after it was withheld was taken %0d edges later", what,
                     sectors[$].last_edge - write_withheld_edge));

    // one record leaves, and the seventh sector takes the freed bank with a lazy buffer manager
    what = "no free bank after the sector, lazy buffer manager";
    write_hold_word = WORDS_PER_SECTOR - 1;
    write_hold_lazy = 1'b1;
    queue_sector(48'h0000_C006, $urandom);
    take_record_until(0, 60);
    wait_withheld_word(taken_before + 6, what);
    nrz_tx_ready_drive = 1'b1;
    wait_until_sent(250);

    // intake closed by CTRL during the sector, with free banks
    what = "CTRL.WRITE_ENABLE written 0 during the sector, lazy buffer manager";
    taken_before = write_taken;
    write_hold_word = WORDS_PER_SECTOR - 1;
    write_hold_lazy = 1'b1;
    queue_sector(48'h0000_C007, $urandom);
    while (!(write_taken > taken_before && write_word >= 100))
      @(posedge core_clk);
    register_write(ADDRESS_CTRL, 32'h0);
    wait_withheld_word(taken_before, what);
    queue_sector(48'h0000_C008, $urandom);
    core_cycles(100);
    expect_equal($sformatf("%s: sectors taken while WRITE_ENABLE is 0", what), write_taken, taken_before + 1);
    register_write(ADDRESS_CTRL, 32'h1);
    wait_sector_taken(taken_before + 2, 10);
    write_hold_lazy = 1'b0;
    write_expect_gapless = 1'b1;
    wait_until_sent(120);
    check_last_write_log();
    check_counters();
    check_interrupts();
  endtask

  // IRQ PAIRS

  // Two events of one kind at consecutive core_clk edges, k and k + 1, with k on either phase of cpu_clk. Each
  // trial clears IRQ_STATUS first and reads it 30 cycles after the pair.
  task automatic irq_pair_trials(int bit_index, string what);
    logic [31:0] data;
    for (int trial = 0; trial < 8; trial++) begin
      register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
      irq_expected = '0;
      irq_possible = '0;
      @(posedge cpu_clk);
      if (trial % 2 == 1)
        @(posedge core_clk);
      if (bit_index == IRQ_RETIRE_EMPTY)
        bc_retire_drive = 1'b1;
      else begin
        bc_push_drive = 1'b1;
        bc_start_lba_drive = 48'h0000_D100 + 48'(trial);
        bc_count_drive = 8'd1;
      end
      core_cycles(2);
      bc_retire_drive = 1'b0;
      bc_push_drive = 1'b0;
      core_cycles(30);
      register_read(ADDRESS_IRQ_STATUS, data);
      expect_equal($sformatf("IRQ_STATUS bit %0d after %s at core_clk edges k and k+1, k %s (trial %0d)",
                             bit_index, what, (trial % 2 == 0) ? "between cpu_clk edges" : "on a cpu_clk edge",
                             trial),
                   data[bit_index], 1'b1);
    end
    register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
    irq_expected = '0;
    irq_possible = '0;
  endtask

  // First cpu_clk edge after core_clk edge `change`, at which the register file counts a level change there.
  // cpu_clk edges are the core_clk edges of parity `cpu_phase`.
  function automatic longint counting_edge(longint change, longint cpu_phase);
    longint edge_number;
    edge_number = change + 1;
    if (edge_number % 2 != cpu_phase)
      edge_number++;
    return edge_number;
  endfunction

  // Two events of one kind sampled at core_clk edges s and s + 1, and a write of 1 to their bit acknowledged at
  // E, for E - s from -6 to 8. The levels change at s + 2 and s + 3, and the second is held back to s + 4 where
  // both would count at one cpu_clk edge. The bit must read 1 after the write when either event counts at E or
  // later, and 0 when both count before it.
  task automatic irq_pair_clear_sweep(int bit_index, string what);
    logic [31:0] data;
    longint cpu_phase;
    longint latency;
    longint base;
    longint ack_edge;
    longint sample_edge;
    longint first_change;
    longint second_change;
    bit expected;
    string point;

    // latency of an IRQ_STATUS write from a cpu_clk edge
    @(posedge cpu_clk);
    cpu_phase = core_edge % 2;
    base = core_edge + 2;
    start_side_access(1'b1, ADDRESS_IRQ_STATUS, 32'h1FF, base);
    wait (!side_access_busy);
    latency = register_ack_core_edge - base;

    for (int offset = -6; offset <= 8; offset++) begin
      register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
      @(posedge cpu_clk);
      ack_edge = core_edge + latency + 24;
      sample_edge = ack_edge - offset;
      point = $sformatf("%s sampled at core_clk edges s and s+1, write of 1 to bit %0d acknowledged at s%s%0d",
                        what, bit_index, (offset < 0) ? "" : "+", offset);
      start_side_access(1'b1, ADDRESS_IRQ_STATUS, 32'h1 << bit_index, ack_edge - latency);

      // the pair
      while (core_edge != sample_edge - 1)
        @(posedge core_clk);
      if (bit_index == IRQ_RETIRE_EMPTY)
        bc_retire_drive = 1'b1;
      else begin
        bc_push_drive = 1'b1;
        bc_start_lba_drive = 48'h0000_D180 + 48'(offset + 6);
        bc_count_drive = 8'd1;
      end
      core_cycles(2);
      bc_retire_drive = 1'b0;
      bc_push_drive = 1'b0;
      wait (!side_access_busy);
      if (register_ack_core_edge != ack_edge)
        fail($sformatf("%s: acknowledged at s%s%0d instead", point, (register_ack_core_edge < sample_edge) ? "" : "+",
                       register_ack_core_edge - sample_edge));

      // expected from the counting edges
      first_change = sample_edge + 2;
      second_change = sample_edge + 3;
      if (counting_edge(second_change, cpu_phase) == counting_edge(first_change, cpu_phase))
        second_change++;
      expected = (counting_edge(first_change, cpu_phase) >= register_ack_core_edge) ||
                 (counting_edge(second_change, cpu_phase) >= register_ack_core_edge);
      core_cycles(30);
      register_read(ADDRESS_IRQ_STATUS, data);
      expect_equal($sformatf("%s: IRQ_STATUS bit %0d after the write", point, bit_index), data[bit_index],
                   expected);
    end
    register_write(ADDRESS_IRQ_STATUS, 32'h1FF);
    irq_expected = '0;
    irq_possible = '0;
  endtask

  // Case B: two sectors back to back, and rc_rst_n low while the first record has 1,900 to 2,050 of its
  // transfers taken, so that it and the next record, already in the write elastic buffer, are lost. The pin
  // falls 2 ns after a cpu_clk edge at even points and one core_clk cycle later at odd ones.
  task automatic irq_lost_pairs();
    logic [31:0] framing_before;
    logic [31:0] sent_before;
    logic [31:0] entry_before;
    logic [31:0] data;
    int first;
    int transfers;
    string what;
    check_interrupts();
    for (int point = 0; point < 4; point++) begin
      transfers = 1900 + 40 * point;
      what = $sformatf("rc_rst_n at transfer %0d of a record, %s", transfers,
                       (point % 2 == 0) ? "2 ns after a cpu_clk edge" : "2 ns after a core_clk edge between them");
      register_read(ADDRESS_CNT_FRAMING_ERROR, framing_before);
      register_read(ADDRESS_CNT_SECTORS_SENT, sent_before);
      register_read(ADDRESS_WLOG_NEXT, entry_before);
      first = sectors.size();
      queue_sector(48'h0000_D200 + 48'(2 * point), $urandom);
      queue_sector(48'h0000_D201 + 48'(2 * point), $urandom);
      wait_record_transfer(transfers, 80);
      @(posedge cpu_clk);
      if (point % 2 == 1)
        @(posedge core_clk);
      #(2.0);
      rc_rst_n = 1'b0;
      note_rc_reset();
      // the second record has entered the write elastic buffer, so it is lost with the first
      sectors[first + 1].state = SECTOR_LOST;
      #(400.0);
      rc_rst_n = 1'b1;
      core_cycles(300);
      register_expect(ADDRESS_CNT_FRAMING_ERROR, framing_before + 2, $sformatf("%s: CNT_FRAMING_ERROR", what));
      register_expect(ADDRESS_CNT_SECTORS_SENT, sent_before, $sformatf("%s: CNT_SECTORS_SENT", what));
      register_read(ADDRESS_IRQ_STATUS, data);
      expect_equal($sformatf("%s: IRQ_STATUS.FRAMING_ERROR after two lost sectors", what), data[IRQ_FRAMING_ERROR],
                   1'b1);
      register_expect(ADDRESS_WLOG_NEXT, write_log_after(entry_before, 2), $sformatf("%s: WLOG_NEXT", what));
      for (int sector = 0; sector < 2; sector++)
        expect_log_entry(write_log_after(entry_before, sector), DESC_VALID | DESC_DONE | DESC_FRAMING_ERROR |
                         DESC_WRITE_LOG, first + sector, what);
      check_interrupts();
    end
    queue_sector(48'h0000_D300, $urandom);
    wait_until_sent(60);
  endtask

  task automatic test_irq_pairs();
    listed_start("irq_pairs", 500.0e3);
    check_interrupts();
    drain_hazard_table();

    // retires on an empty table
    irq_pair_trials(IRQ_RETIRE_EMPTY, "two retires on an empty hazard table");
    irq_pair_clear_sweep(IRQ_RETIRE_EMPTY, "two retires on an empty hazard table");

    // pushes on a full table, from a band cache that ignores bc_full
    push_while_full_allowed = 1'b1;
    bc_push_drive = 1'b1;
    bc_count_drive = 8'd0;
    for (int entry = 0; entry < hazard_capacity; entry++) begin
      bc_start_lba_drive = 48'h0000_D000 + 48'(entry);
      @(posedge core_clk);
    end
    bc_push_drive = 1'b0;
    core_cycles(8);
    expect_equal("hazard table of the bench model filled", hazard_table.size(), hazard_capacity);
    irq_pair_trials(IRQ_PUSH_OVERFLOW, "two pushes on a full hazard table");
    irq_pair_clear_sweep(IRQ_PUSH_OVERFLOW, "two pushes on a full hazard table");
    push_while_full_allowed = 1'b0;
    drain_hazard_table();
    expect_bc_full(1'b0, "after the table was drained");

    irq_lost_pairs();
    check_last_write_log();
    check_counters();
    check_interrupts();
  endtask

  // BAND CTRL

  longint band_ctrl_latency = 0;   // core_clk edges from a CTRL write's start to the edge of its reg_ack

  // Waits until the block is in read mode, for a band read that the firmware did not request itself.
  task automatic expect_band_read_started(string what, output bit started);
    logic [31:0] data;
    real limit;
    limit = $realtime + 10000.0;
    started = 1'b0;
    while ($realtime < limit) begin
      register_read(ADDRESS_STATUS, data);
      if (data[STATUS_READ_MODE]) begin
        irq_expected[IRQ_READ_READY] = 1'b1;
        started = 1'b1;
        return;
      end
      cpu_cycles(20);
    end
    register_read(ADDRESS_CTRL, data);
    fail($sformatf("%s: CTRL reads %0h in write mode and no band read started within 10 us", what, data));
  endtask

  // Case B: each band is one record, the next band's descriptor is written during it, and its last bm_rd word
  // waits with bm_rd_ready low. bm_rd_ready rises so that a CTRL write of 32'h3 is acknowledged d core_clk
  // edges after the edge that takes that word, for d = -4 to 12. The write is either absorbed by band done's
  // clear (CTRL reads 32'h1 in write mode) or starts the next band read, and absorbed writes come before the
  // others.
  task automatic band_ctrl_spacing();
    read_record_t band[$];
    logic [31:0] data;
    bit started;
    bit outcome_started [int];
    longint base;
    longint ack_edge;
    longint spacing;
    int first;
    int bands_before;
    int releases_before;
    string what;

    // the latency of a CTRL write from a cpu_clk edge
    @(posedge cpu_clk);
    base = core_edge + 2;
    start_side_access(1'b1, ADDRESS_CTRL, 32'h1, base);
    wait (!side_access_busy);
    band_ctrl_latency = register_ack_core_edge - base;
    note($sformatf("CTRL write acknowledged %0d core_clk edges after its start", band_ctrl_latency));

    first = reads.size();
    band.push_back(new_read(48'h0000_0E00));
    prepare_band(band);
    read_hold_last = 1'b1;
    request_band_read();
    wait_read_mode(60);
    for (int offset = -4; offset <= 12; offset++) begin
      band.delete();
      band.push_back(new_read(48'h0000_0E01 + 48'(offset + 4)));
      prepare_band(band);
      bands_before = band_done_count;
      what = $sformatf("CTRL write of 32'h3 acknowledged %0d core_clk edges after the band's last bm_rd word",
                       offset);

      // the band's last word waits
      while (!(release_word == WORDS_PER_SECTOR - 1 && bm_rd_valid === 1'b1 && bm_rd_ready === 1'b0))
        @(posedge core_clk);
      @(posedge cpu_clk);
      ack_edge = core_edge + band_ctrl_latency + 24;
      rx_ready_must_be_low = 1'b0;
      releases_before = release_last_edges.size();
      start_side_access(1'b1, ADDRESS_CTRL, 32'h3, ack_edge - band_ctrl_latency);
      while (core_edge != ack_edge - offset - 1)
        @(posedge core_clk);
      bm_rd_ready_drive = 1'b1;
      wait (!side_access_busy);
      while (release_last_edges.size() == releases_before)
        @(posedge core_clk);
      @(negedge core_clk);
      if (offset < 12)
        read_hold_last = 1'b1;
      else
        read_hold_last = 1'b0;
      spacing = register_ack_core_edge - release_last_edges[$];
      if (spacing != offset)
        fail($sformatf("%s: acknowledged %0d edges after it instead", what, spacing));
      if (band_done_count != bands_before + 1)
        fail($sformatf("%s: the band did not end with its last word", what));

      // absorbed, or the next band read
      core_cycles(60);
      register_read(ADDRESS_CTRL, data);
      if (!data[CTRL_BAND_READ]) begin
        expect_equal($sformatf("%s: CTRL after the write was absorbed", what), data, 32'h1);
        register_read(ADDRESS_STATUS, data);
        expect_equal($sformatf("%s: STATUS.READ_MODE after the write was absorbed", what), data[STATUS_READ_MODE],
                     1'b0);
        outcome_started[offset] = 1'b0;
        request_band_read();
        wait_read_mode(60);
      end else begin
        expect_band_read_started(what, started);
        outcome_started[offset] = 1'b1;
        if (!started) begin
          band_ctrl_recover();
          return;
        end
      end
      note($sformatf("%s: %s", what, outcome_started[offset] ? "the next band read started" : "absorbed"));
    end
    wait_band_done(bands_before + 1, 100);
    check_band_finished(read_next_index);
    for (int offset = -3; offset <= 12; offset++)
      if (outcome_started[offset - 1] && !outcome_started[offset])
        fail($sformatf({"a CTRL write of 32'h3 %0d edges after the band's last word was absorbed, and one at %0d ",
                        "started a band read"}, offset, offset - 1));
    check_read_descriptors(first);
    check_counters();
    check_interrupts();
  endtask

  // After a failed point, a cpu reset clears CTRL, and the firmware reads the band that was written.
  task automatic band_ctrl_recover();
    note("band read not started: cpu reset, then the written band is read");
    read_hold_last = 1'b0;
    bm_rd_ready_drive = 1'b1;
    cpu_rst_n = 1'b0;
    cpu_reset_view();
    #(400.0);
    cpu_rst_n = 1'b1;
    irq_expected = '0;
    irq_possible = '0;
    open_write_intake();
    request_band_read();
    wait_read_mode(60);
    wait_band_done(band_done_count, 100);
    irq_possible = 9'h1FF;
    check_interrupts();
  endtask

  // Case A: a band of three whose third record never comes. CTRL written 32'h1 must read back so while the band
  // read goes on, and after a core reset the block must be in write mode with intake open.
  task automatic band_ctrl_core_reset();
    read_record_t band[$];
    logic [31:0] data;
    int first;
    int taken_before;
    real limit;
    string what;

    // A core reset returns the band-done toggle to 0, which the register file takes as a band done when there
    // were an odd number since the last core reset. The case starts from an even number, so that only the CTRL
    // write can clear BAND_READ.
    if ((band_done_count - band_done_at_core_reset) % 2 == 1) begin
      band.push_back(new_read(48'h0F));
      run_band(band, 100);
      band.delete();
    end

    first = reads.size();
    for (int position = 0; position < 3; position++)
      band.push_back(new_read(48'h10 + 48'(position)));
    prepare_band(band);
    void'(rx_queue.pop_back());
    request_band_read();
    wait_read_mode(60);
    limit = $realtime + 120000.0;
    while (reads[first + 1].state != READ_RELEASED && $realtime < limit)
      @(posedge core_clk);
    what = "band of 10h to 12h without its third record";
    if (reads[first + 1].state != READ_RELEASED)
      fail($sformatf("%s: the first two records were not released", what));
    register_write(ADDRESS_CTRL, 32'h1);
    register_expect(ADDRESS_CTRL, 32'h1, $sformatf("%s: CTRL after a write of 32'h1", what));
    register_read(ADDRESS_STATUS, data);
    expect_equal($sformatf("%s: STATUS.READ_MODE after CTRL was written 32'h1", what), data[STATUS_READ_MODE], 1'b1);

    #(1.3);
    core_rst_n = 1'b0;
    forget_core_state();
    rx_ready_low_from_edge = rc_edge + 6;
    #(400.0);
    core_rst_n = 1'b1;
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    core_cycles(8);
    what = "core reset during the band read with CTRL 32'h1";
    register_read(ADDRESS_STATUS, data);
    expect_equal($sformatf("%s: STATUS.READ_MODE", what), data[STATUS_READ_MODE], 1'b0);
    register_expect(ADDRESS_CTRL, 32'h1, $sformatf("%s: CTRL", what));
    taken_before = write_taken;
    queue_sector(48'h0000_0E40, $urandom);
    wait_sector_taken(taken_before + 1, 10);
    wait_until_sent(60);
    irq_possible = 9'h1FF;
    check_interrupts();
    check_write_log();
    check_counters();
  endtask

  task automatic test_band_ctrl();
    listed_start("band_ctrl", 900.0e3);
    check_interrupts();
    band_ctrl_spacing();
    band_ctrl_core_reset();
  endtask

  // STATUS THROUGH A CORE RESET

  // core_rst_n falls 1 ns after the core_clk edge before the cpu_clk edge that loads a STATUS read's data. The
  // bc_full port rises at once, but BC_FULL in that read must still be 0, and a later read in the reset 1.
  task automatic test_status_reset();
    logic [31:0] data;
    longint start;
    longint latency;
    longint load_edge;
    real fall_time;
    listed_start("status_reset", 100.0e3);
    check_interrupts();
    drain_hazard_table();
    expect_bc_full(1'b0, "with the hazard table empty");

    // the latency of a STATUS read from a cpu_clk edge
    @(posedge cpu_clk);
    start = core_edge + 2;
    start_side_access(1'b0, ADDRESS_STATUS, 32'h0, start);
    wait (!side_access_busy);
    latency = register_ack_core_edge - start;
    expect_equal("STATUS.BC_FULL with the hazard table empty", side_access_result[STATUS_BC_FULL], 1'b0);

    @(posedge cpu_clk);
    start = core_edge + 2;
    load_edge = start + latency;
    start_side_access(1'b0, ADDRESS_STATUS, 32'h0, start);
    while (core_edge != load_edge - 1)
      @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    fall_time = $realtime;
    forget_core_state();
    #(0.5);
    expect_equal("bc_full 0.5 ns after core_rst_n fell", bc_full, 1'b1);
    wait (!side_access_busy);
    data = side_access_result;
    if (register_ack_core_edge != load_edge)
      fail($sformatf("STATUS read acknowledged at core_clk edge %0d, planned at %0d", register_ack_core_edge,
                     load_edge));
    expect_equal("STATUS.BC_FULL in a read loaded at the first core_clk edge after core_rst_n fell",
                 data[STATUS_BC_FULL], 1'b0);
    while ($realtime < fall_time + 20.0 * core_period)
      @(posedge core_clk);
    register_read(ADDRESS_STATUS, data);
    expect_equal("STATUS.BC_FULL 20 core_clk cycles into a core reset", data[STATUS_BC_FULL], 1'b1);
    #(fall_time + 400.0 - $realtime);
    core_rst_n = 1'b1;
    while (bc_full !== 1'b0)
      @(posedge core_clk);
    core_cycles(8);
    irq_possible = 9'h1FF;
    check_interrupts();
    check_idle_status();
    check_counters();
  endtask

  // MAIN

  bit test_known;
  int id_revision;

  function automatic bit test_listable(string name);
    return name == "tx_stall" || name == "wr_ready_hold" || name == "irq_pairs" || name == "band_ctrl" ||
           name == "status_reset";
  endfunction

  function automatic void split_test_list(string text);
    int start;
    start = 0;
    for (int position = 0; position <= text.len(); position++)
      if (position == text.len() || text.getc(position) == ",") begin
        test_list.push_back(text.substr(start, position - 1));
        start = position + 1;
      end
  endfunction

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    split_test_list(test_name);
    test_name = test_list[0];
    listed_test = test_name;
    if ($value$plusargs("id_revision=%d", id_revision))
      id_expected[7:0] = 8'(id_revision);
    $timeformat(-9, 1, " ns", 12);
    note($sformatf("test %s, core_clk %0.3f ns, rc_clk %0.1f ns", test_name, core_period,
                   (test_name == "rate40") ? 25.0 : 12.5));
    check_crc_vectors();
    test_known = 1'b0;
    test_known |= (test_name == "workload");
    test_known |= (test_name == "rate40");
    test_known |= (test_name == "zone");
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
    test_known |= (test_name == "e1_sweep");
    test_known |= (test_name == "f1_sweep");
    test_known |= (test_name == "cpu_reset_sweep");
    test_known |= test_listable(test_name);
    for (int position = 1; position < test_list.size(); position++)
      test_known &= test_listable(test_list[position]);
    if (!test_known) begin
      fail($sformatf("unknown test %s, or one that cannot follow another, in the list", test_name));
      test_list_next = test_list.size();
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

  initial begin : run_zone
    wait (main_ready);
    if (test_name == "zone") begin
      test_zone();
      finish_run();
    end
  end

  initial begin : run_hazard
    wait (main_ready);
    if (test_name == "hazard") begin
      test_hazard();
      test_hazard_table();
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

  // E1's sweep is a make target of its own, outside the sign-off's list of runs
  initial begin : run_e1_sweep
    wait (main_ready);
    if (test_name == "e1_sweep") begin
      test_e1_sweep();
      finish_run();
    end
  end

  // F1's sweep is a make target of its own too
  initial begin : run_f1_sweep
    wait (main_ready);
    if (test_name == "f1_sweep") begin
      test_f1_sweep();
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
    if (test_list_next < test_list.size()) begin
      note($sformatf("test %s done, %0d checks and %0d mismatches so far, test %s follows", listed_test,
                     check_count, error_count, test_list[test_list_next]));
      listed_test = test_list[test_list_next];
      test_list_next++;
      ->listed_test_changed;
      return;
    end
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
    // E1's sweep raises the limit as it starts
    while ($realtime < watchdog_ns)
      #(watchdog_ns - $realtime);
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

  // PORT DRIVERS
  // A port takes the value of its drive variable 1 ns after each change,
  // through a nonblocking assignment in a child process. A drive then never
  // moves the time of its own process, and the drives of one step land
  // together. The sign-off's simulator runs a delayed nonblocking assignment
  // in an initial process as a blocking one, which this avoids. The drivers
  // stand last so that every process above keeps its random seed.

  always @(scan_in_drive)
    fork
      automatic logic [7:0] value = scan_in_drive;
      #1 scan_in <= value;
    join_none

  always @(bm_wr_valid_drive)
    fork
      automatic logic value = bm_wr_valid_drive;
      #1 bm_wr_valid <= value;
    join_none

  always @(bm_wr_data_drive)
    fork
      automatic logic [63:0] value = bm_wr_data_drive;
      #1 bm_wr_data <= value;
    join_none

  always @(bm_wr_lba_drive)
    fork
      automatic logic [47:0] value = bm_wr_lba_drive;
      #1 bm_wr_lba <= value;
    join_none

  always @(bm_rd_ready_drive)
    fork
      automatic logic value = bm_rd_ready_drive;
      #1 bm_rd_ready <= value;
    join_none

  always @(nrz_tx_ready_drive)
    fork
      automatic logic value = nrz_tx_ready_drive;
      #1 nrz_tx_ready <= value;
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

  always @(bc_push_drive)
    fork
      automatic logic value = bc_push_drive;
      #1 bc_push <= value;
    join_none

  always @(bc_start_lba_drive)
    fork
      automatic logic [47:0] value = bc_start_lba_drive;
      #1 bc_start_lba <= value;
    join_none

  always @(bc_count_drive)
    fork
      automatic logic [7:0] value = bc_count_drive;
      #1 bc_count <= value;
    join_none

  always @(bc_retire_drive)
    fork
      automatic logic value = bc_retire_drive;
      #1 bc_retire <= value;
    join_none

  // RV3-1's sweep is a make target of its own too, and its process stands after the drivers, so that every
  // process above keeps its random seed
  initial begin : run_cpu_reset_sweep
    wait (main_ready);
    if (test_name == "cpu_reset_sweep") begin
      test_cpu_reset_sweep();
      finish_run();
    end
  end

  // The tests that can follow another in a run stand last for the same reason
  task automatic wait_listed_turn(string name);
    wait (main_ready);
    while (listed_test != name)
      @(listed_test_changed);
  endtask

  initial begin : run_tx_stall
    wait_listed_turn("tx_stall");
    test_tx_stall();
    finish_run();
  end

  initial begin : run_wr_ready_hold
    wait_listed_turn("wr_ready_hold");
    test_wr_ready_hold();
    finish_run();
  end

  initial begin : run_irq_pairs
    wait_listed_turn("irq_pairs");
    test_irq_pairs();
    finish_run();
  end

  initial begin : run_band_ctrl
    wait_listed_turn("band_ctrl");
    test_band_ctrl();
    finish_run();
  end

  initial begin : run_status_reset
    wait_listed_turn("status_reset");
    test_status_reset();
    finish_run();
  end

  // SIDE PROCESSES
  // Work that a listed test starts and that runs beside its own steps. Each has a process of its own, because
  // the sign-off's simulator splits a long test into parts and then fails to compile a fork that spans two.

  // WLOG_NEXT read back to back while a stalled record is let go
  initial begin : log_poll
    forever begin
      @(log_poll_start);
      poll_log_bound(log_poll_entry, log_poll_what);
      log_poll_busy = 1'b0;
    end
  end

  // A register access started at a planned core_clk edge
  initial begin : side_access
    bit acknowledged;
    forever begin
      @(side_access_start);
      while (core_edge != side_access_edge)
        @(posedge core_clk);
      register_access(side_access_write, side_access_address, side_access_wdata, side_access_result, acknowledged);
      side_access_busy = 1'b0;
    end
  end

endmodule
