// Stream forward register

// Forward register: the port copy of the stream, which drives only the east port. It keeps its hierarchy because
// synthesis would otherwise merge its data flops with the beat register, which loads the same data on the same
// clock, and one set of flops cannot sit both beside the lane's own units and between the west and east pins.
(* keep_hierarchy *)
module stream_forward (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         str_in_valid,
  input  logic [111:0] str_in_data,
  output logic         str_out_valid,
  output logic [111:0] str_out_data
);

  always_ff @(posedge clk) begin
    if (rst) begin
      str_out_valid <= 1'b0;
    end else begin
      str_out_valid <= str_in_valid;
    end
  end

  // The data flops load in every cycle in which the gate is open, and the gate
  // opens only for a valid beat, so no enable is needed here.
  always_ff @(posedge gated_clk) begin
    str_out_data <= str_in_data;
  end

endmodule
