// Six track-buffer banks behind one shared write launch stage and one registered read path.
module fmt_track_buffer (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // staging writes (write mode)
  input  logic        stage_write_valid,
  input  logic [2:0]  stage_write_bank,
  input  logic [8:0]  stage_write_addr,
  input  logic [63:0] stage_write_data,

  // record writes (read mode)
  input  logic        record_write_valid,
  input  logic [2:0]  record_write_bank,
  input  logic [8:0]  record_write_addr,
  input  logic [63:0] record_write_data,

  // drain reads (write mode)
  input  logic        drain_read_valid,
  input  logic [2:0]  drain_read_bank,
  input  logic [8:0]  drain_read_addr,

  // release reads (read mode)
  input  logic        release_read_valid,
  input  logic [2:0]  release_read_bank,
  input  logic [8:0]  release_read_addr,

  // read data, four cycles after the cycle of the request
  output logic        read_data_valid,
  output logic [63:0] read_data
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  localparam int BANKS = 6;

  // WRITE LAUNCH STAGE
  // One register stage drives the whole bus; the banks take it without a
  // register at their pins, so the bus route counts towards macro input hold.
  logic [BANKS-1:0] write_select;
  logic [8:0]       write_addr;
  logic [63:0]      write_data;
  logic             write_valid;
  logic [2:0]       write_bank;

  assign write_valid = stage_write_valid || record_write_valid;
  assign write_bank = stage_write_valid ? stage_write_bank : record_write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        write_select[bank] <= write_valid && (write_bank == 3'(bank));
      end
    end
  end

  logic write_clk;

  fmt_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_addr <= stage_write_valid ? stage_write_addr : record_write_addr;
    write_data <= stage_write_valid ? stage_write_data : record_write_data;
  end

  // READ LAUNCH STAGE
  logic [BANKS-1:0] read_select;
  logic [8:0]       read_addr;
  logic             read_valid;
  logic [2:0]       read_bank;

  assign read_valid = drain_read_valid || release_read_valid;
  assign read_bank = drain_read_valid ? drain_read_bank : release_read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        read_select[bank] <= read_valid && (read_bank == 3'(bank));
      end
    end
  end

  logic read_clk;

  fmt_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (test_enable),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_addr <= drain_read_valid ? drain_read_addr : release_read_addr;
  end

  // BANKS
  // A bank is written or read by one direction at a time, so a write and a
  // read never meet on one bank; the write would win.
  logic [BANKS-1:0] read_taken;
  logic [63:0]      bank_data [BANKS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken <= '0;
    end else begin
      read_taken <= read_select & ~write_select;
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [63:0] macro_data;
    /* verilator lint_off MULTIDRIVEN */
    logic [63:0] pin_data;               // four slices under four gated clocks
    /* verilator lint_on MULTIDRIVEN */

    fmt_sram_sp_512x64 u_sram (
      .clk    (clk),
      .enable (write_select[bank] || read_select[bank]),
      .write  (write_select[bank]),
      .addr   (write_select[bank] ? write_addr : read_addr),
      .wdata  (write_data),
      .rdata  (macro_data)
    );

    // READ DATA BESIDE THE MACRO
    // The output pins spread over 760 um, so each 16 of them along the edge
    // take a gate of their own, all with the same enable.
    for (genvar slice = 0; slice < 4; slice++) begin : g_pin
      logic pin_clk;

      fmt_clock_gate u_gate (
        .clk         (clk),
        .enable      (read_taken[bank]),
        .test_enable (test_enable),
        .gclk        (pin_clk)
      );

      always_ff @(posedge pin_clk) begin
        pin_data[16*slice +: 16] <= macro_data[16*slice +: 16];
      end
    end

    assign bank_data[bank] = pin_data;
  end

  // TRANSPORT STAGE
  logic        pin_valid;
  logic [2:0]  pin_bank;
  logic [63:0] selected_data;
  logic        pin_bank_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= |read_taken;
    end
  end

  fmt_clock_gate u_pin_bank_gate (
    .clk         (clk),
    .enable      (|read_taken || in_reset),
    .test_enable (test_enable),
    .gclk        (pin_bank_clk)
  );

  always_ff @(posedge pin_bank_clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_bank <= '0;
    end else begin
      pin_bank <= '0;
      for (int bank = 1; bank < BANKS; bank++) begin
        if (read_taken[bank]) begin
          pin_bank <= 3'(bank);
        end
      end
    end
  end

  always_comb begin
    selected_data = bank_data[0];
    for (int bank = 1; bank < BANKS; bank++) begin
      if (pin_bank == 3'(bank)) begin
        selected_data = bank_data[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= pin_valid;
    end
  end

  logic read_data_clk;

  fmt_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (pin_valid),
    .test_enable (test_enable),
    .gclk        (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= selected_data;
  end

endmodule
