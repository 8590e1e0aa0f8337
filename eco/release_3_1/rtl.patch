--- a/rtl/burgee_pf.v
+++ b/rtl/burgee_pf.v
@@ -45,7 +45,6 @@
   wire                 config_write;
   wire [7:0]           config_address;
   wire [63:0]          config_data;
-  wire                 stat_free;
 
   // observation register
   wire                 observation_valid;
@@ -123,7 +122,7 @@
   wire [6*LANES-1:0]   queue_core;
   wire [42*LANES-1:0]  queue_line;
   wire [6*LANES-1:0]   queue_class;
-  wire [LANES-1:0]     queue_pop;
+  wire [4*LANES-1:0]   queue_pop_choices;
 
   // sampler records
   wire [1:0]           record_valid;
@@ -180,7 +179,8 @@
     .obs_valid             (obs_valid),
     .obs_ready             (obs_ready),
     .obs_data              (obs_data),
-    .stat_free             (stat_free),
+    .stat_valid            (stat_valid),
+    .stat_ready            (stat_ready),
     .config_valid          (config_valid),
     .config_write          (config_write),
     .config_address        (config_address),
@@ -208,7 +208,6 @@
     .config_write           (config_write),
     .config_address         (config_address),
     .config_data            (config_data),
-    .stat_free              (stat_free),
     .stat_valid             (stat_valid),
     .stat_ready             (stat_ready),
     .stat_data              (stat_data),
@@ -374,7 +373,8 @@
         .queue_core          (queue_core[6*lane +: 6]),
         .queue_line          (queue_line[42*lane +: 42]),
         .queue_class         (queue_class[6*lane +: 6]),
-        .queue_pop           (queue_pop[lane]),
+        .queue_pop_choices   (queue_pop_choices[4*lane +: 4]),
+        .cand_ready          (cand_ready),
         .count_lookups       (lane_lookups[lane]),
         .count_lookup_hits   (lane_lookup_hits[lane]),
         .count_filtered      (lane_filtered[lane])
@@ -479,22 +479,22 @@
   burgee_pf_output #(
     .LANES (LANES)
   ) u_output (
-    .clk              (clk),
-    .reset            (reset),
-    .rst_sync_n       (rst_sync_n),
-    .queue_valid      (queue_valid),
-    .queue_core       (queue_core),
-    .queue_line       (queue_line),
-    .queue_class      (queue_class),
-    .queue_pop        (queue_pop),
-    .sample_select    (sample_select),
-    .cand_valid       (cand_valid),
-    .cand_ready       (cand_ready),
-    .cand_data        (cand_data),
-    .record_valid     (record_valid),
-    .record_line      (record_line),
-    .record_class     (record_class),
-    .count_candidates (count_candidates)
+    .clk               (clk),
+    .reset             (reset),
+    .rst_sync_n        (rst_sync_n),
+    .queue_valid       (queue_valid),
+    .queue_core        (queue_core),
+    .queue_line        (queue_line),
+    .queue_class       (queue_class),
+    .queue_pop_choices (queue_pop_choices),
+    .sample_select     (sample_select),
+    .cand_valid        (cand_valid),
+    .cand_ready        (cand_ready),
+    .cand_data         (cand_data),
+    .record_valid      (record_valid),
+    .record_line       (record_line),
+    .record_class      (record_class),
+    .count_candidates  (count_candidates)
   );
 
   // scan chains are stitched after placement
--- a/rtl/burgee_pf_config.v
+++ b/rtl/burgee_pf_config.v
@@ -16,7 +16,6 @@
   input  wire [63:0]  config_data,
 
   // status port
-  output wire         stat_free,
   output reg          stat_valid,
   input  wire         stat_ready,
   output reg  [63:0]  stat_data,
@@ -79,10 +78,7 @@
     .value (revision)
   );
 
-  assign stat_free = !stat_valid || stat_ready;
-
   wire write = config_valid && config_write;
-  wire read  = config_valid && !config_write && stat_free;
 
   // ==========================================================================
   // Settings
@@ -288,18 +284,40 @@
   // Status register
   // ==========================================================================
 
