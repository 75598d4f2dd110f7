// NRZ transmit port that presents the write buffer's records to the read channel.
module fmt_nrz_tx (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rc_rst_n,
  input  logic        core_rst_n,

  // WRITE BUFFER STREAM
  input  logic        stream_valid,
  input  logic [15:0] stream_data,
  input  logic        stream_first,
  output logic        stream_ready,
  output logic        stream_taken,

  // PINS
  output logic        nrz_tx_valid,
  output logic        nrz_tx_start,
  output logic [15:0] nrz_tx_data,
  input  logic        nrz_tx_ready
);

  logic rst_n;
  logic load;

  assign rst_n = rc_rst_n & core_rst_n;

  // The gates of registers with a reset also open while the reset is held. A
  // simulator whose reset starts low, with no falling edge, still clears them.
  logic in_reset;

  assign in_reset = !rst_n;

  // The ready pin drives the output registers' enables and the taken pulse
  // directly, since a transfer happens on the same edge that sees it, and a
  // registered copy would come a cycle late.
  assign stream_ready = ~nrz_tx_valid | nrz_tx_ready;
  assign stream_taken = nrz_tx_valid & nrz_tx_ready;
  assign load = stream_ready & stream_valid;

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrz_tx_valid <= 1'b0;
    end else if (stream_ready) begin
      nrz_tx_valid <= stream_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nrz_tx_start <= 1'b0;
    end else if (load) begin
      nrz_tx_start <= stream_first;
    end
  end

  // The data gate's enable reads the nrz_tx_ready pin directly, so the pin's input
  // delay meets the gate's early clock there.
  logic data_clk;

  fmt_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load || in_reset),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      nrz_tx_data <= '0;
    end else begin
      nrz_tx_data <= stream_data;
    end
  end

endmodule
