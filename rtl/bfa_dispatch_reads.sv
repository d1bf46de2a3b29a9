// Window read sequencer: quad reads of the embedding ring and their window write enables.
module bfa_dispatch_reads (
  input  logic         core_clk,
  input  logic         rst_n,

  // Beat jobs
  input  logic         job_offer,             // a slot is offered: load the job of its beat
  input  logic         job_take,
  input  logic         job_turn,              // turn buffer row, else staging pair
  input  logic [7:0]   job_addr,
  input  logic         job_pair,              // staging pair index
  input  logic         job_turn_row,
  input  logic         job_odd,               // strip runs from x = 15 down

  // Next tile
  input  logic         win_request,           // next tile's first window
  input  logic         pair_request,          // next tile's first staging pair
  input  logic         region_ok,
  input  logic [7:0]   next_base,
  input  logic [7:0]   next_pair_addr,
  output logic         win_ready,             // first window far enough for the tile's first beat

  output logic         emb_rd_valid,
  output logic [7:0]   emb_rd_addr,

  output logic         fill_active,
  output logic [17:0]  fill_en,
  output logic [7:0]   stage_en,
  output logic [9:0]   turn_en,
  output logic         turn_odd
);

  localparam logic [1:0] KIND_PAIR = 2'd0;
  localparam logic [1:0] KIND_TURN = 2'd1;
  localparam logic [1:0] KIND_WIN  = 2'd2;

  // PENDING JOBS
  logic       job_pend;
  logic       job_turn_q;
  logic [7:0] job_addr_q;
  logic       job_pair_q;
  logic       job_turn_row_q;
  logic       job_odd_q;
  logic       win_pend;
  logic       pair_pend;

  // REQUEST REGISTER
  logic       req_valid;
  logic       req_more;                      // the job has reads after this one
  logic [3:0] req_left;
  logic [7:0] req_addr;
  logic [7:0] req_step;
  logic [1:0] req_kind;
  logic [1:0] req_row;                       // quad row, staging offset or turn row
  logic [1:0] req_col;                       // quad column within the job
  logic       req_pair;
  logic       req_odd;

  logic start_win;
  logic start_pair;
  logic start_job;

  assign start_win  = !req_more && win_pend && region_ok;
  assign start_pair = !req_more && !start_win && pair_pend && region_ok;
  assign start_job  = !req_more && !start_win && !start_pair && job_pend;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      job_pend <= 1'b0;
    end else if (job_take) begin
      job_pend <= 1'b1;
    end else if (start_job) begin
      job_pend <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (job_offer) begin
      job_turn_q     <= job_turn;
      job_addr_q     <= job_addr;
      job_pair_q     <= job_pair;
      job_turn_row_q <= job_turn_row;
      job_odd_q      <= job_odd;
    end
  end

  // The first tile after reset needs its window like any other.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      win_pend  <= 1'b1;
      pair_pend <= 1'b1;
    end else begin
      if (win_request) begin
        win_pend <= 1'b1;
      end else if (start_win) begin
        win_pend <= 1'b0;
      end
      if (pair_request) begin
        pair_pend <= 1'b1;
      end else if (start_pair) begin
        pair_pend <= 1'b0;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      req_more  <= 1'b0;
    end else begin
      req_valid <= req_more || start_win || start_pair || start_job;
      req_more  <= req_more ? (req_left != 4'd1) : (start_win || start_pair || start_job);
    end
  end

  // Window reads run along a quad row and step 9 to the next one.
  always_ff @(posedge core_clk) begin
    if (req_more) begin
      req_addr <= req_addr + req_step;
      req_left <= req_left - 4'd1;
      case (req_kind)
        KIND_PAIR: begin
          req_row <= req_row + 2'd1;
        end
        KIND_TURN: begin
          req_col <= req_col + 2'd1;
        end
        default: begin
          req_step <= (req_col == 2'd1) ? 8'd9 : 8'd1;
          req_row  <= (req_col == 2'd2) ? req_row + 2'd1 : req_row;
          req_col  <= (req_col == 2'd2) ? 2'd0 : req_col + 2'd1;
        end
      endcase
    end else if (start_win) begin
      req_addr <= next_base;
      req_left <= 4'd11;
      req_step <= 8'd1;
      req_kind <= KIND_WIN;
      req_row  <= 2'd0;
      req_col  <= 2'd0;
    end else if (start_pair) begin
      req_addr <= next_pair_addr;
      req_left <= 4'd3;
      req_step <= 8'd11;
      req_kind <= KIND_PAIR;
      req_row  <= 2'd0;
      req_col  <= 2'd0;
      req_pair <= 1'b0;
    end else if (start_job) begin
      req_addr <= job_addr_q;
      req_left <= job_turn_q ? 4'd2 : 4'd3;
      req_step <= job_turn_q ? 8'd1 : 8'd11;
      req_kind <= job_turn_q ? KIND_TURN : KIND_PAIR;
      req_row  <= {1'b0, job_turn_q && job_turn_row_q};
      req_col  <= 2'd0;
      req_pair <= job_pair_q;
      req_odd  <= job_odd_q;
    end
  end

  assign emb_rd_valid = req_valid;
  assign emb_rd_addr  = req_addr;

  // FIRST WINDOW PROGRESS
  // Window reads run back to back, so read 9 is one cycle behind read 8.
  logic [3:0] win_count;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      win_count <= 4'd0;
      win_ready <= 1'b0;
    end else if (win_request) begin
      win_count <= 4'd0;
      win_ready <= 1'b0;
    end else if (req_valid && req_kind == KIND_WIN) begin
      win_count <= win_count + 4'd1;
      win_ready <= win_ready || (win_count == 4'd8);
    end
  end

  // RETURN TAGS
  logic [1:0] tag_valid;
  logic [1:0] tag_kind [2];
  logic [1:0] tag_row  [2];
  logic [1:0] tag_col  [2];
  logic       tag_pair [2];
  logic       tag_odd  [2];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], req_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    tag_kind[0] <= req_kind;
    tag_row[0]  <= req_row;
    tag_col[0]  <= req_col;
    tag_pair[0] <= req_pair;
    tag_odd[0]  <= req_odd;
    tag_kind[1] <= tag_kind[0];
    tag_row[1]  <= tag_row[0];
    tag_col[1]  <= tag_col[0];
    tag_pair[1] <= tag_pair[0];
    tag_odd[1]  <= tag_odd[0];
  end

  // WRITE ENABLES FOR THE DATA CYCLE
  logic        back_win;
  logic        back_pair;
  logic        back_turn;
  logic [5:0]  back_rows;
  logic [17:0] fill_en_d;
  logic [7:0]  stage_en_d;
  logic [9:0]  turn_en_d;

  assign back_win  = tag_valid[1] && tag_kind[1] == KIND_WIN;
  assign back_pair = tag_valid[1] && tag_kind[1] == KIND_PAIR;
  assign back_turn = tag_valid[1] && tag_kind[1] == KIND_TURN;

  // Quad row q holds window rows 2q-1 and 2q.
  always_comb begin
    for (int a = 0; a < 6; a++) begin
      back_rows[a] = (tag_row[1] == 2'((a + 1) / 2));
    end
  end

  always_comb begin
    for (int a = 0; a < 6; a++) begin
      for (int g = 0; g < 3; g++) begin
        fill_en_d[3*a + g] = back_win && back_rows[a] && (tag_col[1] == 2'(g));
      end
    end
    for (int p = 0; p < 2; p++) begin
      for (int q = 0; q < 4; q++) begin
        stage_en_d[4*p + q] = back_pair && (tag_pair[1] == 1'(p)) && (tag_row[1] == 2'(q));
      end
    end
    // Quad j holds turn columns 2j and 2j+1 at an even strip's end, 2j-1 and 2j at an odd one's.
    for (int t = 0; t < 2; t++) begin
      for (int c = 0; c < 5; c++) begin
        turn_en_d[5*t + c] = back_turn && (tag_row[1] == 2'(t))
                             && (tag_col[1] == (tag_odd[1] ? 2'((c + 1) / 2) : 2'(c / 2)));
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_active <= 1'b0;
      fill_en     <= '0;
      stage_en    <= '0;
      turn_en     <= '0;
    end else begin
      fill_active <= back_win;
      fill_en     <= fill_en_d;
      stage_en    <= stage_en_d;
      turn_en     <= turn_en_d;
    end
  end

  always_ff @(posedge core_clk) begin
    turn_odd <= tag_odd[1];
  end

endmodule