+  // stat_ready arrives late from the port, so the next state is formed for
+  // both of its values and stat_ready selects last.
+  wire [129:0] status_next;
+  wire [64:0]  status_chosen;
+
+  genvar s;
+  generate
+    for (s = 0; s < 2; s = s + 1) begin : gen_stat
+      wire stat_free = !stat_valid || s == 1;
+      wire read      = config_valid && !config_write && stat_free;
+
+      assign status_next[65*s +: 65] = {read || (stat_valid && s == 0), read ? read_data : stat_data};
+    end
+  endgenerate
+
+  // Synthesis keeps the select whole, so that stat_ready stays on its select.
+  burgee_pf_ready_select #(
+    .WIDTH   (65),
+    .SELECTS (1)
+  ) u_status_select (
+    .select  (stat_ready),
+    .choices (status_next),
+    .chosen  (status_chosen)
+  );
+
   always @(posedge clk or negedge rst_sync_n) begin
     if (!rst_sync_n)
       stat_valid <= 1'b0;
-    else if (read)
-      stat_valid <= 1'b1;
-    else if (stat_ready)
-      stat_valid <= 1'b0;
+    else
+      stat_valid <= status_chosen[64];
   end
 
   always @(posedge clk) begin
-    if (read)
-      stat_data <= read_data;
+    stat_data <= status_chosen[63:0];
   end
 
 endmodule
--- a/rtl/burgee_pf_ingress.v
+++ b/rtl/burgee_pf_ingress.v
@@ -13,8 +13,11 @@
   output reg         obs_ready,
   input  wire [95:0] obs_data,
 
+  // status port
+  input  wire        stat_valid,
+  input  wire        stat_ready,
+
   // register packets
-  input  wire        stat_free,
   output wire        config_valid,
   output wire        config_write,
   output wire [7:0]  config_address,
@@ -50,33 +53,63 @@
   wire       head_write = head_kind == 3'd4;
   wire       head_observation = !head_kind[2] && (head_kind[1:0] != 2'd3);
 
-  wire push = obs_valid && obs_ready;
-  wire pop  = head_valid && (!head_read || stat_free);
-
-  wire head_load = pop ? tail_valid || push : !head_valid && push;
-  wire tail_load = push && head_valid && (tail_valid || !pop);
+  // stat_ready and obs_valid arrive late from the ports. The next state is
+  // formed from registers for each of their four values, and they select
+  // among them last, so that obs_data reaches those multiplexers as data
+  // only. Synthesis keeps the select whole.
+  localparam QUEUE_WIDTH = 1 + 1 + 1 + 75 + 75;
+
+  wire [4*QUEUE_WIDTH-1:0] queue_next;
+  wire [QUEUE_WIDTH-1:0]   queue_chosen;
+
+  genvar s;
+  genvar v;
+  generate
+    for (s = 0; s < 2; s = s + 1) begin : gen_stat
+      for (v = 0; v < 2; v = v + 1) begin : gen_obs
+        wire stat_free = !stat_valid || s == 1;
+        wire push      = v == 1 && obs_ready;
+        wire pop       = head_valid && (!head_read || stat_free);
+
+        wire head_load = pop ? tail_valid || push : !head_valid && push;
+        wire tail_load = push && head_valid && (tail_valid || !pop);
+
+        wire next_head_valid = head_valid ? tail_valid || push || !pop : push;
+        wire next_tail_valid = tail_valid ? !pop || push : tail_load;
+
+        assign queue_next[QUEUE_WIDTH*(2*s+v) +: QUEUE_WIDTH] = {
+          next_head_valid,
+          next_tail_valid,
+          init_done && !next_tail_valid,
+          head_load ? (tail_valid ? tail_packet : packet) : head_packet,
+          tail_load ? packet : tail_packet
+        };
+      end
+    end
+  endgenerate
 
-  wire next_head_valid = head_valid ? tail_valid || push || !pop : push;
-  wire next_tail_valid = tail_valid ? !pop || push : tail_load;
+  burgee_pf_ready_select #(
+    .WIDTH   (QUEUE_WIDTH),
+    .SELECTS (2)
+  ) u_queue_select (
+    .select  ({stat_ready, obs_valid}),
+    .choices (queue_next),
+    .chosen  (queue_chosen)
+  );
 
   always @(posedge clk) begin
     if (reset) begin
       head_valid <= 1'b0;
       tail_valid <= 1'b0;
     end else begin
-      head_valid <= next_head_valid;
-      tail_valid <= next_tail_valid;
+      head_valid <= queue_chosen[152];
+      tail_valid <= queue_chosen[151];
     end
   end
 
   always @(posedge clk) begin
-    if (head_load)
-      head_packet <= tail_valid ? tail_packet : packet;
-  end
-
-  always @(posedge clk) begin
-    if (tail_load)
-      tail_packet <= packet;
+    head_packet <= queue_chosen[149:75];
+    tail_packet <= queue_chosen[74:0];
   end
 
   // ==========================================================================
@@ -89,7 +122,7 @@
     if (!rst_sync_n)
       obs_ready <= 1'b0;
     else
