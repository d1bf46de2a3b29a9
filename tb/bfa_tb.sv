`timescale 1ns/1ps

module bfa_tb #(
  parameter int LANES = 2              // lanes of the design under test, read back from ID
);
  import bfa_model_pkg::*;

  // PORTS
  logic         core_clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         prior_valid = 1'b0;
  logic         prior_ready;
  logic [319:0] prior_data = '0;
  logic         cur_valid = 1'b0;
  logic         cur_ready;
  logic [127:0] cur_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [255:0] out_feat;
  logic [15:0]  out_offset;
  logic [15:0]  out_cost;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  soracte_bfa dut (.*);

  localparam int LATENCY_BOUND = 25;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_GRID = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_CELLS = 12'h010;
  localparam logic [11:0] ADDR_STALLS = 12'h014;
  localparam logic [31:0] ID_VALUE = {28'h5BFA010, 4'(LANES)};
  localparam int STATUS_DONE = 0;
  localparam int STATUS_SYNC = 1;
  localparam int STATUS_OVERRUN = 2;
  localparam int BLUR = 16;          // core cycles for a core event to reach STATUS
  localparam int TILE_CHANGE = 15;   // last beat of a tile to the first of the next at full rate
  localparam int REGION_WAIT = 15;   // last prior beat of a region to the tile's first cell beat
  localparam int LOADER_BEATS = 8;   // a quad being collected and one waiting for its write
  localparam int BEAT_GAP = (LANES == 3) ? 4 : 5;   // fewest cycles between two cell beats

  // RUN SETTINGS
  string  test_name = "workload";
  int     seed = 1;
  int     period_ps = 709;
  int     drive_ps = 141;
  int     sample_ps = 141;
  bit     clocks_on = 1'b0;
  longint watchdog_edges = 400000;
  int     errors = 0;

  // CLOCKS
  // axi_clk toggles at every core_clk rise, so both rise together at half the rate.
  initial begin : clock_generator
    wait (clocks_on);
    forever begin
      #(real'(period_ps - period_ps / 2) / 1000.0);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // PSEUDO-RANDOM NUMBERS
  logic [31:0] random_state = 32'h1;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // EDGE BOOKKEEPING
  longint edge_count = 0;            // last core_clk edge passed
  int     axi_parity = -1;           // edge n is an axi_clk edge when n % 2 == axi_parity
  bit     next_is_axi = 1'b0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s (edge %0d, %0t)", message, edge_count, $time);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic bit is_axi_edge(longint edge_number);
    return (edge_number % 2) == longint'(axi_parity);
  endfunction

  function automatic longint next_axi_edge_after(longint edge_number);
    return is_axi_edge(edge_number + 1) ? edge_number + 1 : edge_number + 2;
  endfunction

  // RESET STATE
  bit     checks_on = 1'b0;
  longint core_reset_assert = -1;    // first edge that samples core_rst_n low
  longint core_reset_release = -1;   // first edge that samples it high again
  longint core_flush_edge = -1;
  longint axi_block_from = -1;       // AXI readies low after this edge
  longint axi_block_until = -1;      // and may rise at this edge
  longint axi_reset_assert = -1;
  longint axi_reset_release = -1;
  bit     core_in_reset = 1'b0;
  bit     axi_in_reset = 1'b0;
  int     source_hold = 0;           // edges from the reset on at which a held beat may still move
  longint source_stop_edge = -1;     // last of them
  bit [3:0] held_beat_moved = '0;    // bit k: a held current beat moved k edges after the reset edge

  // STREAM SOURCES
  bfa_tile prior_queue[$];
  int      prior_beat = 0;
  int      prior_gap_percent = 0;
  int      prior_pause_tile = -1;
  int      prior_pause_beat = -1;
  int      prior_pause_left = 0;
  longint  prior_beats_total = 0;
  longint  prior_beats_epoch = 0;    // since the last core reset
  int      tiles_ended = 0;          // tiles whose last cell beat was taken since then
  longint  prior_lead_peak = -1000000;

  bfa_tile cur_queue[$];
  int      cur_index = -1;           // -1 header, 0 to 127 cell beats
  int      cur_gap_percent = 0;
  int      cur_hold_tile = -1;
  int      cur_hold_beat = -2;
  int      tile_change_limit = 0;    // 0 leaves the tile change unchecked
  int      cur_header_delay = 0;
  bit      first_header_waits = 1'b0;
  longint  cur_last_beat_edge = -1;
  longint  first_header_edge = -1;
  longint  last_header_edge = -1;
  int      last_header_tile = -1;
  bit      enable_model = 1'b1;
  longint  enable_off_from = -1;

  // OUTPUT SINK
  typedef struct {
    out_beat_t data;
    int        tile;
    int        tile_x;
    int        tile_y;
    int        beat;
    int        lane;
    longint    accept;
    bit        frame_end;
  } expect_t;

  expect_t expect_queue[$];
  int      out_mode = 0;             // 0 high, 1 random lows, 2 single-cycle lows
  int      out_low_percent = 0;
  int      out_period = 2;
  bit      out_force_low = 1'b0;
  longint  last_ready_low_edge = 0;
  bit      out_hold_pending = 1'b0;
  logic [287:0] out_hold_data = '0;
  longint  cells_handed = 0;
  longint  cells_total_all = 0;
  longint  stalls_counted = 0;
  longint  last_output_edge = -1;
  int      outstanding = 0;
  int      outstanding_max = 0;
  int      latency_max = -1;
  int      latency_lane_max [2] = '{-1, -1};
  string   latency_lane_where [2] = '{"", ""};
  int      latency_first_max = -1;
  string   latency_first_where = "";
  longint  latency_checked = 0;
  longint  progress_edge = 0;

  // SAMPLED HANDSHAKES
  bit prior_fire = 1'b0;
  bit cur_fire = 1'b0;
  bit out_fire = 1'b0;
  logic [287:0] out_sample = '0;

  // FRAME MODEL
  bit      frame_open = 1'b0;
  bit      frame_total_known = 1'b1;
  int      frame_count = 0;
  int      frame_total = 256;
  int      tile_serial = 0;

  // REGISTER MODEL
  bit      reg_enable = 1'b1;
  logic [3:0] reg_tiles_x_m1 = 4'hF;
  logic [3:0] reg_tiles_y_m1 = 4'hF;
  int      status_state [3] = '{0, 0, 0};    // 0, 1, or 2 for unknown
  longint  status_blur_until [3] = '{0, 0, 0};
  longint  cells_at_edge [16] = '{default: 0};
  longint  stalls_at_edge [16] = '{default: 0};
  longint  counters_blur_until = 0;

  // AXI MASTER
  bit      aw_pending = 1'b0;
  bit      aw_first_cycle = 1'b0;
  longint  aw_present_edge = -1;
  longint  aw_accept_edge = -1;
  bit      b_expected = 1'b0;
  bit      b_done = 1'b0;
  int      b_count = 0;
  int      bready_delay = 0;
  int      bready_wait = 0;
  bit      b_prev_waiting = 1'b0;
  bit      ar_pending = 1'b0;
  bit      ar_first_cycle = 1'b0;
  longint  ar_present_edge = -1;
  longint  ar_accept_edge = -1;
  bit      r_expected = 1'b0;
  bit      r_done = 1'b0;
  int      r_count = 0;
  logic [31:0] r_data = '0;
  logic [31:0] r_expect_value = '0;
  logic [31:0] r_expect_mask = '0;
  bit      r_check = 1'b1;
  longint  r_range_low = 0;
  longint  r_range_high = 0;
  bit      r_range_check = 1'b0;
  int      rready_delay = 0;
  int      rready_wait = 0;
  bit      r_prev_waiting = 1'b0;
  logic [31:0] r_prev_data = '0;
  bit      aw_fire = 1'b0;
  bit      ar_fire = 1'b0;
  bit      b_fire = 1'b0;
  bit      r_fire = 1'b0;
  int      axi_usual_latency = 0;
  longint  access_base = -1;

  // STIMULUS CONTEXT
  int      frame_number = 0;
  int      frame_width = 256;
  int      frame_height = 256;

  // CYCLE STEP
  // Inputs change a fifth of a period after the edge and outputs are read a fifth of a
  // period before the next one, so no sample depends on ordering within a time step.
  // One process does the work of every cycle; the test sequence waits for its event.
  event cycle_done;
  bit   agents_on = 1'b0;

  initial begin : agents
    wait (agents_on);
    forever begin
      #(real'(period_ps - drive_ps - sample_ps) / 1000.0);
      sample();
      @(posedge core_clk);
      edge_count++;
      #(real'(drive_ps) / 1000.0);
      update();
      -> cycle_done;
    end
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      step();
  endtask

  // SAMPLING
  function automatic void sample();
    longint next_edge;
    next_edge = edge_count + 1;
    if (axi_parity < 0)
      axi_parity = (axi_clk == 1'b0) ? int'(next_edge % 2) : int'((next_edge + 1) % 2);
    next_is_axi = is_axi_edge(next_edge);

    prior_fire = prior_valid && (prior_ready === 1'b1);
    cur_fire = cur_valid && (cur_ready === 1'b1);
    out_fire = checks_on && (out_valid === 1'b1) && out_ready;
    out_sample = {out_feat, out_offset, out_cost};
    if (!out_ready)
      last_ready_low_edge = next_edge;

    if (checks_on) begin
      if ($isunknown({prior_ready, cur_ready, out_valid}))
        fail("stream handshake output unknown");
      if (out_valid === 1'b1 && !out_ready && !core_in_reset)
        stalls_counted++;
      if (out_hold_pending && !in_core_reset_window(next_edge)) begin
        if (out_valid !== 1'b1)
          fail("out_valid dropped before the beat was taken");
        else if (out_sample !== out_hold_data)
          fail("output data changed while out_ready was low");
      end
      check_reset_outputs(next_edge);
    end
    out_hold_pending = (out_valid === 1'b1) && !out_ready;
    out_hold_data = out_sample;

    aw_fire = 1'b0;
    ar_fire = 1'b0;
    b_fire = 1'b0;
    r_fire = 1'b0;
    if (next_is_axi)
      sample_axi(next_edge);
  endfunction

  function automatic bit in_core_reset_window(longint edge_number);
    return core_reset_assert >= 0 && edge_number > core_reset_assert + 3
           && edge_number <= core_reset_release + 3;
  endfunction

  // Reset checks for the cycle that ends at edge_number.
  function automatic void check_reset_outputs(longint edge_number);
    if (core_reset_assert >= 0 && edge_number > core_reset_assert + 4
        && edge_number <= core_reset_release + 3) begin
      if (prior_ready !== 1'b0 || cur_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("stream ready or out_valid high during core reset (prior %b cur %b out %b)",
                       prior_ready, cur_ready, out_valid));
    end
    if (axi_block_from >= 0 && edge_number > axi_block_from && edge_number <= axi_block_until) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI ready high while the core is in reset");
    end
    if (axi_reset_assert >= 0 && edge_number > axi_reset_assert + 8
        && edge_number <= axi_reset_release + 4) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI ready or response valid high during AXI reset");
    end
  endfunction

  function automatic bit axi_checks_active(longint edge_number);
    if (!checks_on)
      return 1'b0;
    if (axi_reset_assert >= 0 && edge_number > axi_reset_assert && edge_number <= axi_reset_release + 8)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void sample_axi(longint next_edge);
    bit active;
    active = axi_checks_active(next_edge);
    if (active && $isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake output unknown");
    aw_fire = s_axi_awvalid && s_axi_wvalid && (s_axi_awready === 1'b1) && (s_axi_wready === 1'b1);
    ar_fire = s_axi_arvalid && (s_axi_arready === 1'b1);
    b_fire = (s_axi_bvalid === 1'b1) && s_axi_bready;
    r_fire = (s_axi_rvalid === 1'b1) && s_axi_rready;
    if (!active)
      return;
    if (s_axi_awready !== s_axi_wready)
      fail("s_axi_awready and s_axi_wready differ");
    if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
      fail("write ready without a write request");
    if (s_axi_arready === 1'b1 && !s_axi_arvalid)
      fail("read ready without a read request");
    if (aw_first_cycle && s_axi_awready === 1'b1)
      fail("write accepted in the first cycle of its request");
    if (ar_first_cycle && s_axi_arready === 1'b1)
      fail("read accepted in the first cycle of its request");
    if (s_axi_bvalid === 1'b1 && !b_expected)
      fail("write response without a write");
    if (s_axi_rvalid === 1'b1 && !r_expected)
      fail("read response without a read");
    if (b_expected && aw_accept_edge == next_edge - 2 && s_axi_bvalid !== 1'b1)
      fail("write response not given in the cycle after acceptance");
    if (r_expected && ar_accept_edge == next_edge - 2 && s_axi_rvalid !== 1'b1)
      fail("read response not given in the cycle after acceptance");
    if (b_prev_waiting && s_axi_bvalid !== 1'b1)
      fail("s_axi_bvalid dropped before s_axi_bready");
    if (r_prev_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== r_prev_data))
      fail("read response changed before s_axi_rready");
    if (s_axi_bvalid === 1'b1 && s_axi_bresp !== 2'b00)
      fail("write response not OKAY");
    if (s_axi_rvalid === 1'b1 && s_axi_rresp !== 2'b00)
      fail("read response not OKAY");
    if (aw_fire && b_expected && !b_done)
      fail("write accepted while a write response was waiting");
    if (ar_fire && r_expected && !r_done)
      fail("read accepted while a read response was waiting");
    if (aw_fire && axi_block_from >= 0 && next_edge > axi_block_from && next_edge <= axi_block_until)
      fail("write accepted while the core is in reset");
    if (ar_fire && axi_block_from >= 0 && next_edge > axi_block_from && next_edge <= axi_block_until)
      fail("read accepted while the core is in reset");
  endfunction

  // UPDATE AFTER EACH EDGE
  function automatic void update();
    if (prior_fire)
      take_prior_beat();
    if (cur_fire)
      take_cur_beat();
    if (out_fire)
      take_output();
    if (is_axi_edge(edge_count))
      update_axi();
    cells_at_edge[edge_count % 16] = cells_handed;
    stalls_at_edge[edge_count % 16] = stalls_counted;

    if (core_in_reset && source_hold > 0 && cur_fire && edge_count <= source_stop_edge) begin
      $display("RESET held current beat moved at reset edge + %0d", edge_count - core_reset_assert);
      held_beat_moved[edge_count - core_reset_assert] = 1'b1;
    end
    if (core_in_reset && source_hold > 0 && edge_count == source_stop_edge)
      abort_streams();
    if (core_reset_assert >= 0 && edge_count == core_flush_edge)
      flush_after_core_reset();

    drive_prior();
    drive_cur();
    drive_out();
    if (is_axi_edge(edge_count)) begin
      check_access_deadline();
      drive_axi();
    end

    if (prior_fire || cur_fire || out_fire || (expect_queue.size() == 0 && cur_queue.size() == 0
        && prior_queue.size() == 0) || out_force_low || core_in_reset || !reg_enable)
      progress_edge = edge_count;
    if (edge_count - progress_edge > 4000)
      stop_run("watchdog: no stream progress for 4000 cycles");
    if (edge_count > watchdog_edges)
      stop_run($sformatf("watchdog: run longer than %0d cycles", watchdog_edges));
  endfunction

  function automatic void stop_run(string message);
    fail(message);
    $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endfunction

  // PRIOR STREAM
  // Region k + 2 waits for the last gather of tile k, which follows the last beat of tile k.
  function automatic void take_prior_beat();
    bfa_tile tile;
    longint  lead;
    if (enable_off_from >= 0 && edge_count >= enable_off_from)
      fail("prior beat accepted with enable low");
    tile = prior_queue[0];
    prior_beats_total++;
    prior_beats_epoch++;
    lead = prior_beats_epoch - longint'(REGION_CELLS) * (tiles_ended + 2);
    if (lead > prior_lead_peak)
      prior_lead_peak = lead;
    if (lead > LOADER_BEATS)
      fail($sformatf("prior beat %0d accepted with %0d tiles ended: more than %0d beats into region %0d",
                     prior_beats_epoch, tiles_ended, LOADER_BEATS, tiles_ended + 2));
    if (prior_beat == REGION_CELLS - 1) begin
      tile.region_done_edge = edge_count;
      void'(prior_queue.pop_front());
      prior_beat = 0;
    end else
      prior_beat++;
  endfunction

  function automatic void drive_prior();
    if (prior_valid && !prior_fire)
      return;
    prior_valid = 1'b0;
    if (core_in_reset || prior_queue.size() == 0)
      return;
    if (prior_queue[0].id == prior_pause_tile && prior_beat == prior_pause_beat
        && prior_pause_left > 0) begin
      prior_pause_left--;
      return;
    end
    if (prior_gap_percent > 0 && chance(prior_gap_percent))
      return;
    prior_valid = 1'b1;
    prior_data = prior_queue[0].region_beat(prior_beat);
  endfunction

  // CURRENT STREAM
  function automatic void take_cur_beat();
    bfa_tile tile;
    expect_t entry;
    if (enable_off_from >= 0 && edge_count >= enable_off_from)
      fail("current beat accepted with enable low");
    tile = cur_queue[0];
    if (cur_index < 0) begin
      take_header(tile);
      cur_index = 0;
      return;
    end
    if (cur_index == 0) begin
      tile.first_beat_edge = edge_count;
      if (tile.region_done_edge < 0 || tile.region_done_edge >= edge_count)
        fail($sformatf("tile %0d: first cell beat accepted before its region was complete", tile.id));
      // With three lanes the tiles outrun the prior stream, and the first beat waits for its
      // region instead; it is late only when it is late against both.
      if (tile_change_limit > 0 && cur_last_beat_edge >= 0
          && edge_count - cur_last_beat_edge > tile_change_limit
          && edge_count - tile.region_done_edge > REGION_WAIT)
        fail($sformatf("tile %0d: first cell beat %0d cycles after the last beat of the tile before and %0d after its region",
                       tile.id, edge_count - cur_last_beat_edge, edge_count - tile.region_done_edge));
    end else if (edge_count - cur_last_beat_edge < BEAT_GAP)
      fail($sformatf("tile %0d beat %0d accepted %0d cycles after the previous beat", tile.id,
                     cur_index, edge_count - cur_last_beat_edge));
    cur_last_beat_edge = edge_count;
    for (int lane = 0; lane < 2; lane++) begin
      entry.data = tile.expected[2*cur_index + lane];
      entry.tile = tile.id;
      entry.tile_x = int'(tile.header[39:32]);
      entry.tile_y = int'(tile.header[47:40]);
      entry.beat = cur_index;
      entry.lane = lane;
      entry.accept = edge_count;
      entry.frame_end = tile.frame_last && cur_index == TILE_BEATS - 1 && lane == 1;
      expect_queue.push_back(entry);
    end
    outstanding += 2;
    if (outstanding > outstanding_max)
      outstanding_max = outstanding;
    if (outstanding > 12)
      fail($sformatf("%0d cells outstanding, more than the 12 queue entries", outstanding));
    if (cur_index == TILE_BEATS - 1) begin
      void'(cur_queue.pop_front());
      cur_index = -1;
      tiles_ended++;
    end else
      cur_index++;
  endfunction

  // Frame bookkeeping for the sticky status bits, following the frame rules.
  function automatic void take_header(bfa_tile tile);
    if (first_header_edge < 0)
      first_header_edge = edge_count;
    last_header_edge = edge_count;
    last_header_tile = tile.id;
    if (tile.drop) begin
      status_event(STATUS_SYNC);
      if (!frame_open)
        tile.frame_last = 1'b0;
      else begin
        if (frame_count >= frame_total)
          status_unknown(STATUS_OVERRUN);
        tile.frame_last = frame_total_known && (frame_count == frame_total - 1);
        frame_count++;
      end
    end else if (tile.header[48]) begin
      if (frame_open && frame_count < frame_total)
        status_event(STATUS_OVERRUN);
      frame_open = 1'b1;
      frame_total = (int'(reg_tiles_x_m1) + 1) * (int'(reg_tiles_y_m1) + 1);
      frame_total_known = !(axi_reset_assert >= 0 && edge_count >= axi_reset_assert - 4
                            && edge_count <= axi_reset_release + 8);
      frame_count = 1;
      tile.frame_last = frame_total_known && frame_total == 1;
    end else begin
      if (frame_open && frame_count >= frame_total)
        status_event(STATUS_OVERRUN);
      tile.frame_last = frame_open && frame_total_known && (frame_count == frame_total - 1);
      frame_count++;
    end
  endfunction

  function automatic void drive_cur();
    bfa_tile tile;
    if (cur_valid && !cur_fire)
      return;
    cur_valid = 1'b0;
    if (core_in_reset || cur_queue.size() == 0)
      return;
    tile = cur_queue[0];
    if (tile.id == cur_hold_tile && cur_index == cur_hold_beat)
      return;
    if (cur_index < 0) begin
      if (first_header_waits && tile.first && tile.region_done_edge < 0)
        return;
      if (cur_header_delay > 0) begin
        cur_header_delay--;
        return;
      end
    end
    if (cur_gap_percent > 0 && chance(cur_gap_percent))
      return;
    cur_valid = 1'b1;
    cur_data = (cur_index < 0) ? tile.header : tile.beats[cur_index];
  endfunction

  // OUTPUT STREAM
  function automatic void take_output();
    expect_t entry;
    int latency;
    string where;
    cells_handed++;
    cells_total_all++;
    last_output_edge = edge_count;
    if (expect_queue.size() == 0) begin
      fail($sformatf("output beat without a cell: feat %h offset %h cost %h", out_sample[287:32],
                     out_sample[31:16], out_sample[15:0]));
      return;
    end
    entry = expect_queue.pop_front();
    outstanding--;
    where = $sformatf("tile %0d (%0d,%0d) beat %0d lane %0d cell (%0d,%0d)", entry.tile,
                      entry.tile_x, entry.tile_y, entry.beat, entry.lane,
                      bfa_tile::beat_column(entry.beat), bfa_tile::beat_row(entry.beat, entry.lane));
    compare_output(entry, where);

    latency = int'(edge_count - entry.accept);
    if (last_ready_low_edge <= entry.accept) begin
      latency_checked++;
      if (latency > latency_max)
        latency_max = latency;
      if (latency > latency_lane_max[entry.lane]) begin
        latency_lane_max[entry.lane] = latency;
        latency_lane_where[entry.lane] = where;
      end
      if (entry.beat == 0 && entry.lane == 0 && latency > latency_first_max) begin
        latency_first_max = latency;
        latency_first_where = where;
      end
      if (latency > LATENCY_BOUND)
        fail($sformatf("latency %0d cycles above %0d at %s", latency, LATENCY_BOUND, where));
    end
    if (entry.frame_end)
      status_event(STATUS_DONE);
  endfunction

  // The offset and cost are named before the features, as a wrong offset explains the rest.
  function automatic void compare_output(expect_t entry, string where);
    logic [255:0] feat;
    string        message;
    feat = out_sample[287:32];
    message = "";
    if (out_sample[31:16] !== entry.data.offset)
      message = {message, $sformatf(" out_offset is %h, expected %h;", out_sample[31:16], entry.data.offset)};
    if (out_sample[15:0] !== entry.data.cost)
      message = {message, $sformatf(" out_cost is %h, expected %h;", out_sample[15:0], entry.data.cost)};
    for (int c = 0; c < 32; c++)
      if (feat[8*c +: 8] !== entry.data.feat[8*c +: 8]) begin
        message = {message, $sformatf(" out_feat channel %0d is %h, expected %h;", c, feat[8*c +: 8],
                                      entry.data.feat[8*c +: 8])};
        break;
      end
    if (message != "")
      fail({where, ":", message});
  endfunction

  function automatic void drive_out();
    case (out_mode)
      1: out_ready = !chance(out_low_percent);
      2: out_ready = !(chance(out_low_percent) && out_ready);
      3: out_ready = (edge_count % out_period) != 0;
      default: out_ready = 1'b1;
    endcase
    if (out_force_low)
      out_ready = 1'b0;
  endfunction

  // STATUS MODEL
  function automatic void status_event(int bit_index);
    if (axi_in_reset || (axi_reset_release >= 0 && edge_count <= axi_reset_release + 8)) begin
      status_state[bit_index] = 2;
      return;
    end
    status_blur_until[bit_index] = edge_count + BLUR;
    status_state[bit_index] = 1;
  endfunction

  function automatic void status_unknown(int bit_index);
    if (status_state[bit_index] != 1)
      status_state[bit_index] = 2;
  endfunction

  function automatic void status_clear(int bit_index);
    if (status_blur_until[bit_index] > edge_count)
      status_state[bit_index] = 2;
    else
      status_state[bit_index] = 0;
  endfunction

  // REGISTER MODEL
  function automatic void expected_read(logic [11:0] address, output logic [31:0] value,
                                        output logic [31:0] mask);
    longint count_low;
    longint count_high;
    value = '0;
    mask = '1;
    case (address[11:2])
      10'h000: value = ID_VALUE;
      10'h001: value = {31'b0, reg_enable};
      10'h002: value = {20'b0, reg_tiles_y_m1, 4'b0, reg_tiles_x_m1};
      10'h003: begin
        for (int b = 0; b < 3; b++) begin
          value[b] = (status_state[b] == 1);
          if (status_state[b] == 2 || status_blur_until[b] > edge_count)
            mask[b] = 1'b0;
        end
      end
      10'h004, 10'h005: begin
        // A read during traffic may see the count of up to three edges earlier.
        if (edge_count < counters_blur_until)
          mask = '0;
        else begin
          count_low = (address[2] == 1'b0) ? cells_at_edge[(edge_count - 4) % 16]
                                           : stalls_at_edge[(edge_count - 4) % 16];
          count_high = (address[2] == 1'b0) ? cells_at_edge[(edge_count - 1) % 16]
                                            : stalls_at_edge[(edge_count - 1) % 16];
          value = 32'(count_high);
          if (count_low != count_high) begin
            mask = '0;
            r_range_low = count_low;
            r_range_high = count_high;
            r_range_check = 1'b1;
          end
        end
      end
      default: value = '0;
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    case (address[11:2])
      10'h001:
        if (strobe[0]) begin
          if (reg_enable && !data[0])
            enable_off_from = edge_count + 3;
          if (data[0])
            enable_off_from = -1;
          reg_enable = data[0];
        end
      10'h002: begin
        if (strobe[0])
          reg_tiles_x_m1 = data[3:0];
        if (strobe[1])
          reg_tiles_y_m1 = data[11:8];
      end
      10'h003:
        if (strobe[0])
          for (int b = 0; b < 3; b++)
            if (data[b])
              status_clear(b);
      default: ;
    endcase
  endfunction

  // AXI CHANNELS
  logic [11:0] aw_address = '0;
  logic [31:0] aw_data = '0;
  logic [3:0]  aw_strobe = '0;
  logic [11:0] ar_address = '0;
  longint      ar_start_edge = -1;
  longint      aw_start_edge = -1;

  function automatic void update_axi();
    logic [31:0] value;
    logic [31:0] mask;
    if (ar_fire) begin
      ar_pending = 1'b0;
      ar_accept_edge = edge_count;
      r_range_check = 1'b0;
      expected_read(ar_address, value, mask);
      r_expect_value = value;
      r_expect_mask = mask;
      r_expected = 1'b1;
      r_done = 1'b0;
    end
    if (aw_fire) begin
      aw_pending = 1'b0;
      aw_accept_edge = edge_count;
      apply_write(aw_address, aw_data, aw_strobe);
      b_expected = 1'b1;
      b_done = 1'b0;
    end
    if (b_fire && b_expected) begin
      b_expected = 1'b0;
      b_done = 1'b1;
      b_count++;
    end
    if (r_fire && r_expected) begin
      r_expected = 1'b0;
      r_done = 1'b1;
      r_count++;
      r_data = s_axi_rdata;
      if (r_check && axi_checks_active(edge_count)) begin
        if ((s_axi_rdata & r_expect_mask) !== (r_expect_value & r_expect_mask))
          fail($sformatf("read of 0x%03h returned %h, expected %h (mask %h)", ar_address, s_axi_rdata,
                         r_expect_value, r_expect_mask));
        if (r_range_check && (longint'(s_axi_rdata) < r_range_low || longint'(s_axi_rdata) > r_range_high))
          fail($sformatf("counter 0x%03h read %0d, expected %0d to %0d", ar_address, s_axi_rdata,
                         r_range_low, r_range_high));
      end
    end
    b_prev_waiting = (s_axi_bvalid === 1'b1) && !s_axi_bready && axi_checks_active(edge_count);
    r_prev_waiting = (s_axi_rvalid === 1'b1) && !s_axi_rready && axi_checks_active(edge_count);
    r_prev_data = s_axi_rdata;
  endfunction

  function automatic void drive_axi();
    aw_first_cycle = 1'b0;
    ar_first_cycle = 1'b0;
    drive_axi_requests();

    if (s_axi_bvalid === 1'b1 && bready_wait > 0) begin
      bready_wait--;
      s_axi_bready = 1'b0;
    end else begin
      s_axi_bready = 1'b1;
      bready_wait = bready_delay;
    end
    if (s_axi_rvalid === 1'b1 && rready_wait > 0) begin
      rready_wait--;
      s_axi_rready = 1'b0;
    end else begin
      s_axi_rready = 1'b1;
      rready_wait = rready_delay;
    end
  endfunction

  function automatic void drive_axi_requests();
    if (axi_in_reset) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      return;
    end
    if (aw_pending && !s_axi_awvalid) begin
      aw_first_cycle = 1'b1;
      aw_present_edge = edge_count;
    end
    s_axi_awvalid = aw_pending;
    s_axi_wvalid = aw_pending;
    s_axi_awaddr = aw_address;
    s_axi_wdata = aw_data;
    s_axi_wstrb = aw_strobe;
    if (ar_pending && !s_axi_arvalid) begin
      ar_first_cycle = 1'b1;
      ar_present_edge = edge_count;
    end
    s_axi_arvalid = ar_pending;
    s_axi_araddr = ar_address;
  endfunction

  // A request waiting when the readies may rise again is accepted as usual.
  function automatic void check_access_deadline();
    if (access_base < 0 || edge_count < access_base + 2 * axi_usual_latency)
      return;
    if (aw_pending && aw_present_edge <= access_base && !(b_expected && !b_done))
      fail($sformatf("write waiting at edge %0d not accepted within %0d AXI cycles", access_base,
                     axi_usual_latency));
    if (ar_pending && ar_present_edge <= access_base && !(r_expected && !r_done))
      fail($sformatf("read waiting at edge %0d not accepted within %0d AXI cycles", access_base,
                     axi_usual_latency));
    access_base = -1;
  endfunction

  // AXI TRANSACTIONS
  task automatic wait_axi_drive_point();
    while (!is_axi_edge(edge_count))
      step();
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    aw_address = address;
    aw_data = data;
    aw_strobe = strobe;
    aw_pending = 1'b1;
    b_done = 1'b0;
    aw_start_edge = edge_count;
    if (is_axi_edge(edge_count))
      drive_axi_requests();
  endtask

  task automatic start_read(logic [11:0] address);
    ar_address = address;
    ar_pending = 1'b1;
    r_done = 1'b0;
    ar_start_edge = edge_count;
    if (is_axi_edge(edge_count))
      drive_axi_requests();
  endtask

  task automatic wait_write_done();
    int guard;
    guard = 0;
    while (!b_done) begin
      step();
      guard++;
      if (guard > 2000)
        stop_run("watchdog: AXI write never completed");
    end
  endtask

  task automatic wait_read_done();
    int guard;
    guard = 0;
    while (!r_done) begin
      step();
      guard++;
      if (guard > 2000)
        stop_run("watchdog: AXI read never completed");
    end
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    wait_axi_drive_point();
    start_write(address, data, strobe);
    step();
    wait_write_done();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    wait_axi_drive_point();
    start_read(address);
    step();
    wait_read_done();
    data = r_data;
  endtask

  task automatic axi_check(logic [11:0] address, logic [31:0] expected);
    logic [31:0] data;
    axi_read(address, data);
    if (data !== expected)
      fail($sformatf("read of 0x%03h returned %h, expected %h", address, data, expected));
  endtask

  task automatic status_check(logic [2:0] expected, string when);
    logic [31:0] data;
    axi_read(ADDR_STATUS, data);
    if (data !== {29'b0, expected})
      fail($sformatf("STATUS %s is %h, expected %h", when, data, expected));
  endtask

  task automatic status_clear_all();
    axi_write(ADDR_STATUS, 32'h7);
  endtask

  // STIMULUS
  function automatic void set_frame(int number, int tiles_x, int tiles_y);
    frame_number = number;
    frame_width = 16 * tiles_x;
    frame_height = 16 * tiles_y;
  endfunction

  function automatic bfa_tile make_tile(int tile_x, int tile_y, int ego_x, int ego_y, bit first,
                                        logic [15:0] sync = SYNC_WORD);
    bfa_tile tile;
    tile = new(tile_serial, seed);
    tile_serial++;
    tile.set_header(ego_x, ego_y, tile_x, tile_y, first, sync);
    tile.build_region(frame_number, frame_width, frame_height, tile_x, tile_y, ego_x, ego_y);
    tile.build_current();
    tile.compute_expected();
    return tile;
  endfunction

  function automatic void queue_tile(bfa_tile tile);
    prior_queue.push_back(tile);
    cur_queue.push_back(tile);
  endfunction

  function automatic int random_ego();
    return random_range(-44, 44);
  endfunction

  function automatic logic [15:0] bad_sync();
    logic [15:0] word;
    word = 16'(next_random());
    if (word == SYNC_WORD)
      word = ~word;
    return word;
  endfunction

  task automatic queue_frame_tiles(int tiles_x, int tiles_y, int count = -1);
    int sent;
    sent = 0;
    for (int ty = 0; ty < tiles_y; ty++)
      for (int tx = 0; tx < tiles_x; tx++)
        if (count < 0 || sent < count) begin
          queue_tile(make_tile(tx, ty, random_ego(), random_ego(), sent == 0));
          sent++;
        end
  endtask

  task automatic wait_idle(int limit = 100000);
    int guard;
    guard = 0;
    while (expect_queue.size() != 0 || cur_queue.size() != 0 || prior_queue.size() != 0
           || cur_index >= 0) begin
      step();
      guard++;
      if (guard > limit)
        stop_run("watchdog: streams did not drain");
    end
    wait_cycles(BLUR + 4);
  endtask

  function automatic bit tile_busy(bfa_tile tile);
    foreach (cur_queue[i])
      if (cur_queue[i] == tile)
        return 1'b1;
    foreach (expect_queue[i])
      if (expect_queue[i].tile == tile.id)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_tile_done(bfa_tile tile, int extra = BLUR + 4);
    int guard;
    guard = 0;
    while (tile_busy(tile)) begin
      step();
      guard++;
      if (guard > 30000)
        stop_run($sformatf("watchdog: tile %0d never finished", tile.id));
    end
    wait_cycles(extra);
  endtask

  task automatic wait_header(bfa_tile tile);
    int guard;
    guard = 0;
    while (last_header_tile != tile.id) begin
      step();
      guard++;
      if (guard > 30000)
        stop_run($sformatf("watchdog: header of tile %0d never accepted", tile.id));
    end
  endtask

  // RESETS
  task automatic core_reset_begin();
    $display("RESET core reset at edge %0d with %0d cells outstanding", edge_count + 1, outstanding);
    core_rst_n = 1'b0;
    core_reset_assert = edge_count + 1;
    core_reset_release = edge_count + 1000000;
    core_flush_edge = core_reset_assert + 4;
    axi_block_from = next_axi_edge_after(core_reset_assert);
    for (int b = 0; b < 3; b++)
      if (status_blur_until[b] > edge_count)
        status_state[b] = 2;
    axi_block_until = edge_count + 1000000;
    core_in_reset = 1'b1;
    counters_blur_until = edge_count + 1000000;
    source_stop_edge = core_reset_assert + source_hold - 1;
    if (source_hold == 0)
      abort_streams();
  endtask

  // A beat that moves between the reset edge and the abort is discarded with the cells in
  // flight, so its expected outputs go at the flush like theirs.
  function automatic void abort_streams();
    prior_valid = 1'b0;
    cur_valid = 1'b0;
    prior_queue.delete();
    cur_queue.delete();
    prior_beat = 0;
    cur_index = -1;
    prior_beats_epoch = 0;
    tiles_ended = 0;
  endfunction

  task automatic core_reset_end();
    core_rst_n = 1'b1;
    core_reset_release = edge_count + 1;
    axi_block_until = core_reset_release + 3;
    if (!is_axi_edge(axi_block_until))
      axi_block_until++;
    counters_blur_until = core_reset_release + 8;
    access_base = axi_block_until;
    if (axi_reset_release >= 0 && axi_reset_release + 6 > access_base)
      access_base = axi_reset_release + 6;
  endtask

  function automatic void flush_after_core_reset();
    expect_queue.delete();
    outstanding = 0;
    cells_handed = 0;
    stalls_counted = 0;
    for (int i = 0; i < 16; i++) begin
      cells_at_edge[i] = 0;
      stalls_at_edge[i] = 0;
    end
    frame_open = 1'b0;
    frame_count = 0;
    out_hold_pending = 1'b0;
    cur_last_beat_edge = -1;
  endfunction

  task automatic core_reset(int length = 8);
    core_reset_begin();
    wait_cycles(length);
    core_reset_end();
    wait_cycles(1);
    core_in_reset = 1'b0;
  endtask

  task automatic axi_reset_begin();
    wait_axi_drive_point();
    s_axi_aresetn = 1'b0;
    axi_reset_assert = edge_count + 2;
    axi_reset_release = edge_count + 1000000;
    axi_in_reset = 1'b1;
    aw_pending = 1'b0;
    ar_pending = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic axi_reset_end();
    s_axi_aresetn = 1'b1;
    axi_reset_release = edge_count + 2;
    axi_in_reset = 1'b0;
    b_expected = 1'b0;
    r_expected = 1'b0;
    b_prev_waiting = 1'b0;
    r_prev_waiting = 1'b0;
    reg_enable = 1'b1;
    enable_off_from = -1;
    access_base = axi_reset_release + 6;
    if (axi_block_until >= 0 && axi_block_until > access_base)
      access_base = axi_block_until;
    reg_tiles_x_m1 = 4'hF;
    reg_tiles_y_m1 = 4'hF;
    for (int b = 0; b < 3; b++) begin
      status_state[b] = 0;
      if (status_blur_until[b] >= axi_reset_assert - BLUR)
        status_state[b] = 2;
    end
  endtask

  task automatic axi_reset(int axi_cycles = 4);
    axi_reset_begin();
    wait_cycles(2 * axi_cycles);
    axi_reset_end();
  endtask

  // Power-up: both resets, then the usual AXI latency is measured on the ID register.
  task automatic power_up();
    logic [31:0] data;
    random_state = 32'(seed) * 32'h9e3779b1 + 32'h7f4a7c15;
    if (random_state == 0)
      random_state = 1;
    @(posedge core_clk);
    edge_count = 1;
    #(real'(drive_ps) / 1000.0);
    agents_on = 1'b1;
    core_rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    core_in_reset = 1'b1;
    axi_in_reset = 1'b1;
    wait_cycles(16);
    core_rst_n = 1'b1;
    wait_axi_drive_point();
    s_axi_aresetn = 1'b1;
    wait_cycles(10);
    core_in_reset = 1'b0;
    axi_in_reset = 1'b0;
    checks_on = 1'b1;
    progress_edge = edge_count;
    wait_axi_drive_point();
    start_read(ADDR_ID);
    step();
    wait_read_done();
    axi_usual_latency = int'((ar_accept_edge - ar_present_edge) / 2);
    if (r_data !== ID_VALUE)
      fail($sformatf("ID is %h, expected %h", r_data, ID_VALUE));
    if (axi_usual_latency < 1 || axi_usual_latency > 4)
      fail($sformatf("AXI read took %0d cycles to be accepted", axi_usual_latency));
  endtask

  task automatic finish_run();
    wait_idle();
    if (test_name == "workload")
      $display("FIGURE max_latency %0d", latency_max);
    $display("LATENCY worst %0d over %0d cells with out_ready held high", latency_max, latency_checked);
    $display("LATENCY lane 0 worst %0d at %s", latency_lane_max[0], latency_lane_where[0]);
    $display("LATENCY lane 1 worst %0d at %s", latency_lane_max[1], latency_lane_where[1]);
    $display("LATENCY first cell of a tile worst %0d at %s", latency_first_max, latency_first_where);
    $display("RUN %s: %0d tiles, %0d output beats, %0d prior beats, queue peak %0d, %0d cycles",
             test_name, tile_serial, cells_total_all, prior_beats_total, outstanding_max, edge_count);
    $display("LOADER peak of %0d prior beats beyond the regions of the tiles ended plus two",
             prior_lead_peak);
    $display("STIMULUS %0d cells modelled: %0d with tied best scores, %0d with a best offset on the window border, %0d with a subpixel step, %0d saturated costs",
             bfa_tile::count_cells, bfa_tile::count_ties, bfa_tile::count_border, bfa_tile::count_fit,
             bfa_tile::count_saturated);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected beats never came out", expect_queue.size()));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish(0);
  endtask

  // TESTS
  task automatic run_test();
    case (test_name)
      "workload":     test_workload();
      "backpressure": test_backpressure();
      "blips":        test_blips();
      "ego":          test_ego();
      "frames":       test_frames();
      "sync":         test_sync();
      "loader":       test_loader();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "registers":    test_registers();
      default: begin
        power_up();
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // Full 256x256 frame at full rate, region 0 complete before the first header.
  task automatic test_workload();
    int next_tile;
    int tiles;
    watchdog_edges = 200000;
    if (!$value$plusargs("tiles=%d", tiles))
      tiles = 256;
    power_up();
    first_header_waits = 1'b1;
    tile_change_limit = TILE_CHANGE;
    set_frame(1, 16, 16);
    next_tile = 0;
    while (next_tile < tiles) begin
      if (prior_queue.size() < 3) begin
        queue_tile(make_tile(next_tile % 16, next_tile / 16, random_ego(), random_ego(), next_tile == 0));
        next_tile++;
      end
      step();
    end
    wait_idle();
    $display("FIGURE frame_cycles %0d", last_output_edge - first_header_edge);
    status_check((tiles == 256) ? 3'b001 : 3'b000, "after the frame");
    axi_check(ADDR_CELLS, 32'(256 * tiles));
    axi_check(ADDR_STALLS, 32'h0);
  endtask

  // Random stalls on every stream, and the queue filled to its 12 entries twice.
  task automatic test_backpressure();
    bfa_tile tiles [6];
    watchdog_edges = 40000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0102);
    set_frame(2, 3, 2);
    for (int t = 0; t < 6; t++) begin
      tiles[t] = make_tile(t % 3, t / 3, random_ego(), random_ego(), t == 0);
      queue_tile(tiles[t]);
    end
    out_mode = 1;
    out_low_percent = 30;
    cur_gap_percent = 20;
    prior_gap_percent = 20;
    for (int phase = 0; phase < 2; phase++) begin
      wait_tile_done(tiles[2*phase], 200 + 300 * phase);
      cur_gap_percent = 0;
      out_force_low = 1'b1;
      wait_cycles(150);
      // Each beat takes two credits, so an odd count stops at 11.
      if (outstanding < 11)
        fail($sformatf("queue held %0d cells after 150 cycles of out_ready low, not 11 or 12",
                       outstanding));
      out_force_low = 1'b0;
      cur_gap_percent = 20;
    end
    wait_idle();
    out_mode = 0;
    status_check(3'b001, "after the frame");
    axi_check(ADDR_CELLS, 32'(cells_handed));
    axi_check(ADDR_STALLS, 32'(stalls_counted));
  endtask

  // Single-cycle out_ready lows, random and periodic.
  task automatic test_blips();
    watchdog_edges = 40000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0101);
    set_frame(3, 2, 2);
    queue_frame_tiles(2, 2);
    out_mode = 2;
    out_low_percent = 50;
    wait_cycles(900);
    for (int period = 2; period <= 7; period++) begin
      out_mode = 3;
      out_period = period;
      wait_cycles(250);
    end
    out_mode = 2;
    out_low_percent = 25;
    wait_idle();
    out_mode = 0;
    status_check(3'b001, "after the frame");
    axi_check(ADDR_STALLS, 32'(stalls_counted));
  endtask

  // Ego offsets at the ends of the 16-bit range and where the rounding crosses a cell.
  task automatic test_ego();
    int ego [12][2] = '{'{-32768, 0}, '{32767, 5}, '{0, -32768}, '{-3, 32767}, '{-4, -5},
                        '{-5, -4}, '{3, 4}, '{4, 3}, '{11, 12}, '{12, 11}, '{-32768, 32767},
                        '{-12, -11}};
    watchdog_edges = 40000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0203);
    set_frame(4, 4, 3);
    for (int t = 0; t < 12; t++)
      queue_tile(make_tile(t % 4, t / 4, ego[t][0], ego[t][1], t == 0));
    out_mode = 2;
    out_low_percent = 5;
    wait_idle();
    status_check(3'b001, "after the frame");
  endtask

  // Frame boundaries, shadow GRID, sticky done and overrun.
  task automatic test_frames();
    bfa_tile tile_a;
    bfa_tile tile_b;
    bfa_tile tile_c;
    bfa_tile tile_d;
    bfa_tile tile_e;
    bfa_tile tile_f;
    watchdog_edges = 40000;
    power_up();

    axi_write(ADDR_GRID, 32'h0000_0000);
    set_frame(10, 1, 1);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    wait_idle();
    status_check(3'b001, "after a 1x1 frame");
    wait_cycles(50);
    status_check(3'b001, "later, done being sticky");
    status_clear_all();
    status_check(3'b000, "after the clear");

    axi_write(ADDR_GRID, 32'h0000_0F0F);
    set_frame(11, 16, 16);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    queue_tile(make_tile(15, 0, random_ego(), random_ego(), 1'b0));
    queue_tile(make_tile(15, 15, random_ego(), random_ego(), 1'b0));
    wait_idle();
    status_check(3'b000, "in a partial 16x16 frame");

    axi_write(ADDR_GRID, 32'h0000_0001);
    set_frame(12, 2, 1);
    tile_a = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
    tile_b = make_tile(1, 0, random_ego(), random_ego(), 1'b0);
    queue_tile(tile_a);
    wait_header(tile_a);
    axi_write(ADDR_GRID, 32'h0000_0000);
    wait_idle();
    status_check(3'b100, "after a first tile that cut a partial frame");
    status_clear_all();
    queue_tile(tile_b);
    wait_idle();
    status_check(3'b001, "after a 2x1 frame with GRID written inside it");
    status_clear_all();

    // Back-to-back frames of 1, 2 and 1 tiles, then one tile too many.
    set_frame(13, 1, 1);
    tile_c = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
    set_frame(14, 2, 1);
    tile_d = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
    tile_e = make_tile(1, 0, random_ego(), random_ego(), 1'b0);
    set_frame(15, 1, 1);
    tile_f = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
    queue_tile(tile_c);
    queue_tile(tile_d);
    queue_tile(tile_e);
    queue_tile(tile_f);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b0));
    wait_header(tile_c);
    axi_write(ADDR_GRID, 32'h0000_0001);
    wait_tile_done(tile_c);
    status_check(3'b001, "after the 1x1 frame");
    status_clear_all();
    wait_header(tile_e);
    axi_write(ADDR_GRID, 32'h0000_0000);
    wait_tile_done(tile_d);
    status_check(3'b000, "after the first tile of the 2x1 frame");
    wait_tile_done(tile_e);
    status_check(3'b001, "after the 2x1 frame");
    wait_idle();
    status_check(3'b101, "after a tile beyond the frame");
  endtask

  // Dropped tiles in the middle and at the end of a frame.
  task automatic test_sync();
    watchdog_edges = 40000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0002);
    set_frame(20, 3, 1);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    queue_tile(make_tile(1, 0, random_ego(), random_ego(), 1'b1, bad_sync()));
    queue_tile(make_tile(2, 0, random_ego(), random_ego(), 1'b0));
    wait_idle();
    status_check(3'b011, "after a frame with a dropped middle tile");
    status_clear_all();

    axi_write(ADDR_GRID, 32'h0000_0001);
    set_frame(21, 2, 1);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    queue_tile(make_tile(1, 0, random_ego(), random_ego(), 1'b0, 16'hBFA4));
    wait_idle();
    status_check(3'b011, "after a frame with a dropped last tile");
    status_clear_all();

    axi_write(ADDR_GRID, 32'h0000_0000);
    set_frame(22, 1, 1);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    wait_idle();
    status_check(3'b001, "after a good frame");
  endtask

  // Prior stream paused inside a region, enable cleared inside a tile, prior stream far ahead.
  task automatic test_loader();
    bfa_tile tiles [4];
    bfa_tile lead_tiles [9];
    watchdog_edges = 40000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0101);
    set_frame(30, 2, 2);
    for (int t = 0; t < 4; t++) begin
      tiles[t] = make_tile(t % 2, t / 2, random_ego(), random_ego(), t == 0);
      queue_tile(tiles[t]);
    end
    prior_pause_tile = tiles[0].id;
    prior_pause_beat = 148;
    prior_pause_left = 200;
    wait_tile_done(tiles[0], 0);
    prior_pause_tile = tiles[2].id;
    prior_pause_beat = 148;
    prior_pause_left = 700;
    wait_header(tiles[3]);
    wait_cycles(200);
    axi_write(ADDR_CTRL, 32'h0);
    wait_cycles(150);
    axi_write(ADDR_CTRL, 32'h1);
    wait_idle();
    status_check(3'b001, "after the frame");

    // Enable low while a header is expected holds both streams.
    axi_write(ADDR_CTRL, 32'h0);
    wait_cycles(4);
    queue_frame_tiles(1, 1);
    wait_cycles(200);
    axi_write(ADDR_CTRL, 32'h1);
    wait_idle();

    // Prior stream far ahead: held before a frame, between tiles and inside a tile. The
    // first header cuts the single-tile frame above, which sets overrun.
    status_clear_all();
    axi_write(ADDR_GRID, 32'h0000_0202);
    set_frame(31, 3, 3);
    for (int t = 0; t < 9; t++) begin
      lead_tiles[t] = make_tile(t % 3, t / 3, random_ego(), random_ego(), t == 0);
      queue_tile(lead_tiles[t]);
    end
    hold_current(lead_tiles[0], -1, 1500);
    hold_current(lead_tiles[2], -1, 1500);
    hold_current(lead_tiles[4], 70, 1500);
    hold_current(lead_tiles[5], 0, 1500);
    wait_idle();
    status_check(3'b101, "after the frame with the prior stream ahead");
  endtask

  // The current stream waits at a beat while the prior stream is offered without a pause.
  // The loader then takes every region it has room for and no more than its quad buffers
  // of the next one.
  task automatic hold_current(bfa_tile tile, int beat, int cycles);
    longint allowed;
    int     guard;
    cur_hold_tile = tile.id;
    cur_hold_beat = beat;
    guard = 0;
    while (!(cur_queue.size() != 0 && cur_queue[0] == tile && cur_index == beat && !cur_valid)) begin
      step();
      guard++;
      if (guard > 30000)
        stop_run($sformatf("watchdog: tile %0d beat %0d never reached", tile.id, beat));
    end
    wait_cycles(cycles);
    allowed = longint'(REGION_CELLS) * (tiles_ended + 2);
    $display("LOADER %0d prior beats taken with the current stream held at tile %0d beat %0d, %0d allowed",
             prior_beats_epoch, tile.id, beat, allowed);
    if (prior_queue.size() == 0)
      fail("prior stream ran dry during a hold of the current stream");
    if (prior_beats_epoch < allowed)
      fail($sformatf("loader took %0d prior beats while it had room for %0d", prior_beats_epoch, allowed));
    cur_hold_tile = -1;
    cur_hold_beat = -2;
  endtask

  // Core reset alone: random points, the cycles of an AXI transfer, out_ready low, and
  // sources that hold their beats into the reset.
  task automatic test_core_reset();
    logic [31:0] data;
    watchdog_edges = 60000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0001);
    set_frame(40, 2, 1);

    for (int i = 0; i < 3; i++) begin
      queue_frame_tiles(2, 1);
      wait_cycles(random_range(100, 1300));
      core_reset();
    end

    queue_frame_tiles(2, 1);
    wait_cycles(700);
    out_force_low = 1'b1;
    wait_cycles(60);
    if (outstanding < 11)
      fail($sformatf("queue held %0d cells before the reset, not 11 or 12", outstanding));
    core_reset();
    out_force_low = 1'b0;
    wait_cycles(20);
    axi_check(ADDR_CELLS, 32'h0);
    axi_check(ADDR_STALLS, 32'h0);

    // The reset edge walks over each cycle of a write and a read issued together.
    for (int offset = 0; offset < 10; offset++) begin
      queue_frame_tiles(2, 1);
      wait_cycles((offset % 2 == 0) ? 650 : 200);
      wait_axi_drive_point();
      start_write(ADDR_GRID, 32'h0000_0100 | offset % 2);
      start_read(ADDR_GRID);
      wait_cycles(offset);
      core_reset();
      wait_write_done();
      wait_read_done();
      axi_check(ADDR_GRID, 32'h0000_0100 | offset % 2);
      axi_write(ADDR_GRID, 32'h0000_0001);
    end

    // Sources that keep offering the beat they hold for four edges into the reset. The reset
    // edge walks over the five cycles after a cell beat, so the next beat moves at each of
    // the edges at which the tree still carries the reset. Its cells must never come out.
    source_hold = 4;
    held_beat_moved = '0;
    for (int offset = 0; offset < 5; offset++) begin
      queue_frame_tiles(2, 1);
      do
        step();
      while (!(cur_fire && cur_index == 20));
      wait_cycles(offset);
      core_reset();
    end
    source_hold = 0;
    if (!held_beat_moved[0] || !held_beat_moved[1])
      fail($sformatf("no held current beat moved at the reset edge or the one after it (%b)",
                     held_beat_moved));

    // An access in the first cycle that the readies may rise.
    queue_frame_tiles(2, 1);
    wait_cycles(100);
    core_reset_begin();
    wait_cycles(8);
    core_reset_end();
    while (edge_count < axi_block_until)
      step();
    core_in_reset = 1'b0;
    start_read(ADDR_ID);
    wait_read_done();

    status_clear_all();
    queue_frame_tiles(2, 1);
    wait_idle();
    status_check(3'b001, "after a frame following the resets");
    axi_check(ADDR_CELLS, 32'd512);
  endtask

  // AXI reset alone, then both resets together.
  task automatic test_axi_reset();
    bfa_tile tile_a;
    bfa_tile tile_b;
    watchdog_edges = 40000;
    power_up();
    axi_write(ADDR_GRID, 32'h0000_0000);
    set_frame(50, 1, 1);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    wait_idle();
    status_check(3'b001, "after a 1x1 frame");

    tile_a = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
    queue_tile(tile_a);
    wait_header(tile_a);
    wait_cycles(30);
    rready_delay = 1000;
    wait_axi_drive_point();
    start_read(ADDR_CELLS);
    wait_cycles(8);
    if (s_axi_rvalid !== 1'b1)
      fail("read response not waiting before the AXI reset");
    axi_reset();
    rready_delay = 0;
    start_read(ADDR_GRID);
    wait_read_done();
    axi_check(ADDR_CTRL, 32'h1);
    axi_check(ADDR_STATUS, 32'h0);
    wait_idle();
    status_check(3'b001, "after the frame that started before the AXI reset");
    axi_check(ADDR_CELLS, 32'(cells_handed));

    set_frame(51, 16, 16);
    tile_b = make_tile(0, 0, random_ego(), random_ego(), 1'b1);
    queue_tile(tile_b);
    wait_idle();
    status_check(3'b001, "after the first tile of a frame with the reset GRID");
    status_clear_all();
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    wait_idle();
    status_check(3'b100, "after cutting the 16x16 frame");

    // Both resets together behave as after power-up.
    queue_frame_tiles(1, 1);
    wait_cycles(400);
    wait_axi_drive_point();
    core_reset_begin();
    axi_reset_begin();
    wait_cycles(8);
    core_reset_end();
    axi_reset_end();
    step();
    core_in_reset = 1'b0;
    start_read(ADDR_ID);
    wait_read_done();
    axi_check(ADDR_CTRL, 32'h1);
    axi_check(ADDR_GRID, 32'h0F0F);
    axi_check(ADDR_STATUS, 32'h0);
    axi_check(ADDR_CELLS, 32'h0);
    axi_check(ADDR_STALLS, 32'h0);
    axi_write(ADDR_GRID, 32'h0000_0000);
    queue_frame_tiles(1, 1);
    wait_idle();
    status_check(3'b001, "after a frame following both resets");
  endtask

  // Register file: strobes, unmapped offsets, same-edge read and write, set against clear.
  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] old_status;
    logic [11:0] unmapped [7] = '{12'h018, 12'h01C, 12'h020, 12'h040, 12'h100, 12'h800, 12'hFFC};
    int          same_edge;
    int          set_survived;
    int          clear_won;
    int          distance;
    bfa_tile     tile;
    watchdog_edges = 40000;
    power_up();

    axi_check(ADDR_CTRL, 32'h1);
    axi_check(ADDR_GRID, 32'h0F0F);
    axi_check(ADDR_STATUS, 32'h0);
    axi_check(ADDR_CELLS, 32'h0);
    axi_check(ADDR_STALLS, 32'h0);
    foreach (unmapped[i]) begin
      axi_write(unmapped[i], 32'hFFFF_FFFF);
      axi_check(unmapped[i], 32'h0);
    end
    axi_check(ADDR_CTRL, 32'h1);
    axi_check(ADDR_GRID, 32'h0F0F);
    axi_check(ADDR_ID | 12'h3, ID_VALUE);

    // Byte strobes and unused bits
    axi_write(ADDR_GRID | 12'h2, 32'h0000_0305);
    axi_check(ADDR_GRID | 12'h1, 32'h0000_0305);
    axi_write(ADDR_GRID, 32'hFFFF_FFFF);
    axi_check(ADDR_GRID, 32'h0000_0F0F);
    axi_write(ADDR_GRID, 32'h0000_0000, 4'b0001);
    axi_check(ADDR_GRID, 32'h0000_0F00);
    axi_write(ADDR_GRID, 32'h0000_0000, 4'b0010);
    axi_check(ADDR_GRID, 32'h0000_0000);
    axi_write(ADDR_GRID, 32'hFFFF_FFFF, 4'b1100);
    axi_write(ADDR_GRID, 32'hFFFF_FFFF, 4'b0000);
    axi_check(ADDR_GRID, 32'h0000_0000);
    axi_write(ADDR_GRID, 32'h0000_0A03, 4'b0010);
    axi_check(ADDR_GRID, 32'h0000_0A00);
    axi_write(ADDR_CTRL, 32'h0, 4'b1110);
    axi_write(ADDR_CTRL, 32'h0, 4'b0000);
    axi_check(ADDR_CTRL, 32'h1);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFE);
    axi_check(ADDR_CTRL, 32'h0);
    axi_write(ADDR_CTRL, 32'hFFFF_FFFF);
    axi_check(ADDR_CTRL, 32'h1);

    // STATUS strobes: done, then a tile beyond the frame, then a dropped tile
    axi_write(ADDR_GRID, 32'h0000_0000);
    set_frame(60, 1, 1);
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b1));
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b0));
    queue_tile(make_tile(0, 0, random_ego(), random_ego(), 1'b0, bad_sync()));
    wait_idle();
    status_check(3'b111, "after a frame, an extra tile and a dropped tile");
    axi_write(ADDR_STATUS, 32'h7, 4'b0000);
    axi_write(ADDR_STATUS, 32'hFFFF_FF00, 4'b1110);
    status_check(3'b111, "after writes with byte 0 masked");
    axi_write(ADDR_STATUS, 32'h2, 4'b0001);
    status_check(3'b101, "after clearing sync_error");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFD, 4'b1111);
    status_check(3'b000, "after clearing the rest");
    axi_check(ADDR_CELLS, 32'(cells_handed));
    axi_check(ADDR_STALLS, 32'h0);

    // Read and write of one register at the same edge
    same_edge = 0;
    for (int i = 0; i < 4; i++) begin
      wait_axi_drive_point();
      start_write((i % 2 == 0) ? ADDR_GRID : ADDR_CTRL, (i % 2 == 0) ? 32'h0000_0102 + i : 32'(i / 2));
      start_read((i % 2 == 0) ? ADDR_GRID : ADDR_CTRL);
      step();
      wait_write_done();
      wait_read_done();
      if (ar_accept_edge == aw_accept_edge)
        same_edge++;
    end
    if (same_edge == 0)
      fail("no read and write of one register were accepted at the same edge");
    axi_write(ADDR_CTRL, 32'h1);

    // Response back-pressure: no write or read is taken while its response waits.
    bready_delay = 3;
    rready_delay = 3;
    wait_axi_drive_point();
    start_write(ADDR_GRID, 32'h0000_0304);
    start_read(ADDR_GRID);
    while (!(b_expected && r_expected))
      step();
    start_write(ADDR_GRID, 32'h0000_0506);
    start_read(ADDR_ID);
    while (aw_pending || ar_pending || !b_done || !r_done)
      step();
    bready_delay = 0;
    rready_delay = 0;
    axi_check(ADDR_GRID, 32'h0000_0506);

    // AXI requests back to back through a core reset
    axi_write(ADDR_GRID, 32'h0000_0000);
    for (int i = 0; i < 24; i++) begin
      if (i == 4) begin
        core_reset_begin();
      end
      if (i == 8)
        core_reset_end();
      if (i == 9)
        core_in_reset = 1'b0;
      if (!aw_pending && !(b_expected && !b_done))
        start_write(ADDR_CTRL, 32'h1);
      if (!ar_pending && !(r_expected && !r_done))
        start_read(ADDR_ID);
      step();
      step();
    end
    while (aw_pending || ar_pending || !b_done || !r_done)
      step();

    // Write-one-to-clear against the sync_error event: the reset-to-reset loop moves the
    // header by one core cycle at a time across the AXI write and read of STATUS.
    r_check = 1'b0;
    set_survived = -1000;
    clear_won = 1000;
    same_edge = 0;
    for (int delay = 0; delay < 16; delay++) begin
      core_reset();
      wait_cycles(6);
      axi_write(ADDR_STATUS, 32'h7);
      wait_axi_drive_point();
      cur_header_delay = delay;
      tile = make_tile(0, 0, 0, 0, 1'b1, bad_sync());
      queue_tile(tile);
      wait_cycles(10);
      start_write(ADDR_STATUS, 32'h2, 4'b0001);
      start_read(ADDR_STATUS);
      wait_write_done();
      wait_read_done();
      old_status = r_data;
      wait_header(tile);
      if (ar_accept_edge != aw_accept_edge)
        continue;
      same_edge++;
      distance = int'(aw_accept_edge - last_header_edge);
      wait_cycles(BLUR);
      axi_read(ADDR_STATUS, data);
      $display("SET-CLEAR clear %0d cycles after the header: sync_error %b before, %b after",
               distance, old_status[1], data[1]);
      if (data[1] == old_status[1])
        fail($sformatf("sync_error %b before and %b after a clear %0d cycles from the header",
                       old_status[1], data[1], distance));
      if (!old_status[1] && distance > set_survived)
        set_survived = distance;
      if (old_status[1] && distance < clear_won)
        clear_won = distance;
    end
    if (set_survived < -999 || clear_won > 999 || set_survived > clear_won)
      fail($sformatf("the sweep did not cross the event cleanly (set survived up to %0d, clear won from %0d)",
                     set_survived, clear_won));
    if (same_edge < 8)
      fail("too few sweeps with the STATUS read and write at one edge");
    core_reset();
    axi_write(ADDR_STATUS, 32'h7);
    r_check = 1'b1;
    for (int b = 0; b < 3; b++)
      status_state[b] = 0;
    wait_cycles(BLUR);
    status_check(3'b000, "after the sweep");
  endtask


  // MAIN
  initial begin : main
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      period_ps = int'(period_ns * 1000.0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    drive_ps = period_ps / 5;
    sample_ps = period_ps / 5;
    clocks_on = 1'b1;
    $display("RUN %s seed %0d period %0d ps", test_name, seed, period_ps);
    run_test();
    finish_run();
  end

endmodule
