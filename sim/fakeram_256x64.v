// Simulation model of the 256x64 SRAM macro with a plain write
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] mem [0:255];
  integer    word;

  // An unknown write enable or address spoils the whole array, as in the macro's own model.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (word = 0; word < 256; word = word + 1)
          mem[word] <= {64{1'bx}};
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
