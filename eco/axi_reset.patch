--- a/rtl/bfa_regs.sv
+++ b/rtl/bfa_regs.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic        axi_clk,
   input  logic        axi_rst_n,
+  input  logic        axi_rst_pin_n,
   input  logic        core_clk,
   input  logic        core_rst_n,
   input  logic        test_en,
@@ -162,6 +163,16 @@
     araddr_q <= s_axi_araddr[11:2];
   end
 
+  // AXI SIDE: RESET
+
+  // The pin resets the register file from the first edge that samples ARESETn low, so that
+  // no request is accepted and no register is written while ARESETn is low, and BVALID and
+  // RVALID are low from the cycle after that edge. The tree's leaf holds the reset up to the
+  // second edge after the one that samples ARESETn high.
+  logic axi_regs_rst_n;
+
+  assign axi_regs_rst_n = axi_rst_n & axi_rst_pin_n;
+
   // AXI SIDE: HANDSHAKES
 
   // A ready is raised for one cycle once the port registers show a request. The source
@@ -173,7 +184,7 @@
   assign read_accept = s_axi_arready;
 
   always_ff @(posedge axi_clk) begin
-    if (!axi_rst_n) begin
+    if (!axi_regs_rst_n) begin
       s_axi_awready <= 1'b0;
       s_axi_wready <= 1'b0;
       s_axi_bvalid <= 1'b0;
@@ -209,7 +220,7 @@
   assign status_clear = {4{write_status & wstrb_q[0]}} & wdata_low_q;
 
   always_ff @(posedge axi_clk) begin
-    if (!axi_rst_n) begin
+    if (!axi_regs_rst_n) begin
       enable_q <= 1'b1;
       tiles_x_m1_q <= 4'hF;
       tiles_y_m1_q <= 4'hF;
--- a/rtl/soracte_bfa.sv
+++ b/rtl/soracte_bfa.sv
@@ -263,6 +263,7 @@
   ) u_regs (
     .axi_clk        (axi_clk),
     .axi_rst_n      (axi_leaf_rst_n[0]),
+    .axi_rst_pin_n  (s_axi_aresetn),
     .core_clk       (core_clk),
     .core_rst_n     (core_leaf_rst_n[RESET_REGS]),
     .test_en        (scan_en),
--- a/tb/bfa_tb.sv
+++ b/tb/bfa_tb.sv
@@ -114,6 +114,7 @@
     $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_count, $time);
     if (errors >= 20) begin
       $display("BENCH FAIL too many errors, stopping");
+      $error("bench failed");
       $finish;
     end
   endfunction
@@ -133,8 +134,8 @@
   longint core_flush_edge = -1;
   longint axi_block_from = -1;       // AXI readies low after this edge
   longint axi_block_until = -1;      // and may rise at this edge
-  longint axi_reset_assert = -1;
-  longint axi_reset_release = -1;
+  longint axi_reset_assert = -1;     // first axi_clk edge that samples s_axi_aresetn low
+  longint axi_reset_release = -1;    // first that samples it high again
   bit     core_in_reset = 1'b0;
   bit     axi_in_reset = 1'b0;
   int     source_hold = 0;           // edges from the reset on at which a held beat may still move
@@ -214,7 +215,6 @@
 
   // FRAME MODEL
   bit      frame_open = 1'b0;
-  bit      frame_total_known = 1'b1;
   int      frame_count = 0;
   int      frame_total = 256;
   int      tile_serial = 0;
@@ -225,6 +225,7 @@
   logic [3:0] reg_tiles_y_m1 = 4'hF;
   int      status_state [3] = '{0, 0, 0};    // 0, 1, or 2 for unknown
   longint  status_blur_until [3] = '{0, 0, 0};
+  longint  status_last_event [3] = '{-1, -1, -1};   // last edge of an event that may set the bit
   longint  cells_at_edge [16] = '{default: 0};
   longint  stalls_at_edge [16] = '{default: 0};
   longint  counters_blur_until = 0;
@@ -259,6 +260,7 @@
   int      rready_delay = 0;
   int      rready_wait = 0;
   bit      r_prev_waiting = 1'b0;
