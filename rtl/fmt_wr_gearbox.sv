// Splits each 64-bit record entry into 16-bit transfers for the write elastic buffer.
module fmt_wr_gearbox (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        rst_n,

  // entries from the tx sequencer
  input  logic        gear_valid,
  input  logic [63:0] gear_data,
  input  logic        gear_half,         // two transfers from bits [63:32]
  input  logic        gear_first,
  input  logic        gear_last,
  output logic        gear_pop,
  input  logic        gear_flush,

  // write elastic buffer, core side
  output logic        wr_valid,
  output logic [15:0] wr_data,
  output logic        wr_first,
  output logic        wr_last,
  input  logic        wr_ready
);

  localparam int DEPTH = 4;

  // ENTRY QUEUE
  // The tx sequencer never sends more entries than there are places.
  logic [63:0]      queue_data  [DEPTH];
  logic [DEPTH-1:0] queue_half;
  logic [DEPTH-1:0] queue_first;
  logic [DEPTH-1:0] queue_last;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_nonempty;

  assign queue_nonempty = (queue_count != '0);

  always_ff @(posedge clk) begin
    if (gear_valid) begin
      queue_data[queue_write] <= gear_data;
      queue_half[queue_write] <= gear_half;
      queue_first[queue_write] <= gear_first;
      queue_last[queue_write] <= gear_last;
    end
  end

  // TRANSFERS
  // Bits [63:48] go first.
  logic [1:0]  phase;
  logic        final_phase;
  logic [63:0] head_data;

  assign head_data = queue_data[queue_read];
  assign final_phase = queue_half[queue_read] ? (phase == 2'd1) : (phase == 2'd3);
  assign wr_valid = queue_nonempty && wr_ready && !gear_flush;
  assign wr_first = wr_valid && queue_first[queue_read] && (phase == 2'd0);
  assign wr_last = wr_valid && queue_last[queue_read] && final_phase;
  assign gear_pop = wr_valid && final_phase;

  always_comb begin
    case (phase)
      2'd0:    wr_data = head_data[63:48];
      2'd1:    wr_data = head_data[47:32];
      2'd2:    wr_data = head_data[31:16];
      default: wr_data = head_data[15:0];
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      phase <= '0;
    end else if (gear_flush) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      phase <= '0;
    end else begin
      if (gear_valid) begin
        queue_write <= queue_write + 1'b1;
      end

      if (gear_pop) begin
        queue_read <= queue_read + 1'b1;
      end

      if (gear_valid && !gear_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (!gear_valid && gear_pop) begin
        queue_count <= queue_count - 1'b1;
      end

      if (gear_pop) begin
        phase <= '0;
      end else if (wr_valid) begin
        phase <= phase + 1'b1;
      end
    end
  end

endmodule
