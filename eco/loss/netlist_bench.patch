diff --git a/tb/netlist/sdm_reset_tb.sv b/tb/netlist/sdm_reset_tb.sv
--- a/tb/netlist/sdm_reset_tb.sv
+++ b/tb/netlist/sdm_reset_tb.sv
@@ -227,9 +227,9 @@
       end
     end
 
-    if (response.size() != 6 || response[1] != 8'h00 || {response[2], response[3], response[4], response[5]} != 32'hAB5D0100) begin
+    if (response.size() != 6 || response[1] != 8'h00 || {response[2], response[3], response[4], response[5]} != 32'hAB5D0101) begin
       errors++;
-      $display("reset-sim: the ID read did not return AB5D0100 with status OK");
+      $display("reset-sim: the ID read did not return AB5D0101 with status OK");
     end
 
     if (errors == 0) begin
diff --git a/tb/netlist/sdm_switch_tb.sv b/tb/netlist/sdm_switch_tb.sv
--- a/tb/netlist/sdm_switch_tb.sv
+++ b/tb/netlist/sdm_switch_tb.sv
@@ -438,7 +438,7 @@
       repeat (4) @(negedge clk_ring);
       ring_read(16'h0000, status, value);
     end while (status == 8'h01);
-    if (status != 8'h00 || value != 32'hAB5D0100) fail($sformatf("ID read %08h with status %02h", value, status));
+    if (status != 8'h00 || value != 32'hAB5D0101) fail($sformatf("ID read %08h with status %02h", value, status));
     words = twiddles;
     load_table(16'h0100, words, "TWIDDLE");
     words = references;
