// Behavioural model of the fakeram7_128x64 macro for simulation

module fakeram7_128x64 (
   output reg [63:0] rd_out,
   input [6:0] addr_in,
   input we_in,
   input [63:0] wd_in,
   input clk,
   input ce_in
);

  logic [63:0] memory [128];

  // A read in the cycle of a write returns the old word, as the kit models of the other fakeram macros do
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
