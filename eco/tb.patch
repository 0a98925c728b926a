diff --git a/tb/mcs_tb.sv b/tb/mcs_tb.sv
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -71,6 +71,9 @@
   int     bench_errors = 0;
   bit     verbose = 1'b0;
 
+  // every global control write of the run sets the full-cell credit bit
+  bit     full_cell_credit = 1'b0;
+
   // west driver and queue manager
   logic [63:0] west_fifo[$];
   int          west_kind[$];
@@ -301,6 +304,14 @@
       "sweep":      test_sweep();
       "reset_audit": test_reset_audit();
       "late_refresh": test_late_refresh();
+      "full_cell_rule":       test_full_cell_rule();
+      "full_cell_walk":       test_full_cell_walk();
+      "full_cell_workload":   begin full_cell_credit = 1'b1; test_workload(); end
+      "full_cell_fanout":     begin full_cell_credit = 1'b1; test_fanout(); end
+      "full_cell_latency":    begin full_cell_credit = 1'b1; test_latency(); end
+      "full_cell_core_reset": begin full_cell_credit = 1'b1; test_core_reset(); end
+      "full_cell_fab_reset":  begin full_cell_credit = 1'b1; test_fab_reset(); end
+      "full_cell_config":     begin full_cell_credit = 1'b1; test_config(); end
       default:      bench_fail($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
@@ -328,6 +339,11 @@
       "rounds":   return 30000.0;
       "reset_audit": return 30000.0;
       "late_refresh": return 20000.0;
+      "full_cell_workload": return 40000.0;
+      "full_cell_fanout":   return 20000.0;
+      "full_cell_latency":  return 30000.0;
+      "full_cell_rule":     return 20000.0;
+      "full_cell_walk":     return 20000.0;
       default:    return 15000.0;
     endcase
   endfunction
@@ -596,7 +612,7 @@
   endfunction
 
   function automatic void global_control(int value);
-    config_write('h880, 64'(value));
+    config_write('h880, 64'(value) | (full_cell_credit ? 64'h2 : 64'h0));
   endfunction
 
   function automatic void announce(int q);
@@ -702,6 +718,10 @@
     fab_rst_n = 1'b1;
     checking = 1'b1;
     wait_ready(300);
+    if (full_cell_credit) begin
+      global_control(1);
+      drain_west(100);
+    end
   endtask
 
   task automatic wait_ready(int limit);
@@ -719,7 +739,41 @@
   endfunction
 
   function automatic void print_figure(string name, longint value);
-    $display("FIGURE %s %0d", name, value);
+    $display("FIGURE %s%s %0d", full_cell_credit ? "full_cell_" : "", name, value);
+  endfunction
+
+  // queues left below one cell of credit with a head waiting, which the bit must hold back for the
+  // whole run. each starts from a balance of 0.
+  int     sentinels[$];
+  longint sentinel_grants[$];
+
+  function automatic void arm_sentinels(int queues[$]);
+    int balances[3] = '{1, 100, 255};
+    foreach (queues[i]) begin
+      int q = queues[i];
+      if (model.credit_upper[q] != 0 || model.credit_lower[q] != 0 || qm_active[q] || qm_outstanding[q])
+        bench_fail($sformatf("queue %0d is not idle with a balance of 0, and cannot be a sentinel", q));
+      qm_length_min[q] = 256;
+      qm_length_max[q] = 256;
+      send_credit(q, balances[i % 3]);
+      announce(q);
+      sentinels.push_back(q);
+      sentinel_grants.push_back(model.grants_of[q]);
+    end
+  endfunction
+
+  function automatic void check_sentinels();
+    foreach (sentinels[i])
+      if (model.grants_of[sentinels[i]] != sentinel_grants[i])
+        bench_fail($sformatf("queue %0d granted %0d times on a balance under one cell with the full-cell credit bit set",
+                             sentinels[i], model.grants_of[sentinels[i]] - sentinel_grants[i]));
+    sentinels.delete();
+    sentinel_grants.delete();
+  endfunction
+
+  function automatic bit is_sentinel(int q);
+    foreach (sentinels[i]) if (sentinels[i] == q) return 1'b1;
+    return 1'b0;
   endfunction
 
   function automatic longint percent(longint part, longint whole);
@@ -758,7 +812,7 @@
           round_bytes[q / 64] += 256;
       for (int q = 0; q < 512; q++)
         if (qm_active[q] && !starved[q] && model.head_valid[q] && model.copy_bytes_lower[q] == 0
-            && model.credit_lower[q] > 0
+            && model.credit_lower[q] >= model.credit_needed()
             && class_unicast_bytes[q / 64] - head_class_bytes[q] > 3 * round_bytes[q / 64]) begin
           starved[q] = 1'b1;
           bench_fail($sformatf("queue %0d passed over for two rounds: class %0d spent %0d bytes since its head arrived at cycle %0d",
@@ -772,6 +826,9 @@
     longint grants = 0;
     longint cycles = 0;
     power_up();
+    if (full_cell_credit)
+      arm_sentinels('{unicast(1, 0), unicast(2, 0), unicast(3, 0), unicast(12, 1), unicast(5, 0), unicast(6, 0),
+                      unicast(7, 0)});
     plenty_of_tokens();
     for (int g = 0; g < 8; g++) set_group(g, spread_group(g, 4));
     hold_grants();
@@ -800,7 +857,8 @@
     // unicast on lane 0 only, credits spread over every unicast queue
     deactivate_all();
     credit_targets.delete();
-    for (int q = 0; q < 512; q++) credit_targets.push_back(q);
+    for (int q = 0; q < 512; q++)
+      if (!is_sentinel(q)) credit_targets.push_back(q);
     for (int c = 0; c < 8; c++)
       for (int d = 0; d < 64; d += 8) activate(unicast(d, c), 1, 256);
     wait_cycles(400);
@@ -813,6 +871,7 @@
     wait_cycles(300);
     measure("lane0_own_credits", 2500, grants, cycles);
     starvation_watch = 1'b0;
+    check_sentinels();
 
     print_figure("grant_rate_pct", percent(grants, cycles));
     print_figure("cycles", cycles);
@@ -826,6 +885,9 @@
     longint start_cycle;
     int probes[$];
     power_up();
+    if (full_cell_credit)
+      arm_sentinels('{unicast(0, 4), unicast(1, 4), unicast(2, 4), unicast(3, 4), unicast(4, 4), unicast(5, 4),
+                      unicast(6, 4), unicast(7, 4)});
     plenty_of_tokens();
     set_group(0, '1);
     hold_grants();
@@ -927,22 +989,24 @@
     end
     expect_spent(probes, "after the group writes");
 
-    // Every balance is now known exactly. A credit that brings each probe to 0 must give no
-    // grant, which a copy charged too few would, and one more byte must give exactly one,
-    // which a copy charged too many would not.
+    // Every balance is now known exactly. A credit that brings each probe one byte short of the
+    // credit test (0, or 255 with the full-cell credit bit) must give no grant, which a copy
+    // charged too few would, and one more byte must give exactly one, which a copy charged too
+    // many would not.
     foreach (probes[i]) begin
       int q = probes[i];
       if (model.credit_lower[q] != model.credit_upper[q])
         bench_fail($sformatf("probe %0d: credit balance %0d to %0d after the drain, not known exactly",
                              q, model.credit_lower[q], model.credit_upper[q]));
-      else if (model.credit_upper[q] < 0)
-        send_credit(q, int'(-model.credit_upper[q]));
+      else if (model.credit_upper[q] < model.credit_needed() - 1)
+        send_credit(q, int'(model.credit_needed() - 1 - model.credit_upper[q]));
     end
     begin
       longint earlier = probe_grants(probes);
       wait_cycles(400);
       if (probe_grants(probes) != earlier)
-        bench_fail($sformatf("%0d probe grants on balances of exactly 0", probe_grants(probes) - earlier));
+        bench_fail($sformatf("%0d probe grants on balances of exactly %0d", probe_grants(probes) - earlier,
+                             model.credit_needed() - 1));
       foreach (probes[i]) send_credit(probes[i], 1);
       wait_cycles(400);
       $display("probe grants on a last credit of one byte each: %0d", probe_grants(probes) - earlier);
@@ -951,6 +1015,7 @@
                              probe_grants(probes) - earlier, probes.size()));
     end
     expect_spent(probes, "after a credit of one byte");
+    check_sentinels();
     if (verbose)
       foreach (probes[i])
         $display("probe %0d: credit %0d to %0d, deficit %0d to %0d, head %b", probes[i],
@@ -962,7 +1027,7 @@
   function automatic void expect_spent(int queues[$], string what);
     foreach (queues[i]) begin
       int q = queues[i];
-      if (model.head_valid[q] && model.credit_lower[q] > 0 && cycle - granted_at[q] > 300)
+      if (model.head_valid[q] && model.credit_lower[q] >= model.credit_needed() && cycle - granted_at[q] > 300)
         bench_fail($sformatf("%s: queue %0d holds at least %0d bytes of credit and a head, but was not granted for %0d cycles",
                              what, q, model.credit_lower[q], cycle - granted_at[q]));
     end
@@ -1030,7 +1095,18 @@
         end
         drain_west(100);
         wait_cycles(8);
-        for (int c = 0; c < 8; c++) send_credit(unicast(d, c), 256);
+        if (full_cell_credit) begin
+          // with the full-cell credit bit a balance under a cell is first brought to 255 bytes,
+          // which the model must see no grant on, and then to the cell. The balances are exact,
+          // since every credit and copy is long past.
+          for (int c = 0; c < 8; c++)
+            if (model.credit_lower[unicast(d, c)] < 255)
+              send_credit(unicast(d, c), int'(255 - model.credit_lower[unicast(d, c)]));
+          wait_cycles(48);
+          for (int c = 0; c < 8; c++) send_credit(unicast(d, c), 1);
+        end else begin
+          for (int c = 0; c < 8; c++) send_credit(unicast(d, c), 256);
+        end
         while (pending && waited < 300) begin
           @(posedge core_clk);
           waited++;
@@ -1119,6 +1195,17 @@
       qm_length_max[dropped] = 64;
       first_after_reset = probe;
 
+      // the bit again, since the previous reset cleared it, and sentinels that it must hold back
+      // until this reset
+      if (full_cell_credit) begin
+        global_control(1);
+        arm_sentinels('{unicast(8, 6), unicast(1, 7), unicast(2, 7), unicast(3, 7), unicast(4, 7), unicast(5, 7),
+                        unicast(6, 7), unicast(7, 7)});
+        drain_west(200);
+        wait_cycles(200);
+        check_sentinels();
+      end
+
       // the last configuration write before the reset moves multicast queue 0 to a fanout class
       // without tokens, and the reset must give the queue its own class back
       set_fanout(30, 0, 0);
@@ -1159,6 +1246,8 @@
       wait_cycles(500);
       if (model.grants_of[dropped] != 0)
         bench_fail("queue credited only during core reset was granted");
+
+      // the reset clears the full-cell credit bit, so 64 bytes pay the 64-byte cell
       send_credit(dropped, 64);
       expect_grant(dropped, 400, "credit after reset settles");
 
@@ -1177,6 +1266,9 @@
   task automatic test_fab_reset();
     int free_queues[$];
     power_up();
+    if (full_cell_credit)
+      arm_sentinels('{unicast(0, 4), unicast(1, 4), unicast(2, 4), unicast(3, 4), unicast(4, 4), unicast(5, 4),
+                      unicast(6, 4), unicast(7, 4)});
     hold_grants();
     for (int k = 0; k < 32; k++) begin
       int q = unicast((2 * k + 1) % 64, k % 4);
@@ -1201,6 +1293,13 @@
       qm_length_max[early] = 100;
       qm_length_min[third] = 100;
       qm_length_max[third] = 100;
+
+      // with the full-cell credit bit both probes first hold 156 bytes, so that the probe's
+      // credit of 100 completes a cell
+      if (full_cell_credit) begin
+        send_credit(early, 156);
+        send_credit(third, 156);
+      end
       announce(early);
       announce(third);
       wait_cycles(20);
@@ -1268,13 +1367,15 @@
     end
 
     pending_sums_busy_lane();
+    check_sentinels();
   endtask
 
   // Pending sums held in a busy lane. The lane 0 queues of destinations 16, 32, 48 and 56 of
   // every class keep lane 0 busy with the charges of 1-byte cells, while the destination 8
   // queue of each class, with credit and no head, takes two more credits whose amounts differ
   // from class to class. Their sums wait for a slot, since those queues pass their credit test.
-  // Each total is one byte past a whole number of cells, and must be spent to the cell.
+  // Each total is one byte past a whole number of cells, and must be spent to the cell. Under the
+  // full-cell credit bit the last byte pays no cell.
   task automatic pending_sums_busy_lane();
     int busy[$];
     longint earlier[8];
@@ -1303,7 +1404,7 @@
     wait_cycles(800);
     deactivate_all();
     for (int c = 0; c < 8; c++) begin
-      longint expected = 4 * c + 10;
+      longint expected = full_cell_credit ? 4 * c + 9 : 4 * c + 10;
       longint got = model.grants_of[unicast(8, c)] - earlier[c];
       if (got != expected)
         bench_fail($sformatf("queue %0d granted %0d cells on credits held in a busy lane, %0d expected",
@@ -1333,6 +1434,9 @@
     longint multicast_mark;
     int idle_queue = unicast(63, 2);
     power_up();
+    if (full_cell_credit)
+      arm_sentinels('{unicast(0, 6), unicast(1, 6), unicast(2, 6), unicast(3, 6), unicast(4, 6), unicast(5, 6),
+                      unicast(6, 6), unicast(7, 6)});
     plenty_of_tokens();
     for (int g = 0; g < 4; g++) set_group(g, spread_group(g * 3, 5));
     hold_grants();
@@ -1418,7 +1522,7 @@
         int q = unicast_queues[i];
         longint rounds = (256 + model.quantum[q] - 1) / model.quantum[q] + 1;
         if (q / 64 == c && model.grants_of[q] == walk_start[q] && model.copy_bytes_lower[q] == 0
-            && model.credit_lower[q] > 0 && model.head_valid[q] && spent > (rounds + 1) * round_bytes)
+            && model.credit_lower[q] >= model.credit_needed() && model.head_valid[q] && spent > (rounds + 1) * round_bytes)
           bench_fail($sformatf("queue %0d (quantum %0d) not granted after the recompute walk while class %0d spent %0d bytes, more than %0d rounds",
                                q, model.quantum[q], c, spent, rounds));
       end
@@ -1471,6 +1575,7 @@
     wait_cycles(400);
     if (model.grants_of[512 + 24] == mark || model.grants_of[512 + 63] == multicast_mark)
       bench_fail("multicast queue 24 or 63 not granted after its fanout class was refilled");
+    check_sentinels();
   endtask
 
   // class shares against weights
@@ -3061,4 +3166,166 @@
     late_refresh_phase(5, 1, third, 2500);
   endtask
 
+  // the credit test at balances about one cell, with the full-cell credit bit clear, set and clear
+  // again. Every probe is kept busy with 256-byte cells, so it must be granted exactly the cells
+  // that its balance pays under the rule in force: while the balance is positive with the bit
+  // clear, and while it holds 256 bytes with the bit set. The bench keeps each balance itself.
+
+  int     rule_probes[$];
+  longint rule_balance[512];
+  longint rule_grants[512];
+
+  function automatic longint cells_paid(longint balance);
+    longint cells = 0;
+    while (full_cell_credit ? balance >= 256 : balance > 0) begin
+      cells++;
+      balance -= 256;
+    end
+    return cells;
+  endfunction
+
+  function automatic void rule_credit(int q, longint amount);
+    if (amount > 0) send_credit(q, int'(amount));
+    rule_balance[q] += amount;
+  endfunction
+
+  task automatic rule_settle(string what, int length);
+    drain_west(200);
+    wait_cycles(length);
+    foreach (rule_probes[i]) begin
+      int q = rule_probes[i];
+      longint expected = cells_paid(rule_balance[q]);
+      longint got = model.grants_of[q] - rule_grants[q];
+      if (got != expected)
+        bench_fail($sformatf("%s: queue %0d on a balance of %0d bytes granted %0d times, %0d expected",
+                             what, q, rule_balance[q], got, expected));
+      rule_balance[q] -= 256 * got;
+      rule_grants[q] = model.grants_of[q];
+    end
+  endtask
+
+  task automatic test_full_cell_rule();
+    // six probes in each lane, one in each of six kinds, with the credits of each step by kind
+    longint first[6] = '{0, 1, 255, 256, 257, 512};
+    longint second[6] = '{255, 256, 256, 256, 254, 511};
+    longint third[6] = '{1, 254, 1, 255, 1, 0};
+    longint fourth[6] = '{100, 0, 1, 0, 0, 0};
+    power_up();
+    plenty_of_tokens();
+    set_group(3, 64'hff << 48);
+    qm_group[60] = 3;
+    drain_west(300);
+
+    // bit clear: balances of 0, 1, 255, 256, 257 and 512 bytes, then 0, -255, -1, 0, -255 and 0
+    for (int i = 0; i < 48; i++) begin
+      int q = unicast(i, (i + i / 8) % 8);
+      rule_probes.push_back(q);
+      rule_balance[q] = 0;
+      rule_grants[q] = model.grants_of[q];
+      rule_credit(q, first[i / 8]);
+      activate(q, 256, 256);
+    end
+    rule_settle("bit clear", 600);
+    rule_settle("bit clear, balances spent", 300);
+
+    // bit set while every probe waits with its head: 255, 1, 255, 256, -1 and 511 bytes. A
+    // multicast queue copies to class 7 queues outside the probes, whose balances go negative.
+    full_cell_credit = 1'b1;
+    global_control(1);
+    drain_west(100);
+    wait_cycles(100);
+    foreach (rule_probes[i]) rule_credit(rule_probes[i], second[i / 8]);
+    activate(512 + 60, 64, 64);
+    rule_settle("bit set", 600);
+    if (model.grants_of[512 + 60] == 0)
+      bench_fail("multicast queue 60 not granted with the full-cell credit bit set");
+    qm_active[512 + 60] = 1'b0;
+
+    // one byte more, or one short, of a cell: 256, 255, 256, 255, 0 and 255 bytes
+    foreach (rule_probes[i]) rule_credit(rule_probes[i], third[i / 8]);
+    rule_settle("bit set, balances topped up", 600);
+    foreach (rule_probes[i]) rule_credit(rule_probes[i], fourth[i / 8]);
+    rule_settle("bit set, balances of 1 to 255 bytes", 400);
+
+    // bit cleared again: every balance of 1 to 255 bytes pays one more cell
+    full_cell_credit = 1'b0;
+    global_control(1);
+    rule_settle("bit cleared", 600);
+  endtask
+
+  // the design review's recompute walk case with the full-cell credit bit: class 7 on a weight of 0
+  // holds probes whose credit flags are set under the old rule while classes 0 to 6 take every
+  // grant, and the bit is written in mid-traffic. After the walk class 7 is served again, and only
+  // the probes that hold a whole cell may be granted. Clearing the bit again frees the others.
+  task automatic test_full_cell_walk();
+    int probes[$];
+    longint balances[4] = '{1, 100, 255, 256};
+    longint counted[32];
+    bit granted_early[32];
+    int leaked = 0;
+    longint multicast_mark;
+    power_up();
+    plenty_of_tokens();
+    for (int g = 0; g < 7; g++) set_group(g, spread_group(g, 4));
+    set_weight(7, 0);
+    hold_grants();
+
+    for (int c = 0; c < 7; c++) begin
+      for (int k = 0; k < 16; k++) begin
+        int q = unicast((4 * k + c) % 64, c);
+        activate(q, 1, 256);
+        credit_targets.push_back(q);
+      end
+      qm_group[c * 8 + 1] = c;
+      activate(512 + c * 8 + 1, 1, 256);
+    end
+    for (int i = 0; i < 32; i++) begin
+      probes.push_back(unicast(i, 7));
+      send_credit(unicast(i, 7), int'(balances[i / 8]));
+      activate(unicast(i, 7), 256, 256);
+    end
+    release_grants();
+    credit_bytes = 4096;
+    credit_stream = 1'b1;
+    wait_cycles(600);
+
+    // a weight-0 class may still take a cycle in which no other class has a candidate
+    for (int i = 0; i < 32; i++) begin
+      counted[i] = model.grants_of[probes[i]];
+      granted_early[i] = counted[i] != 0;
+      if (granted_early[i]) leaked++;
+    end
+    $display("class 7 probes granted before the bit was set: %0d of 32", leaked);
+
+    full_cell_credit = 1'b1;
+    global_control(1);
+    drain_west(100);
+    multicast_mark = model.multicast_total;
+    wait_cycles(60);
+    if (model.multicast_total == multicast_mark)
+      bench_fail("no multicast grant during the recompute walk");
+    wait_cycles(100);
+    set_weight(7, 1);
+    drain_west(100);
+    wait_cycles(1000);
+    for (int i = 0; i < 32; i++) begin
+      longint expected = (!granted_early[i] && balances[i / 8] >= 256) ? 1 : 0;
+      if (model.grants_of[probes[i]] - counted[i] != expected)
+        bench_fail($sformatf("queue %0d on a balance of %0d bytes granted %0d times after the bit was set, %0d expected",
+                             probes[i], balances[i / 8], model.grants_of[probes[i]] - counted[i], expected));
+      counted[i] = model.grants_of[probes[i]];
+    end
+
+    full_cell_credit = 1'b0;
+    global_control(1);
+    drain_west(100);
+    wait_cycles(800);
+    for (int i = 0; i < 32; i++) begin
+      longint expected = (!granted_early[i] && balances[i / 8] < 256) ? 1 : 0;
+      if (model.grants_of[probes[i]] - counted[i] != expected)
+        bench_fail($sformatf("queue %0d on a balance of %0d bytes granted %0d times after the bit was cleared, %0d expected",
+                             probes[i], balances[i / 8], model.grants_of[probes[i]] - counted[i], expected));
+    end
+  endtask
+
 endmodule
