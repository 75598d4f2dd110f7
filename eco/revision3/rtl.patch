--- a/rtl/fmt_clock_reset.sv
+++ b/rtl/fmt_clock_reset.sv
@@ -18,6 +18,7 @@
   output logic rc_rst_n_rc_late,
   output logic core_rst_n_rc_late,
   output logic cpu_rst_n_cpu,
+  output logic cpu_rst_n_fields,
   output logic core_rst_n_raw
 );
 
@@ -96,6 +97,29 @@
     .rst_n_out (cpu_rst_n_cpu)
   );
 
+  // FORMAT AND BAND_SEQ RESET
+  // Revision 3 clears FORMAT and BAND_SEQ two cpu_clk edges after the rest of the
+  // register file, once write intake has closed, so that a sector whose word 0 the
+  // framer took as the reset fell still gets the fields that firmware wrote. The
+  // two flops count the edges since cpu_rst_n_cpu fell. They are held clear while
+  // cpu_rst_n_cpu is high, so the fields' reset is released with the rest of the
+  // register file and needs no edge to end. In scan_mode the pin drives it, as it
+  // drives cpu_rst_n_cpu.
+  logic       cpu_rst_cpu;
+  logic [1:0] cpu_fields_delay;
+
+  assign cpu_rst_cpu = !cpu_rst_n_cpu;
+
+  always_ff @(posedge cpu_gclk or negedge cpu_rst_cpu) begin
+    if (!cpu_rst_cpu) begin
+      cpu_fields_delay <= 2'b00;
+    end else begin
+      cpu_fields_delay <= {cpu_fields_delay[0], 1'b1};
+    end
+  end
+
+  assign cpu_rst_n_fields = scan_mode ? cpu_rst_n : !cpu_fields_delay[1];
+
   // Only the band-cache full flag takes the raw pin, as its asynchronous set.
   assign core_rst_n_raw = core_rst_n;
 
--- a/rtl/fmt_regs.sv
+++ b/rtl/fmt_regs.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        test_enable,
   input  logic        rst_n,
+  input  logic        fields_rst_n,  // FORMAT and BAND_SEQ, two edges after rst_n
 
   // REGISTER PORT
   input  logic        reg_req,
@@ -63,6 +64,12 @@
 
   assign in_reset = !rst_n;
 
+  // FORMAT and BAND_SEQ take their own reset, which asserts two cpu_clk edges after
+  // rst_n, once CTRL.WRITE_ENABLE has closed write intake, and is released with it.
+  logic in_fields_reset;
+
+  assign in_fields_reset = !fields_rst_n;
+
   // ADDRESS MAP
   localparam logic [5:0] ADDRESS_ID                = 6'h00;
   localparam logic [5:0] ADDRESS_CTRL              = 6'h01;
@@ -84,8 +91,9 @@
   localparam logic [5:0] ADDRESS_CNT_SECTORS_READ  = 6'h11;
   localparam logic [5:0] ADDRESS_CNT_RECORD_CUT    = 6'h12;
 
-  // The low byte is the revision: 2 closes every record that an rc reset meets.
-  localparam logic [31:0] BLOCK_ID = 32'h4D465402;
+  // The low byte is the revision: 2 closes every record that an rc reset meets,
+  // and 3 keeps write intake closed after a cpu reset until firmware opens it.
+  localparam logic [31:0] BLOCK_ID = 32'h4D465403;
 
   // PIN REGISTERS
   logic        request_held;
@@ -255,7 +263,7 @@
   // Control flags
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      ctl_write_enable <= 1'b1;
+      ctl_write_enable <= 1'b0;
       ctl_band_read <= 1'b0;
     end else begin
       // Band done clears BAND_READ, a write of 1 sets it, and a write of 0 leaves it.
@@ -314,13 +322,13 @@
 
   fmt_clock_gate u_format_gate (
     .clk         (clk),
-    .enable      (write_format || in_reset),
+    .enable      (write_format || in_fields_reset),
     .test_enable (test_enable),
     .gclk        (format_clk)
   );
 
-  always_ff @(posedge format_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge format_clk or negedge fields_rst_n) begin
+    if (!fields_rst_n) begin
       cfg_format <= 16'h4D46;
     end else begin
       cfg_format <= wdata_held[15:0];
@@ -332,13 +340,13 @@
 
   fmt_clock_gate u_band_seq_gate (
     .clk         (clk),
-    .enable      (write_band_seq || in_reset),
+    .enable      (write_band_seq || in_fields_reset),
     .test_enable (test_enable),
     .gclk        (band_seq_clk)
   );
 
-  always_ff @(posedge band_seq_clk or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge band_seq_clk or negedge fields_rst_n) begin
+    if (!fields_rst_n) begin
       cfg_band_seq <= '0;
     end else begin
       cfg_band_seq <= wdata_held[7:0];
--- a/rtl/moraine_fmt.sv
+++ b/rtl/moraine_fmt.sv
@@ -86,6 +86,7 @@
   logic rc_rst_n_rc_late;
   logic core_rst_n_rc_late;
   logic cpu_rst_n_cpu;
+  logic cpu_rst_n_fields;
   logic core_rst_n_raw;
 
   fmt_clock_reset u_clock_reset (
@@ -107,6 +108,7 @@
     .rc_rst_n_rc_late   (rc_rst_n_rc_late),
     .core_rst_n_rc_late (core_rst_n_rc_late),
     .cpu_rst_n_cpu      (cpu_rst_n_cpu),
+    .cpu_rst_n_fields   (cpu_rst_n_fields),
     .core_rst_n_raw     (core_rst_n_raw)
   );
 
@@ -269,6 +271,7 @@
     .clk               (cpu_gclk),
     .test_enable       (scan_en),
     .rst_n             (cpu_rst_n_cpu),
+    .fields_rst_n      (cpu_rst_n_fields),
     .reg_req           (reg_req),
     .reg_write         (reg_write),
     .reg_addr          (reg_addr),
