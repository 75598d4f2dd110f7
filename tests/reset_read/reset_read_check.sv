module reset_read_check;

  // COUNTS FILE
  // Opened at the start, since the bench's verdict must stay the last line
  // of its log
  int    log_file = 0;
  string folder;
  string test;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "default";
    if ($value$plusargs("reset_read_dir=%s", folder)) begin
      log_file = $fopen({folder, "/", test, ".counts"}, "w");
      if (log_file == 0)
        $error("reset read: cannot write %s/%s.counts", folder, test);
    end
  end

  // CHECKER DESCRIPTOR
  // Loaded when a record is taken, read when it closes. The verdict registers
  // take their values from it, so they are written only if it was.
  logic descriptor_written;

  reset_read_register #(.NAME("u_checker descriptor")) u_descriptor (
    .clk          (moraine_fmt.u_checker.clk),
    .rst_n        (moraine_fmt.u_checker.rst_n),
    .load         (moraine_fmt.u_checker.take),
    .load_written (1'b1),
    .read         (moraine_fmt.u_checker.close),
    .log_file     (log_file),
    .written      (descriptor_written)
  );

  // CHECKER VERDICT
  // The status write-back reads check_index and check_entry when granted,
  // and the buffer manager reads the verdict port while bm_vd_valid is high.
  logic check_written;
  logic port_written;

  reset_read_register #(.NAME("u_checker check_index, check_entry")) u_check (
    .clk          (moraine_fmt.u_checker.clk),
    .rst_n        (moraine_fmt.u_checker.rst_n),
    .load         (moraine_fmt.u_checker.close),
    .load_written (descriptor_written),
    .read         (moraine_fmt.u_checker.check_req && moraine_fmt.u_checker.check_grant),
    .log_file     (log_file),
    .written      (check_written)
  );

  reset_read_register #(.NAME("u_checker bm_vd_index, bm_vd_misdirected, bm_vd_crc_error")) u_verdict_port (
    .clk          (moraine_fmt.u_checker.clk),
    .rst_n        (moraine_fmt.u_checker.rst_n),
    .load         (moraine_fmt.u_checker.close),
    .load_written (descriptor_written),
    .read         (moraine_fmt.u_checker.bm_vd_valid),
    .log_file     (log_file),
    .written      (port_written)
  );

  // FRAMER WORD 0
  // Fed to the CRC two cycles after the first word, behind both header words.
  logic word0_written;

  reset_read_register #(.NAME("u_framer word0_hold")) u_word0 (
    .clk          (moraine_fmt.u_framer.clk),
    .rst_n        (moraine_fmt.u_framer.rst_n),
    .load         (moraine_fmt.u_framer.word_first),
    .load_written (1'b1),
    .read         (moraine_fmt.u_framer.feed_word0 && !moraine_fmt.u_framer.word_first
                   && !moraine_fmt.u_framer.feed_header1),
    .log_file     (log_file),
    .written      (word0_written)
  );

  // READ GEARBOX LANES
  // gathered shifts by one transfer at each accept, so each 16-bit lane is
  // written once the lane below it was. A word reads all three lanes at the
  // fourth transfer of a group, the CRC reads the lowest at the 2,058th.
  logic [2:0]  lane_written;
  logic        accept;
  logic [11:0] this_transfer;

  assign accept = moraine_fmt.u_rd_gearbox.accept;
  assign this_transfer = moraine_fmt.u_rd_gearbox.this_transfer;

  reset_read_register #(.NAME("u_rd_gearbox gathered[15:0]")) u_lane_0 (
    .clk          (moraine_fmt.u_rd_gearbox.clk),
    .rst_n        (moraine_fmt.u_rd_gearbox.rst_n),
    .load         (accept),
    .load_written (1'b1),
    .read         (accept && ((this_transfer[1:0] == 2'd3 && this_transfer < 12'd2056) || this_transfer == 12'd2057)),
    .log_file     (log_file),
    .written      (lane_written[0])
  );

  for (genvar lane = 1; lane < 3; lane++) begin : g_lane
    reset_read_register #(.NAME($sformatf("u_rd_gearbox gathered[%0d:%0d]", 16 * lane + 15, 16 * lane))) u_lane (
      .clk          (moraine_fmt.u_rd_gearbox.clk),
      .rst_n        (moraine_fmt.u_rd_gearbox.rst_n),
      .load         (accept),
      .load_written (lane_written[lane-1]),
      .read         (accept && this_transfer[1:0] == 2'd3 && this_transfer < 12'd2056),
      .log_file     (log_file),
    .written      (lane_written[lane])
    );
  end

  // INGRESS LOOKUP LBA
  // The hazard tracker registers its compare, and the hit is used while
  // lookup_armed is high, so the LBA is read at every edge that leaves
  // lookup_armed high.
  logic lookup_written;

  reset_read_register #(.NAME("u_wr_ingress lookup_lba")) u_lookup_lba (
    .clk          (moraine_fmt.u_wr_ingress.clk),
    .rst_n        (moraine_fmt.u_wr_ingress.rst_n),
    .load         (moraine_fmt.u_wr_ingress.word_first),
    .load_written (1'b1),
    .read         (moraine_fmt.u_wr_ingress.lookup_started
                   || (moraine_fmt.u_wr_ingress.lookup_armed && !moraine_fmt.u_wr_ingress.pass)),
    .log_file     (log_file),
    .written      (lookup_written)
  );

  // ELASTIC BUFFER MACRO WRITE STAGE
  // Address and data are read by the macro when its write enable is high.
  logic write_buffer_written;
  logic read_buffer_written;

  reset_read_register #(.NAME("u_ebw macro_write_addr, macro_write_data")) u_write_buffer (
    .clk          (moraine_fmt.u_ebw.write_clk),
    .rst_n        (moraine_fmt.u_ebw.write_clear_n),
    .load         (moraine_fmt.u_ebw.write_take),
    .load_written (1'b1),
    .read         (moraine_fmt.u_ebw.macro_write_enable),
    .log_file     (log_file),
    .written      (write_buffer_written)
  );

  reset_read_register #(.NAME("u_ebr macro_write_addr, macro_write_data")) u_read_buffer (
    .clk          (moraine_fmt.u_ebr.write_clk),
    .rst_n        (moraine_fmt.u_ebr.write_clear_n),
    .load         (moraine_fmt.u_ebr.write_take),
    .load_written (1'b1),
    .read         (moraine_fmt.u_ebr.macro_write_enable),
    .log_file     (log_file),
    .written      (read_buffer_written)
  );

endmodule

bind moraine_fmt reset_read_check u_reset_read_check ();
