--- a/rtl/burgee_pf_config.v
+++ b/rtl/burgee_pf_config.v
@@ -64,9 +64,11 @@
   localparam [7:0] ADDRESS_SAMPLE_SELECT = 8'h04;
   localparam [7:0] ADDRESS_COUNTER_CLEAR = 8'h05;
   localparam [7:0] ADDRESS_LANES         = 8'h06;
+  localparam [7:0] ADDRESS_REVISION      = 8'h07;
   localparam [7:0] ADDRESS_COUNTERS      = 8'h10;
 
   localparam COUNTERS = 20;
+  localparam [3:0] REVISION = 4'd1;
 
   assign stat_free = !stat_valid || stat_ready;
 
@@ -79,7 +81,7 @@
 
   always @(posedge clk) begin
     if (reset) begin
-      enable        <= 1'b1;
+      enable        <= 1'b0;
       degree        <= 4'd4;
       confidence    <= 2'd1;
       usefulness    <= 4'd8;
@@ -257,6 +259,7 @@
       ADDRESS_USEFULNESS    : read_data[3:0] = usefulness;
       ADDRESS_SAMPLE_SELECT : read_data[5:0] = sample_select;
       ADDRESS_LANES         : read_data[3:0] = lanes_value;
+      ADDRESS_REVISION      : read_data[3:0] = REVISION;
       default               : read_data      = 64'd0;
     endcase
     for (n = 0; n < COUNTERS; n = n + 1) begin
