// MIP transposition and upsampling of one group of W samples, in two register stages.
// The first stage picks, for each quad of four neighbouring samples of one row, the block
// row it sits on and the row above it, each with its refL sample, or refT on top. The
// second stage widens both rows by the horizontal means and, for a row between block rows,
// takes the mean of the two. A row that needs no vertical mean gets its own row as the row
// above, since the mean of two equal values is that value.

module upsampler
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         rst,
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

  // selection
  logic             select_valid;
  logic             select_wide;
  logic [QUADS-1:0][39:0] own_row;
  logic [QUADS-1:0][9:0] own_left;
  logic [QUADS-1:0][39:0] above_row;
  logic [QUADS-1:0][9:0] above_left;
  logic [QUADS-1:0] above_widen;
  logic [QUADS-1:0] select_upper;

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= request_valid;
    end
  end

  // Stage one loads on every edge of its gated clock, so that the request valid
  // reaches only the clock gate's enable and select_valid, not every register's
  // enable. On the edge after a request without a following one it loads values
  // that no one reads: stage two loads only on select_valid, from the request's
  // values, which stage one still holds until that edge.
  always_ff @(posedge gated_clk) begin
    select_wide <= wide;
    for (int q = 0; q < QUADS; q++) begin
      logic [3:0] index;
      logic [2:0] y;
      logic       upper;
      logic       vertical;
      logic [1:0] row;
      logic [1:0] row_above;
      logic [2:0] left_row;
      logic [2:0] above_left_row;
      index = request_first_sample[5:2] + 4'(q);
      y = wide ? index[3:1] : index[2:0];
      upper = wide && index[0];
      vertical = tall && !y[0];
      row = tall ? y[2:1] : y[1:0];
      row_above = vertical ? row - 2'd1 : row;
      left_row = tall ? {row, 1'b1} : {1'b0, row};
      above_left_row = tall ? {row_above, 1'b1} : {1'b0, row_above};
      own_row[q] <= {block[row][3], block[row][2], block[row][1], block[row][0]};
      own_left[q] <= request_ref_left[10*left_row +: 10];
      if (vertical && row == 2'd0) begin
        above_row[q] <= upper ? request_ref_top[79:40] : request_ref_top[39:0];
      end else begin
        above_row[q] <= {block[row_above][3], block[row_above][2], block[row_above][1], block[row_above][0]};
      end
      above_left[q] <= request_ref_left[10*above_left_row +: 10];
      above_widen[q] <= wide && !(vertical && row == 2'd0);
      select_upper[q] <= upper;
    end
  end

  // means
  // First and second mean inputs of the four columns of a row, first in the upper half
  function automatic logic [79:0] pairs(input logic [39:0] samples, input logic [9:0] left, input logic upper,
                                        input logic widen);
    logic [9:0] near;
    logic [9:0] far;
    logic [9:0] outside;
    if (!widen) begin
      return {samples, samples};
    end
    near = upper ? samples[29:20] : samples[9:0];
    far = upper ? samples[39:30] : samples[19:10];
    outside = upper ? samples[19:10] : left;
    return {far, near, near, outside, far, far, near, near};
  endfunction

  logic [39:0] quad [QUADS];

  always_comb begin
    for (int q = 0; q < QUADS; q++) begin
      logic [79:0] own;
      logic [79:0] above;
      own = pairs(own_row[q], own_left[q], select_upper[q], select_wide);
      above = pairs(above_row[q], above_left[q], select_upper[q], above_widen[q]);
      for (int i = 0; i < 4; i++) begin
        quad[q][10*i +: 10] = mean(mean(above[40 + 10*i +: 10], above[10*i +: 10]),
                                   mean(own[40 + 10*i +: 10], own[10*i +: 10]));
      end
    end
  end

  // Stage two loads only on the edge after a request, so the output holds between requests
  if (W >= 4) begin : whole_quads
    always_ff @(posedge gated_clk) begin
      if (select_valid) begin
        for (int q = 0; q < QUADS; q++) begin
          prediction[40*q +: 40] <= quad[q];
        end
      end
    end
  end else begin : half_quad
    logic select_half;

    always_ff @(posedge gated_clk) begin
      select_half <= request_first_sample[1];
      if (select_valid) begin
        prediction <= select_half ? quad[0][39:20] : quad[0][19:0];
      end
    end
  end

  assign clock_enable = request_valid | select_valid;

endmodule
