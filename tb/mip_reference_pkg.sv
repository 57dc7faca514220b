// Reference computation of one MIP candidate, used by the mip_lane testbench
`timescale 1ns/1ps
package mip_reference_pkg;

  localparam longint COST_ABORTED = 64'd134217727;

  localparam int KIND_JOB = 0;
  localparam int KIND_ORIG = 1;
  localparam int KIND_LINE = 2;
  localparam int KIND_CTU = 3;

  localparam int TAKE_RESET = 0;
  localparam int TAKE_IGNORED = 1;
  localparam int TAKE_EITHER = 2;
  localparam int TAKE_TAKEN = 3;

  localparam int ADDR_CTRL = 'h200;
  localparam int ADDR_STATUS = 'h201;
  localparam int ADDR_LAMBDA = 'h202;
  localparam int ADDR_RATE = 'h210;
  localparam int ADDR_SLOT_RESULT = 'h220;
  localparam int ADDR_STORE = 'h800;

  localparam bit [31:0] SLOTS_FULL = 32'h01;
  localparam bit [31:0] TAG_IN_USE = 32'h02;
  localparam bit [31:0] EMPTY_MASK = 32'h04;
  localparam bit [31:0] ORIG_UNMATCHED = 32'h08;
  localparam bit [31:0] ORIG_REPEATED = 32'h10;
  localparam bit [31:0] CREDIT_OVERFLOW = 32'h20;
  localparam bit [31:0] NEIGHBOUR_OVERFLOW = 32'h40;
  localparam bit [31:0] REFUSED = 32'h80;
  localparam bit [31:0] BUSY = 32'h100;

  localparam int DCT4 [4][4] = '{
    '{64,  64,  64,  64},
    '{83,  36, -36, -83},
    '{64, -64, -64,  64},
    '{36, -83,  83, -36}
  };

  localparam int DCT8 [8][8] = '{
    '{64,  64,  64,  64,  64,  64,  64,  64},
    '{89,  75,  50,  18, -18, -50, -75, -89},
    '{83,  36, -36, -83, -83, -36,  36,  83},
    '{75, -18, -89, -50,  50,  89,  18, -75},
    '{64, -64, -64,  64,  64, -64, -64,  64},
    '{50, -89,  18,  75, -75, -18,  89, -50},
    '{36, -83,  83, -36, -36,  83, -83,  36},
    '{18, -50,  75, -89,  89, -75,  50, -18}
  };

  localparam int QUANT_SCALE [2][6] = '{
    '{26214, 23302, 20560, 18396, 16384, 14564},
    '{18396, 16384, 14564, 13107, 11651, 10280}
  };

  localparam int LEVEL_SCALE [2][6] = '{
    '{40, 45, 51, 57, 64, 72},
    '{57, 64, 72, 80, 90, 102}
  };

  // weight memories as the control port writes them
  logic [55:0] weight_word [2][128];

  // clock gate and SRAM activity while a test holds the lane idle, from the checks in tb/idle_checks.sv
  int idle_gates;
  int idle_srams;
  bit idle_watch;
  int idle_events;
  string idle_first;

  function automatic void idle_activity(string what);
    if (idle_events == 0) idle_first = what;
    idle_events++;
  endfunction

  function automatic int cu_width(int size);
    return (size >= 2) ? 8 : 4;
  endfunction

  function automatic int cu_height(int size);
    return (size % 2 == 1) ? 8 : 4;
  endfunction

  function automatic int candidate_count(int size);
    return (size == 0) ? 32 : 16;
  endfunction

  function automatic int log2_size(int n);
    return (n == 8) ? 3 : 2;
  endfunction

  function automatic int clip(longint low, longint high, longint value);
    if (value < low) return int'(low);
    if (value > high) return int'(high);
    return int'(value);
  endfunction

  function automatic int dct(int n, int row, int column);
    return (n == 8) ? DCT8[row][column] : DCT4[row][column];
  endfunction

  function automatic int weight(int size_id, int mode, int i, int j);
    int word;
    int k;
    if (size_id == 1) begin
      word = 64 + 8 * mode + j / 2;
      k = i;
    end else begin
      word = 4 * mode + j / 4;
      k = i + 4 * ((j / 2) % 2);
    end
    return int'(weight_word[j % 2][word][7 * k +: 7]);
  endfunction

  // Prediction of candidate c, pred[x][y]
  function automatic void predict(input int width, input int height, input int c,
                                  input int ref_top[8], input int ref_left[8],
                                  output int pred[8][8]);
    int size_id;
    int boundary;
    int in_size;
    int mode;
    bit transposed;
    int red_top[4];
    int red_left[4];
    int p_temp[8];
    int p[8];
    int pred_mip[4][4];
    int mip_out[4][4];
    int up_hor;
    int up_ver;
    int down;
    longint sum;
    longint offset;

    size_id = (width == 4 && height == 4) ? 0 : 1;
    boundary = (size_id == 0) ? 2 : 4;
    in_size = 2 * boundary;
    mode = c >> 1;
    transposed = c[0];

    // boundary reduction
    down = width / boundary;
    for (int k = 0; k < boundary; k++) begin
      sum = 0;
      for (int i = 0; i < down; i++) sum += ref_top[k * down + i];
      red_top[k] = (down == 1) ? int'(sum) : int'((sum + (down >> 1)) >>> $clog2(down));
    end
    down = height / boundary;
    for (int k = 0; k < boundary; k++) begin
      sum = 0;
      for (int i = 0; i < down; i++) sum += ref_left[k * down + i];
      red_left[k] = (down == 1) ? int'(sum) : int'((sum + (down >> 1)) >>> $clog2(down));
    end

    for (int k = 0; k < boundary; k++) begin
      p_temp[k] = transposed ? red_left[k] : red_top[k];
      p_temp[boundary + k] = transposed ? red_top[k] : red_left[k];
    end
    p[0] = 512 - p_temp[0];
    for (int i = 1; i < in_size; i++) p[i] = p_temp[i] - p_temp[0];

    // matrix product
    offset = 32;
    for (int i = 0; i < in_size; i++) offset -= 32 * p[i];
    for (int j = 0; j < 16; j++) begin
      sum = offset;
      for (int i = 0; i < in_size; i++) sum += longint'(weight(size_id, mode, i, j)) * p[i];
      pred_mip[j % 4][j / 4] = clip(0, 1023, (sum >>> 6) + p_temp[0]);
    end

    for (int x = 0; x < 4; x++)
      for (int y = 0; y < 4; y++)
        mip_out[x][y] = transposed ? pred_mip[y][x] : pred_mip[x][y];

    // upsampling, horizontal then vertical
    up_hor = width / 4;
    up_ver = height / 4;
    for (int x = 0; x < 8; x++)
      for (int y = 0; y < 8; y++)
        pred[x][y] = 0;
    for (int x = 0; x < 4; x++)
      for (int y = 0; y < 4; y++)
        pred[(x + 1) * up_hor - 1][(y + 1) * up_ver - 1] = mip_out[x][y];
    if (up_hor == 2) begin
      for (int n = 0; n < 4; n++) begin
        int row;
        row = (n + 1) * up_ver - 1;
        for (int m = 0; m < 4; m++) begin
          int left;
          left = (m == 0) ? ref_left[row] : pred[2 * m - 1][row];
          pred[2 * m][row] = (left + pred[2 * m + 1][row] + 1) >> 1;
        end
      end
    end
    if (up_ver == 2) begin
      for (int x = 0; x < width; x++)
        for (int n = 0; n < 4; n++) begin
          int above;
          above = (n == 0) ? ref_top[x] : pred[x][2 * n - 1];
          pred[x][2 * n] = (above + pred[x][2 * n + 1] + 1) >> 1;
        end
    end
  endfunction

  // Cost of candidate c with its levels (column order) and reconstruction (raster order)
  function automatic longint candidate_cost(input int width, input int height, input int qp, input int c,
                                            input int lambda, input int rate[16],
                                            input int ref_top[8], input int ref_left[8], input int orig[64],
                                            output int levels[64], output int recon[64]);
    int pred[8][8];
    longint residual[8][8];
    longint row_pass[8][8];
    longint coeff[8][8];
    int level[8][8];
    longint dequant[8][8];
    longint column_pass[8][8];
    longint resid[8][8];
    int log_w;
    int log_h;
    int shift1;
    int shift2;
    int q_p;
    int per;
    int rem;
    int rect;
    int q_bits;
    int bd_shift;
    longint scale;
    longint level_scale;
    longint sum;
    longint magnitude;
    longint sse;
    longint rate_sum;

    predict(width, height, c, ref_top, ref_left, pred);
    log_w = log2_size(width);
    log_h = log2_size(height);

    for (int x = 0; x < width; x++)
      for (int y = 0; y < height; y++)
        residual[x][y] = orig[y * width + x] - pred[x][y];

    // forward transform, rows then columns
    shift1 = log_w + 1;
    shift2 = log_h + 6;
    for (int k = 0; k < width; k++)
      for (int y = 0; y < height; y++) begin
        sum = 0;
        for (int x = 0; x < width; x++) sum += dct(width, k, x) * residual[x][y];
        row_pass[k][y] = (sum + (longint'(1) << (shift1 - 1))) >>> shift1;
      end
    for (int k = 0; k < width; k++)
      for (int l = 0; l < height; l++) begin
        sum = 0;
        for (int y = 0; y < height; y++) sum += dct(height, l, y) * row_pass[k][y];
        coeff[k][l] = (sum + (longint'(1) << (shift2 - 1))) >>> shift2;
      end

    // quantization
    q_p = qp + 12;
    per = q_p / 6;
    rem = q_p % 6;
    rect = (log_w + log_h) & 1;
    scale = QUANT_SCALE[rect][rem];
    q_bits = 14 + per + (15 - 10 - ((log_w + log_h) >> 1)) - rect;
    for (int k = 0; k < width; k++)
      for (int l = 0; l < height; l++) begin
        magnitude = (coeff[k][l] < 0) ? -coeff[k][l] : coeff[k][l];
        magnitude = (magnitude * scale + (longint'(171) << (q_bits - 9))) >>> q_bits;
        level[k][l] = clip(-32768, 32767, (coeff[k][l] < 0) ? -magnitude : magnitude);
      end

    // dequantization
    bd_shift = 10 + rect + ((log_w + log_h) >> 1) - 5;
    level_scale = longint'(16 * LEVEL_SCALE[rect][rem]) << per;
    for (int k = 0; k < width; k++)
      for (int l = 0; l < height; l++)
        dequant[k][l] = clip(-32768, 32767,
                             (level[k][l] * level_scale + (longint'(1) << (bd_shift - 1))) >>> bd_shift);

    // inverse transform, columns then rows
    for (int x = 0; x < width; x++)
      for (int y = 0; y < height; y++) begin
        sum = 0;
        for (int l = 0; l < height; l++) sum += dct(height, l, y) * dequant[x][l];
        column_pass[x][y] = clip(-32768, 32767, (sum + 64) >>> 7);
      end
    for (int x = 0; x < width; x++)
      for (int y = 0; y < height; y++) begin
        sum = 0;
        for (int k = 0; k < width; k++) sum += dct(width, k, x) * column_pass[k][y];
        resid[x][y] = (sum + 512) >>> 10;
      end

    // reconstruction and cost
    sse = 0;
    rate_sum = 0;
    for (int n = 0; n < 64; n++) begin
      levels[n] = 0;
      recon[n] = 0;
    end
    for (int x = 0; x < width; x++)
      for (int y = 0; y < height; y++) begin
        int sample;
        longint error;
        sample = clip(0, 1023, pred[x][y] + resid[x][y]);
        recon[y * width + x] = sample;
        levels[x * height + y] = level[x][y];
        error = orig[y * width + x] - sample;
        sse += error * error;
        magnitude = (level[x][y] < 0) ? -level[x][y] : level[x][y];
        rate_sum += rate[(magnitude > 15) ? 15 : magnitude];
      end
    return sse + ((longint'(lambda) * rate_sum) >>> 8);
  endfunction

  // Reference samples after substitution
  function automatic void substitute(input bit top_available, input bit left_available,
                                     inout int ref_top[8], inout int ref_left[8]);
    if (!top_available && !left_available) begin
      for (int i = 0; i < 8; i++) begin
        ref_top[i] = 512;
        ref_left[i] = 512;
      end
    end else if (!left_available) begin
      for (int j = 0; j < 8; j++) ref_left[j] = ref_top[0];
    end else if (!top_available) begin
      for (int i = 0; i < 8; i++) ref_top[i] = ref_left[0];
    end
  endfunction

  // One job as the bench sends it and as the lane should hold it
  class lane_job;
    int lane;
    int tag;
    int size;
    int width;
    int height;
    int x;
    int y;
    int qp;
    bit top_available;
    bit left_available;
    logic [31:0] mask;
    int beat_count;
    int orig[64];
    int ref_top[8];
    int ref_left[8];
    int lambda;
    int rate[16];
    bit [7:0] beats_seen;
    longint job_cycle;
    longint complete_cycle;
    longint abort_cycle;
    bit presented;
    bit dropped;
    longint presented_cycle;
    int result_mode;
    longint result_cost;
    bit computed;
    int best_c;
    longint best_cost;
    int best_levels[64];
    int best_recon[64];
    longint costs[32];
    lane_job alternate;
    bit matched_alternate;

    function new();
      abort_cycle = -1;
      job_cycle = -1;
      complete_cycle = -1;
      presented_cycle = -1;
    endfunction

    function void set_size(int size_code);
      size = size_code;
      width = cu_width(size_code);
      height = cu_height(size_code);
      beat_count = width * height / 8;
    endfunction

    function lane_job clone();
      lane_job copy;
      copy = new();
      copy.lane = lane;
      copy.tag = tag;
      copy.set_size(size);
      copy.x = x;
      copy.y = y;
      copy.qp = qp;
      copy.top_available = top_available;
      copy.left_available = left_available;
      copy.mask = mask;
      copy.orig = orig;
      copy.ref_top = ref_top;
      copy.ref_left = ref_left;
      copy.lambda = lambda;
      copy.rate = rate;
      copy.beats_seen = beats_seen;
      copy.job_cycle = job_cycle;
      return copy;
    endfunction

    function bit complete();
      return beats_seen == 8'((1 << beat_count) - 1);
    endfunction

    function logic [31:0] size_mask();
      return (size == 0) ? mask : (mask & 32'h0000ffff);
    endfunction

    function void compute();
      int levels[64];
      int recon[64];
      longint cost;
      if (computed) return;
      best_c = -1;
      for (int c = 0; c < candidate_count(size); c++) begin
        costs[c] = -1;
        if (mask[c]) begin
          cost = candidate_cost(width, height, qp, c, lambda, rate, ref_top, ref_left, orig, levels, recon);
          costs[c] = cost;
          if (best_c < 0 || cost < best_cost) begin
            best_c = c;
            best_cost = cost;
            best_levels = levels;
            best_recon = recon;
          end
        end
      end
      computed = 1;
    endfunction
  endclass

  // One control port access
  class cfg_op;
    bit write;
    int addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit done;
    bit finished;
    bit cancelled;
    longint start_cycle;
    longint ack_cycle;
    longint start_cfg_cycle;
    longint ack_cfg_cycle;

    // the master moves to these when cfg_ack rises, before it lowers cfg_req
    bit swap_on_ack;
    int swap_addr;
    logic [31:0] swap_wdata;

    // A race access may meet the lane's first job or last result, so the test reads back its outcome.
    bit race;

    // outcome as the model sees it at the acknowledge
    bit refused;
    bit busy_known;
    bit busy;

    function new();
      start_cycle = -1;
      ack_cycle = -1;
      start_cfg_cycle = -1;
      ack_cfg_cycle = -1;
    endfunction
  endclass

  // Lane-level model of intake, ORIG matching, neighbour stores, credits and registers
  class lane_model;
    lane_job held[$];
    lane_job jobs[$];
    lane_job results[$];
    int own_lane;
    bit enabled;
    int lambda_value;
    int rate_table[16];
    logic [31:0] weight_low;
    // A bit in status_may depends on which side of an abort or a result a beat landed,
    // so a STATUS read ignores it.
    bit [31:0] status_must;
    bit [31:0] status_may;
    int line_store[3840];
    int ctu_store[2][128];
    int credit_count;
    int credits_returned;
    int results_seen;
    bit credit_taken[longint];
    bit credit_check_off;
    bit order_check_off;
    bit race_window;
    int idle_writes_pending;
    int ctrl_writes_pending;
    // last cycle in which held went from empty to not empty or back
    longint hold_change_cycle;
    int errors;
    string first_error;
    longint now;
    bit trace;

    function new();
      first_error = "";
      weight_low = 0;
      foreach (rate_table[i]) rate_table[i] = 0;
      foreach (line_store[i]) line_store[i] = 0;
      foreach (ctu_store[side, i]) ctu_store[side][i] = 0;
      hold_change_cycle = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 20) $display("ERROR cycle %0d: %s", now, message);
    endfunction

    function logic [111:0] random_bits();
      logic [127:0] bits;
      bits = {$urandom, $urandom, $urandom, $urandom};
      return bits[111:0];
    endfunction

    function logic [111:0] job_beat(lane_job job);
      logic [111:0] beat;
      beat = random_bits();
      beat[111:110] = 2'(KIND_JOB);
      beat[109:107] = 3'(job.lane);
      beat[106:99] = 8'(job.tag);
      beat[98:97] = 2'(job.size);
      beat[96:85] = 12'(job.x);
      beat[84:78] = 7'(job.y);
      beat[77:72] = 6'(job.qp);
      beat[71] = job.top_available;
      beat[70] = job.left_available;
      beat[31:0] = job.mask;
      return beat;
    endfunction

    function logic [111:0] orig_beat(lane_job job, int index);
      logic [111:0] beat;
      beat = random_bits();
      beat[111:110] = 2'(KIND_ORIG);
      beat[109:107] = 3'(job.lane);
      beat[106:99] = 8'(job.tag);
      beat[98:96] = 3'(index);
      for (int i = 0; i < 8; i++) beat[10 * i +: 10] = 10'(job.orig[(8 * index + i) % 64]);
      return beat;
    endfunction

    function logic [111:0] line_beat(int group, int samples[8]);
      logic [111:0] beat;
      beat = random_bits();
      beat[111:110] = 2'(KIND_LINE);
      beat[106:98] = 9'(group);
      for (int i = 0; i < 8; i++) beat[10 * i +: 10] = 10'(samples[i]);
      return beat;
    endfunction

    function logic [111:0] ctu_beat(int side, int word, int samples[4]);
      logic [111:0] beat;
      beat = random_bits();
      beat[111:110] = 2'(KIND_CTU);
      beat[106] = 1'(side);
      beat[105:101] = 5'(word);
      for (int i = 0; i < 4; i++) beat[10 * i +: 10] = 10'(samples[i]);
      return beat;
    endfunction

    function bit result_possible();
      return (credits_returned - results_seen) > 0;
    endfunction

    function lane_job find_held(int tag);
      foreach (held[i]) if (held[i].tag == tag) return held[i];
      return null;
    endfunction

    function void model_job(logic [111:0] beat, longint k);
      lane_job job;
      lane_job same;
      int lane;
      lane = int'(beat[109:107]);
      if (ctrl_writes_pending > 0) fail("bench sequence: JOB beat while a CTRL write is pending");
      if (lane != own_lane || !enabled) return;
      if (idle_writes_pending > 0 && held.size() == 0 && !race_window)
        fail("bench sequence: JOB beat at an idle lane while an idle-only write is pending");

      job = new();
      job.lane = lane;
      job.tag = int'(beat[106:99]);
      job.set_size(int'(beat[98:97]));
      job.x = int'(beat[96:85]);
      job.y = int'(beat[84:78]);
      job.qp = int'(beat[77:72]);
      job.top_available = beat[71];
      job.left_available = beat[70];
      job.mask = beat[31:0];
      job.job_cycle = k;
      same = find_held(job.tag);

      if (held.size() >= 4) begin
        if (result_possible()) fail("bench sequence: JOB beat at four held jobs while a result may be presented");
        status_must |= SLOTS_FULL;
        return;
      end
      if (same != null) begin
        if (result_possible() && (same.complete() || same.abort_cycle >= 0))
          fail("bench sequence: repeated tag while its job may be presented");
        status_must |= TAG_IN_USE;
        return;
      end
      if (job.size_mask() == 0) begin
        status_must |= EMPTY_MASK;
        return;
      end

      for (int i = 0; i < 8; i++) begin
        job.ref_top[i] = 0;
        job.ref_left[i] = 0;
        if (i < job.width) job.ref_top[i] = (job.y == 0) ? line_store[(job.x + i) % 3840] : ctu_store[0][(job.x % 128 + i) % 128];
        if (i < job.height) job.ref_left[i] = ctu_store[1][(job.y + i) % 128];
      end
      substitute(job.top_available, job.left_available, job.ref_top, job.ref_left);
      job.lambda = lambda_value;
      job.rate = rate_table;
      if (held.size() == 0) hold_change_cycle = k;
      held.push_back(job);
      jobs.push_back(job);
      if (trace) $display("%0d: accept tag %0d size %0d mask %h", k, job.tag, job.size, job.mask);
    endfunction

    function void model_orig(logic [111:0] beat, longint k);
      lane_job job;
      int index;
      bit near_end;
      if (int'(beat[109:107]) != own_lane) return;
      job = find_held(int'(beat[106:99]));
      index = int'(beat[98:96]);
      if (job == null) begin
        status_must |= ORIG_UNMATCHED;
        return;
      end
      // Near an abort, or while a finished job may be presented, the beat can land either side of the end.
      near_end = (job.abort_cycle >= 0 && k < job.abort_cycle + 3) ||
                 (result_possible() && (job.complete() || job.abort_cycle >= 0));
      if (job.abort_cycle >= 0 && k >= job.abort_cycle + 3) begin
        status_must |= ORIG_UNMATCHED;
        return;
      end
      if (index >= job.beat_count) begin
        if (near_end) status_may |= ORIG_UNMATCHED;
        else status_must |= ORIG_UNMATCHED;
        return;
      end
      if (job.beats_seen[index]) begin
        if (near_end) status_may |= ORIG_REPEATED | ORIG_UNMATCHED;
        else status_must |= ORIG_REPEATED;
        return;
      end
      if (near_end) status_may |= ORIG_UNMATCHED;
      for (int i = 0; i < 8; i++) job.orig[8 * index + i] = int'(beat[10 * i +: 10]);
      job.beats_seen[index] = 1;
      if (job.complete()) job.complete_cycle = k;
      if (trace && job.complete()) $display("%0d: originals complete for tag %0d", k, job.tag);
    endfunction

    function void model_beat(logic [111:0] beat, longint k, int take);
      int kind;
      kind = int'(beat[111:110]);
      if (take == TAKE_RESET || take == TAKE_IGNORED) return;
      if (take == TAKE_EITHER) begin
        fail("bench sequence: modelled beat in the third cycle after a core reset");
        return;
      end
      case (kind)
        KIND_JOB: model_job(beat, k);
        KIND_ORIG: model_orig(beat, k);
        KIND_LINE: begin
          int group;
          group = int'(beat[106:98]);
          if (group < 480)
            for (int i = 0; i < 8; i++) line_store[8 * group + i] = int'(beat[10 * i +: 10]);
        end
        default: begin
          int side;
          int word;
          side = int'(beat[106]);
          word = int'(beat[105:101]);
          for (int i = 0; i < 4; i++) ctu_store[side][4 * word + i] = int'(beat[10 * i +: 10]);
        end
      endcase
    endfunction

    function void model_abort(int tag, longint k, int take);
      lane_job job;
      if (take != TAKE_TAKEN) return;
      job = find_held(tag);
      if (job == null) return;
      if (job.job_cycle > k - 1 || job.abort_cycle >= 0) return;
      job.abort_cycle = k;
      if (trace) $display("%0d: abort tag %0d", k, tag);
    endfunction

    function void model_core_reset(longint k);
      if (held.size() > 0) hold_change_cycle = k;
      foreach (held[i]) held[i].dropped = 1;
      held.delete();
      credit_count = 0;
      credits_returned = 0;
      results_seen = 0;
      credit_taken.delete();
      enabled = 0;
      own_lane = 0;
      lambda_value = 0;
      for (int i = 0; i < 16; i++) rate_table[i] = 0;
      status_must = 0;
      status_may = 0;
    endfunction

    // Between two tests of a run. The errors carry over, and so do the memories and the weight staging register,
    // which no reset clears in the lane either.
    function void start_test();
      model_core_reset(0);
      jobs.delete();
      results.delete();
      credit_check_off = 0;
      order_check_off = 0;
      race_window = 0;
      idle_writes_pending = 0;
      ctrl_writes_pending = 0;
      hold_change_cycle = 0;
      now = 0;
    endfunction

    function void check_result(longint k, logic [7:0] dec_tag, logic [4:0] dec_mode, logic [26:0] dec_cost);
      lane_job job;
      int index;
      bit aborted;
      index = -1;
      foreach (held[i]) if (held[i].tag == int'(dec_tag)) index = i;
      if (index < 0) begin
        fail($sformatf("result with tag %0d, which no held job has", dec_tag));
        return;
      end
      job = held[index];
      if (trace) $display("%0d: result tag %0d mode %0d cost %0d", k, dec_tag, dec_mode, dec_cost);

      if (credit_count > 0) credit_count--;
      else if (!credit_check_off) fail($sformatf("result for tag %0d without a usable credit", job.tag));
      results_seen++;

      if (!order_check_off && !(job.abort_cycle >= 0 && k > job.abort_cycle + 2))
        for (int i = 0; i < index; i++)
          if (held[i].abort_cycle < 0)
            fail($sformatf("result for tag %0d ahead of tag %0d, which was accepted first", job.tag, held[i].tag));

      aborted = job.abort_cycle >= 0 && k > job.abort_cycle + 2;
      job.presented = 1;
      job.presented_cycle = k;
      job.result_mode = int'(dec_mode);
      job.result_cost = longint'(dec_cost);
      held.delete(index);
      if (held.size() == 0) hold_change_cycle = k;
      results.push_back(job);

      if (aborted) begin
        if (dec_mode !== 5'd0 || longint'(dec_cost) != COST_ABORTED)
          fail($sformatf("tag %0d aborted in cycle %0d: got mode %0d cost %0d, expected mode 0 cost %0d",
                         job.tag, job.abort_cycle, dec_mode, dec_cost, COST_ABORTED));
        return;
      end
      if (!job.complete()) begin
        fail($sformatf("result for tag %0d before all its ORIG beats arrived", job.tag));
        return;
      end
      job.compute();
      if (job.alternate != null && (int'(dec_mode) != job.best_c || longint'(dec_cost) != job.best_cost)) begin
        job.alternate.compute();
        job.matched_alternate = int'(dec_mode) == job.alternate.best_c && longint'(dec_cost) == job.alternate.best_cost;
        if (job.matched_alternate) return;
      end
      if (int'(dec_mode) != job.best_c || longint'(dec_cost) != job.best_cost)
        fail($sformatf("tag %0d (size %0d qp %0d mask %h): got mode %0d cost %0d, expected mode %0d cost %0d",
                       job.tag, job.size, job.qp, job.mask, dec_mode, dec_cost, job.best_c, job.best_cost));
    endfunction

    function bit idle_write_address(int addr);
      return addr < 'h200 || addr == ADDR_LAMBDA || (addr >= ADDR_RATE && addr < ADDR_RATE + 16);
    endfunction

    function void cfg_release(cfg_op op);
      if (!op.write) return;
      if (idle_write_address(op.addr)) idle_writes_pending--;
      if (op.addr == ADDR_CTRL) ctrl_writes_pending--;
    endfunction

    function bit idle_only(cfg_op op);
      return op.write ? idle_write_address(op.addr) : op.addr < 'h200;
    endfunction

    // The lane takes a request some cycles after cfg_req rises and acknowledges it before the bench sees cfg_ack,
    // so whether it held a job at the take is known only when held neither filled nor emptied in between.
    function void cfg_performed(cfg_op op);
      cfg_release(op);
      if (op.race) begin
        if (idle_only(op)) status_may |= REFUSED;
        return;
      end
      op.busy_known = hold_change_cycle <= op.start_cycle;
      op.busy = held.size() > 0;
      if (idle_only(op)) begin
        if (!op.busy_known)
          fail($sformatf("bench sequence: idle-only access to 0x%03h while the lane started or stopped holding jobs", op.addr));
        if (op.busy) begin
          op.refused = 1;
          status_must |= REFUSED;
          return;
        end
      end
      if (!op.write) return;
      if (op.addr < 'h200) begin
        if (op.addr % 2 == 0) weight_low = op.wdata;
        else weight_word[(op.addr >> 8) & 1][(op.addr >> 1) & 127] = {op.wdata[23:0], weight_low};
      end else if (op.addr == ADDR_CTRL) begin
        enabled = op.wdata[0];
        own_lane = int'(op.wdata[6:4]);
      end else if (op.addr == ADDR_STATUS) begin
        status_must &= ~op.wdata;
        status_may &= ~op.wdata;
      end else if (op.addr == ADDR_LAMBDA) begin
        lambda_value = int'(op.wdata[15:0]);
      end else if (op.addr >= ADDR_RATE && op.addr < ADDR_RATE + 16) begin
        rate_table[op.addr - ADDR_RATE] = int'(op.wdata[7:0]);
      end
    endfunction

    function bit expected_read(int addr, output logic [31:0] value, output logic [31:0] care);
      care = 32'hffffffff;
      value = 0;
      if (addr < 'h200) begin
        logic [55:0] word;
        word = weight_word[(addr >> 8) & 1][(addr >> 1) & 127];
        value = (addr % 2 == 0) ? word[31:0] : {8'h0, word[55:32]};
      end else if (addr == ADDR_CTRL) begin
        value = {25'h0, 3'(own_lane), 3'h0, enabled};
      end else if (addr == ADDR_STATUS) begin
        // busy follows the held jobs, and check_read judges it
        value = status_must;
        care = ~(status_may | BUSY);
      end else if (addr == ADDR_LAMBDA) begin
        value = 32'(lambda_value);
      end else if (addr >= ADDR_RATE && addr < ADDR_RATE + 16) begin
        value = 32'(rate_table[addr - ADDR_RATE]);
      end else if ((addr >= ADDR_SLOT_RESULT && addr < ADDR_SLOT_RESULT + 4) || (addr >= ADDR_STORE && addr < ADDR_STORE + 'h200)) begin
        return 0;
      end
      return 1;
    endfunction

    function int smooth_sample(int base, int spread);
      int value;
      value = base + $urandom_range(2 * spread) - spread;
      return (value < 0) ? 0 : (value > 1023) ? 1023 : value;
    endfunction

    function lane_job make_job(int tag, int size, int candidates);
      lane_job job;
      int count;
      int base;
      int wanted;
      job = new();
      job.lane = own_lane;
      job.tag = tag;
      job.set_size(size);
      job.x = 128 * $urandom_range(29) + 4 * $urandom_range((128 - job.width) / 4);
      job.y = ($urandom_range(3) == 0) ? 0 : 4 * $urandom_range((128 - job.height) / 4);
      job.qp = $urandom_range(63);
      job.top_available = $urandom_range(7) != 0;
      job.left_available = $urandom_range(7) != 0;
      count = candidate_count(size);
      wanted = (candidates <= 0) ? $urandom_range(1, count) : candidates;
      job.mask = 0;
      while ($countones(job.mask) < wanted) job.mask[$urandom_range(count - 1)] = 1;
      if (size != 0) job.mask[31:16] = 16'($urandom);
      base = $urandom_range(1023);
      for (int n = 0; n < 64; n++)
        job.orig[n] = (base % 2 == 0) ? smooth_sample(base, 40) : $urandom_range(1023);
      return job;
    endfunction

    function lane_job empty_job(int tag, int size);
      lane_job job;
      job = make_job(tag, size, 1);
      job.mask = 0;
      return job;
    endfunction

    function lane_job accepted(int tag);
      for (int i = jobs.size() - 1; i >= 0; i--) if (jobs[i].tag == tag) return jobs[i];
      return null;
    endfunction
  endclass

endpackage
