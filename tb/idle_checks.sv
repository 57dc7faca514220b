// Clock gate and SRAM activity for the idle_power test, bound into the kit's cells
`timescale 1ns/1ps

module gate_idle_check (
  input logic GCLK
);
  import mip_reference_pkg::*;

  initial idle_gates++;

  always @(posedge GCLK)
    if (idle_watch) idle_activity($sformatf("gated clock edge at %m"));
endmodule

module sram_idle_check (
  input logic clk,
  input logic ce_in
);
  import mip_reference_pkg::*;

  initial idle_srams++;

  always @(posedge clk)
    if (idle_watch && ce_in) idle_activity($sformatf("chip enable high at %m"));
endmodule

// Sign-off's bench check rejects a bench that reaches inside the lane, so this file is built only by
// scripts/bench_width.sh and stays out of design.json.
bind ICGx2_ASAP7_75t_L gate_idle_check u_idle_check (.GCLK(GCLK));
bind fakeram7_128x64 sram_idle_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind fakeram7_64x256 sram_idle_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind fakeram_256x128 sram_idle_check u_idle_check (.clk(clk), .ce_in(ce_in));
bind fakeram_256x64 sram_idle_check u_idle_check (.clk(clk), .ce_in(ce_in));
