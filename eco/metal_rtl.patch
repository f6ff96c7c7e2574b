--- a/rtl/prm_apb_regs.sv
+++ b/rtl/prm_apb_regs.sv
@@ -24,7 +24,7 @@
 );
 
   localparam logic [31:0] BLOCK_ID = 32'h50524D31;
-  localparam logic [7:0] METAL_REVISION = 8'd0;
+  localparam logic [7:0] METAL_REVISION = 8'd1;
   localparam logic [15:0] UNITY_GAIN = 16'h4000;
 
   localparam logic [2:0] REG_CFG = 3'd0;
@@ -75,6 +75,7 @@
   // read data and error, registered from the setup phase on
   logic [31:0] read_value;
   logic        decode_error;
+  logic        commit_refused;
 
   always_comb begin
     read_value = '0;
@@ -89,8 +90,7 @@
           read_value = {31'd0, pending};
         end
         2'd2: begin
-          read_value = {30'd0, core_ready, pending};
-          decode_error = apb_pwrite;
+          read_value = {29'd0, commit_refused, core_ready, pending};
         end
         default: begin
           read_value = {16'd0, bad_dest_status};
@@ -162,6 +162,21 @@
   assign access = apb_psel && apb_penable && rst_n;
   assign commit = access && commit_held && !pending;
 
+  // refused commit, write 1 to clear
+  logic status_clear;
+
+  assign status_clear = access && apb_pwrite && global_space && apb_paddr[3:2] == 2'd2 && apb_pwdata[2];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      commit_refused <= 1'b0;
+    end else if (access && commit_held && pending) begin
+      commit_refused <= 1'b1;
+    end else if (status_clear) begin
+      commit_refused <= 1'b0;
+    end
+  end
+
   // staged configuration, one clock gate per carrier
   logic [NUM_CARRIERS-1:0] staged_clk;
   logic [NUM_CARRIERS-1:0] staged_enable;
