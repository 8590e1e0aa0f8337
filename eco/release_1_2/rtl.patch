--- a/rtl/burgee_pf_config.v
+++ b/rtl/burgee_pf_config.v
@@ -68,7 +68,15 @@
   localparam [7:0] ADDRESS_COUNTERS      = 8'h10;
 
   localparam COUNTERS = 20;
-  localparam [3:0] REVISION = 4'd1;
+
+  // The revision comes from tie cell pairs that metal alone can switch.
+  wire [3:0] revision;
+
+  burgee_pf_revision #(
+    .VALUE (4'd2)
+  ) u_revision (
+    .value (revision)
+  );
 
   assign stat_free = !stat_valid || stat_ready;
 
@@ -259,7 +267,7 @@
       ADDRESS_USEFULNESS    : read_data[3:0] = usefulness;
       ADDRESS_SAMPLE_SELECT : read_data[5:0] = sample_select;
       ADDRESS_LANES         : read_data[3:0] = lanes_value;
-      ADDRESS_REVISION      : read_data[3:0] = REVISION;
+      ADDRESS_REVISION      : read_data[3:0] = revision;
       default               : read_data      = 64'd0;
     endcase
     for (n = 0; n < COUNTERS; n = n + 1) begin
--- /dev/null
+++ b/rtl/burgee_pf_revision.v
@@ -0,0 +1,28 @@
+// ============================================================================
+// burgee_pf_revision.v : revision bits that a change of metal alone can set
+// ============================================================================
+
+// Each bit has a tie-high and a tie-low cell side by side, of which only the
+// one that VALUE names drives the bit. The other stays in the layout with
+// its output open, so that a later revision moves the bit by a change of
+// metal alone. The cells are kept by dont_touch, so that synthesis neither
+// removes the open one nor folds the constant into the logic that reads the
+// bit. For simulation the two cells have plain models.
+module burgee_pf_revision #(
+  parameter [3:0] VALUE = 4'd0
+) (
+  output wire [3:0] value
+);
+
+  genvar index;
+  generate
+    for (index = 0; index < 4; index = index + 1) begin : g_bit
+      wire high;
+      wire low;
+      (* dont_touch = "true" *) TIEHIx1_ASAP7_75t_L u_high (.H(high));
+      (* dont_touch = "true" *) TIELOx1_ASAP7_75t_L u_low  (.L(low));
+      assign value[index] = VALUE[index] ? high : low;
+    end
+  endgenerate
+
+endmodule
