// Unit clock gate around the kit's integrated clock gating cell

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic hold_open,
  input  logic test_enable,
  output logic gated_clk
);

  logic open;

  assign open = enable | hold_open;

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
