`timescale 1ns/10ps
module reset_x_tb;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_clk = 1'b0;
  logic         s_axi_aresetn = 1'b0;
  logic         prior_valid = 1'b0;
  logic         prior_ready;
  logic [319:0] prior_data = '0;
  logic         cur_valid = 1'b0;
  logic         cur_ready;
  logic [127:0] cur_data = '0;
  logic         out_valid;
  logic         out_ready = 1'b1;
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

  // CLOCKS
  // Both clocks change in one process, so their common rising edges fall in one time step.
  initial begin
    forever begin
      #5 core_clk = 1'b1;
      axi_clk = 1'b1;
      #5 core_clk = 1'b0;
      #5 core_clk = 1'b1;
      #5 core_clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // CONTROL OUTPUTS
  logic [7:0] controls;
  assign controls = {cur_ready, prior_ready, out_valid, s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid};

  string  names [8] = '{"cur_ready", "prior_ready", "out_valid", "s_axi_awready",
                        "s_axi_wready", "s_axi_arready", "s_axi_bvalid", "s_axi_rvalid"};
  bit     checking = 1'b0;
  string  phase = "power-up reset";
  integer checks = 0;
  integer unknowns = 0;
  bit     started_unknown;

  // The registers start unknown, so the controls must be unknown before the first reset acts;
  // otherwise the run would prove nothing.
  initial begin
    @(negedge core_clk);
    started_unknown = $isunknown(controls);
  end

  always @(negedge core_clk) begin
    if (checking) begin
      checks = checks + 1;
      for (int index = 0; index < 8; index++) begin
        if ($isunknown(controls[7 - index])) begin
          unknowns = unknowns + 1;
          if (unknowns <= 20)
            $display("reset x: %s unknown at %0t (%s)", names[index], $realtime, phase);
        end
      end
    end
  end

  // SEQUENCE
  // Each reset lasts its minimum length, which is 8 core_clk cycles for either port, and
  // checking starts once the first one has lasted that long.
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic reset(input bit core, input bit axi, input string name);
    phase = name;
    @(negedge core_clk);
    if (core) core_rst_n = 1'b0;
    if (axi) s_axi_aresetn = 1'b0;
    cycles(8);
    checking = 1'b1;
    @(negedge axi_clk);
    core_rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    phase = {name, " released"};
    cycles(32);
  endtask

  initial begin
    $timeformat(-9, 0, " ns", 0);
    reset(1'b1, 1'b1, "power-up reset");
    reset(1'b1, 1'b0, "core reset alone");
    reset(1'b0, 1'b1, "AXI reset alone");
    reset(1'b1, 1'b1, "both resets");
    $display("reset x: %0d checks of 8 control outputs, %0d unknown", checks, unknowns);
    if (!started_unknown)
      $error("reset x: the control outputs were known before the first reset");
    if (unknowns != 0)
      $error("reset x: control outputs were unknown after a reset");
    $finish;
  end

endmodule
