// Current stream dispatcher: headers, beat sequence, window reads, lane feed and slot schedule.
module bfa_dispatch #(
  parameter int LANES = 2
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  input  logic                 cur_valid,
  input  logic [127:0]         cur_data,
  output logic                 cur_ready,

  input  logic                 enable,
  input  logic [3:0]           cfg_tiles_x_m1,
  input  logic [3:0]           cfg_tiles_y_m1,
  input  logic [2:0]           regions_loaded,

  output logic                 emb_rd_valid,
  output logic [7:0]           emb_rd_addr,
  input  logic [255:0]         emb_rd_data,

  output logic [LANES-1:0]     lane_cell_valid,
  output logic [LANES*64-1:0]  lane_cell_emb,
  output logic [LANES*32-1:0]  lane_cell_tag,
  output logic [LANES*320-1:0] lane_win_row,

  input  logic                 out_fire,
  output logic                 ev_sync_error,
  output logic                 ev_overrun
);

  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    bfa_lanes_value_not_supported u_lanes_value_not_supported ();
  end

  localparam int          PERIOD    = (LANES == 1) ? 10 : (LANES == 2) ? 5 : 4;
  localparam logic [3:0]  GAP_START = 4'(PERIOD - 2);
  localparam logic [15:0] SYNC_WORD = 16'hBFA5;

  // STREAM HANDSHAKE
  logic hdr_expected;
  logic ready_cell;                         // copy of cur_ready for a cell slot
  logic ready_shift;                        // cell slot that moves the window
  logic take;
  logic hdr_take;
  logic cell_take;
  logic shift_take;
  logic taken;                              // a cell beat was taken at the last edge

  assign take       = cur_valid && cur_ready;
  assign hdr_take   = take && hdr_expected;
  assign cell_take  = cur_valid && ready_cell;
  assign shift_take = cur_valid && ready_shift;

  // Only the slot registers, the input register, the window shift and the job and window
  // requests see cur_valid at once; the rest of the beat state follows one edge later.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= cell_take;
    end
  end

  // BEAT POSITION
  logic [6:0] beat;                         // next cell beat of the tile
  logic [3:0] beat_pos;
  logic [2:0] beat_strip;
  logic [1:0] beat_pos_m1;                  // low bits of the position less one
  logic       tile_first_beat;
  logic       tile_last_beat;

  assign beat_pos        = beat[3:0];
  assign beat_strip      = beat[6:4];
  assign beat_pos_m1     = beat_pos[1:0] - 2'd1;
  assign tile_first_beat = (beat == 7'd0);
  assign tile_last_beat  = (beat == 7'd127);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat <= 7'd0;
    end else if (taken) begin
      beat <= beat + 7'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hdr_expected <= 1'b1;
    end else if (hdr_take) begin
      hdr_expected <= 1'b0;
    end else if (cell_take && tile_last_beat) begin
      hdr_expected <= 1'b1;
    end
  end

  // HEADER FIELDS
  logic       hdr_seen;
  logic       hdr_sync_ok;
  logic       hdr_first;
  logic [2:0] hdr_efx;
  logic [2:0] hdr_efy;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hdr_seen <= 1'b0;
    end else begin
      hdr_seen <= hdr_take;
    end
  end

  // Ef is E modulo 8 read as a signed 3-bit value. The fields load in every cycle that offers
  // a header, and the last load is the one that takes it.
  always_ff @(posedge core_clk) begin
    if (cur_ready && hdr_expected) begin
      hdr_sync_ok <= (cur_data[127:112] == SYNC_WORD);
      hdr_first   <= cur_data[48];
      hdr_efx     <= cur_data[2:0];
      hdr_efy     <= cur_data[18:16];
    end
  end

  // FRAME COUNT
  logic [3:0] frame_tiles_x_m1;             // shadow configuration
  logic [3:0] frame_tiles_y_m1;
  logic [3:0] frame_col;
  logic [3:0] frame_row;
  logic       frame_open;                   // last tile header of the frame not yet seen
  logic       frame_start;
  logic       row_end;
  logic [3:0] next_col;
  logic [3:0] next_row;
  logic       next_closes;                  // the tile after the current one is the frame's last
  logic       tile_is_last;
  logic       tile_overrun;

  assign frame_start = hdr_sync_ok && hdr_first;
  assign row_end     = (frame_col == frame_tiles_x_m1);
  assign next_col    = row_end ? 4'd0 : frame_col + 4'd1;
  assign next_row    = row_end ? frame_row + 4'd1 : frame_row;

  always_comb begin
    if (frame_start) begin
      tile_is_last = (cfg_tiles_x_m1 == 4'd0) && (cfg_tiles_y_m1 == 4'd0);
      tile_overrun = frame_open;
    end else if (frame_open) begin
      tile_is_last = next_closes;
      tile_overrun = 1'b0;
    end else begin
      tile_is_last = 1'b0;
      tile_overrun = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_tiles_x_m1 <= 4'd0;
      frame_tiles_y_m1 <= 4'd0;
      frame_col        <= 4'd0;
      frame_row        <= 4'd0;
      frame_open       <= 1'b0;
    end else if (hdr_seen) begin
      if (frame_start) begin
        frame_tiles_x_m1 <= cfg_tiles_x_m1;
        frame_tiles_y_m1 <= cfg_tiles_y_m1;
        frame_col        <= 4'd0;
        frame_row        <= 4'd0;
      end else if (frame_open) begin
        frame_col        <= next_col;
        frame_row        <= next_row;
      end
      frame_open <= (frame_start || frame_open) && !tile_is_last;
    end
  end

  // Headers are at least 129 cycles apart, so this settles long before it is used.
  always_ff @(posedge core_clk) begin
    next_closes <= (next_col == frame_tiles_x_m1) && (next_row == frame_tiles_y_m1);
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ev_sync_error <= 1'b0;
      ev_overrun    <= 1'b0;
    end else begin
      ev_sync_error <= hdr_seen && !hdr_sync_ok;
      ev_overrun    <= hdr_seen && tile_overrun;
    end
  end

  // NEXT TILE FIELDS
  logic       next_drop;
  logic       next_last;
  logic [2:0] next_efx;
  logic [2:0] next_efy;

  // A dropped tile runs with an ego offset of zero.
  always_ff @(posedge core_clk) begin
    if (hdr_seen) begin
      next_drop <= !hdr_sync_ok;
      next_last <= tile_is_last;
      next_efx  <= hdr_sync_ok ? hdr_efx : 3'd0;
      next_efy  <= hdr_sync_ok ? hdr_efy : 3'd0;
    end
  end

  // TILE SEQUENCE AND RING BASE
  logic [2:0] next_tile;                    // tile whose window is read next, mod 8
  logic [7:0] next_base;                    // its ring base, 121 k mod 256
  logic [7:0] next_pair_addr;               // its first staging pair, quad column 3
  logic       tile_step;
  logic [2:0] region_lead;
  logic       region_ok;                    // region of the next tile fully written

  assign tile_step   = taken && beat == 7'd126;
  assign region_lead = regions_loaded - (next_tile + {2'd0, tile_step});

  // The count may lag one cycle behind the loader, which only delays a read.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      region_ok <= 1'b0;
    end else begin
      region_ok <= (region_lead != 3'd0) && !region_lead[2];
    end
  end

  // Reads move on to the next tile after the last beat that needs staging pair 0.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_tile      <= 3'd0;
      next_base      <= 8'd0;
      next_pair_addr <= 8'd3;
    end else if (tile_step) begin
      next_tile      <= next_tile + 3'd1;
      next_base      <= next_base + 8'd121;
      next_pair_addr <= next_base + 8'd124;
    end
  end

  // TILE AND BEAT REGISTERS
  logic       tile_drop;
  logic       tile_last;
  logic [2:0] tile_efx;
  logic [2:0] tile_efy;
  logic [7:0] tile_base;
  logic [7:0] strip_base;                   // ring base plus 11 r
  logic [3:0] cell_x;
  logic [2:0] cell_strip;
  logic       cell_last;

  // Tile and beat registers load whenever a slot is offered; a slot that passes reloads the
  // same values, and the cells of the last beat have their tags by then.
  always_ff @(posedge core_clk) begin
    if (ready_cell && tile_first_beat) begin
      tile_drop <= next_drop;
      tile_last <= next_last;
      tile_efx  <= next_efx;
      tile_efy  <= next_efy;
      tile_base <= next_base;
    end
  end

  always_ff @(posedge core_clk) begin
    if (ready_cell) begin
      cell_x     <= beat_strip[0] ? ~beat_pos : beat_pos;
      cell_strip <= beat_strip;
      cell_last  <= tile_last_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (taken && beat_pos == 4'd0) begin
      strip_base <= tile_first_beat ? next_base : strip_base + 8'd11;
    end
  end

  // BEAT READ JOBS
  logic       job_take;
  logic       job_pair_read;
  logic       job_turn;
  logic       job_turn_row;
  logic [7:0] job_addr;
  logic [7:0] job_offset;
  logic       job_pair;

  assign job_take = cell_take && (job_pair_read || job_turn);

  if (LANES < 3) begin : g_jobs_five
    // Odd beats fetch the pair two beats ahead, beat 15 the next strip's first pair.
    // Beats 2 and 4 fetch the two new rows of the next strip into the turn buffer.
    assign job_pair_read = beat_pos[0] && !(beat_pos == 4'd15 && beat_strip == 3'd7);
    assign job_turn      = (beat_pos == 4'd2 || beat_pos == 4'd4) && beat_strip != 3'd7;
    assign job_turn_row  = (beat_pos == 4'd4);
    assign job_pair      = (beat_pos == 4'd15) ? 1'b0 : !beat_pos[1];

    // The beat is steady for two cycles before its slot, so the offset is registered.
    always_ff @(posedge core_clk) begin
      if (beat_pos == 4'd15) begin
        job_offset <= beat_strip[0] ? 8'd14 : 8'd18;
      end else if (beat_pos[0]) begin
        job_offset <= beat_strip[0] ? 8'd6 - 8'(beat_pos[3:1]) : 8'd4 + 8'(beat_pos[3:1]);
      end else if (beat_pos == 4'd2) begin
        job_offset <= beat_strip[0] ? 8'd33 : 8'd41;
      end else begin
        job_offset <= beat_strip[0] ? 8'd44 : 8'd52;
      end
    end

    assign job_addr = strip_base + job_offset;
  end else begin : g_jobs_four
    logic job_from_tile;                    // pair 1 of a tile's first strip

    // At four cycles a beat the pair must be asked for one beat earlier: even beats fetch
    // the pair three beats ahead, beat 14 the next strip's first pair, and beat 0 the new
    // strip's second pair, while the strip base still points at the strip before.
    // Beats 1 and 3 fetch the turn buffer rows.
    assign job_pair_read = !beat_pos[0] && !(beat_pos == 4'd14 && beat_strip == 3'd7);
    assign job_turn      = (beat_pos == 4'd1 || beat_pos == 4'd3) && beat_strip != 3'd7;
    assign job_turn_row  = (beat_pos == 4'd3);
    assign job_pair      = !beat_pos[1];

    always_ff @(posedge core_clk) begin
      job_from_tile <= tile_first_beat;
      if (beat_pos == 4'd0) begin
        job_offset <= tile_first_beat ? 8'd4 : (beat_strip[0] ? 8'd17 : 8'd15);
      end else if (beat_pos == 4'd14) begin
        job_offset <= beat_strip[0] ? 8'd14 : 8'd18;
      end else if (!beat_pos[0]) begin
        job_offset <= beat_strip[0] ? 8'd6 - 8'(beat_pos[3:1]) : 8'd4 + 8'(beat_pos[3:1]);
      end else if (beat_pos == 4'd1) begin
        job_offset <= beat_strip[0] ? 8'd33 : 8'd41;
      end else begin
        job_offset <= beat_strip[0] ? 8'd44 : 8'd52;
      end
    end

    assign job_addr = (job_from_tile ? next_base : strip_base) + job_offset;
  end

  // READ SEQUENCER
  logic        fill_active;
  logic [17:0] fill_en;
  logic [7:0]  stage_en;
  logic [9:0]  turn_en;
  logic        turn_odd;
  logic        win_ready;

  bfa_dispatch_reads u_reads (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .job_offer      (ready_cell),
    .job_take       (job_take),
    .job_turn       (job_turn),
    .job_addr       (job_addr),
    .job_pair       (job_pair),
    .job_turn_row   (job_turn_row),
    .job_odd        (beat_strip[0]),
    .win_request    (cell_take && tile_last_beat),
    .pair_request   (tile_step),
    .region_ok      (region_ok),
    .next_base      (next_base),
    .next_pair_addr (next_pair_addr),
    .win_ready      (win_ready),
    .emb_rd_valid   (emb_rd_valid),
    .emb_rd_addr    (emb_rd_addr),
    .fill_active    (fill_active),
    .fill_en        (fill_en),
    .stage_en       (stage_en),
    .turn_en        (turn_en),
    .turn_odd       (turn_odd)
  );


  // WINDOW CONTENTS
  logic [1:0] stage_full;
  logic       turn_full;
  logic       pair_spent;

  // A pair is spent at its second column, and pair 7 at its only one.
  assign pair_spent = !beat_pos[0] || beat_pos == 4'd15;

  for (genvar p = 0; p < 2; p++) begin : g_stage_full
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        stage_full[p] <= 1'b0;
      end else if (stage_en[4*p + 3]) begin
        stage_full[p] <= 1'b1;
      end else if (taken && beat_pos != 4'd0 && pair_spent && beat_pos_m1[1] == 1'(p)) begin
        stage_full[p] <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      turn_full <= 1'b0;
    end else if (turn_en[9]) begin
      turn_full <= 1'b1;
    end else if (taken && beat_pos == 4'd0 && !tile_first_beat) begin
      turn_full <= 1'b0;
    end
  end

  // NEXT BEAT DECODE
  // The beat count moves at a dispatch and the next slot is decided three cycles later at the
  // earliest, so registered copies serve the slot logic and the window selects.
  logic       next_first;
  logic       next_turn;                    // copy of shift_up for the slot logic
  logic       next_pair;
  logic       shift_up;
  logic       shift_left;
  logic [3:0] stage_sel;
  logic       entry_low;

  assign entry_low = (beat_pos_m1[0] == beat_strip[0]);

  always_ff @(posedge core_clk) begin
    next_first <= tile_first_beat;
    next_turn  <= (beat_pos == 4'd0);
    next_pair  <= beat_pos_m1[1];
    shift_up   <= (beat_pos == 4'd0);
    shift_left <= !beat_strip[0];
    stage_sel  <= {beat_pos_m1[1] && !entry_low, beat_pos_m1[1] && entry_low,
                   !beat_pos_m1[1] && !entry_low, !beat_pos_m1[1] && entry_low};
  end

  // The first beat may start while the last quad row of its window is still on its way:
  // row j is first read j - 1 cycles after the beat, and window read 9 lands 4 cycles later.
  logic window_ok;
  logic fill_busy;                          // first window reads still to be written

  if (LANES < 3) begin : g_fill_five
    assign fill_busy = 1'b0;
  end else begin : g_fill_four
    logic fill_wait;

    // At four cycles a beat the second beat of a tile could shift the window while the
    // last window reads are still being written, and a fill write would win over the shift.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        fill_wait <= 1'b1;
      end else if (cell_take && tile_last_beat) begin
        fill_wait <= 1'b1;
      end else if (fill_en[17]) begin
        fill_wait <= 1'b0;
      end
    end

    assign fill_busy = fill_wait;
  end

  always_comb begin
    if (next_first) begin
      window_ok = win_ready && region_ok;
    end else if (next_turn) begin
      window_ok = turn_full;
    end else begin
      window_ok = stage_full[next_pair] && !fill_busy;
    end
  end

  // CREDITS AND SLOTS
  logic       fire_q;
  logic [3:0] credits;
  logic [3:0] gap;
  logic       lanes_free;                   // a slot may follow in two cycles
  logic       slot_ok;
  logic       ready_d;
  logic       cell_ready_d;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fire_q  <= 1'b0;
      credits <= 4'd12;
    end else begin
      fire_q  <= out_fire;
      credits <= credits - (taken ? 4'd2 : 4'd0) + (fire_q ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gap        <= 4'd0;
      lanes_free <= 1'b1;
    end else if (cell_take) begin
      gap        <= GAP_START;
      lanes_free <= 1'b0;
    end else if (gap != 4'd0) begin
      gap        <= gap - 4'd1;
      lanes_free <= (gap == 4'd1);
    end
  end

  assign slot_ok      = lanes_free && (credits >= 4'd2) && window_ok;
  assign ready_d      = enable && !take && (hdr_expected || slot_ok);
  assign cell_ready_d = enable && !take && !hdr_expected && slot_ok;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cur_ready   <= 1'b0;
      ready_cell  <= 1'b0;
      ready_shift <= 1'b0;
    end else begin
      cur_ready   <= ready_d;
      ready_cell  <= cell_ready_d;
      ready_shift <= cell_ready_d && !next_first;
    end
  end

  // INPUT REGISTER
  logic         in_clk;
  logic [127:0] in_cells;

  bfa_clock_gate u_cg_in (
    .clk         (core_clk),
    .enable      (cell_take),
    .test_enable (test_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_cells <= cur_data;
  end

  // FEED SEQUENCE
  logic [5:0] feed_step;                    // one-hot window row of lane 0
  logic [5:1] feed_later;
  logic       feed_second;                  // second cell of the beat on a single lane
  logic       feed_turn;
  logic       feed_en;
  logic       cell_load;
  logic [LANES-1:0] cell_start;             // lane cell valid at the next edge
  logic [LANES-1:0] cell_second;            // lane takes the second cell of the beat
  logic [LANES*6-1:0] row_sel;
  logic [1:0] late_row;
  logic [LANES-1:0] lane_late;

  assign feed_step = {feed_later, taken};
  assign feed_turn = (LANES == 1) && !feed_second && feed_step[4];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      feed_later  <= '0;
      feed_second <= 1'b0;
    end else begin
      feed_later  <= feed_turn ? 5'b00001 : feed_step[4:0];
      feed_second <= feed_turn || (feed_second && !feed_step[5]);
    end
  end

  if (LANES == 1) begin : g_feed_one
    assign feed_en     = |feed_step;
    assign cell_load   = taken || (feed_second && feed_step[1]);
    assign cell_start  = cell_load;
    assign cell_second = feed_second;
    assign row_sel     = feed_step;
    assign late_row    = 2'b00;
    assign lane_late   = '0;
  end else if (LANES == 2) begin : g_feed_pair
    assign feed_en     = |feed_step[4:0];
    assign cell_load   = taken;
    assign cell_start  = {LANES{cell_load}};
    assign cell_second = 2'b10;
    for (genvar i = 0; i < LANES; i++) begin : g_sel
      assign row_sel[6*i +: 6] = {feed_step[4:0], 1'b0} >> (1 - i);
    end
    assign late_row    = 2'b00;
    assign lane_late   = '0;
  end else begin : g_feed_rotate
    logic [2:0] first_lane;                 // lane of the next beat's first cell
    logic [2:0] next_lane;                  // the lane after it
    logic [2:0] second_lane;                // lane of the second cell, one cycle behind
    logic [2:0] late;                       // lane reads the beat before the last shift
    logic [5:0] beat_row;                   // window row of the newest beat

    // Cells go to the lanes in turn. The second cell of a beat starts one cycle after the
    // first, so it reads row t of the window in the same cycle as the first cell, and the
    // gather sees the two cells in consecutive cycles.
    assign next_lane = {first_lane[1:0], first_lane[2]};

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        first_lane  <= 3'b001;
        second_lane <= 3'b000;
      end else begin
        if (taken) begin
          first_lane <= {first_lane[0], first_lane[2:1]};
        end
        second_lane <= taken ? next_lane : 3'b000;
      end
    end

    // A beat may follow four cycles after the one before, and then shifts the window while
    // the earlier cells still read rows 4 and 5. Those lanes are late until they take a
    // new cell, and read the rows as they were before the shift.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        late <= 3'b000;
      end else begin
        late <= (late | {3{shift_take}})
                & ~({3{cell_take}} & first_lane)
                & ~({3{taken}} & next_lane);
      end
    end

    // Rows 4 and 5 go to the late lanes while a newer beat reads its rows 0 and 1.
    assign beat_row[3:0] = feed_step[3:0];
    assign beat_row[4]   = feed_step[4] && !feed_step[0];
    assign beat_row[5]   = feed_step[5] && !feed_step[1] && !feed_step[0];

    for (genvar i = 0; i < LANES; i++) begin : g_sel
      assign row_sel[6*i +: 6] = late[i] ? 6'd0 : beat_row;
    end

    // The cell registers of all lanes load at both starts of a beat; each lane samples
    // its own only in the cycle its valid is high.
    assign feed_en     = |feed_step;
    assign cell_load   = taken || (second_lane != 3'b000);
    assign cell_start  = ({3{taken}} & first_lane) | second_lane;
    assign cell_second = second_lane;
    assign late_row    = feed_step[5:4];
    assign lane_late   = late;
  end

  // LANE CELLS
  logic cell_clk;

  bfa_clock_gate u_cg_cell (
    .clk         (core_clk),
    .enable      (cell_load),
    .test_enable (test_en),
    .gated_clk   (cell_clk)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_cell_valid <= '0;
    end else begin
      lane_cell_valid <= cell_start;
    end
  end

  for (genvar i = 0; i < LANES; i++) begin : g_cell
    logic second;
    logic [31:0] tag;

    assign second = cell_second[i];
    assign tag = {7'd0, tile_base, second && cell_last && tile_last, second && cell_last,
                  tile_drop, tile_efy, tile_efx, cell_strip, second, cell_x};

    always_ff @(posedge cell_clk) begin
      lane_cell_emb[64*i +: 64] <= second ? in_cells[127:64] : in_cells[63:0];
      lane_cell_tag[32*i +: 32] <= tag;
    end
  end

  // WINDOW STORE
  bfa_window #(
    .LANES (LANES)
  ) u_window (
    .core_clk     (core_clk),
    .test_en      (test_en),
    .rd_data      (emb_rd_data),
    .fill_active  (fill_active),
    .fill_en      (fill_en),
    .stage_en     (stage_en),
    .turn_en      (turn_en),
    .turn_odd     (turn_odd),
    .shift_take   (shift_take),
    .shift_up     (shift_up),
    .shift_left   (shift_left),
    .stage_sel    (stage_sel),
    .feed_en      (feed_en),
    .row_sel      (row_sel),
    .late_row     (late_row),
    .lane_late    (lane_late),
    .lane_win_row (lane_win_row)
  );

endmodule
