diff --git a/rtl/sdm_regs.sv b/rtl/sdm_regs.sv
index d4b8445..3be2e1c 100644
--- a/rtl/sdm_regs.sv
+++ b/rtl/sdm_regs.sv
@@ -42,7 +42,7 @@ module sdm_regs (
   input  logic [31:0]  reference_read_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'hAB5D0100;
+  localparam logic [31:0] IDENTIFIER = 32'hAB5D0101;
 
   localparam logic [1:0] STATUS_OK          = 2'd0;
   localparam logic [1:0] STATUS_REFUSED     = 2'd2;
@@ -64,6 +64,7 @@ module sdm_regs (
 
   logic        in_range;
   logic        is_control;
+  logic        is_loss;
   logic        is_matrix;
   logic        is_twiddle;
   logic        is_reference;
@@ -89,10 +90,13 @@ module sdm_regs (
   logic [31:0] sweeps_dropped;
   logic [31:0] sweeps_aborted;
   logic [31:0] host_sweeps_dropped;
+  logic [2:0]  loss;
+  logic [2:0]  loss_clear;
 
   // Decode the word in execution
   assign in_range = word_address[15:10] == 6'd0;
   assign is_control = word_address == 16'h0001;
+  assign is_loss = word_address == 16'h0008;
   assign is_matrix = (word_address[15:4] == 12'h001) & (word_address[3:2] != 2'd3);
   assign is_twiddle = word_address[15:8] == 8'h01;
   assign is_reference = word_address[15:9] == 7'h01;
@@ -103,6 +107,8 @@ module sdm_regs (
   always_comb begin
     if (is_control) begin
       word_status = control_refused ? STATUS_REFUSED : STATUS_OK;
+    end else if (is_loss) begin
+      word_status = STATUS_OK;
     end else if (is_table) begin
       word_status = tables_open ? STATUS_OK : STATUS_REFUSED;
     end else begin
@@ -183,6 +189,7 @@ module sdm_regs (
       5'h05: register_value = sweeps_aborted;
       5'h06: register_value = host_sweeps_dropped;
       5'h07: register_value = {16'd0, corr_busy_cycles};
+      5'h08: register_value = {29'd0, loss};
       5'h10: register_value = {16'd0, coefficient[0]};
       5'h11: register_value = {16'd0, coefficient[1]};
       5'h12: register_value = {16'd0, coefficient[2]};
@@ -311,4 +318,16 @@ module sdm_regs (
     end
   end
 
+  // Loss flags, set by the counters' strobes and cleared by writing 1. A strobe
+  // on the edge of the clearing write wins.
+  assign loss_clear = {3{execute_word & is_loss}} & word_data[2:0];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      loss <= 3'd0;
+    end else begin
+      loss <= (loss & ~loss_clear) | {host_dropped, sweep_aborted, sweep_dropped};
+    end
+  end
+
 endmodule
