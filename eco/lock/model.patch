Release 1.4: the model keeps the configuration lock.

LOCK (0x0C) is set by a performed write with bit 0 set and cleared only with the other clk registers at a clk reset.
From the edge after the lock's own, every write to CONTROL, AREA_MIN, AREA_MAX, TOLERANCE, SEED and FREEZE_LIMIT is
acknowledged and changes nothing, the LFSR's reload and the freeze limit included. The lock is part of a history's
state, so histories that performed the LOCK write before and after a clk reset stay apart. ID carries revision 2.

--- a/model/wmv_model_pkg.sv
+++ b/model/wmv_model_pkg.sv
@@ -10,7 +10,7 @@
   localparam int RECORD_AGE = RECORD_TO_FREEZE - 2;
   localparam int RING = 16;
   localparam logic [15:0] SEED_RESET = 16'hACE1;
-  localparam logic [3:0] REVISION = 4'd1;        // ID bits 7:4, 0 in release 1.0
+  localparam logic [3:0] REVISION = 4'd2;        // ID bits 7:4, 0 in release 1.0 and 1 in release 1.1
   localparam logic [31:0] ID_VALUE = 32'h574D5600 | {REVISION, 4'd0} | LANES;
   localparam logic [23:0] COUNT_MAX = 24'hFFFFFF;
 
@@ -27,6 +27,7 @@
   localparam logic [5:0] REG_LOG_KIND = 6'h09;
   localparam logic [5:0] REG_LOG_WHERE = 6'h0A;
   localparam logic [5:0] REG_SAMPLER = 6'h0B;
+  localparam logic [5:0] REG_LOCK = 6'h0C;
   localparam logic [5:0] REG_CUR_RECORD_FAULTS = 6'h10;
   localparam logic [5:0] REG_CUR_PIXEL_FAULTS = 6'h11;
   localparam logic [5:0] REG_CUR_PIXEL_CHECKS = 6'h12;
@@ -574,6 +575,7 @@
     log_t log_entry;
     logic freeze_state;
     logic fault_state;
+    logic lock;                                  // configuration lock
     outputs_t out;
 
     int access_state;
@@ -613,6 +615,7 @@
       log_entry = '0;
       freeze_state = 1'b0;
       fault_state = 1'b0;
+      lock = 1'b0;
     endfunction
 
     function logic [31:0] read(logic [5:0] addr);
@@ -628,6 +631,7 @@
         REG_LOG_KIND: return {log_entry.full, 21'd0, log_entry.lane, 2'd0, log_entry.kind};
         REG_LOG_WHERE: return {8'd0, log_entry.pos, log_entry.tile};
         REG_SAMPLER: return {16'd0, lfsr};
+        REG_LOCK: return {31'd0, lock};
         REG_CUR_RECORD_FAULTS: return {8'd0, bank[current_tag].record_faults};
         REG_CUR_PIXEL_FAULTS: return {8'd0, bank[current_tag].pixel_faults};
         REG_CUR_PIXEL_CHECKS: return {8'd0, bank[current_tag].pixel_checks};
@@ -648,6 +652,8 @@
         return 0;
       if (freeze_state != other.freeze_state || fault_state != other.fault_state || out != other.out)
         return 0;
+      if (lock != other.lock)
+        return 0;
       if (access_state != other.access_state)
         return 0;
       if (access_state == ACCESS_DONE
@@ -716,6 +722,7 @@
       bit clear_freeze;
       bit rearm;
       bit logged;
+      bit config_write;
 
       record_doubt = record_in_doubt(in);
       beat_doubt = beat_in_doubt(in);
@@ -730,6 +737,8 @@
       out.fault = fault_state;
       out.freeze = freeze_state;
 
+      // the lock refuses configuration writes performed after the edge that set it
+      config_write = perform && access.write && !lock;
       clear_freeze = 0;
       rearm = 0;
       if (perform) begin
@@ -833,13 +842,13 @@
       // sampler: a seed write wins over the step
       if (in.beat_t2)
         pick[int'((in.edge_number - 1) % RING)] = lfsr[1:0];
-      if (perform && access.write && access.addr == REG_SEED)
+      if (config_write && access.addr == REG_SEED)
         lfsr = access.wdata[15:0] == 16'd0 ? SEED_RESET : access.wdata[15:0];
       else if (in.beat_t2)
         lfsr = lfsr_next(lfsr);
 
       // configuration writes take effect after this edge
-      if (perform && access.write) begin
+      if (config_write) begin
         config_t next;
         next = cfg;
         case (access.addr)
@@ -859,6 +868,8 @@
           beat_switched = 0;
         end
       end
+      if (perform && access.write && access.addr == REG_LOCK && access.wdata[0])
+        lock = 1'b1;
     endfunction
   endclass
 
