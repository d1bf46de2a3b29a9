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
--- a/tb/bfa_model.sv
+++ b/tb/bfa_model.sv
@@ -396,4 +396,85 @@
     endfunction
   endclass
 
+  // REGISTER MAP REVISION
+  localparam logic [3:0] REVISION = 4'h1;
+
+  function automatic logic [31:0] id_value(int lanes);
+    return {24'h5BFA01, REVISION, 4'(lanes)};
+  endfunction
+
+  // STALLED FLAG
+  // STATUS bit 3 as 0, 1 or 2 (unknown) between axi_clk edges. The stall is registered twice
+  // in the core and held for two core cycles, so a stall cycle that closes on an axi_clk edge
+  // sets the flag at the next one, and one that closes between them at the second. Unless
+  // the flag is exact, the set may land on either of the two edges.
+  typedef struct {
+    longint first;     // axi_clk edges that may take the set
+    longint last;
+    bit     sure;      // cleared for a stall that the core reset may swallow
+    bit     missed;    // the AXI logic was in reset at first
+  } stall_window_t;
+
+  class bfa_stalled_flag;
+    int            state;
+    bit            exact;
+    stall_window_t windows [$];
+
+    function new();
+      state = 0;
+      exact = 1'b0;
+    endfunction
+
+    static function int either(int a, int b);
+      if (a == 1 || b == 1)
+        return 1;
+      if (a == 2 || b == 2)
+        return 2;
+      return 0;
+    endfunction
+
+    static function longint set_edge(longint closing_edge, bit closing_on_axi);
+      return closing_edge + (closing_on_axi ? 2 : 3);
+    endfunction
+
+    function void stall(longint closing_edge, bit closing_on_axi, bit sure = 1'b1);
+      stall_window_t window;
+      window.first = closing_edge + (closing_on_axi ? 2 : 1);
+      window.last = window.first + 2;
+      window.sure = sure;
+      window.missed = 1'b0;
+      if (exact && sure) begin
+        window.first = set_edge(closing_edge, closing_on_axi);
+        window.last = window.first;
+      end
+      windows.push_back(window);
+    endfunction
+
+    function int value();
+      return state;
+    endfunction
+
+    // A set at the edge of a clear wins, and the AXI reset wins over both.
+    function void axi_edge(longint edge_number, bit clear, bit in_reset);
+      int set;
+      int part;
+      set = 0;
+      foreach (windows[i]) begin
+        part = 0;
+        if (windows[i].first == edge_number && windows[i].last == edge_number)
+          part = windows[i].sure ? 1 : 2;
+        else if (windows[i].first == edge_number) begin
+          part = 2;
+          windows[i].missed = in_reset;
+        end else if (windows[i].last == edge_number)
+          part = (windows[i].sure && !clear && !windows[i].missed) ? 1 : 2;
+        set = either(set, part);
+      end
+      state = in_reset ? 0 : either(clear ? 0 : state, set);
+      for (int i = windows.size() - 1; i >= 0; i--)
+        if (windows[i].last <= edge_number)
+          windows.delete(i);
+    endfunction
+  endclass
+
 endpackage
--- a/tb/bfa_tb.sv
+++ b/tb/bfa_tb.sv
@@ -51,10 +51,11 @@
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_CELLS = 12'h010;
   localparam logic [11:0] ADDR_STALLS = 12'h014;
-  localparam logic [31:0] ID_VALUE = {28'h5BFA010, 4'(LANES)};
+  localparam logic [31:0] ID_VALUE = id_value(LANES);
   localparam int STATUS_DONE = 0;
   localparam int STATUS_SYNC = 1;
   localparam int STATUS_OVERRUN = 2;
+  localparam int STATUS_STALLED = 3;
   localparam int BLUR = 16;          // core cycles for a core event to reach STATUS
   localparam int TILE_CHANGE = 15;   // last beat of a tile to the first of the next at full rate
   localparam int REGION_WAIT = 15;   // last prior beat of a region to the tile's first cell beat
@@ -184,6 +185,10 @@
   int      out_low_percent = 0;
   int      out_period = 2;
   bit      out_force_low = 1'b0;
+  longint  ready_low_first = -1;     // out_ready low for the cycles closing at these edges
+  longint  ready_low_last = -1;
+  longint  stall_target = -1;        // one stall cycle closing at this edge, if out_valid allows
+  bit      stall_placed = 1'b0;
   longint  last_ready_low_edge = 0;
   bit      out_hold_pending = 1'b0;
   logic [287:0] out_hold_data = '0;
@@ -223,6 +228,8 @@
   longint  cells_at_edge [16] = '{default: 0};
   longint  stalls_at_edge [16] = '{default: 0};
   longint  counters_blur_until = 0;
+  bfa_stalled_flag stalled_flag = new();
+  bit      stalled_clear = 1'b0;       // a write accepted at this axi_clk edge clears bit 3
 
   // AXI MASTER
   bit      aw_pending = 1'b0;
@@ -264,6 +271,8 @@
   int      frame_number = 0;
   int      frame_width = 256;
   int      frame_height = 256;
+  bit      feed_on = 1'b0;           // keep three tiles of a 16x16 frame queued
+  int      feed_next = 0;
 
   // CYCLE STEP
   // Inputs change a fifth of a period after the edge and outputs are read a fifth of a
@@ -312,8 +321,11 @@
     if (checks_on) begin
       if ($isunknown({prior_ready, cur_ready, out_valid}))
         fail("stream handshake output unknown");
-      if (out_valid === 1'b1 && !out_ready && !core_in_reset)
-        stalls_counted++;
+      if (out_valid === 1'b1 && !out_ready) begin
+        if (!core_in_reset)
+          stalls_counted++;
+        stall_for_flag(next_edge);
+      end
       if (out_hold_pending && !in_core_reset_window(next_edge)) begin
         if (out_valid !== 1'b1)
           fail("out_valid dropped before the beat was taken");
@@ -333,6 +345,26 @@
       sample_axi(next_edge);
   endfunction
 
+  // A stall cycle at the core reset's entry sets the flag only if its set edge is no later
+  // than the edge at which the core logic enters reset. Where it is that edge, only the
+  // exact model counts on the set.
+  function automatic void stall_for_flag(longint closing_edge);
+    longint set_edge;
+    longint entry_edge;
+    bit     on_axi;
+    on_axi = is_axi_edge(closing_edge);
+    if (!core_in_reset) begin
+      stalled_flag.stall(closing_edge, on_axi);
+      return;
+    end
+    set_edge = bfa_stalled_flag::set_edge(closing_edge, on_axi);
+    entry_edge = core_reset_assert + 3;
+    if (set_edge < entry_edge || (set_edge == entry_edge && stalled_flag.exact))
+      stalled_flag.stall(closing_edge, on_axi);
+    else if (set_edge == entry_edge)
+      stalled_flag.stall(closing_edge, on_axi, 1'b0);
+  endfunction
+
   function automatic bit in_core_reset_window(longint edge_number);
     return core_reset_assert >= 0 && edge_number > core_reset_assert + 3
            && edge_number <= core_reset_release + 3;
@@ -366,6 +398,14 @@
     return 1'b1;
   endfunction
 
+  // The port register and the tree take an axi_clk edge each, so the AXI logic is in reset
+  // from the third axi_clk edge after the port samples s_axi_aresetn low to the second after
+  // it samples it high.
+  function automatic bit axi_logic_in_reset(longint edge_number);
+    return axi_reset_assert >= 0 && edge_number >= axi_reset_assert + 6
+           && edge_number <= axi_reset_release + 4;
+  endfunction
+
   function automatic void sample_axi(longint next_edge);
     bit active;
     active = axi_checks_active(next_edge);
@@ -421,8 +461,13 @@
       take_cur_beat();
     if (out_fire)
       take_output();
-    if (is_axi_edge(edge_count))
+    if (is_axi_edge(edge_count)) begin
       update_axi();
+      stalled_flag.axi_edge(edge_count, stalled_clear, axi_logic_in_reset(edge_count));
+      stalled_clear = 1'b0;
+    end
+    if (feed_on && prior_queue.size() < 3)
+      feed_tile();
     cells_at_edge[edge_count % 16] = cells_handed;
     stalls_at_edge[edge_count % 16] = stalls_counted;
 
@@ -676,6 +721,13 @@
     endcase
     if (out_force_low)
       out_ready = 1'b0;
+    if (edge_count + 1 >= ready_low_first && edge_count + 1 <= ready_low_last)
+      out_ready = 1'b0;
+    if (edge_count + 1 == stall_target) begin
+      stall_placed = (out_valid === 1'b1);
+      if (stall_placed)
+        out_ready = 1'b0;
+    end
   endfunction
 
   // STATUS MODEL
@@ -717,6 +769,8 @@
           if (status_state[b] == 2 || status_blur_until[b] > edge_count)
             mask[b] = 1'b0;
         end
+        value[STATUS_STALLED] = (stalled_flag.value() == 1);
+        mask[STATUS_STALLED] = (stalled_flag.value() != 2);
       end
       10'h004, 10'h005: begin
         // A read during traffic may see the count of up to three edges earlier.
@@ -757,10 +811,12 @@
           reg_tiles_y_m1 = data[11:8];
       end
       10'h003:
-        if (strobe[0])
+        if (strobe[0]) begin
           for (int b = 0; b < 3; b++)
             if (data[b])
               status_clear(b);
+          stalled_clear = data[STATUS_STALLED];
+        end
       default: ;
     endcase
   endfunction
@@ -945,11 +1001,18 @@
       fail($sformatf("read of 0x%03h returned %h, expected %h", address, data, expected));
   endtask
 
+  // Bit 3 follows the stalled flag model, and is not compared while that is unknown.
   task automatic status_check(logic [2:0] expected, string when);
     logic [31:0] data;
+    logic [31:0] value;
+    logic [31:0] mask;
     axi_read(ADDR_STATUS, data);
-    if (data !== {29'b0, expected})
-      fail($sformatf("STATUS %s is %h, expected %h", when, data, expected));
+    value = {28'b0, r_expect_value[STATUS_STALLED], expected};
+    mask = '1;
+    mask[STATUS_STALLED] = r_expect_mask[STATUS_STALLED];
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("STATUS %s is %h, expected %h (stalled %s)", when, data, value,
+                     mask[STATUS_STALLED] ? "known" : "unknown"));
   endtask
 
   task automatic status_clear_all();
@@ -980,6 +1043,12 @@
     cur_queue.push_back(tile);
   endfunction
 
+  function automatic void feed_tile();
+    queue_tile(make_tile(feed_next % 16, (feed_next / 16) % 16, random_ego(), random_ego(),
+                         feed_next % 256 == 0));
+    feed_next++;
+  endfunction
+
   function automatic int random_ego();
     return random_range(-44, 44);
   endfunction
@@ -1187,6 +1256,8 @@
     axi_usual_latency = int'((ar_accept_edge - ar_present_edge) / 2);
     if (r_data !== ID_VALUE)
       fail($sformatf("ID is %h, expected %h", r_data, ID_VALUE));
+    if (r_data[7:4] !== REVISION)
+      fail($sformatf("ID revision field is %h, expected %h", r_data[7:4], REVISION));
     if (axi_usual_latency < 1 || axi_usual_latency > 4)
       fail($sformatf("AXI read took %0d cycles to be accepted", axi_usual_latency));
   endtask
@@ -1228,6 +1299,7 @@
       "core_reset":   test_core_reset();
       "axi_reset":    test_axi_reset();
       "registers":    test_registers();
+      "stalled":      test_stalled();
       default: begin
         power_up();
         fail($sformatf("unknown test %s", test_name));
@@ -1297,6 +1369,7 @@
 
   // Single-cycle out_ready lows, random and periodic.
   task automatic test_blips();
+    logic [31:0] data;
     watchdog_edges = 40000;
     power_up();
     axi_write(ADDR_GRID, 32'h0000_0101);
@@ -1312,6 +1385,11 @@
     end
     out_mode = 2;
     out_low_percent = 25;
+    for (int i = 0; i < 8; i++) begin
+      wait_cycles(random_range(10, 60));
+      axi_write(ADDR_STATUS, 32'h8, 4'b0001);
+      axi_read(ADDR_STATUS, data);
+    end
     wait_idle();
     out_mode = 0;
     status_check(3'b001, "after the frame");
@@ -1829,6 +1907,293 @@
   endtask
 
 
+  // STALLED FLAG CASES
+  task automatic clear_stalled();
+    axi_write(ADDR_STATUS, 32'h8, 4'b0001);
+  endtask
+
+  task automatic stalled_check(bit expected, string when);
+    logic [31:0] data;
+    axi_read(ADDR_STATUS, data);
+    if (data[STATUS_STALLED] !== expected)
+      fail($sformatf("stalled %s is %b, expected %b", when, data[STATUS_STALLED], expected));
+  endtask
+
+  function automatic string phase_name(bit closing_on_axi);
+    if (closing_on_axi)
+      return "on an axi_clk edge";
+    return "between axi_clk edges";
+  endfunction
+
+  task automatic make_stall();
+    int guard;
+    guard = 0;
+    stall_placed = 1'b0;
+    while (!stall_placed) begin
+      stall_target = edge_count + 2;
+      wait_cycles(2);
+      guard++;
+      if (guard > 500)
+        stop_run("watchdog: out_valid never high for a stall cycle");
+    end
+    stall_target = -1;
+    wait_cycles(8);
+  endtask
+
+  // A failed attempt may still have set the flag.
+  task automatic retry_cleanup(int attempt);
+    stall_target = -1;
+    wait_cycles(8);
+    if (stalled_flag.value() != 0)
+      clear_stalled();
+    wait_cycles(1 + attempt % 3);
+  endtask
+
+  // A read accepted at the set edge returns the old value and the next read the new one.
+  task automatic stall_against_read(bit closing_on_axi);
+    longint read_edge;
+    longint closing_edge;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      wait_axi_drive_point();
+      read_edge = edge_count + 2 + 2 * axi_usual_latency;
+      closing_edge = read_edge - (closing_on_axi ? 2 : 3);
+      stall_placed = 1'b0;
+      stall_target = closing_edge;
+      wait_cycles(2);
+      start_read(ADDR_STATUS);
+      wait_read_done();
+      if (stall_placed && ar_accept_edge == read_edge) begin
+        stall_target = -1;
+        $display("STALLED stall closing at edge %0d (%s), read accepted at %0d returned %h",
+                 closing_edge, phase_name(closing_on_axi), read_edge, r_data);
+        if (r_data[STATUS_STALLED] !== 1'b0)
+          fail($sformatf("stalled read as 1 at the edge that sets it (stall closing at %0d)",
+                         closing_edge));
+        stalled_check(1'b1, "at the read after the set edge");
+        return;
+      end
+      retry_cleanup(attempt);
+    end
+    fail("no stall cycle could be placed against a STATUS read");
+  endtask
+
+  // A clear accepted at the set edge loses, and one accepted an axi_clk cycle later wins.
+  task automatic stall_against_clear(bit closing_on_axi, bit same_edge);
+    longint write_edge;
+    longint closing_edge;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      wait_axi_drive_point();
+      write_edge = edge_count + 2 + 2 * axi_usual_latency;
+      closing_edge = write_edge - (closing_on_axi ? 2 : 3) - (same_edge ? 0 : 2);
+      stall_placed = 1'b0;
+      stall_target = closing_edge;
+      wait_cycles(2);
+      start_write(ADDR_STATUS, 32'h8, 4'b0001);
+      wait_write_done();
+      if (stall_placed && aw_accept_edge == write_edge) begin
+        stall_target = -1;
+        stalled_check(same_edge, $sformatf("after a stall closing at %0d and a clear at %0d",
+                                           closing_edge, write_edge));
+        return;
+      end
+      retry_cleanup(attempt);
+    end
+    fail("no stall cycle could be placed against a STATUS clear");
+  endtask
+
+  // A stall that sets the flag after a read and before the following clear is wiped.
+  task automatic stall_between_read_and_clear();
+    logic [31:0] read_data;
+    longint      read_edge;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      wait_axi_drive_point();
+      read_edge = edge_count + 2 * axi_usual_latency;
+      start_read(ADDR_STATUS);
+      stall_placed = 1'b0;
+      stall_target = read_edge;
+      wait_cycles(4);
+      start_write(ADDR_STATUS, 32'h8, 4'b0001);
+      wait_read_done();
+      read_data = r_data;
+      wait_write_done();
+      if (stall_placed && ar_accept_edge == read_edge && aw_accept_edge == read_edge + 4) begin
+        stall_target = -1;
+        if (read_data[STATUS_STALLED] !== 1'b0)
+          fail("stalled set before the read of the read-then-clear case");
+        stalled_check(1'b0, "after a stall between a read and the clear");
+        return;
+      end
+      retry_cleanup(attempt);
+    end
+    fail("no stall cycle could be placed between a STATUS read and a clear");
+  endtask
+
+  // The core logic resets at the third edge after core_rst_n is sampled low. A stall cycle
+  // closing one edge before that sets the flag only when it closes on an axi_clk edge,
+  // because the other phase needs the hold register after its reset. Both cells of a beat
+  // leave 21 and 22 cycles after it is taken, which places the stall.
+  task automatic stall_into_core_reset(bit closing_on_axi);
+    longint closing_edge;
+    for (int attempt = 0; attempt < 10; attempt++) begin
+      if (stalled_flag.value() != 0)
+        clear_stalled();
+      if (!feed_on) begin
+        feed_next = 0;
+        feed_on = 1'b1;
+      end
+      do
+        step();
+      while (!(cur_fire && cur_index > 0));
+      closing_edge = edge_count + 21;
+      if (is_axi_edge(closing_edge) != closing_on_axi)
+        closing_edge++;
+      stall_placed = 1'b0;
+      stall_target = closing_edge;
+      while (edge_count < closing_edge - 2)
+        step();
+      feed_on = 1'b0;
+      core_reset();
+      stall_target = -1;
+      if (stall_placed) begin
+        $display("STALLED stall closing at edge %0d (%s), core reset sampled at %0d",
+                 closing_edge, phase_name(closing_on_axi), core_reset_assert);
+        stalled_check(closing_on_axi, "after a stall one edge before the core logic resets");
+        return;
+      end
+    end
+    fail("no stall cycle could be placed at a core reset");
+  endtask
+
+  // out_ready is low from before the AXI logic enters reset to the cycle closing low_until
+  // edges after the port samples s_axi_aresetn high, then one stall cycle may close at
+  // single edges after it. The read starts in the first cycle after the reset.
+  task automatic stall_across_axi_reset(int low_until, int single, bit kept);
+    longint release_edge;
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      wait_axi_drive_point();
+      release_edge = edge_count + 10;
+      ready_low_first = edge_count + 2;
+      ready_low_last = release_edge + low_until;
+      stall_placed = (single < 0);
+      stall_target = (single < 0) ? -1 : release_edge + single;
+      axi_reset();
+      if (axi_reset_release != release_edge)
+        fail($sformatf("AXI reset released at %0d, planned for %0d", axi_reset_release, release_edge));
+      start_read(ADDR_STATUS);
+      wait_read_done();
+      ready_low_first = -1;
+      ready_low_last = -1;
+      if (stall_placed) begin
+        stall_target = -1;
+        $display("STALLED AXI reset released at %0d, out_ready low to %0d, stall at %0d: read %h",
+                 release_edge, release_edge + low_until, single < 0 ? -1 : release_edge + single,
+                 r_data);
+        if (r_data[STATUS_STALLED] !== kept)
+          fail($sformatf("stalled %b after an AXI reset with out_ready low to release + %0d and a stall at release + %0d, expected %b",
+                         r_data[STATUS_STALLED], low_until, single, kept));
+        if (kept)
+          clear_stalled();
+        return;
+      end
+      retry_cleanup(attempt);
+    end
+    fail("no stall cycle could be placed after an AXI reset");
+  endtask
+
+  // Revision 1 STATUS bit 3: exact set edges in mid-traffic, clears, and both resets.
+  task automatic test_stalled();
+    logic [31:0] data;
+    watchdog_edges = 60000;
+    power_up();
+    stalled_flag.exact = 1'b1;
+    axi_read(ADDR_ID, data);
+    if (data !== {24'h5BFA01, 4'h1, 4'(LANES)})
+      fail($sformatf("ID is %h, expected revision 1 with %0d lanes", data, LANES));
+
+    // Bits 0 to 2 set, for the writes below
+    axi_write(ADDR_GRID, 32'h0000_0000);
+    set_frame(70, 1, 1);
+    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
+    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b0));
+    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b0, bad_sync()));
+    wait_idle();
+    status_check(3'b111, "after a frame, an extra tile and a dropped tile");
+
+    // Traffic at full rate from here on
+    axi_write(ADDR_GRID, 32'h0000_0F0F);
+    set_frame(71, 16, 16);
+    feed_next = 0;
+    feed_on = 1'b1;
+    wait_cycles(300);
+
+    // Set edges
+    stall_against_read(1'b1);
+    stalled_check(1'b1, "at a second read");
+    stalled_check(1'b1, "at a third read");
+
+    // Clears
+    axi_write(ADDR_STATUS, 32'h8, 4'b1110);
+    stalled_check(1'b1, "after a write of 8 with byte 0 masked");
+    axi_write(ADDR_STATUS, 32'h7);
+    axi_read(ADDR_STATUS, data);
+    if (data[3:0] !== 4'b1000)
+      fail($sformatf("STATUS after a write of 7 is %h, expected 8", data));
+    clear_stalled();
+    stalled_check(1'b0, "after a write of 8");
+
+    stall_against_read(1'b0);
+    clear_stalled();
+    stalled_check(1'b0, "after a second write of 8");
+
+    // Set against clear
+    stall_against_clear(1'b1, 1'b1);
+    clear_stalled();
+    stall_against_clear(1'b0, 1'b1);
+    clear_stalled();
+    stall_against_clear(1'b1, 1'b0);
+    stall_against_clear(1'b0, 1'b0);
+    stall_between_read_and_clear();
+
+    // Core reset keeps the flag; an access in the first cycle the readies may rise
+    make_stall();
+    feed_on = 1'b0;
+    core_reset_begin();
+    wait_cycles(8);
+    core_reset_end();
+    while (edge_count < axi_block_until)
+      step();
+    core_in_reset = 1'b0;
+    start_read(ADDR_STATUS);
+    wait_read_done();
+    if (r_data[STATUS_STALLED] !== 1'b1)
+      fail("stalled lost over a core reset");
+    stall_into_core_reset(1'b1);
+    stall_into_core_reset(1'b0);
+    feed_next = 0;
+    feed_on = 1'b1;
+    wait_cycles(300);
+
+    // AXI reset clears the flag; an access in the first cycle after it
+    make_stall();
+    stalled_check(1'b1, "before the AXI reset");
+    axi_reset();
+    start_read(ADDR_STATUS);
+    wait_read_done();
+    if (r_data[STATUS_STALLED] !== 1'b0)
+      fail("stalled kept over an AXI reset");
+
+    // Stall cycles at the AXI reset's entry, inside it and at its exit
+    stall_across_axi_reset(2, -1, 1'b0);
+    stall_across_axi_reset(1, 2, 1'b0);
+    stall_across_axi_reset(0, 3, 1'b1);
+    stall_across_axi_reset(2, 4, 1'b1);
+
+    feed_on = 1'b0;
+    wait_idle();
+    axi_read(ADDR_STATUS, data);
+  endtask
+
+
   // MAIN
   initial begin : main
     real period_ns;