-      obs_ready <= init_done && !next_tail_valid;
+      obs_ready <= queue_chosen[150];
   end
 
   // ==========================================================================
--- a/rtl/burgee_pf_lane.v
+++ b/rtl/burgee_pf_lane.v
@@ -48,7 +48,8 @@
   output wire [5:0]  queue_core,
   output wire [41:0] queue_line,
   output wire [5:0]  queue_class,
-  input  wire        queue_pop,
+  input  wire [3:0]  queue_pop_choices,
+  input  wire [1:0]  cand_ready,
 
   // statistic events
   output reg         count_lookups,
@@ -258,7 +259,8 @@
     .head_core   (queue_core),
     .head_line   (queue_line),
     .head_class  (queue_class),
-    .pop         (queue_pop),
+    .pop_choices (queue_pop_choices),
+    .cand_ready  (cand_ready),
     .entry_count (queue_entries)
   );
 
--- a/rtl/burgee_pf_lane_queue.v
+++ b/rtl/burgee_pf_lane_queue.v
@@ -17,7 +17,8 @@
   output wire [5:0]  head_core,
   output wire [41:0] head_line,
   output wire [5:0]  head_class,
-  input  wire        pop,
+  input  wire [3:0]  pop_choices,
+  input  wire [1:0]  cand_ready,
   output reg  [2:0]  entry_count
 );
 
@@ -58,6 +59,33 @@
   // Pointers and counts
   // ==========================================================================
 
+  // The pop for each cand_ready value comes from the output unit, and
+  // cand_ready, which arrives late from the port, selects the next count and
+  // read pointer last, so that the count's adder is off its path.
+  wire [2:0] count_pushed = entry_count + {2'b00, push};
+  wire [2:0] count_popped = count_pushed - 3'd1;
+  wire [1:0] read_popped  = read_pointer + 2'd1;
+
+  wire [19:0] pop_next;
+  wire [4:0]  chosen;
+
+  genvar r;
+  generate
+    for (r = 0; r < 4; r = r + 1) begin : gen_ready
+      assign pop_next[5*r +: 5] = pop_choices[r] ? {count_popped, read_popped} : {count_pushed, read_pointer};
+    end
+  endgenerate
+
+  // Synthesis keeps the select whole, so that cand_ready stays on its select.
+  burgee_pf_ready_select #(
+    .WIDTH   (5),
+    .SELECTS (2)
+  ) u_pop_select (
+    .select  (cand_ready),
+    .choices (pop_next),
+    .chosen  (chosen)
+  );
+
   always @(posedge clk) begin
     if (reset) begin
       write_pointer <= 2'd0;
@@ -66,9 +94,8 @@
     end else begin
       if (push)
         write_pointer <= write_pointer + 2'd1;
-      if (pop)
-        read_pointer <= read_pointer + 2'd1;
-      entry_count <= entry_count + {2'b00, push} - {2'b00, pop};
+      entry_count  <= chosen[4:2];
+      read_pointer <= chosen[1:0];
     end
   end
 
--- a/rtl/burgee_pf_output.v
+++ b/rtl/burgee_pf_output.v
@@ -13,7 +13,7 @@
   input  wire [6*LANES-1:0]  queue_core,
   input  wire [42*LANES-1:0] queue_line,
   input  wire [6*LANES-1:0]  queue_class,
-  output wire [LANES-1:0]    queue_pop,
+  output wire [4*LANES-1:0]  queue_pop_choices,
 
   input  wire [5:0]          sample_select,
 
@@ -94,20 +94,121 @@
   // Slot loading
   // ==========================================================================
 
-  // The scan above does not depend on cand_ready, which arrives late from the
-  // port and only steers the first lane to slot 0 or slot 1.
-  wire [1:0] loadable = ~cand_valid | cand_ready;
-
-  wire load_zero = loadable[0] && first_found;
-  wire load_one  = loadable[1] && (loadable[0] ? second_found : first_found);
-  wire take_two  = &loadable && second_found;
-
-  wire [47:0]      slot_one_data    = loadable[0] ? second_data : first_data;
-  wire [5:0]       slot_one_class   = loadable[0] ? second_class : first_class;
-  wire             slot_one_sampled = loadable[0] ? second_sampled : first_sampled;
-  wire [LANES-1:0] slot_one_source  = loadable[0] ? second : first;
+  // cand_ready arrives late from the port, so every next state that it
+  // reaches is formed from the scan for each of its four values, and
+  // cand_ready selects among them just ahead of the registers. The lane
+  // queues take the four pops and select in the same way.
+  wire [1:0]       next_valid        [0:3];
+  wire [47:0]      next_zero_data    [0:3];
+  wire [LANES-1:0] next_zero_lane    [0:3];
+  wire [47:0]      next_one_data     [0:3];
+  wire [LANES-1:0] next_one_lane     [0:3];
+  wire [LANES-1:0] next_pointer      [0:3];
+  wire [1:0]       next_record_valid [0:3];
+  wire [5:0]       next_record_class [0:3];
 
