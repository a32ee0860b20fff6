Release 1.1: the model reads the frame-fault counts.

CUR_FRAME_FAULTS (0x13) and PREV_FRAME_FAULTS (0x17) read the frame-fault count that each bank already keeps, the
current bank and the other one as for the other CUR and PREV registers. ID carries revision 1 in bits 7:4.

--- a/model/wmv_model_pkg.sv
+++ b/model/wmv_model_pkg.sv
@@ -10,7 +10,8 @@
   localparam int RECORD_AGE = RECORD_TO_FREEZE - 2;
   localparam int RING = 16;
   localparam logic [15:0] SEED_RESET = 16'hACE1;
-  localparam logic [31:0] ID_VALUE = 32'h574D5600 | LANES;
+  localparam logic [3:0] REVISION = 4'd1;        // ID bits 7:4, 0 in release 1.0
+  localparam logic [31:0] ID_VALUE = 32'h574D5600 | {REVISION, 4'd0} | LANES;
   localparam logic [23:0] COUNT_MAX = 24'hFFFFFF;
 
   // REGISTER ADDRESSES
@@ -29,9 +30,11 @@
   localparam logic [5:0] REG_CUR_RECORD_FAULTS = 6'h10;
   localparam logic [5:0] REG_CUR_PIXEL_FAULTS = 6'h11;
   localparam logic [5:0] REG_CUR_PIXEL_CHECKS = 6'h12;
+  localparam logic [5:0] REG_CUR_FRAME_FAULTS = 6'h13;
   localparam logic [5:0] REG_PREV_RECORD_FAULTS = 6'h14;
   localparam logic [5:0] REG_PREV_PIXEL_FAULTS = 6'h15;
   localparam logic [5:0] REG_PREV_PIXEL_CHECKS = 6'h16;
+  localparam logic [5:0] REG_PREV_FRAME_FAULTS = 6'h17;
 
   // FAULT KINDS
   localparam int KIND_CRC = 0;
@@ -628,9 +631,11 @@
         REG_CUR_RECORD_FAULTS: return {8'd0, bank[current_tag].record_faults};
         REG_CUR_PIXEL_FAULTS: return {8'd0, bank[current_tag].pixel_faults};
         REG_CUR_PIXEL_CHECKS: return {8'd0, bank[current_tag].pixel_checks};
+        REG_CUR_FRAME_FAULTS: return {8'd0, bank[current_tag].frame_faults};
         REG_PREV_RECORD_FAULTS: return {8'd0, bank[~current_tag].record_faults};
         REG_PREV_PIXEL_FAULTS: return {8'd0, bank[~current_tag].pixel_faults};
         REG_PREV_PIXEL_CHECKS: return {8'd0, bank[~current_tag].pixel_checks};
+        REG_PREV_FRAME_FAULTS: return {8'd0, bank[~current_tag].frame_faults};
         default: return 32'd0;
       endcase
     endfunction
