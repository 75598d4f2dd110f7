// Write mode and band-read mode of the block, and the status that spans both directions.
module fmt_mode_ctrl (
  input  logic       clk,
  input  logic       test_enable,
  input  logic       rst_n,

  // control from the register file
  input  logic       ctl_write_enable,
  input  logic       ctl_band_read,

  // write direction
  input  logic       bm_wr_ready,         // a first word may be on offer
  input  logic       sector_busy,
  input  logic       write_busy,
  input  logic [2:0] write_banks,

  // read direction
  input  logic       band_done,
  input  logic [2:0] read_banks,

  // mode
  output logic       read_mode,
  output logic       intake_open,

  // status and events
  output logic       stat_read_mode,
  output logic       stat_write_idle,
  output logic [2:0] stat_banks,
  output logic       ev_read_ready,
  output logic       ev_band_done
);

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  typedef enum logic [1:0] {
    MODE_WRITE   = 2'd0,
    MODE_CLOSING = 2'd1,                  // intake closed, staged sectors draining
    MODE_READ    = 2'd2
  } mode_t;

  mode_t mode;
  logic  armed;                           // BAND_READ seen at 0 in write mode since the last band started
  logic  write_idle;
  logic  start_band;
  logic  read_ready;
  logic  leave_read;
  logic  mode_change;
  mode_t mode_next;
  logic  mode_clk;

  assign write_idle = !sector_busy && !write_busy;
  assign start_band = (mode == MODE_WRITE) && ctl_band_read && armed;

  // an offer of a first word may still be answered in the next cycle
  assign read_ready = (mode == MODE_CLOSING) && write_idle && !bm_wr_ready && !intake_open;
  assign leave_read = (mode != MODE_WRITE) && (mode != MODE_CLOSING) && band_done;
  assign mode_change = start_band || read_ready || leave_read;

  always_comb begin
    if (start_band) begin
      mode_next = MODE_CLOSING;
    end else if (read_ready) begin
      mode_next = MODE_READ;
    end else begin
      mode_next = MODE_WRITE;
    end
  end

  // MODE
  fmt_clock_gate u_mode_gate (
    .clk         (clk),
    .enable      (mode_change || in_reset),
    .test_enable (test_enable),
    .gclk        (mode_clk)
  );

  always_ff @(posedge mode_clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_WRITE;
    end else begin
      mode <= mode_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
      intake_open <= 1'b0;
      ev_read_ready <= 1'b0;
      ev_band_done <= 1'b0;
    end else begin
      if (read_ready) begin
        ev_read_ready <= !ev_read_ready;
      end

      if (leave_read) begin
        ev_band_done <= !ev_band_done;
      end

      // A BAND_READ of 0 during a band read does not arm, since a write of 1
      // that follows it before band done is absorbed by band done's clear.
      if (!ctl_band_read && (mode == MODE_WRITE)) begin
        armed <= 1'b1;
      end else if (start_band) begin
        armed <= 1'b0;
      end

      intake_open <= (mode == MODE_WRITE) && !start_band && ctl_write_enable;
    end
  end

  assign read_mode = (mode == MODE_READ);

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_read_mode <= 1'b0;
      stat_write_idle <= 1'b1;
      stat_banks <= '0;
    end else begin
      stat_read_mode <= read_mode;
      stat_write_idle <= write_idle;
      stat_banks <= write_banks + read_banks;
    end
  end

endmodule
