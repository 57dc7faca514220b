// Job slots, ORIG matching, reference requests and candidate scheduling.
// A JOB beat for this lane takes the lowest free slot and, one cycle later,
// sends one reference read to both neighbour memories. The line samples are
// parked in the slot's top reference until the CTU result arrives, and the
// boundary unit's answer then makes the references complete. A job whose
// originals and references are complete waits for its turn in acceptance order
// and then issues its candidates in increasing c, one every 64 / W cycles.

module job_intake
  import mip_pkg::*;
#(
  parameter int RESIDUAL_WIDTH = 4
) (
  input  logic          clk,
  input  logic          gated_clk,
  input  logic          rst,

  input  logic          beat_job,
  input  logic          beat_orig,
  // Bits 69:32 of a JOB beat and 95:80 of an ORIG beat are not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0]  beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic          ctrl_enable,
  input  logic [2:0]    ctrl_lane,

  output logic          read_valid,
  output logic [1:0]    read_slot,
  output logic [1:0]    read_size,
  output logic [11:0]   read_x,
  output logic [6:0]    read_y,

  input  logic          line_result_valid,
  input  logic [1:0]    line_result_slot,
  input  logic [79:0]   line_result_top,

  input  logic          ctu_result_valid,
  input  logic [1:0]    ctu_result_slot,
  input  logic [79:0]   ctu_result_top,
  input  logic [79:0]   ctu_result_left,
  input  logic [3:0]    ctu_read_dropped,

  output logic          boundary_request_valid,
  output logic [1:0]    boundary_request_slot,
  output logic [1:0]    boundary_request_size,
  output logic          boundary_request_top_available,
  output logic          boundary_request_left_available,
  output logic [79:0]   boundary_request_top,
  output logic [79:0]   boundary_request_left,

  input  logic          boundary_valid,
  input  logic [1:0]    boundary_slot,
  input  logic [79:0]   boundary_ref_top,
  input  logic [79:0]   boundary_ref_left,
  input  logic [39:0]   boundary_reduced_top,
  input  logic [39:0]   boundary_reduced_left,

  output logic          issue_valid,
  output candidate_t    issue_candidate,
  output logic [39:0]   issue_reduced_top,
  output logic [39:0]   issue_reduced_left,

  output logic [3:0]    slot_held,
  output logic [31:0]   slot_tag,
  output logic [4*mip_pkg::GENERATION_BITS-1:0] slot_generation,
  output logic [2559:0] slot_original,
  output logic [319:0]  slot_ref_top,
  output logic [319:0]  slot_ref_left,

  output logic          jobs_held,

  input  logic          free_valid,
  input  logic [1:0]    free_slot,

  input  logic          end_valid,
  input  logic [1:0]    end_slot,

  output logic [3:0]    slot_released,

  output logic          status_slots_full,
  output logic          status_tag_in_use,
  output logic          status_empty_mask,
  output logic          status_orig_unmatched,
  output logic          status_orig_repeated,

  output logic          clock_enable
);

  localparam int SLOTS = 4;
  localparam int SPACING = 64 / RESIDUAL_WIDTH;
  localparam int SPACING_BITS = $clog2(SPACING);

  // Slot state
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] ended;
  logic [SLOTS-1:0] waiting;
  logic [SLOTS-1:0] references_done;
  logic [SLOTS-1:0][mip_pkg::GENERATION_BITS-1:0] generation;
  logic [mip_pkg::GENERATION_BITS-1:0] job_number;
  logic [SLOTS-1:0][4:0] references_pending;

  logic [SLOTS-1:0][7:0] tag;
  logic [SLOTS-1:0][1:0] size;
  logic [SLOTS-1:0][5:0] qp;
  logic [SLOTS-1:0] top_available;
  logic [SLOTS-1:0] left_available;
  logic [SLOTS-1:0] top_row;
  logic [SLOTS-1:0][31:0] mask;
  // The candidate a job issues first, apart from the rest of its mask
  logic [SLOTS-1:0][4:0] first_number;
  logic [SLOTS-1:0] first_last;
  logic [SLOTS-1:0][7:0] arrived;
  logic [SLOTS-1:0][7:0][79:0] original;
  logic [SLOTS-1:0][79:0] ref_top;
  logic [SLOTS-1:0][79:0] ref_left;
  logic [SLOTS-1:0][39:0] reduced_top;
  logic [SLOTS-1:0][39:0] reduced_left;

  function automatic logic [7:0] beats_needed(input logic [1:0] job_size);
    case (job_size)
      SIZE_4X4: return 8'h03;
      SIZE_8X8: return 8'hff;
      default:  return 8'h0f;
    endcase
  endfunction

  // JOB beat
  logic [7:0]  job_tag;
  logic [1:0]  job_size;
  logic        job_mask_empty;
  logic        job_for_lane;
  logic        slot_free;
  logic [1:0]  free_index;
  logic        tag_in_use;
  logic        accept;

  assign job_tag = beat_data[106:99];
  assign job_size = beat_data[98:97];
  assign job_mask_empty = beat_data[15:0] == 16'd0 && (job_size != SIZE_4X4 || beat_data[31:16] == 16'd0);
  assign job_for_lane = beat_job && beat_data[109:107] == ctrl_lane && ctrl_enable;

  always_comb begin
    slot_free = 1'b0;
    free_index = 2'd0;
    tag_in_use = 1'b0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (!held[s]) begin
        slot_free = 1'b1;
        free_index = 2'(s);
      end
      if (held[s] && tag[s] == job_tag) begin
        tag_in_use = 1'b1;
      end
    end
  end

  assign accept = job_for_lane && slot_free && !tag_in_use && !job_mask_empty;

  // Accepted job, one cycle on
  // Only held, ended, tag, generation and the job number change in the cycle
  // of the decision, because the cost unit matches aborts against them in the
  // next cycle. Everything else the job sets up, the reference read included,
  // follows from these registers.
  logic        accepted;
  logic [1:0]  accepted_slot;
  logic [1:0]  accepted_size;
  logic [11:0] accepted_x;
  logic [6:0]  accepted_y;
  logic [5:0]  accepted_qp;
  logic        accepted_top_available;
  logic        accepted_left_available;
  logic [31:0] accepted_mask;
  logic [4:0]  accepted_first;
  logic [31:0] accepted_rest;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_job) begin
      accepted_slot <= free_index;
      accepted_size <= job_size;
      accepted_x <= beat_data[96:85];
      accepted_y <= beat_data[84:78];
      accepted_qp <= beat_data[77:72];
      accepted_top_available <= beat_data[71];
      accepted_left_available <= beat_data[70];
      accepted_mask <= job_size == SIZE_4X4 ? beat_data[31:0] : {16'd0, beat_data[15:0]};
    end
  end

  assign read_valid = accepted;
  assign read_slot = accepted_slot;
  assign read_size = accepted_size;
  assign read_x = accepted_x;
  assign read_y = accepted_y;

  // ORIG beat, match
  // The beat is matched against the held jobs in its own cycle and stored in
  // the next, so the store sees the slot fields of a job accepted just before.
  logic        orig_valid;
  logic [3:0]  orig_match;
  logic [2:0]  orig_index;
  logic [79:0] orig_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_valid <= 1'b0;
    end else begin
      orig_valid <= beat_orig && beat_data[109:107] == ctrl_lane;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_orig) begin
      for (int s = 0; s < SLOTS; s++) begin
        orig_match[s] <= held[s] && !ended[s] && tag[s] == job_tag;
      end
      orig_index <= beat_data[98:96];
      orig_samples <= beat_data[79:0];
    end
  end

  // ORIG beat, store
  logic       orig_matched;
  logic [1:0] orig_slot;
  logic       orig_in_range;
  logic [7:0] orig_beats;
  logic       orig_repeated;
  logic       orig_store;

  always_comb begin
    orig_matched = 1'b0;
    orig_slot = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (orig_match[s]) begin
        orig_matched = 1'b1;
        orig_slot = 2'(s);
      end
    end
  end

  assign orig_beats = beats_needed(size[orig_slot]);
  assign orig_in_range = orig_beats[orig_index];
  assign orig_repeated = arrived[orig_slot][orig_index];
  assign orig_store = orig_valid && orig_matched && orig_in_range && !orig_repeated;

  // Status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      status_slots_full <= 1'b0;
      status_tag_in_use <= 1'b0;
      status_empty_mask <= 1'b0;
      status_orig_unmatched <= 1'b0;
      status_orig_repeated <= 1'b0;
    end else begin
      status_slots_full <= job_for_lane && !slot_free;
      status_tag_in_use <= job_for_lane && slot_free && tag_in_use;
      status_empty_mask <= job_for_lane && slot_free && !tag_in_use && job_mask_empty;
      status_orig_unmatched <= orig_valid && !(orig_matched && orig_in_range);
      status_orig_repeated <= orig_valid && orig_matched && orig_in_range && orig_repeated;
    end
  end

  // Boundary request
  assign boundary_request_valid = ctu_result_valid;
  assign boundary_request_slot = ctu_result_slot;
  assign boundary_request_size = size[ctu_result_slot];
  assign boundary_request_top_available = top_available[ctu_result_slot];
  assign boundary_request_left_available = left_available[ctu_result_slot];
  assign boundary_request_top = top_row[ctu_result_slot] ? ref_top[ctu_result_slot] : ctu_result_top;
  assign boundary_request_left = ctu_result_left;

  // A slot that is freed and taken again before its old read has been
  // answered or dropped counts both, and only the answer to the newest read is
  // kept.
  logic boundary_current;

  // The count of a new job goes up one cycle after its acceptance, together
  // with its read, so an old answer that comes back in that cycle is not taken.
  assign boundary_current = boundary_valid && references_pending[boundary_slot] == 5'd1
                         && !(accepted && accepted_slot == boundary_slot);

  // Age order, older[pair] set when the lower slot of the pair was accepted first
  logic [5:0] older;

  function automatic int pair_index(input int low, input int high);
    return low == 0 ? high - 1 : low + high;
  endfunction

  function automatic logic is_older(input int first, input int second);
    if (first < second) begin
      return older[pair_index(first, second)];
    end
    return !older[pair_index(second, first)];
  endfunction

  // Scheduler
  // The issuing job's candidates live in local registers: the one to issue
  // next, the ones after it, and the one after that worked out a cycle ahead.
  // Nothing on the fire path then reaches the slot masks or the priority
  // encoder, and fire only loads the issuing and spacing flops.
  logic                    ready [SLOTS];
  logic                    any_ready;
  logic [1:0]              oldest;
  logic                    issuing;
  logic [1:0]              issue_slot;
  logic [SPACING_BITS-1:0] spacing;
  logic                    spacing_done;
  logic                    issue_ended;
  logic                    issue_aborted;
  logic                    end_issuing;
  logic                    start;
  logic                    fire;
  logic                    fired;
  logic                    refresh;
  logic [4:0]              current_number;
  logic                    current_last;
  logic [31:0]             remaining;
  logic [4:0]              following_number;
  logic                    following_last;
  logic [31:0]             following_rest;

  always_comb begin
    any_ready = 1'b0;
    oldest = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      logic first;
      ready[s] = held[s] && waiting[s] && !ended[s] && references_done[s] && arrived[s] == beats_needed(size[s]);
      first = ready[s];
      for (int t = 0; t < SLOTS; t++) begin
        if (t != s && ready[t] && !is_older(s, t)) begin
          first = 1'b0;
        end
      end
      if (first) begin
        any_ready = 1'b1;
        oldest = 2'(s);
      end
    end
  end

  function automatic logic [4:0] lowest_candidate(input logic [31:0] candidates);
    logic [4:0] number;
    number = 5'd0;
    for (int c = 31; c >= 0; c--) begin
      if (candidates[c]) begin
        number = 5'(c);
      end
    end
    return number;
  endfunction

  // The abort from the cost unit arrives late in the cycle, so it meets the
  // rest of the fire condition only at the last gate. The spacing count is
  // read through spacing_done, which is set a cycle ahead, so no compare of
  // the count stands next to the abort.
  assign issue_ended = ended[issue_slot];
  assign issue_aborted = end_valid && end_slot == issue_slot;
  assign end_issuing = issue_ended || issue_aborted;
  assign start = !issuing && any_ready;
  assign fire = issuing && spacing_done && !issue_ended && !issue_aborted;

  assign issue_valid = fire;
  assign issue_candidate.slot = issue_slot;
  assign issue_candidate.generation = generation[issue_slot];
  assign issue_candidate.candidate = current_number;
  assign issue_candidate.size = size[issue_slot];
  assign issue_candidate.qp = qp[issue_slot];
  assign issue_candidate.last = current_last;
  assign issue_reduced_top = reduced_top[issue_slot];
  assign issue_reduced_left = reduced_left[issue_slot];

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      spacing <= '0;
      spacing_done <= 1'b1;
      fired <= 1'b0;
      refresh <= 1'b0;
    end else begin
      if (start) begin
        issuing <= 1'b1;
      end else if (end_issuing || (fire && current_last)) begin
        issuing <= 1'b0;
      end
      if (fire) begin
        spacing <= SPACING_BITS'(SPACING - 1);
      end else if (spacing != '0) begin
        spacing <= spacing - 1'b1;
      end
      spacing_done <= !fire && (spacing_done || spacing == SPACING_BITS'(1));
      fired <= fire;
      refresh <= start || fired;
    end
  end

  assign accepted_first = lowest_candidate(accepted_mask);
  assign accepted_rest = accepted_mask & (accepted_mask - 32'd1);

  // Candidate registers
  // A fire moves the precomputed candidate in one cycle later, which is safe
  // because the next fire is at least SPACING cycles away. A start wins over
  // that move, since the job that fired last has then finished.
  always_ff @(posedge gated_clk) begin
    if (start) begin
      issue_slot <= oldest;
      current_number <= first_number[oldest];
      current_last <= first_last[oldest];
      remaining <= mask[oldest];
    end else if (fired) begin
      current_number <= following_number;
      current_last <= following_last;
      remaining <= following_rest;
    end
    if (refresh) begin
      following_number <= lowest_candidate(remaining);
      following_rest <= remaining & (remaining - 32'd1);
      following_last <= (remaining & (remaining - 32'd1)) == 32'd0;
    end
  end

  // Job numbers
  always_ff @(posedge clk) begin
    if (rst)
      job_number <= '0;
    else if (accept)
      job_number <= job_number + 1'b1;
  end

  // Slot control
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic new_job;
      logic set_up;
      logic answered;
      new_job = accept && free_index == 2'(s);
      set_up = accepted && accepted_slot == 2'(s);
      answered = boundary_valid && boundary_slot == 2'(s);
      if (rst) begin
        held[s] <= 1'b0;
        live[s] <= 1'b0;
        ended[s] <= 1'b0;
        waiting[s] <= 1'b0;
        references_done[s] <= 1'b0;
        generation[s] <= '0;
        references_pending[s] <= 5'd0;
      end else begin
        if (new_job) begin
          held[s] <= 1'b1;
        end else if (free_valid && free_slot == 2'(s)) begin
          held[s] <= 1'b0;
        end
        if (new_job) begin
          ended[s] <= 1'b0;
        end else if (end_valid && end_slot == 2'(s)) begin
          ended[s] <= 1'b1;
        end
        if (new_job) begin
          live[s] <= 1'b1;
        end else if ((free_valid && free_slot == 2'(s)) || (end_valid && end_slot == 2'(s))) begin
          live[s] <= 1'b0;
        end
        if (set_up) begin
          waiting[s] <= 1'b1;
        end else if (start && oldest == 2'(s)) begin
          waiting[s] <= 1'b0;
        end
        if (new_job) begin
          references_done[s] <= 1'b0;
        end else if (boundary_current && answered) begin
          references_done[s] <= 1'b1;
        end
        if (beat_job && !held[s] && free_index == 2'(s)) begin
          generation[s] <= job_number;
        end
        references_pending[s] <= references_pending[s] + 5'(set_up) - 5'(answered) - 5'(ctu_read_dropped[s]);
      end
    end
  end

  // Released slots, for the CTU queue
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        slot_released[s] <= 1'b0;
      end else begin
        slot_released[s] <= (end_valid && end_slot == 2'(s)) || (free_valid && free_slot == 2'(s));
      end
    end
  end

  // Slot fields
  // The tag is written into the lowest free slot for every JOB beat, accepted
  // or not. Nothing reads it while the slot is free, and the write then stays
  // off the acceptance logic. The generation does the same in slot control.
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic set_up;
      set_up = accepted && accepted_slot == 2'(s);

      if (beat_job && !held[s] && free_index == 2'(s)) begin
        tag[s] <= job_tag;
      end

      if (set_up) begin
        size[s] <= accepted_size;
        qp[s] <= accepted_qp;
        top_available[s] <= accepted_top_available;
        left_available[s] <= accepted_left_available;
        top_row[s] <= accepted_y == 7'd0;
        mask[s] <= accepted_rest;
        first_number[s] <= accepted_first;
        first_last[s] <= accepted_rest == 32'd0;
      end

      if (set_up) begin
        arrived[s] <= 8'd0;
      end else if (orig_store && orig_slot == 2'(s)) begin
        arrived[s][orig_index] <= 1'b1;
      end

      for (int b = 0; b < 8; b++) begin
        if (orig_store && orig_slot == 2'(s) && orig_index == 3'(b)) begin
          original[s][b] <= orig_samples;
        end
      end

      // The line samples wait in the top reference until the boundary unit
      // returns the substituted one.
      if (line_result_valid && line_result_slot == 2'(s)) begin
        ref_top[s] <= line_result_top;
      end else if (boundary_current && boundary_slot == 2'(s)) begin
        ref_top[s] <= boundary_ref_top;
      end

      if (boundary_current && boundary_slot == 2'(s)) begin
        ref_left[s] <= boundary_ref_left;
        reduced_top[s] <= boundary_reduced_top;
        reduced_left[s] <= boundary_reduced_left;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (accepted) begin
      for (int low = 0; low < SLOTS; low++) begin
        for (int high = low + 1; high < SLOTS; high++) begin
          if (accepted_slot == 2'(low)) begin
            older[pair_index(low, high)] <= 1'b0;
          end else if (accepted_slot == 2'(high)) begin
            older[pair_index(low, high)] <= 1'b1;
          end
        end
      end
    end
  end

  // Slot table
  // The cost unit gets live, a held slot that is not ended, from flops of its
  // own. It matches aborts against it early in the cycle, and held drives too
  // many loads to arrive in time. Every check there also drops ended slots, so
  // the two read the same to it.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_held[s] = live[s];
      slot_tag[8*s +: 8] = tag[s];
      slot_generation[mip_pkg::GENERATION_BITS*s +: mip_pkg::GENERATION_BITS] = generation[s];
      slot_ref_top[80*s +: 80] = ref_top[s];
      slot_ref_left[80*s +: 80] = ref_left[s];
      for (int b = 0; b < 8; b++) begin
        slot_original[640*s + 80*b +: 80] = original[s][b];
      end
    end
  end

  assign jobs_held = held[0] || held[1] || held[2] || held[3];

  // The gate opens from flops only. Idle held slots stand in for a start, and
  // fired and refresh cover the candidate registers.
  assign clock_enable = beat_job || beat_orig || accepted || orig_valid || line_result_valid || boundary_valid
                      || (jobs_held && !issuing) || fired || refresh;

  // Internal checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(issuing && current_last != (remaining == 32'd0)));
      assert (spacing_done == (spacing == '0));
      for (int s = 0; s < SLOTS; s++) begin
        assert (live[s] == (held[s] && !ended[s]));
      end
      assert (!(boundary_valid && references_pending[boundary_slot] == 5'd0));
      assert (!(accepted && references_pending[accepted_slot] == 5'd31));
    end
  end

endmodule
