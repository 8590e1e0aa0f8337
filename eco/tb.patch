--- a/tb/burgee_pf_tb.sv
+++ b/tb/burgee_pf_tb.sv
@@ -123,6 +123,7 @@
   bit [1:0]        last_cand_ready;
   bit [95:0]       last_cand_data;
   longint          transfer_edges[$];
+  longint          candidate_edges;
 
   // expected chains and candidates without one
   burgee_pf_chain     chains[$];
@@ -353,6 +354,8 @@
         end
         loaded[slot] = sample_cand_valid[slot] && (!last_cand_valid[slot] || last_cand_ready[slot]);
       end
+      if (sample_cand_valid != 0)
+        candidate_edges++;
       load_class[0] = -1;
       load_class[1] = -1;
       load_lane[0]  = -1;
@@ -977,6 +980,7 @@
     last_cand_valid     = 0;
     last_cand_ready     = 0;
     last_cand_data      = 0;
+    candidate_edges     = 0;
     readout_lane        = 0;
     reset_fraction      = 0.5;
     release_fraction    = 0.5;
--- a/tb/burgee_pf_tests.svh
+++ b/tb/burgee_pf_tests.svh
@@ -7,12 +7,13 @@
   // ==========================================================================
 
   // Reset values typed in from the register map, beside the model's own.
-  task automatic check_defaults(string where, bit all_useful);
+  // ENABLE is compared with enabled, for a run that has set it.
+  task automatic check_defaults(string where, bit all_useful, bit enabled = 0);
     bit [63:0]       value;
     longint unsigned counters[COUNTER_TOTAL];
     bit [3:0]        useful[64];
     bit [63:0]       expected[5];
