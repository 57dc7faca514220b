// MIP matrix multiplication, two output samples a cycle.
// A candidate reads one weight word for each of its eight output pairs, lane 0
// taking the even sample and lane 1 the odd one. Each pair passes through the
// weight register, the paired products, the adder tree and the shift and clip
// stage, so the 16 samples are complete 13 cycles after the issue and a new
// candidate can follow every 8 cycles.

module matrix_unit
  import mip_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  input  logic         issue_valid,
  input  candidate_t   issue_candidate,
  input  logic [39:0]  issue_reduced_top,
  input  logic [39:0]  issue_reduced_left,

  output logic         weight_read,
  output logic [6:0]   weight_address,
  // Bits 63:56 of a weight word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  weight_read_data0,
  input  logic [63:0]  weight_read_data1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         prediction_valid,
  output candidate_t   prediction_candidate,
  output logic [159:0] prediction_block,

  output logic         clock_enable
);

  // Issue register
  candidate_t  issued;
  logic [39:0] issued_top;
  logic [39:0] issued_left;

  always_ff @(posedge gated_clk) begin
    if (issue_valid) begin
      issued <= issue_candidate;
      issued_top <= issue_reduced_top;
      issued_left <= issue_reduced_left;
    end
  end

  // Weight reads, one word per output pair
  logic       read_active;
  logic [2:0] read_step;
  logic       issued_small;

  assign issued_small = issued.size == SIZE_4X4;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_step <= 3'd0;
    end else if (issue_valid) begin
      read_active <= 1'b1;
      read_step <= 3'd0;
    end else if (read_active) begin
      read_active <= read_step != 3'd7;
      read_step <= read_step + 3'd1;
    end
  end

  assign weight_read = read_active;
  assign weight_address = issued_small ? {1'b0, issued.candidate[4:1], read_step[2:1]} : {1'b1, issued.candidate[3:1], read_step};

  // Weight register
  logic             data_valid;
  logic [2:0]       data_step;
  logic             data_small;
  logic             weight_valid;
  logic [2:0]       weight_step;
  logic [6:0]       weight [2][8];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      data_valid <= read_active;
      weight_valid <= data_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_active) begin
      data_step <= read_step;
      data_small <= issued_small;
    end
  end

  // A 4x4 output pair takes weights 0 to 3 of its word for even pairs and
  // 4 to 7 for odd pairs
  logic [63:0]      lane_word [2];
  logic [6:0]       weight_next [2][8];
  logic             upper_half;

  assign lane_word[0] = weight_read_data0;
  assign lane_word[1] = weight_read_data1;
  assign upper_half = data_small && data_step[0];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 8; i++) begin
        weight_next[lane][i] = lane_word[lane][7*i +: 7];
        if (i < 4 && upper_half) begin
          weight_next[lane][i] = lane_word[lane][7*(i+4) +: 7];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int i = 0; i < 8; i++) begin
        weight[lane][i] <= weight_next[lane][i];
      end
    end
    weight_step <= data_step;
  end

  // Input vector p, loaded as the first weight word arrives
  logic [9:0]         pair_top [4];
  logic [9:0]         pair_left [4];
  logic [9:0]         sample [8];
  logic signed [10:0] p_next [8];
  logic signed [10:0] p [8];
  logic [9:0]         first_sample;
  candidate_t         product_candidate;
  logic               load_p;

  assign load_p = data_valid && data_step == 3'd0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pair_top[k] = issued_top[10*k +: 10];
      pair_left[k] = issued_left[10*k +: 10];
    end
    if (issued_small) begin
      sample[0] = issued.candidate[0] ? pair_left[0] : pair_top[0];
      sample[1] = issued.candidate[0] ? pair_left[1] : pair_top[1];
      sample[2] = issued.candidate[0] ? pair_top[0] : pair_left[0];
      sample[3] = issued.candidate[0] ? pair_top[1] : pair_left[1];
      sample[4] = 10'd0;
      sample[5] = 10'd0;
      sample[6] = 10'd0;
      sample[7] = 10'd0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        sample[k] = issued.candidate[0] ? pair_left[k] : pair_top[k];
        sample[k+4] = issued.candidate[0] ? pair_top[k] : pair_left[k];
      end
    end
    p_next[0] = 11'sd512 - $signed({1'b0, sample[0]});
    for (int i = 1; i < 8; i++) begin
      p_next[i] = $signed({1'b0, sample[i]}) - $signed({1'b0, sample[0]});
      if (issued_small && i >= 4) begin
        p_next[i] = 11'sd0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load_p) begin
      for (int i = 0; i < 8; i++) begin
        p[i] <= p_next[i];
      end
      first_sample <= sample[0];
      product_candidate <= issued;
    end
  end

  // Products, summed in pairs. The weights are unsigned, and the offset
  // 32 - 32 * sum(p) is formed from p in the same stage and added once with
  // the pairs, which also supplies the rounding term.
  logic               product_valid;
  logic [2:0]         product_step;
  logic [9:0]         product_first_sample;
  logic signed [18:0] product_pair [2][4];
  logic signed [13:0] p_total;
  logic signed [20:0] product_offset;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  always_comb begin
    p_total = '0;
    for (int i = 0; i < 8; i++) begin
      p_total = p_total + 14'(p[i]);
    end
  end

  // Each pair is one sum of 14 shifted copies of p, one per weight bit,
  // which synthesis reduces as a single carry-save tree.
  logic signed [18:0] pair_next [2][4];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 4; k++) begin
        pair_next[lane][k] = '0;
        for (int b = 0; b < 7; b++) begin
          pair_next[lane][k] = pair_next[lane][k]
                             + (weight[lane][2*k][b] ? 19'(p[2*k]) <<< b : 19'sd0)
                             + (weight[lane][2*k+1][b] ? 19'(p[2*k+1]) <<< b : 19'sd0);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      for (int k = 0; k < 4; k++) begin
        product_pair[lane][k] <= pair_next[lane][k];
      end
    end
    product_offset <= 21'sd32 - 21'(p_total) * 21'sd32;
    product_step <= weight_step;
    product_first_sample <= first_sample;
  end

  // The candidate leaves p's stage with its last pair, because the next
  // candidate's p can load in that same cycle.
  always_ff @(posedge gated_clk) begin
    if (weight_valid && weight_step == 3'd7) begin
      prediction_candidate <= product_candidate;
    end
  end

  // Adder tree
  logic               sum_valid;
  logic [2:0]         sum_step;
  logic [9:0]         sum_first_sample;
  logic signed [20:0] rounded [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      rounded[lane] <= 21'(product_pair[lane][0]) + 21'(product_pair[lane][1]) + 21'(product_pair[lane][2])
                     + 21'(product_pair[lane][3]) + product_offset;
    end
    sum_step <= product_step;
    sum_first_sample <= product_first_sample;
  end

  // Offset, shift and clip
  logic signed [15:0] shifted [2];
  logic signed [15:0] value [2];
  logic [9:0]         clipped [2];

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      shifted[lane] = 16'(rounded[lane] >>> 6);
      value[lane] = shifted[lane] + $signed({6'd0, sum_first_sample});
      if (value[lane] < 0) begin
        clipped[lane] = 10'd0;
      end else if (value[lane] > 16'sd1023) begin
        clipped[lane] = 10'd1023;
      end else begin
        clipped[lane] = value[lane][9:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int step = 0; step < 8; step++) begin
      if (sum_valid && sum_step == 3'(step)) begin
        prediction_block[20*step +: 20] <= {clipped[1], clipped[0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prediction_valid <= 1'b0;
    end else begin
      prediction_valid <= sum_valid && sum_step == 3'd7;
    end
  end

  assign clock_enable = issue_valid || read_active || data_valid || weight_valid || product_valid || sum_valid;

  // Candidates come at least 8 cycles apart
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issue_valid && read_active && read_step != 3'd7));
    end
  end

endmodule
