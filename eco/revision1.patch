--- a/rtl/bfa_regs.sv
+++ b/rtl/bfa_regs.sv
@@ -45,7 +45,8 @@
   localparam logic [9:0]  WORD_CELLS  = 10'h004;
   localparam logic [9:0]  WORD_STALLS = 10'h005;
 
-  localparam logic [31:0] ID_VALUE = {28'h5BFA010, 4'(LANES)};
+  localparam logic [3:0]  REVISION = 4'h1;
+  localparam logic [31:0] ID_VALUE = {24'h5BFA01, REVISION, 4'(LANES)};
 
   // CORE SIDE: EVENT STRETCHERS
 
@@ -91,6 +92,18 @@
     end
   end
 
+  // The stall is held for two core cycles, as the events are, for the stalled flag
+  logic stall_held_q;
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      stall_held_q <= 1'b0;
+    end
+    else begin
+      stall_held_q <= out_stall | stall_q;
+    end
+  end
+
   assign cells_total = cells_count_q + 32'(fire_q);
   assign stall_total = stall_count_q + 32'(stall_q);
 
@@ -187,13 +200,13 @@
   logic       enable_q;
   logic [3:0] tiles_x_m1_q;
   logic [3:0] tiles_y_m1_q;
-  logic [2:0] status_q;
-  logic [2:0] status_clear;
+  logic [3:0] status_q;
+  logic [3:0] status_clear;
 
   assign write_ctrl = write_accept & (awaddr_q == WORD_CTRL);
   assign write_grid = write_accept & (awaddr_q == WORD_GRID);
   assign write_status = write_accept & (awaddr_q == WORD_STATUS);
-  assign status_clear = {3{write_status & wstrb_q[0]}} & wdata_low_q[2:0];
+  assign status_clear = {4{write_status & wstrb_q[0]}} & wdata_low_q;
 
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
@@ -213,7 +226,7 @@
         tiles_y_m1_q <= wdata_high_q;
       end
       // A set at the edge of a clear wins
-      status_q <= (status_q & ~status_clear) | event_held_q;
+      status_q <= (status_q & ~status_clear) | {stall_held_q, event_held_q};
     end
   end
 
@@ -231,7 +244,7 @@
       WORD_ID:     read_word = ID_VALUE;
       WORD_CTRL:   read_word = {31'b0, enable_q};
       WORD_GRID:   read_word = {20'b0, tiles_y_m1_q, 4'b0, tiles_x_m1_q};
-      WORD_STATUS: read_word = {29'b0, status_q};
+      WORD_STATUS: read_word = {28'b0, status_q};
       WORD_CELLS:  read_word = cells_total;
       WORD_STALLS: read_word = stall_total;
       default:     read_word = '0;
