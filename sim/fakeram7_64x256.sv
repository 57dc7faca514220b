// Behavioural model of the fakeram7_64x256 macro for simulation

module fakeram7_64x256 (
   output reg [255:0] rd_out,
   input [5:0] addr_in,
   input we_in,
   input [255:0] wd_in,
   input clk,
   input ce_in
);

  logic [255:0] memory [64];

  // A read in the cycle of a write returns the old word, as the kit models of the other fakeram macros do
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
