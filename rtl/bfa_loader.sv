// Prior stream intake, quad assembly and quad writes to both rings
module bfa_loader (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_en,

  input  logic          prior_valid,
  input  logic [319:0]  prior_data,
  output logic          prior_ready,
  input  logic          enable,

  output logic          emb_wr_valid,
  output logic [7:0]    emb_wr_addr,
  output logic [255:0]  emb_wr_data,
  input  logic          emb_wr_ready,

  output logic          feat_wr_valid,
  output logic [7:0]    feat_wr_addr,
  output logic [1023:0] feat_wr_data,
  input  logic          feat_wr_ready,

  output logic [2:0]    regions_loaded,
  input  logic [2:0]    tiles_released
);

  localparam logic [6:0] LAST_QUAD = 7'd120;

  // PORT REGISTER

  logic         port_valid;
  logic [319:0] port_data;
  logic         port_clk;

  bfa_clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (prior_ready),
    .test_enable (test_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= prior_data;
  end

  // POSITION OF THE BEAT IN THE PORT REGISTER

  // These name the beat in the port register, or the next beat when the register is empty.
  logic [1:0] port_beat;
  logic [6:0] port_quad;
  logic [2:0] port_region;
  logic       write_empty;
  logic       beat_moves;
  logic       quad_load;

  assign beat_moves = port_valid & ((port_beat != 2'd3) | write_empty);
  assign quad_load = port_valid & (port_beat == 2'd3) & write_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_beat <= '0;
      port_quad <= '0;
      port_region <= '0;
    end
    else begin
      port_valid <= (prior_valid & prior_ready) | (port_valid & !beat_moves);
      if (beat_moves) begin
        port_beat <= port_beat + 2'd1;
      end
      if (quad_load) begin
        port_quad <= (port_quad == LAST_QUAD) ? '0 : port_quad + 7'd1;
      end
      if (quad_load && port_quad == LAST_QUAD) begin
        port_region <= port_region + 3'd1;
      end
    end
  end

  // ASSEMBLY OF BEATS 0 TO 2

  // Beat 3 goes straight from the port register into the write register with the other three.
  logic [319:0] beat_q [3];

  for (genvar i = 0; i < 3; i++) begin : g_beat
    logic [319:0] beat;
    logic         beat_clk;

    bfa_clock_gate u_beat_gate (
      .clk         (core_clk),
      .enable      (port_valid & (port_beat == 2'(i))),
      .test_enable (test_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat <= port_data;
    end

    assign beat_q[i] = beat;
  end

  // WRITE REGISTER

  logic [7:0] quad_addr;     // ring address of the next quad
  logic [7:0] write_addr;
  logic       write_last;    // quad 120 of its region
  logic [2:0] write_region;
  logic       write_clk;

  bfa_clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (quad_load),
    .test_enable (test_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    for (int b = 0; b < 3; b++) begin
      feat_wr_data[256*b +: 256] <= beat_q[b][255:0];
      emb_wr_data[64*b +: 64] <= beat_q[b][319:256];
    end
    feat_wr_data[1023:768] <= port_data[255:0];
    emb_wr_data[255:192] <= port_data[319:256];
    write_addr <= quad_addr;
    write_last <= (port_quad == LAST_QUAD);
    write_region <= port_region;
  end

  assign feat_wr_addr = write_addr;
  assign emb_wr_addr = write_addr;

  // RING SLOT RULE

  // Region j may overwrite region j - 2 only once that tile's last gather is issued. The
  // check is registered, so a release is seen one cycle late, which errs on the safe side.
  // Both candidates are checked ahead, and the late quad load only picks one.
  logic [2:0] port_lead;
  logic [2:0] write_lead;
  logic       slot_free;

  assign port_lead = port_region - tiles_released;
  assign write_lead = write_region - tiles_released;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_free <= 1'b0;
    end
    else begin
      slot_free <= quad_load ? (port_lead < 3'd2) : (write_lead < 3'd2);
    end
  end

  // RING WRITES

  // The write register is loaded only once both rings have taken the last quad, which
  // keeps the ring readies off the load path.
  logic feat_pending;
  logic emb_pending;
  logic feat_done;
  logic emb_done;
  logic write_free;
  logic quad_written;

  assign feat_wr_valid = feat_pending & slot_free;
  assign emb_wr_valid = emb_pending & slot_free;
  assign feat_done = feat_wr_valid & feat_wr_ready;
  assign emb_done = emb_wr_valid & emb_wr_ready;
  assign write_free = (!feat_pending | feat_done) & (!emb_pending | emb_done);
  assign write_empty = !feat_pending & !emb_pending;
  assign quad_written = (feat_pending | emb_pending) & write_free;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      feat_pending <= 1'b0;
      emb_pending <= 1'b0;
      quad_addr <= '0;
      regions_loaded <= '0;
    end
    else begin
      feat_pending <= quad_load | (feat_pending & !feat_done);
      emb_pending <= quad_load | (emb_pending & !emb_done);
      if (quad_load) begin
        quad_addr <= quad_addr + 8'd1;
      end
      if (quad_written && write_last) begin
        regions_loaded <= regions_loaded + 3'd1;
      end
    end
  end

  // PRIOR READY

  // prior_ready is a register, so it is set for the beat after next. It drops when the
  // port register could hold a beat 3 that finds the write register still busy. A quad
  // write thus has three cycles before the stream waits.
  logic [1:0] next_beat;
  logic       beat_stuck;
  logic       stall_risk;

  assign next_beat = port_beat + 2'(port_valid);
  assign beat_stuck = port_valid & !beat_moves;
  assign stall_risk = beat_stuck | (prior_ready & (next_beat == 2'd3) & !write_free);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      prior_ready <= 1'b0;
    end
    else begin
      prior_ready <= enable & !stall_risk;
    end
  end

endmodule
