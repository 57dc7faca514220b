// Scalar quantization of W coefficients a cycle, with the rate of each group.
// Each lane multiplies |C| by the scale of the candidate's QP and size in carry-save form,
// adds the 171/512 rounding offset, shifts right by qBits and restores the sign with a clip
// to 16 bits. The rate of the group is the sum of RATE[min(|level|, 15)] over its lanes.

module quantizer
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         gated_clk,
  input  logic                         rst,

  input  logic                         coefficient_valid,
  input  candidate_t                   coefficient_candidate,
  input  logic                         coefficient_first,
  input  logic                         coefficient_last,
  input  logic [RESIDUAL_WIDTH*16-1:0] coefficient_data,

  input  logic [127:0]                 rate_table,

  output logic                         level_valid,
  output candidate_t                   level_candidate,
  output logic                         level_first,
  output logic                         level_last,
  output logic [RESIDUAL_WIDTH*16-1:0] level_data,
  output logic [11:0]                  level_rate_sum,

  output logic                         clock_enable
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int STAGES = 4;

  function automatic int scale_entry(input logic rectangular, input logic [2:0] remainder);
    case (remainder)
      3'd0:    return rectangular ? 18396 : 26214;
      3'd1:    return rectangular ? 16384 : 23302;
      3'd2:    return rectangular ? 14564 : 20560;
      3'd3:    return rectangular ? 13107 : 18396;
      3'd4:    return rectangular ? 11651 : 16384;
      3'd5:    return rectangular ? 10280 : 14564;
      default: return 0;
    endcase
  endfunction

  // stream pipeline
  logic [STAGES-1:0] stage_valid;
  candidate_t [STAGES-1:0] stage_candidate;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      level_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], coefficient_valid};
      level_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (coefficient_valid) begin
      stage_candidate[0] <= coefficient_candidate;
      stage_first[0] <= coefficient_first;
      stage_last[0] <= coefficient_last;
    end
    for (int s = 1; s < STAGES; s++) begin
      if (stage_valid[s-1]) begin
        stage_candidate[s] <= stage_candidate[s-1];
        stage_first[s] <= stage_first[s-1];
        stage_last[s] <= stage_last[s-1];
      end
    end
    if (stage_valid[STAGES-1]) begin
      level_candidate <= stage_candidate[STAGES-1];
      level_first <= stage_first[STAGES-1];
      level_last <= stage_last[STAGES-1];
    end
  end

  // candidate parameters
  logic [6:0]  scaled_qp;
  logic [3:0]  per;
  logic [2:0]  rem;
  logic [2:0]  log_sum;
  logic        rect;
  logic [14:0] scale;
  logic [4:0]  shift;

  assign scaled_qp = 7'(coefficient_candidate.qp) + 7'd12;
  assign per = 4'(scaled_qp / 7'd6);
  assign rem = 3'(scaled_qp % 7'd6);
  assign log_sum = (size_width(coefficient_candidate.size) == 4'd8 ? 3'd3 : 3'd2)
                   + (size_height(coefficient_candidate.size) == 4'd8 ? 3'd3 : 3'd2);
  assign rect = log_sum[0];
  assign scale = 15'(scale_entry(rect, rem));
  assign shift = 5'd19 + 5'(per) - 5'(log_sum >> 1) - 5'(rect);

  logic [2:0][4:0] stage_shift;
  logic [31:0] stage_offset;

  // The rounding offset is shifted a stage early, off the path into the final add
  always_ff @(posedge gated_clk) begin
    if (coefficient_valid) begin
      stage_shift[0] <= shift;
    end
    if (stage_valid[0]) begin
      stage_offset <= 32'd171 << (stage_shift[0] - 5'd9);
    end
    for (int s = 1; s < 3; s++) begin
      if (stage_valid[s-1]) begin
        stage_shift[s] <= stage_shift[s-1];
      end
    end
  end

  // lanes
  logic [W-1:0][3:0] rate_index;

  for (genvar j = 0; j < W; j++) begin : lane
    logic signed [15:0] coefficient;
    logic [15:0]        magnitude;
    logic [3:0]         negative_pipe;
    logic [14:0]        lane_scale;
    logic [11:0]        level_magnitude;

    assign coefficient = $signed(coefficient_data[16*j +: 16]);

    // magnitude
    always_ff @(posedge gated_clk) begin
      if (coefficient_valid) begin
        magnitude <= coefficient < 0 ? 16'(-coefficient) : 16'(coefficient);
        lane_scale <= scale;
      end
    end

    // partial products
    logic [14:0][30:0] terms;
    logic [30:0]       tree_sum;
    logic [30:0]       tree_carry;
    logic [30:0]       product_sum;
    logic [30:0]       product_carry;

    always_comb begin
      for (int b = 0; b < 15; b++) begin
        terms[b] = lane_scale[b] ? 31'(magnitude) << b : '0;
      end
    end

    carry_save_tree #(
      .ROWS  (15),
      .WIDTH (31)
    ) u_tree (
      .rows  (terms),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge gated_clk) begin
      if (stage_valid[0]) begin
        product_sum <= tree_sum;
        product_carry <= tree_carry;
      end
    end

    // offset and final add
    logic [31:0] product;

    always_ff @(posedge gated_clk) begin
      if (stage_valid[1]) begin
        product <= 32'(product_sum) + 32'(product_carry) + stage_offset;
      end
    end

    // shift
    // The shift is at least 18 and the product below 2^30, so the level never exceeds 3277
    // and the clip to 16 bits can never act. Only bits 29 to 18 of the product are shifted.
    logic [11:0] shifted;

    assign shifted = product[29:18] >> (stage_shift[2] - 5'd18);

    always_ff @(posedge gated_clk) begin
      if (stage_valid[2]) begin
        level_magnitude <= shifted;
        rate_index[j] <= |shifted[11:4] ? 4'd15 : shifted[3:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && stage_valid[2]) begin
        assert (stage_shift[2] >= 5'd18 && product < 32'h4000_0000);
      end
    end

    // sign
    always_ff @(posedge gated_clk) begin
      if (coefficient_valid) begin
        negative_pipe[0] <= coefficient < 0;
      end
      for (int s = 1; s < 4; s++) begin
        if (stage_valid[s-1]) begin
          negative_pipe[s] <= negative_pipe[s-1];
        end
      end
      if (stage_valid[3]) begin
        level_data[16*j +: 16] <= negative_pipe[3] ? -16'(level_magnitude) : 16'(level_magnitude);
      end
    end
  end

  // rate
  always_ff @(posedge gated_clk) begin
    if (stage_valid[3]) begin
      logic [11:0] total;
      total = '0;
      for (int j = 0; j < W; j++) begin
        total += 12'(rate_table[8*rate_index[j] +: 8]);
      end
      level_rate_sum <= total;
    end
  end

  assign clock_enable = coefficient_valid | (|stage_valid);

endmodule
