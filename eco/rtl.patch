Release 1.1: the frame-fault counts become readable.

Freeze control already keeps, in each bank, the frame-fault count (record plus pixel faults, saturating at
2^24 - 1) that it compares with FREEZE_LIMIT. The change brings both banks' counts to the register file, which
shows them as CUR_FRAME_FAULTS (0x13) and PREV_FRAME_FAULTS (0x17), chosen by the current frame tag as the other
CUR and PREV registers are, and sets the revision in ID bits 7:4 to 1. No register is added.

--- a/rtl/wmv.sv
+++ b/rtl/wmv.sv
@@ -103,6 +103,8 @@
   logic [23:0] previous_record_faults;
   logic [23:0] previous_pixel_faults;
   logic [23:0] previous_pixel_checks;
+  logic [23:0] current_frame_faults;
+  logic [23:0] previous_frame_faults;
 
   // RESET SYNCHRONIZERS
   wmv_sync u_clk_reset_sync (
@@ -274,7 +276,9 @@
     .current_pixel_checks(current_pixel_checks),
     .previous_record_faults(previous_record_faults),
     .previous_pixel_faults(previous_pixel_faults),
-    .previous_pixel_checks(previous_pixel_checks)
+    .previous_pixel_checks(previous_pixel_checks),
+    .current_frame_faults(current_frame_faults),
+    .previous_frame_faults(previous_frame_faults)
   );
 
   // REGISTER FILE
@@ -314,7 +318,9 @@
     .current_pixel_checks(current_pixel_checks),
     .previous_record_faults(previous_record_faults),
     .previous_pixel_faults(previous_pixel_faults),
-    .previous_pixel_checks(previous_pixel_checks)
+    .previous_pixel_checks(previous_pixel_checks),
+    .current_frame_faults(current_frame_faults),
+    .previous_frame_faults(previous_frame_faults)
   );
 
   // REGISTER PORT
--- a/rtl/wmv_freeze_control.sv
+++ b/rtl/wmv_freeze_control.sv
@@ -43,7 +43,9 @@
   output logic [23:0]          current_pixel_checks,
   output logic [23:0]          previous_record_faults,
   output logic [23:0]          previous_pixel_faults,
-  output logic [23:0]          previous_pixel_checks
+  output logic [23:0]          previous_pixel_checks,
+  output logic [23:0]          current_frame_faults,
+  output logic [23:0]          previous_frame_faults
 );
 
   localparam int MOST_FAULTS = LANES + 1;
@@ -68,6 +70,7 @@
   logic [23:0]          record_faults [2];
   logic [23:0]          pixel_faults [2];
   logic [23:0]          pixel_checks [2];
+  logic [23:0]          frame_faults [2];
   logic [1:0]           bank_fault;
   logic [1:0]           bank_reached;
 
@@ -189,6 +192,7 @@
     assign record_faults[bank] = record_count;
     assign pixel_faults[bank] = fault_count;
     assign pixel_checks[bank] = check_count;
+    assign frame_faults[bank] = frame_count;
   end
 
   // FRAME TAG
@@ -280,5 +284,7 @@
   assign previous_record_faults = record_faults[~current_tag];
   assign previous_pixel_faults = pixel_faults[~current_tag];
   assign previous_pixel_checks = pixel_checks[~current_tag];
+  assign current_frame_faults = frame_faults[current_tag];
+  assign previous_frame_faults = frame_faults[~current_tag];
 
 endmodule
--- a/rtl/wmv_register_file.sv
+++ b/rtl/wmv_register_file.sv
@@ -41,7 +41,9 @@
   input  logic [23:0] current_pixel_checks,
   input  logic [23:0] previous_record_faults,
   input  logic [23:0] previous_pixel_faults,
-  input  logic [23:0] previous_pixel_checks
+  input  logic [23:0] previous_pixel_checks,
+  input  logic [23:0] current_frame_faults,
+  input  logic [23:0] previous_frame_faults
 );
 
   // ADDRESSES
@@ -60,11 +62,15 @@
   localparam logic [5:0] ADDRESS_CURRENT_RECORD_FAULTS = 6'h10;
   localparam logic [5:0] ADDRESS_CURRENT_PIXEL_FAULTS = 6'h11;
   localparam logic [5:0] ADDRESS_CURRENT_PIXEL_CHECKS = 6'h12;
+  localparam logic [5:0] ADDRESS_CURRENT_FRAME_FAULTS = 6'h13;
   localparam logic [5:0] ADDRESS_PREVIOUS_RECORD_FAULTS = 6'h14;
   localparam logic [5:0] ADDRESS_PREVIOUS_PIXEL_FAULTS = 6'h15;
   localparam logic [5:0] ADDRESS_PREVIOUS_PIXEL_CHECKS = 6'h16;
+  localparam logic [5:0] ADDRESS_PREVIOUS_FRAME_FAULTS = 6'h17;
 
-  localparam logic [31:0] IDENTITY = 32'h574D5600 | 32'(LANES);
+  // Bits 7:4 hold the revision: 0 in release 1.0, 1 from release 1.1, which adds the frame-fault counts.
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam logic [31:0] IDENTITY = 32'h574D5600 | {24'd0, REVISION, 4'd0} | 32'(LANES);
 
   logic        access;
   logic        write_strobe;
@@ -224,9 +230,11 @@
       ADDRESS_CURRENT_RECORD_FAULTS: read_value = {8'd0, current_record_faults};
       ADDRESS_CURRENT_PIXEL_FAULTS: read_value = {8'd0, current_pixel_faults};
       ADDRESS_CURRENT_PIXEL_CHECKS: read_value = {8'd0, current_pixel_checks};
+      ADDRESS_CURRENT_FRAME_FAULTS: read_value = {8'd0, current_frame_faults};
       ADDRESS_PREVIOUS_RECORD_FAULTS: read_value = {8'd0, previous_record_faults};
       ADDRESS_PREVIOUS_PIXEL_FAULTS: read_value = {8'd0, previous_pixel_faults};
       ADDRESS_PREVIOUS_PIXEL_CHECKS: read_value = {8'd0, previous_pixel_checks};
+      ADDRESS_PREVIOUS_FRAME_FAULTS: read_value = {8'd0, previous_frame_faults};
       default: read_value = 32'd0;
     endcase
   end
