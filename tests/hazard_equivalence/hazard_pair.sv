module hazard_pair #(
  parameter int HAZARD_ENTRIES = 16
) (
  input  logic clk,
  input  int   random_cycles,
  output logic done,
  output int   mismatches,
  output int   coverage_misses
);

  localparam logic [47:0] LBA_TOP = 48'hFFFF_FFFF_FFFF;

  // PORTS OF BOTH TRACKERS
  logic        rst_n = 1'b0;
  logic        rst_n_raw = 1'b0;
  logic        bc_push = 1'b0;
  logic [47:0] bc_start_lba = '0;
  logic [7:0]  bc_count = '0;
  logic        bc_retire = 1'b0;
  logic        load_request = 1'b0;
  logic [47:0] load_lba = '0;
  logic        lookup_load;
  logic [47:0] lookup_lba;

  logic old_full;
  logic old_hit;
  logic old_retire_empty;
  logic old_push_overflow;
  logic new_full;
  logic new_stat_full;
  logic new_hit;
  logic new_retire_empty;
  logic new_push_overflow;

  // The write port's second LBA stage, which also loads while the reset is held
  assign lookup_load = load_request || !rst_n;

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      lookup_lba <= load_lba;
    end
  end

  fmt_hazard_1_2 #(
    .HAZARD_ENTRIES (HAZARD_ENTRIES)
  ) u_old (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_raw        (rst_n_raw),
    .test_enable      (1'b0),
    .bc_push          (bc_push),
    .bc_start_lba     (bc_start_lba),
    .bc_count         (bc_count),
    .bc_retire        (bc_retire),
    .bc_full          (old_full),
    .lookup_lba       (lookup_lba),
    .lookup_hit       (old_hit),
    .ev_retire_empty  (old_retire_empty),
    .ev_push_overflow (old_push_overflow)
  );

  fmt_hazard #(
    .HAZARD_ENTRIES (HAZARD_ENTRIES)
  ) u_new (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_raw        (rst_n_raw),
    .test_enable      (1'b0),
    .bc_push          (bc_push),
    .bc_start_lba     (bc_start_lba),
    .bc_count         (bc_count),
    .bc_retire        (bc_retire),
    .bc_full          (new_full),
    .stat_bc_full     (new_stat_full),
    .lookup_lba       (lookup_lba),
    .lookup_load      (lookup_load),
    .lookup_load_lba  (load_lba),
    .lookup_hit       (new_hit),
    .ev_retire_empty  (new_retire_empty),
    .ev_push_overflow (new_push_overflow)
  );

  // EVENT TOGGLE REFERENCE
  // Release 1.2 flips a toggle at every event. The toggles of rtl/ must flip
  // at most every other cycle: an event in the cycle after a flip waits one
  // cycle, and an event that meets a waiting one joins it. The reference
  // applies that rule to release 1.2's event pulses, whose parity must match
  // release 1.2's own toggles.
  logic [1:0] events;
  logic [1:0] parity;
  logic [1:0] reference;                   // {ev_push_overflow, ev_retire_empty}
  logic [1:0] owed;                        // an event not yet shown by a flip
  logic [1:0] rested;                      // no flip at the last edge
  int         event_count [2];
  int         held_count [2];
  int         joined_count [2];

  assign events = {u_old.push_overflow, u_old.retire_empty};

  initial begin
    for (int kind = 0; kind < 2; kind++) begin
      event_count[kind] = 0;
      held_count[kind] = 0;
      joined_count[kind] = 0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity <= '0;
      reference <= '0;
      owed <= '0;
      rested <= '1;
    end else begin
      parity <= parity ^ events;
      for (int kind = 0; kind < 2; kind++) begin
        if ((events[kind] || owed[kind]) && rested[kind]) begin
          reference[kind] <= !reference[kind];
          owed[kind] <= 1'b0;
          rested[kind] <= 1'b0;
        end else begin
          owed[kind] <= events[kind] || owed[kind];
          rested[kind] <= 1'b1;
        end

        if (events[kind]) begin
          event_count[kind]++;
          if (owed[kind])
            joined_count[kind]++;
          else if (!rested[kind])
            held_count[kind]++;
        end
      end
    end
  end

  // COMPARE
  // Every output in every cycle from the first reset on, unknown values
  // included. STATUS's copy of bc_full must equal it except while the pin
  // leads the synchronised reset, when the port's flag is already set. The
  // outputs are sampled at the rising edge, as they stood through the cycle,
  // because the bench drives the resets at the falling edge and a sample
  // there can come before the registers have taken them.
  logic armed = 1'b0;
  int   cycle = 0;
  bit   copy_apart;

  initial begin
    mismatches = 0;
  end

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      armed = 1'b1;
    end
    copy_apart = (rst_n_raw || !rst_n) && new_stat_full !== new_full;
    if (armed && ({old_hit, old_full, reference} !== {new_hit, new_full, new_push_overflow, new_retire_empty}
                  || parity !== {old_push_overflow, old_retire_empty} || copy_apart)) begin
      mismatches++;
      if (mismatches <= 10) begin
        $error("hazard equivalence, %0d entries, cycle %0d: lookup_hit %b/%b, bc_full %b/%b, ev_retire_empty %b/%b, ev_push_overflow %b/%b (release 1.2 or hold-back reference/rtl), stat_bc_full %b",
               HAZARD_ENTRIES, cycle, old_hit, new_hit, old_full, new_full, reference[0], new_retire_empty,
               reference[1], new_push_overflow, new_stat_full);
      end
    end
  end

  // COVERAGE
  // Each case that the new lookup must follow is counted on release 1.2's
  // tracker where it could change the hit, and each must be seen
  localparam int CASES = 18;

  int    seen [CASES];
  string case_name [CASES] = '{
    "entry written while the LBA loads, covering it",
    "entry written while the LBA loads, covering only the LBA held before",
    "push in the pin stage while the LBA loads, covering it",
    "push into the entry retired at the same edge",
    "covering entry left out by a retire in transport",
    "push in transport covering the lookup LBA",
    "full table taking a push and a retire",
    "push overflow",
    "retire on an empty table",
    "LBA loaded into a range across a 256 boundary, above it",
    "LBA loaded into a range that ends past the top LBA",
    "reset with entries pending",
    "lookup hit",
    "hit in the groups that read a copy of the second stage alone",
    "retire on an empty table held back after a flip",
    "push overflow held back after a flip",
    "event joining a waiting one",
    "STATUS copy of bc_full apart while the pin leads the reset"
  };

  function automatic logic covers(logic [47:0] start, logic [48:0] stop, logic [47:0] lba);
    return start <= lba && {1'b0, lba} < stop;
  endfunction

  logic [HAZARD_ENTRIES-1:0] retired_cover;
  logic [HAZARD_ENTRIES-1:0] step_cover;
  logic [HAZARD_ENTRIES-1:0] top_cover;

  for (genvar entry = 0; entry < HAZARD_ENTRIES; entry++) begin : g_entry
    logic [47:0] start;
    logic [48:0] stop;

    assign start = u_old.g_entry[entry].entry_start;
    assign stop = u_old.g_entry[entry].entry_end;
    assign retired_cover[entry] = u_old.entry_valid[entry] && u_old.entry_retire[entry] && covers(start, stop, lookup_lba);
    assign step_cover[entry] = u_old.entry_valid[entry] && covers(start, stop, load_lba) && start[47:8] != load_lba[47:8];
    assign top_cover[entry] = u_old.entry_valid[entry] && covers(start, stop, load_lba) && stop[48];
  end

  initial begin
    for (int index = 0; index < CASES; index++) begin
      seen[index] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_old.push_apply && lookup_load && covers(u_old.start_transport, u_old.end_transport, load_lba))
        seen[0]++;
      if (u_old.push_apply && lookup_load && !covers(u_old.start_transport, u_old.end_transport, load_lba)
          && covers(u_old.start_transport, u_old.end_transport, lookup_lba))
        seen[1]++;
      if (u_old.push_pin && lookup_load
          && covers(u_old.start_pin, {1'b0, u_old.start_pin} + {41'd0, u_old.count_pin}, load_lba))
        seen[2]++;
      if (|(u_old.entry_write & u_old.entry_retire))
        seen[3]++;
      if (|retired_cover)
        seen[4]++;
      if (u_old.transport_match)
        seen[5]++;
      if (u_old.table_full && u_old.push_apply && u_old.retire_apply)
        seen[6]++;
      if (u_old.push_overflow)
        seen[7]++;
      if (u_old.retire_empty)
        seen[8]++;
      if (lookup_load && |step_cover)
        seen[9]++;
      if (lookup_load && |top_cover)
        seen[10]++;
      if (old_hit)
        seen[12]++;
      if (|u_new.group_hit && !u_new.group_hit[0])
        seen[13]++;
      if (events[0] && !owed[0] && !rested[0])
        seen[14]++;
      if (events[1] && !owed[1] && !rested[1])
        seen[15]++;
      if (|(events & owed))
        seen[16]++;
    end
    if (!rst_n_raw && rst_n && new_stat_full !== new_full) begin
      seen[17]++;
    end
  end

  always @(negedge rst_n) begin
    if (u_old.occupied != '0)
      seen[11]++;
  end

  // STIMULUS
  // Ranges and LBAs are drawn around a base, so that they meet often, and
  // every LBA loaded is often on the edge of a range pushed shortly before
  int          push_percent;
  int          retire_percent;
  int          load_percent;
  int          reset_per_mille;
  bit          honour_full;
  logic [47:0] base;
  logic [47:0] window;
  logic [47:0] recent_start [8];
  logic [7:0]  recent_count [8];
  int          recent_next = 0;
  int          lead_left = 0;
  int          reset_left = 0;
  int          release_left = 0;

  function automatic logic [47:0] random_lba();
    return {16'($urandom), 32'($urandom)};
  endfunction

  function automatic logic [47:0] random_offset(logic [47:0] limit);
    return random_lba() % (limit + 48'd1);
  endfunction

  function automatic logic [7:0] random_count();
    case ($urandom_range(9))
      0: return 8'd0;
      1: return 8'd1;
      2: return 8'd255;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic logic [47:0] pick_start();
    if ($urandom_range(3) == 0)
      return random_lba();
    return base + random_offset(window);
  endfunction

  function automatic logic [47:0] pick_lba();
    int          slot;
    logic [47:0] start;
    logic [48:0] stop;
    slot = $urandom_range(7);
    start = recent_start[slot];
    stop = {1'b0, start} + {41'd0, recent_count[slot]};
    case ($urandom_range(9))
      0: return start;
      1: return start - 48'd1;
      2: return stop[47:0];
      3: return stop[47:0] - 48'd1;
      4: return start + random_offset(48'(recent_count[slot]));
      5: return {start[47:8] + 40'd1, 8'($urandom)};
      6: return random_lba();
      default: return base + random_offset(window + 48'd300) - 48'd20;
    endcase
  endfunction

  task automatic new_phase();
    int choice;
    choice = $urandom_range(3);
    push_percent = choice == 0 ? 5 : choice == 1 ? 30 : choice == 2 ? 60 : 95;
    choice = $urandom_range(3);
    retire_percent = choice == 0 ? 2 : choice == 1 ? 30 : choice == 2 ? 60 : 95;
    choice = $urandom_range(3);
    load_percent = choice == 0 ? 2 : choice == 1 ? 20 : choice == 2 ? 50 : 100;
    reset_per_mille = $urandom_range(3) == 0 ? 5 : 0;
    honour_full = $urandom_range(1);
    case ($urandom_range(4))
      0: base = random_offset(48'd600);
      1: base = LBA_TOP - random_offset(48'd600);
      2: base = {40'($urandom), 8'd0} - random_offset(48'd8);
      3: base = {8'($urandom), 32'($urandom), 8'd255};
      default: base = random_lba();
    endcase
    case ($urandom_range(3))
      0: window = 48'd8;
      1: window = 48'd64;
      2: window = 48'd600;
      default: window = 48'h10_0000;
    endcase
  endtask

  // one cycle's inputs, driven at the falling edge
  // The synchronised reset falls up to three cycles after the pin, as the
  // synchroniser lets it, and rises up to three cycles after it.
  task automatic random_cycle();
    if (lead_left == 0 && reset_left == 0 && release_left == 0 && $urandom_range(999) < reset_per_mille) begin
      rst_n_raw = 1'b0;
      lead_left = $urandom_range(0, 3);
      reset_left = $urandom_range(1, 6);
      release_left = $urandom_range(0, 3);
    end else if (lead_left > 0) begin
      lead_left--;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0)
        rst_n_raw = 1'b1;
    end else if (release_left > 0) begin
      release_left--;
    end
    if (lead_left == 0 && reset_left == 0 && release_left == 0)
      rst_n = rst_n_raw;
    else if (lead_left == 0)
      rst_n = 1'b0;

    bc_push = $urandom_range(99) < push_percent && !(honour_full && new_full);
    bc_start_lba = pick_start();
    bc_count = random_count();
    if (bc_push) begin
      recent_start[recent_next] = bc_start_lba;
      recent_count[recent_next] = bc_count;
      recent_next = (recent_next + 1) % 8;
    end
    bc_retire = $urandom_range(99) < retire_percent;
    load_request = $urandom_range(99) < load_percent;
    load_lba = pick_lba();
  endtask

  // DIRECTED CASES
  // A covering push, a retire and an LBA load at every offset of a few cycles
  // from one another, on an empty table, one short of full and a full one,
  // whose older entries cover the LBA or not. A retire offset of -5 falls
  // before the window and stands for no retire.
  task automatic idle_cycle();
    @(negedge clk);
    bc_push = 1'b0;
    bc_retire = 1'b0;
    load_request = 1'b0;
    bc_start_lba = random_lba();
    bc_count = 8'($urandom);
    load_lba = random_lba();
  endtask

  task automatic directed_case(int push_offset, int retire_offset, int older, bit older_cover, bit at_end);
    logic [47:0] start;
    logic [7:0]  count;
    logic [47:0] lba;

    // reset
    @(negedge clk);
    rst_n_raw = 1'b0;
    rst_n = 1'b0;
    bc_push = 1'b0;
    bc_retire = 1'b0;
    load_request = 1'b0;
    repeat (2) idle_cycle();
    rst_n_raw = 1'b1;
    rst_n = 1'b1;
    idle_cycle();

    // the range under test crosses a 256 boundary, and the LBA is at its start or its last place
    start = {40'($urandom), 8'd250};
    count = 8'd20;
    lba = at_end ? start + 48'd19 : start;

    // older entries
    for (int entry = 0; entry < older; entry++) begin
      @(negedge clk);
      bc_push = 1'b1;
      bc_start_lba = older_cover ? lba - 48'(entry % 3) : lba + 48'd1 + 48'(entry);
      bc_count = older_cover ? 8'd3 : 8'd5;
      bc_retire = 1'b0;
      load_request = 1'b0;
    end
    repeat (3) idle_cycle();

    // window of the case, the load in cycle 4
    for (int step = 0; step < 12; step++) begin
      @(negedge clk);
      bc_push = step == 4 + push_offset;
      bc_start_lba = bc_push ? start : random_lba();
      bc_count = bc_push ? count : 8'($urandom);
      bc_retire = step == 4 + retire_offset;
      load_request = step == 4 || step == 8;
      load_lba = step == 4 ? lba : step == 8 ? start - 48'd1 : random_lba();
    end
    repeat (4) idle_cycle();
  endtask

  // RUN
  int directed_cases = 0;

  initial begin
    // each table size draws its own stream
    void'($urandom(HAZARD_ENTRIES));
    done = 1'b0;
    coverage_misses = 0;
    for (int slot = 0; slot < 8; slot++) begin
      recent_start[slot] = random_lba();
      recent_count[slot] = random_count();
    end

    for (int older_index = 0; older_index < 3; older_index++) begin
      for (int older_cover = 0; older_cover < 2; older_cover++) begin
        for (int push_offset = -4; push_offset <= 2; push_offset++) begin
          for (int retire_offset = -5; retire_offset <= 2; retire_offset++) begin
            directed_case(push_offset, retire_offset,
                          older_index == 0 ? 0 : older_index == 1 ? HAZARD_ENTRIES - 1 : HAZARD_ENTRIES,
                          older_cover, (push_offset + retire_offset) % 2 != 0);
            directed_cases++;
          end
        end
      end
    end

    // random phases
    @(negedge clk);
    rst_n_raw = 1'b0;
    rst_n = 1'b0;
    repeat (3) idle_cycle();
    rst_n_raw = 1'b1;
    rst_n = 1'b1;

    for (int cycles = 0; cycles < random_cycles;) begin
      int phase_cycles;
      new_phase();
      phase_cycles = $urandom_range(20, 2000);
      for (int step = 0; step < phase_cycles && cycles < random_cycles; step++) begin
        @(negedge clk);
        random_cycle();
        cycles++;
      end
    end
    repeat (8) idle_cycle();

    for (int index = 0; index < CASES; index++) begin
      $display("hazard equivalence, %0d entries: %8d  %s", HAZARD_ENTRIES, seen[index], case_name[index]);
      if (seen[index] == 0) begin
        coverage_misses++;
        $error("hazard equivalence, %0d entries: never seen: %s", HAZARD_ENTRIES, case_name[index]);
      end
    end
    $display("hazard equivalence, %0d entries: %0d retire-empty and %0d push-overflow events, %0d and %0d held back, %0d and %0d joined",
             HAZARD_ENTRIES, event_count[0], event_count[1], held_count[0], held_count[1], joined_count[0],
             joined_count[1]);
    $display("hazard equivalence, %0d entries: %0d directed cases, %0d random cycles, %0d cycles compared, %0d mismatches",
             HAZARD_ENTRIES, directed_cases, random_cycles, cycle, mismatches);
    done = 1'b1;
  end

endmodule