-    expected = '{64'd1, 64'd4, 64'd1, 64'd8, 64'd0};
+    expected = '{64'(enabled), 64'd4, 64'd1, 64'd8, 64'd0};
     for (int address = 0; address < 5; address++) begin
       read_register(8'(address), value);
       if (value != expected[address])
@@ -23,6 +24,9 @@
     read_register(ADDRESS_LANES, value);
     if (value != 64'(model.lanes))
       fail($sformatf("%s: LANES reads %0d, earlier %0d", where, value, model.lanes));
+    read_register(ADDRESS_REVISION, value);
+    if (value != 1)
+      fail($sformatf("%s: REVISION reads 0x%0h, expected 1", where, value));
     read_counters(counters);
     foreach (counters[i])
       if (counters[i] != 0 && model.counter_value(i) == 0)
@@ -118,6 +122,7 @@
     bit [2:0]        kind;
     int              first;
     int              second;
+    int              third;
     burgee_pf_key    key;
     bit [41:0]       lines[$];
     longint unsigned counters[COUNTER_TOTAL];
@@ -128,6 +133,11 @@
     check_defaults("first reset", 1);
 
     // ------------------------------------------------------------------------
+    // Observations before ENABLE is written, then the first behind the write
+    // ------------------------------------------------------------------------
+    observations_before_enable();
+
+    // ------------------------------------------------------------------------
     // Reset alone
     // ------------------------------------------------------------------------
     post(register_write(ADDRESS_DEGREE, 11));
@@ -139,8 +149,9 @@
     check_defaults("reset alone", 0);
 
     // ------------------------------------------------------------------------
-    // Traffic offered across a reset, with a read accepted at edge 261 and
-    // an observation at 262
+    // Traffic offered across a reset, with a read accepted at edge 261, an
+    // observation at 262, and an ENABLE write and an observation of the same
+    // key behind them
     // ------------------------------------------------------------------------
     post(register_write(ADDRESS_DEGREE, 13));
     wait_sent();
@@ -148,8 +159,11 @@
     @(posedge clk);
     #(period_ns * reset_fraction);
     rst_n  = 0;
+    key    = new_key();
     first  = send(register_read(ADDRESS_DEGREE));
-    second = send(observation(3'd0, new_key(), new_line(region(1))));
+    second = send(observation(3'd0, key, new_line(region(1))));
+    post(register_write(ADDRESS_ENABLE, 1));
+    third  = send(observation(3'd0, key, new_line(region(1))));
     release_reset(16, release_fraction);
     wait_sent();
     step(4);
@@ -158,9 +172,16 @@
                      accept_edge_of.exists(first) ? accept_edge_of[first] - release_edge + 1 : -1));
     if (!accept_edge_of.exists(second) || accept_edge_of[second] != release_edge + 261)
       fail("observation behind it not accepted at edge 262");
+    if (!accept_edge_of.exists(third) || accept_edge_of[third] != release_edge + 263)
+      fail("observation behind the ENABLE write not accepted at edge 264");
     if (!read_value.exists(first) || read_value[first] != 4)
       fail("first read after initialization did not return the reset DEGREE");
-    check_counters("traffic across reset");
+    settle();
+    read_counters(counters);
+    check_identities(counters, "traffic across reset");
+    if (counters[COUNT_TRAINING_UPDATES] != 1 || counters[COUNT_PAIRS] != 0)
+      fail($sformatf("observations at edges 262 and 264 gave %0d training updates and %0d pairs, expected 1 and 0",
+                     counters[COUNT_TRAINING_UPDATES], counters[COUNT_PAIRS]));
 
     // ------------------------------------------------------------------------
     // Reset in mid-traffic from a state of trained chains and queued packets
@@ -190,9 +211,12 @@
     reset_now();
     wait_sent();
     check_defaults("reset in mid-traffic", 1);
+    write_register(ADDRESS_ENABLE, 1);
     void'(start_chain(lines[0]));
     drain(80);
     read_counters(counters);
+    if (counters[COUNT_LOOKUPS] == 0)
+      fail("no lookup from the chain start after the reset, so its metadata went unchecked");
     if (counters[COUNT_LOOKUP_HITS] != 0)
       fail("metadata trained before the reset still hits after it");
 
@@ -211,6 +235,75 @@
     reset_into_queues();
   endtask
 
+  // ENABLE is 0 from reset, so observations that would train pairs and start
+  // chains at DEGREE 4 are counted and nothing else. The write of ENABLE
+  // acts on the observation right behind it, and no training entry is left
+  // from before.
+  task automatic observations_before_enable();
+    burgee_pf_key    key;
+    bit [41:0]       lines[$];
+    bit [41:0]       trigger;
+    bit [41:0]       successor;
+    int              offered;
+    longint          edges;
+    bit              learnt;
+    longint unsigned counters[COUNTER_TOTAL];
+
+    // a sequence that trains with ENABLE at 1, chains from four of its lines
+    // and a prefetch hit
+    edges = candidate_edges;
+    key   = new_key();
+    new_sequence(region(2), 6, lines);
+    train(key, lines, 2);
+    wait_sent();
+    drain(SET_BUSY_CLEAR + 6);
+    for (int i = 0; i < 4; i++)
+      void'(start_chain(lines[i]));
+    post(observation(3'd1, new_key(), lines[0]));
+    offered = lines.size() + 5;
+    wait_sent();
+    settle();
+    read_counters(counters);
+    if (candidate_edges != edges)
+      fail($sformatf("cand_valid high at %0d edges before ENABLE was written", candidate_edges - edges));
+    if (counters[COUNT_OBSERVATIONS] != offered)
+      fail($sformatf("OBSERVATIONS reads %0d before ENABLE was written, %0d offered", counters[COUNT_OBSERVATIONS],
+                     offered));
+    if (counters[COUNT_TRAINING_UPDATES] != 0 || counters[COUNT_PAIRS] != 0)
+      fail($sformatf("%0d training updates and %0d pairs before ENABLE was written, none expected",
+                     counters[COUNT_TRAINING_UPDATES], counters[COUNT_PAIRS]));
+    if (counters[COUNT_CHAIN_STARTS] != 0 || counters[COUNT_CHAIN_DROPS] != 0 || counters[COUNT_LOOKUPS] != 0)
+      fail($sformatf("%0d chain starts, %0d chain drops and %0d lookups before ENABLE was written, none expected",
+                     counters[COUNT_CHAIN_STARTS], counters[COUNT_CHAIN_DROPS], counters[COUNT_LOOKUPS]));
+    check_identities(counters, "observations before ENABLE");
+
+    // a pair of the same key right behind the write
+    trigger   = new_line(region(2));
+    successor = new_line(region(2));
+    post(register_write(ADDRESS_ENABLE, 1));
+    post(observation(3'd0, key, trigger));
+    post(observation(3'd0, key, successor), 2);
+    wait_sent();
+    settle();
+    read_counters(counters);
+    if (counters[COUNT_TRAINING_UPDATES] != 2 || counters[COUNT_PAIRS] != 1)
+      fail($sformatf("%0d training updates and %0d pairs from the two observations behind the ENABLE write, expected 2 and 1",
+                     counters[COUNT_TRAINING_UPDATES], counters[COUNT_PAIRS]));
+    check_identities(counters, "first observations with ENABLE at 1");
+
+    // the pair read back by a chain of degree 1
+    write_register(ADDRESS_DEGREE, 1);
+    readout(trigger);
+    learnt = 0;
+    foreach (chains[i])
+      if (chains[i].lines.size() == 1 && chains[i].lines[0] == successor && chains[i].complete())
+        learnt = 1;
+    if (!learnt)
+      fail("the pair behind the ENABLE write gave no candidate");
+    void'(finish_chains("first pair with ENABLE at 1"));
+    expect_exact("ENABLE written after reset");
+  endtask
+
   // Each queue and table is left full or holding entries when rst_n falls,
   // and the block must then behave as after its first reset.
   task automatic reset_into_queues();
@@ -223,6 +316,7 @@
     bit [41:0]    remembered;
 
     // insertion queue full
+    write_register(ADDRESS_ENABLE, 1);
     model.go_loose("insertion queue filled for a reset");
     write_register(ADDRESS_DEGREE, 0);
     key  = new_key();
@@ -286,11 +380,13 @@
     draw_phases();
     #(period_ns * reset_fraction);
     reset_now();
+    write_register(ADDRESS_ENABLE, 1);
     write_register(ADDRESS_DEGREE, 0);
     foreach (sampled[i])
       post(observation(3'd1, new_key(), sampled[i]), 2);
     post(observation(3'd0, key, new_line(region(1))), 2);
     post(register_write(ADDRESS_DEGREE, 4));
+    post(register_write(ADDRESS_ENABLE, 0));
     wait_sent();
     drain(30);
     probe_after_reset("reset with sampler records and a trained key");
@@ -313,6 +409,7 @@
     bit [41:0] starts[$];
     bit        taken[int];
     check_defaults(where, 1);
+    write_register(ADDRESS_ENABLE, 1);
     write_register(ADDRESS_DEGREE, 0);
     for (int l = 0; l < model.lanes; l++) begin
       // Lines of two regions can share a metadata set, so every line takes
@@ -341,6 +438,7 @@
   task automatic reset_in_phase(int port, int phase);
     int           id;
     burgee_pf_key key;
+    write_register(ADDRESS_ENABLE, 1);
     key = new_key();
     case (port)
       0: begin
@@ -421,11 +519,12 @@
     int              unmapped[$];
 
     check_defaults("registers at reset", 1);
+    write_register(ADDRESS_ENABLE, 1);
 
     // ------------------------------------------------------------------------
     // Unmapped addresses read 0 and ignore writes
     // ------------------------------------------------------------------------
-    for (int a = 'h07; a < 'h10; a++)
+    for (int a = 'h08; a < 'h10; a++)
       unmapped.push_back(a);
     for (int a = 'h24; a < 'h40; a++)
       unmapped.push_back(a);
@@ -435,6 +534,8 @@
     foreach (unmapped[i])
       post(register_write(8'(unmapped[i]), 64'hFFFF_FFFF_FFFF_FFFF));
     post(register_write(ADDRESS_LANES, 64'hFFFF_FFFF_FFFF_FFFF));
+    post(register_write(ADDRESS_REVISION, 64'hFFFF_FFFF_FFFF_FFFF));
+    post(register_write(ADDRESS_REVISION, 64'h0));
     post(register_write(ADDRESS_USEFUL + 5, 64'h0));
     post(register_write(ADDRESS_USEFUL + 63, 64'h0));
     foreach (unmapped[i]) begin
@@ -442,7 +543,7 @@
       if (value != 0)
         fail($sformatf("unmapped address 0x%02h reads 0x%0h", unmapped[i], value));
     end
-    check_defaults("after unmapped writes", 1);
+    check_defaults("after unmapped writes", 1, 1);
 
     // ------------------------------------------------------------------------
     // Writes and read-back, a read right behind each write
@@ -610,6 +711,8 @@
     bit [41:0]       lines[$];
     bit [41:0]       starts[$];
 
+    write_register(ADDRESS_ENABLE, 1);
+
     // ------------------------------------------------------------------------
     // stat_ready low with reads arriving, the ingress full only behind the
     // second read, and responses in order
@@ -719,6 +822,7 @@
     int              lane;
     longint unsigned counters[COUNTER_TOTAL];
 
+    write_register(ADDRESS_ENABLE, 1);
     post(register_write(ADDRESS_DEGREE, 0));
 
     // ------------------------------------------------------------------------
@@ -824,6 +928,7 @@
     check_counters("DEGREE and SAMPLE_SELECT in flight");
     expect_exact("chains");
     enable_write_in_flight();
+    enable_pulse_in_step();
     confidence_write_in_flight();
     every_way();
     confidence_matrix();
@@ -1021,6 +1126,81 @@
     write_register(ADDRESS_ENABLE, 1);
     draw_phases();
     pulse_reset(16, reset_fraction, release_fraction);
+    write_register(ADDRESS_ENABLE, 1);
+  endtask
+
+  // ENABLE at 0 for one cycle, moved over nine cycles from where a write of
+  // 0 is known to end the chain at lookup 4. Only a pulse that meets the
+  // cycle in which the chain is ready to issue ends it, so exactly one of
+  // the nine leaves four candidates, and the other eight leave all ten on
+  // time.
+  task automatic enable_pulse_in_step();
+    bit [41:0]      lines[$];
+    bit [41:0]      starts[9];
+    burgee_pf_chain check;
+    burgee_pf_chain chain;
+    int             id;
+    int             clear_id;
+    int             set_id;
+    longint         start_edge;
+    longint         clear_edge;
+    int             cut_offset;
+    int             cuts;
+    int             expected;
+
+    // nine chains of ten, no set taken twice within twelve insertions
+    write_register(ADDRESS_DEGREE, 0);
+    for (int offset = 0; offset < 9; offset++) begin
+      lines.delete();
+      for (int i = 0; i < 12; i++)
+        lines.push_back(spaced_line(region(20 + offset)));
+      starts[offset] = lines[0];
+      train(new_key(), lines, 2);
+    end
+    wait_sent();
+    drain(SET_BUSY_CLEAR + 6);
+    expect_exact("chains of ten for the ENABLE pulses");
+    write_register(ADDRESS_DEGREE, 10);
+
+    cuts       = 0;
+    cut_offset = -1;
+    for (int offset = 0; offset < 9; offset++) begin
+      check         = new();
+      check.timed   = 1;
+      check.minimum = 4;
+      expected      = chains.size() + 1;
+      id = send_checked(observation(3'd0, new_key(), starts[offset]), 0, check);
+      wait_accepted(id);
+      start_edge = accept_edge_of[id];
+      clear_edge = start_edge + 34 + offset;
+      clear_id   = send_at(register_write(ADDRESS_ENABLE, 0), clear_edge);
+      set_id     = send_at(register_write(ADDRESS_ENABLE, 1), clear_edge + 1);
+      drain(120);
+      if (chains.size() != expected) begin
+        fail($sformatf("the model gave no chain for the ENABLE pulse at offset %0d", offset));
+        break;
+      end
+      chain = chains[expected - 1];
+      if (accept_edge_of[clear_id] != clear_edge || accept_edge_of[set_id] != clear_edge + 1)
+        fail($sformatf("ENABLE pulse at offset %0d accepted at E+%0d and E+%0d, expected E+%0d and E+%0d", offset,
+                       accept_edge_of[clear_id] - start_edge, accept_edge_of[set_id] - start_edge,
+                       clear_edge - start_edge, clear_edge + 1 - start_edge));
+      if (chain.lines.size() != 10)
+        fail($sformatf("the model gives the chain at offset %0d %0d candidates, expected 10", offset,
+                       chain.lines.size()));
+      if (chain.taken == 4) begin
+        cuts++;
+        cut_offset = offset;
+      end else if (chain.taken != 10) begin
+        fail($sformatf("ENABLE pulse at offset %0d left %0d candidates, expected 10, or 4 where it ends the chain",
+                       offset, chain.taken));
+      end
+    end
+    if (cuts != 1)
+      fail($sformatf("%0d of the nine ENABLE pulses ended their chain, expected exactly one", cuts));
+    note($sformatf("an ENABLE pulse accepted at E+%0d ends the chain at lookup 4", 34 + cut_offset));
+    model.go_loose("a chain cut short by an ENABLE pulse");
+    restart("ENABLE pulsed within a step");
   endtask
 
   // CONFIDENCE applies to every response after the write. Written midway
@@ -1054,6 +1234,7 @@
   // ==========================================================================
 
   task automatic test_queues();
+    write_register(ADDRESS_ENABLE, 1);
     set_busy();
     sampler_conflict();
     chain_slots_full();
@@ -1229,6 +1410,7 @@
   // ==========================================================================
 
   task automatic test_training();
+    write_register(ADDRESS_ENABLE, 1);
     common_training_index();
     enable_behind_observation();
     two_cores_one_pc();
@@ -1238,6 +1420,9 @@
     usefulness_recovery();
     check_counters("usefulness recovery");
     expect_exact("usefulness");
+    feedback_with_enable_off();
+    check_counters("feedback with ENABLE at 0");
+    expect_exact("feedback with ENABLE at 0");
     usefulness_walk();
   endtask
 
@@ -1452,12 +1637,72 @@
     write_register(ADDRESS_USEFULNESS, 8);
   endtask
 
+  // A sampler record is left in place by both feedback kinds while ENABLE is
+  // 0, and an unused eviction behind the write of 1 still finds it.
+  task automatic feedback_with_enable_off();
+    int              useful_class;
+    bit [63:0]       value;
+    bit [41:0]       successor;
+    longint unsigned counters[COUNTER_TOTAL];
+
+    // one record of the class
+    useful_class = 22;
+    write_register(ADDRESS_SAMPLE_SELECT, 21);
+    write_register(ADDRESS_USEFULNESS, 8);
+    write_register(ADDRESS_COUNTER_CLEAR, 0);
+    sampled_record(useful_class, 38, successor);
+    settle();
+    read_counters(counters);
+    if (counters[COUNT_SAMPLER_RECORDS] != 1 || counters[COUNT_SAMPLER_DROPS] != 0)
+      fail($sformatf("%0d sampler records and %0d drops from one sampled candidate, expected 1 and 0",
+                     counters[COUNT_SAMPLER_RECORDS], counters[COUNT_SAMPLER_DROPS]));
+
+    // a prefetch hit and an unused eviction of the recorded line
+    write_register(ADDRESS_ENABLE, 0);
+    post(observation(3'd1, new_key(), successor), 4);
+    post(observation(3'd2, new_key(), successor), 4);
+    wait_sent();
+    write_register(ADDRESS_ENABLE, 1);
+    settle();
+    read_counters(counters);
+    if (counters[COUNT_FEEDBACK_USEFUL] != 0 || counters[COUNT_FEEDBACK_USELESS] != 0)
+      fail($sformatf("%0d useful and %0d useless feedback matches with ENABLE at 0, none expected",
+                     counters[COUNT_FEEDBACK_USEFUL], counters[COUNT_FEEDBACK_USELESS]));
+    if (counters[COUNT_TRAINING_UPDATES] != 3)
+      fail($sformatf("%0d training updates, expected 3 from the pair and the chain start",
+                     counters[COUNT_TRAINING_UPDATES]));
+    read_register(ADDRESS_USEFUL + useful_class, value);
+    if (value != 8)
+      fail($sformatf("USEFUL[%0d] reads %0d after feedback with ENABLE at 0, expected 8", useful_class, value));
+
+    // the record still there behind the write of 1
+    post(observation(3'd2, new_key(), successor), 4);
+    wait_sent();
+    settle();
+    read_counters(counters);
+    if (counters[COUNT_FEEDBACK_USELESS] != 1 || counters[COUNT_FEEDBACK_USEFUL] != 0)
+      fail($sformatf("%0d useless and %0d useful feedback matches behind the ENABLE write, expected 1 and 0",
+                     counters[COUNT_FEEDBACK_USELESS], counters[COUNT_FEEDBACK_USEFUL]));
+    read_register(ADDRESS_USEFUL + useful_class, value);
+    if (value != 7)
+      fail($sformatf("USEFUL[%0d] reads %0d after an unused eviction with ENABLE at 1, expected 7", useful_class,
+                     value));
+    write_register(ADDRESS_SAMPLE_SELECT, 0);
+    write_register(ADDRESS_USEFULNESS, 8);
+  endtask
+
   // Trains a pair of the class onto a sampled successor, lets a chain of the
   // class offer it, and sends the given feedback kind for it.
   task automatic sampled_useless_record(int useful_class, bit [2:0] kind, int region_number);
+    bit [41:0] successor;
+    sampled_record(useful_class, region_number, successor);
+    post(observation(kind, new_key(), successor), 4);
+    wait_sent();
+  endtask
+
+  task automatic sampled_record(int useful_class, int region_number, output bit [41:0] successor);
     burgee_pf_key key;
     bit [41:0]    trigger;
-    bit [41:0]    successor;
     key       = new_key(-1, useful_class);
     trigger   = new_line(region(1));
     successor = new_line(region(region_number), 1);
@@ -1468,8 +1713,6 @@
     wait_sent();
     drain(30);
     write_register(ADDRESS_DEGREE, 0);
-    post(observation(kind, new_key(), successor), 4);
-    wait_sent();
   endtask
 
   // ==========================================================================
@@ -1477,6 +1720,7 @@
   // ==========================================================================
 
   task automatic test_regions();
+    write_register(ADDRESS_ENABLE, 1);
     two_bases_one_index();
     check_counters("two bases on one region index");
     expect_exact("regions");
@@ -1685,6 +1929,7 @@
     longint updates;
     longint duplicates;
     real    step_average;
+    write_register(ADDRESS_ENABLE, 1);
     sustained(1, 64, 1000, candidates, updates, duplicates, step_average);
     $display("FIGURE candidates_per_kcycle %0d", candidates);
     $display("FIGURE updates_per_kcycle %0d", updates);
@@ -1697,6 +1942,7 @@
   // ==========================================================================
 
   task automatic test_contention();
+    write_register(ADDRESS_ENABLE, 1);
     four_base_writes();
     check_counters("base writes against four responses");
     expect_exact("base writes against four responses");
@@ -1892,6 +2138,7 @@
     longint unsigned counters[COUNTER_TOTAL];
     int              pressure_count;
 
+    write_register(ADDRESS_ENABLE, 1);
     bank        = random.below(8);
     chain_total = 4 * model.lanes;
     wait_bound  = model.lanes + 1;
@@ -2186,6 +2433,8 @@
     int              gap;
     longint unsigned counters[COUNTER_TOTAL];
 
+    write_register(ADDRESS_ENABLE, 1);
+
     // pool lines eight offsets apart, so that a corrupted low bit leaves it
     for (int r = 0; r < 4; r++)
       for (int i = 0; i < 24; i++) begin
@@ -2215,6 +2464,7 @@
         #(period_ns * reset_fraction);
         tx_queue.delete();
         reset_now();
+        write_register(ADDRESS_ENABLE, 1);
         model.go_loose("random traffic after reset");
         foreach (keys[k])
           keys[k] = new_key();
@@ -2277,6 +2527,7 @@
     bit [2:0]     kind;
     int           gap;
     check_defaults("four-state", 0);
+    write_register(ADDRESS_ENABLE, 1);
     key = new_key();
     new_sequence(region(1), 6, lines);
     write_register(ADDRESS_DEGREE, 0);
@@ -2319,6 +2570,7 @@
     void'(finish_chains(where));
     draw_phases();
     pulse_reset(16, reset_fraction, release_fraction);
+    write_register(ADDRESS_ENABLE, 1);
     recent_sets.delete();
   endtask
 
--- a/tb/burgee_pf_model.svh
+++ b/tb/burgee_pf_model.svh
@@ -13,6 +13,7 @@
 localparam int ADDRESS_SAMPLE_SELECT = 'h04;
 localparam int ADDRESS_COUNTER_CLEAR = 'h05;
 localparam int ADDRESS_LANES         = 'h06;
+localparam int ADDRESS_REVISION      = 'h07;
 localparam int ADDRESS_COUNTERS      = 'h10;
 localparam int ADDRESS_USEFUL        = 'h40;
 
@@ -355,7 +356,7 @@
   // ==========================================================================
 
   function void reset();
-    enable               = 1;
+    enable               = 0;
     degree               = 4;
     confidence           = 1;
     usefulness           = 8;
@@ -481,8 +482,10 @@
 
   function void write_register(bit [7:0] address, bit [63:0] data, longint edge_number);
     case (int'(address))
+      // Only a clear can end a chain short of its lookups, so setting
+      // ENABLE after reset leaves the check of LOOKUPS against CHAIN_STARTS.
       ADDRESS_ENABLE: begin
-        if (enable != data[0])
+        if (enable && !data[0])
           enable_toggled = 1;
         enable = data[0];
       end
@@ -539,6 +542,7 @@
         known = lanes != 0;
         return 64'(lanes);
       end
+      ADDRESS_REVISION:      return 64'd1;
       default: begin
         if (is_counter(address)) begin
           known = count_known[int'(address) - ADDRESS_COUNTERS];
