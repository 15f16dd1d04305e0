diff --git a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -35,7 +35,8 @@ module ahb_regs
   input  logic                   status_err_order,
   input  logic                   status_err_overflow,
   input  logic                   status_err_no_list,
-  input  logic [COUNT_WIDTH-1:0] status_blocks
+  input  logic [COUNT_WIDTH-1:0] status_blocks,
+  input  logic                   status_err_return
 );
 
   localparam logic [11:0] OFFSET_ID = 12'h000;
@@ -77,6 +78,7 @@ module ahb_regs
   logic                  err_order_q;
   logic                  err_overflow_q;
   logic                  err_no_list_q;
+  logic                  err_return_q;
   logic [COUNT_WIDTH-1:0] blocks_q;
 
   logic                  access;
@@ -194,6 +196,7 @@ module ahb_regs
       err_order_q <= 1'b0;
       err_overflow_q <= 1'b0;
       err_no_list_q <= 1'b0;
+      err_return_q <= 1'b0;
       blocks_q <= '0;
     end else if (start_accept) begin
       busy_q <= 1'b1;
@@ -205,11 +208,12 @@ module ahb_regs
       err_order_q <= status_err_order;
       err_overflow_q <= status_err_overflow;
       err_no_list_q <= status_err_no_list;
+      err_return_q <= status_err_return;
       blocks_q <= status_blocks;
     end
   end
 
-  assign status_word = {15'd0, blocks_q, 1'b0, err_no_list_q, err_overflow_q, err_order_q,
+  assign status_word = {15'd0, blocks_q, err_return_q, err_no_list_q, err_overflow_q, err_order_q,
                         list_valid_q, core_in_reset, done_q, busy};
 
   // Read data, with a write in its data phase already applied
diff --git a/rtl/cdc_bridge.sv b/rtl/cdc_bridge.sv
--- a/rtl/cdc_bridge.sv
+++ b/rtl/cdc_bridge.sv
@@ -24,6 +24,7 @@ module cdc_bridge
   output logic                   status_err_overflow,
   output logic                   status_err_no_list,
   output logic [COUNT_WIDTH-1:0] status_blocks,
+  output logic                   status_err_return,
 
   // Core domain
   input  logic                   core_clk,
@@ -40,10 +41,11 @@ module cdc_bridge
   input  logic                   core_err_order,
   input  logic                   core_err_overflow,
   input  logic                   core_err_no_list,
-  input  logic [COUNT_WIDTH-1:0] core_blocks
+  input  logic [COUNT_WIDTH-1:0] core_blocks,
+  input  logic                   core_err_return
 );
 
-  localparam int STATUS_WIDTH = COUNT_WIDTH + 7;
+  localparam int STATUS_WIDTH = COUNT_WIDTH + 8;
 
   // Fabric-side handshake registers
   logic                    start_request_q;
@@ -156,6 +158,7 @@ module cdc_bridge
   assign status_err_overflow = snapshot_q[5];
   assign status_err_no_list = snapshot_q[6];
   assign status_blocks = snapshot_q[7 +: COUNT_WIDTH];
+  assign status_err_return = snapshot_q[7 + COUNT_WIDTH];
 
   // Core side
   assign start_pending = (start_request_core != start_ack_q);
@@ -188,8 +191,8 @@ module cdc_bridge
       status_hold_q <= '0;
     end else if (snapshot_request_core != snapshot_ack_q) begin
       snapshot_ack_q <= !snapshot_ack_q;
-      status_hold_q <= {core_blocks, core_err_no_list, core_err_overflow, core_err_order,
-                        core_list_valid, core_done, core_busy, start_ack_q};
+      status_hold_q <= {core_err_return, core_blocks, core_err_no_list, core_err_overflow,
+                        core_err_order, core_list_valid, core_done, core_busy, start_ack_q};
     end
   end
 
diff --git a/rtl/engine_pkg.sv b/rtl/engine_pkg.sv
--- a/rtl/engine_pkg.sv
+++ b/rtl/engine_pkg.sv
@@ -83,6 +83,6 @@ package engine_pkg;
   localparam int EAST_DEPTH = 3 + CREDIT_RETURN_STAGES;
 
   // Configuration
-  localparam logic [31:0] ENGINE_ID = 32'h4552_4701;
+  localparam logic [31:0] ENGINE_ID = 32'h4552_4702;
 
 endpackage
