// Pending band-cache writes with a one-cycle range lookup for each outgoing sector.
module fmt_hazard #(
  parameter int HAZARD_ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,             // core reset, synchronised
  input  logic        rst_n_raw,         // core reset pin, sets bc_full at once
  input  logic        test_enable,

  // band-cache port
  input  logic        bc_push,
  input  logic [47:0] bc_start_lba,
  input  logic [7:0]  bc_count,
  input  logic        bc_retire,
  output logic        bc_full,
  output logic        stat_bc_full,      // copy of bc_full set by the synchronised reset

  // lookup
  input  logic [47:0] lookup_lba,        // second register stage of the sector LBA
  input  logic        lookup_load,       // the second stage loads at this edge
  input  logic [47:0] lookup_load_lba,   // the value it loads
  output logic        lookup_hit,        // result of the previous cycle's compare

  // events
  output logic        ev_retire_empty,
  output logic        ev_push_overflow
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int INDEX_WIDTH = $clog2(HAZARD_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(HAZARD_ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(HAZARD_ENTRIES - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(HAZARD_ENTRIES);
  localparam logic [COUNT_WIDTH:0]   FULL_MARK  = (COUNT_WIDTH+1)'(HAZARD_ENTRIES - 2);

  // RANGE COMPARE
  // A range is shorter than 256, so end[48:8] is start[47:8] or, after a carry
  // out of the low byte, one more. An LBA inside it has its upper 40 bits
  // equal to one of the two, and only its low byte is compared by magnitude,
  // so no compare runs through all 48 bits whatever chain synthesis builds.
  function automatic logic covers(input logic [47:0] start, input logic [48:0] stop, input logic [47:0] lba);
    logic upper_step;                      // end[48:8] is start[47:8] + 1
    logic above_start;
    logic below_stop;
    upper_step = stop[8] ^ start[8];
    above_start = lba[7:0] >= start[7:0];
    below_stop = lba[7:0] < stop[7:0];
    return ((lba[47:8] == start[47:8]) && above_start && (upper_step || below_stop))
        || (({1'b0, lba[47:8]} == stop[48:8]) && upper_step && below_stop);
  endfunction

  // PIN REGISTERS
  logic        push_pin;
  logic        retire_pin;
  logic [47:0] start_pin;
  logic [7:0]  count_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_pin <= 1'b0;
      retire_pin <= 1'b0;
    end else begin
      push_pin <= bc_push;
      retire_pin <= bc_retire;
    end
  end

  always_ff @(posedge clk) begin
    start_pin <= bc_start_lba;
    count_pin <= bc_count;
  end

  // TRANSPORT STAGE
  // The end of the range is formed here in 49 bits, so a range never wraps.
  logic        push_transport;
  logic        retire_transport;
  logic [47:0] start_transport;
  logic [48:0] end_transport;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_transport <= 1'b0;
      retire_transport <= 1'b0;
    end else begin
      push_transport <= push_pin;
      retire_transport <= retire_pin;
    end
  end

  logic transport_clk;

  fmt_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (push_pin),
    .test_enable (test_enable),
    .gclk        (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    start_transport <= start_pin;
    end_transport <= {1'b0, start_pin} + {41'd0, count_pin};
  end

  // TABLE POINTERS
  // A retire is applied before a push sampled at the same edge.
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] occupied;
  logic                   table_empty;
  logic                   table_full;
  logic                   retire_apply;
  logic                   retire_empty;
  logic                   push_apply;
  logic                   push_overflow;

  assign table_empty = (occupied == '0);
  assign table_full = (occupied == FULL_COUNT);
  assign retire_apply = retire_transport && !table_empty;
  assign retire_empty = retire_transport && table_empty;
  assign push_apply = push_transport && (!table_full || retire_apply);
  assign push_overflow = push_transport && table_full && !retire_apply;

  logic head_clk;
  logic tail_clk;
  logic occupied_clk;

  fmt_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (retire_apply || in_reset),
    .test_enable (test_enable),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
    end else begin
      head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
    end
  end

  fmt_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (push_apply || in_reset),
    .test_enable (test_enable),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk or negedge rst_n) begin
    if (!rst_n) begin
      tail <= '0;
    end else begin
      tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
    end
  end

  // occupancy changes only when a push or a retire comes alone
  fmt_clock_gate u_occupied_gate (
    .clk         (clk),
    .enable      (push_apply != retire_apply || in_reset),
    .test_enable (test_enable),
    .gclk        (occupied_clk)
  );

  always_ff @(posedge occupied_clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else if (push_apply) begin
      occupied <= occupied + 1'b1;
    end else begin
      occupied <= occupied - 1'b1;
    end
  end

  // LBA COPIES
  // The entries form groups of at most six, and each group reads its own copy
  // of the second LBA stage, loaded at the same edges from the same pin
  // register. Group 0 reads the write port's stage itself. A copy then fans
  // out to a few entries only, and the hop across the block keeps its cycle.
  localparam int GROUPS = (HAZARD_ENTRIES + 5) / 6;

  logic [GROUPS-1:0][47:0] group_lba;
  logic                    copy_clk;

  fmt_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (lookup_load),
    .test_enable (test_enable),
    .gclk        (copy_clk)
  );

  assign group_lba[0] = lookup_lba;

  for (genvar group = 1; group < GROUPS; group++) begin : g_copy
    logic [47:0] lba_copy;

    always_ff @(posedge copy_clk) begin
      lba_copy <= lookup_load_lba;
    end

    assign group_lba[group] = lba_copy;
  end

  // ENTRIES
  logic [HAZARD_ENTRIES-1:0] entry_valid;
  logic [HAZARD_ENTRIES-1:0] entry_write;
  logic [HAZARD_ENTRIES-1:0] entry_retire;
  logic [HAZARD_ENTRIES-1:0] entry_match;

  for (genvar entry = 0; entry < HAZARD_ENTRIES; entry++) begin : g_entry
    logic        entry_clk;
    logic [47:0] entry_start;
    logic [48:0] entry_end;

    assign entry_write[entry] = push_apply && (tail == INDEX_WIDTH'(entry));
    assign entry_retire[entry] = retire_transport && (head == INDEX_WIDTH'(entry));

    fmt_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry]),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_start <= start_transport;
      entry_end <= end_transport;
    end

    // a push into the place just retired keeps it valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry_write[entry]) begin
        entry_valid[entry] <= 1'b1;
      end else if (entry_retire[entry]) begin
        entry_valid[entry] <= 1'b0;
      end
    end

    // range compare, with the entry a retire in transport is about to free left out
    assign entry_match[entry] = entry_valid[entry]
                              && !entry_retire[entry]
                              && covers(entry_start, entry_end, group_lba[entry % GROUPS]);
  end

  // LOOKUP
  // The push in the transport stage is compared as well, so a push sampled at
  // the edge of a sector's first word is seen by that sector's lookup. Each
  // group registers its own hit beside its entries, and the hit is their OR
  // in the next cycle, so the OR across the table has a cycle of its own.
  logic              transport_match;
  logic [GROUPS-1:0] group_hit;

  assign transport_match = push_apply && covers(start_transport, end_transport, lookup_lba);

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [HAZARD_ENTRIES-1:0] member;

    for (genvar entry = 0; entry < HAZARD_ENTRIES; entry++) begin : g_member
      assign member[entry] = (entry % GROUPS) == group;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_hit[group] <= 1'b0;
      end else begin
        group_hit[group] <= (|(entry_match & member)) || (group == 0 && transport_match);
      end
    end
  end

  assign lookup_hit = |group_hit;

  // FULL FLAG
  // Pushes still in the two register stages count against the table, and the
  // band cache gets two places of margin for the pushes it makes meanwhile.
  logic [COUNT_WIDTH:0] committed;
  logic                 released;

  assign committed = {1'b0, occupied} + {{COUNT_WIDTH{1'b0}}, push_pin} + {{COUNT_WIDTH{1'b0}}, push_transport};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released <= 1'b0;
    end else begin
      released <= 1'b1;
    end
  end

  logic full_next;

  assign full_next = !released || (committed >= FULL_MARK);

  // The port's flag is set by the pin itself and drives the port alone. The
  // register file reads the copy, which changes only at core_clk edges.
  always_ff @(posedge clk or negedge rst_n_raw) begin
    if (!rst_n_raw) begin
      bc_full <= 1'b1;
    end else begin
      bc_full <= full_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_bc_full <= 1'b1;
    end else begin
      stat_bc_full <= full_next;
    end
  end

  // EVENT TOGGLES
  // The register file samples a toggle every other core cycle, so a toggle
  // flips at most every other cycle. An event in the cycle after a flip waits
  // for the next cycle, and events that meet a waiting one join it.
  logic retire_empty_flip;
  logic retire_empty_flipped;              // ev_retire_empty flipped at the last edge
  logic retire_empty_waiting;
  logic push_overflow_flip;
  logic push_overflow_flipped;             // ev_push_overflow flipped at the last edge
  logic push_overflow_waiting;

  assign retire_empty_flip = (retire_empty || retire_empty_waiting) && !retire_empty_flipped;
  assign push_overflow_flip = (push_overflow || push_overflow_waiting) && !push_overflow_flipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_retire_empty <= 1'b0;
      retire_empty_flipped <= 1'b0;
      retire_empty_waiting <= 1'b0;
      ev_push_overflow <= 1'b0;
      push_overflow_flipped <= 1'b0;
      push_overflow_waiting <= 1'b0;
    end else begin
      ev_retire_empty <= ev_retire_empty ^ retire_empty_flip;
      retire_empty_flipped <= retire_empty_flip;
      retire_empty_waiting <= (retire_empty || retire_empty_waiting) && retire_empty_flipped;

      ev_push_overflow <= ev_push_overflow ^ push_overflow_flip;
      push_overflow_flipped <= push_overflow_flip;
      push_overflow_waiting <= (push_overflow || push_overflow_waiting) && push_overflow_flipped;
    end
  end

endmodule
