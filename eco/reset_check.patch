--- a/tests/reset/reset_tb.sv
+++ b/tests/reset/reset_tb.sv
@@ -192,7 +192,7 @@
       data = reg_rdata;
       @(negedge clk);
     end while (seen !== 1'b1 && edge_count < TIMEOUT);
-    if (seen !== 1'b1 || data !== 32'h4154_4301) begin
+    if (seen !== 1'b1 || data !== 32'h4154_4302) begin
       report($sformatf("ID read gave %h with reg_ack %b", data, seen));
     end
     reg_req = 1'b0;
