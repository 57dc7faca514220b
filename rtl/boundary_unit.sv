// Reference substitution and boundary reduction, two cycles.
// The request is registered as it comes, and in the next cycle missing
// references are replaced as the availability bits give and each side is
// reduced to four samples by pair averages.
// A reduction of two samples per output (bDwn 2) covers every case except the
// 4-sample side of a 4x8 or 8x4 CU, which is copied.

module boundary_unit
  import mip_pkg::*;
(
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,

  input  logic        request_valid,
  input  logic [1:0]  request_slot,
  input  logic [1:0]  request_size,
  input  logic        request_top_available,
  input  logic        request_left_available,
  input  logic [79:0] request_top,
  input  logic [79:0] request_left,

  output logic        boundary_valid,
  output logic [1:0]  boundary_slot,
  output logic [79:0] ref_top,
  output logic [79:0] ref_left,
  output logic [39:0] reduced_top,
  output logic [39:0] reduced_left,

  output logic        clock_enable
);

  // Request register
  // The request is held as it comes, and substitution moves into the second
  // cycle with the reduction. The slot select in the intake already takes
  // most of the first cycle.
  // The data flops of both stages load whenever the gate is open, so the valid
  // flops drive only the gate and the next valid. What they hold between
  // requests is never used.
  logic        stored_valid;
  logic [1:0]  stored_slot;
  logic [1:0]  stored_size;
  logic        stored_top_available;
  logic        stored_left_available;
  logic [79:0] stored_top;
  logic [79:0] stored_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= request_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    stored_slot <= request_slot;
    stored_size <= request_size;
    stored_top_available <= request_top_available;
    stored_left_available <= request_left_available;
    stored_top <= request_top;
    stored_left <= request_left;
  end

  // Substitution
  logic [79:0] substituted_top;
  logic [79:0] substituted_left;

  always_comb begin
    case ({stored_top_available, stored_left_available})
      2'b11: begin
        substituted_top = stored_top;
        substituted_left = stored_left;
      end
      2'b10: begin
        substituted_top = stored_top;
        substituted_left = {8{stored_top[9:0]}};
      end
      2'b01: begin
        substituted_top = {8{stored_left[9:0]}};
        substituted_left = stored_left;
      end
      default: begin
        substituted_top = {8{10'd512}};
        substituted_left = {8{10'd512}};
      end
    endcase
  end

  // Reduction
  logic [39:0] top_pairs;
  logic [39:0] left_pairs;
  logic [10:0] top_sum [4];
  logic [10:0] left_sum [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      top_sum[k] = {1'b0, substituted_top[20*k +: 10]} + {1'b0, substituted_top[20*k+10 +: 10]} + 11'd1;
      left_sum[k] = {1'b0, substituted_left[20*k +: 10]} + {1'b0, substituted_left[20*k+10 +: 10]} + 11'd1;
      top_pairs[10*k +: 10] = top_sum[k][10:1];
      left_pairs[10*k +: 10] = left_sum[k][10:1];
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      boundary_valid <= 1'b0;
    end else begin
      boundary_valid <= stored_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    boundary_slot <= stored_slot;
    ref_top <= substituted_top;
    ref_left <= substituted_left;
    reduced_top <= stored_size == SIZE_4X8 ? substituted_top[39:0] : top_pairs;
    reduced_left <= stored_size == SIZE_8X4 ? substituted_left[39:0] : left_pairs;
  end

  assign clock_enable = request_valid || stored_valid;

endmodule
