// Dequantization, inverse 2-D transform and reconstruction of one candidate every 64 / W cycles.
// Levels arrive in column order on the forward transform's timetable. They are scaled,
// gathered into columns for the column inverse DCT and written to a transpose buffer. Once
// the block is in, its rows go through the row inverse DCT and are added to the prediction,
// which is upsampled again from the predicted block kept in a queue of QUEUE_DEPTH entries.

module inverse_transform
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         gated_clk,
  input  logic                         rst,

  input  logic                         level_valid,
  input  candidate_t                   level_candidate,
  input  logic                         level_first,
  // The last group is known from the timetable
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                         level_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [RESIDUAL_WIDTH*16-1:0] level_data,

  input  logic                         prediction_valid,
  input  candidate_t                   prediction_candidate,
  input  logic [159:0]                 prediction_block,

  input  logic [2559:0]                slot_original,
  input  logic [319:0]                 slot_ref_top,
  input  logic [319:0]                 slot_ref_left,

  output logic                         upsample_valid,
  output candidate_t                   upsample_candidate,
  output logic [159:0]                 upsample_block,
  output logic [79:0]                  upsample_ref_top,
  output logic [79:0]                  upsample_ref_left,
  output logic [5:0]                   upsample_first_sample,
  input  logic [RESIDUAL_WIDTH*10-1:0] upsample_prediction,

  output logic                         recon_valid,
  output candidate_t                   recon_candidate,
  output logic                         recon_first,
  output logic                         recon_last,
  output logic [RESIDUAL_WIDTH*10-1:0] recon_data,
  output logic [RESIDUAL_WIDTH*10-1:0] recon_original,

  output logic                         clock_enable
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int LINE_CYCLES = 8 / W;
  localparam int BLOCK_CYCLES = 64 / W;
  localparam int COUNT_BITS = $clog2(BLOCK_CYCLES);
  localparam int GROUP_BITS = $clog2(64 / W);
  localparam int CORE_LATENCY = LINE_CYCLES + 3;
  localparam int END_STAGES = CORE_LATENCY + 1;
  localparam int ROW_STAGES = W < 8 ? 1 : 0;
  localparam int RESIDUAL_STAGES = W < 8 ? 1 : 0;
  localparam int AHEAD_STAGES = CORE_LATENCY - 3 + RESIDUAL_STAGES;
  localparam int EXPECT_STAGES = CORE_LATENCY - AHEAD_STAGES;
  // A block stays queued from its arrival until the next candidate's reconstruction starts.
  // The pointers wrap at QUEUE_DEPTH, which need not be a power of two.
  localparam int QUEUE_DEPTH = prediction_cycles(W) / BLOCK_CYCLES + 2;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH);

  function automatic int level_scale_entry(input logic rectangular, input logic [2:0] remainder);
    case (remainder)
      3'd0:    return rectangular ? 57 : 40;
      3'd1:    return rectangular ? 64 : 45;
      3'd2:    return rectangular ? 72 : 51;
      3'd3:    return rectangular ? 80 : 57;
      3'd4:    return rectangular ? 90 : 64;
      3'd5:    return rectangular ? 102 : 72;
      default: return 0;
    endcase
  endfunction

  // dequantization parameters
  logic [6:0] scaled_qp;
  logic [3:0] per;
  logic [2:0] rem;
  logic [2:0] log_sum;
  logic       rect;
  logic [6:0] level_scale;
  logic [4:0] dequant_shift;

  assign scaled_qp = 7'(level_candidate.qp) + 7'd12;
  assign per = 4'(scaled_qp / 7'd6);
  assign rem = 3'(scaled_qp % 7'd6);
  assign log_sum = (size_width(level_candidate.size) == 4'd8 ? 3'd3 : 3'd2)
                   + (size_height(level_candidate.size) == 4'd8 ? 3'd3 : 3'd2);
  assign rect = log_sum[0];
  assign level_scale = 7'(level_scale_entry(rect, rem));

  // The factor 16 and the shifts by per and bdShift fold into one shift, left when positive
  assign dequant_shift = 5'(per) - 5'd1 - 5'(rect) - 5'(log_sum >> 1);

  // dequantization pipeline
  logic [2:0]  dequant_valid;
  candidate_t [2:0] dequant_candidate;
  logic [2:0]  dequant_first;
  logic [1:0][4:0] dequant_shift_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      dequant_valid <= '0;
    end else begin
      dequant_valid <= {dequant_valid[1:0], level_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (level_valid) begin
      dequant_candidate[0] <= level_candidate;
      dequant_first[0] <= level_first;
      dequant_shift_pipe[0] <= dequant_shift;
    end
    if (dequant_valid[0]) begin
      dequant_candidate[1] <= dequant_candidate[0];
      dequant_first[1] <= dequant_first[0];
      dequant_shift_pipe[1] <= dequant_shift_pipe[0];
    end
    if (dequant_valid[1]) begin
      dequant_candidate[2] <= dequant_candidate[1];
      dequant_first[2] <= dequant_first[1];
    end
  end

  logic [W-1:0][15:0] dequantized;

  for (genvar j = 0; j < W; j++) begin : lane
    logic [6:0][22:0] terms;
    logic [22:0]      tree_sum;
    logic [22:0]      tree_carry;
    logic [22:0]      product_sum;
    logic [22:0]      product_carry;
    logic signed [22:0] product;

    // partial products
    always_comb begin
      for (int b = 0; b < 7; b++) begin
        terms[b] = level_scale[b] ? 23'($signed(level_data[16*j +: 16])) << b : '0;
      end
    end

    carry_save_tree #(
      .ROWS  (7),
      .WIDTH (23)
    ) u_tree (
      .rows  (terms),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge gated_clk) begin
      if (level_valid) begin
        product_sum <= tree_sum;
        product_carry <= tree_carry;
      end
    end

    // final add with the rounding of a right shift
    always_ff @(posedge gated_clk) begin
      if (dequant_valid[0]) begin
        if (dequant_shift_pipe[0][4]) begin
          product <= $signed(product_sum + product_carry + (23'd1 << (-dequant_shift_pipe[0] - 5'd1)));
        end else begin
          product <= $signed(product_sum + product_carry);
        end
      end
    end

    // shift and saturate
    logic signed [31:0] shifted;

    always_comb begin
      if (dequant_shift_pipe[1][4]) begin
        shifted = 32'(product) >>> (-dequant_shift_pipe[1]);
      end else begin
        shifted = 32'(product) <<< dequant_shift_pipe[1];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (dequant_valid[1]) begin
        if (shifted > 32767) begin
          dequantized[j] <= 16'h7fff;
        end else if (shifted < -32768) begin
          dequantized[j] <= 16'h8000;
        end else begin
          dequantized[j] <= shifted[15:0];
        end
      end
    end
  end

  // column assembly
  logic             column_valid;
  logic             column_tall;
  logic [GROUP_BITS-1:0] group_count;
  logic [GROUP_BITS-1:0] group_index;
  logic             column_ready;
  logic [2:0]       column_line;
  logic             column_eight;
  logic [7:0][15:0] column_samples;
  logic             column_fire;
  logic [2:0]       column_fire_line;
  logic             column_fire_eight;
  logic [7:0][15:0] column_fire_samples;
  // Only the size is read. The copy is kept because Icarus fails on a member
  // of an array element.
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t       column_candidate;
  /* verilator lint_on UNUSEDSIGNAL */

  assign column_valid = dequant_valid[2];
  assign column_candidate = dequant_candidate[2];
  assign column_tall = size_height(column_candidate.size) == 4'd8;
  assign group_index = dequant_first[2] ? '0 : group_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_count <= '0;
    end else if (column_valid) begin
      group_count <= group_index + 1'b1;
    end
  end

  logic column_waiting;

  if (W < 8) begin : column_narrow
    int position;

    assign position = int'(group_index) * W % (column_tall ? 8 : 4);

    // A column of four is complete after its first groups, but it is held back to the end of
    // its line time, because the column transform takes a line every 8 / W cycles.
    localparam int SHORT_DELAY = LINE_CYCLES - 4 / W;

    logic [SHORT_DELAY-1:0] short_ready;

    always_ff @(posedge clk) begin
      if (rst) begin
        short_ready <= '0;
        column_ready <= 1'b0;
      end else begin
        short_ready <= SHORT_DELAY'({short_ready, column_valid && !column_tall && position + W == 4});
        column_ready <= (column_valid && column_tall && position + W == 8) || short_ready[SHORT_DELAY-1];
      end
    end

    assign column_waiting = |short_ready;

    always_ff @(posedge gated_clk) begin
      if (column_valid) begin
        column_line <= 3'(int'(group_index) * W / (column_tall ? 8 : 4));
        column_eight <= column_tall;
        for (int j = 0; j < W; j++) begin
          column_samples[position + j] <= dequantized[j];
        end
      end
    end

    assign column_fire = column_ready;
    assign column_fire_line = column_line;
    assign column_fire_eight = column_eight;
    assign column_fire_samples = column_samples;
  end else begin : column_full
    // A group of a CU four tall holds two columns: the first goes straight to the
    // transform, the second a cycle later, which keeps both on the 8x8 timetable.
    logic bypass;

    assign column_waiting = 1'b0;
    assign bypass = column_valid && !column_tall;

    always_ff @(posedge clk) begin
      if (rst) begin
        column_ready <= 1'b0;
      end else begin
        column_ready <= column_valid;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (column_valid) begin
        column_line <= column_tall ? 3'(group_index) : 3'(2 * group_index + 1);
        column_eight <= column_tall;
        column_samples[3:0] <= column_tall ? dequantized[3:0] : dequantized[7:4];
        column_samples[7:4] <= dequantized[7:4];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst) begin
        assert (!(bypass && column_ready));
      end
    end

    assign column_fire = bypass || column_ready;
    assign column_fire_line = bypass ? 3'(2 * group_index) : column_line;
    assign column_fire_eight = bypass ? 1'b0 : column_eight;
    assign column_fire_samples = bypass ? dequantized : column_samples;
  end

  // column transform
  logic             column_busy;
  logic             column_result_valid;
  logic [2:0]       column_result_line;
  logic [7:0][15:0] column_result;

  inverse_dct_core #(
    .INPUT_WIDTH (16),
    .SHIFT       (7),
    .CLIP        (1'b1),
    .TAG_WIDTH   (3),
    .LANES       (W)
  ) u_column_dct (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .line_valid   (column_fire),
    .line_eight   (column_fire_eight),
    .line_tag     (column_fire_line),
    .line_data    (column_fire_samples),
    .busy         (column_busy),
    .result_valid (column_result_valid),
    .result_tag   (column_result_line),
    .result_data  (column_result)
  );

  // block end
  // The timetable starts with the first group, one cycle earlier for paired columns at W = 8
  logic                  block_active;
  logic [COUNT_BITS-1:0] block_count;
  logic                  block_origin;
  logic [END_STAGES-1:0] block_end;
  candidate_t            tail_candidate;

  assign block_origin = block_active && block_count == COUNT_BITS'(BLOCK_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_active <= 1'b0;
      block_count <= '0;
      block_end <= '0;
    end else begin
      block_end <= {block_end[END_STAGES-2:0], block_origin};
      if (column_valid && dequant_first[2]) begin
        block_active <= 1'b1;
        block_count <= (W == 8 && !column_tall) ? COUNT_BITS'(2) : COUNT_BITS'(1);
      end else if (block_active) begin
        block_count <= block_count + 1'b1;
        if (block_origin) begin
          block_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_origin) begin
      tail_candidate <= dequant_candidate[2];
    end
  end

  // transpose
  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  candidate_t            read_candidate;
  logic [2:0]            read_line;
  logic                  read_wide;
  logic                  read_end;
  logic                  read_step;
  logic                  row_fire;
  logic [7:0][15:0]      read_samples;

  transpose_buffer #(
    .WIDTH (16)
  ) u_transpose (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst             (rst),
    .write_valid     (column_result_valid),
    .write_line      (column_result_line),
    .write_data      (column_result),
    .write_block_end (block_end[END_STAGES-1]),
    .read_step       (read_step),
    .read_data       (read_samples)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_count <= '0;
    end else if (block_end[END_STAGES-1]) begin
      read_active <= 1'b1;
      read_count <= '0;
    end else if (read_active) begin
      read_count <= read_count + 1'b1;
      if (read_end) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_end[END_STAGES-1]) begin
      read_candidate <= tail_candidate;
    end
  end

  assign read_line = 3'(read_count / LINE_CYCLES);
  assign read_wide = size_width(read_candidate.size) == 4'd8;
  assign read_end = read_active && read_count == COUNT_BITS'(BLOCK_CYCLES - 1);
  assign read_step = read_active && int'(read_count) % LINE_CYCLES == LINE_CYCLES - 1;
  assign row_fire = read_active && int'(read_count) % LINE_CYCLES == 0
                    && (size_height(read_candidate.size) == 4'd8 || !read_line[2]);

  // The buffer's read rings count whole blocks
  always_ff @(posedge clk) begin
    if (!rst && block_end[END_STAGES-1]) begin
      assert (!read_active || read_end);
    end
  end

  // row register
  // At W = 8 the row goes straight from the buffer to the row transform, as the columns do in
  // the forward transform, which saves a cycle of latency there.
  logic             row_loaded;
  logic [3:0]       row_tag;
  logic [7:0][15:0] row_samples;

  if (W < 8) begin : row_register
    always_ff @(posedge clk) begin
      if (rst) begin
        row_loaded <= 1'b0;
      end else begin
        row_loaded <= row_fire;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (row_fire) begin
        row_tag <= {read_wide, read_line};
        row_samples <= read_samples;
      end
    end
  end else begin : row_direct
    assign row_loaded = row_fire;
    assign row_tag = {read_wide, read_line};
    assign row_samples = read_samples;
  end

  // row transform
  logic             row_busy;
  logic             row_result_valid;
  // The result's tag pairs the rows of a CU four wide at W = 8 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic             row_result_wide;
  logic [2:0]       row_result_line;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0][15:0] row_result;

  inverse_dct_core #(
    .INPUT_WIDTH (16),
    .SHIFT       (10),
    .CLIP        (1'b0),
    .TAG_WIDTH   (4),
    .LANES       (W)
  ) u_row_dct (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .line_valid   (row_loaded),
    .line_eight   (row_tag[3]),
    .line_tag     (row_tag),
    .line_data    (row_samples),
    .busy         (row_busy),
    .result_valid (row_result_valid),
    .result_tag   ({row_result_wide, row_result_line}),
    .result_data  (row_result)
  );

  // residual rows
  // At W = 8 the reconstruction adds the row transform's result in the cycle it appears. Two
  // rows of four share a group there, so the first waits for the second.
  logic [7:0][15:0] residual_samples;

  if (W < 8) begin : residual_register
    always_ff @(posedge gated_clk) begin
      if (row_result_valid) begin
        residual_samples <= row_result;
      end
    end
  end else begin : residual_direct
    logic [3:0][15:0] first_row;

    always_ff @(posedge gated_clk) begin
      if (row_result_valid && !row_result_wide && !row_result_line[0]) begin
        first_row <= row_result[3:0];
      end
    end

    assign residual_samples = row_result_wide ? row_result : {row_result[3:0], first_row};
  end

  // prediction queue
  logic [QUEUE_DEPTH-1:0][159:0] queue_block;
  candidate_t [QUEUE_DEPTH-1:0] queue_candidate;
  logic [QUEUE_BITS-1:0] queue_write;
  logic [QUEUE_BITS-1:0] queue_read;
  logic [QUEUE_BITS-1:0] queue_next_read;
  logic         queue_head_used;
  candidate_t   request_candidate;
  logic         recon_start;

  function automatic logic [QUEUE_BITS-1:0] queue_step(input logic [QUEUE_BITS-1:0] pointer);
    return pointer == QUEUE_BITS'(QUEUE_DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  // The head stays in use until the next candidate starts, which then pops it
  assign recon_start = read_active && read_count == COUNT_BITS'(ROW_STAGES + AHEAD_STAGES);
  assign queue_next_read = queue_head_used ? queue_step(queue_read) : queue_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_head_used <= 1'b0;
    end else begin
      if (prediction_valid) begin
        queue_write <= queue_step(queue_write);
      end
      if (recon_start) begin
        queue_head_used <= 1'b1;
        queue_read <= queue_next_read;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prediction_valid) begin
      queue_block[queue_write] <= prediction_block;
      queue_candidate[queue_write] <= prediction_candidate;
    end
    if (recon_start) begin
      request_candidate <= read_candidate;
      upsample_block <= queue_block[queue_next_read];
      upsample_ref_top <= slot_ref_top[80*read_candidate.slot +: 80];
      upsample_ref_left <= slot_ref_left[80*read_candidate.slot +: 80];
    end
  end

  // row results ahead
  // The row transform's timing is fixed, so the requests are worked out before its results
  // appear and registered. The upsampler's two stages then end with the result, or a cycle
  // before it at W = 8, where the result is added without the residual register.
  logic [AHEAD_STAGES-1:0] ahead_valid;
  logic [AHEAD_STAGES-1:0][3:0] ahead_tag;
  logic                    soon_valid;
  logic                    soon_wide;
  logic [2:0]              soon_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_valid <= '0;
    end else begin
      ahead_valid <= AHEAD_STAGES'({ahead_valid, row_loaded});
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_loaded) begin
      ahead_tag[0] <= row_tag;
    end
    for (int s = 1; s < AHEAD_STAGES; s++) begin
      if (ahead_valid[s-1]) begin
        ahead_tag[s] <= ahead_tag[s-1];
      end
    end
  end

  assign soon_valid = ahead_valid[AHEAD_STAGES-1];
  assign soon_wide = ahead_tag[AHEAD_STAGES-1][3];
  assign soon_line = ahead_tag[AHEAD_STAGES-1][2:0];

  logic [EXPECT_STAGES-1:0] result_expected;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_expected <= '0;
    end else begin
      result_expected <= EXPECT_STAGES'({result_expected, soon_valid});
      assert (result_expected[EXPECT_STAGES-1] == row_result_valid);
    end
  end

  // upsampler requests
  logic                                request_first;
  logic                                request_active;
  logic [$clog2(LINE_CYCLES+1)-1:0]    request_phase;
  logic [2:0]                          request_line;
  logic                                request_wide;
  logic [2:0]                          current_line;
  int                                  current_phase;
  logic                                current_wide;
  logic [2:0]                          upsample_position;

  function automatic int row_groups(input logic wide);
    return wide ? LINE_CYCLES : (W < 8 ? 4 / W : 1);
  endfunction

  assign request_first = soon_valid && (W < 8 || soon_wide || soon_line[0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      request_active <= 1'b0;
      request_phase <= '0;
    end else if (request_first) begin
      request_active <= row_groups(soon_wide) > 1;
      request_phase <= 1;
    end else if (request_active) begin
      if (int'(request_phase) == row_groups(request_wide) - 1) begin
        request_active <= 1'b0;
      end else begin
        request_phase <= request_phase + 1'b1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_first) begin
      request_line <= soon_line;
      request_wide <= soon_wide;
    end
  end

  assign current_line = request_first ? soon_line : request_line;
  assign current_phase = request_first ? 0 : int'(request_phase);
  assign current_wide = request_first ? soon_wide : request_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      upsample_valid <= 1'b0;
    end else begin
      upsample_valid <= request_first || request_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (request_first || request_active) begin
      upsample_first_sample <= 6'(((current_wide ? 8 : 4) * int'(current_line) + current_phase * W) / W * W);
      upsample_position <= 3'(current_phase * W);
    end
  end

  assign upsample_candidate = request_candidate;

  always_ff @(posedge clk) begin
    if (!rst && upsample_valid) begin
      assert (queue_candidate[queue_read] == request_candidate);
    end
    // A block written while the head is in use lands on the head unless the head is popped in
    // the same cycle: with the pointers level, every entry is in use.
    if (!rst && prediction_valid && queue_head_used && !recon_start) begin
      assert (queue_write != queue_read);
    end
  end

  // reconstruction
  logic            wait_valid;
  logic [5:0]      wait_first_sample;
  logic [2:0]      wait_position;
  candidate_t      wait_candidate;
  logic            stage_valid;
  logic [5:0]      stage_first_sample;
  logic [2:0]      stage_position;
  candidate_t      stage_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_valid <= 1'b0;
      stage_valid <= 1'b0;
      recon_valid <= 1'b0;
    end else begin
      wait_valid <= upsample_valid;
      stage_valid <= wait_valid;
      recon_valid <= stage_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (upsample_valid) begin
      wait_first_sample <= upsample_first_sample;
      wait_position <= upsample_position;
      wait_candidate <= request_candidate;
    end
    if (wait_valid) begin
      stage_first_sample <= wait_first_sample;
      stage_position <= wait_position;
      stage_candidate <= wait_candidate;
    end
  end

  logic [4*64/W-1:0][W*10-1:0] original_words;
  logic [GROUP_BITS-1:0]       stage_group;
  logic                        stage_wide;
  logic                        stage_tall;

  assign original_words = slot_original;
  assign stage_group = GROUP_BITS'(stage_first_sample / W);
  assign stage_wide = size_width(stage_candidate.size) == 4'd8;
  assign stage_tall = size_height(stage_candidate.size) == 4'd8;

  always_ff @(posedge gated_clk) begin
    if (stage_valid) begin
      recon_candidate <= stage_candidate;
      recon_first <= stage_first_sample == 6'd0;
      recon_last <= int'(stage_first_sample) == (stage_wide ? 8 : 4) * (stage_tall ? 8 : 4) - W;
      recon_original <= original_words[{stage_candidate.slot, stage_group}];
      for (int j = 0; j < W; j++) begin
        logic signed [16:0] sum;
        sum = 17'($signed(residual_samples[int'(stage_position) + j]))
              + 17'($signed({1'b0, upsample_prediction[10*j +: 10]}));
        if (sum < 0) begin
          recon_data[10*j +: 10] <= 10'd0;
        end else if (sum > 1023) begin
          recon_data[10*j +: 10] <= 10'd1023;
        end else begin
          recon_data[10*j +: 10] <= sum[9:0];
        end
      end
    end
  end

  assign clock_enable = level_valid | (|dequant_valid) | column_ready | column_waiting | column_busy | block_active
                        | (|block_end) | read_active | row_loaded | row_busy | request_active
                        | upsample_valid | wait_valid | stage_valid | prediction_valid;

endmodule
