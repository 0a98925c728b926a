diff --git a/rtl/cfg_regs.sv b/rtl/cfg_regs.sv
--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -11,6 +11,7 @@
   output logic [31:0][23:0]      token_limit,
   output logic [63:0][4:0]       multicast_fanout_class,
   output logic                   grant_enable,
+  output logic                   full_cell_credit,
   output logic                   walk_start
 );
 
@@ -83,7 +84,7 @@
     assign multicast_fanout_class[m] = class_value;
   end
 
-  // global control; bit 1 is reserved and has no flop
+  // global control
   logic global_write;
 
   assign global_write = config_write.valid & address == GLOBAL_CONTROL_ADDRESS;
@@ -91,10 +92,13 @@
   always_ff @(posedge clock)
     if (reset) begin
       grant_enable <= 1'b1;
+      full_cell_credit <= 1'b0;
       walk_start <= 1'b0;
     end else begin
-      if (global_write)
+      if (global_write) begin
         grant_enable <= config_write.data[0];
+        full_cell_credit <= config_write.data[1];
+      end
       walk_start <= global_write;
     end
 
diff --git a/rtl/credit_test.sv b/rtl/credit_test.sv
--- a/rtl/credit_test.sv
+++ b/rtl/credit_test.sv
@@ -1,8 +1,9 @@
 module credit_test (
   input  logic signed [23:0] balance,
+  input  logic               full_cell,
   output logic               credit_ok
 );
 
-  assign credit_ok = balance > 24'sd0;
+  assign credit_ok = full_cell ? balance >= 24'sd256 : balance > 24'sd0;
 
 endmodule
diff --git a/rtl/mcs_top.sv b/rtl/mcs_top.sv
--- a/rtl/mcs_top.sv
+++ b/rtl/mcs_top.sv
@@ -43,6 +43,7 @@
   logic [31:0][23:0] token_limit;
   logic [63:0][4:0] multicast_fanout_class;
   logic grant_enable;
+  logic full_cell_credit;
   logic walk_start;
 
   grant_t grant;
@@ -158,6 +159,7 @@
     .token_limit            (token_limit),
     .multicast_fanout_class (multicast_fanout_class),
     .grant_enable           (grant_enable),
+    .full_cell_credit       (full_cell_credit),
     .walk_start             (walk_start)
   );
 
@@ -335,7 +337,7 @@
       .refresh_late  (lane_refresh_late[i]),
       .head_scan       (head_scan[i]),
       .head_scan_first (head_scan_first),
-      .spare_in      (1'b0),
+      .spare_in      (full_cell_credit),
       .scan_in       (scan_in[i]),
       .scan_out      (lane_scan_out[i])
     );
diff --git a/rtl/update_lane.sv b/rtl/update_lane.sv
--- a/rtl/update_lane.sv
+++ b/rtl/update_lane.sv
@@ -19,10 +19,10 @@
   // head bit of one word a cycle, word 0 marked by head_scan_first
   input  logic                   head_scan,
   input  logic                   head_scan_first,
-  // reserved for the revision B credit rule, tied low at the top
-  /* verilator lint_off UNUSEDSIGNAL */
+  // full-cell credit bit of the global control register
   input  logic                   spare_in,
   // the lane's scan segment is stitched after placement
+  /* verilator lint_off UNUSEDSIGNAL */
   input  logic                   scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic                   scan_out
@@ -685,8 +685,15 @@
   assign deficit_now = !result_deficit[DEFICIT_BITS-1] && (result_deficit != '0);
   assign deficit_next = !result_deficit_next[DEFICIT_BITS] && (result_deficit_next != '0);
 
+  // full-cell credit rule, one cycle behind the global control register
+  logic full_cell_credit;
+
+  always_ff @(posedge clock)
+    full_cell_credit <= spare_in;
+
   credit_test u_credit_test (
     .balance   (result_data[CREDIT_LSB +: CREDIT_BITS]),
+    .full_cell (full_cell_credit),
     .credit_ok (flag_credit_ok)
   );
 
