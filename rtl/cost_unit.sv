// Cost unit of the lane.
// The rate of each candidate is summed from the quantizer's groups and multiplied by lambda as soon as it is
// complete, and the product waits in a short queue until it seeds the candidate's SSE accumulator at its first
// reconstructed group. The finished cost is compared with its job's best in one cycle, against a best and a slot
// check picked up while the cost takes its last group. Jobs that are complete or aborted wait in a ready queue and
// are presented on the decision port whenever a credit is held.

module cost_unit
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic clk,
  input  logic gated_clk,
  input  logic rst,
  output logic clock_enable,

  // quantizer groups, only the rate is used here
  input  logic level_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  candidate_t level_candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic level_first,
  input  logic level_last,
  input  logic [11:0] level_rate_sum,

  // reconstruction groups
  input  logic recon_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  candidate_t recon_candidate,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic recon_first,
  input  logic recon_last,
  input  logic [RESIDUAL_WIDTH*10-1:0] recon_data,
  input  logic [RESIDUAL_WIDTH*10-1:0] recon_original,

  input  logic [15:0] lambda,

  // slot table
  input  logic [3:0] slot_held,
  input  logic [31:0] slot_tag,
  input  logic [4*mip_pkg::GENERATION_BITS-1:0] slot_generation,

  // decision port
  input  logic dec_abort,
  input  logic [7:0] dec_abort_tag,
  input  logic dec_credit,
  output logic dec_valid,
  output logic [7:0] dec_tag,
  output logic [4:0] dec_mode,
  output logic [26:0] dec_cost,

  output logic decide_valid,
  output logic [1:0] decide_slot,
  output logic decide_best,

  output logic present_valid,
  output logic [1:0] present_slot,
  output logic [7:0] present_tag,
  output logic [4:0] present_candidate,
  output logic present_aborted,

  output logic end_valid,
  output logic [1:0] end_slot,

  output logic status_credit_overflow
);

  localparam int W = RESIDUAL_WIDTH;
  localparam int SUM_BITS = 20 + $clog2(W);
  // A rate cost waits from its product until its candidate's first SSE group
  localparam int RATE_DEPTH = 1 << $clog2(rate_cycles(W) / (64 / W) + 1);
  localparam int RATE_BITS = $clog2(RATE_DEPTH);

  typedef struct packed {
    logic [1:0] slot;
    logic [mip_pkg::GENERATION_BITS-1:0] generation;
    logic [4:0] candidate;
    logic       last;
  } judged_t;

  function automatic logic [9:0] absolute_difference(input logic [9:0] a, input logic [9:0] b);
    logic [10:0] forward;
    logic [9:0] backward;
    forward = {1'b0, a} - {1'b0, b};
    backward = b - a;
    return forward[10] ? backward[9:0] : forward[9:0];
  endfunction

  // rate sum
  logic [13:0] rate_total;
  logic rate_done;

  always_ff @(posedge gated_clk) begin
    if (level_valid)
      rate_total <= (level_first ? 14'd0 : rate_total) + 14'(level_rate_sum);
  end

  always_ff @(posedge clk) begin
    if (rst)
      rate_done <= 1'b0;
    else
      rate_done <= level_valid & level_last;
  end

  // lambda times rate, in four slices of the rate
  // Lambda is written only while no job is held, so a local copy a cycle
  // behind is always settled before a job's rate arrives. It keeps the
  // control port's register out of the product. Three times lambda is kept
  // the same way, so each slice is two picked multiples and one add.
  logic [15:0] lambda_local;
  logic [17:0] lambda_triple;
  logic [15:0] rate_padded;
  logic [3:0][19:0] product;
  logic [21:0] rate_cost;
  logic product_done;

  always_ff @(posedge clk) begin
    lambda_local <= lambda;
    lambda_triple <= 18'(lambda) + {1'b0, lambda, 1'b0};
  end

  function automatic logic [17:0] lambda_multiple(input logic [1:0] digit);
    case (digit)
      2'd0: return 18'd0;
      2'd1: return 18'(lambda_local);
      2'd2: return {1'b0, lambda_local, 1'b0};
      default: return lambda_triple;
    endcase
  endfunction

  assign rate_padded = 16'(rate_total);

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < 4; i++)
      product[i] <= {lambda_multiple(rate_padded[4*i+2 +: 2]), 2'd0} + 20'(lambda_multiple(rate_padded[4*i +: 2]));
  end

  always_ff @(posedge clk) begin
    if (rst)
      product_done <= 1'b0;
    else
      product_done <= rate_done;
  end

  assign rate_cost = 22'((30'(product[0]) + 30'({product[1], 4'd0}) + 30'({product[2], 8'd0})
                         + 30'({product[3], 12'd0})) >> 8);

  // rate costs waiting for their reconstruction
  logic [RATE_DEPTH-1:0][21:0] rate_queue;
  logic [RATE_BITS-1:0] rate_write;
  logic [RATE_BITS-1:0] rate_read;
  logic [RATE_BITS:0] rate_count;
  logic rate_pop;

  always_ff @(posedge gated_clk) begin
    if (product_done)
      rate_queue[rate_write] <= rate_cost;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rate_write <= '0;
      rate_read <= '0;
      rate_count <= '0;
    end else begin
      rate_write <= rate_write + RATE_BITS'(product_done);
      rate_read <= rate_read + RATE_BITS'(rate_pop);
      rate_count <= rate_count + (RATE_BITS+1)'(product_done) - (RATE_BITS+1)'(rate_pop);
    end
  end

  // sample differences
  logic difference_valid;
  logic difference_first;
  logic difference_last;
  judged_t difference_tag;
  logic [W-1:0][9:0] magnitude;

  always_ff @(posedge clk) begin
    if (rst)
      difference_valid <= 1'b0;
    else
      difference_valid <= recon_valid;
  end

  always_ff @(posedge gated_clk) begin
    difference_first <= recon_first;
    difference_last <= recon_last;
    difference_tag <= {recon_candidate.slot, recon_candidate.generation, recon_candidate.candidate, recon_candidate.last};
    for (int k = 0; k < W; k++)
      magnitude[k] <= absolute_difference(recon_original[10*k +: 10], recon_data[10*k +: 10]);
  end

  // squares
  logic square_valid;
  logic square_first;
  logic square_last;
  judged_t square_tag;
  logic [W-1:0][19:0] square;

  always_ff @(posedge clk) begin
    if (rst)
      square_valid <= 1'b0;
    else
      square_valid <= difference_valid;
  end

  always_ff @(posedge gated_clk) begin
    square_first <= difference_first;
    square_last <= difference_last;
    square_tag <= difference_tag;
    for (int k = 0; k < W; k++)
      square[k] <= magnitude[k] * magnitude[k];
  end

  // group sum, a balanced tree with the leaves at nodes W-1 to 2W-2
  logic [SUM_BITS-1:0] node [2*W-1];
  logic group_valid;
  logic group_first;
  logic group_last;
  judged_t group_tag;
  logic [SUM_BITS-1:0] group_total;

  always_comb begin
    for (int k = 0; k < W; k++)
      node[W-1+k] = SUM_BITS'(square[k]);
    for (int i = W - 2; i >= 0; i--)
      node[i] = node[2*i+1] + node[2*i+2];
  end

  always_ff @(posedge clk) begin
    if (rst)
      group_valid <= 1'b0;
    else
      group_valid <= square_valid;
  end

  always_ff @(posedge gated_clk) begin
    group_first <= square_first;
    group_last <= square_last;
    group_tag <= square_tag;
    group_total <= node[0];
  end

  // cost accumulation, seeded with the rate cost
  logic [26:0] cost_sum;
  logic judge_valid;
  judged_t judge_tag;

  assign rate_pop = group_valid & group_first;

  always_ff @(posedge gated_clk) begin
    if (group_valid)
      cost_sum <= (group_first ? 27'(rate_queue[rate_read]) : cost_sum) + 27'(group_total);
    judge_tag <= group_tag;
  end

  always_ff @(posedge clk) begin
    if (rst)
      judge_valid <= 1'b0;
    else
      judge_valid <= group_valid & group_last;
  end

  // slot state
  logic [3:0] has_best;
  logic [3:0] ended;
  logic [3:0] queued;
  logic [3:0][26:0] best_cost;
  logic [3:0][4:0] best_candidate;

  // Judged slot, picked from the group stage. Its best is read a cycle early, which is safe because judged
  // candidates are 64 / W cycles apart and never in consecutive cycles. Held and generation are matched early too: a slot is seen free
  // for a cycle before a new job takes it, so a match that still finds the slot held is the same job.
  logic [1:0] group_slot;
  logic [3:0] judge_select;
  logic judge_current;
  logic [26:0] judge_best_cost;

  assign group_slot = group_tag.slot;

  always_ff @(posedge gated_clk) begin
    judge_select <= 4'd1 << group_slot;
    judge_current <= slot_held[group_slot] & (slot_generation[mip_pkg::GENERATION_BITS*group_slot +: mip_pkg::GENERATION_BITS] == group_tag.generation);
    judge_best_cost <= best_cost[group_slot];
  end

  // compare and update
  logic [1:0] judge_slot;
  logic counts;
  logic better;
  logic take;
  logic judged_ready;

  assign judge_slot = judge_tag.slot;
  assign counts = judge_valid & judge_current & |(judge_select & slot_held & ~ended);

  // The 27-bit compare is split in three parts that resolve side by side, which synthesis otherwise builds as
  // one long borrow chain.
  logic [2:0] part_less;
  logic [2:0] part_equal;
  logic less;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      part_less[i] = cost_sum[9*i +: 9] < judge_best_cost[9*i +: 9];
      part_equal[i] = cost_sum[9*i +: 9] == judge_best_cost[9*i +: 9];
    end
  end

  assign less = part_less[2] | (part_equal[2] & part_less[1]) | (part_equal[2] & part_equal[1] & part_less[0]);
  assign better = ~|(judge_select & has_best) | less;
  assign take = counts & better;
  assign judged_ready = counts & judge_tag.last;

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (take && judge_select[s]) begin
        best_cost[s] <= cost_sum;
        best_candidate[s] <= judge_tag.candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      decide_valid <= 1'b0;
    else
      decide_valid <= judge_valid;
  end

  always_ff @(posedge gated_clk) begin
    decide_slot <= judge_slot;
    decide_best <= take;
  end

  // decision port inputs
  logic abort_pending;
  logic [7:0] abort_tag;
  logic credit_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_pending <= 1'b0;
      credit_pending <= 1'b0;
    end else begin
      abort_pending <= dec_abort;
      credit_pending <= dec_credit;
    end
  end

  // The tag is sampled on the ungated clock so that no clock gate enable depends on a decision input.
  always_ff @(posedge clk) begin
    abort_tag <= dec_abort_tag;
  end

  // ready queue
  logic [3:0][1:0] ready_queue;
  logic [1:0] ready_write;
  logic [1:0] ready_read;
  logic [2:0] ready_count;
  logic [1:0] ready_head;
  logic [3:0] credit_count;
  logic present_now;
  logic abort_ready;

  assign ready_head = ready_queue[ready_read];
  assign present_now = (ready_count != 3'd0) & (credit_count != 4'd0);

  // aborts
  // The intake's live flags come late, so they meet the rest of the match at the last gate. The intake never holds
  // one tag twice, so at most one slot matches and the slot number needs no priority.
  logic [3:0] abort_near;
  logic [3:0] abort_match;

  always_comb begin
    for (int s = 0; s < 4; s++)
      abort_near[s] = abort_pending & (slot_tag[8*s +: 8] == abort_tag) & ~ended[s] & ~(present_now & ready_head == 2'(s));
  end

  assign abort_match = abort_near & slot_held;
  assign end_valid = |abort_match;
  assign end_slot = {abort_match[3] | abort_match[2], abort_match[3] | abort_match[1]};

  // The judged job is queued ahead of an abort made in the same cycle.
  assign abort_ready = end_valid & ~queued[end_slot] & ~(judged_ready & judge_slot == end_slot);

  always_ff @(posedge gated_clk) begin
    if (judged_ready)
      ready_queue[ready_write] <= judge_slot;
    if (abort_ready)
      ready_queue[ready_write + 2'(judged_ready)] <= end_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_write <= 2'd0;
      ready_read <= 2'd0;
      ready_count <= 3'd0;
    end else begin
      ready_write <= ready_write + 2'(judged_ready) + 2'(abort_ready);
      ready_read <= ready_read + 2'(present_now);
      ready_count <= ready_count + 3'(judged_ready) + 3'(abort_ready) - 3'(present_now);
    end
  end

  // Presentation clears the slot state last, so that a freed slot always starts clean.
  always_ff @(posedge clk) begin
    if (rst) begin
      has_best <= 4'd0;
      ended <= 4'd0;
      queued <= 4'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (take && judge_select[s])
          has_best[s] <= 1'b1;
        if (abort_match[s])
          ended[s] <= 1'b1;
        if ((judged_ready && judge_slot == 2'(s)) || (abort_ready && end_slot == 2'(s)))
          queued[s] <= 1'b1;
        if (present_now && ready_head == 2'(s)) begin
          has_best[s] <= 1'b0;
          ended[s] <= 1'b0;
          queued[s] <= 1'b0;
        end
      end
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst)
      credit_count <= 4'd0;
    else if (credit_pending && !present_now && credit_count != 4'd15)
      credit_count <= credit_count + 4'd1;
    else if (!credit_pending && present_now)
      credit_count <= credit_count - 4'd1;
  end

  assign status_credit_overflow = credit_pending & ~present_now & (credit_count == 4'd15);

  // presentation
  assign present_valid = present_now;
  assign present_slot = ready_head;
  assign present_tag = slot_tag[8*ready_head +: 8];
  assign present_aborted = ended[ready_head];
  assign present_candidate = has_best[ready_head] ? best_candidate[ready_head] : 5'd0;

  always_ff @(posedge clk) begin
    if (rst)
      dec_valid <= 1'b0;
    else
      dec_valid <= present_now;
  end

  always_ff @(posedge gated_clk) begin
    if (present_now) begin
      dec_tag <= present_tag;
      dec_mode <= present_aborted ? 5'd0 : best_candidate[ready_head];
      dec_cost <= present_aborted ? '1 : best_cost[ready_head];
    end
  end

  assign clock_enable = level_valid | rate_done | product_done | recon_valid | difference_valid | square_valid
                      | group_valid | judge_valid | abort_pending | present_now;

  // invariants
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(product_done && !rate_pop && rate_count == (RATE_BITS+1)'(RATE_DEPTH)));
      assert (!(rate_pop && rate_count == '0));
      assert (!(present_now && !present_aborted && !has_best[ready_head]));
      assert (!(judged_ready && queued[judge_slot]));
      assert (!(judge_valid && group_valid && group_last));
      assert ((abort_match & (abort_match - 4'd1)) == 4'd0);
    end
  end

endmodule
