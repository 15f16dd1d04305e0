--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -80,6 +80,7 @@
   logic                  err_no_list_q;
   logic                  err_return_q;
   logic [COUNT_WIDTH-1:0] blocks_q;
+  logic                  start_refused_q;
 
   logic                  access;
   logic                  size_ok;
@@ -213,7 +214,18 @@
     end
   end
 
-  assign status_word = {15'd0, blocks_q, err_return_q, err_no_list_q, err_overflow_q, err_order_q,
+  // START_REFUSED: set by a start that gets the ERROR response because it is
+  // refused, cleared by an accepted start and by a fabric reset. It is a
+  // fabric register of its own, outside the snapshot and the core reset.
+  always_ff @(posedge fabric_clk) begin
+    if (!fabric_rst_n) begin
+      start_refused_q <= 1'b0;
+    end else if (start_write) begin
+      start_refused_q <= start_refused;
+    end
+  end
+
+  assign status_word = {14'd0, start_refused_q, blocks_q, err_return_q, err_no_list_q, err_overflow_q, err_order_q,
                         list_valid_q, core_in_reset, done_q, busy};
 
   // Read data, with a write in its data phase already applied
--- a/rtl/engine_pkg.sv
+++ b/rtl/engine_pkg.sv
@@ -83,6 +83,6 @@
   localparam int EAST_DEPTH = 3 + CREDIT_RETURN_STAGES;
 
   // Configuration
-  localparam logic [31:0] ENGINE_ID = 32'h4552_4702;
+  localparam logic [31:0] ENGINE_ID = 32'h4552_4703;
 
 endpackage