-  assign queue_pop = (|loadable ? first : {LANES{1'b0}}) | (take_two ? second : {LANES{1'b0}});
+  genvar r;
+  generate
+    for (r = 0; r < 4; r = r + 1) begin : gen_ready
+      localparam [1:0] READY = r;
+
+      wire [1:0] loadable = ~cand_valid | READY;
+
+      wire load_zero = loadable[0] && first_found;
+      wire load_one  = loadable[1] && (loadable[0] ? second_found : first_found);
+      wire take_two  = &loadable && second_found;
+
+      wire [47:0]      slot_one_data    = loadable[0] ? second_data : first_data;
+      wire [5:0]       slot_one_class   = loadable[0] ? second_class : first_class;
+      wire             slot_one_sampled = loadable[0] ? second_sampled : first_sampled;
+      wire [LANES-1:0] slot_one_source  = loadable[0] ? second : first;
+
+      wire [LANES-1:0] pop = (|loadable ? first : {LANES{1'b0}}) | (take_two ? second : {LANES{1'b0}});
+
+      // slots
+      assign next_valid[r]     = {load_one, load_zero} | (cand_valid & ~READY);
+      assign next_zero_data[r] = load_zero ? first_data : cand_data[47:0];
+      assign next_zero_lane[r] = load_zero ? first : slot_zero_lane;
+      assign next_one_data[r]  = load_one ? slot_one_data : cand_data[95:48];
+      assign next_one_lane[r]  = load_one ? slot_one_source : slot_one_lane;
+
+      // round robin pointer, past the last lane served
+      assign next_pointer[r] = take_two                 ? {second[LANES-2:0], second[LANES-1]} :
+                               |loadable && first_found ? {first[LANES-2:0], first[LANES-1]} :
+                                                          pointer;
+
+      // sampler records
+      assign next_record_valid[r] = {load_one && slot_one_sampled, load_zero && first_sampled};
+      assign next_record_class[r] = slot_one_class;
+
+      for (g = 0; g < LANES; g = g + 1) begin : gen_pop
+        assign queue_pop_choices[4*g + r] = pop[g];
+      end
+    end
+  endgenerate
+
+  // Synthesis keeps the selects whole, so that cand_ready stays on their
+  // selects and no logic is merged in behind them. Slot 0's registers and
+  // the class of slot 1's record depend on cand_ready[0] alone, and take a
+  // select of their own.
+  localparam ZERO_WIDTH = 1 + 48 + LANES + 1 + 6;
+  localparam BOTH_WIDTH = 1 + 48 + LANES + LANES + 1;
+
+  wire [2*ZERO_WIDTH-1:0] zero_choices;
+  wire [ZERO_WIDTH-1:0]   zero_next;
+  wire [4*BOTH_WIDTH-1:0] both_choices;
+  wire [BOTH_WIDTH-1:0]   both_next;
+
+  generate
+    for (r = 0; r < 2; r = r + 1) begin : gen_zero_choice
+      assign zero_choices[ZERO_WIDTH*r +: ZERO_WIDTH] = {
+        next_valid[r][0],
+        next_zero_data[r],
+        next_zero_lane[r],
+        next_record_valid[r][0],
+        next_record_class[r]
+      };
+    end
+    for (r = 0; r < 4; r = r + 1) begin : gen_both_choice
+      assign both_choices[BOTH_WIDTH*r +: BOTH_WIDTH] = {
+        next_valid[r][1],
+        next_one_data[r],
+        next_one_lane[r],
+        next_pointer[r],
+        next_record_valid[r][1]
+      };
+    end
+  endgenerate
+
+  burgee_pf_ready_select #(
+    .WIDTH   (ZERO_WIDTH),
+    .SELECTS (1)
+  ) u_zero_select (
+    .select  (cand_ready[0]),
+    .choices (zero_choices),
+    .chosen  (zero_next)
+  );
+
+  burgee_pf_ready_select #(
+    .WIDTH   (BOTH_WIDTH),
+    .SELECTS (2)
+  ) u_slot_select (
+    .select  (cand_ready),
+    .choices (both_choices),
+    .chosen  (both_next)
+  );
+
+  wire [1:0]       chosen_valid;
+  wire [47:0]      chosen_zero_data;
+  wire [LANES-1:0] chosen_zero_lane;
+  wire [47:0]      chosen_one_data;
+  wire [LANES-1:0] chosen_one_lane;
+  wire [LANES-1:0] chosen_pointer;
+  wire [1:0]       chosen_record_valid;
+  wire [5:0]       chosen_record_class;
+
+  assign {chosen_valid[0], chosen_zero_data, chosen_zero_lane, chosen_record_valid[0], chosen_record_class} = zero_next;
+  assign {chosen_valid[1], chosen_one_data, chosen_one_lane, chosen_pointer, chosen_record_valid[1]} = both_next;
 
   // Only these valids are cleared by rst_sync_n, so that no candidate is
   // offered from the moment rst_n falls.
