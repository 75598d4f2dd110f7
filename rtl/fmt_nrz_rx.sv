// NRZ receive port that frames the read channel's records into the read buffer.
module fmt_nrz_rx #(
  parameter int RECORD_TRANSFERS = 2058,
  parameter int IDLE_LIMIT       = 64
) (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rc_rst_n,
  input  logic        core_rst_n,
  input  logic        rc_rst_n_early,    // one edge ahead of rc_rst_n
  input  logic        core_rst_n_early,  // one edge ahead of core_rst_n

  // PINS
  input  logic        nrz_rx_valid,
  input  logic        nrz_rx_start,
  input  logic [15:0] nrz_rx_data,
  output logic        nrz_rx_ready,

  // READ BUFFER WRITE SIDE
  output logic        write_valid,
  output logic [15:0] write_data,
  output logic        write_first,
  output logic        write_last,
  output logic        write_end,
  output logic        write_error,
  input  logic        write_room,
  input  logic        write_mark_room,
  input  logic        write_active,
  input  logic        slot_ready
);

  logic rst_n;
  logic ready_rst_n;

  assign rst_n = rc_rst_n & core_rst_n;
  assign ready_rst_n = rc_rst_n_early & core_rst_n_early;

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // PIN REGISTERS
  logic        valid_held;
  logic        start_held;
  logic [15:0] data_held;
  logic        ready_previous;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_held <= 1'b0;
      start_held <= 1'b0;
      data_held <= '0;
      ready_previous <= 1'b0;
    end else begin
      valid_held <= nrz_rx_valid;
      start_held <= nrz_rx_start;
      data_held <= nrz_rx_data;
      ready_previous <= nrz_rx_ready;
    end
  end

  // RECORD STATE
  logic        in_record;
  logic [11:0] count;
  logic [5:0]  idle;
  logic        record_error;
  logic        waiting_low;

  // TRANSFER CLASSES
  logic start_seen;
  logic start_accepted;
  logic start_refused;
  logic inside_transfer;
  logic last_transfer;
  logic idle_timeout;
  logic transfer_lost;

  // A start counts only if the read channel saw nrz_rx_ready high with it.
  assign start_seen = valid_held & start_held;
  assign start_accepted = start_seen & ready_previous & ~waiting_low & write_mark_room;
  assign start_refused = start_seen & ~start_accepted;
  assign inside_transfer = valid_held & ~start_held & in_record;
  assign last_transfer = inside_transfer & (count == 12'(RECORD_TRANSFERS - 1));
  assign idle_timeout = ~valid_held & in_record & (idle == 6'(IDLE_LIMIT - 1));
  assign transfer_lost = (start_accepted | inside_transfer) & ~write_room;

  // READ BUFFER WRITE
  assign write_valid = (start_accepted | inside_transfer) & write_room;
  assign write_data = data_held;
  assign write_first = start_accepted;
  assign write_last = last_transfer;
  assign write_end = (start_seen & in_record) | idle_timeout;
  assign write_error = record_error | (last_transfer & transfer_lost);

  // TRANSFER COUNT
  // A start and a last transfer never come with a transfer inside the record.
  logic count_clk;

  fmt_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (start_accepted | (inside_transfer & ~last_transfer) || in_reset),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start_accepted) begin
      count <= 12'd1;
    end else begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_record <= 1'b0;
      idle <= '0;
      record_error <= 1'b0;
    end else begin
      if (start_accepted) begin
        in_record <= 1'b1;
        record_error <= transfer_lost;
      end else if (start_refused || last_transfer || idle_timeout) begin
        in_record <= 1'b0;
      end else if (inside_transfer) begin
        record_error <= record_error | transfer_lost;
      end

      if (valid_held || !in_record) begin
        idle <= '0;
      end else begin
        idle <= idle + 1'b1;
      end
    end
  end

  // READY
  // After a start, nrz_rx_ready waits for the core side to drop its slot and raise it again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting_low <= 1'b0;
    end else if (start_accepted) begin
      waiting_low <= 1'b1;
    end else if (!slot_ready) begin
      waiting_low <= 1'b0;
    end
  end

  // nrz_rx_ready clears one edge before the port, so that the transfer taken at
  // that edge is still written into the buffer.
  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      nrz_rx_ready <= 1'b0;
    end else begin
      nrz_rx_ready <= write_active & write_mark_room & slot_ready & ~waiting_low & ~start_accepted;
    end
  end

endmodule
