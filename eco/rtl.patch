--- a/rtl/harq_combine.sv
+++ b/rtl/harq_combine.sv
@@ -39,7 +39,8 @@
   output logic [11:0]      retire_saturated
 );
 
-  localparam logic [1:0] OP_ADD = 2'd0;
+  localparam logic [1:0] OP_ADD      = 2'd0;
+  localparam logic [1:0] OP_NEW_DATA = 2'd1;
 
   typedef struct packed {
     logic             last;
@@ -216,7 +217,9 @@
     logic [8:0] sum;
     logic       above;
     logic       below;
+    logic       erase;
     logic       update;
+    logic [7:0] write_value;
 
     always_comb begin
       if (c3_forward_c4) begin
@@ -232,13 +235,18 @@
     assign sum    = {old_value[7], old_value} + {value[7], value};
     assign above  = !sum[8] && sum[7];
     assign below  = sum[8] && (!sum[7] || (sum[6:0] == 7'd0));
-    assign update = c3_request.slot_valid[slot] && !c3_request.slot_erased[slot];
+
+    // Erased slots of new data without repetition are written as zero. The zero enters on the
+    // write arm, whose select comes from registers, so the forwarded data sees no extra gate.
+    assign erase       = c3_request.slot_erased[slot] && (c3_request.op == OP_NEW_DATA);
+    assign update      = c3_request.slot_valid[slot] && (!c3_request.slot_erased[slot] || erase);
+    assign write_value = erase ? 8'd0 : value;
 
     always_comb begin
       if (!update) begin
         c3_result[slot] = old_value;
       end else if (c3_request.op != OP_ADD) begin
-        c3_result[slot] = value;
+        c3_result[slot] = write_value;
       end else if (above) begin
         c3_result[slot] = 8'sd127;
       end else if (below) begin
