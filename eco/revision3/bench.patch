--- a/tb/moraine_fmt_tb.sv
+++ b/tb/moraine_fmt_tb.sv
@@ -11,7 +11,7 @@
   real core_period = 8.51;
   real rc_period = 12.5;
   real watchdog_ns = 2.5e6;
-  // revision 1's ID is expected only where the bench runs on release 1.4's RTL as its bad case
+  // an earlier revision's ID is expected only where the bench runs on an earlier release's RTL as a bad case
   logic [31:0] id_expected = ID_VALUE;
   bit core_stopped = 1'b0;
   bit rc_stopped = 1'b0;
@@ -337,6 +337,10 @@
     real end_time;
     bit overwritten;
     logic [63:0] overwritten_value;
+    string fields_source;       // which firmware writes the header fields come from
+    bit fields_sent;
+    logic [15:0] sent_format;
+    logic [7:0] sent_band_seq;
   } sector_t;
 
   sector_t sectors[$];
@@ -349,6 +353,28 @@
   logic [7:0] band_seq_previous = 8'h00;
   longint config_settle_edge = 0;
 
+  // WRITE INTAKE AFTER CPU RESET
+  // CTRL.WRITE_ENABLE returns to 0 at the cpu_clk edge C where the cpu reset synchroniser's last stage falls,
+  // the third cpu_clk edge that samples the pin low. A word 0 taken at C, C+1 or C+2 still gets the header
+  // fields that firmware wrote before the reset, and none is taken from C+3 on until firmware writes
+  // WRITE_ENABLE 1, after FORMAT and BAND_SEQ. The write lands at the edge where reg_ack rises, and the bench
+  // samples reg_ack at the next cpu_clk edge, two core_clk edges later. intake_open and bm_wr_ready follow one
+  // edge each, so a word 0 offered before the write is taken at the first core_clk edge after the one that
+  // samples reg_ack.
+  localparam int INTAKE_OPEN_EDGES = 1;
+  bit intake_closed = 1'b0;
+  longint intake_closed_edge = 0;
+  longint cpu_stage_edge = 0;       // C
+  longint intake_write_edge = 0;    // core_clk edge that sampled reg_ack of the CTRL write
+  longint intake_first_word = -1;   // edge of the first word 0 after that write
+  string fields_source = "as written at power-up";
+  int cpu_reset_count = 0;
+
+  // A core_clk edge named from C, such as C+2
+  function automatic string edge_name(longint offset);
+    return $sformatf("C%s%0d", (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
+  endfunction
+
   longint write_first_edges[$];
   int write_word = 0;
   logic [31:0] write_active_tag;
@@ -638,6 +664,15 @@
       end
     if (bm_wr_lba !== write_active_lba)
       fail($sformatf("bench sampled LBA %0h for a sector offered with %0h", bm_wr_lba, write_active_lba));
+    if (intake_closed && core_edge >= intake_closed_edge)
+      fail($sformatf("word 0 of sector %0h taken at core_clk edge %s of a cpu reset, before CTRL.WRITE_ENABLE was written 1",
+                     bm_wr_lba, edge_name(core_edge - cpu_stage_edge)));
+    if (intake_first_word < 0)
+      intake_first_word = core_edge;
+    sector.fields_source = fields_source;
+    sector.fields_sent = 1'b0;
+    sector.sent_format = '0;
+    sector.sent_band_seq = '0;
     sectors.push_back(sector);
     write_first_edges.push_back(core_edge);
     write_taken++;
@@ -931,6 +966,34 @@
            {tx_header[4], tx_header[5], tx_header[6], tx_header[7]} == header1;
   endfunction
 
+  // A record with the LBA and write count of a staged sector that it may be, whose FORMAT or BAND_SEQ differs, is
+  // that sector with the wrong header fields. The scoreboard then takes the headers that the record shows, so that
+  // the checks of its data and of the records after it go on.
+  function automatic int adopt_header_fields();
+    logic [63:0] header0;
+    logic [63:0] header1;
+    header0 = {tx_header[0], tx_header[1], tx_header[2], tx_header[3]};
+    header1 = {tx_header[4], tx_header[5], tx_header[6], tx_header[7]};
+    for (int index = tx_next; index < sectors.size(); index++) begin
+      if (sectors[index].state != SECTOR_STAGED)
+        continue;
+      if (header0[47:0] == sectors[index].lba && header1[63:40] == 24'h0 &&
+          header1[31:0] == sectors[index].header1[31:0]) begin
+        fail($sformatf("record header fields of sector %0h (write count %0d): FORMAT %0h and BAND_SEQ %0h, expected %0h and %0h %s",
+                       sectors[index].lba, header1[31:0], header0[63:48], header1[39:32],
+                       sectors[index].header0[63:48], sectors[index].header1[39:32], sectors[index].fields_source));
+        sectors[index].header0 = header0;
+        sectors[index].header1 = header1;
+        sectors[index].has_alternative = 1'b0;
+        sectors[index].crc = record_crc(header0, header1, sectors[index].tag);
+        return index;
+      end
+      if (!tx_skip_allowed)
+        break;
+    end
+    return -1;
+  endfunction
+
   function automatic void identify_record();
     int found;
     found = -1;
@@ -944,6 +1007,8 @@
       if (!tx_skip_allowed)
         break;
     end
+    if (found < 0)
+      found = adopt_header_fields();
     if (found < 0) begin
       fail($sformatf("record header %0h %0h matches no staged sector (next LBA %0h)",
                      {tx_header[0], tx_header[1], tx_header[2], tx_header[3]},
@@ -958,6 +1023,9 @@
     end
     trace($sformatf("record of sector %0h (write count %0d) on nrz_tx", sectors[found].lba,
                     sectors[found].header1[31:0]));
+    sectors[found].fields_sent = 1'b1;
+    sectors[found].sent_format = tx_header[0];
+    sectors[found].sent_band_seq = tx_header[5][7:0];
     tx_next = found;
     tx_sector = found;
     tx_skip_allowed = 1'b0;
@@ -1187,6 +1255,11 @@
     if (cpu_rst_n !== 1'b1) begin
       cpu_open_edges = 0;
       cpu_closed_edges++;
+      if (cpu_closed_edges == 3) begin
+        cpu_stage_edge = core_edge;
+        intake_closed_edge = core_edge + 3;
+        intake_closed = 1'b1;
+      end
       if (cpu_closed_edges > 4 && (reg_ack !== 1'b0 || reg_irq !== 1'b0))
         fail("reg_ack or reg_irq high during cpu reset");
     end else begin
@@ -1254,6 +1327,11 @@
       end
     end
     register_ack_edge = cpu_edge;
+    if (write && acknowledged && address[7:2] == ADDRESS_CTRL[7:2] && write_data[CTRL_WRITE_ENABLE]) begin
+      intake_closed = 1'b0;
+      intake_write_edge = core_edge;
+      intake_first_word = -1;
+    end
     trace($sformatf("register %s %0h: %0h%s", write ? "write" : "read", address, write ? write_data : read_data,
                     acknowledged ? "" : " (not acknowledged)"));
     reg_req_drive = 1'b0;
@@ -1287,6 +1365,7 @@
     config_settle_edge = core_edge + 100000;
     register_write(ADDRESS_FORMAT, {16'h0, value});
     config_settle_edge = core_edge + 4;
+    fields_source = $sformatf("as written at %0.1f ns", $realtime);
   endtask
 
   task automatic set_band_seq(logic [7:0] value);
@@ -1295,6 +1374,7 @@
     config_settle_edge = core_edge + 100000;
     register_write(ADDRESS_BAND_SEQ, {24'h0, value});
     config_settle_edge = core_edge + 4;
+    fields_source = $sformatf("as written at %0.1f ns", $realtime);
   endtask
 
   // DESCRIPTOR ACCESS
@@ -1810,10 +1890,51 @@
     end
   endfunction
 
+  // FIRMWARE START
+  // After every reset that includes cpu_rst_n, power-up too, firmware writes FORMAT and BAND_SEQ and then CTRL
+  // with WRITE_ENABLE 1, which opens write intake.
+  task automatic open_write_intake();
+    register_write(ADDRESS_FORMAT, {16'h0, format_value});
+    register_write(ADDRESS_BAND_SEQ, {24'h0, band_seq_value});
+    register_write(ADDRESS_CTRL, 32'h1);
+    fields_source = (cpu_reset_count == 0) ? "as written at power-up" : "as written again after a cpu reset";
+  endtask
+
+  // Waits until a word 0 has been offered for the given number of core_clk cycles in a row.
+  task automatic wait_word_offered(int cycles, string what);
+    int offered;
+    int waited;
+    offered = 0;
+    waited = 0;
+    while (offered < cycles && waited < 4000) begin
+      @(posedge core_clk);
+      offered = (bm_wr_valid === 1'b1 && write_word == 0) ? offered + 1 : 0;
+      waited++;
+    end
+    if (offered < cycles)
+      fail($sformatf("%s: no word 0 waiting for the CTRL write", what));
+  endtask
+
+  // A word 0 offered before the CTRL write that opens intake is taken within INTAKE_OPEN_EDGES of its reg_ack.
+  task automatic expect_intake_opened(string what);
+    int waited;
+    waited = 0;
+    while (intake_first_word < 0 && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    if (intake_first_word < 0)
+      fail($sformatf("%s: no word 0 taken within 200 core_clk cycles of the CTRL write", what));
+    else if (intake_first_word > intake_write_edge + INTAKE_OPEN_EDGES)
+      fail($sformatf("%s: bm_wr took word 0 %0d core_clk edges after the edge of the CTRL write's reg_ack (by %0d)",
+                     what, intake_first_word - intake_write_edge, INTAKE_OPEN_EDGES));
+  endtask
+
   // TEST START
 
-  task automatic start_block(bit random_inputs);
+  task automatic start_block(bit random_inputs, bit open_intake = 1'b1);
     logic [31:0] data;
+    longint start_edge;
     scan_mode = 1'b0;
     scan_en = 1'b0;
     if (random_inputs) begin
@@ -1869,6 +1990,15 @@
     core_cycles(4);
     rx_ready_must_be_low = 1'b1;
     register_expect(ADDRESS_ID, id_expected, "ID");
+    if (open_intake) begin
+      start_edge = cpu_edge;
+      open_write_intake();
+      // 13 cpu_clk cycles are 16 rc_clk cycles at 80 MHz, and 8 at 40 MHz, within 8 ps, so the writes take a
+      // whole number of them. Every later event then keeps its phase between the clocks, and the FIGURE lines
+      // measured in ns read as without the writes.
+      while ((cpu_edge - start_edge) % 13 != 0)
+        @(posedge cpu_clk);
+    end
   endtask
 
   // FIGURES
@@ -3028,11 +3158,11 @@
     int first;
     int writes;
     int bands_before;
-    start_block(1'b0);
+    start_block(1'b0, 1'b0);
 
     // reset values
     expect_register(ADDRESS_ID, id_expected, "ID");
-    expect_register(ADDRESS_CTRL, 32'h1, "CTRL reset");
+    expect_register(ADDRESS_CTRL, 32'h0, "CTRL reset");
     expect_register(ADDRESS_STATUS, 32'h2, "STATUS reset");
     expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
     expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
@@ -3052,6 +3182,7 @@
     expect_register(8'h4C, 32'h0, "unmapped 0x4C");
     expect_register(8'hFC, 32'h0, "unmapped 0xFC");
     expect_register(8'h03, id_expected, "ID at byte address 3");
+    open_write_intake();
 
     // read-only registers ignore writes
     register_write(ADDRESS_ID, 32'hFFFF_FFFF);
@@ -3199,12 +3330,11 @@
 
   // RESETS
 
+  // Write intake closes before FORMAT and BAND_SEQ are cleared, and firmware writes them again before it opens
+  // intake, so every sector keeps the fields that firmware wrote.
   function automatic void cpu_reset_view();
-    format_previous = format_value;
-    band_seq_previous = band_seq_value;
-    format_value = FORMAT_RESET;
-    band_seq_value = 8'h00;
-    config_settle_edge = core_edge + 16;
+    cpu_reset_count++;
+    fields_source = $sformatf("as written before the cpu reset at %0.1f ns", $realtime);
   endfunction
 
   task automatic test_reset_core();
@@ -3521,6 +3651,7 @@
     expect_equal("reg_irq after cpu reset", reg_irq, 1'b0);
     irq_expected = '0;
     irq_possible = '0;
+    open_write_intake();
 
     // rc reset alone with no record open: the read buffer's error flag pulses alone, which is no cut
     rc_reset_pulse(5);
@@ -3593,7 +3724,7 @@
     expect_equal("ID read in the first cycle after cpu reset", data, id_expected);
     if (register_ack_edge > release_edge + 14)
       fail($sformatf("register port opened %0d edges after cpu reset", register_ack_edge - release_edge));
-    expect_register(ADDRESS_CTRL, 32'h1, "CTRL after cpu reset");
+    expect_register(ADDRESS_CTRL, 32'h0, "CTRL after cpu reset");
     expect_register(ADDRESS_FORMAT, 32'h4D46, "FORMAT after cpu reset");
     expect_register(ADDRESS_BAND_SEQ, 32'h0, "BAND_SEQ after cpu reset");
     expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cpu reset");
@@ -3603,6 +3734,8 @@
     descriptor_read(20, entry);
     if (entry !== entry_before && entry !== entry_after)
       fail($sformatf("descriptor 20 half written by a cpu reset: %0h", entry));
+    wait_word_offered(40, "after a cpu reset during a descriptor write");
+    open_write_intake();
     wait_until_sent(160);
     check_write_log();
     check_counters();
@@ -3619,6 +3752,7 @@
     cpu_reset_view();
     #(400.0);
     cpu_rst_n = 1'b1;
+    open_write_intake();
     wait_band_done(band_done_count, 120);
     check_band_finished(read_next_index);
     check_read_descriptors(0);
@@ -3626,11 +3760,106 @@
     irq_expected = '0;
     irq_possible = 8'hFF;
     check_interrupts();
+    first_cycle_writes();
+  endtask
+
+  // FIRST OPEN CYCLE AFTER CPU RESET
+
+  // cpu_rst_n alone for 400 ns, falling and rising 2 ns after a cpu_clk edge, with a sector offered from the
+  // middle of the reset if asked. The last count is that of the edge before the rise.
+  task automatic cpu_reset_pulse(output longint release_edge, input bit offer = 1'b0,
+                                 input logic [47:0] lba = 48'h0);
+    @(posedge cpu_clk);
+    #(2.0);
+    cpu_rst_n = 1'b0;
+    cpu_reset_view();
+    #(200.0);
+    if (offer)
+      queue_sector(lba, $urandom);
+    #(200.0);
+    @(posedge cpu_clk);
+    #(2.0);
+    cpu_rst_n = 1'b1;
+    release_edge = cpu_edge;
+  endtask
+
+  // A request raised in the first cycle after the pin rises is held until the port opens, so its reg_ack comes in
+  // the port's first open cycle, as that of an ID read raised the same way. FORMAT and BAND_SEQ are out of reset
+  // by then (RV3-4): a write of either, or of CTRL, accepted in that cycle takes effect.
+  task automatic first_cycle_writes();
+    longint release_edge;
+    longint open_edges;
+    logic [31:0] data;
+    bit acknowledged;
+    int taken_before;
+    wait_until_sent(200);
+
+    // the first open cycle, from an ID read
+    cpu_reset_pulse(release_edge);
+    register_access(1'b0, ADDRESS_ID, 32'h0, data, acknowledged);
+    open_edges = register_ack_edge - release_edge;
+    expect_equal("ID read in the first open cycle after cpu reset", data, id_expected);
+    if (open_edges > 14)
+      fail($sformatf("register port opened %0d edges after cpu reset", open_edges));
+    note($sformatf("first open cycle after cpu reset: reg_ack sampled %0d cpu_clk edges after the pin rose",
+                   open_edges));
+    open_write_intake();
+
+    // FORMAT first
+    cpu_reset_pulse(release_edge);
+    format_previous = format_value;
+    format_value = 16'hF00D;
+    register_access(1'b1, ADDRESS_FORMAT, 32'h0000_F00D, data, acknowledged);
+    expect_equal("cpu_clk edges to the reg_ack of a FORMAT write raised at the release of cpu reset",
+                 register_ack_edge - release_edge, open_edges);
+    fields_source = "as written in the first open cycle after cpu reset";
+    register_expect(ADDRESS_FORMAT, 32'h0000_F00D, "FORMAT written in the first open cycle after cpu reset");
+    register_write(ADDRESS_BAND_SEQ, {24'h0, band_seq_value});
+    register_write(ADDRESS_CTRL, 32'h1);
+    taken_before = write_taken;
+    queue_sector(48'h980, $urandom);
+    wait_sector_taken(taken_before + 1, 10);
+
+    // BAND_SEQ first
+    cpu_reset_pulse(release_edge);
+    band_seq_previous = band_seq_value;
+    band_seq_value = 8'hA5;
+    register_access(1'b1, ADDRESS_BAND_SEQ, 32'h0000_00A5, data, acknowledged);
+    expect_equal("cpu_clk edges to the reg_ack of a BAND_SEQ write raised at the release of cpu reset",
+                 register_ack_edge - release_edge, open_edges);
+    fields_source = "as written in the first open cycle after cpu reset";
+    register_expect(ADDRESS_BAND_SEQ, 32'h0000_00A5, "BAND_SEQ written in the first open cycle after cpu reset");
+    register_write(ADDRESS_FORMAT, {16'h0, format_value});
+    register_write(ADDRESS_CTRL, 32'h1);
+    taken_before = write_taken;
+    queue_sector(48'h981, $urandom);
+    wait_sector_taken(taken_before + 1, 10);
+
+    // CTRL first: the sector waiting through the reset takes the reset FORMAT and BAND_SEQ, which shows that
+    // they were cleared, and the firmware writes them only afterwards
+    wait_until_sent(200);
+    cpu_reset_pulse(release_edge, 1'b1, 48'h982);
+    format_previous = format_value;
+    band_seq_previous = band_seq_value;
+    format_value = FORMAT_RESET;
+    band_seq_value = 8'h00;
+    fields_source = "at their reset values, CTRL written first after cpu reset";
+    register_access(1'b1, ADDRESS_CTRL, 32'h0000_0001, data, acknowledged);
+    expect_equal("cpu_clk edges to the reg_ack of a CTRL write raised at the release of cpu reset",
+                 register_ack_edge - release_edge, open_edges);
+    expect_intake_opened("CTRL written in the first open cycle after cpu reset");
+    register_expect(ADDRESS_CTRL, 32'h1, "CTRL written in the first open cycle after cpu reset");
+    wait_write_idle();
+    set_format(16'hF00D);
+    set_band_seq(8'hA5);
+    queue_sector(48'h983, $urandom);
+    wait_until_sent(200);
+    check_write_log();
+    check_counters();
   endtask
 
   // Asserts all three resets together for their minimum length, then offers on every port at once.
   task automatic reset_everything(real delay_ns, logic [47:0] next_lba);
-    longint release_edge;
     logic [31:0] data;
     bit acknowledged;
     #(delay_ns);
@@ -3648,7 +3877,6 @@
     cpu_rst_n = 1'b1;
     rc_rst_n = 1'b1;
     @(posedge core_clk);
-    release_edge = core_edge;
     write_abort = 1'b0;
     rx_abort = 1'b0;
     nrz_rx_valid_drive = 1'b0;
@@ -3659,19 +3887,28 @@
       band_cache_retire();
     join
     expect_equal("ID read right after the resets", data, id_expected);
+    core_cycles(40);
+    expect_equal("sectors taken after the resets before CTRL is written", write_taken, 0);
+    open_write_intake();
+    expect_intake_opened("after the three resets");
     wait_sector_taken(1, 5);
-    if (sectors.size() > 0 && sectors[0].first_edge > release_edge + 8)
-      fail($sformatf("bm_wr opened %0d edges after the resets (by 8)", sectors[0].first_edge - release_edge));
     irq_possible = 8'hFF;
   endtask
 
   task automatic test_reset_all();
     read_record_t band[$];
     int records_before;
-    start_block(1'b1);
+    start_block(1'b1, 1'b0);
 
-    // at successive transfers of a record leaving through the write elastic buffer
+    // at power-up a word 0 offered waits until CTRL is written
     queue_sector(48'hA00, $urandom);
+    core_cycles(100);
+    expect_equal("sectors taken at power-up before CTRL is written", write_taken, 0);
+    register_expect(ADDRESS_CTRL, 32'h0, "CTRL at power-up");
+    open_write_intake();
+    expect_intake_opened("at power-up");
+
+    // at successive transfers of a record leaving through the write elastic buffer
     for (int offset = 0; offset < 6; offset++) begin
       records_before = tx_start_edges.size();
       while (tx_start_edges.size() == records_before)
@@ -4142,6 +4379,140 @@
                    f1_cut_points, f1_refused_points));
   endtask
 
+  // DESIGN REVIEW RV3-1
+
+  // Each point writes FORMAT and BAND_SEQ, offers sector A with word 0 at a planned core_clk edge W and sector B
+  // behind it, and lets cpu_rst_n fall alone so that the cpu reset synchroniser's last stage falls at the cpu_clk
+  // edge C = W - offset. The pin falls 2 ns into the first or the second core_clk cycle of the cpu_clk cycle
+  // before the synchroniser's first edge. After 400 ns the firmware writes new values of FORMAT and BAND_SEQ,
+  // reads CTRL, waits until the next word 0 has been offered for 40 cycles and writes CTRL. A word 0 taken up to
+  // C+2 must carry the values from before the reset, none may be taken from C+3 until the CTRL write, and the
+  // sectors after it must carry the new values. bm_wr_ready is high every other cycle while the port waits for a
+  // word 0, so W has the parity of that toggle, and a sector sent without a reset turns it over.
+  localparam int CPU_SWEEP_FIRST = -4;
+  localparam int CPU_SWEEP_LAST = 4;
+  int cpu_sweep_points = 0;
+  int cpu_sweep_fillers = 0;
+
+  task automatic cpu_sweep_point(int offset, int phase);
+    longint ready_edge;
+    longint cpu_parity;
+    longint word_edge;
+    longint stage_edge;
+    longint fall_edge;
+    int first;
+    logic [15:0] format_before;
+    logic [7:0] band_seq_before;
+    logic [15:0] format_after;
+    logic [7:0] band_seq_after;
+    logic [15:0] format_expected;
+    logic [7:0] band_seq_expected;
+    logic [31:0] data;
+    string label;
+    label = $sformatf("cpu reset sweep, word 0 at %s, pin falling in core_clk cycle %0d", edge_name(offset), phase);
+    format_before = 16'hC000 + 16'(cpu_sweep_points);
+    band_seq_before = 8'h20 + 8'(cpu_sweep_points);
+    format_after = 16'h5000 + 16'(cpu_sweep_points);
+    band_seq_after = 8'h80 + 8'(cpu_sweep_points);
+    set_format(format_before);
+    set_band_seq(band_seq_before);
+
+    // W on the parity of bm_wr_ready and C on a cpu_clk edge
+    for (int filler = 0; ; filler++) begin
+      wait_until_sent(200);
+      do
+        @(posedge core_clk);
+      while (bm_wr_ready !== 1'b1);
+      ready_edge = core_edge;
+      @(posedge cpu_clk);
+      cpu_parity = core_edge;
+      if (((ready_edge - offset - cpu_parity) & 1) == 0)
+        break;
+      if (filler == 2) begin
+        fail($sformatf("%s: bm_wr_ready kept its phase after two sectors", label));
+        return;
+      end
+      queue_sector(48'h0005_0000 + 48'(cpu_sweep_fillers), $urandom);
+      cpu_sweep_fillers++;
+    end
+    word_edge = ready_edge + 16;
+    stage_edge = word_edge - offset;
+    fall_edge = stage_edge - 6 + phase;
+    first = sectors.size();
+    queue_sector(48'h0006_0000 + 48'(2 * cpu_sweep_points), $urandom, word_edge);
+    queue_sector(48'h0006_0001 + 48'(2 * cpu_sweep_points), $urandom);
+
+    // the reset
+    while (core_edge < fall_edge)
+      @(posedge core_clk);
+    #(2.0);
+    cpu_rst_n = 1'b0;
+    cpu_reset_view();
+    #(400.0);
+    cpu_rst_n = 1'b1;
+    if (cpu_stage_edge != stage_edge)
+      fail($sformatf("%s: the synchroniser's last stage fell at core_clk edge %0d, planned at %0d", label,
+                     cpu_stage_edge, stage_edge));
+
+    // the firmware
+    set_format(format_after);
+    set_band_seq(band_seq_after);
+    register_expect(ADDRESS_CTRL, 32'h0, $sformatf("%s: CTRL after the reset", label));
+    wait_word_offered(40, label);
+    register_write(ADDRESS_CTRL, 32'h1);
+    expect_intake_opened(label);
+    wait_until_sent(200);
+
+    // word 0 of A, and the fields of every sector from nrz_tx_data
+    if (sectors.size() < first + 2) begin
+      fail($sformatf("%s: %0d sectors taken, expected A and B", label, sectors.size() - first));
+      return;
+    end
+    if (offset <= 2 && sectors[first].first_edge != word_edge)
+      fail($sformatf("%s: word 0 of A taken at %s, offered at %s", label,
+                     edge_name(sectors[first].first_edge - stage_edge), edge_name(offset)));
+    if (offset > 2 && sectors[first].first_edge <= intake_write_edge)
+      fail($sformatf("%s: word 0 of A taken at %s, before the CTRL write", label,
+                     edge_name(sectors[first].first_edge - stage_edge)));
+    for (int index = first; index < sectors.size(); index++) begin
+      format_expected = (sectors[index].first_edge < intake_write_edge) ? format_before : format_after;
+      band_seq_expected = (sectors[index].first_edge < intake_write_edge) ? band_seq_before : band_seq_after;
+      if (!sectors[index].fields_sent)
+        fail($sformatf("%s: sector %0h not seen on nrz_tx", label, sectors[index].lba));
+      else if (sectors[index].sent_format != format_expected || sectors[index].sent_band_seq != band_seq_expected)
+        fail($sformatf("%s: sector %0h (word 0 at %s) sent with FORMAT %0h and BAND_SEQ %0h, expected %0h and %0h %s",
+                       label, sectors[index].lba, edge_name(sectors[index].first_edge - stage_edge), sectors[index].sent_format,
+                       sectors[index].sent_band_seq, format_expected, band_seq_expected,
+                       (sectors[index].first_edge < intake_write_edge) ? "(written before the reset)" :
+                       "(written after it)"));
+      check_count++;
+    end
+    note($sformatf("%s: A taken at %s %s, B at %s, CTRL reg_ack sampled at %s", label,
+                   edge_name(sectors[first].first_edge - stage_edge),
+                   (sectors[first].first_edge < intake_write_edge) ? "before the reset" : "after the CTRL write",
+                   edge_name(sectors[first + 1].first_edge - stage_edge), edge_name(intake_write_edge - stage_edge)));
+    cpu_sweep_points++;
+  endtask
+
+  task automatic test_cpu_reset_sweep();
+    watchdog_ns = 20.0e6;
+    start_block(1'b0);
+
+    // A failed point leaves the scoreboard behind the block, so the sweep ends there.
+    for (int phase = 0; phase < 2 && error_count == 0; phase++)
+      for (int offset = CPU_SWEEP_FIRST; offset <= CPU_SWEEP_LAST && error_count == 0; offset++) begin
+        cpu_sweep_point(offset, phase);
+        if (error_count > 0)
+          note($sformatf("cpu reset sweep: stopped after the failed point at %s in core_clk cycle %0d",
+                         edge_name(offset), phase));
+      end
+    wait_until_sent(200);
+    check_write_log();
+    check_counters();
+    note($sformatf("cpu reset sweep: %0d points, %0d sectors sent between them to turn bm_wr_ready's phase",
+                   cpu_sweep_points, cpu_sweep_fillers));
+  endtask
+
   // MAIN
 
   bit test_known;
@@ -4171,6 +4542,7 @@
     test_known |= (test_name == "errors");
     test_known |= (test_name == "e1_sweep");
     test_known |= (test_name == "f1_sweep");
+    test_known |= (test_name == "cpu_reset_sweep");
     if (!test_known) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
@@ -4441,4 +4813,14 @@
       #1 bc_retire <= value;
     join_none
 
+  // RV3-1's sweep is a make target of its own too, and its process stands after the drivers, so that every
+  // process above keeps its random seed
+  initial begin : run_cpu_reset_sweep
+    wait (main_ready);
+    if (test_name == "cpu_reset_sweep") begin
+      test_cpu_reset_sweep();
+      finish_run();
+    end
+  end
+
 endmodule
--- a/tb/moraine_fmt_tb_pkg.sv
+++ b/tb/moraine_fmt_tb_pkg.sv
@@ -30,7 +30,7 @@
   localparam logic [7:0] ADDRESS_CNT_SECTORS_READ = 8'h44;
   localparam logic [7:0] ADDRESS_CNT_RECORD_CUT = 8'h48;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D465402;
+  localparam logic [31:0] ID_VALUE = 32'h4D465403;
   localparam logic [15:0] FORMAT_RESET = 16'h4D46;
 
   // CONTROL AND STATUS BITS
--- a/tests/bench_extra/arrival_queue_tb.sv
+++ b/tests/bench_extra/arrival_queue_tb.sv
@@ -361,6 +361,9 @@
     repeat (40) @(posedge core_clk);
     register_read(ADDRESS_ID, data);
     expect_equal("ID", data, ID_VALUE);
+    register_write(ADDRESS_FORMAT, {16'h0, FORMAT_RESET});
+    register_write(ADDRESS_BAND_SEQ, 32'h0);
+    register_write(ADDRESS_CTRL, 32'h1);
 
     // band of three leaves the arrival pointers at entry 3
     for (int id = 0; id < FIRST_BAND; id++)
--- a/tests/xprop/xprop_tb.sv
+++ b/tests/xprop/xprop_tb.sv
@@ -168,6 +168,14 @@
     register_access(1'b0, address, 32'h0, data);
   endtask
 
+  // Firmware writes FORMAT and BAND_SEQ and then CTRL.WRITE_ENABLE after every reset that includes cpu_rst_n,
+  // since write intake stays closed until then
+  task automatic open_write_intake();
+    register_write(8'h14, 32'h0000_4D46);
+    register_write(8'h18, 32'h0000_0000);
+    register_write(8'h04, 32'h0000_0001);
+  endtask
+
   task automatic register_poll(input logic [7:0] address, input int bit_index, input string what);
     logic [31:0] data;
     for (int reads = 0; reads < 2000; reads++) begin
@@ -271,8 +279,9 @@
 
     // Register port and band cache
     register_read(8'h00, value);
-    if (value !== 32'h4D46_5402)
+    if (value !== 32'h4D46_5403)
       $error("ID reads %h", value);
+    open_write_intake();
     register_write(8'h10, 32'h0000_00FF);
     @(posedge core_clk);
     bc_push <= 1'b1;
@@ -328,6 +337,7 @@
     // Resets one at a time, then one more sector
     reset_alone("rc_rst_n");
     reset_alone("cpu_rst_n");
+    open_write_intake();
     reset_alone("core_rst_n");
     send_sector(SECTOR_LBA + 48'd1);
     repeat (100) @(posedge core_clk);
