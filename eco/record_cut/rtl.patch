--- a/rtl/fmt_checker.sv
+++ b/rtl/fmt_checker.sv
@@ -48,13 +48,16 @@
 
   // counters and events
   input  logic        write_lost,
+  input  logic        record_cut,        // an END mark delivered with its error flag
   output logic [15:0] cnt_misdirected,
   output logic [15:0] cnt_crc_error,
   output logic [15:0] cnt_framing_error,
   output logic        ev_verdict,
   output logic        ev_misdirected,
   output logic        ev_crc_error,
-  output logic        ev_framing_error
+  output logic        ev_framing_error,
+  output logic [15:0] cnt_record_cut,
+  output logic        ev_record_cut
 );
 
   // The gates of registers with a reset also open while the reset is held. A
@@ -325,4 +328,25 @@
     end
   end
 
+  // Records cut in the read channel (revision 1): every END mark that the read
+  // elastic buffer delivers with its error flag
+  logic record_cut_clk;
+
+  fmt_clock_gate u_record_cut_gate (
+    .clk         (clk),
+    .enable      (record_cut || in_reset),
+    .test_enable (test_enable),
+    .gclk        (record_cut_clk)
+  );
+
+  always_ff @(posedge record_cut_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cnt_record_cut <= '0;
+      ev_record_cut <= 1'b0;
+    end else begin
+      cnt_record_cut <= cnt_record_cut + 1'b1;
+      ev_record_cut <= !ev_record_cut;
+    end
+  end
+
 endmodule
--- a/rtl/fmt_regs.sv
+++ b/rtl/fmt_regs.sv
@@ -43,6 +43,7 @@
   input  logic [15:0] cnt_framing_error,
   input  logic [31:0] cnt_sectors_sent,
   input  logic [31:0] cnt_sectors_read,
+  input  logic [15:0] cnt_record_cut,
 
   // EVENT TOGGLES FROM THE CORE
   input  logic        ev_verdict,
@@ -52,7 +53,8 @@
   input  logic        ev_retire_empty,
   input  logic        ev_push_overflow,
   input  logic        ev_read_ready,
-  input  logic        ev_band_done
+  input  logic        ev_band_done,
+  input  logic        ev_record_cut
 );
 
   // The gates of registers with a reset also open while the reset is held. A
@@ -80,8 +82,10 @@
   localparam logic [5:0] ADDRESS_CNT_FRAMING_ERROR = 6'h0F;
   localparam logic [5:0] ADDRESS_CNT_SECTORS_SENT  = 6'h10;
   localparam logic [5:0] ADDRESS_CNT_SECTORS_READ  = 6'h11;
+  localparam logic [5:0] ADDRESS_CNT_RECORD_CUT    = 6'h12;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D465400;
+  // The low byte is the revision: 1 reports records cut in the read channel.
+  localparam logic [31:0] BLOCK_ID = 32'h4D465401;
 
   // PIN REGISTERS
   logic        request_held;
@@ -209,12 +213,12 @@
   end
 
   // EVENTS
-  logic [7:0] toggles;
-  logic [7:0] toggles_previous;
+  logic [8:0] toggles;
+  logic [8:0] toggles_previous;
   logic       events_armed;
-  logic [7:0] events;
+  logic [8:0] events;
 
-  assign toggles = {ev_band_done, ev_read_ready, ev_push_overflow, ev_retire_empty, ev_framing_error, ev_crc_error, ev_misdirected, ev_verdict};
+  assign toggles = {ev_record_cut, ev_band_done, ev_read_ready, ev_push_overflow, ev_retire_empty, ev_framing_error, ev_crc_error, ev_misdirected, ev_verdict};
 
   // The first cycle after a cpu reset only takes the toggles' levels.
   always_ff @(posedge clk or negedge rst_n) begin
@@ -227,11 +231,11 @@
     end
   end
 
-  assign events = events_armed ? (toggles ^ toggles_previous) : 8'h00;
+  assign events = events_armed ? (toggles ^ toggles_previous) : 9'h000;
 
   // WRITABLE REGISTERS
-  logic [7:0] irq_status;
-  logic [7:0] irq_enable;
+  logic [8:0] irq_status;
+  logic [8:0] irq_enable;
   logic       write_ctrl;
   logic       write_irq_status;
   logic       write_irq_enable;
