// MIP transposition and upsampling of one group of W samples.
// The group is worked out in quads of four neighbouring samples of one row.
// A quad needs at most two rows of the (transposed) 4x4 block: its own and the
// one above. Each is widened by the horizontal means (refL at the left edge),
// and a row that falls between block rows is the mean of the two (refT on top).

module upsampler
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  // The upsampler has no control flip-flop
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         clk,
  input  logic                         rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         gated_clk,

  input  logic                         request_valid,
  // Only the size and the transposed bit matter here
  /* verilator lint_off UNUSEDSIGNAL */
  input  candidate_t                   request_candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [159:0]                 request_block,
  input  logic [79:0]                  request_ref_top,
  input  logic [79:0]                  request_ref_left,
  // A group starts at a multiple of W, so the low bits are zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                   request_first_sample,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [RESIDUAL_WIDTH*10-1:0] prediction,

  output logic                         clock_enable
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int QUADS = W >= 4 ? W / 4 : 1;

  logic wide;
  logic tall;
  logic transposed;

  assign wide = size_width(request_candidate.size) == 4'd8;
  assign tall = size_height(request_candidate.size) == 4'd8;
  assign transposed = request_candidate.candidate[0];

  function automatic logic [9:0] mean(input logic [9:0] a, input logic [9:0] b);
    return 10'(({1'b0, a} + {1'b0, b} + 11'd1) >> 1);
  endfunction

  // Block after transposition, [row][column]
  logic [9:0] block [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int column = 0; column < 4; column++) begin
        block[row][column] = transposed ? request_block[10*(4*column + row) +: 10] : request_block[10*(4*row + column) +: 10];
      end
    end
  end

  // Four columns of one block row after horizontal upsampling
  function automatic logic [39:0] widened(input logic [1:0] row, input logic [9:0] left, input logic upper);
    logic [9:0] near;
    logic [9:0] far;
    logic [9:0] outside;
    if (!wide) begin
      return {block[row][3], block[row][2], block[row][1], block[row][0]};
    end
    near = upper ? block[row][2] : block[row][0];
    far = upper ? block[row][3] : block[row][1];
    outside = upper ? block[row][1] : left;
    return {far, mean(near, far), near, mean(outside, near)};
  endfunction

  logic [39:0] quad [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      logic [3:0]  index;
      logic [2:0]  y;
      logic        upper;
      logic [1:0]  row;
      logic [2:0]  left_row;
      logic [39:0] current;
      logic [39:0] above;
      index = request_first_sample[5:2] + 4'(q);
      y = wide ? index[3:1] : index[2:0];
      upper = wide && index[0];
      row = tall ? y[2:1] : y[1:0];
      left_row = tall ? {row, 1'b1} : {1'b0, row};
      current = widened(row, request_ref_left[10*left_row +: 10], upper);
      above = upper ? request_ref_top[79:40] : request_ref_top[39:0];
      if (row != 2'd0) begin
        above = widened(row - 2'd1, request_ref_left[10*{row - 2'd1, 1'b1} +: 10], upper);
      end
      quad[q] = current;
      if (tall && !y[0]) begin
        for (int i = 0; i < 4; i++) begin
          quad[q][10*i +: 10] = mean(above[10*i +: 10], current[10*i +: 10]);
        end
      end
    end
  end

  // Output register
  if (W >= 4) begin : whole_quads
    always_ff @(posedge gated_clk) begin
      for (int q = 0; q < QUADS; q++) begin
        prediction[40*q +: 40] <= quad[q];
      end
    end
  end else begin : half_quad
    always_ff @(posedge gated_clk) begin
      prediction <= request_first_sample[1] ? quad[0][39:20] : quad[0][19:0];
    end
  end

  assign clock_enable = request_valid;

endmodule
