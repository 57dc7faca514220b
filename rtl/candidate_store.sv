// Candidate store of the lane.
// Each candidate takes one of the buffers of u_cand at its first level group, and its levels and reconstructed
// samples are gathered into whole 256-bit words before they are written, because the macro has no write mask.
// Buffers are handed back in candidate order as the cost unit judges them, except the best of each slot, which is
// kept for reading through SLOT_RESULT until the slot's next best replaces it. The buffer count follows W
// (mip_pkg::store_buffers), eight at W = 4.

module candidate_store
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4,
  localparam int BUFFER_BITS = $clog2(store_buffers(RESIDUAL_WIDTH))
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,
  output logic clock_enable,

  // level and reconstruction streams
  input  logic level_valid,
  input  logic level_first,
  input  logic level_last,
  input  logic [RESIDUAL_WIDTH*16-1:0] level_data,
  input  logic recon_valid,
  input  logic recon_last,
  input  logic [RESIDUAL_WIDTH*10-1:0] recon_data,

  // cost unit
  input  logic decide_valid,
  input  logic [1:0] decide_slot,
  input  logic decide_best,
  input  logic present_valid,
  input  logic [1:0] present_slot,
  input  logic [7:0] present_tag,
  input  logic [4:0] present_candidate,
  input  logic present_aborted,

  // control port
  input  logic store_read_valid,
  input  logic [BUFFER_BITS+5:0] store_read_address,
  output logic store_read_done,
  output logic [31:0] store_read_data,
  output logic [127:0] slot_result,

  // u_cand
  output logic cand_chip_enable,
  output logic cand_write_enable,
  output logic [BUFFER_BITS+2:0] cand_address,
  output logic [255:0] cand_write_data,
  input  logic [255:0] cand_read_data
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int BUFFERS = store_buffers(W);
  localparam int ORDER_DEPTH = 1 << BUFFER_BITS;
  localparam int LEVEL_GROUPS = 16 / W;
  localparam int RECON_GROUPS = 24 / W;
  localparam int LEVEL_GROUP_BITS = $clog2(LEVEL_GROUPS);
  localparam int RECON_GROUP_BITS = $clog2(RECON_GROUPS);

  // buffer allocation
  logic [BUFFERS-1:0] buffer_free;
  logic [BUFFER_BITS-1:0] allocate_buffer;
  logic allocate;
  logic [BUFFERS-1:0] release_mask;

  always_comb begin
    allocate_buffer = '0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buffer_free[b])
        allocate_buffer = BUFFER_BITS'(b);
    end
  end

  assign allocate = level_valid & level_first;

  always_ff @(posedge clk) begin
    if (rst)
      buffer_free <= '1;
    else
      buffer_free <= (buffer_free & ~(BUFFERS'(allocate) << allocate_buffer)) | release_mask;
  end

  // Buffers of candidates in flight, in candidate order. The recon pointer follows the reconstruction stream
  // and the read pointer the decisions.
  logic [ORDER_DEPTH-1:0][BUFFER_BITS-1:0] order;
  logic [BUFFER_BITS-1:0] order_write;
  logic [BUFFER_BITS-1:0] order_recon;
  logic [BUFFER_BITS-1:0] order_read;
  logic [BUFFER_BITS-1:0] recon_buffer;
  logic [BUFFER_BITS-1:0] decide_buffer;

  always_ff @(posedge gated_clk) begin
    if (allocate)
      order[order_write] <= allocate_buffer;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_write <= '0;
      order_recon <= '0;
      order_read <= '0;
    end else begin
      order_write <= order_write + BUFFER_BITS'(allocate);
      order_recon <= order_recon + BUFFER_BITS'(recon_valid & recon_last);
      order_read <= order_read + BUFFER_BITS'(decide_valid);
    end
  end

  assign recon_buffer = order[order_recon];
  assign decide_buffer = order[order_read];

  // level words
  logic [LEVEL_GROUP_BITS-1:0] level_group;
  logic [1:0] level_word;
  logic [BUFFER_BITS-1:0] level_buffer;
  logic [255:0] level_word_data;
  logic level_complete;
  logic level_ready;
  logic [BUFFER_BITS+2:0] level_write_address;

  assign level_complete = level_valid & (level_group == LEVEL_GROUP_BITS'(LEVEL_GROUPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      level_group <= '0;
      level_word <= 2'd0;
      level_ready <= 1'b0;
    end else begin
      level_ready <= level_complete;
      if (level_valid) begin
        level_group <= level_group + 1'b1;
        if (level_last)
          level_word <= 2'd0;
        else if (level_complete)
          level_word <= level_word + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (allocate)
      level_buffer <= allocate_buffer;
    if (level_complete)
      level_write_address <= {level_buffer, 1'b0, level_word};
    for (int g = 0; g < LEVEL_GROUPS; g++) begin
      if (level_valid && level_group == LEVEL_GROUP_BITS'(g))
        level_word_data[g*W*16 +: W*16] <= level_data;
    end
  end

  // reconstruction words, the last one of a candidate may be partly filled
  logic [RECON_GROUP_BITS-1:0] recon_group;
  logic [1:0] recon_word;
  logic [239:0] recon_word_data;
  logic recon_complete;
  logic recon_ready;
  logic [BUFFER_BITS-1:0] recon_write_buffer;
  logic [1:0] recon_write_word;
  logic [BUFFER_BITS+2:0] recon_write_address;

  assign recon_complete = recon_valid & (recon_last | recon_group == RECON_GROUP_BITS'(RECON_GROUPS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      recon_group <= '0;
      recon_word <= 2'd0;
      recon_ready <= 1'b0;
    end else begin
      recon_ready <= recon_complete;
      if (recon_valid) begin
        if (recon_complete)
          recon_group <= '0;
        else
          recon_group <= recon_group + 1'b1;
        if (recon_last)
          recon_word <= 2'd0;
        else if (recon_complete)
          recon_word <= recon_word + 2'd1;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (recon_complete) begin
      recon_write_buffer <= recon_buffer;
      recon_write_word <= recon_word;
    end
    for (int g = 0; g < RECON_GROUPS; g++) begin
      if (recon_valid && recon_group == RECON_GROUP_BITS'(g))
        recon_word_data[g*W*10 +: W*10] <= recon_data;
    end
  end

  // Bit 2 of a reconstruction word's address is constant, so it is no register. As a register it held X
  // until the first write, which synthesis took as 1.
  assign recon_write_address = {recon_write_buffer, 1'b1, recon_write_word};

  // Write port. A level word and a reconstruction word can finish in the same cycle, so one of them waits a
  // cycle. In that cycle only group 0 of its assembly register can be overwritten, so the hold register keeps
  // just that group, and the rest of the word is read from the assembly register.
  logic hold_valid;
  logic hold_level;
  logic [W*16-1:0] hold_group;
  logic [BUFFER_BITS+2:0] hold_address;
  logic write_request;
  logic select_level;
  logic [255:0] level_out;
  logic [255:0] recon_out;

  assign write_request = hold_valid | level_ready | recon_ready;

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= (hold_valid & (level_ready | recon_ready)) | (level_ready & recon_ready);
  end

  always_ff @(posedge gated_clk) begin
    hold_level <= hold_valid & level_ready;
    if (hold_valid && level_ready) begin
      hold_group <= level_word_data[W*16-1:0];
      hold_address <= level_write_address;
    end else begin
      hold_group <= (W*16)'(recon_word_data[W*10-1:0]);
      hold_address <= recon_write_address;
    end
  end

  always_comb begin
    level_out = level_word_data;
    recon_out = {16'd0, recon_word_data};
    if (hold_valid) begin
      level_out[W*16-1:0] = hold_group;
      recon_out[W*10-1:0] = hold_group[W*10-1:0];
    end
  end

  assign select_level = hold_valid ? hold_level : (level_ready | ~recon_ready);
  assign cand_write_data = select_level ? level_out : recon_out;

  // control reads take the port when no word is waiting
  logic read_launch;
  logic read_busy;
  logic read_capture;

  assign read_launch = store_read_valid & ~read_busy & ~write_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_busy <= 1'b0;
      read_capture <= 1'b0;
      store_read_done <= 1'b0;
    end else begin
      read_capture <= read_launch;
      store_read_done <= read_capture;
      if (read_launch)
        read_busy <= 1'b1;
      else if (store_read_done)
        read_busy <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_capture)
      store_read_data <= cand_read_data[32*store_read_address[2:0] +: 32];
  end

  assign cand_chip_enable = write_request | read_launch;
  assign cand_write_enable = write_request;

  always_comb begin
    if (hold_valid)
      cand_address = hold_address;
    else if (level_ready)
      cand_address = level_write_address;
    else if (recon_ready)
      cand_address = recon_write_address;
    else
      cand_address = store_read_address[BUFFER_BITS+5:3];
  end

  // best buffers and release
  logic [3:0] best_valid;
  logic [3:0][BUFFER_BITS-1:0] best_buffer;
  logic [3:0] best_release;

  always_comb begin
    release_mask = '0;
    best_release = 4'd0;
    if (decide_valid) begin
      if (decide_best) begin
        best_release[decide_slot] = best_valid[decide_slot];
        release_mask = BUFFERS'(best_valid[decide_slot]) << best_buffer[decide_slot];
      end else begin
        release_mask = BUFFERS'(1) << decide_buffer;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      best_valid <= 4'd0;
    else if (decide_valid && decide_best)
      best_valid[decide_slot] <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (decide_valid && decide_best)
      best_buffer[decide_slot] <= decide_buffer;
  end

  // SLOT_RESULT. A presentation is loaded a cycle after the cost unit makes it, because present_slot comes late
  // from its ready queue.
  logic result_load;
  logic [1:0] load_slot;
  logic [7:0] load_tag;
  logic [4:0] load_candidate;
  logic load_aborted;

  always_ff @(posedge clk) begin
    if (rst)
      result_load <= 1'b0;
    else
      result_load <= present_valid;
  end

  always_ff @(posedge gated_clk) begin
    if (present_valid) begin
      load_slot <= present_slot;
      load_tag <= present_tag;
      load_candidate <= present_candidate;
      load_aborted <= present_aborted;
    end
  end

  logic [3:0] result_valid;
  logic [3:0] result_aborted;
  logic [3:0][BUFFER_BITS-1:0] result_buffer;
  logic [3:0][4:0] result_candidate;
  logic [3:0][7:0] result_tag;
  logic [BUFFER_BITS-1:0] load_buffer;

  // The last candidate of a job can be judged best in the cycle its result is presented. That decision is in
  // best_buffer by the load a cycle later, so no bypass is needed.
  assign load_buffer = best_valid[load_slot] ? best_buffer[load_slot] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 4'd0;
      result_aborted <= 4'd0;
      for (int s = 0; s < 4; s++) begin
        result_buffer[s] <= '0;
        result_candidate[s] <= 5'd0;
        result_tag[s] <= 8'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (result_load && load_slot == 2'(s)) begin
          result_valid[s] <= 1'b1;
          result_aborted[s] <= load_aborted;
          result_buffer[s] <= load_buffer;
          result_candidate[s] <= load_candidate;
          result_tag[s] <= load_tag;
        end else if (best_release[s]) begin
          result_valid[s] <= 1'b0;
          result_aborted[s] <= 1'b0;
          result_buffer[s] <= '0;
          result_candidate[s] <= 5'd0;
          result_tag[s] <= 8'd0;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++)
      slot_result[32*s +: 32] = {result_valid[s], result_aborted[s], 6'(result_buffer[s]), 3'd0, result_candidate[s], 8'd0,
                                 result_tag[s]};
  end

  assign clock_enable = level_valid | recon_valid | level_ready | recon_ready | read_capture | decide_valid
                      | present_valid;

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(allocate && buffer_free == '0));
      assert (!(hold_valid && level_ready && recon_ready));
    end
  end

endmodule
