// Elastic buffer that carries 16-bit transfers and their record marks between two asynchronous clocks.
module fmt_elastic #(
  parameter int EXPOSE_DELAY       = 2,  // writer cycles between a write and the publication of its pointer
  parameter int WRITE_CLEAR_STAGES = 2,  // writer cycles between a reset's freeze and its clear
  parameter int READ_CLEAR_STAGES  = 2,  // reader cycles between a reset's freeze and its clear
  parameter int START_FILL         = 0,  // visible transfers before a record starts on the read side
  parameter bit END_GAP            = 0,  // keep read_end apart from read_valid
  parameter bit CLOSE_ON_RESET     = 0,  // a reset closes every queued record with an error END
  parameter bit SENT_AT_TAKE       = 0   // an END mark retires once read_taken has passed its pointer
) (
  input  logic        scan_mode,
  input  logic        test_enable,

  // WRITE SIDE
  input  logic        write_clk,
  input  logic        write_core_rst_n,  // core reset on the write clock
  input  logic        write_rc_rst_n,    // rc reset on the write clock
  input  logic        write_valid,
  input  logic [15:0] write_data,
  input  logic        write_first,
  input  logic        write_last,
  input  logic        write_end,
  input  logic        write_error,
  output logic        write_ready,
  output logic        write_room,
  output logic        write_mark_room,
  output logic        write_active,
  output logic        write_record_sent,
  output logic        write_abort,
  output logic        write_slot_ready,

  // READ SIDE
  input  logic        read_clk,
  input  logic        read_core_rst_n,   // core reset on the read clock
  input  logic        read_rc_rst_n,     // rc reset on the read clock
  output logic        read_valid,
  output logic [15:0] read_data,
  output logic        read_first,
  input  logic        read_ready,
  output logic        read_end,
  output logic        read_end_error,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        read_taken,        // a transfer taken at the pins of the port that reads
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        read_slot_ready
);

  localparam int POINTER_WIDTH = 9;
  localparam int MARK_COUNT    = 4;
  localparam int OUTPUT_DEPTH  = 4;

  // GRAY CODE
  function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] binary);
    to_gray = binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] gray);
    logic [POINTER_WIDTH-1:0] binary;
    binary[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
    for (int index = POINTER_WIDTH - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    from_gray = binary;
  endfunction

  function automatic logic [2:0] to_gray_mark(input logic [2:0] binary);
    to_gray_mark = binary ^ (binary >> 1);
  endfunction

  function automatic logic [2:0] from_gray_mark(input logic [2:0] gray);
    from_gray_mark = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  // ---------------------------------------------------------------------------
  // WRITE SIDE RESET
  // ---------------------------------------------------------------------------
  // A reset first freezes both ends (write_rst_n low), and clears the pointers
  // only after the other end has frozen too, because its synchroniser would
  // otherwise see a pointer jump back to zero while it still runs.
  /* verilator lint_off SYNCASYNCNET */
  logic                          write_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [WRITE_CLEAR_STAGES-1:0] write_clear_delay;
  logic                          write_clear_n;
  logic                          write_live;
  logic                          write_peer_live;
  logic                          write_run;
  logic                          write_rst_n_previous;

  assign write_rst_n = write_core_rst_n & write_rc_rst_n;

  always_ff @(posedge write_clk) begin
    write_clear_delay <= {write_clear_delay[WRITE_CLEAR_STAGES-2:0], write_rst_n};
  end

  assign write_clear_n = scan_mode ? write_rst_n : write_clear_delay[WRITE_CLEAR_STAGES-1];

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic write_clearing;

  assign write_clearing = !write_clear_n;

  logic write_live_next;

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_live <= 1'b0;
      write_rst_n_previous <= 1'b0;
      write_abort <= 1'b0;
    end else begin
      write_live <= write_live_next;
      write_rst_n_previous <= write_rst_n;
      write_abort <= write_rst_n_previous & ~write_rst_n;
    end
  end

  // With CLOSE_ON_RESET the live flag falls two edges after the last mark
  // pointer is published, so that the reading end has that pointer when it sees
  // the flag low. The clear must come at least two edges after the flag.
  if (CLOSE_ON_RESET) begin : g_live_late
    logic write_rst_n_second;

    always_ff @(posedge write_clk or negedge write_clear_n) begin
      if (!write_clear_n) begin
        write_rst_n_second <= 1'b0;
      end else begin
        write_rst_n_second <= write_rst_n_previous;
      end
    end

    assign write_live_next = write_rst_n_second;
  end else begin : g_live_early
    assign write_live_next = 1'b1;
  end

  assign write_run = write_rst_n & write_live & write_peer_live;
  assign write_active = write_run;

  // ---------------------------------------------------------------------------
  // READ SIDE RESET
  // ---------------------------------------------------------------------------
  /* verilator lint_off SYNCASYNCNET */
  logic                         read_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [READ_CLEAR_STAGES-1:0] read_clear_delay;
  logic                         read_clear_n;
  logic                         read_live;
  logic                         read_peer_live;
  logic                         read_run;
  logic                         read_rst_n_previous;
  logic                         read_clear_start_n;
  logic                         read_peer_synced;
  logic                         read_live_across;  // live flag sent to the writing end

  assign read_rst_n = read_core_rst_n & read_rc_rst_n;

  // With CLOSE_ON_RESET the reading end takes the writing end as live only once
  // it has seen its flag while running itself (read_linked), and the writing end
  // runs only after read_linked crosses. The clear then waits until the writing
  // end is seen frozen, because the marks that it queued last are counted only
  // then. Unlinked, the reading end clears at once, as nothing can be queued.
  if (CLOSE_ON_RESET) begin : g_clear_after_peer
    logic read_linked;

    always_ff @(posedge read_clk or negedge read_clear_n) begin
      if (!read_clear_n) begin
        read_linked <= 1'b0;
      end else begin
        read_linked <= read_linked | (read_rst_n & read_peer_synced);
      end
    end

    assign read_peer_live = read_linked & read_peer_synced;
    assign read_live_across = read_linked;
    assign read_clear_start_n = read_rst_n | read_peer_live;
  end else begin : g_clear_at_reset
    assign read_peer_live = read_peer_synced;
    assign read_live_across = read_live;
    assign read_clear_start_n = read_rst_n;
  end

  always_ff @(posedge read_clk) begin
    read_clear_delay <= {read_clear_delay[READ_CLEAR_STAGES-2:0], read_clear_start_n};
  end

  assign read_clear_n = scan_mode ? read_rst_n : read_clear_delay[READ_CLEAR_STAGES-1];

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic read_clearing;

  assign read_clearing = !read_clear_n;

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_live <= 1'b0;
      read_rst_n_previous <= 1'b0;
    end else begin
      read_live <= 1'b1;
      read_rst_n_previous <= read_rst_n;
    end
  end

  assign read_run = read_rst_n & read_live & read_peer_live;

  // LIVE FLAGS ACROSS
  fmt_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_write_peer_sync (
    .clk   (write_clk),
    .rst_n (write_clear_n),
    .d     (read_live_across),
    .q     (write_peer_live)
  );

  fmt_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_read_peer_sync (
    .clk   (read_clk),
    .rst_n (read_clear_n),
    .d     (write_live),
    .q     (read_peer_synced)
  );

  // ---------------------------------------------------------------------------
  // WRITE POINTERS
  // ---------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_expose [EXPOSE_DELAY];
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_gray_synced;
  logic [POINTER_WIDTH-1:0] read_pointer_synced;
  logic                     data_full;

  fmt_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (2)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_clear_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  assign read_pointer_synced = from_gray(read_gray_synced);
  assign data_full = (write_pointer[8] != read_pointer_synced[8]) && (write_pointer[7:0] == read_pointer_synced[7:0]);

  // MARK QUEUE STATE
  // Each entry loads on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [MARK_COUNT-1:0][11:0] mark_entry;  // {start, end, error, pointer}
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]  mark_write_pointer;
  logic [2:0]  mark_write_gray;
  logic [2:0]  mark_retire_pointer;
  logic [2:0]  mark_read_gray;
  logic [2:0]  mark_read_gray_synced;
  logic [2:0]  mark_done_synced;
  logic [2:0]  mark_used;
  logic        mark_full;

  fmt_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_mark_read_sync (
    .clk   (write_clk),
    .rst_n (write_clear_n),
    .d     (mark_read_gray),
    .q     (mark_read_gray_synced)
  );

  assign mark_done_synced = from_gray_mark(mark_read_gray_synced);
  assign mark_used = mark_write_pointer - mark_retire_pointer;
  assign mark_full = mark_used[2];

  // WRITE ACCEPTANCE
  logic                     has_mark;
  logic                     write_take;
  logic                     mark_take;
  logic [POINTER_WIDTH-1:0] mark_pointer;

  assign has_mark = write_first | write_last | write_end;
  assign write_take = write_valid & write_run & ~data_full & (~has_mark | ~mark_full);
  assign mark_take = has_mark & write_run & ~mark_full & (~write_valid | write_take);

  // A START points at its own transfer, an END past the transfer written with it.
  assign mark_pointer = write_first ? write_pointer : write_pointer + {8'd0, write_take};

  assign write_ready = write_run & ~data_full & ~mark_full;
  assign write_room = write_run & ~data_full;
  assign write_mark_room = write_run & (mark_used <= 3'd2);

  // Published pointers
  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_gray <= '0;
      mark_write_gray <= '0;
    end else begin
      write_gray <= to_gray(write_expose[EXPOSE_DELAY-1]);
      mark_write_gray <= to_gray_mark(mark_write_pointer);
    end
  end

  // Transfer write
  logic write_take_clk;

  fmt_clock_gate u_write_take_gate (
    .clk         (write_clk),
    .enable      (write_take || write_clearing),
    .test_enable (test_enable),
    .gclk        (write_take_clk)
  );

  always_ff @(posedge write_take_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // Mark write
  logic mark_write_clk;

  fmt_clock_gate u_mark_write_gate (
    .clk         (write_clk),
    .enable      (mark_take || write_clearing),
    .test_enable (test_enable),
    .gclk        (mark_write_clk)
  );

  always_ff @(posedge mark_write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      mark_write_pointer <= '0;
    end else begin
      mark_write_pointer <= mark_write_pointer + 1'b1;
    end
  end

  // Delay of the published pointer, so that a START mark crosses ahead of its transfer
  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      for (int index = 0; index < EXPOSE_DELAY; index++) begin
        write_expose[index] <= '0;
      end
    end else begin
      write_expose[0] <= write_pointer;
      for (int index = 1; index < EXPOSE_DELAY; index++) begin
        write_expose[index] <= write_expose[index-1];
      end
    end
  end

  // MARK ENTRIES
  for (genvar entry = 0; entry < MARK_COUNT; entry++) begin : g_mark_entry
    logic entry_clk;

    fmt_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (mark_take && (mark_write_pointer[1:0] == 2'(entry))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mark_entry[entry] <= {write_first, write_last | write_end, write_error, mark_pointer};
    end
  end

  // MACRO WRITE STAGE
  logic       macro_write_enable;
  logic [7:0] macro_write_addr;
  logic [15:0] macro_write_data;

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      macro_write_enable <= 1'b0;
    end else begin
      macro_write_enable <= write_take;
    end
  end

  always_ff @(posedge write_take_clk) begin
    macro_write_addr <= write_pointer[7:0];
    macro_write_data <= write_data;
  end

  // RECORDS SENT
  // An END mark leaves the queue only when the reading end has passed it.
  logic mark_retire;
  logic mark_retire_clk;

  assign mark_retire = write_run && (mark_retire_pointer != mark_done_synced);

  always_ff @(posedge write_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      write_record_sent <= 1'b0;
    end else begin
      write_record_sent <= mark_retire && mark_entry[mark_retire_pointer[1:0]][10];
    end
  end

  fmt_clock_gate u_mark_retire_gate (
    .clk         (write_clk),
    .enable      (mark_retire || write_clearing),
    .test_enable (test_enable),
    .gclk        (mark_retire_clk)
  );

  always_ff @(posedge mark_retire_clk or negedge write_clear_n) begin
    if (!write_clear_n) begin
      mark_retire_pointer <= '0;
    end else begin
      mark_retire_pointer <= mark_retire_pointer + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // READ POINTERS
  // ---------------------------------------------------------------------------
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] write_gray_synced;
  logic [POINTER_WIDTH-1:0] write_visible;
  logic [2:0]               mark_read_pointer;
  logic [2:0]               mark_write_gray_synced;
  logic [2:0]               mark_visible;
  logic [2:0]               mark_pending;

  fmt_sync #(
    .WIDTH  (POINTER_WIDTH),
    .STAGES (2)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_clear_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  fmt_sync #(
    .WIDTH  (3),
    .STAGES (2)
  ) u_mark_write_sync (
    .clk   (read_clk),
    .rst_n (read_clear_n),
    .d     (mark_write_gray),
    .q     (mark_write_gray_synced)
  );

  assign write_visible = from_gray(write_gray_synced);
  assign mark_visible = from_gray_mark(mark_write_gray_synced);
  assign mark_pending = mark_visible - mark_read_pointer;

  // HEAD MARKS
  // Mark entries are read across only while the synchronised mark pointer says they are written.
  logic [11:0]              head_entry;
  logic                     head_valid;
  logic                     next_valid;
  logic                     head_start;
  logic                     head_end;
  logic                     head_error;
  logic [POINTER_WIDTH-1:0] head_pointer;
  logic                     next_end;
  logic [POINTER_WIDTH-1:0] next_pointer;
  logic [1:0]               next_index;

  assign next_index = mark_read_pointer[1:0] + 2'd1;
  assign head_entry = mark_entry[mark_read_pointer[1:0]];
  assign head_valid = mark_pending != 3'd0;
  assign next_valid = mark_pending >= 3'd2;
  assign head_start = head_entry[11];
  assign head_end = head_entry[10];
  assign head_error = head_entry[9];
  assign head_pointer = head_entry[8:0];
  assign next_end = mark_entry[next_index][10];
  assign next_pointer = mark_entry[next_index][8:0];

  // READ DECISION
  logic       data_available;
  logic       credit;
  logic       start_here;
  logic       end_here;
  logic       end_after;
  logic       empty_record;
  logic       start_allowed;
  logic       issue_end;
  logic       issue_data;
  logic       skip_start;
  logic       consume_mark;
  logic       first_pending;
  logic [2:0] output_count;
  logic       pop;

  assign data_available = write_visible != read_pointer;
  assign credit = output_count < 3'(OUTPUT_DEPTH);
  assign start_here = head_valid & head_start & ~head_end & (head_pointer == read_pointer);
  assign end_here = head_valid & head_end & (head_pointer == read_pointer);
  assign end_after = head_valid & head_end & (head_pointer == read_pointer + 1'b1);
  assign empty_record = start_here & next_valid & next_end & (next_pointer == read_pointer);
  // A record starts once enough of it is visible, or once its END is.
  if (START_FILL > 0) begin : g_start_fill
    logic [POINTER_WIDTH-1:0] fill;
    assign fill = write_visible - read_pointer;
    assign start_allowed = (fill >= 9'(START_FILL)) | next_valid;
  end else begin : g_start_free
    assign start_allowed = 1'b1;
  end

  assign issue_end = read_run & credit & end_here;
  assign skip_start = read_run & empty_record;
  assign issue_data = read_run & credit & data_available & ~end_here & ~empty_record & (~start_here | start_allowed);
  assign consume_mark = issue_end | skip_start | (issue_data & (start_here | end_after));

  // Published pointers and the first flag
  logic [2:0] mark_passed;

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_gray <= '0;
      mark_read_gray <= '0;
      first_pending <= 1'b0;
    end else begin
      read_gray <= to_gray(read_pointer);
      mark_read_gray <= to_gray_mark(mark_passed);
      if (issue_end) begin
        first_pending <= head_start;
      end else if (issue_data) begin
        first_pending <= end_after & head_start;
      end
    end
  end

  // Transfer read
  logic read_pointer_clk;

  fmt_clock_gate u_read_pointer_gate (
    .clk         (read_clk),
    .enable      (issue_data || read_clearing),
    .test_enable (test_enable),
    .gclk        (read_pointer_clk)
  );

  always_ff @(posedge read_pointer_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // Mark read
  logic mark_read_clk;

  fmt_clock_gate u_mark_read_gate (
    .clk         (read_clk),
    .enable      (consume_mark || read_clearing),
    .test_enable (test_enable),
    .gclk        (mark_read_clk)
  );

  always_ff @(posedge mark_read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      mark_read_pointer <= '0;
    end else begin
      mark_read_pointer <= mark_read_pointer + 1'b1;
    end
  end

  // MARKS PASSED BACK
  if (SENT_AT_TAKE) begin : g_sent_at_take
    // An END is passed back only once the transfers taken at the port reach its
    // pointer, since up to five are still on their way out when it is read. A
    // START passes as soon as it is read, and one mark passes at each edge at most.
    logic [POINTER_WIDTH-1:0] taken_pointer;
    logic [2:0]               mark_done_pointer;
    logic [11:0]              done_entry;
    logic                     done_pass;
    logic                     taken_clk;
    logic                     mark_done_clk;

    fmt_clock_gate u_taken_gate (
      .clk         (read_clk),
      .enable      (read_taken || read_clearing),
      .test_enable (test_enable),
      .gclk        (taken_clk)
    );

    always_ff @(posedge taken_clk or negedge read_clear_n) begin
      if (!read_clear_n) begin
        taken_pointer <= '0;
      end else begin
        taken_pointer <= taken_pointer + 1'b1;
      end
    end

    assign done_entry = mark_entry[mark_done_pointer[1:0]];
    assign done_pass = read_run && (mark_done_pointer != mark_read_pointer)
                       && (!done_entry[10] || (done_entry[8:0] == taken_pointer));

    fmt_clock_gate u_mark_done_gate (
      .clk         (read_clk),
      .enable      (done_pass || read_clearing),
      .test_enable (test_enable),
      .gclk        (mark_done_clk)
    );

    always_ff @(posedge mark_done_clk or negedge read_clear_n) begin
      if (!read_clear_n) begin
        mark_done_pointer <= '0;
      end else begin
        mark_done_pointer <= mark_done_pointer + 1'b1;
      end
    end

    assign mark_passed = mark_done_pointer;
  end else begin : g_sent_at_read
    assign mark_passed = mark_read_pointer;
  end

  // Output credit
  logic output_issue;
  logic output_count_clk;

  assign output_issue = issue_end | issue_data;

  fmt_clock_gate u_output_count_gate (
    .clk         (read_clk),
    .enable      (output_issue ^ pop || read_clearing),
    .test_enable (test_enable),
    .gclk        (output_count_clk)
  );

  always_ff @(posedge output_count_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      output_count <= '0;
    end else begin
      output_count <= output_count + {2'd0, output_issue} - {2'd0, pop};
    end
  end

  // MACRO
  logic [15:0] macro_read_data;

  fmt_sram_2p_256x16 u_sram (
    .write_clk    (write_clk),
    .write_enable (macro_write_enable),
    .write_addr   (macro_write_addr),
    .write_data   (macro_write_data),
    .read_clk     (read_clk),
    .read_enable  (issue_data),
    .read_addr    (read_pointer[7:0]),
    .read_data    (macro_read_data)
  );

  // READ PIPELINE
  logic        issued_valid;
  logic        issued_data;
  logic        issued_first;
  logic        issued_last;
  logic        issued_error;
  logic        captured_valid;
  logic        captured_data;
  logic        captured_first;
  logic        captured_last;
  logic        captured_error;
  logic [15:0] captured_word;

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      issued_valid <= 1'b0;
      captured_valid <= 1'b0;
    end else begin
      issued_valid <= issue_end | issue_data;
      captured_valid <= issued_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    issued_data <= issue_data;
    issued_first <= start_here | first_pending;
    issued_last <= issue_end | end_after;
    issued_error <= head_error;
    captured_data <= issued_data;
    captured_first <= issued_first;
    captured_last <= issued_last;
    captured_error <= issued_error;
  end

  // Read data registered beside the macro pins
  logic captured_word_clk;

  fmt_clock_gate u_captured_word_gate (
    .clk         (read_clk),
    .enable      (issued_valid && issued_data),
    .test_enable (test_enable),
    .gclk        (captured_word_clk)
  );

  always_ff @(posedge captured_word_clk) begin
    captured_word <= macro_read_data;
  end

  // OUTPUT QUEUE
  // Each entry loads on its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [OUTPUT_DEPTH-1:0][19:0] output_entry;  // {data, first, last, error, word}
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]  output_write;
  logic [2:0]  output_read;
  logic [19:0] output_head;
  logic        output_has;
  logic        end_block;
  logic        pop_data;
  logic        pop_end;

  assign output_head = output_entry[output_read[1:0]];
  assign output_has = output_write != output_read;
  assign end_block = END_GAP & read_end;
  assign read_valid = read_run & output_has & output_head[19] & ~end_block;
  assign read_first = output_head[18];
  assign read_data = output_head[15:0];
  assign pop_data = read_valid & read_ready;
  assign pop_end = read_run & output_has & ~output_head[19] & ~end_block;
  assign pop = pop_data | pop_end;

  for (genvar entry = 0; entry < OUTPUT_DEPTH; entry++) begin : g_output_entry
    logic entry_clk;

    fmt_clock_gate u_gate (
      .clk         (read_clk),
      .enable      (captured_valid && (output_write[1:0] == 2'(entry))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      output_entry[entry] <= {captured_data, captured_first, captured_last, captured_error, captured_word};
    end
  end

  // Queue pointers
  logic output_write_clk;
  logic output_read_clk;

  fmt_clock_gate u_output_write_gate (
    .clk         (read_clk),
    .enable      (captured_valid || read_clearing),
    .test_enable (test_enable),
    .gclk        (output_write_clk)
  );

  always_ff @(posedge output_write_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      output_write <= '0;
    end else begin
      output_write <= output_write + 1'b1;
    end
  end

  fmt_clock_gate u_output_read_gate (
    .clk         (read_clk),
    .enable      (pop || read_clearing),
    .test_enable (test_enable),
    .gclk        (output_read_clk)
  );

  always_ff @(posedge output_read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      output_read <= '0;
    end else begin
      output_read <= output_read + 1'b1;
    end
  end

  // RESET ENDS
  if (CLOSE_ON_RESET) begin : g_close_all
    // A record is open from the read of its START mark to the pop of its END.
    // Frozen, the reading end closes the open records with one error END each,
    // at most one every other cycle, and adds the START marks still queued once
    // the writing end is seen frozen, so that a record whose first transfer was
    // taken at the pins always gets its END.
    logic [2:0] open_records;
    logic       marks_counted;
    logic [2:0] queued_starts;
    logic       count_marks;
    logic       start_read;
    logic       end_popped;
    logic       reset_end;

    always_comb begin
      queued_starts = '0;
      for (int index = 0; index < MARK_COUNT; index++) begin
        if (3'(index) < mark_pending) begin
          queued_starts = queued_starts + {2'd0, mark_entry[mark_read_pointer[1:0] + 2'(index)][11]};
        end
      end
    end

    assign count_marks = !read_rst_n && !read_peer_live && !marks_counted;
    assign start_read = consume_mark && head_start;
    assign end_popped = pop && output_head[17];
    assign reset_end = !read_rst_n && (open_records != '0) && !read_end;

    always_ff @(posedge read_clk or negedge read_clear_n) begin
      if (!read_clear_n) begin
        open_records <= '0;
        marks_counted <= 1'b0;
      end else begin
        open_records <= open_records + (count_marks ? queued_starts : 3'd0) + {2'd0, start_read}
                        - {2'd0, end_popped} - {2'd0, reset_end};
        marks_counted <= marks_counted | count_marks;
      end
    end

    always_ff @(posedge read_clk or negedge read_clear_n) begin
      if (!read_clear_n) begin
        read_end <= 1'b0;
        read_end_error <= 1'b0;
      end else begin
        read_end <= reset_end | end_popped;
        read_end_error <= reset_end | (end_popped & output_head[16]);
      end
    end
  end else begin : g_close_open
    // A reset closes an open record with an error END before the queue is cleared.
    logic record_open;

    always_ff @(posedge read_clk or negedge read_clear_n) begin
      if (!read_clear_n) begin
        record_open <= 1'b0;
        read_end <= 1'b0;
        read_end_error <= 1'b0;
      end else begin
        read_end <= 1'b0;
        read_end_error <= 1'b0;
        if (read_rst_n_previous && !read_rst_n) begin
          read_end <= record_open;
          read_end_error <= 1'b1;
          record_open <= 1'b0;
        end else if (pop && output_head[17]) begin
          read_end <= 1'b1;
          read_end_error <= output_head[16];
          record_open <= 1'b0;
        end else if (pop_data && output_head[18]) begin
          record_open <= 1'b1;
        end
      end
    end
  end

  // SLOT READY ACROSS
  logic read_slot_ready_held;

  always_ff @(posedge read_clk or negedge read_clear_n) begin
    if (!read_clear_n) begin
      read_slot_ready_held <= 1'b0;
    end else begin
      read_slot_ready_held <= read_slot_ready;
    end
  end

  fmt_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_slot_sync (
    .clk   (write_clk),
    .rst_n (write_clear_n),
    .d     (read_slot_ready_held),
    .q     (write_slot_ready)
  );

endmodule
