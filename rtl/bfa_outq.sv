// Output queue of twelve beats, the last of them the output register
module bfa_outq (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         in_valid,
  input  logic [255:0] in_feat,
  input  logic [15:0]  in_offset,
  input  logic [15:0]  in_cost,
  input  logic         in_frame_end,

  output logic         out_valid,
  output logic [255:0] out_feat,
  output logic [15:0]  out_offset,
  output logic [15:0]  out_cost,
  input  logic         out_ready,

  output logic         fire,
  output logic         frame_done,
  output logic         stall
);

  localparam int ENTRIES = 11;          // store entries besides the output register
  localparam int WIDTH = 256 + 16 + 16 + 1;

  typedef logic [WIDTH-1:0] beat_t;

  // STORE

  // Every beat is written to the store, also one that passes straight on to the output
  // register; the read pointer then steps over it. The write side thus never looks at
  // out_ready. Pointers carry a lap bit, since eleven beats can wait behind the head.
  beat_t      in_beat;
  beat_t      entry_q [16];    // one for each value of the read pointer
  logic [3:0] write_index;
  logic       write_lap;
  logic [3:0] read_index;
  logic       read_lap;
  logic       store_empty;

  assign in_beat = {in_frame_end, in_cost, in_offset, in_feat};
  assign store_empty = (write_index == read_index) & (write_lap == read_lap);

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    beat_t entry;
    logic  entry_clk;

    bfa_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (in_valid & (write_index == 4'(i))),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= in_beat;
    end

    assign entry_q[i] = entry;
  end

  // The pointer never passes entry 10, but a read of the spare values would give an unknown,
  // and the equivalence proof would then have to allow any value there.
  for (genvar i = ENTRIES; i < 16; i++) begin : g_spare
    assign entry_q[i] = '0;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      write_lap <= 1'b0;
    end
    else if (in_valid) begin
      write_index <= (write_index == 4'(ENTRIES - 1)) ? '0 : write_index + 4'd1;
      write_lap <= write_lap ^ (write_index == 4'(ENTRIES - 1));
    end
  end

  // OUTPUT REGISTER

  // out_ready reaches only the gate enable of the output register and the read pointer.
  // Both pointer values are prepared from registers, so out_ready only picks one.
  logic       head_load;
  logic       beat_waiting;
  beat_t      head_d;
  beat_t      head_q;
  logic       head_clk;
  logic [3:0] read_index_step;
  logic       read_lap_step;
  logic [4:0] read_if_ready;
  logic [4:0] read_if_waiting;

  assign beat_waiting = !store_empty | in_valid;
  assign head_load = beat_waiting & (!out_valid | out_ready);
  assign head_d = store_empty ? in_beat : entry_q[read_index];

  bfa_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_load),
    .test_enable (test_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= head_d;
  end

  assign read_index_step = (read_index == 4'(ENTRIES - 1)) ? '0 : read_index + 4'd1;
  assign read_lap_step = read_lap ^ (read_index == 4'(ENTRIES - 1));

  always_comb begin
    read_if_ready = {read_lap, read_index};
    read_if_waiting = {read_lap, read_index};
    if (beat_waiting) begin
      read_if_ready = {read_lap_step, read_index_step};
    end
    if (beat_waiting && !out_valid) begin
      read_if_waiting = {read_lap_step, read_index_step};
    end
    if (!rst_n) begin
      read_if_ready = '0;
      read_if_waiting = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    {read_lap, read_index} <= out_ready ? read_if_ready : read_if_waiting;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end
    else begin
      out_valid <= beat_waiting | (out_valid & !out_ready);
    end
  end

  assign out_feat = head_q[255:0];
  assign out_offset = head_q[271:256];
  assign out_cost = head_q[287:272];

  // HANDSHAKE FLAGS

  assign fire = out_valid & out_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_done <= 1'b0;
      stall <= 1'b0;
    end
    else begin
      frame_done <= fire & head_q[288];
      stall <= out_valid & !out_ready;
    end
  end

endmodule
