// AXI4-Lite register file with the core-side event stretchers and counters
module bfa_regs #(
  parameter int LANES = 2
) (
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  input  logic        core_ready,
  input  logic        ev_done,
  input  logic        ev_sync_error,
  input  logic        ev_overrun,
  input  logic        out_fire,
  input  logic        out_stall,

  output logic        cfg_enable,
  output logic [3:0]  cfg_tiles_x_m1,
  output logic [3:0]  cfg_tiles_y_m1
);

  localparam logic [9:0]  WORD_ID     = 10'h000;
  localparam logic [9:0]  WORD_CTRL   = 10'h001;
  localparam logic [9:0]  WORD_GRID   = 10'h002;
  localparam logic [9:0]  WORD_STATUS = 10'h003;
  localparam logic [9:0]  WORD_CELLS  = 10'h004;
  localparam logic [9:0]  WORD_STALLS = 10'h005;

  localparam logic [31:0] ID_VALUE = {28'h5BFA010, 4'(LANES)};

  // CORE SIDE: EVENT STRETCHERS

  // Each event is held for two core cycles, so exactly one axi_clk edge sees it.
  logic [2:0] event_now;
  logic [2:0] event_first_q;
  logic [2:0] event_held_q;

  assign event_now = {ev_overrun, ev_sync_error, ev_done};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_first_q <= '0;
      event_held_q <= '0;
    end
    else begin
      event_first_q <= event_now;
      event_held_q <= event_now | event_first_q;
    end
  end

  // CORE SIDE: OUTPUT COUNTERS

  // The handshake and stall flags are registered first and added on the read path as
  // well, so a read sees every handshake up to the edge that accepts it.
  logic        fire_q;
  logic        stall_q;
  logic [31:0] cells_count_q;
  logic [31:0] stall_count_q;
  logic [31:0] cells_total;
  logic [31:0] stall_total;
  logic        cells_clk;
  logic        stall_clk;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fire_q <= 1'b0;
      stall_q <= 1'b0;
    end
    else begin
      fire_q <= out_fire;
      stall_q <= out_stall;
    end
  end

  assign cells_total = cells_count_q + 32'(fire_q);
  assign stall_total = stall_count_q + 32'(stall_q);

  bfa_clock_gate u_cells_gate (
    .clk         (core_clk),
    .enable      (fire_q | !core_rst_n),
    .test_enable (test_en),
    .gated_clk   (cells_clk)
  );

  bfa_clock_gate u_stall_gate (
    .clk         (core_clk),
    .enable      (stall_q | !core_rst_n),
    .test_enable (test_en),
    .gated_clk   (stall_clk)
  );

  always_ff @(posedge cells_clk) begin
    if (!core_rst_n) begin
      cells_count_q <= '0;
    end
    else begin
      cells_count_q <= cells_total;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (!core_rst_n) begin
      stall_count_q <= '0;
    end
    else begin
      stall_count_q <= stall_total;
    end
  end

  // AXI SIDE: PORT REGISTERS

  // Only the address and data bits that the register map decodes are kept.
  logic       awvalid_q;
  logic [9:0] awaddr_q;       // word address
  logic       wvalid_q;
  logic [3:0] wdata_low_q;    // byte lane 0, bits 3:0
  logic [3:0] wdata_high_q;   // byte lane 1, bits 11:8
  logic [1:0] wstrb_q;
  logic       arvalid_q;
  logic [9:0] araddr_q;       // word address

  always_ff @(posedge axi_clk) begin
    awvalid_q <= s_axi_awvalid;
    awaddr_q <= s_axi_awaddr[11:2];
    wvalid_q <= s_axi_wvalid;
    wdata_low_q <= s_axi_wdata[3:0];
    wdata_high_q <= s_axi_wdata[11:8];
    wstrb_q <= s_axi_wstrb[1:0];
    arvalid_q <= s_axi_arvalid;
    araddr_q <= s_axi_araddr[11:2];
  end

  // AXI SIDE: HANDSHAKES

  // A ready is raised for one cycle once the port registers show a request. The source
  // holds its request until then, so the port registers still carry the accepted beat.
  logic write_accept;
  logic read_accept;

  assign write_accept = s_axi_awready;
  assign read_accept = s_axi_arready;

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      s_axi_awready <= core_ready & awvalid_q & wvalid_q & !s_axi_bvalid & !s_axi_awready;
      s_axi_wready <= core_ready & awvalid_q & wvalid_q & !s_axi_bvalid & !s_axi_awready;
      s_axi_bvalid <= write_accept | (s_axi_bvalid & !s_axi_bready);
      s_axi_arready <= core_ready & arvalid_q & !s_axi_rvalid & !s_axi_arready;
      s_axi_rvalid <= read_accept | (s_axi_rvalid & !s_axi_rready);
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // AXI SIDE: REGISTERS

  logic       write_ctrl;
  logic       write_grid;
  logic       write_status;
  logic       enable_q;
  logic [3:0] tiles_x_m1_q;
  logic [3:0] tiles_y_m1_q;
  logic [2:0] status_q;
  logic [2:0] status_clear;

  assign write_ctrl = write_accept & (awaddr_q == WORD_CTRL);
  assign write_grid = write_accept & (awaddr_q == WORD_GRID);
  assign write_status = write_accept & (awaddr_q == WORD_STATUS);
  assign status_clear = {3{write_status & wstrb_q[0]}} & wdata_low_q[2:0];

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      enable_q <= 1'b1;
      tiles_x_m1_q <= 4'hF;
      tiles_y_m1_q <= 4'hF;
      status_q <= '0;
    end
    else begin
      if (write_ctrl && wstrb_q[0]) begin
        enable_q <= wdata_low_q[0];
      end
      if (write_grid && wstrb_q[0]) begin
        tiles_x_m1_q <= wdata_low_q;
      end
      if (write_grid && wstrb_q[1]) begin
        tiles_y_m1_q <= wdata_high_q;
      end
      // A set at the edge of a clear wins
      status_q <= (status_q & ~status_clear) | event_held_q;
    end
  end

  assign cfg_enable = enable_q;
  assign cfg_tiles_x_m1 = tiles_x_m1_q;
  assign cfg_tiles_y_m1 = tiles_y_m1_q;

  // AXI SIDE: READ DATA

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (araddr_q)
      WORD_ID:     read_word = ID_VALUE;
      WORD_CTRL:   read_word = {31'b0, enable_q};
      WORD_GRID:   read_word = {20'b0, tiles_y_m1_q, 4'b0, tiles_x_m1_q};
      WORD_STATUS: read_word = {29'b0, status_q};
      WORD_CELLS:  read_word = cells_total;
      WORD_STALLS: read_word = stall_total;
      default:     read_word = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      s_axi_rdata <= read_word;
    end
  end

endmodule
