diff --git a/model/mcs_model.sv b/model/mcs_model.sv
--- a/model/mcs_model.sv
+++ b/model/mcs_model.sv
@@ -102,6 +102,7 @@
     int fanout_class_previous[NUM_MULTICAST];
     longint fanout_class_time[NUM_MULTICAST];
     bit grant_enable;
+    bit full_cell_credit;
     longint enable_time;
     longint walk_time;
 
@@ -253,6 +254,7 @@
         fanout_class_time[m] = NEVER;
       end
       grant_enable = 1'b1;
+      full_cell_credit = 1'b0;
       enable_time = NEVER;
       walk_time = NEVER;
       phase_origin = at;
@@ -310,6 +312,14 @@
       return quantum[q];
     endfunction
 
+    // least credit balance that passes the credit test. A grant shortly after the bit is set may
+    // still come from a flag of the old rule, and the walk holds unicast queues after that.
+    function longint credit_needed();
+      if (full_cell_credit && now - walk_time >= walk_first)
+        return 256;
+      return 1;
+    endfunction
+
     // west port
 
     function void west_beat(longint at, logic [63:0] data);
@@ -375,6 +385,7 @@
         fanout_class_time[m] = now;
       end else if (address == 'h880) begin
         grant_enable = data[0];
+        full_cell_credit = data[1];
         enable_time = now;
         walk_time = now;
         for (int q = 0; q < NUM_UNICAST; q += 64)
@@ -506,8 +517,9 @@
     function void grant_unicast(int q, longint length);
       int c = q / 64;
       unicast_total++;
-      if (credit_upper[q] <= 0)
-        fail($sformatf("unicast queue %0d granted with credit balance at most %0d", q, credit_upper[q]));
+      if (credit_upper[q] < credit_needed())
+        fail($sformatf("unicast queue %0d granted with credit balance at most %0d, %0d needed", q, credit_upper[q],
+                       credit_needed()));
       if (deficit_flag_upper(q) <= 0)
         fail($sformatf("unicast queue %0d granted with deficit at most %0d", q, deficit_flag_upper(q)));
       if (now - walk_time >= walk_first && now - walk_time <= walk_last)
@@ -699,7 +711,7 @@
       if (!head_valid[q]) return 1'b0;
       if (now - head_time[q] < head_settle) return 1'b0;
       if (now - last_grant[q] < charge_settle) return 1'b0;
-      if (credit_lower[q] <= 0) return 1'b0;
+      if (credit_lower[q] < credit_needed()) return 1'b0;
       if (deficit_lower[q] <= 0) return 1'b0;
       return 1'b1;
     endfunction
