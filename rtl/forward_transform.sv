// Residual and forward 2-D transform of one candidate every 64 / W cycles.
// The predicted block is upsampled again here, W samples a cycle in raster order, and
// subtracted from the original. Rows go through the row DCT into a transpose buffer, and
// once the block is in, its columns go through the column DCT and leave as coefficient
// groups in column order. Every size runs on the timetable of an 8x8 block, one line every
// 8 / W cycles, so a smaller CU leaves idle cycles and never crowds the next candidate.

module forward_transform
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic                         clk,
  input  logic                         gated_clk,
  input  logic                         rst,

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

  output logic                         coefficient_valid,
  output candidate_t                   coefficient_candidate,
  output logic                         coefficient_first,
  output logic                         coefficient_last,
  output logic [RESIDUAL_WIDTH*16-1:0] coefficient_data,

  output logic                         clock_enable
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int LINE_CYCLES = 8 / W;
  localparam int BLOCK_CYCLES = 64 / W;
  localparam int COUNT_BITS = $clog2(BLOCK_CYCLES);
  localparam int GROUP_BITS = $clog2(64 / W);
  localparam int CORE_LATENCY = LINE_CYCLES + 2;
  localparam int ROW_STAGES = W < 8 ? 1 : 0;
  localparam int END_STAGES = CORE_LATENCY + 1 + ROW_STAGES;

  // block registers
  // We register the matrix unit's block and candidate before the upsampler sees them and
  // start the feed a cycle later, so the matrix unit's valid drives only these loads. The
  // request copy may load on arrival because a block's last request goes out no later than
  // the cycle its successor arrives.
  logic                  entry_valid;
  candidate_t            request_candidate;
  logic [159:0]          request_block;
  logic                  feed_active;
  logic [COUNT_BITS-1:0] feed_count;
  candidate_t            feed_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= prediction_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prediction_valid) begin
      request_block <= prediction_block;
      request_candidate <= prediction_candidate;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_active <= 1'b0;
      feed_count <= '0;
    end else if (entry_valid) begin
      feed_active <= 1'b1;
      feed_count <= '0;
    end else if (feed_active) begin
      feed_count <= feed_count + 1'b1;
      if (feed_count == COUNT_BITS'(BLOCK_CYCLES - 1)) begin
        feed_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (entry_valid) begin
      feed_candidate <= request_candidate;
    end
  end

  // The feed takes exactly 64 / W cycles, so a block may enter in its last cycle at the earliest
  always_ff @(posedge clk) begin
    if (!rst && entry_valid) begin
      assert (!feed_active || feed_count == COUNT_BITS'(BLOCK_CYCLES - 1));
    end
  end

  // upsampler requests
  // A request goes out in the cycle before the feed reaches its count, which hides the
  // upsampler's second stage. Every group after the first is worked out a cycle ahead and
  // registered, and all of them read the block, candidate and references from registers.
  logic                  next_active;
  logic [COUNT_BITS-1:0] next_count;
  candidate_t            next_candidate;
  logic                  ahead_active;
  logic [COUNT_BITS-1:0] ahead_count;
  logic                  ahead_request;
  logic [5:0]            ahead_first_sample;
  logic [79:0]           held_ref_top;
  logic [79:0]           held_ref_left;
  logic [2:0]            feed_line;
  int                    feed_phase;
  logic                  feed_tall;
  logic                  feed_wide;
  logic                  feed_request;
  logic [5:0]            feed_first_sample;

  function automatic logic group_requested(input logic [1:0] size, input logic [COUNT_BITS-1:0] count);
    logic wide;
    logic tall;
    int   line;
    int   phase;
    wide = size_width(size) == 4'd8;
    tall = size_height(size) == 4'd8;
    line = int'(count) / LINE_CYCLES;
    phase = int'(count) % LINE_CYCLES;
    // A row of four at W = 8 shares its group with the next row
    if (!tall && line >= 4) begin
      return 1'b0;
    end else if (!wide && W == 8) begin
      return line % 2 == 0;
    end else if (!wide) begin
      return phase * W < 4;
    end
    return 1'b1;
  endfunction

  function automatic logic [5:0] group_first_sample(input logic [1:0] size, input logic [COUNT_BITS-1:0] count);
    int line;
    int phase;
    line = int'(count) / LINE_CYCLES;
    phase = int'(count) % LINE_CYCLES;
    return size_width(size) == 4'd8 ? 6'(8 * line + phase * W) : 6'(4 * line + phase * W);
  endfunction

  always_comb begin
    next_active = feed_active && feed_count != COUNT_BITS'(BLOCK_CYCLES - 1);
    next_count = feed_count + 1'b1;
    next_candidate = feed_candidate;
    if (entry_valid) begin
      next_active = 1'b1;
      next_count = '0;
      next_candidate = request_candidate;
    end
  end

  assign ahead_active = next_active && next_count != COUNT_BITS'(BLOCK_CYCLES - 1);
  assign ahead_count = next_count + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead_request <= 1'b0;
    end else begin
      ahead_request <= ahead_active && group_requested(next_candidate.size, ahead_count);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (ahead_active) begin
      ahead_first_sample <= group_first_sample(next_candidate.size, ahead_count);
    end
    if (prediction_valid) begin
      held_ref_top <= slot_ref_top[80*prediction_candidate.slot +: 80];
      held_ref_left <= slot_ref_left[80*prediction_candidate.slot +: 80];
    end
  end

  // Group 0 is requested for every size
  assign upsample_valid = entry_valid || ahead_request;
  assign upsample_candidate = request_candidate;
  assign upsample_block = request_block;
  assign upsample_ref_top = held_ref_top;
  assign upsample_ref_left = held_ref_left;
  assign upsample_first_sample = entry_valid ? 6'd0 : ahead_first_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_request <= 1'b0;
    end else begin
      feed_request <= upsample_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (upsample_valid) begin
      feed_first_sample <= upsample_first_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (upsample_valid == (next_active && group_requested(next_candidate.size, next_count)));
      assert (!upsample_valid || upsample_first_sample == group_first_sample(next_candidate.size, next_count));
    end
  end

  assign feed_wide = size_width(feed_candidate.size) == 4'd8;
  assign feed_tall = size_height(feed_candidate.size) == 4'd8;
  assign feed_line = 3'(feed_count / LINE_CYCLES);
  assign feed_phase = int'(feed_count) % LINE_CYCLES;

  // original samples
  // The slot's word is taken as the block enters and the group a cycle before the
  // subtraction, so neither select has to reach across all four slots and groups at once.
  // The word must not load on arrival, as the block before still reads its last group then.
  logic [63:0][9:0]            original_word;
  logic [64/W-1:0][W*10-1:0]   original_groups;
  logic [W*10-1:0]             original_group;

  always_ff @(posedge gated_clk) begin
    if (entry_valid) begin
      original_word <= slot_original[640*request_candidate.slot +: 640];
    end
  end

  assign original_groups = original_word;

  always_ff @(posedge gated_clk) begin
    if (feed_request) begin
      original_group <= original_groups[GROUP_BITS'(feed_first_sample / W)];
    end
  end

  // residual
  logic                  subtract_valid;
  logic [2:0]            subtract_line;
  logic                  subtract_wide;

  always_ff @(posedge clk) begin
    if (rst) begin
      subtract_valid <= 1'b0;
    end else begin
      subtract_valid <= feed_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (feed_request) begin
      subtract_line <= feed_line;
      subtract_wide <= feed_wide;
    end
  end

  logic signed [10:0] residual [W];

  always_comb begin
    for (int j = 0; j < W; j++) begin
      residual[j] = $signed({1'b0, original_group[10*j +: 10]}) - $signed({1'b0, upsample_prediction[10*j +: 10]});
    end
  end

  // row assembly
  logic               row_ready;
  logic [2:0]         row_line;
  logic               row_wide;
  logic [7:0][10:0]   row_samples;

  if (W < 8) begin : row_narrow
    logic [2:0] subtract_position;
    logic       subtract_row_end;

    always_ff @(posedge gated_clk) begin
      if (feed_request) begin
        subtract_position <= 3'(feed_phase * W);
      end
    end

    // A row of four is complete after its first half, but it is passed on at the end of its
    // line time like any other, because the row transform takes a line every 8 / W cycles.
    always_ff @(posedge clk) begin
      if (rst) begin
        subtract_row_end <= 1'b0;
        row_ready <= 1'b0;
      end else begin
        subtract_row_end <= feed_active && feed_phase == LINE_CYCLES - 1 && (feed_tall || !feed_line[2]);
        row_ready <= subtract_row_end;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (subtract_valid) begin
        row_line <= subtract_line;
        row_wide <= subtract_wide;
        for (int j = 0; j < W; j++) begin
          row_samples[int'(subtract_position) + j] <= residual[j];
        end
      end
    end
  end else begin : row_full
    // A whole row goes to the row transform in the cycle of its subtraction. The group of a CU
    // four wide holds two rows, and the second follows a cycle later.
    logic             second_ready;
    logic [2:0]       second_line;
    logic [3:0][10:0] second_row;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_ready <= 1'b0;
      end else begin
        second_ready <= subtract_valid && !subtract_wide;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (subtract_valid) begin
        second_line <= subtract_line + 1'b1;
        for (int j = 0; j < 4; j++) begin
          second_row[j] <= residual[4+j];
        end
      end
    end

    assign row_ready = subtract_valid || second_ready;
    assign row_line = subtract_valid ? subtract_line : second_line;
    assign row_wide = subtract_valid && subtract_wide;

    always_comb begin
      for (int j = 0; j < 8; j++) begin
        row_samples[j] = subtract_valid ? residual[j] : j < 4 ? second_row[j] : '0;
      end
    end
  end

  // row transform
  logic            row_busy;
  logic            row_result_valid;
  logic [2:0]      row_result_line;
  logic [7:0][15:0] row_result;

  forward_dct_core #(
    .INPUT_WIDTH (11),
    .SHIFT_BASE  (1),
    .TAG_WIDTH   (3),
    .LANES       (W)
  ) u_row_dct (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .line_valid   (row_ready),
    .line_eight   (row_wide),
    .line_tag     (row_line),
    .line_data    (row_samples),
    .busy         (row_busy),
    .result_valid (row_result_valid),
    .result_tag   (row_result_line),
    .result_data  (row_result)
  );

  // block end
  // The end token follows the last feed cycle through the same stages as row 7 of an 8x8 block
  logic [END_STAGES-1:0] block_end;
  candidate_t tail_candidate;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_end <= '0;
    end else begin
      block_end <= {block_end[END_STAGES-2:0], feed_active && feed_count == COUNT_BITS'(BLOCK_CYCLES - 1)};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (feed_active && feed_count == COUNT_BITS'(BLOCK_CYCLES - 1)) begin
      tail_candidate <= feed_candidate;
    end
  end

  // transpose
  logic                  read_active;
  logic [COUNT_BITS-1:0] read_count;
  candidate_t            read_candidate;
  logic [2:0]            read_line;
  logic                  read_tall;
  logic                  column_fire;
  logic                  read_end;
  logic                  read_step;
  logic [7:0][15:0]      column_samples;

  transpose_buffer #(
    .WIDTH (16)
  ) u_transpose (
    .clk             (clk),
    .gated_clk       (gated_clk),
    .rst             (rst),
    .write_valid     (row_result_valid),
    .write_line      (row_result_line),
    .write_data      (row_result),
    .write_block_end (block_end[END_STAGES-1]),
    .read_step       (read_step),
    .read_data       (column_samples)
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
  assign read_tall = size_height(read_candidate.size) == 4'd8;
  assign read_end = read_active && read_count == COUNT_BITS'(BLOCK_CYCLES - 1);
  assign read_step = read_active && int'(read_count) % LINE_CYCLES == LINE_CYCLES - 1;
  assign column_fire = read_active && int'(read_count) % LINE_CYCLES == 0
                       && (size_width(read_candidate.size) == 4'd8 || !read_line[2]);

  // The buffer's read rings count whole blocks
  always_ff @(posedge clk) begin
    if (!rst && block_end[END_STAGES-1]) begin
      assert (!read_active || read_end);
    end
  end

  // column transform
  logic             column_busy;
  logic             column_result_valid;
  // The result's tag pairs the columns of a CU four tall at W = 8 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic             column_result_tall;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]       column_result_line;
  logic [7:0][15:0] column_result;

  forward_dct_core #(
    .INPUT_WIDTH (16),
    .SHIFT_BASE  (6),
    .TAG_WIDTH   (4),
    .LANES       (W)
  ) u_column_dct (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst          (rst),
    .line_valid   (column_fire),
    .line_eight   (read_tall),
    .line_tag     ({read_tall, read_line}),
    .line_data    (column_samples),
    .busy         (column_busy),
    .result_valid (column_result_valid),
    .result_tag   ({column_result_tall, column_result_line}),
    .result_data  (column_result)
  );

  // coefficient groups
  logic [7:0][15:0]      output_samples;
  logic [2:0]            output_column;
  logic [$clog2(LINE_CYCLES+1)-1:0] output_phase;
  logic                  output_tall;
  logic                  output_wide;
  logic [5:0]            output_index;

  assign output_tall = size_height(coefficient_candidate.size) == 4'd8;
  assign output_wide = size_width(coefficient_candidate.size) == 4'd8;

  if (W < 8) begin : coefficient_register
    always_ff @(posedge clk) begin
      if (rst) begin
        coefficient_valid <= 1'b0;
        output_phase <= '0;
      end else if (column_result_valid) begin
        coefficient_valid <= 1'b1;
        output_phase <= '0;
      end else if (coefficient_valid) begin
        if (int'(output_phase) == (output_tall ? LINE_CYCLES : 4 / W) - 1) begin
          coefficient_valid <= 1'b0;
        end else begin
          output_phase <= output_phase + 1'b1;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (column_result_valid) begin
        output_column <= column_result_line;
        if (column_result_line == 3'd0) begin
          coefficient_candidate <= read_candidate;
        end
        output_samples <= column_result;
      end
    end
  end else begin : coefficient_direct
    // At W = 8 the groups leave from the column transform's result register, and the
    // candidate is loaded a cycle before column 0 appears there. The column of a CU four
    // tall fills half a group, so the first of a pair waits for the second.
    logic [CORE_LATENCY-2:0] first_ahead;
    logic [3:0][15:0]        first_column;

    always_ff @(posedge clk) begin
      if (rst) begin
        first_ahead <= '0;
      end else begin
        first_ahead <= (CORE_LATENCY-1)'({first_ahead, column_fire && read_line == 3'd0});
      end
    end

    always_ff @(posedge gated_clk) begin
      if (first_ahead[CORE_LATENCY-2]) begin
        coefficient_candidate <= read_candidate;
      end
      if (column_result_valid && !column_result_tall && !column_result_line[0]) begin
        first_column <= column_result[3:0];
      end
    end

    assign coefficient_valid = column_result_valid && (column_result_tall || column_result_line[0]);
    assign output_column = column_result_line;
    assign output_phase = '0;
    assign output_samples = column_result_tall ? column_result : {column_result[3:0], first_column};
  end

  assign output_index = 6'((int'(output_column) * (output_tall ? 8 : 4) + int'(output_phase) * W) / W);
  assign coefficient_first = output_index == 6'd0;
  assign coefficient_last = int'(output_index) == (output_wide ? 8 : 4) * (output_tall ? 8 : 4) / W - 1;

  always_comb begin
    for (int i = 0; i < W; i++) begin
      coefficient_data[16*i +: 16] = output_samples[int'(output_phase) * W + i];
    end
  end

  assign clock_enable = prediction_valid | entry_valid | feed_active | subtract_valid | row_ready | row_busy
                        | (|block_end) | read_active | column_busy;

endmodule
