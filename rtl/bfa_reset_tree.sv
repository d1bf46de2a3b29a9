// Port register and three-stage tree of one synchronous reset
module bfa_reset_tree #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_port,
  output logic              early_rst_n,
  output logic [COPIES-1:0] rst_n
);

  logic              port_q;    // stage 1, at the pad
  logic              middle_q;  // stage 2
  logic [COPIES-1:0] leaf_q;    // stage 3, one copy per region

  // The leaf copies are equal by design. Synthesis must keep them apart so that each
  // drives only its own part of the floorplan.
  always_ff @(posedge clk) begin
    port_q <= rst_n_port;
    middle_q <= port_q;
    leaf_q <= {COPIES{middle_q}};
  end

  assign early_rst_n = port_q;
  assign rst_n = leaf_q;

endmodule
