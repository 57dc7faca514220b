// MIP matrix multiplication, two output samples a cycle, or four at W = 8.
// A candidate reads one weight word for each output sample of a step, lane q taking
// sample LANES * step + q. Each step passes through the weight register, the paired
// products, the lane sum and the two halves of the final add with the clip, so the 16
// samples are complete 15 cycles after the issue with two lanes. Four lanes read four
// weight words a cycle, from each matrix lane's two banks (the words of even and of odd
// address), and read the first in the accept cycle, so they are done after 10 cycles.

module matrix_unit
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  input  logic         issue_valid,
  input  candidate_t   issue_candidate,
  input  logic [39:0]  issue_reduced_top,
  input  logic [39:0]  issue_reduced_left,

  output logic         weight_read,
  output logic [6:0]   weight_address,
  // Bits 63:56 of a weight word are never written, and the second banks are read only
  // with four lanes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  weight_read_data0,
  input  logic [63:0]  weight_read_data1,
  input  logic [63:0]  weight_read_data2,
  input  logic [63:0]  weight_read_data3,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         prediction_valid,
  output candidate_t   prediction_candidate,
  output logic [159:0] prediction_block,

  output logic         clock_enable
);

  localparam int LANES = RESIDUAL_WIDTH == 8 ? 4 : 2;
  localparam int STEPS = 16 / LANES;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(STEPS - 1);

  // Issue stage. The issue comes late through the intake's abort handling, so
  // we sample it on the ungated clock in every cycle and let neither a load
  // enable nor the clock gate depend on issue_valid.
  logic        accept_valid;
  candidate_t  accept_candidate;
  logic [39:0] accept_top;
  logic [39:0] accept_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_valid <= 1'b0;
    end else begin
      accept_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    accept_candidate <= issue_candidate;
    accept_top <= issue_reduced_top;
    accept_left <= issue_reduced_left;
  end

  // Issue register
  candidate_t  issued;
  logic [39:0] issued_top;
  logic [39:0] issued_left;

  always_ff @(posedge gated_clk) begin
    if (accept_valid) begin
      issued <= accept_candidate;
      issued_top <= accept_top;
      issued_left <= accept_left;
    end
  end

  // Weight reads, one word per output sample of a step, or per two samples for 4x4
  logic                 read_active;
  logic [STEP_BITS-1:0] read_step;
  logic                 issued_small;
  logic                 read_now;
  logic [STEP_BITS-1:0] read_number;
  logic                 read_small;
  logic [4:1]           read_candidate;

  assign issued_small = issued.size == SIZE_4X4;

  if (LANES == 2) begin : read_after_accept
    always_ff @(posedge clk) begin
      if (rst) begin
        read_active <= 1'b0;
        read_step <= '0;
      end else if (accept_valid) begin
        read_active <= 1'b1;
        read_step <= '0;
      end else if (read_active) begin
        read_active <= read_step != LAST_STEP;
        read_step <= read_step + 1'b1;
      end
    end

    assign read_now = read_active;
    assign read_number = read_step;
    assign read_small = issued_small;
    assign read_candidate = issued.candidate[4:1];

    // Candidates come at least 8 cycles apart
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(accept_valid && read_active && read_step != LAST_STEP));
      end
    end
  end else begin : read_with_accept
    // With four lanes the first word is read in the accept cycle, from the accept register,
    // and read_active covers the steps after it
    always_ff @(posedge clk) begin
      if (rst) begin
        read_active <= 1'b0;
        read_step <= '0;
      end else if (accept_valid) begin
        read_active <= 1'b1;
        read_step <= STEP_BITS'(1);
      end else if (read_active) begin
        read_active <= read_step != LAST_STEP;
        read_step <= read_step + 1'b1;
      end
    end

    assign read_now = accept_valid || read_active;
    assign read_number = accept_valid ? '0 : read_step;
    assign read_small = accept_valid ? accept_candidate.size == SIZE_4X4 : issued_small;
    assign read_candidate = accept_valid ? accept_candidate.candidate[4:1] : issued.candidate[4:1];

    // Candidates come at least 4 cycles apart
    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(accept_valid && read_active));
      end
    end
  end

  // With four lanes a step of 8x8 weights reads the words 2 * step and 2 * step + 1, one
  // from each bank, so the address is the even one
  assign weight_read = read_now;
  assign weight_address = read_small ? {1'b0, read_candidate[4:1], 2'(int'(read_number) * LANES / 4)}
                                     : {1'b1, read_candidate[3:1], 3'(int'(read_number) * LANES / 2)};

  // Weight register
  logic                 data_valid;
  logic [STEP_BITS-1:0] data_step;
  logic                 data_small;
  logic                 weight_valid;
  logic [STEP_BITS-1:0] weight_step;
  logic [LANES-1:0][7:0][6:0] weight;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
      weight_valid <= 1'b0;
    end else begin
      data_valid <= read_now;
      weight_valid <= data_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_now) begin
      data_step <= read_number;
      data_small <= read_small;
    end
  end

  // A 4x4 output pair takes weights 0 to 3 of its word for even pairs and
  // 4 to 7 for odd pairs
  logic [63:0]      lane_word [LANES];
  logic [6:0]       weight_next [LANES][8];
  logic [LANES-1:0] upper_half;

  if (LANES == 2) begin : one_bank
    assign lane_word[0] = weight_read_data0;
    assign lane_word[1] = weight_read_data1;
    assign upper_half = {2{data_small && data_step[0]}};
  end else begin : two_banks
    // A 4x4 step reads one word of each matrix lane, in the bank of the step's parity
    logic bank;

    assign bank = data_small && data_step[0];
    assign lane_word[0] = bank ? weight_read_data2 : weight_read_data0;
    assign lane_word[1] = bank ? weight_read_data3 : weight_read_data1;
    assign lane_word[2] = data_small ? lane_word[0] : weight_read_data2;
    assign lane_word[3] = data_small ? lane_word[1] : weight_read_data3;
    assign upper_half = {{2{data_small}}, 2'b00};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int i = 0; i < 8; i++) begin
        weight_next[lane][i] = lane_word[lane][7*i +: 7];
        if (i < 4 && upper_half[lane]) begin
          weight_next[lane][i] = lane_word[lane][7*(i+4) +: 7];
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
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
  logic [7:0][10:0]   p;
  logic [9:0]         first_sample;
  candidate_t         product_candidate;
  logic               load_p;

  assign load_p = data_valid && data_step == '0;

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

  // Products. Each pair is 14 shifted copies of p, one per weight bit, reduced
  // to a sum and a carry row. The rows are kept at the full 21 bits of the
  // lane sum, because a sum and carry row cannot be sign-extended apart.
  // The offset 32 - 32 * sum(p) starts here as the carry-save sum of 32 * p.
  logic                   product_valid;
  logic [STEP_BITS-1:0]   product_step;
  logic [9:0]             product_first_sample;
  // pair 4 * lane + k
  logic [4*LANES-1:0][20:0] pair_sum;
  logic [4*LANES-1:0][20:0] pair_carry;
  logic [20:0]        p_sum;
  logic [20:0]        p_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= weight_valid;
    end
  end

  logic [13:0][20:0] pair_rows [LANES][4];
  logic [20:0]       pair_sum_next [LANES][4];
  logic [20:0]       pair_carry_next [LANES][4];
  logic [7:0][20:0]  p_rows;
  logic [20:0]       p_sum_next;
  logic [20:0]       p_carry_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < 7; b++) begin
          pair_rows[lane][k][2*b] = weight[lane][2*k][b] ? 21'($signed(p[2*k])) << b : 21'd0;
          pair_rows[lane][k][2*b+1] = weight[lane][2*k+1][b] ? 21'($signed(p[2*k+1])) << b : 21'd0;
        end
      end
    end
    for (int i = 0; i < 8; i++) begin
      p_rows[i] = 21'($signed(p[i])) << 5;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : product_lane
    for (genvar k = 0; k < 4; k++) begin : product_pair
      carry_save_tree #(
        .ROWS  (14),
        .WIDTH (21)
      ) u_pair (
        .rows  (pair_rows[lane][k]),
        .sum   (pair_sum_next[lane][k]),
        .carry (pair_carry_next[lane][k])
      );
    end
  end

  carry_save_tree #(
    .ROWS  (8),
    .WIDTH (21)
  ) u_p_total (
    .rows  (p_rows),
    .sum   (p_sum_next),
    .carry (p_carry_next)
  );

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        pair_sum[4*lane+k] <= pair_sum_next[lane][k];
        pair_carry[4*lane+k] <= pair_carry_next[lane][k];
      end
    end
    p_sum <= p_sum_next;
    p_carry <= p_carry_next;
    product_step <= weight_step;
    product_first_sample <= first_sample;
  end

  // The candidate leaves p's stage with its last pair, because the next
  // candidate's p can load in that same cycle.
  always_ff @(posedge gated_clk) begin
    if (weight_valid && weight_step == LAST_STEP) begin
      prediction_candidate <= product_candidate;
    end
  end

  // Lane sum. The offset goes in as ~a + ~b + 2 for -(a + b), plus the
  // rounding 32, and the first sample is added at bit 6 ahead of the shift,
  // which is exact because the shift floors. The constant 34 and the first
  // sample share one row.
  logic                   sum_valid;
  logic [STEP_BITS-1:0]   sum_step;
  logic [LANES-1:0][20:0] lane_sum;
  logic [LANES-1:0][20:0] lane_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
  end

  logic [10:0][20:0] lane_rows [LANES];
  logic [20:0]       lane_sum_next [LANES];
  logic [20:0]       lane_carry_next [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 4; k++) begin
        lane_rows[lane][2*k] = pair_sum[4*lane+k];
        lane_rows[lane][2*k+1] = pair_carry[4*lane+k];
      end
      lane_rows[lane][8] = ~p_sum;
      lane_rows[lane][9] = ~p_carry;
      lane_rows[lane][10] = {5'd0, product_first_sample, 6'd34};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : sum_lane
    carry_save_tree #(
      .ROWS  (11),
      .WIDTH (21)
    ) u_lane (
      .rows  (lane_rows[lane]),
      .sum   (lane_sum_next[lane]),
      .carry (lane_carry_next[lane])
    );
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] <= lane_sum_next[lane];
      lane_carry[lane] <= lane_carry_next[lane];
    end
    sum_step <= product_step;
  end

  // Final add, low half. Only bits 20:6 are kept, so the low half leaves its
  // bits 12:6 and its carry into bit 13.
  logic                   round_valid;
  logic [STEP_BITS-1:0]   round_step;
  logic [LANES-1:0][6:0]  round_low;
  logic [LANES-1:0]       round_carry;
  logic [LANES-1:0][7:0]  round_high_sum;
  logic [LANES-1:0][7:0]  round_high_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [20:0] sum_word;
      logic [20:0] carry_word;
      logic [13:0] low;
      sum_word = lane_sum[lane];
      carry_word = lane_carry[lane];
      low = {1'b0, sum_word[12:0]} + {1'b0, carry_word[12:0]};
      round_low[lane] <= low[12:6];
      round_carry[lane] <= low[13];
      round_high_sum[lane] <= sum_word[20:13];
      round_high_carry[lane] <= carry_word[20:13];
    end
    round_step <= sum_step;
  end

  // High half, shift and clip
  logic [7:0]              high [LANES];
  logic signed [14:0]      value [LANES];
  logic [LANES-1:0][9:0]   clipped;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      high[lane] = round_high_sum[lane] + round_high_carry[lane] + 8'(round_carry[lane]);
      value[lane] = {high[lane], round_low[lane]};
      if (value[lane] < 0) begin
        clipped[lane] = 10'd0;
      end else if (value[lane] > 15'sd1023) begin
        clipped[lane] = 10'd1023;
      end else begin
        clipped[lane] = value[lane][9:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int step = 0; step < STEPS; step++) begin
      if (round_valid && round_step == STEP_BITS'(step)) begin
        prediction_block[10*LANES*step +: 10*LANES] <= clipped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prediction_valid <= 1'b0;
    end else begin
      prediction_valid <= round_valid && round_step == LAST_STEP;
    end
  end

  assign clock_enable = accept_valid || read_active || data_valid || weight_valid || product_valid || sum_valid
                      || round_valid;

endmodule