@@ -115,28 +216,21 @@
     if (!rst_sync_n)
       cand_valid <= 2'b00;
     else
-      cand_valid <= {load_one, load_zero} | (cand_valid & ~cand_ready);
+      cand_valid <= chosen_valid;
   end
 
   always @(posedge clk) begin
-    if (load_zero) begin
-      cand_data[47:0] <= first_data;
-      slot_zero_lane  <= first;
-    end
-    if (load_one) begin
-      cand_data[95:48] <= slot_one_data;
-      slot_one_lane    <= slot_one_source;
-    end
+    cand_data[47:0]  <= chosen_zero_data;
+    slot_zero_lane   <= chosen_zero_lane;
+    cand_data[95:48] <= chosen_one_data;
+    slot_one_lane    <= chosen_one_lane;
   end
 
-  // round robin pointer, past the last lane served
   always @(posedge clk) begin
     if (reset)
       pointer <= {{(LANES-1){1'b0}}, 1'b1};
-    else if (take_two)
-      pointer <= {second[LANES-2:0], second[LANES-1]};
-    else if (|loadable && first_found)
-      pointer <= {first[LANES-2:0], first[LANES-1]};
+    else
+      pointer <= chosen_pointer;
   end
 
   // ==========================================================================
@@ -149,12 +243,12 @@
     if (reset)
       record_valid <= 2'b00;
     else
-      record_valid <= {load_one && slot_one_sampled, load_zero && first_sampled};
+      record_valid <= chosen_record_valid;
   end
 
   always @(posedge clk) begin
     record_class[5:0]  <= first_class;
-    record_class[11:6] <= slot_one_class;
+    record_class[11:6] <= chosen_record_class;
   end
 
   assign record_line = {cand_data[89:48], cand_data[41:0]};
@@ -163,8 +257,26 @@
   // Transfers
   // ==========================================================================
 
-  wire [1:0] transfer = cand_valid & cand_ready;
+  // transfers for each cand_ready value
+  wire [7:0] count_choices;
+
+  generate
+    for (r = 0; r < 4; r = r + 1) begin : gen_transfer
+      localparam [1:0] READY = r;
+
+      wire [1:0] transfer = cand_valid & READY;
+
+      assign count_choices[2*r +: 2] = {1'b0, transfer[0]} + {1'b0, transfer[1]};
+    end
+  endgenerate
 
-  assign count_candidates = {1'b0, transfer[0]} + {1'b0, transfer[1]};
+  burgee_pf_ready_select #(
+    .WIDTH   (2),
+    .SELECTS (2)
+  ) u_count_select (
+    .select  (cand_ready),
+    .choices (count_choices),
+    .chosen  (count_candidates)
+  );
 
 endmodule
--- /dev/null
+++ b/rtl/burgee_pf_ready_select.v
@@ -0,0 +1,27 @@
+// ============================================================================
+// burgee_pf_ready_select.v : next state chosen by late ready inputs
+// ============================================================================
+
+module burgee_pf_ready_select #(
+  parameter WIDTH   = 1,
+  parameter SELECTS = 1
+) (
+  input  wire [SELECTS-1:0]            select,
+  input  wire [(WIDTH<<SELECTS)-1:0]   choices,
+  output wire [WIDTH-1:0]              chosen
+);
+
+  // One decoded term for each choice, ORed. An index by select would be
+  // built as a shifter, with logic in front of the select.
+  reg [WIDTH-1:0] chosen_value;
+  integer         i;
+
+  always @(*) begin
+    chosen_value = {WIDTH{1'b0}};
+    for (i = 0; i < (1 << SELECTS); i = i + 1)
+      chosen_value = chosen_value | (choices[WIDTH*i +: WIDTH] & {WIDTH{select == i}});
+  end
+
+  assign chosen = chosen_value;
+
+endmodule
