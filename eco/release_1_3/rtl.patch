--- a/rtl/burgee_pf.v
+++ b/rtl/burgee_pf.v
@@ -56,6 +56,7 @@
 
   // configuration registers
   wire                 enable;
+  wire                 hit_chain_disable;
   wire [3:0]           degree;
   wire [1:0]           confidence;
   wire [3:0]           usefulness;
@@ -212,6 +213,7 @@
     .stat_ready             (stat_ready),
     .stat_data              (stat_data),
     .enable                 (enable),
+    .hit_chain_disable      (hit_chain_disable),
     .degree                 (degree),
     .confidence             (confidence),
     .usefulness             (usefulness),
@@ -317,6 +319,7 @@
     .observation_pc     (observation_pc),
     .observation_core   (observation_core),
     .enable             (enable),
+    .hit_chain_disable  (hit_chain_disable),
     .degree             (degree),
     .lane_free          (lane_free),
     .start_valid        (start_valid),
--- a/rtl/burgee_pf_config.v
+++ b/rtl/burgee_pf_config.v
@@ -23,6 +23,7 @@
 
   // settings
   output reg          enable,
+  output reg          hit_chain_disable,
   output reg  [3:0]   degree,
   output reg  [1:0]   confidence,
   output reg  [3:0]   usefulness,
@@ -73,7 +74,7 @@
   wire [3:0] revision;
 
   burgee_pf_revision #(
-    .VALUE (4'd2)
+    .VALUE (4'd3)
   ) u_revision (
     .value (revision)
   );
@@ -89,14 +90,17 @@
 
   always @(posedge clk) begin
     if (reset) begin
-      enable        <= 1'b0;
-      degree        <= 4'd4;
-      confidence    <= 2'd1;
-      usefulness    <= 4'd8;
-      sample_select <= 6'd0;
+      enable            <= 1'b0;
+      hit_chain_disable <= 1'b0;
+      degree            <= 4'd4;
+      confidence        <= 2'd1;
+      usefulness        <= 4'd8;
+      sample_select     <= 6'd0;
     end else if (write) begin
-      if (config_address == ADDRESS_ENABLE)
-        enable <= config_data[0];
+      if (config_address == ADDRESS_ENABLE) begin
+        enable            <= config_data[0];
+        hit_chain_disable <= config_data[1];
+      end
       if (config_address == ADDRESS_DEGREE)
         degree <= config_data[3:0];
       if (config_address == ADDRESS_CONFIDENCE)
@@ -261,7 +265,7 @@
   always @(*) begin
     read_data = 64'd0;
     case (config_address)
-      ADDRESS_ENABLE        : read_data[0]   = enable;
+      ADDRESS_ENABLE        : read_data[1:0] = {hit_chain_disable, enable};
       ADDRESS_DEGREE        : read_data[3:0] = degree;
       ADDRESS_CONFIDENCE    : read_data[1:0] = confidence;
       ADDRESS_USEFULNESS    : read_data[3:0] = usefulness;
--- a/rtl/burgee_pf_dispatch.v
+++ b/rtl/burgee_pf_dispatch.v
@@ -12,6 +12,7 @@
   input  wire [5:0]       observation_core,
 
   input  wire             enable,
+  input  wire             hit_chain_disable,
   input  wire [3:0]       degree,
 
   input  wire [LANES-1:0] lane_free,
@@ -33,7 +34,9 @@
   genvar l;
 
   // start condition
-  wire trigger = observation_kind == 2'd0 || observation_kind == 2'd1;
+  wire demand_miss  = observation_kind == 2'd0;
+  wire prefetch_hit = observation_kind == 2'd1;
+  wire trigger      = demand_miss || (prefetch_hit && !hit_chain_disable);
   wire start   = observation_valid && trigger && enable && degree != 4'd0;
 
   // metadata hash
