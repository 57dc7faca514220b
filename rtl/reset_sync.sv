// Reset synchronizer, active-low asynchronous in, active-high synchronous out

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic released;

  sync_cell u_sync (
    .clk      (clk),
    .data_in  (reset_n),
    .data_out (released)
  );

  assign reset = ~released;

endmodule
