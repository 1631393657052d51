--- a/rtl/sch_regs.v
+++ b/rtl/sch_regs.v
@@ -306,6 +306,25 @@
     else if (error_count != 6'd0)
       errors <= errors + {26'd0, error_count};
 
+  // Note each input's dropped notice one cycle after err, at the edge that
+  // ERRORS counts it. A set wins over a clearing write at the same edge.
+  reg [31:0] error_seen;
+  reg [31:0] error_inputs;
+
+  always @(posedge clk)
+    if (reset)
+      error_seen <= 32'd0;
+    else
+      error_seen <= err;
+
+  always @(posedge clk)
+    if (reset)
+      error_inputs <= 32'd0;
+    else if (write_commit & (request_address[15:2] == 14'h000d))
+      error_inputs <= (error_inputs & ~ahb_hwdata) | error_seen;
+    else
+      error_inputs <= error_inputs | error_seen;
+
   // read the register map
   assign identity = {16'h5343, GROUPS, (FINAL != 0) ? 8'd1 : 8'd0};
 
@@ -337,6 +356,8 @@
             register_data = grants;
           5'h0c:
             register_data = errors;
+          5'h0d:
+            register_data = error_inputs;
           default:
             register_data = 32'd0;
         endcase