+  bit      response_ready_random = 1'b0;
   logic [31:0] r_prev_data = '0;
   bit      aw_fire = 1'b0;
   bit      ar_fire = 1'b0;
@@ -382,30 +384,34 @@
       if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
         fail("AXI ready high while the core is in reset");
     end
-    if (axi_reset_assert >= 0 && edge_number > axi_reset_assert + 8
-        && edge_number <= axi_reset_release + 4) begin
+    if (axi_outputs_in_reset(edge_number)) begin
       if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
           || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
         fail("AXI ready or response valid high during AXI reset");
     end
   endfunction
 
+  // The AXI outputs sampled at these edges come from a reset edge, and the checks of
+  // sample_axi give way to those of check_reset_outputs.
   function automatic bit axi_checks_active(longint edge_number);
     if (!checks_on)
       return 1'b0;
-    if (axi_reset_assert >= 0 && edge_number > axi_reset_assert && edge_number <= axi_reset_release + 8)
-      return 1'b0;
-    return 1'b1;
+    return !axi_outputs_in_reset(edge_number);
   endfunction
 
-  // The port register and the tree take an axi_clk edge each, so the AXI logic is in reset
-  // from the third axi_clk edge after the port samples s_axi_aresetn low to the second after
-  // it samples it high.
+  // The register file is reset from the pin and from the tree's leaf, so the AXI logic is in
+  // reset from the first axi_clk edge that samples s_axi_aresetn low to the second after the
+  // one that samples it high.
   function automatic bit axi_logic_in_reset(longint edge_number);
-    return axi_reset_assert >= 0 && edge_number >= axi_reset_assert + 6
+    return axi_reset_assert >= 0 && edge_number >= axi_reset_assert
            && edge_number <= axi_reset_release + 4;
   endfunction
 
+  function automatic bit axi_outputs_in_reset(longint edge_number);
+    return axi_reset_assert >= 0 && edge_number > axi_reset_assert
+           && edge_number <= axi_reset_release + 6;
+  endfunction
+
   function automatic void sample_axi(longint next_edge);
     bit active;
     active = axi_checks_active(next_edge);
@@ -419,9 +425,11 @@
       return;
     if (s_axi_awready !== s_axi_wready)
       fail("s_axi_awready and s_axi_wready differ");
-    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
+    // The manager drops its requests with s_axi_aresetn, so a ready raised for one of them
+    // meets no valid at the first reset edge.
+    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid) && next_edge != axi_reset_assert)
       fail("write ready without a write request");
