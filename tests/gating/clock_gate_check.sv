module clock_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  localparam int DOMAINS = 3;          // core_clk, cpu_clk, rc_clk
  localparam int SETTLE_CYCLES = 8;

  function automatic string domain_names(logic [DOMAINS-1:0] mask);
    string names;
    names = "";
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (mask[domain]) begin
        if (names.len() > 0)
          names = {names, " or "};
        case (domain)
          0: names = {names, "core_clk"};
          1: names = {names, "cpu_clk"};
          default: names = {names, "rc_clk"};
        endcase
      end
    end
    return names;
  endfunction

  // DOMAIN CLOCKS AND RESETS
  // Each domain's own reset, synchronised on its clock, arms the check. The
  // pins are high before the first reset and rise three edges before their
  // domain is released, so they would arm it early.
  logic [DOMAINS-1:0] domain_clock;
  logic [DOMAINS-1:0] domain_rst_n;

  assign domain_clock = {moraine_fmt.rc_gclk, moraine_fmt.cpu_gclk, moraine_fmt.core_gclk};
  assign domain_rst_n = {moraine_fmt.rc_rst_n_rc, moraine_fmt.cpu_rst_n_cpu, moraine_fmt.core_rst_n_core};

  // DOMAIN OF THE GATE
  // A domain stays a candidate while every edge of clk falls on an edge of the
  // same direction of its clock. Each edge is compared half a cycle later, so
  // the order of processes within a time step does not matter. cpu_clk rises
  // on core_clk edges, which its falling edges tell apart.
  realtime            domain_rise [DOMAINS];
  realtime            domain_fall [DOMAINS];
  realtime            clock_rise = -1.0;
  realtime            clock_fall = -1.0;
  logic [DOMAINS-1:0] candidate = '1;
  int                 compared = 0;
  bit                 settled = 1'b0;
  bit                 lost = 1'b0;

  for (genvar domain = 0; domain < DOMAINS; domain++) begin : g_domain
    initial begin
      domain_rise[domain] = -1.0;
      domain_fall[domain] = -1.0;
      while (!settled) begin
        @(domain_clock[domain]);
        if ($realtime > 0.0 && domain_clock[domain] === 1'b1)
          domain_rise[domain] = $realtime;
        else if ($realtime > 0.0 && domain_clock[domain] === 1'b0)
          domain_fall[domain] = $realtime;
      end
    end
  end

  always @(negedge clk) begin
    if (!settled && clock_rise > 0.0) begin
      for (int domain = 0; domain < DOMAINS; domain++)
        if (domain_rise[domain] != clock_rise)
          candidate[domain] = 1'b0;
      clock_fall = $realtime;
    end
  end

  // ENABLE CHECK
  // Armed while every candidate domain's reset, once asserted, is released.
  // Before its first assertion the registers still hold their start state.
  logic [DOMAINS-1:0] reset_seen = '0;
  bit                 armed;
  int                 checked_edges = 0;
  int                 unknown_edges = 0;

  always @(posedge clk) begin
    if (!settled && clock_fall > 0.0) begin
      for (int domain = 0; domain < DOMAINS; domain++)
        if (domain_fall[domain] != clock_fall)
          candidate[domain] = 1'b0;
      compared++;
      if (compared >= SETTLE_CYCLES && $countones(candidate) == 1)
        settled = 1'b1;
    end
    if ($realtime > 0.0)
      clock_rise = $realtime;

    if (candidate == '0 && !lost) begin
      lost = 1'b1;
      $error("clock gate check: the clock of %m follows none of core_clk, cpu_clk and rc_clk");
    end

    armed = candidate != '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (domain_rst_n[domain] === 1'b0)
        reset_seen[domain] = 1'b1;
      if (candidate[domain] && !(reset_seen[domain] && domain_rst_n[domain] === 1'b1))
        armed = 1'b0;
    end

    if (armed) begin
      checked_edges++;
      if ($isunknown({enable, test_enable})) begin
        unknown_edges++;
        if (unknown_edges == 1)
          $error("clock gate enable unknown: %m on %s, enable %b, test_enable %b", domain_names(candidate),
                 enable, test_enable);
      end
    end
  end

  // A gate that was never checked is a check that did not run
  final begin
    if (unknown_edges > 1)
      $display("clock gate check: %m: enable unknown at %0d of %0d rising edges", unknown_edges, checked_edges);
    if (checked_edges == 0)
      $error("clock gate check: %m was never checked, no released reset of %s", domain_names(candidate));
  end

endmodule

bind fmt_clock_gate clock_gate_check u_enable_check (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
