// Soracte-BFA top: ports, reset trees, units and correlation lanes
module soracte_bfa #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axi_clk,
  input  logic         s_axi_aresetn,
  input  logic         prior_valid,
  output logic         prior_ready,
  input  logic [319:0] prior_data,
  input  logic         cur_valid,
  output logic         cur_ready,
  input  logic [127:0] cur_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_feat,
  output logic [15:0]  out_offset,
  output logic [15:0]  out_cost,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // LANES CHECK

  // One to three lanes are built; any other value names a module that does not exist.
  if (LANES < 1 || LANES > 3) begin : g_lanes_check
    bfa_lanes_value_not_supported u_lanes_value_not_supported ();
  end

  // RESET TREES

  // One leaf copy per unit, so each copy stays local to its part of the floorplan
  localparam int RESET_LOADER   = 0;
  localparam int RESET_EMB_RING = 1;
  localparam int RESET_DISPATCH = 2;
  localparam int RESET_GATHER   = 3;
  localparam int RESET_OUTQ     = 4;
  localparam int RESET_REGS     = 5;
  localparam int RESET_LANE     = 6;
  localparam int CORE_COPIES    = RESET_LANE + LANES;

  logic                   core_early_rst_n;
  logic [CORE_COPIES-1:0] core_leaf_rst_n;
  logic [0:0]             axi_leaf_rst_n;
  logic                   core_ready;

  bfa_reset_tree #(
    .COPIES (CORE_COPIES)
  ) u_core_reset (
    .clk         (core_clk),
    .rst_n_port  (core_rst_n),
    .early_rst_n (core_early_rst_n),
    .rst_n       (core_leaf_rst_n)
  );

  bfa_reset_tree #(
    .COPIES (1)
  ) u_axi_reset (
    .clk         (axi_clk),
    .rst_n_port  (s_axi_aresetn),
    .early_rst_n (),
    .rst_n       (axi_leaf_rst_n)
  );

  // The flag falls with the first stage, two core edges before the core logic resets,
  // so the register side stops taking requests while the counters still run.
  assign core_ready = core_early_rst_n & core_leaf_rst_n[RESET_REGS];

  // INTERNAL NETS

  logic          cfg_enable;
  logic [3:0]    cfg_tiles_x_m1;
  logic [3:0]    cfg_tiles_y_m1;

  logic          emb_wr_valid;
  logic [7:0]    emb_wr_addr;
  logic [255:0]  emb_wr_data;
  logic          emb_wr_ready;
  logic          feat_wr_valid;
  logic [7:0]    feat_wr_addr;
  logic [1023:0] feat_wr_data;
  logic          feat_wr_ready;
  logic [2:0]    regions_loaded;
  logic [2:0]    tiles_released;

  logic          emb_rd_valid;
  logic [7:0]    emb_rd_addr;
  logic [255:0]  emb_rd_data;

  logic [LANES-1:0]     lane_cell_valid;
  logic [LANES*64-1:0]  lane_cell_emb;
  logic [LANES*32-1:0]  lane_cell_tag;
  logic [LANES*320-1:0] lane_win_row;
  logic [LANES-1:0]     res_valid;
  logic [LANES*32-1:0]  res_tag;
  logic [LANES*16-1:0]  res_offset;
  logic [LANES*16-1:0]  res_cost;

  logic          oq_valid;
  logic [255:0]  oq_feat;
  logic [15:0]   oq_offset;
  logic [15:0]   oq_cost;
  logic          oq_frame_end;
  logic          out_fire;
  logic          out_stall;
  logic          frame_done;
  logic          ev_sync_error;
  logic          ev_overrun;

  // PRIOR STREAM AND RINGS

  bfa_loader u_loader (
    .core_clk       (core_clk),
    .rst_n          (core_leaf_rst_n[RESET_LOADER]),
    .test_en        (scan_en),
    .prior_valid    (prior_valid),
    .prior_data     (prior_data),
    .prior_ready    (prior_ready),
    .enable         (cfg_enable),
    .emb_wr_valid   (emb_wr_valid),
    .emb_wr_addr    (emb_wr_addr),
    .emb_wr_data    (emb_wr_data),
    .emb_wr_ready   (emb_wr_ready),
    .feat_wr_valid  (feat_wr_valid),
    .feat_wr_addr   (feat_wr_addr),
    .feat_wr_data   (feat_wr_data),
    .feat_wr_ready  (feat_wr_ready),
    .regions_loaded (regions_loaded),
    .tiles_released (tiles_released)
  );

  bfa_emb_ring u_emb_ring (
    .core_clk (core_clk),
    .rst_n    (core_leaf_rst_n[RESET_EMB_RING]),
    .test_en  (scan_en),
    .rd_valid (emb_rd_valid),
    .rd_addr  (emb_rd_addr),
    .rd_data  (emb_rd_data),
    .wr_valid (emb_wr_valid),
    .wr_addr  (emb_wr_addr),
    .wr_data  (emb_wr_data),
    .wr_ready (emb_wr_ready)
  );

  // CURRENT STREAM AND DISPATCH

  bfa_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .core_clk        (core_clk),
    .rst_n           (core_leaf_rst_n[RESET_DISPATCH]),
    .test_en         (scan_en),
    .cur_valid       (cur_valid),
    .cur_data        (cur_data),
    .cur_ready       (cur_ready),
    .enable          (cfg_enable),
    .cfg_tiles_x_m1  (cfg_tiles_x_m1),
    .cfg_tiles_y_m1  (cfg_tiles_y_m1),
    .regions_loaded  (regions_loaded),
    .emb_rd_valid    (emb_rd_valid),
    .emb_rd_addr     (emb_rd_addr),
    .emb_rd_data     (emb_rd_data),
    .lane_cell_valid (lane_cell_valid),
    .lane_cell_emb   (lane_cell_emb),
    .lane_cell_tag   (lane_cell_tag),
    .lane_win_row    (lane_win_row),
    .out_fire        (out_fire),
    .ev_sync_error   (ev_sync_error),
    .ev_overrun      (ev_overrun)
  );

  // CORRELATION LANES

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    bfa_lane u_lane (
      .core_clk   (core_clk),
      .core_rst_n (core_leaf_rst_n[RESET_LANE + i]),
      .scan_en    (scan_en),
      .scan_in    (scan_in[4*i +: 4]),
      .scan_out   (),
      .cell_valid (lane_cell_valid[i]),
      .cell_emb   (lane_cell_emb[64*i +: 64]),
      .cell_tag   (lane_cell_tag[32*i +: 32]),
      .win_row    (lane_win_row[320*i +: 320]),
      .res_valid  (res_valid[i]),
      .res_tag    (res_tag[32*i +: 32]),
      .res_offset (res_offset[16*i +: 16]),
      .res_cost   (res_cost[16*i +: 16])
    );
  end

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // GATHER AND OUTPUT QUEUE

  bfa_gather #(
    .LANES (LANES)
  ) u_gather (
    .core_clk       (core_clk),
    .rst_n          (core_leaf_rst_n[RESET_GATHER]),
    .test_en        (scan_en),
    .res_valid      (res_valid),
    .res_tag        (res_tag),
    .res_offset     (res_offset),
    .res_cost       (res_cost),
    .feat_wr_valid  (feat_wr_valid),
    .feat_wr_addr   (feat_wr_addr),
    .feat_wr_data   (feat_wr_data),
    .feat_wr_ready  (feat_wr_ready),
    .tiles_released (tiles_released),
    .oq_valid       (oq_valid),
    .oq_feat        (oq_feat),
    .oq_offset      (oq_offset),
    .oq_cost        (oq_cost),
    .oq_frame_end   (oq_frame_end)
  );

  // out_ready goes to the queue unregistered: only a same-cycle copy tells whether
  // the head beat was taken.
  bfa_outq u_outq (
    .core_clk     (core_clk),
    .rst_n        (core_leaf_rst_n[RESET_OUTQ]),
    .test_en      (scan_en),
    .in_valid     (oq_valid),
    .in_feat      (oq_feat),
    .in_offset    (oq_offset),
    .in_cost      (oq_cost),
    .in_frame_end (oq_frame_end),
    .out_valid    (out_valid),
    .out_feat     (out_feat),
    .out_offset   (out_offset),
    .out_cost     (out_cost),
    .out_ready    (out_ready),
    .fire         (out_fire),
    .frame_done   (frame_done),
    .stall        (out_stall)
  );

  // REGISTERS

  bfa_regs #(
    .LANES (LANES)
  ) u_regs (
    .axi_clk        (axi_clk),
    .axi_rst_n      (axi_leaf_rst_n[0]),
    .core_clk       (core_clk),
    .core_rst_n     (core_leaf_rst_n[RESET_REGS]),
    .test_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .core_ready     (core_ready),
    .ev_done        (frame_done),
    .ev_sync_error  (ev_sync_error),
    .ev_overrun     (ev_overrun),
    .out_fire       (out_fire),
    .out_stall      (out_stall),
    .cfg_enable     (cfg_enable),
    .cfg_tiles_x_m1 (cfg_tiles_x_m1),
    .cfg_tiles_y_m1 (cfg_tiles_y_m1)
  );

endmodule
