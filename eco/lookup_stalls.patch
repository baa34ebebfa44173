--- a/rtl/top/atc_lookup_input.sv
+++ b/rtl/top/atc_lookup_input.sv
@@ -11,6 +11,7 @@
   input  logic [11:0] lookup_id,
 
   output logic        west_valid,
+  output logic        west_stall,
   output logic [56:0] west_addr,
   output logic [19:0] west_pasid,
   output logic [11:0] west_id,
@@ -32,6 +33,15 @@
     end
   end
 
+  // Note each lookup that is offered and refused
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      west_stall <= 1'b0;
+    end else begin
+      west_stall <= lookup_valid & ~lookup_ready;
+    end
+  end
+
   // Fold the address into a bank number
   assign west_bank = west_addr[17:16] ^ west_addr[27:26] ^ west_addr[37:36] ^ west_addr[47:46];
 
--- a/rtl/top/atc_reg_block.sv
+++ b/rtl/top/atc_reg_block.sv
@@ -17,6 +17,7 @@
   output logic [31:0] reg_rdata,
 
   input  logic        lookup_event,
+  input  logic        stall_event,
   input  logic        hit_event,
   input  logic        miss_event,
   input  logic        written_event,
@@ -34,9 +35,9 @@
   output logic        clear_all
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4154_4301;
-  localparam int COUNTERS = 9;
-  // Counters occupy words 4 to 12 (0x010 to 0x030)
+  localparam logic [31:0] ID_VALUE = 32'h4154_4302;
+  localparam int COUNTERS = 10;
+  // Counters occupy words 4 to 13 (0x010 to 0x034)
   localparam logic [9:0] FIRST_COUNTER = 10'd4;
   // The bank registers clear_all, then clears its valid bits one cycle later
   localparam logic [1:0] FLUSH_CYCLES = 2'd3;
@@ -159,6 +160,7 @@
 
   // Count the events
   assign counter_event = {
+    stall_event,
     completion_event,
     inval_event,
     failed_event,
--- a/rtl/top/atc_top.sv
+++ b/rtl/top/atc_top.sv
@@ -55,6 +55,7 @@
   logic             rst_hold_n;
 
   logic             west_valid;
+  logic             west_stall;
   logic [56:0]      west_addr;
   logic [19:0]      west_pasid;
   logic [11:0]      west_id;
@@ -143,6 +144,7 @@
     .lookup_pasid (lookup_pasid),
     .lookup_id    (lookup_id),
     .west_valid   (west_valid),
+    .west_stall   (west_stall),
     .west_addr    (west_addr),
     .west_pasid   (west_pasid),
     .west_id      (west_id),
@@ -448,6 +450,7 @@
     .reg_wdata          (reg_wdata),
     .reg_rdata          (reg_rdata),
     .lookup_event       (west_valid),
+    .stall_event        (west_stall),
     .hit_event          (result_valid & result_hit),
     .miss_event         (result_valid & ~result_hit),
     .written_event      (written_event),
