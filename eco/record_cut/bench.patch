--- a/tb/moraine_fmt_tb.sv
+++ b/tb/moraine_fmt_tb.sv
@@ -441,6 +441,7 @@
     bit holdoff_mark;
     bit refused;
     bit overflow;
+    bit cut_counted;
     int band;
     bit overwritten;
     logic [63:0] overwritten_value;
@@ -497,6 +498,7 @@
     record.holdoff_mark = 1'b0;
     record.refused = 1'b0;
     record.overflow = 1'b0;
+    record.cut_counted = 1'b0;
     record.band = -1;
     record.overwritten = 1'b0;
     record.overwritten_value = '0;
@@ -526,8 +528,10 @@
   int count_framing_error = 0;
   int count_sectors_sent = 0;
   int count_sectors_read = 0;
-  logic [7:0] irq_expected = '0;
-  logic [7:0] irq_possible = '0;
+  int count_record_cut = 0;
+  int count_record_cut_either = 0;
+  logic [8:0] irq_expected = '0;
+  logic [8:0] irq_possible = '0;
   int band_done_count = 0;
   int lost_reported = 0;
 
@@ -1059,6 +1063,11 @@
     reads[id].close_rc_edge = rc_edge;
     if (!complete || reads[id].overflow)
       reads[id].framing = 1'b1;
+    if (reads[id].overflow) begin
+      reads[id].cut_counted = 1'b1;
+      count_record_cut++;
+      irq_expected[IRQ_RECORD_CUT] = 1'b1;
+    end
     reads[id].deadline = $realtime + 4.0 * rc_period + 12.0 * core_period;
     if (rx_backlog)
       reads[id].deadline = 0.0;
