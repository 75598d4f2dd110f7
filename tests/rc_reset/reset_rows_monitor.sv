// Monitor of the read path's rc reset rows inside the block, bound into moraine_fmt.
//
// The specification's table of the reset path (section Record marks, Reset ENDs) gives edges that the bench
// cannot see at the pins: the read port and the read buffer's writing end freezing at q+3, the last mark pointer
// published at q+4, the writing end's live flag falling at q+6 and its clear at q+8 (rc_clk), and at core_clk the
// reading end freezing at p+2, the first reset END at p+3, the edge s at which the reading end sees the live flag
// low (two or three core_clk edges after q+6, or p+2 if it froze unlinked), the queued STARTs counted at s+1, an
// END at s+2 for a record still open, every END at least two edges after the last, every record closed before
// the clear, the clear at s+8 held until the release, and CNT_RECORD_CUT loading one edge after each error END.
// q and p are the edges at which the first stage of rc_rst_n's rc_clk and core_clk synchronisers takes the low
// pin, so a stage that resolves late moves them with it; the crossing of the live flag may then take one core_clk
// edge more. Each row is judged after its edge settles, at the falling edge of the same clock.
//
// Only an rc reset that meets a running block in functional mode is judged: one that meets a core reset, a
// scan mode or a pin released before the rows end is counted as skipped. The last line, printed after the
// bench's verdict, gives the counts; any failed row is an $error, and a run with no reset judged fails.
module fmt_reset_rows_monitor (
  input logic        scan_mode,
  input logic        rc_clk,
  input logic        core_clk,
  input logic        rc_pin,
  input logic        rc_first_rc,      // first stage of rc_rst_n's rc_clk synchroniser
  input logic        rc_first_core,    // first stage of rc_rst_n's core_clk synchroniser
  input logic        rc_rst_n_rc,
  input logic        core_rst_n_rc,
  input logic        rc_rst_n_core,
  input logic        core_rst_n_core,
  input logic        nrz_rx_ready,
  input logic        write_rst_n,
  input logic [2:0]  mark_write_pointer,
  input logic [2:0]  mark_write_gray,
  input logic        write_live,
  input logic        write_clear_n,
  input logic        read_rst_n,
  input logic        read_peer_live,
  input logic        read_clear_n,
  input logic        read_linked,
  input logic [2:0]  open_records,
  input logic        marks_counted,
  input logic        read_end,
  input logic        read_end_error,
  input logic [15:0] cnt_record_cut
);

  bit late_models;
  int injection_rate;

  initial begin
    late_models = $value$plusargs("metastability_rate=%d", injection_rate) && injection_rate > 0;
  end

  int rc_checked = 0;
  int core_checked = 0;
  int linked_count = 0;
  int unlinked_count = 0;
  int reset_ends = 0;
  int count_loads = 0;
  int skipped = 0;
  int failures = 0;

  realtime pin_fall = -1.0;

  function automatic void row_fail(string text);
    failures++;
    $error("reset rows: %s, rc_rst_n fell at %0.1f ns", text, pin_fall);
  endfunction

  always @(negedge rc_pin) begin
    pin_fall = $realtime;
  end

  // RC_CLK ROWS
  int      rc_edge = 0;
  realtime rc_edge_time = 0.0;
  realtime time_q6 = -1.0;

  always @(posedge rc_clk) begin
    rc_edge++;
    rc_edge_time = $realtime;
    if (rc_active && rc_edge - q == 6)
      time_q6 = $realtime;
  end

  logic    rc_first_previous = 1'b0;
  bit      rc_active = 1'b0;
  int      q;
  bit      writer_running;
  logic [2:0] mark_pointer_q3;

  always @(negedge rc_clk) begin
    int k;
    if (!rc_active && rc_first_previous === 1'b1 && rc_first_rc === 1'b0 && scan_mode === 1'b0
        && core_rst_n_rc === 1'b1 && rc_rst_n_rc === 1'b1) begin
      rc_active = 1'b1;
      q = rc_edge;
      writer_running = write_live === 1'b1 && write_clear_n === 1'b1 && write_rst_n === 1'b1;
    end
    if (rc_active) begin
      k = rc_edge - q;
      if (scan_mode !== 1'b0 || core_rst_n_rc !== 1'b1 || (rc_pin === 1'b1 && k < 8)) begin
        rc_active = 1'b0;
        skipped++;
      end else begin
        case (k)
          1: if (rc_rst_n_rc !== 1'b1) row_fail($sformatf("rc_rst_n_rc low at q+1 (edge at %0.1f ns)", rc_edge_time));
          2: begin
            if (rc_rst_n_rc !== 1'b0) row_fail($sformatf("rc_rst_n_rc high at q+2 (edge at %0.1f ns)", rc_edge_time));
            if (writer_running && write_rst_n !== 1'b1)
              row_fail($sformatf("the writing end froze before q+3 (edge at %0.1f ns)", rc_edge_time));
          end
          3: begin
            if (write_rst_n !== 1'b0)
              row_fail($sformatf("the writing end not frozen at q+3 (edge at %0.1f ns)", rc_edge_time));
            mark_pointer_q3 = mark_write_pointer;
          end
          4: if (mark_write_gray !== (mark_pointer_q3 ^ (mark_pointer_q3 >> 1)))
            row_fail($sformatf("mark pointer %0d of q+3 not published at q+4 (edge at %0.1f ns)", mark_pointer_q3,
                               rc_edge_time));
          5: if (writer_running && write_live !== 1'b1)
            row_fail($sformatf("the writing end's live flag fell before q+6 (edge at %0.1f ns)", rc_edge_time));
          6: if (write_live !== 1'b0)
            row_fail($sformatf("the writing end's live flag high at q+6 (edge at %0.1f ns)", rc_edge_time));
          7: if (writer_running && write_clear_n !== 1'b1)
            row_fail($sformatf("the writing end cleared before q+8 (edge at %0.1f ns)", rc_edge_time));
          8: begin
            if (write_clear_n !== 1'b0)
              row_fail($sformatf("the writing end not cleared at q+8 (edge at %0.1f ns)", rc_edge_time));
            rc_active = 1'b0;
            rc_checked++;
          end
          default: ;
        endcase
        if (k >= 2 && k <= 8 && nrz_rx_ready !== 1'b0)
          row_fail($sformatf("nrz_rx_ready high at q+%0d (edge at %0.1f ns)", k, rc_edge_time));
        if (k >= 4 && k <= 7 && mark_write_pointer !== mark_pointer_q3)
          row_fail($sformatf("a mark written after q+3, at q+%0d (edge at %0.1f ns)", k, rc_edge_time));
      end
    end
    rc_first_previous = rc_first_rc;
  end

  // CORE_CLK ROWS
  int      core_edge = 0;
  realtime core_edge_time = 0.0;
  realtime core_times[16];

  always @(posedge core_clk) begin
    core_edge++;
    core_edge_time = $realtime;
    core_times[core_edge % 16] = core_edge_time;
  end

  // core_clk edges from a time on, up to the present one: an edge at that very time counts, since in a
  // simulation without delays it may take the new value
  function automatic int edges_since(realtime since);
    int count = 0;
    for (int back = 0; back < 16; back++) begin
      if (core_edge - back >= 1 && core_times[(core_edge - back) % 16] >= since)
        count++;
    end
    return count;
  endfunction

  logic    rc_core_previous = 1'b0;
  bit      core_active = 1'b0;
  bit      cleared_phase;
  int      p;
  int      s;
  bit      linked_p2;
  logic [2:0] open_p2;
  bit      end_p2;
  logic [2:0] open_s1;
  bit      end_s1;
  int      last_end;

  logic [15:0] count_previous;
  bit          error_end_previous = 1'b0;
  bit          count_known = 1'b0;

  always @(negedge core_clk) begin
    int k;
    bit error_end;
    error_end = read_end === 1'b1 && read_end_error === 1'b1;

    // CNT_RECORD_CUT loads one edge after each error END, and only then
    if (core_rst_n_core !== 1'b1 || scan_mode !== 1'b0 || $isunknown(cnt_record_cut)) begin
      count_known = 1'b0;
    end else begin
      if (count_known) begin
        if (cnt_record_cut !== count_previous + 16'(error_end_previous))
          row_fail($sformatf("CNT_RECORD_CUT %0d after %0d with %0s error END at the edge before (edge at %0.1f ns)",
                             cnt_record_cut, count_previous, error_end_previous ? "an" : "no", core_edge_time));
        if (error_end_previous)
          count_loads++;
      end
      count_known = 1'b1;
      count_previous = cnt_record_cut;
    end
    error_end_previous = error_end;

    if (!core_active && rc_core_previous === 1'b1 && rc_first_core === 1'b0 && scan_mode === 1'b0
        && core_rst_n_core === 1'b1 && rc_rst_n_core === 1'b1 && read_clear_n === 1'b1) begin
      core_active = 1'b1;
      cleared_phase = 1'b0;
      p = core_edge;
      s = -1;
      last_end = -10;
    end
    if (core_active) begin
      k = core_edge - p;
      if (scan_mode !== 1'b0 || core_rst_n_core !== 1'b1) begin
        core_active = 1'b0;
        skipped++;
      end else if (cleared_phase) begin
        // the clear holds until the release
        if (read_rst_n === 1'b1) begin
          core_active = 1'b0;
          core_checked++;
        end else if (read_clear_n !== 1'b0 || read_linked !== 1'b0) begin
          row_fail($sformatf("the reading end left its clear before the release (edge at %0.1f ns)", core_edge_time));
          core_active = 1'b0;
        end
      end else if (rc_pin === 1'b1 && read_rst_n === 1'b1) begin
        core_active = 1'b0;
        skipped++;
      end else begin
        if (k == 1 && rc_rst_n_core !== 1'b1)
          row_fail($sformatf("rc_rst_n_core low at p+1 (edge at %0.1f ns)", core_edge_time));
        if (k == 2) begin
          if (rc_rst_n_core !== 1'b0 || read_rst_n !== 1'b0)
            row_fail($sformatf("the reading end not frozen at p+2 (edge at %0.1f ns)", core_edge_time));
          linked_p2 = read_linked === 1'b1;
          open_p2 = open_records;
          end_p2 = read_end === 1'b1;
        end
        // the first reset END comes at p+3, or two edges after an END popped at p+2
        if (k == 3 && open_p2 != 3'd0 && !end_p2 && !error_end)
          row_fail($sformatf("%0d records open at p+2 and no error END at p+3 (edge at %0.1f ns)", open_p2,
                             core_edge_time));
        if (k == 4 && open_p2 != 3'd0 && end_p2 && !error_end)
          row_fail($sformatf("%0d records open at p+2 after an END and no error END at p+4 (edge at %0.1f ns)",
                             open_p2, core_edge_time));
        if (k >= 2 && error_end) begin
          if (k == 2)
            ; // an END popped with its error before the freeze
          else if (core_edge == last_end + 1)
            row_fail($sformatf("error ENDs at two edges in a row (edge at %0.1f ns)", core_edge_time));
          else begin
            last_end = core_edge;
            reset_ends++;
          end
        end

        // s, the edge at which the reading end sees the writing end's live flag low
        if (k >= 2 && s < 0 && read_peer_live === 1'b0) begin
          int after_q6;
          s = core_edge;
          if (!linked_p2) begin
            unlinked_count++;
            if (k != 2)
              row_fail($sformatf("unlinked at p+2, but the live flag seen low at p+%0d (edge at %0.1f ns)", k,
                                 core_edge_time));
          end else begin
            linked_count++;
            if (time_q6 < pin_fall)
              row_fail($sformatf("the live flag seen low at p+%0d, before rc_clk edge q+6 (edge at %0.1f ns)", k,
                                 core_edge_time));
            else begin
              after_q6 = edges_since(time_q6);
              if (after_q6 < 2 || after_q6 > (late_models ? 4 : 3))
                row_fail($sformatf("the live flag seen low %0d core_clk edges after q+6 (edge at %0.1f ns)",
                                   after_q6, core_edge_time));
            end
          end
        end
        if (s < 0 && k > 60)
          row_fail($sformatf("the live flag not seen low 60 core_clk edges after p (edge at %0.1f ns)",
                             core_edge_time));
        if (s >= 0) begin
          if (core_edge > s && read_peer_live !== 1'b0)
            row_fail($sformatf("the live flag seen high again at s+%0d (edge at %0.1f ns)", core_edge - s,
                               core_edge_time));
          if (core_edge == s && marks_counted !== 1'b0)
            row_fail($sformatf("the queued STARTs counted before s+1 (edge at %0.1f ns)", core_edge_time));
          if (core_edge == s + 1) begin
            if (marks_counted !== 1'b1)
              row_fail($sformatf("the queued STARTs not counted at s+1 (edge at %0.1f ns)", core_edge_time));
            open_s1 = open_records;
            end_s1 = error_end;
          end
          if (core_edge == s + 2 && open_s1 != 3'd0 && !end_s1 && !error_end)
            row_fail($sformatf("%0d records open at s+1 and no error END at s+2 (edge at %0.1f ns)", open_s1,
                               core_edge_time));
          if (core_edge == s + 3 && open_s1 != 3'd0 && end_s1 && !error_end)
            row_fail($sformatf("%0d records open at s+1 after an END and no error END at s+3 (edge at %0.1f ns)",
                               open_s1, core_edge_time));
          if (core_edge == s + 7 && (open_records !== 3'd0 || read_clear_n !== 1'b1))
            row_fail($sformatf("%0d records open, or the reading end cleared, at s+7 (edge at %0.1f ns)",
                               open_records, core_edge_time));
          if (core_edge == s + 8) begin
            if (read_clear_n !== 1'b0)
              row_fail($sformatf("the reading end not cleared at s+8 (edge at %0.1f ns)", core_edge_time));
            cleared_phase = 1'b1;
          end
        end
        if (k > 2 && read_clear_n === 1'b0 && (s < 0 || core_edge < s + 8))
          row_fail($sformatf("the reading end cleared before s+8 (edge at %0.1f ns)", core_edge_time));
      end
    end
    rc_core_previous = rc_first_core;
  end

  final begin
    $display("monitor: reset rows: %0d rc resets judged at rc_clk, %0d at core_clk (%0d linked, %0d unlinked), %0d reset ENDs, %0d counts loaded, %0d skipped, %0d rows failed",
             rc_checked, core_checked, linked_count, unlinked_count, reset_ends, count_loads, skipped, failures);
    if (rc_checked == 0 || core_checked == 0)
      $error("reset rows: no rc reset judged");
  end

endmodule

bind moraine_fmt fmt_reset_rows_monitor u_reset_rows_monitor (
  .scan_mode          (scan_mode),
  .rc_clk             (rc_gclk),
  .core_clk           (core_gclk),
  .rc_pin             (rc_rst_n),
  .rc_first_rc        (u_clock_reset.u_rc_reset_rc.stage[0]),
  .rc_first_core      (u_clock_reset.u_rc_reset_core.stage[0]),
  .rc_rst_n_rc        (rc_rst_n_rc),
  .core_rst_n_rc      (core_rst_n_rc),
  .rc_rst_n_core      (rc_rst_n_core),
  .core_rst_n_core    (core_rst_n_core),
  .nrz_rx_ready       (nrz_rx_ready),
  .write_rst_n        (u_ebr.write_rst_n),
  .mark_write_pointer (u_ebr.mark_write_pointer),
  .mark_write_gray    (u_ebr.mark_write_gray),
  .write_live         (u_ebr.write_live),
  .write_clear_n      (u_ebr.write_clear_n),
  .read_rst_n         (u_ebr.read_rst_n),
  .read_peer_live     (u_ebr.read_peer_live),
  .read_clear_n       (u_ebr.read_clear_n),
  .read_linked        (u_ebr.g_clear_after_peer.read_linked),
  .open_records       (u_ebr.g_close_all.open_records),
  .marks_counted      (u_ebr.g_close_all.marks_counted),
  .read_end           (rx_end),
  .read_end_error     (rx_end_error),
  .cnt_record_cut     (cnt_record_cut)
);
