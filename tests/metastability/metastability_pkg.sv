// Settings and random choices shared by the synchroniser models.
package metastability_pkg;

  int unsigned seed = 1;
  int unsigned rate = 50;  // percent of bit changes that resolve late
  bit          settings_read = 1'b0;

  // SETTINGS FROM PLUSARGS
  function automatic void read_settings();
    if (!settings_read) begin
      void'($value$plusargs("metastability_seed=%d", seed));
      void'($value$plusargs("metastability_rate=%d", rate));
      if (rate > 100) begin
        $fatal(1, "metastability_rate %0d is over 100", rate);
      end
      settings_read = 1'b1;
    end
  endfunction

  // An instance's stream depends on the seed and its own path, so that adding
  // an instance elsewhere leaves the choices of the others as they were.
  function automatic int unsigned first_state(string path);
    int unsigned state;
    read_settings();
    state = 32'h811c9dc5 ^ seed;
    for (int index = 0; index < path.len(); index++) begin
      state = (state ^ path[index]) * 32'h01000193;
    end
    if (state == 0) begin
      state = 1;
    end
    return state;
  endfunction

  // XORSHIFT STEP
  function automatic bit draw_late(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return (state % 100) < rate;
  endfunction

  function automatic void report(string path, int unsigned late, int unsigned changes);
    $display("metastability: %s resolved %0d of %0d bit changes late (seed %0d, rate %0d%%)", path, late,
             changes, seed, rate);
  endfunction

endpackage
