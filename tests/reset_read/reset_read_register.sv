module reset_read_register #(
  parameter string NAME = "register"
) (
  input  logic clk,
  input  logic rst_n,                      // reset of the registers with a reset on the same gate
  input  logic load,                       // the gate's enable without its reset term
  input  logic load_written,               // the loaded value does not come from a reset-time load
  input  logic read,                       // the reading condition, sampled at the same edge
  input  int   log_file,                   // counts of the run, 0 for none
  output logic written
);

  // WRITTEN SINCE RESET
  // A load while the reset is held, the releasing edge included, leaves the
  // register unwritten: its value is whatever the data input showed then.
  int resets = 0;
  int loads = 0;
  int reads = 0;
  int early_reads = 0;
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    resets++;
  end

  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      written <= 1'b0;
      reset_seen = reset_seen || rst_n === 1'b0;
    end else if (reset_seen) begin
      if (read === 1'b1) begin
        reads++;
        if (!written) begin
          early_reads++;
          if (early_reads == 1)
            $error("reset read: %s read before its first load after reset (load %b, read %b)", NAME, load, read);
        end
      end else if (read !== 1'b0) begin
        $error("reset read: %s has an unknown reading condition", NAME);
      end
      if (load === 1'b1)
        loads++;
      if (load === 1'b1 && load_written === 1'b1)
        written <= 1'b1;
      else if (load === 1'b1)
        written <= 1'b0;
    end
  end

  initial written = 1'b0;

  // One line a run into the file of the run, which the summary adds up
  final begin
    if (log_file != 0)
      $fdisplay(log_file, "%s | %0d | %0d | %0d | %0d", NAME, reads, loads, resets, early_reads);
  end

endmodule
