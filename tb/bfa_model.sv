`timescale 1ns/1ps

package bfa_model_pkg;

  localparam int REGION_SIDE  = 22;
  localparam int REGION_CELLS = 484;
  localparam int TILE_BEATS   = 128;
  localparam int TILE_CELLS   = 256;
  localparam logic [15:0] SYNC_WORD = 16'hBFA5;

  typedef struct packed {
    logic [255:0] feat;
    logic [15:0]  offset;
    logic [15:0]  cost;
  } out_beat_t;

  // ARITHMETIC HELPERS
  function automatic int s8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int s16(logic [15:0] value);
    return int'($signed(value));
  endfunction

  function automatic int floor_div(int numerator, int denominator);
    int quotient;
    quotient = numerator / denominator;
    if ((numerator % denominator != 0) && (numerator < 0))
      quotient = quotient - 1;
    return quotient;
  endfunction

  function automatic int clamp8(int value);
    if (value > 127)
      return 127;
    if (value < -128)
      return -128;
    return value;
  endfunction

  // EGO SPLIT
  function automatic int ego_integer(logic [15:0] ego);
    return floor_div(s16(ego) + 4, 8);
  endfunction

  function automatic int ego_fraction(logic [15:0] ego);
    return s16(ego) - 8 * ego_integer(ego);
  endfunction

  // SUBPIXEL FIT
  // Rounds 4n/d half away from zero as floor(|4n/d| + 1/2), computed on integers.
  function automatic int fit(int best, int minus, int center, int plus);
    int numerator;
    int denominator;
    int magnitude;
    int quotient;
    if (best == -2 || best == 2)
      return 0;
    numerator = plus - minus;
    denominator = 2 * center - minus - plus;
    if (denominator <= 0)
      return 0;
    magnitude = (numerator < 0) ? -numerator : numerator;
    quotient = (8 * magnitude + denominator) / (2 * denominator);
    if (quotient > 4)
      quotient = 4;
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  // STIMULUS HASH
  function automatic logic [31:0] mix(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb352d;
    value = value ^ (value >> 15);
    value = value * 32'h846ca68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [31:0] hash4(int seed, int a, int b, int c);
    logic [31:0] state;
    state = mix(32'(seed) ^ 32'h9e3779b9);
    state = mix(state + 32'(a));
    state = mix(state ^ (32'(b) * 32'h85ebca6b));
    state = mix(state + (32'(c) * 32'hc2b2ae35));
    return state;
  endfunction

  // PRIOR FRAME
  // Some cells copy a neighbour's embedding so that two window offsets score exactly alike,
  // and some carry all -128 so that a matching current cell reaches the saturating score.
  function automatic logic [63:0] base_embedding(int seed, int frame, int column, int row);
    return {hash4(seed, 4096 + frame, column, row), hash4(seed, 8192 + frame, column, row)};
  endfunction

  // Rounding patches sit at the centre of some 8x8 blocks of the prior frame. Channel 0 of
  // the centre and of its four neighbours is set so that 8|n| equals d, 3d, 5d or 7d, the
  // ties of the rounding, and channel 7 marks the centre for the current stream.
  localparam logic [7:0] PATCH_MARK = 8'h5A;

  function automatic int patch_side(int seed, int frame, int block_x, int block_y, int axis,
                                    int side);
    logic [31:0] choice;
    int          spread;
    choice = hash4(seed ^ 32'h7a7c4, frame, block_x, block_y);
    spread = 2 * (1 + 2 * int'(choice[2*axis +: 2]));
    if (choice[4 + axis])
      spread = -spread;
    if (choice[6 + axis])
      spread = 0;
    return 32 + side * spread / 2;
  endfunction

  function automatic logic [319:0] prior_cell(int seed, int frame, int width, int height,
                                              int column, int row);
    logic [319:0] entry;
    logic [31:0]  kind;
    int           offset_x;
    int           offset_y;
    entry = '0;
    if (column < 0 || row < 0 || column >= width || row >= height)
      return entry;
    for (int word = 0; word < 8; word++)
      entry[32*word +: 32] = hash4(seed, 16 * frame + word, column, row);
    kind = hash4(seed ^ 32'h51ed27, frame, column, row);
    case (kind[5:0])
      6'd0, 6'd1:
        entry[319:256] = {8{8'h80}};
      6'd2, 6'd3, 6'd4:
        entry[319:256] = base_embedding(seed, frame, (column > 0) ? column - 1 : column, row);
      6'd5, 6'd6:
        entry[319:256] = base_embedding(seed, frame, column, (row > 0) ? row - 1 : row);
      default:
        entry[319:256] = base_embedding(seed, frame, column, row);
    endcase
    if (kind[13:8] == 6'd0)
      entry[255:0] = {32{8'h80}};
    else if (kind[13:8] == 6'd1)
      entry[255:0] = {32{8'h7f}};

    offset_x = column % 8 - 4;
    offset_y = row % 8 - 4;
    if (hash4(seed ^ 32'h3c1d, frame, column / 8, row / 8) % 4 == 0
        && offset_x >= -3 && offset_x <= 3 && offset_y >= -3 && offset_y <= 3) begin
      entry[263:256] = 8'(kind[16 +: 8] % 17);
      if (offset_x == 0 && offset_y == 0) begin
        entry[263:256] = 8'd40;
        entry[319:312] = PATCH_MARK;
      end else if (offset_y == 0 && (offset_x == -1 || offset_x == 1))
        entry[263:256] = 8'(patch_side(seed, frame, column / 8, row / 8, 0, offset_x));
      else if (offset_x == 0 && (offset_y == -1 || offset_y == 1))
        entry[263:256] = 8'(patch_side(seed, frame, column / 8, row / 8, 1, offset_y));
    end
    return entry;
  endfunction

  // TILE
  class bfa_tile;
    int           id;
    int           seed;
    logic [127:0] header;
    logic [319:0] region [REGION_CELLS];
    logic [127:0] beats [TILE_BEATS];
    out_beat_t    expected [TILE_CELLS];
    bit           drop;
    bit           first;
    bit           frame_last;
    longint       region_done_edge;
    longint       first_beat_edge;

    static int    count_cells = 0;
    static int    count_ties = 0;
    static int    count_border = 0;
    static int    count_fit = 0;
    static int    count_saturated = 0;

    function new(int tile_id, int stimulus_seed);
      id = tile_id;
      seed = stimulus_seed;
      drop = 0;
      first = 0;
      frame_last = 0;
      region_done_edge = -1;
      first_beat_edge = -1;
      header = '0;
      foreach (region[i])
        region[i] = '0;
      foreach (beats[i])
        beats[i] = '0;
    endfunction

    function void set_header(int ego_x, int ego_y, int tile_x, int tile_y, bit first_tile,
                             logic [15:0] sync);
      logic [63:0] filler;
      header = '0;
      header[15:0] = 16'(ego_x);
      header[31:16] = 16'(ego_y);
      header[39:32] = 8'(tile_x);
      header[47:40] = 8'(tile_y);
      header[48] = first_tile;
      filler = {hash4(seed, id, 77, 1), hash4(seed, id, 77, 2)};
      header[111:49] = filler[62:0];
      header[127:112] = sync;
      first = first_tile;
      drop = (sync != SYNC_WORD);
    endfunction

    // Region cell (i, j) is the prior cell at the tile origin plus Ei - 3 plus (i, j).
    function void build_region(int frame, int width, int height, int tile_x, int tile_y,
                               int ego_x, int ego_y);
      int origin_x;
      int origin_y;
      origin_x = 16 * tile_x + ego_integer(16'(ego_x)) - 3;
      origin_y = 16 * tile_y + ego_integer(16'(ego_y)) - 3;
      for (int j = 0; j < REGION_SIDE; j++)
        for (int i = 0; i < REGION_SIDE; i++)
          region[REGION_SIDE*j + i] = prior_cell(seed, frame, width, height,
                                                 origin_x + i, origin_y + j);
    endfunction

    // Region beat n in quad raster order.
    function logic [319:0] region_beat(int n);
      int quad;
      int i;
      int j;
      quad = n / 4;
      i = 2 * (quad % 11) + (n % 2);
      j = 2 * (quad / 11) + ((n % 4) / 2);
      return region[REGION_SIDE*j + i];
    endfunction

    static function int beat_column(int beat);
      int strip;
      strip = beat / 16;
      return (strip % 2 == 0) ? beat % 16 : 15 - (beat % 16);
    endfunction

    static function int beat_row(int beat, int lane);
      return 2 * (beat / 16) + lane;
    endfunction

    // Current embeddings follow the prior region at a hashed shift, with noise and some
    // special cells: all zero (every offset ties), exact copies and all -128.
    function void build_current();
      for (int beat = 0; beat < TILE_BEATS; beat++)
        for (int lane = 0; lane < 2; lane++)
          beats[beat][64*lane +: 64] = current_cell(beat_column(beat), beat_row(beat, lane));
    endfunction

    // Mostly inside the window, some on its border and a few beyond it.
    static function int shift_table(logic [3:0] index);
      int table_values [16] = '{-3, -2, -2, -1, -1, -1, 0, 0, 0, 0, 1, 1, 1, 2, 2, 3};
      return table_values[index];
    endfunction

    function logic [63:0] current_cell(int x, int y);
      logic [31:0]  shape;
      logic [31:0]  noise;
      logic [63:0]  source;
      logic [63:0]  entry;
      int           shift_x;
      int           shift_y;
      shape = hash4(seed ^ 32'hc0ffee, id, x, y);
      noise = hash4(seed ^ 32'h0ddba11, id, x, y);
      shift_x = shift_table(shape[8:5]);
      shift_y = shift_table(shape[12:9]);
      source = region[REGION_SIDE*(y + 3 + shift_y) + x + 3 + shift_x][319:256];
      case (shape[4:0])
        5'd0:
          return '0;
        5'd1:
          return {8{8'h80}};
        5'd2:
          return {hash4(seed, id, x, 99 + y), hash4(seed, id, y, 98 + x)};
        5'd3:
          return source;
        default: ;
      endcase
      if (source == {8{8'h80}})
        return source;
      for (int dy = -1; dy <= 1; dy++)
        for (int dx = -1; dx <= 1; dx++)
          if (region[REGION_SIDE*(y + 3 + dy) + x + 3 + dx][319:312] == PATCH_MARK
              && shape[20:19] != 2'b00)
            return 64'h1;
      for (int c = 0; c < 8; c++)
        entry[8*c +: 8] = 8'(clamp8(s8(source[8*c +: 8]) + int'(noise[4*c +: 4]) - 8));
      return entry;
    endfunction

    // REFERENCE MODEL
    function int embedding(int i, int j, int c);
      return s8(region[REGION_SIDE*j + i][256 + 8*c +: 8]);
    endfunction

    function int feature(int i, int j, int c);
      return s8(region[REGION_SIDE*j + i][8*c +: 8]);
    endfunction

    function out_beat_t cell_result(int x, int y, logic [63:0] current, int frac_x, int frac_y);
      int        score [5][5];
      int        best;
      int        best_x;
      int        best_y;
      int        sub_x;
      int        sub_y;
      int        res_x;
      int        res_y;
      int        pos_x;
      int        pos_y;
      int        ix;
      int        iy;
      int        fx;
      int        fy;
      int        sum;
      int        cost;
      out_beat_t result;

      best = 0;
      best_x = 0;
      best_y = 0;
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++) begin
          sum = 0;
          for (int c = 0; c < 8; c++)
            sum += s8(current[8*c +: 8]) * embedding(x + 3 + dx, y + 3 + dy, c);
          score[dy+2][dx+2] = sum;
          if ((dy == -2 && dx == -2) || sum > best) begin
            best = sum;
            best_x = dx;
            best_y = dy;
          end
        end

      count_cells++;
      for (int dy = -2; dy <= 2; dy++)
        for (int dx = -2; dx <= 2; dx++)
          if (score[dy+2][dx+2] == best && (dx != best_x || dy != best_y)) begin
            count_ties++;
            dy = 3;
            break;
          end
      if (best_x == -2 || best_x == 2 || best_y == -2 || best_y == 2)
        count_border++;

      sub_x = 0;
      sub_y = 0;
      if (best_x > -2 && best_x < 2)
        sub_x = fit(best_x, score[best_y+2][best_x+1], best, score[best_y+2][best_x+3]);
      if (best_y > -2 && best_y < 2)
        sub_y = fit(best_y, score[best_y+1][best_x+2], best, score[best_y+3][best_x+2]);
      if (sub_x != 0 || sub_y != 0)
        count_fit++;
      res_x = 8 * best_x + sub_x;
      res_y = 8 * best_y + sub_y;

      pos_x = 8 * (x + 3) + frac_x + res_x;
      pos_y = 8 * (y + 3) + frac_y + res_y;
      ix = pos_x >> 3;
      iy = pos_y >> 3;
      fx = pos_x & 7;
      fy = pos_y & 7;
      for (int c = 0; c < 32; c++) begin
        sum = (8 - fx) * (8 - fy) * feature(ix, iy, c)
            + fx * (8 - fy) * feature(ix + 1, iy, c)
            + (8 - fx) * fy * feature(ix, iy + 1, c)
            + fx * fy * feature(ix + 1, iy + 1, c)
            + 32;
        result.feat[8*c +: 8] = 8'(sum >>> 6);
      end

      cost = best >>> 2;
      if (cost > 32767) begin
        cost = 32767;
        count_saturated++;
      end
      result.offset = {8'(res_y), 8'(res_x)};
      result.cost = 16'(cost);
      return result;
    endfunction

    // Output index 2 * beat + lane, lane 0 being cell (x, 2r).
    function void compute_expected();
      int frac_x;
      int frac_y;
      frac_x = ego_fraction(header[15:0]);
      frac_y = ego_fraction(header[31:16]);
      for (int beat = 0; beat < TILE_BEATS; beat++)
        for (int lane = 0; lane < 2; lane++)
          if (drop)
            expected[2*beat + lane] = {256'b0, 16'h0000, 16'h8000};
          else
            expected[2*beat + lane] = cell_result(beat_column(beat), beat_row(beat, lane),
                                                  beats[beat][64*lane +: 64], frac_x, frac_y);
    endfunction
  endclass

endpackage
