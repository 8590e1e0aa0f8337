--- a/tb/burgee_pf_model.svh
+++ b/tb/burgee_pf_model.svh
@@ -273,6 +273,7 @@
   // Registers
   // --------------------------------------------------------------------------
   bit               enable;
+  bit               hit_chain_disable;
   bit [3:0]         degree;
   bit [1:0]         confidence;
   bit [3:0]         usefulness;
@@ -357,6 +358,7 @@
 
   function void reset();
     enable               = 0;
+    hit_chain_disable    = 0;
     degree               = 4;
     confidence           = 1;
     usefulness           = 8;
@@ -487,7 +489,8 @@
       ADDRESS_ENABLE: begin
         if (enable && !data[0])
           enable_toggled = 1;
-        enable = data[0];
+        enable            = data[0];
+        hit_chain_disable = data[1];
       end
       ADDRESS_DEGREE:
         degree = data[3:0];
@@ -533,7 +536,7 @@
   function bit [63:0] read_register(bit [7:0] address, output bit known);
     known = 1;
     case (int'(address))
-      ADDRESS_ENABLE:        return {63'b0, enable};
+      ADDRESS_ENABLE:        return {62'b0, hit_chain_disable, enable};
       ADDRESS_DEGREE:        return {60'b0, degree};
       ADDRESS_CONFIDENCE:    return {62'b0, confidence};
       ADDRESS_USEFULNESS:    return {60'b0, usefulness};
@@ -542,7 +545,7 @@
         known = lanes != 0;
         return 64'(lanes);
       end
-      ADDRESS_REVISION:      return 64'd2;
+      ADDRESS_REVISION:      return 64'd3;
       default: begin
         if (is_counter(address)) begin
           known = count_known[int'(address) - ADDRESS_COUNTERS];
@@ -586,10 +589,13 @@
       return null;
     if (kind == 1 || kind == 2)
       feedback(kind, line, pop_edge);
-    if (kind == 0 || kind == 1) begin
+    if (kind == 0 || kind == 1)
       train(core, pc, line, pop_edge);
+
+    // A prefetch hit under HIT_CHAIN_DISABLE starts no chain and counts in
+    // neither CHAIN_STARTS nor CHAIN_DROPS.
+    if (kind == 0 || (kind == 1 && !hit_chain_disable))
       chain = start_chain(core, pc, line, accept_edge, pop_edge);
-    end
     return chain;
   endfunction
 
--- a/tb/burgee_pf_tests.svh
+++ b/tb/burgee_pf_tests.svh
@@ -25,8 +25,8 @@
     if (value != 64'(model.lanes))
       fail($sformatf("%s: LANES reads %0d, earlier %0d", where, value, model.lanes));
     read_register(ADDRESS_REVISION, value);
-    if (value != 2)
-      fail($sformatf("%s: REVISION reads 0x%0h, expected 2", where, value));
+    if (value != 3)
+      fail($sformatf("%s: REVISION reads 0x%0h, expected 3", where, value));
     read_counters(counters);
     foreach (counters[i])
       if (counters[i] != 0 && model.counter_value(i) == 0)
@@ -140,6 +140,7 @@
     // ------------------------------------------------------------------------
     // Reset alone
     // ------------------------------------------------------------------------
+    post(register_write(ADDRESS_ENABLE, 3));
     post(register_write(ADDRESS_DEGREE, 11));
     post(register_write(ADDRESS_SAMPLE_SELECT, 5));
     post(observation(3'd0, new_key(), new_line(region(1))));
@@ -2515,6 +2516,313 @@
                    counters[COUNT_LOOKUPS], counters[COUNT_PAIRS]));
   endtask
 
+  // ==========================================================================
+  // Prefetch hits under HIT_CHAIN_DISABLE
+  // ==========================================================================
+
+  task automatic test_hit_chain_disable();
+    bit [41:0]    starts[$];
+    bit [41:0]    lines[$];
+    bit [41:0]    trigger;
+    bit [41:0]    successor;
+    bit [41:0]    evicted;
+    burgee_pf_key key;
+    int           useful_class;
+
+    write_register(ADDRESS_ENABLE, 1);
+    expect_enable("ENABLE written with 1 after reset", 1);
+
+    // ------------------------------------------------------------------------
+    // Bit set in mid-traffic, with prefetch hits on both sides of the write,
+    // demand misses behind it and a prefetch hit that forms a pair
+    // ------------------------------------------------------------------------
+    hit_sequences(10, starts);
+    key       = new_key();
+    trigger   = spaced_line(region(1));
+    successor = spaced_line(region(1));
+    post(observation(3'd0, key, trigger));
+    wait_sent();
+    drain(SET_BUSY_CLEAR + 6);
+    write_register(ADDRESS_DEGREE, 3);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    for (int i = 0; i < 3; i++)
+      post(observation(3'd1, new_key(i % model.lanes), starts[i]));
+    post(observation(3'd0, new_key(3 % model.lanes), starts[3]));
+    post(register_write(ADDRESS_ENABLE, 3));
+    for (int i = 4; i < 7; i++)
+      post(observation(3'd1, new_key(i % model.lanes), starts[i]));
+    post(observation(3'd1, key, successor));
+    for (int i = 7; i < 9; i++)
+      post(observation(3'd0, new_key(i % model.lanes), starts[i]));
+    post(observation(3'd1, new_key(9 % model.lanes), starts[9]));
+    expect_hit_counts("bit set in mid-traffic", 6, 0, 18, 11, 1);
+    expect_enable("bit set in mid-traffic", 3);
+
+    // the pair of the prefetch hit, read back by a demand miss
+    write_register(ADDRESS_DEGREE, 1);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    void'(start_chain(trigger, 0));
+    expect_hit_counts("pair of a prefetch hit under the bit", 1, 0, 1, 1, 0);
+    restart("bit set in mid-traffic");
+
+    // ------------------------------------------------------------------------
+    // A write of 0x00 and a prefetch hit at consecutive edges, in both orders
+    // and with both values of the bit
+    // ------------------------------------------------------------------------
+    hit_sequences(4, starts);
+    write_register(ADDRESS_DEGREE, 3);
+    write_beside_hit("prefetch hit, then a write of 3", 0, 3, starts[0], 0, 1);
+    write_beside_hit("prefetch hit, then a write of 1", 0, 1, starts[1], 1 % model.lanes, 0);
+    write_beside_hit("write of 3, then a prefetch hit", 1, 3, starts[2], 2 % model.lanes, 0);
+    write_beside_hit("write of 1, then a prefetch hit", 1, 1, starts[3], 3 % model.lanes, 1);
+    restart("write and prefetch hit at consecutive edges");
+
+    // ------------------------------------------------------------------------
+    // Sampler feedback of a prefetch hit and an unused eviction under the
+    // bit. Each record takes a pair and a chain of one candidate: three
+    // training updates, one pair, one chain start and one candidate.
+    // ------------------------------------------------------------------------
+    useful_class = 22;
+    write_register(ADDRESS_SAMPLE_SELECT, 21);
+    write_register(ADDRESS_USEFULNESS, 8);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    sampled_record(useful_class, 38, successor);
+    sampled_record(useful_class, 39, evicted);
+    write_register(ADDRESS_ENABLE, 3);
+    write_register(ADDRESS_DEGREE, 3);
+    post(observation(3'd1, new_key(), successor), 4);
+    expect_hit_counts("prefetch hit on a sampler record under the bit", 2, 0, 2, 7, 2);
+    expect_feedback("prefetch hit on a sampler record under the bit", useful_class, 1, 0, 9);
+    post(observation(3'd2, new_key(), evicted), 4);
+    expect_hit_counts("unused eviction of a sampler record under the bit", 2, 0, 2, 7, 2);
+    expect_feedback("unused eviction of a sampler record under the bit", useful_class, 1, 1, 8);
+    restart("sampler feedback under the bit");
+
+    // ------------------------------------------------------------------------
+    // Every chain slot busy: prefetch hits under the bit count no drop, while
+    // a demand miss, and a prefetch hit right behind a write of 1, count one
+    // each. The last hit waits ten cycles behind the write of 3, so that a
+    // write acting one observation late or early changes the drop count.
+    // ------------------------------------------------------------------------
+    write_register(ADDRESS_ENABLE, 3);
+    write_register(ADDRESS_DEGREE, 0);
+    starts.delete();
+    for (int c = 0; c < 4 * model.lanes; c++) begin
+      new_sequence(region(24), 6, lines);
+      starts.push_back(lines[0]);
+      train(new_key(), lines, 1);
+    end
+    wait_sent();
+    settle();
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    write_register(ADDRESS_DEGREE, 15);
+    cand_ready_percent[0] = 0;
+    cand_ready_percent[1] = 0;
+    foreach (starts[c])
+      void'(start_chain(starts[c], c % model.lanes));
+    for (int i = 0; i < 3; i++)
+      post(observation(3'd1, new_key(), new_line(region(1))));
+    post(observation(3'd0, new_key(), new_line(region(1))));
+    post(register_write(ADDRESS_ENABLE, 1));
+    post(observation(3'd1, new_key(), new_line(region(1))));
+    post(register_write(ADDRESS_ENABLE, 3));
+    post(observation(3'd1, new_key(), new_line(region(1))), 10);
+    wait_sent();
+    step(40);
+    cand_ready_percent[0] = 100;
+    cand_ready_percent[1] = 100;
+    expect_hit_counts("every chain slot busy", 4 * model.lanes, 2, 4 * model.lanes * 5, 4 * model.lanes + 6, 0);
+    restart("every chain slot busy");
+
+    // ------------------------------------------------------------------------
+    // Bit set, then cleared: prefetch hits on every lane start no chain,
+    // then one chain each
+    // ------------------------------------------------------------------------
+    hit_sequences(2 * model.lanes, starts);
+    write_register(ADDRESS_ENABLE, 3);
+    write_register(ADDRESS_DEGREE, 3);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    for (int i = 0; i < model.lanes; i++)
+      post(observation(3'd1, new_key(i), starts[i]));
+    expect_hit_counts("prefetch hits on every lane under the bit", 0, 0, 0, model.lanes, 0);
+    write_register(ADDRESS_ENABLE, 1);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    for (int i = 0; i < model.lanes; i++)
+      post(observation(3'd1, new_key(i), starts[model.lanes + i]));
+    expect_hit_counts("prefetch hits on every lane with the bit cleared", model.lanes, 0, 3 * model.lanes,
+                      model.lanes, 0);
+    expect_enable("bit cleared", 1);
+
+    // ------------------------------------------------------------------------
+    // ENABLE at 2 trains nothing and starts no chain. A reset then clears
+    // the bit, and prefetch hits start chains once bit 0 is written.
+    // ------------------------------------------------------------------------
+    write_register(ADDRESS_ENABLE, 2);
+    expect_enable("ENABLE written with 2", 2);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    post(observation(3'd1, new_key(), new_line(region(1))));
+    post(observation(3'd0, new_key(), new_line(region(1))));
+    expect_hit_counts("observations with ENABLE at 2", 0, 0, 0, 0, 0);
+    draw_phases();
+    pulse_reset(16, reset_fraction, release_fraction);
+    recent_sets.delete();
+    check_defaults("reset with the bit at 1", 1);
+    write_register(ADDRESS_ENABLE, 1);
+    hit_sequences(4, starts);
+    write_register(ADDRESS_DEGREE, 3);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    foreach (starts[i])
+      post(observation(3'd1, new_key(i % model.lanes), starts[i]));
+    expect_hit_counts("prefetch hits after the reset", 4, 0, 12, 4, 0);
+
+    // ------------------------------------------------------------------------
+    // Random traffic with the bit written among the observations
+    // ------------------------------------------------------------------------
+    hit_chain_random(4000);
+  endtask
+
+  task automatic expect_enable(string where, bit [63:0] expected);
+    bit [63:0] value;
+    read_register(ADDRESS_ENABLE, value);
+    if (value != expected)
+      fail($sformatf("%s: ENABLE reads 0x%0h, expected 0x%0h", where, value, expected));
+  endtask
+
+  // Counts since the last COUNTER_CLEAR against stated values once the block
+  // has settled, and every chain of the model complete.
+  task automatic expect_hit_counts(string where, int starts, int drops, int candidates, int updates, int pairs);
+    longint unsigned counters[COUNTER_TOTAL];
+    wait_sent();
+    settle();
+    void'(finish_chains(where));
+    read_counters(counters);
+    check_identities(counters, where);
+    if (counters[COUNT_CHAIN_STARTS] != starts || counters[COUNT_CHAIN_DROPS] != drops)
+      fail($sformatf("%s: CHAIN_STARTS %0d and CHAIN_DROPS %0d, expected %0d and %0d", where,
+                     counters[COUNT_CHAIN_STARTS], counters[COUNT_CHAIN_DROPS], starts, drops));
+    if (counters[COUNT_CANDIDATES] != candidates)
+      fail($sformatf("%s: %0d candidates, expected %0d", where, counters[COUNT_CANDIDATES], candidates));
+    if (counters[COUNT_TRAINING_UPDATES] != updates || counters[COUNT_PAIRS] != pairs)
+      fail($sformatf("%s: %0d training updates and %0d pairs, expected %0d and %0d", where,
+                     counters[COUNT_TRAINING_UPDATES], counters[COUNT_PAIRS], updates, pairs));
+    expect_exact(where);
+  endtask
+
+  task automatic expect_feedback(string where, int useful_class, int useful_matches, int useless_matches,
+                                 int useful_value);
+    longint unsigned counters[COUNTER_TOTAL];
+    bit [63:0]       value;
+    read_counters(counters);
+    if (counters[COUNT_FEEDBACK_USEFUL] != useful_matches || counters[COUNT_FEEDBACK_USELESS] != useless_matches)
+      fail($sformatf("%s: FEEDBACK_USEFUL %0d and FEEDBACK_USELESS %0d, expected %0d and %0d", where,
+                     counters[COUNT_FEEDBACK_USEFUL], counters[COUNT_FEEDBACK_USELESS], useful_matches,
+                     useless_matches));
+    read_register(ADDRESS_USEFUL + useful_class, value);
+    if (value != 64'(useful_value))
+      fail($sformatf("%s: USEFUL[%0d] reads %0d, expected %0d", where, useful_class, value, useful_value));
+  endtask
+
+  // Sequences of four new lines, each trained by a key of its own with
+  // DEGREE at 0, so that a chain of DEGREE 3 from the first line of one
+  // offers the other three. DEGREE is left at 0.
+  task automatic hit_sequences(int count, ref bit [41:0] starts[$]);
+    bit [41:0] lines[$];
+    starts.delete();
+    write_register(ADDRESS_DEGREE, 0);
+    for (int s = 0; s < count; s++) begin
+      lines.delete();
+      for (int i = 0; i < 4; i++)
+        lines.push_back(spaced_line(region(1)));
+      starts.push_back(lines[0]);
+      train(new_key(), lines, 2);
+    end
+    wait_sent();
+    drain(SET_BUSY_CLEAR + 6);
+  endtask
+
+  // A write of 0x00 and a prefetch hit from a new key on the given lane,
+  // accepted at consecutive edges from an empty queue in the given order.
+  // The hit's chain of three is expected where started is set.
+  task automatic write_beside_hit(string where, bit write_first, bit [63:0] value, bit [41:0] start, int lane,
+                                  bit started);
+    int     write_id;
+    int     hit_id;
+    longint first_edge;
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    first_edge = edge_count + 3;
+    if (write_first) begin
+      write_id = send_at(register_write(ADDRESS_ENABLE, value), first_edge);
+      hit_id   = send_at(observation(3'd1, new_key(lane), start), first_edge + 1);
+    end else begin
+      hit_id   = send_at(observation(3'd1, new_key(lane), start), first_edge);
+      write_id = send_at(register_write(ADDRESS_ENABLE, value), first_edge + 1);
+    end
+    wait_sent();
+    if (accept_edge_of[write_id] != accept_edge_of[hit_id] + (write_first ? -1 : 1))
+      fail($sformatf("%s: write accepted at edge %0d and prefetch hit at %0d, not at consecutive edges", where,
+                     accept_edge_of[write_id], accept_edge_of[hit_id]));
+    expect_hit_counts(where, started, 0, 3 * started, 1, 0);
+    expect_enable(where, value);
+  endtask
+
+  // Observations of eight keys over a pool of lines, with ENABLE written
+  // now and then with bit 1 drawn at random and read back. The model
+  // follows chain starts, training updates and pairs exactly, and every
+  // candidate must be one that a chain could have predicted.
+  task automatic hit_chain_random(int packets);
+    burgee_pf_key    keys[8];
+    bit [41:0]       pool[$];
+    int              walk[8];
+    int              choice;
+    bit [2:0]        kind;
+    int              gap;
+    int              writes;
+    longint unsigned counters[COUNTER_TOTAL];
+
+    for (int r = 0; r < 2; r++)
+      for (int i = 0; i < 32; i++) begin
+        pool.push_back(new_line(region(70 + r), -1));
+        next_offset = (next_offset + 7) % 8192;
+      end
+    foreach (keys[k]) begin
+      keys[k] = new_key();
+      walk[k] = random.below(pool.size());
+    end
+    model.go_loose("random traffic with HIT_CHAIN_DISABLE");
+    write_register(ADDRESS_DEGREE, 3);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    writes = 0;
+    for (int n = 0; n < packets; n++) begin
+      if (n % 250 == 0) begin
+        cand_ready_percent[0] = 40 + random.below(61);
+        cand_ready_percent[1] = 40 + random.below(61);
+      end
+      choice = random.below(100);
+      if (choice < 4) begin
+        post(register_write(ADDRESS_ENABLE, random.chance(50) ? 3 : 1));
+        writes++;
+      end else if (choice < 7) begin
+        post(register_read(ADDRESS_ENABLE));
+      end else begin
+        kind = random.chance(50) ? 3'd1 : (random.chance(80) ? 3'd0 : 3'd2);
+        choice = random.below(8);
+        walk[choice] = random.chance(75) ? (walk[choice] + 1) % pool.size() : random.below(pool.size());
+        gap = random.chance(85) ? 0 : random.below(3);
+        post(observation(kind, keys[choice], pool[walk[choice]]), gap);
+      end
+      if (tx_queue.size() > 16)
+        wait_sent();
+    end
+    wait_sent();
+    post(register_write(ADDRESS_ENABLE, 1));
+    settle();
+    read_counters(counters);
+    check_identities(counters, "random traffic with the bit");
+    void'(finish_chains("random traffic with the bit"));
+    note($sformatf("random traffic with the bit: %0d ENABLE writes, %0d chain starts, %0d chain drops, %0d candidates",
+                   writes, counters[COUNT_CHAIN_STARTS], counters[COUNT_CHAIN_DROPS], counters[COUNT_CANDIDATES]));
+  endtask
+
   // ==========================================================================
   // Four-state check
   // ==========================================================================
@@ -3442,6 +3750,7 @@
       "workload":   begin watchdog_edges = 30000;  test_workload();   end
       "random":     begin watchdog_edges = 120000; test_random();     end
       "xcheck":     begin watchdog_edges = 5000;   test_xcheck();     end
+      "hit_chain_disable": begin watchdog_edges = 60000; test_hit_chain_disable(); end
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -11,6 +11,7 @@
 +test=contention +seed=1
 +test=banks +seed=1
 +test=workload +seed=1
++test=hit_chain_disable +seed=1
 +test=random +seed=2
 +test=random +seed=3
 +test=xcheck +seed=1
