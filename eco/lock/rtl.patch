Release 1.4: the configuration lock.

LOCK (0x0C) is set by a write with bit 0 set and cleared only by the clk reset. While it is set, writes to
CONTROL, AREA_MIN, AREA_MAX, TOLERANCE, SEED and FREEZE_LIMIT are acknowledged and change nothing. ID bits 7:4
read revision 2. Applied on top of release 1.1's patches.

--- a/rtl/wmv_register_file.sv
+++ b/rtl/wmv_register_file.sv
@@ -59,6 +59,7 @@
   localparam logic [5:0] ADDRESS_LOG_KIND = 6'h09;
   localparam logic [5:0] ADDRESS_LOG_WHERE = 6'h0A;
   localparam logic [5:0] ADDRESS_SAMPLER = 6'h0B;
+  localparam logic [5:0] ADDRESS_LOCK = 6'h0C;
   localparam logic [5:0] ADDRESS_CURRENT_RECORD_FAULTS = 6'h10;
   localparam logic [5:0] ADDRESS_CURRENT_PIXEL_FAULTS = 6'h11;
   localparam logic [5:0] ADDRESS_CURRENT_PIXEL_CHECKS = 6'h12;
@@ -68,13 +69,17 @@
   localparam logic [5:0] ADDRESS_PREVIOUS_PIXEL_CHECKS = 6'h16;
   localparam logic [5:0] ADDRESS_PREVIOUS_FRAME_FAULTS = 6'h17;
 
-  // Bits 7:4 hold the revision: 0 in release 1.0, 1 from release 1.1, which adds the frame-fault counts.
-  localparam logic [3:0] REVISION = 4'd1;
+  // Bits 7:4 hold the revision: 0 in release 1.0, 1 in release 1.1, which adds the frame-fault counts, and 2 from
+  // release 1.4, which adds the configuration lock.
+  localparam logic [3:0] REVISION = 4'd2;
   localparam logic [31:0] IDENTITY = 32'h574D5600 | {24'd0, REVISION, 4'd0} | 32'(LANES);
 
   logic        access;
   logic        write_strobe;
   logic        read_strobe;
+  logic        config_write;
+  logic        lock;
+  logic        lock_write;
   logic        control_write;
   logic        area_min_write;
   logic        area_max_write;
@@ -108,19 +113,33 @@
   assign write_strobe = access & access_write;
   assign read_strobe = access & ~access_write;
 
-  assign control_write = write_strobe & (access_address == ADDRESS_CONTROL);
-  assign area_min_write = write_strobe & (access_address == ADDRESS_AREA_MIN);
-  assign area_max_write = write_strobe & (access_address == ADDRESS_AREA_MAX);
-  assign tolerance_write = write_strobe & (access_address == ADDRESS_TOLERANCE);
-  assign seed_write = write_strobe & (access_address == ADDRESS_SEED);
-  assign limit_write = write_strobe & (access_address == ADDRESS_FREEZE_LIMIT);
+  // The lock refuses writes to the configuration at their source, so neither the clock gates nor the LFSR's
+  // reload nor freeze control's threshold see them. COMMAND and LOCK stay writable.
+  assign config_write = write_strobe & ~lock;
+
+  assign control_write = config_write & (access_address == ADDRESS_CONTROL);
+  assign area_min_write = config_write & (access_address == ADDRESS_AREA_MIN);
+  assign area_max_write = config_write & (access_address == ADDRESS_AREA_MAX);
+  assign tolerance_write = config_write & (access_address == ADDRESS_TOLERANCE);
+  assign seed_write = config_write & (access_address == ADDRESS_SEED);
+  assign limit_write = config_write & (access_address == ADDRESS_FREEZE_LIMIT);
   assign command_write = write_strobe & (access_address == ADDRESS_COMMAND);
+  assign lock_write = write_strobe & (access_address == ADDRESS_LOCK) & access_data[0];
 
   assign seed_value = access_data[15:0];
   assign limit_value = access_data[23:0];
   assign freeze_clear = command_write & access_data[0];
   assign log_rearm = command_write & access_data[1];
 
+  // CONFIGURATION LOCK
+  // Set by a write with bit 0 set and cleared only by the clk reset.
+  always_ff @(posedge clk) begin
+    if (rst)
+      lock <= 1'b0;
+    else if (lock_write)
+      lock <= 1'b1;
+  end
+
   // CONTROL
   wmv_clock_gate u_control_gate (
     .clk(clk),
@@ -227,6 +246,7 @@
       ADDRESS_LOG_KIND: read_value = {log_full, 21'd0, log_lane, 2'd0, log_kind};
       ADDRESS_LOG_WHERE: read_value = {8'd0, log_position, log_tile};
       ADDRESS_SAMPLER: read_value = {16'd0, sampler_state};
+      ADDRESS_LOCK: read_value = {31'd0, lock};
       ADDRESS_CURRENT_RECORD_FAULTS: read_value = {8'd0, current_record_faults};
       ADDRESS_CURRENT_PIXEL_FAULTS: read_value = {8'd0, current_pixel_faults};
       ADDRESS_CURRENT_PIXEL_CHECKS: read_value = {8'd0, current_pixel_checks};
