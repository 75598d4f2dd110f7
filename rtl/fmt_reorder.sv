// Release window over six banks that returns read sectors in LBA order on the buffer-manager port.
module fmt_reorder (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,
  input  logic        read_mode,

  // descriptor prefetch
  output logic        fetch_req,
  input  logic        fetch_grant,
  input  logic        fetch_valid,
  input  logic        fetch_ready,       // the entry is valid and not done
  input  logic [63:0] fetch_entry,
  input  logic [6:0]  fetch_index,

  // next record's slot, for the checker
  output logic        arrival_valid,
  output logic [2:0]  arrival_slot,
  output logic [47:0] arrival_lba,
  output logic [7:0]  arrival_band_seq,
  output logic        arrival_last,
  output logic [6:0]  arrival_index,
  output logic        slot_reserved,     // a bank is reserved for the next record
  input  logic        record_open,
  input  logic        verdict_valid,
  input  logic [2:0]  verdict_slot,
  input  logic [7:0]  verdict_status,

  // track-buffer reads
  output logic        release_read_valid,
  output logic [2:0]  release_read_bank,
  output logic [8:0]  release_read_addr,
  input  logic [63:0] read_data,

  // buffer-manager read port
  output logic        bm_rd_valid,
  input  logic        bm_rd_ready,
  output logic [63:0] bm_rd_data,
  output logic [47:0] bm_rd_lba,
  output logic        bm_rd_last,
  output logic [7:0]  bm_rd_status,

  // status
  output logic        band_done,
  output logic [2:0]  banks_in_use,
  output logic [31:0] cnt_sectors_read
);

  localparam int SLOTS = 6;
  localparam int DEPTH = 8;
  localparam logic [4:0] POLL_INTERVAL = 5'd27;   // one read every 32 cycles

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  typedef enum logic [1:0] {
    SLOT_EMPTY     = 2'd0,
    SLOT_WAITING   = 2'd1,
    SLOT_RECEIVING = 2'd2,
    SLOT_VERDICT   = 2'd3
  } slot_state_t;

  // SLOTS
  // Each slot, and each pair of slots in the order matrix, is written on its
  // own gated clock, so these arrays have one driving block per entry.
  /* verilator lint_off MULTIDRIVEN */
  slot_state_t      slot_state    [SLOTS];
  logic [SLOTS-1:0][47:0] slot_lba;
  logic [SLOTS-1:0][7:0]  slot_band_seq;
  logic [SLOTS-1:0][7:0]  slot_status;
  logic [SLOTS-1:0][6:0]  slot_index;
  logic [SLOTS-1:0][SLOTS-1:0] slot_before;   // slot i leaves before slot j
  /* verilator lint_on MULTIDRIVEN */
  logic [SLOTS-1:0] bank_busy;               // released, still draining
  logic [SLOTS-1:0] slot_empty;
  logic [SLOTS-1:0] in_window;
  logic [SLOTS-1:0] verdict_out;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_empty[slot] = (slot_state[slot] == SLOT_EMPTY);
      in_window[slot] = (slot_state[slot] != SLOT_EMPTY);
      verdict_out[slot] = (slot_state[slot] == SLOT_VERDICT);
    end
  end

  // PREFETCH
  // A fetched descriptor takes the lowest empty slot. An entry that is not
  // ready yet is read again after the poll interval.
  logic             closed;                  // last_in_band fetched
  logic             fetch_outstanding;
  logic [4:0]       poll_timer;
  logic             want_fetch;
  logic             load;
  logic [2:0]       load_slot;
  logic [47:0]      fetch_lba;
  logic [SLOTS-1:0] fetch_lower;

  assign want_fetch = read_mode && !closed && (|slot_empty) && !fetch_outstanding && (poll_timer == '0);
  assign load = fetch_valid && fetch_ready;
  assign fetch_lba = fetch_entry[47:0];

  always_comb begin
    load_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_empty[slot]) begin
        load_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fetch_lower[slot] = (fetch_lba < slot_lba[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req <= 1'b0;
      fetch_outstanding <= 1'b0;
    end else begin
      if (fetch_grant) begin
        fetch_req <= 1'b0;
      end else if (want_fetch) begin
        fetch_req <= 1'b1;
      end

      if (fetch_grant) begin
        fetch_outstanding <= 1'b1;
      end else if (fetch_valid) begin
        fetch_outstanding <= 1'b0;
      end
    end
  end

  // poll timer
  logic poll_start;
  logic poll_timer_clk;

  assign poll_start = fetch_valid && !fetch_ready;

  fmt_clock_gate u_poll_timer_gate (
    .clk         (clk),
    .enable      (poll_start || (poll_timer != '0) || in_reset),
    .test_enable (test_enable),
    .gclk        (poll_timer_clk)
  );

  always_ff @(posedge poll_timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      poll_timer <= '0;
    end else if (poll_start) begin
      poll_timer <= POLL_INTERVAL;
    end else begin
      poll_timer <= poll_timer - 1'b1;
    end
  end

  // ARRIVAL QUEUE
  // Records arrive in descriptor order, so the slots are queued as fetched.
  /* verilator lint_off MULTIDRIVEN */
  logic [SLOTS-1:0][2:0] arrival_queue;         // one gated clock per entry
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0] arrival_head;
  logic [2:0] arrival_tail;
  logic [2:0] arrival_count;
  logic       arrival_pop;
  logic       arrival_tail_clk;
  logic       arrival_head_clk;
  logic       arrival_count_clk;
  logic       arrival_queue_clk [SLOTS];

  assign arrival_pop = record_open && arrival_valid;

  fmt_clock_gate u_arrival_tail_gate (
    .clk         (clk),
    .enable      (load || in_reset),
    .test_enable (test_enable),
    .gclk        (arrival_tail_clk)
  );

  always_ff @(posedge arrival_tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_tail <= '0;
    end else begin
      arrival_tail <= (arrival_tail == 3'(SLOTS - 1)) ? '0 : arrival_tail + 1'b1;
    end
  end

  fmt_clock_gate u_arrival_head_gate (
    .clk         (clk),
    .enable      (arrival_pop || in_reset),
    .test_enable (test_enable),
    .gclk        (arrival_head_clk)
  );

  always_ff @(posedge arrival_head_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_head <= '0;
    end else begin
      arrival_head <= (arrival_head == 3'(SLOTS - 1)) ? '0 : arrival_head + 1'b1;
    end
  end

  // count changes when a load and a pop do not meet
  fmt_clock_gate u_arrival_count_gate (
    .clk         (clk),
    .enable      ((load != arrival_pop) || in_reset),
    .test_enable (test_enable),
    .gclk        (arrival_count_clk)
  );

  always_ff @(posedge arrival_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_count <= '0;
    end else if (load) begin
      arrival_count <= arrival_count + 1'b1;
    end else begin
      arrival_count <= arrival_count - 1'b1;
    end
  end

  for (genvar entry = 0; entry < SLOTS; entry++) begin : g_arrival_queue
    fmt_clock_gate u_arrival_queue_gate (
      .clk         (clk),
      .enable      (load && (arrival_tail == 3'(entry))),
      .test_enable (test_enable),
      .gclk        (arrival_queue_clk[entry])
    );

    always_ff @(posedge arrival_queue_clk[entry]) begin
      arrival_queue[entry] <= load_slot;
    end
  end

  assign arrival_valid = (arrival_count != '0);
  assign arrival_slot = arrival_queue[arrival_head];
  assign arrival_lba = slot_lba[arrival_slot];
  assign arrival_band_seq = slot_band_seq[arrival_slot];
  assign arrival_last = slot_status[arrival_slot][1];
  assign arrival_index = slot_index[arrival_slot];
  assign slot_reserved = read_mode && arrival_valid && !bank_busy[arrival_slot];

  // LOWEST LBA
  // The order between slots is kept as a matrix, updated as each slot is
  // loaded, so one compare per slot is made at a time.
  logic             window_complete;
  logic [SLOTS-1:0] lowest;
  logic             release_now;
  logic [2:0]       release_slot;

  assign window_complete = closed || (&in_window);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest[slot] = in_window[slot];
      for (int other = 0; other < SLOTS; other++) begin
        if (other != slot && in_window[other] && !slot_before[slot][other]) begin
          lowest[slot] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    release_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lowest[slot]) begin
        release_slot = 3'(slot);
      end
    end
  end

  // RELEASE
  logic        pending_valid;
  logic [2:0]  pending_slot;
  logic [47:0] pending_lba;
  logic [7:0]  pending_status;
  logic        drain_active;
  logic [2:0]  drain_bank;
  logic [8:0]  drain_addr;
  logic        drain_issue;
  logic        drain_end;
  logic        drain_start;
  logic [3:0]  reserved;                     // words in flight and in the queue
  logic        word_pop;

  assign release_now = window_complete && !pending_valid && (|(lowest & verdict_out));
  assign drain_issue = drain_active && (reserved < 4'(DEPTH));
  assign drain_end = drain_issue && (drain_addr == 9'd511);
  assign drain_start = pending_valid && (!drain_active || drain_end);

  assign release_read_valid = drain_issue;
  assign release_read_bank = drain_bank;
  assign release_read_addr = drain_addr;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic loading;
    logic releasing;
    logic judged;
    logic opening;
    logic slot_state_clk;
    logic slot_clk;
    logic slot_status_clk;

    assign loading = load && (load_slot == 3'(slot));
    assign releasing = release_now && (release_slot == 3'(slot));
    assign judged = verdict_valid && (verdict_slot == 3'(slot));
    assign opening = arrival_pop && (arrival_slot == 3'(slot));

    // state
    fmt_clock_gate u_slot_state_gate (
      .clk         (clk),
      .enable      (loading || releasing || judged || opening || in_reset),
      .test_enable (test_enable),
      .gclk        (slot_state_clk)
    );

    always_ff @(posedge slot_state_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_state[slot] <= SLOT_EMPTY;
      end else if (loading) begin
        slot_state[slot] <= SLOT_WAITING;
      end else if (releasing) begin
        slot_state[slot] <= SLOT_EMPTY;
      end else if (judged) begin
        slot_state[slot] <= SLOT_VERDICT;
      end else begin
        slot_state[slot] <= SLOT_RECEIVING;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_busy[slot] <= 1'b0;
      end else if (releasing) begin
        bank_busy[slot] <= 1'b1;
      end else if (drain_end && (drain_bank == 3'(slot))) begin
        bank_busy[slot] <= 1'b0;
      end
    end

    // descriptor
    fmt_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (loading),
      .test_enable (test_enable),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_lba[slot] <= fetch_lba;
      slot_band_seq[slot] <= fetch_entry[55:48];
      slot_index[slot] <= fetch_index;
    end

    // status, then the verdict
    fmt_clock_gate u_slot_status_gate (
      .clk         (clk),
      .enable      (loading || judged),
      .test_enable (test_enable),
      .gclk        (slot_status_clk)
    );

    always_ff @(posedge slot_status_clk) begin
      if (loading) begin
        slot_status[slot] <= fetch_entry[63:56];
      end else begin
        slot_status[slot] <= verdict_status;
      end
    end
  end

  // ORDER BETWEEN SLOTS
  // The two bits of a pair load together, when either slot is loaded. The
  // descriptor fetched earlier wins a tie.
  for (genvar first = 0; first < SLOTS; first++) begin : g_order
    for (genvar second = first + 1; second < SLOTS; second++) begin : g_pair
      logic slot_before_clk;

      fmt_clock_gate u_slot_before_gate (
        .clk         (clk),
        .enable      (load && ((load_slot == 3'(first)) || (load_slot == 3'(second)))),
        .test_enable (test_enable),
        .gclk        (slot_before_clk)
      );

      always_ff @(posedge slot_before_clk) begin
        if (load_slot == 3'(first)) begin
          slot_before[first][second] <= fetch_lower[second];
          slot_before[second][first] <= !fetch_lower[second];
        end else begin
          slot_before[first][second] <= !fetch_lower[first];
          slot_before[second][first] <= fetch_lower[first];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      drain_active <= 1'b0;
    end else begin
      if (release_now) begin
        pending_valid <= 1'b1;
      end else if (drain_start) begin
        pending_valid <= 1'b0;
      end

      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (drain_end) begin
        drain_active <= 1'b0;
      end
    end
  end

  // released descriptor
  logic pending_slot_clk;
  logic pending_clk;

  fmt_clock_gate u_pending_slot_gate (
    .clk         (clk),
    .enable      (release_now || in_reset),
    .test_enable (test_enable),
    .gclk        (pending_slot_clk)
  );

  always_ff @(posedge pending_slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_slot <= '0;
    end else begin
      pending_slot <= release_slot;
    end
  end

  fmt_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (release_now),
    .test_enable (test_enable),
    .gclk        (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_lba <= slot_lba[release_slot];
    pending_status <= slot_status[release_slot];
  end

  // drain bank and address
  logic drain_bank_clk;
  logic drain_addr_clk;

  fmt_clock_gate u_drain_bank_gate (
    .clk         (clk),
    .enable      (drain_start || in_reset),
    .test_enable (test_enable),
    .gclk        (drain_bank_clk)
  );

  always_ff @(posedge drain_bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_bank <= '0;
    end else begin
      drain_bank <= pending_slot;
    end
  end

  fmt_clock_gate u_drain_addr_gate (
    .clk         (clk),
    .enable      (drain_start || drain_issue || in_reset),
    .test_enable (test_enable),
    .gclk        (drain_addr_clk)
  );

  always_ff @(posedge drain_addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_addr <= '0;
    end else if (drain_start) begin
      drain_addr <= '0;
    end else begin
      drain_addr <= drain_addr + 1'b1;
    end
  end

  // WINDOW CLOSE AND BAND DONE
  logic band_empty;

  assign band_empty = closed
                   && !(|in_window)
                   && !(|bank_busy)
                   && !pending_valid
                   && !drain_active
                   && (reserved == '0)
                   && !bm_rd_valid;

  // The window stays closed until read mode ends, so no descriptor of the
  // next band is fetched in the cycles after band done.
  logic band_finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed <= 1'b0;
      band_finished <= 1'b0;
      band_done <= 1'b0;
    end else begin
      band_done <= band_empty && !band_finished;
      if (!read_mode) begin
        closed <= 1'b0;
        band_finished <= 1'b0;
      end else begin
        if (load && fetch_entry[57]) begin
          closed <= 1'b1;
        end

        if (band_empty) begin
          band_finished <= 1'b1;
        end
      end
    end
  end

  // READ TAGS
  // Track-buffer data comes four cycles after the request.
  logic [3:0] tag_valid;
  logic [3:0] tag_first;
  logic [3:0] tag_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], drain_issue};
      tag_first <= {tag_first[2:0], drain_issue && (drain_addr == 9'd0)};
      tag_last <= {tag_last[2:0], drain_end};
    end
  end

  // SECTOR INFO QUEUE
  // Holds the LBA and status of the sector being output and of the next one.
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][47:0] info_lba;              // one gated clock per entry
  logic [1:0][7:0]  info_status;
  /* verilator lint_on MULTIDRIVEN */
  logic        info_write;
  logic        info_read;
  logic        info_pop;
  logic        info_clk [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      info_write <= 1'b0;
      info_read <= 1'b0;
    end else begin
      if (drain_start) begin
        info_write <= !info_write;
      end

      if (info_pop) begin
        info_read <= !info_read;
      end
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_info
    fmt_clock_gate u_info_gate (
      .clk         (clk),
      .enable      (drain_start && (info_write == 1'(entry))),
      .test_enable (test_enable),
      .gclk        (info_clk[entry])
    );

    always_ff @(posedge info_clk[entry]) begin
      info_lba[entry] <= pending_lba;
      info_status[entry] <= pending_status;
    end
  end

  // WORD QUEUE
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][63:0] queue_data;     // one gated clock per entry
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_last;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [3:0]       queue_count;
  logic             queue_push;
  logic             queue_nonempty;
  logic             queue_clk [DEPTH];

  assign queue_push = tag_valid[3];
  assign queue_nonempty = (queue_count != '0);

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue
    fmt_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_push && (queue_write == 3'(entry))),
      .test_enable (test_enable),
      .gclk        (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      queue_data[entry] <= read_data;
      queue_first[entry] <= tag_first[3];
      queue_last[entry] <= tag_last[3];
    end
  end

  // OUTPUT STAGE
  // The port registers load when the word on the pins is taken or the pins are
  // empty. bm_rd_ready enters that load and the gate enables below directly,
  // because a registered copy would come a cycle late and halve the rate.
  logic advance;

  assign advance = !bm_rd_valid || bm_rd_ready;
  assign word_pop = advance && queue_nonempty;
  assign info_pop = word_pop && queue_first[queue_read];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bm_rd_valid <= 1'b0;
      bm_rd_last <= 1'b0;
    end else if (advance) begin
      bm_rd_valid <= queue_nonempty;
      bm_rd_last <= queue_nonempty && queue_last[queue_read];
    end
  end

  // queue pointers and counts
  logic queue_write_clk;
  logic queue_read_clk;
  logic queue_count_clk;
  logic reserved_clk;

  fmt_clock_gate u_queue_write_gate (
    .clk         (clk),
    .enable      (queue_push || in_reset),
    .test_enable (test_enable),
    .gclk        (queue_write_clk)
  );

  always_ff @(posedge queue_write_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
    end else begin
      queue_write <= queue_write + 1'b1;
    end
  end

  fmt_clock_gate u_queue_read_gate (
    .clk         (clk),
    .enable      (word_pop || in_reset),
    .test_enable (test_enable),
    .gclk        (queue_read_clk)
  );

  always_ff @(posedge queue_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read <= '0;
    end else begin
      queue_read <= queue_read + 1'b1;
    end
  end

  fmt_clock_gate u_queue_count_gate (
    .clk         (clk),
    .enable      ((queue_push != word_pop) || in_reset),
    .test_enable (test_enable),
    .gclk        (queue_count_clk)
  );

  always_ff @(posedge queue_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else if (queue_push) begin
      queue_count <= queue_count + 1'b1;
    end else begin
      queue_count <= queue_count - 1'b1;
    end
  end

  fmt_clock_gate u_reserved_gate (
    .clk         (clk),
    .enable      ((drain_issue != word_pop) || in_reset),
    .test_enable (test_enable),
    .gclk        (reserved_clk)
  );

  always_ff @(posedge reserved_clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else if (drain_issue) begin
      reserved <= reserved + 1'b1;
    end else begin
      reserved <= reserved - 1'b1;
    end
  end

  // port data and sector sideband
  logic bm_rd_data_clk;
  logic bm_rd_info_clk;

  fmt_clock_gate u_bm_rd_data_gate (
    .clk         (clk),
    .enable      (word_pop),
    .test_enable (test_enable),
    .gclk        (bm_rd_data_clk)
  );

  always_ff @(posedge bm_rd_data_clk) begin
    bm_rd_data <= queue_data[queue_read];
  end

  fmt_clock_gate u_bm_rd_info_gate (
    .clk         (clk),
    .enable      (info_pop),
    .test_enable (test_enable),
    .gclk        (bm_rd_info_clk)
  );

  always_ff @(posedge bm_rd_info_clk) begin
    bm_rd_lba <= info_lba[info_read];
    bm_rd_status <= info_status[info_read];
  end

  // COUNTERS
  logic [2:0] receiving_count;
  logic [2:0] busy_count;

  always_comb begin
    receiving_count = '0;
    busy_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      receiving_count = receiving_count + 3'(slot_state[slot] == SLOT_RECEIVING || slot_state[slot] == SLOT_VERDICT);
      busy_count = busy_count + 3'(bank_busy[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      banks_in_use <= '0;
    end else begin
      banks_in_use <= receiving_count + busy_count;
    end
  end

  // sectors taken on the port
  logic cnt_sectors_read_clk;

  fmt_clock_gate u_cnt_sectors_read_gate (
    .clk         (clk),
    .enable      ((bm_rd_valid && bm_rd_ready && bm_rd_last) || in_reset),
    .test_enable (test_enable),
    .gclk        (cnt_sectors_read_clk)
  );

  always_ff @(posedge cnt_sectors_read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cnt_sectors_read <= '0;
    end else begin
      cnt_sectors_read <= cnt_sectors_read + 1'b1;
    end
  end

endmodule