diff --git a/rtl/gemm_engine.sv b/rtl/gemm_engine.sv
--- a/rtl/gemm_engine.sv
+++ b/rtl/gemm_engine.sv
@@ -84,6 +84,7 @@ module gemm_engine
   logic                   status_err_overflow;
   logic                   status_err_no_list;
   logic [COUNT_WIDTH-1:0] status_blocks;
+  logic                   status_err_return;
 
   ahb_regs u_ahb_regs (
     .fabric_clk         (fabric_clk),
@@ -112,7 +113,8 @@ module gemm_engine
     .status_err_order   (status_err_order),
     .status_err_overflow(status_err_overflow),
     .status_err_no_list (status_err_no_list),
-    .status_blocks      (status_blocks)
+    .status_blocks      (status_blocks),
+    .status_err_return  (status_err_return)
   );
 
   logic                  start_pending;
@@ -128,6 +130,7 @@ module gemm_engine
   logic                  err_overflow;
   logic                  err_no_list;
   logic [COUNT_WIDTH-1:0] blocks;
+  logic                   err_return;
 
   cdc_bridge u_cdc_bridge (
     .fabric_clk         (fabric_clk),
@@ -146,6 +149,7 @@ module gemm_engine
     .status_err_overflow(status_err_overflow),
     .status_err_no_list (status_err_no_list),
     .status_blocks      (status_blocks),
+    .status_err_return  (status_err_return),
     .core_clk           (core_clk),
     .core_rst_n         (core_reset_n),
     .start_pending      (start_pending),
@@ -160,7 +164,8 @@ module gemm_engine
     .core_err_order     (err_order),
     .core_err_overflow  (err_overflow),
     .core_err_no_list   (err_no_list),
-    .core_blocks        (blocks)
+    .core_blocks        (blocks),
+    .core_err_return    (err_return)
   );
 
   // Job sequencing
@@ -327,6 +332,7 @@ module gemm_engine
     .core_clk     (core_clk),
     .rst_n        (core_reset_n),
     .walk_start   (walk_start),
+    .start_take   (start_take),
     .request_valid(request_valid),
     .request_addr (request_addr),
     .request_ready(request_ready),
@@ -339,7 +345,8 @@ module gemm_engine
     .return_valid (return_valid),
     .return_column(return_column),
     .return_bank  (return_bank),
-    .return_data  (return_data)
+    .return_data  (return_data),
+    .err_return   (err_return)
   );
 
   logic [TILE_ROWS*SLICE_WIDTH-1:0] wt_data;
diff --git a/rtl/operand_port.sv b/rtl/operand_port.sv
--- a/rtl/operand_port.sv
+++ b/rtl/operand_port.sv
@@ -2,6 +2,7 @@
 // Requests from the walker pass a two-entry skid buffer whose output stage
 // drives the pins, so op_req_ready only steers one register load. Returns are
 // captured every cycle, and a return is kept only with a request outstanding.
+// A return that finds nothing outstanding is dropped and flagged.
 // Each kept return is numbered by its position in the block and its bank.
 module operand_port
   import gemm_pkg::*;
@@ -11,6 +12,7 @@ module operand_port
   input  logic                         rst_n,
 
   input  logic                         walk_start,
+  input  logic                         start_take,
 
   input  logic                         request_valid,
   input  logic [ADDR_WIDTH-1:0]        request_addr,
@@ -27,7 +29,9 @@ module operand_port
   output logic                         return_valid,
   output logic [COLUMN_WIDTH-1:0]      return_column,
   output logic                         return_bank,
-  output logic [BEAT_WIDTH-1:0]        return_data
+  output logic [BEAT_WIDTH-1:0]        return_data,
+
+  output logic                         err_return
 );
 
   // Skid buffer and pin registers
@@ -134,6 +138,21 @@ module operand_port
     end
   end
 
+  // Stray returns
+  // A return that arrives with nothing outstanding is still dropped, but it
+  // sets a flag that stays until the next accepted start or a core reset.
+  logic err_return_q;
+
+  always_ff @(posedge core_clk) begin
+    if (!rst_n || start_take) begin
+      err_return_q <= 1'b0;
+    end else if (rsp_valid_q && (outstanding_q == 0)) begin
+      err_return_q <= 1'b1;
+    end
+  end
+
+  assign err_return = err_return_q;
+
   assign return_valid = keep;
   assign return_column = column_q;
   assign return_bank = bank_q;
