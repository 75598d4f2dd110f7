// Test clock selection and reset synchronisation for every clock domain.
module fmt_clock_reset (
  input  logic core_clk,
  input  logic cpu_clk,
  input  logic rc_clk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic cpu_rst_n,
  input  logic rc_rst_n,
  input  logic scan_mode,
  output logic core_gclk,
  output logic cpu_gclk,
  output logic rc_gclk,
  output logic core_rst_n_core,
  output logic rc_rst_n_core,
  output logic rc_rst_n_rc,
  output logic core_rst_n_rc,
  output logic rc_rst_n_rc_late,
  output logic core_rst_n_rc_late,
  output logic cpu_rst_n_cpu,
  output logic cpu_rst_n_fields,
  output logic core_rst_n_raw
);

  // CLOCK MUXES
  fmt_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_gclk)
  );

  fmt_clock_mux u_cpu_clock_mux (
    .clk_func (cpu_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (cpu_gclk)
  );

  fmt_clock_mux u_rc_clock_mux (
    .clk_func (rc_clk),
    .clk_test (scan_clk),
    .select   (scan_mode),
    .clk_out  (rc_gclk)
  );

  // CORE CLOCK RESETS
  fmt_reset_sync u_core_reset_core (
    .clk       (core_gclk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_core)
  );

  fmt_reset_sync u_rc_reset_core (
    .clk       (core_gclk),
    .rst_n_pin (rc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rc_rst_n_core)
  );

  // RC CLOCK RESETS
  fmt_reset_sync u_rc_reset_rc (
    .clk       (rc_gclk),
    .rst_n_pin (rc_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (rc_rst_n_rc)
  );

  fmt_reset_sync u_core_reset_rc (
    .clk       (rc_gclk),
    .rst_n_pin (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_rc)
  );

  // READ PORT RESETS
  // The read port and the read buffer's writing end take their rc_clk resets one
  // edge after nrz_rx_ready falls, so that a first transfer taken with ready high
  // still reaches the buffer. Both come from the same synchronisers as the others.
  logic rc_rst_n_rc_held;
  logic core_rst_n_rc_held;

  always_ff @(posedge rc_gclk) begin
    rc_rst_n_rc_held <= rc_rst_n_rc;
    core_rst_n_rc_held <= core_rst_n_rc;
  end

  assign rc_rst_n_rc_late = scan_mode ? rc_rst_n : rc_rst_n_rc_held;
  assign core_rst_n_rc_late = scan_mode ? core_rst_n : core_rst_n_rc_held;

  // CPU CLOCK RESET
  fmt_reset_sync u_cpu_reset_cpu (
    .clk       (cpu_gclk),
    .rst_n_pin (cpu_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (cpu_rst_n_cpu)
  );

  // FORMAT AND BAND_SEQ RESET
  // Revision 3 clears FORMAT and BAND_SEQ two cpu_clk edges after the rest of the
  // register file, once write intake has closed, so that a sector whose word 0 the
  // framer took as the reset fell still gets the fields that firmware wrote. The
  // two flops count the edges since cpu_rst_n_cpu fell. They are held clear while
  // cpu_rst_n_cpu is high, so the fields' reset is released with the rest of the
  // register file and needs no edge to end. In scan_mode the pin drives it, as it
  // drives cpu_rst_n_cpu.
  logic       cpu_rst_cpu;
  logic [1:0] cpu_fields_delay;

  assign cpu_rst_cpu = !cpu_rst_n_cpu;

  always_ff @(posedge cpu_gclk or negedge cpu_rst_cpu) begin
    if (!cpu_rst_cpu) begin
      cpu_fields_delay <= 2'b00;
    end else begin
      cpu_fields_delay <= {cpu_fields_delay[0], 1'b1};
    end
  end

  assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[1];

  // Only the bc_full port register takes the raw pin, as its asynchronous set.
  assign core_rst_n_raw = core_rst_n;

endmodule