@@ -1482,6 +1491,11 @@
       fail($sformatf("CNT_SECTORS_SENT is %0d, expected %0d to %0d", data, sent, sent + either));
     register_expect(ADDRESS_CNT_SECTORS_READ, 32'(count_sectors_read), "CNT_SECTORS_READ");
     register_expect(ADDRESS_WRITE_COUNT, 32'(write_taken), "WRITE_COUNT");
+    register_read(ADDRESS_CNT_RECORD_CUT, data);
+    check_count++;
+    if (data < 32'(count_record_cut) || data > 32'(count_record_cut + count_record_cut_either))
+      fail($sformatf("CNT_RECORD_CUT is %0d, expected %0d to %0d", data, count_record_cut,
+                     count_record_cut + count_record_cut_either));
   endtask
 
   // IRQ_STATUS must hold every bit whose event came and no bit whose event did not.
@@ -1497,12 +1511,12 @@
       irq_possible[IRQ_FRAMING_ERROR] = 1'b1;
     lost_reported = lost;
     register_read(ADDRESS_IRQ_STATUS, data);
-    if ((data[7:0] & irq_expected) != irq_expected)
+    if ((data[8:0] & irq_expected) != irq_expected)
       fail($sformatf("IRQ_STATUS %0h lacks expected bits %0h", data, irq_expected));
-    if ((data[7:0] & ~(irq_expected | irq_possible)) != 0)
+    if ((data[8:0] & ~(irq_expected | irq_possible)) != 0)
       fail($sformatf("IRQ_STATUS %0h has unexpected bits (expected %0h)", data, irq_expected));
-    if (data[31:8] != 0)
-      fail($sformatf("IRQ_STATUS %0h has bits above 7", data));
+    if (data[31:9] != 0)
+      fail($sformatf("IRQ_STATUS %0h has bits above 8", data));
     register_write(ADDRESS_IRQ_STATUS, data);
     irq_expected = '0;
     irq_possible = '0;
@@ -1643,6 +1657,8 @@
     count_crc_error = 0;
     count_framing_error = 0;
     count_sectors_read = 0;
+    count_record_cut = 0;
+    count_record_cut_either = 0;
     tx_skip_allowed = 1'b1;
     tx_reset_in_record = 1'b1;
     tx_sector = -1;
@@ -1673,6 +1689,7 @@
         sectors[position].state = SECTOR_EITHER;
     foreach (reads[id]) begin
       if (reads[id].state == READ_SENDING) begin
+        note_record_cut(id);
         reads[id].framing = 1'b1;
         reads[id].state = READ_CLOSED;
         reads[id].deadline = 0.0;
@@ -1680,10 +1697,27 @@
         reads[id].framing_either = 1'b1;
         reads[id].deadline = 0.0;
       end
+      // closed at the pins, but the core side may not have taken its END yet
+      if (reads[id].state == READ_CLOSED && reads[id].verdict_time == 0.0 && !reads[id].cut_counted) begin
+        count_record_cut_either++;
+        irq_possible[IRQ_RECORD_CUT] = 1'b1;
+      end
     end
     rx_open_id = -1;
   endfunction
 
+  // The reset closes a record that the core side has opened with an error END. Once this many transfers have
+  // arrived the core side has surely taken the record's first one, and before that it may not have.
+  localparam int CUT_OPEN_TRANSFERS = 32;
+
+  function automatic void note_record_cut(int id);
+    if (id != rx_open_id || rx_open_count < CUT_OPEN_TRANSFERS)
+      return;
+    reads[id].cut_counted = 1'b1;
+    count_record_cut++;
+    irq_expected[IRQ_RECORD_CUT] = 1'b1;
+  endfunction
+
   // TEST START
 
   task automatic start_block(bit random_inputs);
@@ -2830,6 +2864,7 @@
     band.push_back(record);
     record = new_read(48'h0000_0402);
     record.cut_at = 1;
+    record.overflow = 1'b1;
     band.push_back(record);
     band.push_back(new_read(48'h0000_0403));
     record = new_read(48'h0000_0404);
@@ -2920,7 +2955,8 @@
     expect_register(ADDRESS_CNT_FRAMING_ERROR, 32'h0, "CNT_FRAMING_ERROR reset");
     expect_register(ADDRESS_CNT_SECTORS_SENT, 32'h0, "CNT_SECTORS_SENT reset");
     expect_register(ADDRESS_CNT_SECTORS_READ, 32'h0, "CNT_SECTORS_READ reset");
-    expect_register(8'h48, 32'h0, "unmapped 0x48");
+    expect_register(ADDRESS_CNT_RECORD_CUT, 32'h0, "CNT_RECORD_CUT reset");
+    expect_register(8'h4C, 32'h0, "unmapped 0x4C");
     expect_register(8'hFC, 32'h0, "unmapped 0xFC");
     expect_register(8'h03, ID_VALUE, "ID at byte address 3");
 
@@ -2932,7 +2968,7 @@
     register_write(ADDRESS_WLOG_NEXT, 32'hFFFF_FFFF);
     register_write(ADDRESS_CNT_SECTORS_SENT, 32'hFFFF_FFFF);
     register_write(ADDRESS_CNT_FRAMING_ERROR, 32'hFFFF_FFFF);
-    register_write(8'h48, 32'hFFFF_FFFF);
+    register_write(ADDRESS_CNT_RECORD_CUT, 32'hFFFF_FFFF);
     expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
     expect_register(ADDRESS_STATUS, 32'h2, "STATUS after a write");
     expect_register(ADDRESS_WRITE_COUNT, 32'h0, "WRITE_COUNT after a write");
@@ -2940,11 +2976,11 @@
     expect_register(ADDRESS_WLOG_NEXT, 32'h80, "WLOG_NEXT after a write");
     expect_register(ADDRESS_CNT_SECTORS_SENT, 32'h0, "CNT_SECTORS_SENT after a write");
     expect_register(ADDRESS_CNT_FRAMING_ERROR, 32'h0, "CNT_FRAMING_ERROR after a write");
-    expect_register(8'h48, 32'h0, "unmapped 0x48 after a write");
+    expect_register(ADDRESS_CNT_RECORD_CUT, 32'h0, "CNT_RECORD_CUT after a write");
 
     // read-write registers keep their own bits
     register_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(ADDRESS_IRQ_ENABLE, 32'hFF, "IRQ_ENABLE all ones");
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h1FF, "IRQ_ENABLE all ones");
     register_write(ADDRESS_IRQ_ENABLE, 32'h0);
     expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE cleared");
     register_write(ADDRESS_FORMAT + 8'h1, 32'hFFFF_FFFF);
@@ -2970,6 +3006,8 @@
     expect_equal("reg_irq with RETIRE_EMPTY enabled", reg_irq, 1'b1);
     register_write(ADDRESS_IRQ_STATUS, 32'hEF);
     expect_register(ADDRESS_IRQ_STATUS, 32'h10, "IRQ_STATUS after clearing other bits");
+    register_write(ADDRESS_IRQ_STATUS, 32'h100);
+    expect_register(ADDRESS_IRQ_STATUS, 32'h10, "IRQ_STATUS after writing 1 to RECORD_CUT alone");
     register_write(ADDRESS_IRQ_STATUS, 32'h10);
     expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
     cpu_cycles(3);
@@ -3161,6 +3199,9 @@
     read_record_t band[$];
     read_record_t record;
     logic [31:0] data;
+    logic [31:0] previous;
+    int cut_before;
+    longint cut_edge;
     start_block(1'b0);
     for (int sector = 0; sector < 6; sector++)
       queue_sector(48'h800 + sector, $urandom);
@@ -3197,14 +3238,214 @@
     prepare_band(band);
     request_band_read();
     wait_read_mode(60);
+
+    // the cut sets RECORD_CUT, which reaches reg_irq only through its own enable
+    check_interrupts();
+    register_write(ADDRESS_IRQ_ENABLE, 32'h0F6);
     while (!(rx_open_id >= 0 && rx_open_count >= 1000))
       @(posedge rc_clk);
-    rc_reset_pulse(3);
+    @(posedge cpu_clk);
+    cut_before = count_record_cut;
+    cut_edge = cpu_edge;
+    fork
+      rc_reset_pulse(3);
+      begin
+        previous = 32'(cut_before);
+        while (cpu_edge < cut_edge + 24) begin
+          register_read(ADDRESS_CNT_RECORD_CUT, data);
+          if (data != previous && data != previous + 1)
+            fail($sformatf("CNT_RECORD_CUT read %0d while a cut took it from %0d", data, previous));
+          previous = data;
+        end
+      end
+      repeat (24) begin
+        @(posedge cpu_clk);
+        if (reg_irq !== 1'b0)
+          fail("reg_irq rose at a record cut with RECORD_CUT not enabled");
+      end
+    join
+    register_expect(ADDRESS_CNT_RECORD_CUT, 32'(cut_before + 1), "CNT_RECORD_CUT after a read record cut by rc reset");
+    register_read(ADDRESS_IRQ_STATUS, data);
+    expect_equal("IRQ_STATUS.RECORD_CUT after a read record cut by rc reset", data[IRQ_RECORD_CUT], 1'b1);
+    expect_equal("reg_irq with RECORD_CUT set and not enabled", reg_irq, 1'b0);
+    register_write(ADDRESS_IRQ_ENABLE, 32'h1F6);
+    cpu_cycles(3);
+    expect_equal("reg_irq with RECORD_CUT set and enabled", reg_irq, 1'b1);
+    register_write(ADDRESS_IRQ_STATUS, 32'h100);
+    irq_expected[IRQ_RECORD_CUT] = 1'b0;
+    cpu_cycles(3);
+    expect_equal("reg_irq after clearing RECORD_CUT", reg_irq, 1'b0);
+    register_write(ADDRESS_IRQ_ENABLE, 32'h0);
+
     wait_band_done(band_done_count, 120);
     check_band_finished(read_next_index);
     check_read_descriptors(0);
     check_counters();
     check_interrupts();
+
+    record_cut_sweep(48'h58, 2.0, 1);
+    record_cut_sweep(48'h68, core_period + 2.0, 2);
+    record_cut_resets();
+  endtask
+
+  // RECORD CUT AGAINST A CLEARING WRITE
+
+  // Each record of a band is cut by rc reset at one phase of cpu_clk, and a write of 1 to IRQ_STATUS.RECORD_CUT
+  // is issued one cpu_clk cycle earlier for each record. With RECORD_CUT alone enabled, reg_irq shows where the
+  // write landed. It pulses when the write came after the event, and stays high when the write came before the
+  // event or in its cycle, since the event wins. The write one cycle after the last one that leaves reg_irq
+  // high must end a pulse of exactly one cycle, which shows that the write before it met the event. The pin
+  // falls 2 ns after a cpu_clk edge in one band, so that the count changes between cpu_clk edges, and one
+  // core_clk cycle later in the other, so that it changes with a cpu_clk edge. With p the core_clk edge that
+  // takes the low pin, the count loads at p+4, RECORD_CUT is set at the first cpu_clk edge after that and
+  // reg_irq one cpu_clk cycle later, which the bench samples at the next edge.
+  localparam int SWEEP_RECORDS = 5;
+  localparam int SWEEP_CUT_DELAY = 3;
+
+  task automatic record_cut_sweep(logic [47:0] first_lba, real cut_offset_ns, int last_delay);
+    read_record_t band[$];
+    read_record_t record;
+    int first;
+    int delay;
+    int rise[SWEEP_RECORDS];
+    int fall[SWEEP_RECORDS];
+    int first_stay;
+    int pin_edge;
+    int expected_rise;
+    logic [31:0] data;
+    pin_edge = 2 * SWEEP_CUT_DELAY + int'($floor(cut_offset_ns / core_period)) + 1;
+    expected_rise = (pin_edge + 4) / 2 + 3;
+    check_interrupts();
+    for (int position = 0; position < SWEEP_RECORDS; position++) begin
+      record = new_read(first_lba + 48'(position));
+      record.cut_at = 200;
+      band.push_back(record);
+    end
+    first = reads.size();
+    prepare_band(band);
+    register_write(ADDRESS_IRQ_ENABLE, 32'h100);
+    request_band_read();
+    wait_read_mode(60);
+
+    for (int trial = 0; trial < SWEEP_RECORDS; trial++) begin
+      delay = last_delay + SWEEP_RECORDS - 1 - trial;
+      while (!(rx_open_id == first + trial && rx_open_count >= 100))
+        @(posedge rc_clk);
+      @(posedge cpu_clk);
+      rise[trial] = -1;
+      fall[trial] = -1;
+      fork
+        begin
+          cpu_cycles(SWEEP_CUT_DELAY);
+          #(cut_offset_ns);
+          rc_reset_pulse(3);
+        end
+        begin
+          cpu_cycles(delay);
+          register_write(ADDRESS_IRQ_STATUS, 32'h100);
+        end
+        for (int edge_number = 1; edge_number <= 30; edge_number++) begin
+          @(posedge cpu_clk);
+          if (reg_irq === 1'b1 && rise[trial] < 0)
+            rise[trial] = edge_number;
+          if (reg_irq !== 1'b1 && rise[trial] >= 0 && fall[trial] < 0)
+            fall[trial] = edge_number;
+        end
+      join
+      note($sformatf("cut %0.1f ns after cpu_clk edge %0d, write at edge %0d: reg_irq rose at edge %0d, fell at %0d",
+                     cut_offset_ns, SWEEP_CUT_DELAY, delay, rise[trial], fall[trial]));
+      if (rise[trial] < 0)
+        fail($sformatf("RECORD_CUT lost to a write of 1 at cpu_clk edge %0d, with the cut %0.1f ns after edge %0d",
+                       delay, cut_offset_ns, SWEEP_CUT_DELAY));
+      register_read(ADDRESS_IRQ_STATUS, data);
+      expect_equal($sformatf("IRQ_STATUS.RECORD_CUT after a write at edge %0d and a cut %0.1f ns after edge %0d",
+                             delay, cut_offset_ns, SWEEP_CUT_DELAY),
+                   data[IRQ_RECORD_CUT], rise[trial] >= 0 && fall[trial] < 0);
+      if (data[IRQ_RECORD_CUT] && trial < SWEEP_RECORDS - 1)
+        register_write(ADDRESS_IRQ_STATUS, 32'h100);
+    end
+
+    first_stay = SWEEP_RECORDS;
+    for (int trial = SWEEP_RECORDS - 1; trial >= 0; trial--)
+      if (rise[trial] >= 0 && fall[trial] < 0)
+        first_stay = trial;
+    for (int trial = 0; trial < SWEEP_RECORDS; trial++) begin
+      if (rise[trial] != expected_rise)
+        fail($sformatf("reg_irq rose at cpu_clk edge %0d after a cut taken at core_clk edge %0d (expected %0d)",
+                       rise[trial], pin_edge, expected_rise));
+      if (trial > first_stay && fall[trial] >= 0)
+        fail($sformatf("reg_irq pulsed with a write at edge %0d, but stayed high with a later write",
+                       last_delay + SWEEP_RECORDS - 1 - trial));
+    end
+    if (first_stay == 0 || first_stay == SWEEP_RECORDS)
+      fail("the writes of the sweep did not reach both sides of the event");
+    else if (fall[first_stay - 1] - rise[first_stay - 1] != 1)
+      fail($sformatf("no write met the event: the first write that cleared RECORD_CUT ended a pulse of %0d cycles",
+                     fall[first_stay - 1] - rise[first_stay - 1]));
+    irq_expected[IRQ_RECORD_CUT] = 1'b1;
+
+    wait_band_done(band_done_count, 200);
+    check_band_finished(read_next_index);
+    check_read_descriptors(first);
+    check_counters();
+  endtask
+
+  // RECORD CUT ACROSS RESETS
+
+  // Each reset alone, with RECORD_CUT set and enabled after an odd number of cuts since the last core reset.
+  task automatic record_cut_resets();
+    logic [31:0] data;
+    bit acknowledged;
+    longint release_edge;
+    int cuts;
+    bit cuts_odd;
+    bit cuts_either;
+
+    // cpu reset alone: RECORD_CUT and its enable clear, and the count stays
+    cuts = count_record_cut;
+    expect_equal("reg_irq with RECORD_CUT set and enabled before a cpu reset", reg_irq, 1'b1);
+    #(1.3);
+    cpu_rst_n = 1'b0;
+    cpu_reset_view();
+    #(400.0);
+    @(posedge cpu_clk);
+    cpu_rst_n = 1'b1;
+    release_edge = cpu_edge;
+    register_access(1'b0, ADDRESS_CNT_RECORD_CUT, 32'h0, data, acknowledged);
+    expect_equal("CNT_RECORD_CUT read in the first cycle after cpu reset", data, 32'(cuts));
+    if (register_ack_edge > release_edge + 14)
+      fail($sformatf("register port opened %0d edges after cpu reset", register_ack_edge - release_edge));
+    expect_register(ADDRESS_IRQ_STATUS, 32'h0, "IRQ_STATUS after cpu reset with RECORD_CUT set");
+    expect_register(ADDRESS_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after cpu reset with RECORD_CUT enabled");
+    expect_equal("reg_irq after cpu reset", reg_irq, 1'b0);
+    irq_expected = '0;
+    irq_possible = '0;
+
+    // rc reset alone with no record open: the read buffer's error flag pulses alone, which is no cut
+    rc_reset_pulse(5);
+    register_expect(ADDRESS_CNT_RECORD_CUT, 32'(cuts), "CNT_RECORD_CUT read in the first cycle after rc reset");
+    check_interrupts();
+
+    // core reset alone: the count clears, and its event level returns to 0, so an odd count sets RECORD_CUT
+    cuts_odd = (count_record_cut % 2 == 1);
+    cuts_either = (count_record_cut_either > 0);
+    #(1.3);
+    core_rst_n = 1'b0;
+    forget_core_state();
+    core_cycles(8);
+    register_expect(ADDRESS_CNT_RECORD_CUT, 32'h0, "CNT_RECORD_CUT during core reset");
+    #(400.0 - 8 * core_period);
+    core_rst_n = 1'b1;
+    register_access(1'b0, ADDRESS_CNT_RECORD_CUT, 32'h0, data, acknowledged);
+    expect_equal("CNT_RECORD_CUT read in the first cycle after core reset", data, 32'h0);
+    while (bc_full !== 1'b0)
+      @(posedge core_clk);
+    core_cycles(8);
+    irq_possible = 9'h0FF;
+    irq_possible[IRQ_RECORD_CUT] = cuts_either;
+    irq_expected[IRQ_RECORD_CUT] = cuts_odd && !cuts_either;
+    check_interrupts();
+    check_counters();
   endtask
 
   task automatic test_reset_cpu();
--- a/tb/moraine_fmt_tb_pkg.sv
+++ b/tb/moraine_fmt_tb_pkg.sv
@@ -28,8 +28,9 @@
   localparam logic [7:0] ADDRESS_CNT_FRAMING_ERROR = 8'h3C;
   localparam logic [7:0] ADDRESS_CNT_SECTORS_SENT = 8'h40;
   localparam logic [7:0] ADDRESS_CNT_SECTORS_READ = 8'h44;
+  localparam logic [7:0] ADDRESS_CNT_RECORD_CUT = 8'h48;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D465400;
+  localparam logic [31:0] ID_VALUE = 32'h4D465401;
   localparam logic [15:0] FORMAT_RESET = 16'h4D46;
 
   // CONTROL AND STATUS BITS
@@ -50,6 +51,7 @@
   localparam int IRQ_PUSH_OVERFLOW = 5;
   localparam int IRQ_READ_READY = 6;
   localparam int IRQ_BAND_DONE = 7;
+  localparam int IRQ_RECORD_CUT = 8;
 
   // DESCRIPTOR STATUS BITS
 