-    if (s_axi_arready === 1'b1 && !s_axi_arvalid)
+    if (s_axi_arready === 1'b1 && !s_axi_arvalid && next_edge != axi_reset_assert)
       fail("read ready without a read request");
     if (aw_first_cycle && s_axi_awready === 1'b1)
       fail("write accepted in the first cycle of its request");
@@ -500,6 +508,7 @@
   function automatic void stop_run(string message);
     fail(message);
     $display("BENCH FAIL %0d errors in test %s", errors, test_name);
+    $error("bench failed");
     $finish;
   endfunction
 
@@ -608,26 +617,44 @@
       else begin
         if (frame_count >= frame_total)
           status_unknown(STATUS_OVERRUN);
-        tile.frame_last = frame_total_known && (frame_count == frame_total - 1);
+        tile.frame_last = (frame_count == frame_total - 1);
         frame_count++;
       end
     end else if (tile.header[48]) begin
       if (frame_open && frame_count < frame_total)
         status_event(STATUS_OVERRUN);
       frame_open = 1'b1;
-      frame_total = (int'(reg_tiles_x_m1) + 1) * (int'(reg_tiles_y_m1) + 1);
-      frame_total_known = !(axi_reset_assert >= 0 && edge_count >= axi_reset_assert - 4
-                            && edge_count <= axi_reset_release + 8);
+      frame_total = header_grid_tiles();
       frame_count = 1;
-      tile.frame_last = frame_total_known && frame_total == 1;
+      tile.frame_last = frame_total == 1;
     end else begin
       if (frame_open && frame_count >= frame_total)
         status_event(STATUS_OVERRUN);
-      tile.frame_last = frame_open && frame_total_known && (frame_count == frame_total - 1);
+      tile.frame_last = frame_open && (frame_count == frame_total - 1);
       frame_count++;
     end
   endfunction
 
+  // The header takes GRID at the next core_clk edge. The register model keeps its contents
+  // until axi_reset_end, but the register file holds the reset value from the first edge of
+  // an AXI reset. A GRID write accepted at the header's own edge is already in the register,
+  // while the model applies it only after the header in update.
+  function automatic int header_grid_tiles();
+    logic [3:0] tiles_x_m1;
+    logic [3:0] tiles_y_m1;
+    if (axi_in_reset && axi_reset_assert >= 0 && edge_count >= axi_reset_assert)
+      return 256;
+    tiles_x_m1 = reg_tiles_x_m1;
+    tiles_y_m1 = reg_tiles_y_m1;
+    if (aw_fire && is_axi_edge(edge_count) && aw_address[11:2] == ADDR_GRID[11:2]) begin
+      if (aw_strobe[0])
+        tiles_x_m1 = aw_data[3:0];
+      if (aw_strobe[1])
+        tiles_y_m1 = aw_data[11:8];
+    end
+    return (int'(tiles_x_m1) + 1) * (int'(tiles_y_m1) + 1);
+  endfunction
+
   function automatic void drive_cur();
     bfa_tile tile;
     if (cur_valid && !cur_fire)
@@ -731,16 +758,20 @@
   endfunction
 
   // STATUS MODEL
+  // An event sets its bit at an axi_clk edge after it and at most BLUR cycles later. Before
+  // the AXI logic has left reset that edge may be lost; axi_reset_end settles the events
+  // taken so far.
   function automatic void status_event(int bit_index);
-    if (axi_in_reset || (axi_reset_release >= 0 && edge_count <= axi_reset_release + 8)) begin
-      status_state[bit_index] = 2;
-      return;
-    end
+    status_last_event[bit_index] = edge_count;
     status_blur_until[bit_index] = edge_count + BLUR;
-    status_state[bit_index] = 1;
+    if (axi_reset_assert >= 0 && edge_count < axi_reset_release + 4)
+      status_state[bit_index] = 2;
+    else
+      status_state[bit_index] = 1;
   endfunction
 
   function automatic void status_unknown(int bit_index);
+    status_last_event[bit_index] = edge_count;
     if (status_state[bit_index] != 1)
       status_state[bit_index] = 2;
   endfunction
@@ -878,6 +909,11 @@
     ar_first_cycle = 1'b0;
     drive_axi_requests();
 
+    if (response_ready_random) begin
+      s_axi_bready = chance(50);
+      s_axi_rready = chance(50);
+      return;
+    end
     if (s_axi_bvalid === 1'b1 && bready_wait > 0) begin
       bready_wait--;
       s_axi_bready = 1'b0;
@@ -1158,8 +1194,8 @@
       axi_block_until++;
     counters_blur_until = core_reset_release + 8;
     access_base = axi_block_until;
-    if (axi_reset_release >= 0 && axi_reset_release + 6 > access_base)
-      access_base = axi_reset_release + 6;
+    if (axi_reset_release >= 0 && axi_reset_release + 4 > access_base)
+      access_base = axi_reset_release + 4;
   endtask
 
   function automatic void flush_after_core_reset();
@@ -1208,16 +1244,13 @@
     r_prev_waiting = 1'b0;
     reg_enable = 1'b1;
     enable_off_from = -1;
-    access_base = axi_reset_release + 6;
+    access_base = axi_reset_release + 4;
     if (axi_block_until >= 0 && axi_block_until > access_base)
       access_base = axi_block_until;
     reg_tiles_x_m1 = 4'hF;
     reg_tiles_y_m1 = 4'hF;
-    for (int b = 0; b < 3; b++) begin
-      status_state[b] = 0;
-      if (status_blur_until[b] >= axi_reset_assert - BLUR)
-        status_state[b] = 2;
-    end
+    for (int b = 0; b < 3; b++)
+      status_state[b] = (status_last_event[b] + BLUR > axi_reset_release + 4) ? 2 : 0;
   endtask
 
   task automatic axi_reset(int axi_cycles = 4);
@@ -1279,10 +1312,13 @@
              bfa_tile::count_saturated);
     if (expect_queue.size() != 0)
       fail($sformatf("%0d expected beats never came out", expect_queue.size()));
+    // A failed run ends with $error as well, so that both simulators exit with status 1
     if (errors == 0)
       $display("BENCH PASS");
-    else
+    else begin
       $display("BENCH FAIL %0d errors in test %s", errors, test_name);
+      $error("bench failed");
+    end
     $finish(0);
   endtask
 
@@ -1298,6 +1334,9 @@
       "loader":       test_loader();
       "core_reset":   test_core_reset();
       "axi_reset":    test_axi_reset();
+      "axi_reset_response": test_axi_reset_response();
+      "axi_reset_withdraw": test_axi_reset_withdraw();
+      "axi_reset_cases":    test_axi_reset_cases();
       "registers":    test_registers();
       "stalled":      test_stalled();
       default: begin
@@ -1737,6 +1776,221 @@
     status_check(3'b001, "after a frame following both resets");
   endtask
 
+  // A write and a read response left waiting into an AXI reset, with random readies from
+  // the first reset edge on. Edges are counted in axi_clk edges from the one before the
+  // reset. A read starts after the first edge that samples s_axi_aresetn high, and a write
+  // in the first cycle after the AXI logic has left reset.
+  task automatic test_axi_reset_response();
+    longint edge_zero;
+    int     guard;
+    watchdog_edges = 20000;
+    power_up();
+    bready_delay = 1000;
+    rready_delay = 1000;
+    wait_cycles(2);
+    wait_axi_drive_point();
+    start_write(ADDR_GRID, 32'h0000_0305);
+    start_read(ADDR_ID);
+    guard = 0;
+    do begin
+      step();
+      guard++;
+      if (guard > 100)
+        stop_run("axi_reset_response: write and read responses never both waiting");
+    end while (!(is_axi_edge(edge_count) && s_axi_bvalid === 1'b1 && s_axi_rvalid === 1'b1));
+    wait_cycles(2);
+    if (s_axi_bvalid !== 1'b1 || s_axi_rvalid !== 1'b1)
+      fail("axi_reset_response: responses not left waiting before the reset");
+
+    edge_zero = edge_count;
+    axi_reset_begin();
+    response_ready_random = 1'b1;
+    for (int axi_edge = 1; axi_edge <= 8; axi_edge++) begin
+      wait_cycles(2);
+      if (aw_fire || ar_fire || b_fire || r_fire)
+        fail($sformatf("axi_reset_response: handshake at axi_clk edge %0d (aw %b ar %b b %b r %b)",
+                       axi_edge, aw_fire, ar_fire, b_fire, r_fire));
+      if (s_axi_bvalid !== 1'b0)
+        fail($sformatf("axi_reset_response: s_axi_bvalid is %b at axi_clk edge %0d", s_axi_bvalid,
+                       axi_edge + 1));
+      if (s_axi_rvalid !== 1'b0)
+        fail($sformatf("axi_reset_response: s_axi_rvalid is %b at axi_clk edge %0d", s_axi_rvalid,
+                       axi_edge + 1));
+      if (axi_edge < 8 && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0))
+        fail($sformatf("axi_reset_response: a ready is high at axi_clk edge %0d", axi_edge + 1));
+      case (axi_edge)
+        4: axi_reset_end();
+        5: start_read(ADDR_GRID);
+        7: start_write(ADDR_GRID, 32'h0000_0A0B);
+        default: ;
+      endcase
+    end
+    if (axi_reset_release != edge_zero + 10)
+      fail("axi_reset_response: reset not released at axi_clk edge 5");
+    response_ready_random = 1'b0;
+    bready_delay = 0;
+    rready_delay = 0;
+    bready_wait = 0;
+    rready_wait = 0;
+
+    // The read waits for the register file, and the write is accepted as usual
+    wait_read_done();
+    wait_write_done();
+    if (ar_accept_edge != edge_zero + 18)
+      fail($sformatf("axi_reset_response: read started after axi_clk edge 5 accepted at edge %0d, expected 9",
+                     (ar_accept_edge - edge_zero) / 2));
+    if (aw_accept_edge != edge_zero + 14 + 2 * axi_usual_latency)
+      fail($sformatf("axi_reset_response: write started after axi_clk edge 7 accepted at edge %0d, expected %0d",
+                     (aw_accept_edge - edge_zero) / 2, 7 + axi_usual_latency));
+    if (r_data !== 32'h0000_0F0F)
+      fail($sformatf("axi_reset_response: GRID reads %h after the reset, expected 00000f0f", r_data));
+    axi_check(ADDR_GRID, 32'h0000_0A0B);
+    axi_check(ADDR_ID, ID_VALUE);
+  endtask
+
+  // A GRID write that the reset withdraws at the edge that would accept it, and a first-tile
+  // header taken in the cycle after that edge. GRID holds 16 x 16 throughout.
+  task automatic test_axi_reset_withdraw();
+    watchdog_edges = 20000;
+    power_up();
+    axi_reset_withdraw_case();
+  endtask
+
+  task automatic axi_reset_withdraw_case();
+    logic [31:0] data;
+    bfa_tile     tile_a;
+    bfa_tile     tile_b;
+    longint      edge_zero;
+    set_frame(80, 16, 16);
+    tile_a = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
+    tile_b = make_tile(1, 0, random_ego(), random_ego(), 1'b0);
+
+    wait_axi_drive_point();
+    edge_zero = edge_count;
+    start_write(ADDR_GRID, 32'h0000_0000);
+    wait_cycles(2 * (axi_usual_latency - 1));
+    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1)
+      fail("axi_reset_withdraw: GRID write not about to be accepted when the reset is driven");
+    axi_reset_begin();
+    step();
+    queue_tile(tile_a);
+    for (int axi_edge = 3; axi_edge <= 7; axi_edge++) begin
+      step();
+      if (s_axi_bvalid !== 1'b0)
+        fail($sformatf("axi_reset_withdraw: write response at axi_clk edge %0d to the withdrawn GRID write",
+                       axi_edge + 1));
+      if (axi_edge == 6)
+        axi_reset_end();
+      step();
+    end
+    if (aw_accept_edge >= edge_zero)
+      fail("axi_reset_withdraw: the withdrawn GRID write was accepted");
+    if (last_header_tile != tile_a.id || last_header_edge != axi_reset_assert + 1)
+      fail($sformatf("axi_reset_withdraw: header taken at edge %0d, planned for %0d", last_header_edge,
+                     axi_reset_assert + 1));
+
+    // These reads are compared here alone, so that their messages name the case
+    r_check = 1'b0;
+    axi_read(ADDR_GRID, data);
+    if (data !== 32'h0000_0F0F)
+      fail($sformatf("axi_reset_withdraw: GRID reads %h after the reset, expected 00000f0f", data));
+    wait_tile_done(tile_a);
+    axi_read(ADDR_STATUS, data);
+    if (data !== 32'h0)
+      fail($sformatf("axi_reset_withdraw: STATUS reads %h after the first tile, expected 0 (a frame of one tile)",
+                     data));
+
+    // A second tile closes a frame of one tile with an overrun
+    queue_tile(tile_b);
+    wait_tile_done(tile_b);
+    axi_read(ADDR_STATUS, data);
+    if (data !== 32'h0)
+      fail($sformatf("axi_reset_withdraw: STATUS reads %h after the second tile, expected 0 (frame not 16 x 16)",
+                     data));
+    r_check = 1'b1;
+    axi_check(ADDR_CELLS, 32'd512);
+    status_check(3'b000, "after two tiles of a 16 x 16 frame");
+  endtask
+
+  // A 1 x 1 frame whose first header is taken at the edge that accepts its GRID write, and whose
+  // last cell is held by out_ready until the edge four core cycles after the one that samples
+  // s_axi_aresetn high. Its done event reaches STATUS at the first axi_clk edge after the
+  // register file leaves reset (release + 6), the earliest set that the STATUS model judges.
+  task automatic axi_reset_status_case();
+    logic [31:0] data;
+    bfa_tile     tile;
+    longint      planned;
+    int          guard;
+    set_frame(81, 1, 1);
+    tile = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
+
+    // GRID write and header at one edge
+    wait_axi_drive_point();
+    planned = edge_count + 2 * axi_usual_latency;
+    start_write(ADDR_GRID, 32'h0000_0000);
+    wait_cycles(2 * axi_usual_latency - 2);
+    queue_tile(tile);
+    wait_header(tile);
+    wait_write_done();
+    if (aw_accept_edge != planned || last_header_edge != planned)
+      fail($sformatf("axi_reset_status: GRID write accepted at edge %0d and header taken at edge %0d, planned for %0d",
+                     aw_accept_edge, last_header_edge, planned));
+
+    // Last cell held
+    guard = 0;
+    while (cur_queue.size() != 0) begin
+      step();
+      guard++;
+      if (guard > 30000)
+        stop_run("axi_reset_status: the tile's current beats never all taken");
+    end
+    out_force_low = 1'b1;
+    wait_cycles(2 * LATENCY_BOUND);
+    guard = 0;
+    while (expect_queue.size() > 1) begin
+      out_force_low = 1'b0;
+      step();
+      out_force_low = 1'b1;
+      step();
+      guard++;
+      if (guard > 100)
+        stop_run("axi_reset_status: cells before the last never came out");
+    end
+    if (expect_queue.size() != 1 || !expect_queue[0].frame_end || out_valid !== 1'b1)
+      fail("axi_reset_status: the frame's last cell is not waiting before the AXI reset");
+
+    // Frame end at release + 4
+    axi_reset_begin();
+    wait_cycles(8);
+    axi_reset_end();
+    ready_low_first = edge_count + 1;
+    ready_low_last = axi_reset_release + 3;
+    out_force_low = 1'b0;
+    wait_cycles(8);
+    if (expect_queue.size() != 0 || last_output_edge != axi_reset_release + 4)
+      fail($sformatf("axi_reset_status: last cell taken at edge %0d, planned for %0d", last_output_edge,
+                     axi_reset_release + 4));
+
+    wait_cycles(BLUR + 4);
+    r_check = 1'b0;
+    axi_read(ADDR_STATUS, data);
+    r_check = 1'b1;
+    if (data[2:0] !== 3'b001)
+      fail($sformatf("axi_reset_status: STATUS reads %h after a frame end at release + 4, expected done alone",
+                     data));
+    status_check(3'b001, "after a frame end at AXI reset release + 4");
+  endtask
+
+  // The three AXI reset cases in one run, the response case first. The later cases need no
+  // power-up of their own, since the withdrawn write's reset sets GRID back to 16 x 16 and the
+  // STATUS case writes GRID itself.
+  task automatic test_axi_reset_cases();
+    test_axi_reset_response();
+    watchdog_edges = 40000;
+    axi_reset_withdraw_case();
+    axi_reset_status_case();
+  endtask
+
   // Register file: strobes, unmapped offsets, same-edge read and write, set against clear.
   task automatic test_registers();
     logic [31:0] data;
@@ -2064,15 +2318,16 @@
     fail("no stall cycle could be placed at a core reset");
   endtask
 
-  // out_ready is low from before the AXI logic enters reset to the cycle closing low_until
-  // edges after the port samples s_axi_aresetn high, then one stall cycle may close at
-  // single edges after it. The read starts in the first cycle after the reset.
+  // out_ready is low from two axi_clk cycles before the AXI logic enters reset to the cycle
+  // closing low_until edges after the port samples s_axi_aresetn high, then one stall cycle
+  // may close at single edges after it. The read starts in the first cycle after the reset.
   task automatic stall_across_axi_reset(int low_until, int single, bit kept);
     longint release_edge;
     for (int attempt = 0; attempt < 20; attempt++) begin
       wait_axi_drive_point();
-      release_edge = edge_count + 10;
       ready_low_first = edge_count + 2;
+      wait_cycles(4);
+      release_edge = edge_count + 10;
       ready_low_last = release_edge + low_until;
       stall_placed = (single < 0);
       stall_target = (single < 0) ? -1 : release_edge + single;
