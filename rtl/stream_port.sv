// Stream forward register and beat decode

module stream_port
  import mip_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  input  logic         str_in_valid,
  input  logic [111:0] str_in_data,
  output logic         str_out_valid,
  output logic [111:0] str_out_data,

  output logic         beat_job,
  output logic         beat_orig,
  output logic         beat_line,
  output logic         beat_ctu,
  output logic [111:0] beat_data,

  output logic         clock_enable
);

  stream_forward u_forward (
    .clk           (clk),
    .gated_clk     (gated_clk),
    .rst           (rst),
    .str_in_valid  (str_in_valid),
    .str_in_data   (str_in_data),
    .str_out_valid (str_out_valid),
    .str_out_data  (str_out_data)
  );

  // Beat register
  // A second copy of the beat for the lane's own units, with the kind decoded
  // before the edge, so that it can sit next to the intake and the memories.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_job <= 1'b0;
      beat_orig <= 1'b0;
      beat_line <= 1'b0;
      beat_ctu <= 1'b0;
    end else begin
      beat_job <= str_in_valid && str_in_data[111:110] == KIND_JOB;
      beat_orig <= str_in_valid && str_in_data[111:110] == KIND_ORIG;
      beat_line <= str_in_valid && str_in_data[111:110] == KIND_LINE;
      beat_ctu <= str_in_valid && str_in_data[111:110] == KIND_CTU;
    end
  end

  always_ff @(posedge gated_clk) begin
    beat_data <= str_in_data;
  end

  assign clock_enable = str_in_valid;

endmodule