@@ -272,7 +276,7 @@
 
   fmt_clock_gate u_irq_status_gate (
     .clk         (clk),
-    .enable      ((events != 8'h00) | write_irq_status || in_reset),
+    .enable      ((events != 9'h000) | write_irq_status || in_reset),
     .test_enable (test_enable),
     .gclk        (irq_status_clk)
   );
@@ -281,7 +285,7 @@
     if (!rst_n) begin
       irq_status <= '0;
     end else if (write_irq_status) begin
-      irq_status <= (irq_status & ~wdata_held[7:0]) | events;
+      irq_status <= (irq_status & ~wdata_held[8:0]) | events;
     end else begin
       irq_status <= irq_status | events;
     end
@@ -301,7 +305,7 @@
     if (!rst_n) begin
       irq_enable <= '0;
     end else begin
-      irq_enable <= wdata_held[7:0];
+      irq_enable <= wdata_held[8:0];
     end
   end
 
@@ -385,8 +389,8 @@
       ADDRESS_ID:                read_value = BLOCK_ID;
       ADDRESS_CTRL:              read_value = {30'd0, ctl_band_read, ctl_write_enable};
       ADDRESS_STATUS:            read_value = {25'd0, stat_banks, stat_hazard_stall, stat_bc_full, stat_write_idle, stat_read_mode};
-      ADDRESS_IRQ_STATUS:        read_value = {24'd0, irq_status};
-      ADDRESS_IRQ_ENABLE:        read_value = {24'd0, irq_enable};
+      ADDRESS_IRQ_STATUS:        read_value = {23'd0, irq_status};
+      ADDRESS_IRQ_ENABLE:        read_value = {23'd0, irq_enable};
       ADDRESS_FORMAT:            read_value = {16'd0, cfg_format};
       ADDRESS_BAND_SEQ:          read_value = {24'd0, cfg_band_seq};
       ADDRESS_WRITE_COUNT:       read_value = stat_write_count;
@@ -400,6 +404,7 @@
       ADDRESS_CNT_FRAMING_ERROR: read_value = {16'd0, cnt_framing_error};
       ADDRESS_CNT_SECTORS_SENT:  read_value = cnt_sectors_sent;
       ADDRESS_CNT_SECTORS_READ:  read_value = cnt_sectors_read;
+      ADDRESS_CNT_RECORD_CUT:    read_value = {16'd0, cnt_record_cut};
       default:                   read_value = 32'd0;
     endcase
   end
--- a/rtl/moraine_fmt.sv
+++ b/rtl/moraine_fmt.sv
@@ -137,6 +137,8 @@
   logic        ev_push_overflow;
   logic        ev_read_ready;
   logic        ev_band_done;
+  logic [15:0] cnt_record_cut;
+  logic        ev_record_cut;
 
   // MODE SIGNALS
   logic       read_mode;
@@ -218,6 +220,7 @@
   logic        rx_first;
   logic        rx_ready;
   logic        rx_end;
+  logic        rx_end_error;
   logic        rx_slot_ready;
 
   // READ PATH SIGNALS
@@ -292,6 +295,7 @@
     .cnt_framing_error (cnt_framing_error),
     .cnt_sectors_sent  (cnt_sectors_sent),
     .cnt_sectors_read  (cnt_sectors_read),
+    .cnt_record_cut    (cnt_record_cut),
     .ev_verdict        (ev_verdict),
     .ev_misdirected    (ev_misdirected),
     .ev_crc_error      (ev_crc_error),
@@ -299,7 +303,8 @@
     .ev_retire_empty   (ev_retire_empty),
     .ev_push_overflow  (ev_push_overflow),
     .ev_read_ready     (ev_read_ready),
-    .ev_band_done      (ev_band_done)
+    .ev_band_done      (ev_band_done),
+    .ev_record_cut     (ev_record_cut)
   );
 
   // MODE
@@ -570,7 +575,7 @@
     .read_first        (rx_first),
     .read_ready        (rx_ready),
     .read_end          (rx_end),
-    .read_end_error    (),
+    .read_end_error    (rx_end_error),
     .read_slot_ready   (rx_slot_ready)
   );
 
@@ -629,13 +634,16 @@
     .bm_vd_misdirected  (bm_vd_misdirected),
     .bm_vd_crc_error    (bm_vd_crc_error),
     .write_lost         (write_lost),
+    .record_cut         (rx_end & rx_end_error),
     .cnt_misdirected    (cnt_misdirected),
     .cnt_crc_error      (cnt_crc_error),
     .cnt_framing_error  (cnt_framing_error),
     .ev_verdict         (ev_verdict),
     .ev_misdirected     (ev_misdirected),
     .ev_crc_error       (ev_crc_error),
-    .ev_framing_error   (ev_framing_error)
+    .ev_framing_error   (ev_framing_error),
+    .cnt_record_cut     (cnt_record_cut),
+    .ev_record_cut      (ev_record_cut)
   );
 
   // TRACK BUFFER
