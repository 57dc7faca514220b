// Self-checking top-level testbench of mip_lane
`timescale 1ns/1ps

module mip_lane_tb;
  import mip_reference_pkg::*;

  // ports
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic str_in_valid;
  logic [111:0] str_in_data;
  logic str_out_valid;
  logic [111:0] str_out_data;
  logic dec_valid;
  logic [7:0] dec_tag;
  logic [4:0] dec_mode;
  logic [26:0] dec_cost;
  logic dec_abort;
  logic [7:0] dec_abort_tag;
  logic dec_credit;
  logic cfg_req;
  logic cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  // The model's functions sit in a class because Verilator inlines module functions
  // at every call, which made the bench too large to compile.
  lane_model scoreboard = new();

  // residual width
  // Sign-off builds the bench at the design's defaults, swaps in a netlist without parameters for its gate-level
  // runs and rejects any override that it finds in the preprocessed bench. The override is therefore compiled only
  // when the build defines RESIDUAL_WIDTH (make bench-widths), rather than in a generate branch.
`ifdef RESIDUAL_WIDTH
  localparam int WIDTH = `RESIDUAL_WIDTH;

  mip_lane #(.RESIDUAL_WIDTH(WIDTH)) dut (
`else
  localparam int WIDTH = 4;

  mip_lane dut (
`endif
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .str_in_valid(str_in_valid),
    .str_in_data(str_in_data),
    .str_out_valid(str_out_valid),
    .str_out_data(str_out_data),
    .dec_valid(dec_valid),
    .dec_tag(dec_tag),
    .dec_mode(dec_mode),
    .dec_cost(dec_cost),
    .dec_abort(dec_abort),
    .dec_abort_tag(dec_abort_tag),
    .dec_credit(dec_credit),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  int seed;
  longint cycle;
  longint cfg_cycle;
  longint watchdog_cycles;
  event tick;

  // stimulus queues
  typedef struct packed {
    logic modelled;
    logic [111:0] data;
  } stream_item;

  stream_item stream_fifo[$];
  stream_item stream_at[longint];
  int abort_at[longint];
  bit credit_at[longint];
  bit core_level_at[longint];
  int credit_requests;
  bit auto_credit;
  int auto_credit_limit;
  int auto_credit_percent;
  longint core_fall_cycle;
  longint core_release_cycle;
  realtime core_fall_time;
  int drive_take;
  bit drive_settled;

  // control port master
  cfg_op cfg_queue[$];
  cfg_op cfg_current;
  int cfg_state;
  bit cfg_level_at[longint];
  longint cfg_fall_cycle;
  bit cfg_checks_on;
  bit cfg_hold;
  bit cfg_keep_request;
  realtime cfg_ack_rise_time;

  // clocks
  // Both stop between the tests of a run and restart as at power-up, so every test sees the same phases of
  // cfg_clk against core_clk as it does alone.
  bit clocks_on = 1;
  real core_period;
  int core_low_ps;
  int core_high_ps;

  initial begin
    core_clk = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    core_low_ps = $rtoi(core_period * 1000.0 + 0.5) / 2;
    core_high_ps = $rtoi(core_period * 1000.0 + 0.5) - core_low_ps;
    forever begin
      wait (clocks_on);
      while (clocks_on) begin
        #(core_low_ps / 1000.0);
        core_clk = 1;
        #(core_high_ps / 1000.0);
        core_clk = 0;
      end
    end
  end

  // 4 ns against 0.943 ns is no ratio of small integers, so the cfg_clk edge
  // walks through every phase of core_clk within a few cycles.
  initial begin
    int offset_ps;
    cfg_clk = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    offset_ps = 137 + (seed * 389) % 1700;
    forever begin
      wait (clocks_on);
      #(offset_ps / 1000.0);
      while (clocks_on) begin
        #2.0;
        cfg_clk = 1;
        #2.0;
        cfg_clk = 0;
      end
    end
  end

  // stimulus, driven between rising edges
  initial begin
    core_rst_n = 0;
    str_in_valid = 0;
    str_in_data = '0;
    dec_abort = 0;
    dec_abort_tag = 0;
    dec_credit = 0;
    scan_en = 0;
    scan_in = 0;
    credit_requests = 0;
    auto_credit = 0;
    auto_credit_limit = 4;
    auto_credit_percent = 100;
    core_fall_cycle = 1;
    core_release_cycle = 1 << 40;
    drive_take = TAKE_RESET;
    drive_settled = 0;
  end

  always @(negedge core_clk) begin : drive
    longint k;
    stream_item item;
    bit have;
    k = cycle + 1;

    // core reset
    if (core_level_at.exists(k)) begin
      if (!core_level_at[k] && core_rst_n !== 1'b0) begin
        core_rst_n = 0;
        core_fall_cycle = k;
        core_fall_time = $realtime;
        scoreboard.model_core_reset(k);
      end else if (core_level_at[k] && core_rst_n !== 1'b1) begin
        core_rst_n = 1;
        core_release_cycle = k;
      end
      core_level_at.delete(k);
    end
    if (core_rst_n !== 1'b1) drive_take = TAKE_RESET;
    else if (k - core_release_cycle < 2) drive_take = TAKE_IGNORED;
    else if (k - core_release_cycle == 2) drive_take = TAKE_EITHER;
    else drive_take = TAKE_TAKEN;
    drive_settled = (core_rst_n !== 1'b1) && (k >= core_fall_cycle + 2);

    // stream
    have = 0;
    if (stream_at.exists(k)) begin
      item = stream_at[k];
      stream_at.delete(k);
      have = 1;
    end else if (stream_fifo.size() > 0) begin
      item = stream_fifo.pop_front();
      have = 1;
    end
    str_in_valid = have;
    if (have) begin
      str_in_data = item.data;
      if (item.modelled) scoreboard.model_beat(item.data, k, drive_take);
    end

    // credits
    dec_credit = 0;
    if (credit_at.exists(k)) begin
      dec_credit = 1;
      credit_at.delete(k);
    end else if (credit_requests > 0) begin
      credit_requests--;
      dec_credit = 1;
    end else if (auto_credit && (scoreboard.credits_returned - scoreboard.results_seen) < auto_credit_limit &&
                 $urandom_range(99) < auto_credit_percent) begin
      dec_credit = 1;
    end
    if (dec_credit && drive_take == TAKE_TAKEN) begin
      scoreboard.credit_taken[k] = 1;
      scoreboard.credits_returned++;
    end

    // aborts
    dec_abort = 0;
    if (abort_at.exists(k)) begin
      dec_abort = 1;
      dec_abort_tag = 8'(abort_at[k]);
      scoreboard.model_abort(abort_at[k], k, drive_take);
      abort_at.delete(k);
    end
  end

  // checks at every rising edge
  int previous_take;
  bit previous_settled;
  logic previous_valid;
  logic [111:0] previous_data;

  initial begin
    cycle = 0;
    previous_take = TAKE_RESET;
    previous_settled = 0;
    previous_valid = 0;
    previous_data = '0;
  end

  always @(posedge core_clk) begin : monitor
    longint k;
    cycle++;
    k = cycle;
    scoreboard.now = cycle;

    // a credit of cycle k - 3 is usable from cycle k
    if (scoreboard.credit_taken.exists(k - 3)) begin
      if (scoreboard.credit_count == 15) scoreboard.status_must |= CREDIT_OVERFLOW;
      else scoreboard.credit_count++;
      scoreboard.credit_taken.delete(k - 3);
    end

    // stream forwarding and quiet outputs in reset
    case (previous_take)
      TAKE_TAKEN: begin
        if (str_out_valid !== previous_valid)
          scoreboard.fail($sformatf("str_out_valid %b, expected %b", str_out_valid, previous_valid));
        else if (previous_valid && str_out_data !== previous_data)
          scoreboard.fail($sformatf("str_out_data %h, expected %h", str_out_data, previous_data));
      end
      TAKE_EITHER: begin
        if (str_out_valid === 1'b1 && (!previous_valid || str_out_data !== previous_data))
          scoreboard.fail("str_out carries a beat that was not on str_in after the third edge of a core reset");
      end
      TAKE_IGNORED: begin
        if (str_out_valid !== 1'b0) scoreboard.fail("str_out_valid not low for a beat ignored after a core reset");
        if (dec_valid !== 1'b0) scoreboard.fail("dec_valid not low right after a core reset");
      end
      default: begin
        if (previous_settled && str_out_valid !== 1'b0) scoreboard.fail("str_out_valid not low in core reset");
        if (previous_settled && dec_valid !== 1'b0) scoreboard.fail("dec_valid not low in core reset");
      end
    endcase

    // results
    if (previous_take != TAKE_RESET) begin
      if (dec_valid === 1'b1) scoreboard.check_result(k, dec_tag, dec_mode, dec_cost);
      else if (dec_valid !== 1'b0) scoreboard.fail("dec_valid unknown");
    end

    previous_take = drive_take;
    previous_settled = drive_settled;
    previous_valid = str_in_valid;
    previous_data = str_in_data;

    if (cycle > watchdog_cycles) begin
      scoreboard.fail($sformatf("watchdog: run %s passed %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL: %s", scoreboard.first_error);
      $finish;
    end
    -> tick;
  end

  // control port master
  initial begin
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    cfg_cycle = 0;
    cfg_state = 0;
    cfg_fall_cycle = 1;
    cfg_checks_on = 0;
    cfg_hold = 0;
    cfg_keep_request = 0;
    cfg_ack_rise_time = 0;
  end

  always @(posedge cfg_ack) cfg_ack_rise_time = $realtime;

  always @(posedge cfg_clk) begin : cfg_monitor
    cfg_cycle++;
    if (cfg_rst_n === 1'b0) begin
      if (cfg_cycle >= cfg_fall_cycle + 3 && cfg_ack !== 1'b0)
        scoreboard.fail("cfg_ack not low three cfg_clk edges after cfg_rst_n fell");
    end else if (cfg_state == 1 && cfg_ack === 1'b1) begin
      cfg_current.rdata = cfg_rdata;
      cfg_current.done = 1;
      cfg_current.ack_cycle = cycle;
      cfg_current.ack_cfg_cycle = cfg_cycle;
      scoreboard.cfg_performed(cfg_current);
      cfg_state = 2;
    end else if (cfg_state == 2 && cfg_ack === 1'b0) begin
      cfg_current.finished = 1;
      cfg_state = 0;
    end else if (cfg_state == 0 && cfg_checks_on && cfg_ack !== 1'b0) begin
      scoreboard.fail("cfg_ack high with no request");
    end
  end

  always @(negedge cfg_clk) begin : cfg_drive
    longint k;
    k = cfg_cycle + 1;
    if (cfg_level_at.exists(k)) begin
      if (!cfg_level_at[k] && cfg_rst_n !== 1'b0) begin
        cfg_rst_n = 0;
        cfg_fall_cycle = k;
        if (cfg_current != null && !cfg_current.done && !cfg_current.cancelled) begin
          cfg_current.cancelled = 1;
          scoreboard.cfg_release(cfg_current);
        end
        cfg_state = 0;
      end else if (cfg_level_at[k]) begin
        cfg_rst_n = 1;
      end
      cfg_level_at.delete(k);
    end

    // The master lowers its request with the reset unless a test keeps it up.
    if (cfg_rst_n === 1'b0 && !cfg_keep_request) cfg_req = 0;
    if (cfg_rst_n === 1'b1) begin
      if (cfg_state == 0 && cfg_queue.size() > 0) begin
        cfg_current = cfg_queue.pop_front();
        cfg_current.start_cycle = cycle;
        cfg_current.start_cfg_cycle = k;
        cfg_req = 1;
        cfg_we = cfg_current.write;
        cfg_addr = 12'(cfg_current.addr);
        cfg_wdata = cfg_current.wdata;
        cfg_state = 1;
      end else if (cfg_state == 1 && cfg_ack === 1'b1 && cfg_current.swap_on_ack) begin
        cfg_addr = 12'(cfg_current.swap_addr);
        cfg_wdata = cfg_current.swap_wdata;
      end else if (cfg_state == 2 && !cfg_hold) begin
        cfg_req = 0;
      end
    end
  end

  // waiting
  task automatic step(int count = 1);
    repeat (count) @(tick);
  endtask

  task automatic wait_stream();
    while (stream_fifo.size() > 0 || stream_at.size() > 0) step();
  endtask

  function automatic cfg_op cfg_post(bit write, int addr, logic [31:0] wdata);
    cfg_op op;
    op = new();
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    if (write && scoreboard.idle_write_address(addr)) scoreboard.idle_writes_pending++;
    if (write && addr == ADDR_CTRL) scoreboard.ctrl_writes_pending++;
    cfg_queue.push_back(op);
    return op;
  endfunction

  task automatic cfg_wait(cfg_op op);
    while (!op.finished && !op.cancelled) step();
  endtask

  task automatic cfg_write(int addr, logic [31:0] wdata);
    cfg_op op;
    op = cfg_post(1, addr, wdata);
    cfg_wait(op);
  endtask

  task automatic cfg_read(int addr, output logic [31:0] rdata);
    cfg_op op;
    op = cfg_post(0, addr, 0);
    cfg_wait(op);
    rdata = op.rdata;
  endtask

  // value a read must return, from the model; returns 0 where the map leaves it to the test
  task automatic check_read(int addr);
    cfg_op op;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] care;
    op = cfg_post(0, addr, 0);
    cfg_wait(op);
    data = op.rdata;
    if (!scoreboard.expected_read(addr, value, care)) return;
    if (op.refused) begin
      value = 0;
      care = 32'hffffffff;
    end
    if (addr == ADDR_STATUS && op.busy_known) begin
      value[8] = op.busy;
      care[8] = 1;
    end
    if (((data ^ value) & care) != 0 || $isunknown(data))
      scoreboard.fail($sformatf("read of 0x%03h gave %h, expected %h (mask %h)", addr, data, value, care));
  endtask

  task automatic check_status();
    check_read(ADDR_STATUS);
  endtask

  task automatic clear_status();
    cfg_write(ADDR_STATUS, 32'hffffffff);
  endtask

  // stimulus
  task automatic send(logic [111:0] beat, bit modelled = 1);
    stream_item item;
    item.modelled = modelled;
    item.data = beat;
    stream_fifo.push_back(item);
  endtask

  task automatic send_job_beat(lane_job job);
    send(scoreboard.job_beat(job));
  endtask

  task automatic send_origs(lane_job job);
    for (int b = 0; b < job.beat_count; b++) send(scoreboard.orig_beat(job, b));
  endtask

  task automatic send_job(lane_job job);
    send_job_beat(job);
    send_origs(job);
  endtask

  // JOB beat in cycle k and its originals in the cycles after it
  task automatic send_job_at(lane_job job, longint k);
    stream_at[k] = '{modelled: 1'b1, data: scoreboard.job_beat(job)};
    for (int b = 0; b < job.beat_count; b++) stream_at[k + 1 + b] = '{modelled: 1'b1, data: scoreboard.orig_beat(job, b)};
  endtask

  task automatic give_credits(int count);
    credit_requests += count;
  endtask

  // neighbour stores, filled in full so that every reference is known
  task automatic fill_neighbours(int base, int spread);
    int line[8];
    int word[4];
    for (int group = 0; group < 480; group++) begin
      for (int i = 0; i < 8; i++) line[i] = scoreboard.smooth_sample(base, spread);
      send(scoreboard.line_beat(group, line));
    end
    for (int side = 0; side < 2; side++)
      for (int w = 0; w < 32; w++) begin
        for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(base, spread);
        send(scoreboard.ctu_beat(side, w, word));
      end
  endtask

  task automatic load_weights(int low, int high);
    logic [55:0] word;
    for (int lane = 0; lane < 2; lane++)
      for (int w = 0; w < 128; w++) begin
        for (int k = 0; k < 8; k++) word[7 * k +: 7] = 7'($urandom_range(low, high));
        void'(cfg_post(1, (lane << 8) | (w << 1), word[31:0]));
        void'(cfg_post(1, (lane << 8) | (w << 1) | 1, {8'($urandom), word[55:32]}));
      end
  endtask

  task automatic wait_cfg_idle();
    while (cfg_queue.size() > 0 || cfg_state != 0) step();
  endtask

  task automatic set_rates(int lambda, bit random_rates);
    void'(cfg_post(1, ADDR_LAMBDA, {16'($urandom), 16'(lambda)}));
    for (int i = 0; i < 16; i++)
      void'(cfg_post(1, ADDR_RATE + i, {24'($urandom), 8'(random_rates ? $urandom_range(255) : 4 * i + 1)}));
  endtask

  task automatic bring_up(int lane, int lambda);
    fill_neighbours(512, 200);
    load_weights(0, 127);
    set_rates(lambda, 1);
    void'(cfg_post(1, ADDR_CTRL, 32'h1 | (lane << 4)));
    wait_cfg_idle();
    wait_stream();
    step(4);
    $display("bring-up done in cycle %0d", cycle);
  endtask

  task automatic wait_idle(int timeout = 4000);
    longint deadline;
    deadline = cycle + timeout;
    while ((scoreboard.held.size() > 0 || stream_fifo.size() > 0 || stream_at.size() > 0) && cycle < deadline) step();
    if (scoreboard.held.size() > 0) scoreboard.fail($sformatf("%0d jobs still held after %0d cycles, oldest tag %0d", scoreboard.held.size(), timeout, scoreboard.held[0].tag));
  endtask

  task automatic wait_presented(lane_job job, int timeout = 4000);
    longint deadline;
    deadline = cycle + timeout;
    while (!job.presented && cycle < deadline) step();
  endtask

  // the model job that the lane accepted for a stimulus
  task automatic drain();
    auto_credit = 1;
    auto_credit_limit = 8;
    auto_credit_percent = 100;
    wait_idle(6000);
    auto_credit = 0;
    step(8);
  endtask

  task automatic finish_run();
    if (scoreboard.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", scoreboard.errors, scoreboard.first_error);
    end
    $finish;
  endtask

  // 1. sustained 8x8 jobs of 16 candidates
  task automatic test_workload();
    lane_job job;
    lane_job mine[$];
    longint interval;
    longint steady;
    int tag;
    bring_up(3, 1200);
    auto_credit = 1;
    auto_credit_limit = 6;
    tag = 16;
    for (int n = 0; n < 8; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 2) step();
      job = scoreboard.make_job(tag, 3, 16);
      job.mask = 32'hffff;
      send_job(job);
      mine.push_back(job);
      tag = (tag + 37) % 256;

      // other lanes and neighbour writes share the stream
      for (int other = 0; other < 2; other++) begin
        lane_job foreign;
        foreign = scoreboard.make_job($urandom_range(255), $urandom_range(3), 0);
        foreign.lane = (scoreboard.own_lane + 1 + $urandom_range(6)) % 8;
        send_job(foreign);
      end
      if (n % 2 == 1) begin
        int line[8];
        for (int i = 0; i < 8; i++) line[i] = scoreboard.smooth_sample(512, 200);
        send(scoreboard.line_beat($urandom_range(479), line));
      end
    end
    wait_idle(6000);
    steady = 0;
    for (int n = 3; n < mine.size(); n++) begin
      lane_job previous;
      lane_job current;
      previous = scoreboard.accepted(mine[n - 1].tag);
      current = scoreboard.accepted(mine[n].tag);
      if (previous == null || current == null || !previous.presented || !current.presented) begin
        scoreboard.fail("workload job without a result");
        continue;
      end
      interval = current.presented_cycle - previous.presented_cycle;
      if (interval > steady) steady = interval;
    end
    $display("FIGURE cu8x8_cycles %0d", steady);
    if (steady > 256) scoreboard.fail($sformatf("8x8 results %0d cycles apart, the rate allows 256", steady));
    drain();
  endtask

  // one isolated one-candidate 8x8 job; returns the candidate latency
  task automatic isolated_latency(int tag, output longint latency);
    lane_job job;
    lane_job seen;
    wait_idle();
    give_credits(2);
    step(8);
    job = scoreboard.make_job(tag, 3, 1);
    send_job(job);
    step(2);
    seen = scoreboard.accepted(tag);
    if (seen == null) begin
      scoreboard.fail("latency job not accepted");
      latency = 0;
      return;
    end
    wait_presented(seen, 1000);
    if (!seen.presented) begin
      scoreboard.fail("latency job gave no result");
      latency = 0;
      return;
    end
    latency = seen.presented_cycle - seen.job_cycle;
    wait_idle();
  endtask

  // 2. candidate latency
  task automatic test_latency();
    longint latency;
    bring_up(0, 800);
    isolated_latency(5, latency);
    $display("FIGURE candidate_latency %0d", latency);
    if (latency > 120) scoreboard.fail($sformatf("candidate latency %0d cycles, limit 120", latency));
    drain();
  endtask

  // 3. random traffic
  task automatic test_random();
    lane_job waiting[$];
    int next_tag;
    int issued;
    int target;
    int sent[8];
    bring_up($urandom_range(7), $urandom_range(4000));
    auto_credit = 1;
    auto_credit_limit = 14;
    auto_credit_percent = 20;
    target = 60;
    next_tag = $urandom_range(255);
    issued = 0;
    while (issued < target || waiting.size() > 0) begin
      int choice;
      step();
      if ($urandom_range(99) < 2 && scoreboard.held.size() > 0) begin
        lane_job victim;
        victim = scoreboard.held[$urandom_range(scoreboard.held.size() - 1)];
        if (victim.complete() && victim.complete_cycle < cycle - 2) abort_at[cycle + 1] = victim.tag;
      end
      if ($urandom_range(199) == 0) abort_at[cycle + 1] = $urandom_range(255);
      if (stream_fifo.size() > 0) continue;
      choice = $urandom_range(99);

      if (choice < 12 && issued < target && scoreboard.held.size() < 4 && waiting.size() < 4) begin
        lane_job job;
        while (scoreboard.find_held(next_tag) != null) next_tag = (next_tag + 1) % 256;
        job = scoreboard.make_job(next_tag, $urandom_range(3), 0);
        if ($urandom_range(3) == 0) job.mask = 32'hffffffff;
        send_job_beat(job);
        waiting.push_back(job);
        sent[waiting.size() - 1] = 0;
        next_tag = (next_tag + 1 + $urandom_range(20)) % 256;
        issued++;
      end else if (choice < 60 && waiting.size() > 0) begin
        // originals complete in acceptance order, though beats of two jobs interleave
        int pick;
        pick = (waiting.size() > 1 && $urandom_range(2) == 0 && sent[1] < waiting[1].beat_count - 1) ? 1 : 0;
        send(scoreboard.orig_beat(waiting[pick], sent[pick]));
        sent[pick]++;
        if (sent[0] == waiting[0].beat_count) begin
          void'(waiting.pop_front());
          for (int i = 0; i < 7; i++) sent[i] = sent[i + 1];
        end
      end else if (choice < 80) begin
        lane_job foreign;
        foreign = scoreboard.make_job($urandom_range(255), $urandom_range(3), 0);
        foreign.lane = (scoreboard.own_lane + 1 + $urandom_range(6)) % 8;
        if ($urandom_range(1)) send(scoreboard.job_beat(foreign));
        else send(scoreboard.orig_beat(foreign, $urandom_range(7)));
      end else if (choice < 90) begin
        int line[8];
        for (int i = 0; i < 8; i++) line[i] = scoreboard.smooth_sample(512, 300);
        send(scoreboard.line_beat($urandom_range(479), line));
      end else if (choice < 96) begin
        int word[4];
        for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(512, 300);
        send(scoreboard.ctu_beat($urandom_range(1), $urandom_range(31), word));
      end
    end
    drain();
  endtask

  // 4. rate of small jobs
  task automatic test_small_masks();
    longint latency;
    int counts[3] = '{1, 2, 4};
    int tag;
    bring_up(6, 300);
    isolated_latency(200, latency);
    $display("candidate latency %0d cycles", latency);
    tag = 0;
    foreach (counts[m]) begin
      lane_job mine[$];
      longint first;
      longint last;
      longint job_cycles;
      longint per_candidate;
      longint allowed;
      auto_credit = 1;
      auto_credit_limit = 8;
      for (int n = 0; n < 12; n++) begin
        lane_job job;
        while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
        job = scoreboard.make_job(tag, 3, counts[m]);
        send_job(job);
        mine.push_back(job);
        tag++;
        step();
      end
      wait_idle();
      first = scoreboard.accepted(mine[4].tag).presented_cycle;
      last = scoreboard.accepted(mine[11].tag).presented_cycle;
      job_cycles = (last - first + 6) / 7;
      per_candidate = (job_cycles + counts[m] - 1) / counts[m];
      $display("FIGURE cycles_per_candidate_k%0d %0d", counts[m], per_candidate);
      allowed = 16 * counts[m];
      if (counts[m] < 3 && (latency + 13 + 16 * (counts[m] - 1) + 3) / 4 > allowed) allowed = (latency + 13 + 16 * (counts[m] - 1) + 3) / 4;
      if (job_cycles > allowed)
        scoreboard.fail($sformatf("jobs of %0d candidates every %0d cycles, the rate allows %0d", counts[m], job_cycles, allowed));
    end
    drain();
  endtask

  // 5. aborts at every cycle of a job's life
  task automatic abort_trial_credited(int offset, int tag, output longint life);
    lane_job job;
    lane_job model;
    lane_job reuse;
    longint job_cycle;
    auto_credit = 1;
    auto_credit_limit = 4;
    wait_idle();
    step(6);
    job = scoreboard.make_job(tag, 3, 2);
    job_cycle = cycle + 3;
    send_job_at(job, job_cycle);
    abort_at[job_cycle + offset] = tag;
    step(4);
    model = scoreboard.accepted(tag);
    if (model == null || model.job_cycle != job_cycle) begin
      scoreboard.fail("abort trial job not accepted in the planned cycle");
      life = 0;
      return;
    end
    wait_presented(model, 1000);
    wait_stream();
    life = model.presented_cycle - model.job_cycle;

    // the freed slot takes a job of the same tag while the aborted candidates may still be in flight
    reuse = scoreboard.make_job(tag, 0, 3);
    send_job(reuse);
    step(4);
    wait_idle();
  endtask

  task automatic abort_trial_waiting(int offset, int tag, output longint life);
    lane_job first;
    lane_job job;
    lane_job model;
    lane_job reuse;
    longint job_cycle;
    auto_credit = 0;
    wait_idle();
    step(6);
    first = scoreboard.make_job((tag + 128) % 256, 3, 1);
    send_job(first);
    wait_stream();
    job = scoreboard.make_job(tag, 3, 2);
    job_cycle = cycle + 3;
    send_job_at(job, job_cycle);
    abort_at[job_cycle + offset] = tag;

    // both results wait for credits given well after both jobs are judged
    step(4);
    model = scoreboard.accepted(tag);
    step(150);
    give_credits(1);
    step(9);
    give_credits(1);
    if (model == null || model.job_cycle != job_cycle) begin
      scoreboard.fail("abort trial job not accepted in the planned cycle");
      life = 0;
      return;
    end
    wait_presented(model, 1000);
    life = model.presented_cycle - model.job_cycle;
    wait_idle();

    reuse = scoreboard.make_job(tag, 2, 4);
    send_job(reuse);
    give_credits(1);
    wait_idle();
  endtask

  // JOB beats aborted at once with three CTU beats behind each, then a job that reads the words written last
  task automatic abort_storm(int rounds);
    lane_job job;
    lane_job model;
    longint base;
    logic [31:0] status;
    int word[4];
    int written;
    auto_credit = 0;
    wait_idle();
    wait_stream();
    step(6);
    cfg_read(ADDR_STATUS, status);
    if (status & NEIGHBOUR_OVERFLOW) scoreboard.fail("STATUS.neighbour_overflow set before the abort storm");

    // The CTU writes walk over every word of both sides and then over words 0 to 15 again, so the final
    // rounds rewrite the words that the job after the storm reads.
    base = cycle + 4;
    written = 0;
    for (int n = 0; n < rounds; n++) begin
      longint job_cycle;
      job = scoreboard.make_job(160 + n, 3, 1);
      job.y = 4 + 4 * $urandom_range(29);
      job_cycle = base + 4 * n;
      stream_at[job_cycle] = '{modelled: 1'b1, data: scoreboard.job_beat(job)};
      abort_at[job_cycle + 1] = job.tag;
      credit_at[job_cycle] = 1;
      for (int beat = 1; beat <= 3; beat++) begin
        for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(512, 400);
        stream_at[job_cycle + beat] = '{modelled: 1'b1, data: scoreboard.ctu_beat(written % 2, (written / 2) % 32, word)};
        written++;
      end
    end
    wait_stream();
    step(8);
    for (int n = 0; n < rounds; n++) begin
      model = scoreboard.accepted(160 + n);
      if (model == null || model.job_cycle < base) scoreboard.fail($sformatf("storm job %0d was not accepted", n));
    end
    cfg_read(ADDR_STATUS, status);
    if (status & NEIGHBOUR_OVERFLOW)
      scoreboard.fail($sformatf("STATUS.neighbour_overflow set by %0d aborted jobs with three CTU writes each", rounds));

    // top words 12 and 13 and left words 12 and 13, last written in the final rounds
    job = scoreboard.make_job(220, 3, 16);
    job.mask = 32'hffff;
    job.x = 128 * $urandom_range(29) + 48;
    job.y = 48;
    job.top_available = 1;
    job.left_available = 1;
    send_job(job);
    give_credits(1);
    step(4);
    model = scoreboard.accepted(220);
    if (model != null) wait_presented(model, 1000);
    if (model == null || !model.presented) scoreboard.fail("the job after the abort storm gave no result within 1000 cycles");
    cfg_read(ADDR_STATUS, status);
    if (status & NEIGHBOUR_OVERFLOW) scoreboard.fail("STATUS.neighbour_overflow set after the abort storm");
    $display("abort storm of %0d jobs done in cycle %0d", rounds, cycle);
  endtask

  task automatic test_abort();
    longint life;
    longint last;
    bring_up(2, 500);

    // abort at zero credits while another result waits, before any credit is given
    last = 250;
    for (int offset = -1; offset <= last + 3; offset++) begin
      abort_trial_waiting(offset, 150 + (offset + 1) % 100, life);
      if (offset == -1) last = life;
    end

    $display("aborts swept from one cycle before the JOB beat to %0d cycles after it", last + 3);

    // abort with credits at hand, then reuse of the freed slot
    last = 200;
    for (int offset = -1; offset <= last + 3; offset++) begin
      abort_trial_credited(offset, 40 + (offset + 1) % 100, life);
      if (offset == -1) last = life;
    end
    $display("aborts swept from one cycle before the JOB beat to %0d cycles after it", last + 3);

    // abort of a job that waits behind a long one, and a new job in its slot
    auto_credit = 1;
    auto_credit_limit = 4;
    for (int trial = 0; trial < 4; trial++) begin
      lane_job running;
      lane_job victim;
      lane_job next;
      lane_job model;
      wait_idle();
      running = scoreboard.make_job(60 + trial, 3, 16);
      running.mask = 32'hffff;
      send_job(running);
      victim = scoreboard.make_job(70 + trial, 0, 8);
      if (trial % 2 == 0) send_job(victim);
      else send_job_beat(victim);
      wait_stream();
      step(30);
      abort_at[cycle + 1] = victim.tag;
      step(4);
      model = scoreboard.accepted(victim.tag);
      if (model != null) wait_presented(model, 500);
      next = scoreboard.make_job(80 + trial, trial % 4, 3);
      send_job(next);
      wait_idle();
    end

    // an abort for no held tag changes nothing
    auto_credit = 1;
    abort_at[cycle + 3] = 77;
    step(6);

    abort_storm(32);
    drain();
  endtask

  // 6. ORIG matching and JOB drop rules
  task automatic test_orig_errors();
    lane_job four[4];
    lane_job extra;
    lane_job job;
    lane_job model;
    bring_up(4, 600);

    // five jobs at zero credits: the fifth is dropped and its originals land nowhere
    for (int n = 0; n < 4; n++) begin
      four[n] = scoreboard.make_job(10 + n, n, 0);
      send_job(four[n]);
    end
    extra = scoreboard.make_job(20, 3, 5);
    send_job(extra);
    wait_stream();
    step(16);
    if (scoreboard.held.size() != 4) scoreboard.fail("four jobs should be held");
    check_status();
    clear_status();

    // tag already held
    extra = scoreboard.make_job(11, 0, 1);
    send_job_beat(extra);
    wait_stream();
    step(16);
    check_status();
    clear_status();

    // stray, repeated and out-of-range originals
    send(scoreboard.orig_beat(scoreboard.make_job(99, 3, 1), 0));
    wait_stream();
    step(16);
    check_status();
    clear_status();
    send(scoreboard.orig_beat(four[2], 1));
    wait_stream();
    step(16);
    check_status();
    clear_status();
    send(scoreboard.orig_beat(four[0], 3));
    wait_stream();
    step(16);
    check_status();
    clear_status();

    // other lanes set nothing
    job = scoreboard.make_job(12, 0, 1);
    job.lane = (scoreboard.own_lane + 3) % 8;
    send(scoreboard.orig_beat(job, 7));
    send_job_beat(job);
    wait_stream();
    step(16);
    check_status();
    drain();

    // empty masks: none at all, and only bits above the size's last candidate
    send_job_beat(scoreboard.empty_job(30, 3));
    wait_stream();
    step(16);
    check_status();
    clear_status();
    job = scoreboard.make_job(31, 1, 1);
    job.mask = 32'hffff0000;
    send_job_beat(job);
    wait_stream();
    step(16);
    check_status();
    clear_status();
    job = scoreboard.make_job(32, 0, 1);
    job.mask = 32'h80000000;
    send_job(job);
    drain();

    // a missing ORIG beat holds the job back until it arrives
    give_credits(4);
    job = scoreboard.make_job(40, 3, 2);
    send_job_beat(job);
    for (int b = 0; b < 8; b++) if (b != 5) send(scoreboard.orig_beat(job, b));
    wait_stream();
    step(400);
    model = scoreboard.accepted(40);
    if (model == null || model.presented) scoreboard.fail("job with a missing ORIG beat gave a result");
    send(scoreboard.orig_beat(job, 5));
    wait_idle();

    // an abort ends a job that waits for originals
    job = scoreboard.make_job(41, 2, 3);
    send_job_beat(job);
    send(scoreboard.orig_beat(job, 0));
    wait_stream();
    step(20);
    abort_at[cycle + 1] = 41;
    give_credits(1);
    wait_idle();
    step(20);
    send(scoreboard.orig_beat(job, 1));
    wait_stream();
    step(16);
    check_status();
    clear_status();

    // clearing enable stops new jobs, not the held one
    job = scoreboard.make_job(50, 3, 3);
    send_job_beat(job);
    wait_stream();
    cfg_write(ADDR_CTRL, scoreboard.own_lane << 4);
    send_origs(job);
    extra = scoreboard.make_job(51, 0, 2);
    send_job(extra);
    give_credits(2);
    wait_idle();
    step(16);
    check_status();
    clear_status();
    cfg_write(ADDR_CTRL, 1 | (scoreboard.own_lane << 4));

    drain();
  endtask

  // 7. credits
  task automatic test_credits();
    lane_job job;
    lane_job model;
    int tag;
    int results_before;
    bring_up(1, 900);

    // a result waits at zero credits and leaves three cycles after its credit
    job = scoreboard.make_job(1, 3, 1);
    send_job(job);
    step(400);
    model = scoreboard.accepted(1);
    if (model == null || model.presented) scoreboard.fail("result presented with no credit");
    give_credits(1);
    wait_idle();

    // fifteen credits fill the count without overflow, the sixteenth sets credit_overflow
    give_credits(14);
    step(40);
    check_status();
    give_credits(1);
    step(40);
    check_status();
    give_credits(1);
    step(40);
    check_status();

    // fifteen results leave with no further credit and the sixteenth waits
    tag = 100;
    results_before = scoreboard.results.size();
    for (int n = 0; n < 16; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      job = scoreboard.make_job(tag, $urandom_range(3), 1);
      send_job(job);
      tag++;
      step();
    end
    step(600);
    if (scoreboard.results.size() - results_before != 15) scoreboard.fail($sformatf("%0d results from fifteen credits", scoreboard.results.size() - results_before));
    give_credits(1);
    wait_idle();
    clear_status();

    // credits in consecutive cycles with four results waiting
    for (int n = 0; n < 4; n++) send_job(scoreboard.make_job(tag + n, 0, 2));
    step(500);
    give_credits(4);
    wait_idle();
    drain();
  endtask

  // buffer named by a SLOT_RESULT word, one bit wider at W = 8
  function automatic int result_buffer(logic [31:0] data);
    return (WIDTH == 8) ? int'(data[27:24]) : int'(data[26:24]);
  endfunction

  // candidate store window of the best candidate of job
  task automatic check_store(lane_job job);
    logic [31:0] data;
    logic [255:0] word;
    int slot;
    int buffer;
    slot = -1;
    for (int s = 0; s < 4; s++) begin
      cfg_read(ADDR_SLOT_RESULT + s, data);
      if (data[31] && int'(data[7:0]) == job.tag) begin
        slot = s;
        buffer = result_buffer(data);
        if (data[30]) scoreboard.fail($sformatf("SLOT_RESULT[%0d] marks tag %0d aborted", s, job.tag));
        if (int'(data[20:16]) != job.best_c)
          scoreboard.fail($sformatf("SLOT_RESULT[%0d] candidate %0d, expected %0d", s, data[20:16], job.best_c));
      end
    end
    if (slot < 0) begin
      scoreboard.fail($sformatf("no SLOT_RESULT names tag %0d", job.tag));
      return;
    end
    for (int w = 0; w < 7; w++) begin
      if (w < 4 && 16 * w >= job.width * job.height) continue;
      if (w >= 4 && 24 * (w - 4) >= job.width * job.height) continue;
      for (int part = 0; part < 8; part++) begin
        cfg_read(ADDR_STORE | (buffer << 6) | (w << 3) | part, data);
        word[32 * part +: 32] = data;
      end
      for (int n = 0; n < job.width * job.height; n++) begin
        if (w < 4 && n / 16 == w && word[16 * (n % 16) +: 16] !== 16'(job.best_levels[n]))
          scoreboard.fail($sformatf("tag %0d level %0d in the store is %0d, expected %0d",
                         job.tag, n, $signed(word[16 * (n % 16) +: 16]), job.best_levels[n]));
        if (w >= 4 && n / 24 == w - 4 && word[10 * (n % 24) +: 10] !== 10'(job.best_recon[n]))
          scoreboard.fail($sformatf("tag %0d reconstructed sample %0d in the store is %0d, expected %0d",
                         job.tag, n, word[10 * (n % 24) +: 10], job.best_recon[n]));
      end
    end
  endtask

  // 8. registers, refused accesses, store window
  task automatic test_control();
    logic [31:0] data;
    lane_job job;
    lane_job model;
    cfg_op op;
    int unused[6] = '{'h203, 'h20f, 'h224, 'h300, 'h7ff, 'ha00};

    // reset values
    for (int a = ADDR_CTRL; a <= ADDR_LAMBDA; a++) check_read(a);
    for (int a = ADDR_RATE; a < ADDR_RATE + 16; a++) check_read(a);
    for (int s = 0; s < 4; s++) begin
      cfg_read(ADDR_SLOT_RESULT + s, data);
      if (data !== 0) scoreboard.fail($sformatf("SLOT_RESULT[%0d] is %h after reset", s, data));
    end
    foreach (unused[i]) begin
      cfg_write(unused[i], 32'hffffffff);
      cfg_read(unused[i], data);
      if (data !== 0) scoreboard.fail($sformatf("unused address 0x%03h reads %h", unused[i], data));
    end

    bring_up(5, 1000);

    // read-back of every register, reserved bits included
    cfg_write(ADDR_CTRL, 32'hffffff81 | (scoreboard.own_lane << 4));
    check_read(ADDR_CTRL);
    cfg_write(ADDR_LAMBDA, 32'hfffe1234);
    check_read(ADDR_LAMBDA);
    for (int a = ADDR_RATE; a < ADDR_RATE + 16; a++) check_read(a);
    for (int a = 0; a < 'h200; a += 37) check_read(a);
    check_read(ADDR_STATUS);

    // with a job held, a LAMBDA write and a WEIGHT read are refused and a CTRL read is performed, all at once
    job = scoreboard.make_job(7, 3, 4);
    send_job(job);
    wait_stream();
    op = cfg_post(0, ADDR_CTRL, 0);
    cfg_wait(op);
    if (op.ack_cycle - op.start_cycle > 100)
      scoreboard.fail($sformatf("CTRL read during a job took %0d cycles", op.ack_cycle - op.start_cycle));
    op = cfg_post(1, ADDR_STATUS, 0);
    cfg_wait(op);
    if (op.ack_cycle - op.start_cycle > 100)
      scoreboard.fail($sformatf("STATUS write during a job took %0d cycles", op.ack_cycle - op.start_cycle));
    op = cfg_post(1, ADDR_LAMBDA, 32'd4321);
    cfg_wait(op);
    if (op.ack_cycle - op.start_cycle > 100)
      scoreboard.fail($sformatf("LAMBDA write during a job took %0d cycles", op.ack_cycle - op.start_cycle));
    if (!op.refused) scoreboard.fail("bench: job 7 not held at the LAMBDA write");
    check_read(ADDR_LAMBDA);
    check_status();
    cfg_write(ADDR_STATUS, REFUSED);
    give_credits(1);
    model = scoreboard.accepted(7);
    if (model != null) wait_presented(model);
    if (model == null || !model.presented) scoreboard.fail("job 7 gave no result");
    else check_store(model);
    cfg_write(ADDR_LAMBDA, 32'd4321);
    check_read(ADDR_LAMBDA);
    check_status();

    job = scoreboard.make_job(8, 0, 5);
    send_job(job);
    wait_stream();
    op = cfg_post(0, 64, 0);
    cfg_wait(op);
    if (op.ack_cycle - op.start_cycle > 100)
      scoreboard.fail($sformatf("WEIGHT read during a job took %0d cycles", op.ack_cycle - op.start_cycle));
    if (!op.refused) scoreboard.fail("bench: job 8 not held at the WEIGHT read");
    if (op.rdata !== 0) scoreboard.fail($sformatf("refused WEIGHT read gave %h", op.rdata));
    check_status();
    cfg_write(ADDR_STATUS, REFUSED);
    give_credits(1);
    model = scoreboard.accepted(8);
    if (model != null) wait_presented(model);
    check_read(64);
    check_store(model);

    // a RATE write during a job is refused, and the next job uses the old table
    job = scoreboard.make_job(9, 1, 3);
    send_job(job);
    wait_stream();
    op = cfg_post(1, ADDR_RATE + 1, 32'd77);
    cfg_wait(op);
    if (!op.refused) scoreboard.fail("bench: job 9 not held at the RATE write");
    check_read(ADDR_RATE + 1);
    check_status();
    cfg_write(ADDR_STATUS, REFUSED);
    give_credits(1);
    model = scoreboard.accepted(9);
    if (model != null) wait_presented(model);
    check_store(model);
    job = scoreboard.make_job(10, 2, 6);
    send_job(job);
    give_credits(1);
    wait_idle();
    check_store(scoreboard.accepted(10));

    // STATUS: write one to clear
    send_job_beat(scoreboard.empty_job(11, 3));
    send(scoreboard.orig_beat(scoreboard.make_job(12, 3, 1), 0));
    wait_stream();
    step(16);
    check_status();
    cfg_write(ADDR_STATUS, EMPTY_MASK);
    check_status();
    clear_status();
    check_status();

    // an aborted job shows in its slot result
    job = scoreboard.make_job(13, 3, 2);
    send_job(job);
    wait_stream();
    step(10);
    abort_at[cycle + 1] = 13;
    give_credits(1);
    wait_idle();
    begin
      bit found;
      found = 0;
      for (int s = 0; s < 4; s++) begin
        cfg_read(ADDR_SLOT_RESULT + s, data);
        if (data[31] && data[7:0] == 8'd13) begin
          found = 1;
          if (!data[30]) scoreboard.fail("SLOT_RESULT of an aborted job lacks the aborted bit");
        end
      end
      if (!found) scoreboard.fail("no SLOT_RESULT names the aborted tag 13");
    end
    drain();
  endtask

  // 9. core reset alone
  task automatic core_reset_pulse(int low_cycles);
    core_level_at[cycle + 1] = 0;
    core_level_at[cycle + 1 + low_cycles] = 1;
    step(low_cycles + 1);
  endtask

  task automatic test_core_reset();
    lane_job job;
    lane_job model;
    cfg_op op;
    int group;
    int old_line[8];
    int new_line[8];
    bring_up(7, 700);

    // mid traffic, with results waiting, a job running and a LAMBDA write refused just before
    for (int n = 0; n < 3; n++) send_job(scoreboard.make_job(60 + n, $urandom_range(3), 0));
    wait_stream();
    step(130);
    op = cfg_post(1, ADDR_LAMBDA, 32'd2222);
    cfg_wait(op);
    if (!op.refused) scoreboard.fail("bench: no job held at the LAMBDA write");
    for (int n = 0; n < 6; n++) begin
      lane_job foreign;
      foreign = scoreboard.make_job(n, 3, 1);
      foreign.lane = (scoreboard.own_lane + 1) % 8;
      send(scoreboard.job_beat(foreign), 0);
    end
    core_reset_pulse(5);
    step(10);

    // everything is at reset values
    check_read(ADDR_LAMBDA);
    check_read(ADDR_CTRL);
    check_read(ADDR_STATUS);
    for (int a = ADDR_RATE; a < ADDR_RATE + 16; a++) check_read(a);
    for (int s = 0; s < 4; s++) begin
      logic [31:0] data;
      cfg_read(ADDR_SLOT_RESULT + s, data);
      if (data !== 0) scoreboard.fail($sformatf("SLOT_RESULT[%0d] is %h after a core reset", s, data));
    end
    step(300);

    // weights and neighbour stores survive
    set_rates(300, 1);
    cfg_write(ADDR_CTRL, 1 | (scoreboard.own_lane << 4));
    wait_cfg_idle();
    give_credits(2);
    send_job(scoreboard.make_job(70, 3, 6));
    send_job(scoreboard.make_job(71, 0, 6));
    wait_idle();

    // a credit and a LINE beat in each of the first five cycles after release
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      longint release_cycle;
      longint trial_cycle;
      bit credit_kept;
      group = 100 + 7 * edge_index;
      for (int i = 0; i < 8; i++) begin
        old_line[i] = scoreboard.smooth_sample(300, 50);
        new_line[i] = scoreboard.smooth_sample(800, 50);
      end
      send(scoreboard.line_beat(group, old_line));
      wait_stream();
      step(4);
      release_cycle = cycle + 6;
      core_level_at[cycle + 2] = 0;
      core_level_at[release_cycle] = 1;
      trial_cycle = release_cycle + edge_index - 1;
      stream_at[trial_cycle] = '{modelled: 1'b0, data: scoreboard.line_beat(group, new_line)};
      credit_at[trial_cycle] = 1;
      if (edge_index == 3) scoreboard.credit_check_off = 1;
      while (cycle < trial_cycle + 4) step();

      // the lane is disabled after reset: configure it, then send a job that reads the group
      set_rates(0, 0);
      cfg_write(ADDR_CTRL, 1 | (scoreboard.own_lane << 4));
      wait_cfg_idle();
      for (int i = 0; i < 8; i++) scoreboard.line_store[8 * group + i] = (edge_index >= 3) ? new_line[i] : old_line[i];
      job = scoreboard.make_job(80 + edge_index, 3, 1);
      job.x = 8 * group;
      job.y = 0;
      job.top_available = 1;
      job.left_available = 1;
      send_job(job);
      step(4);
      model = scoreboard.accepted(job.tag);
      if (model != null && edge_index == 3) begin
        model.alternate = model.clone();
        for (int i = 0; i < 8; i++) model.alternate.ref_top[i] = old_line[i];
      end
      step(400);
      credit_kept = model != null && model.presented;
      if (edge_index <= 2 && credit_kept) scoreboard.fail($sformatf("credit at edge %0d after release was taken", edge_index));
      if (edge_index >= 4 && !credit_kept) scoreboard.fail($sformatf("credit at edge %0d after release was lost", edge_index));
      if (!credit_kept) begin
        give_credits(1);
        if (model != null) wait_presented(model);
      end
      if (model == null || !model.presented) begin
        scoreboard.fail("edge trial job gave no result");
      end else if (edge_index == 3) begin
        string credit_outcome;
        string line_outcome;
        credit_outcome = credit_kept ? "taken" : "ignored";
        line_outcome = model.matched_alternate ? "ignored" : "taken";
        $display("edge 3 trial: credit %s, LINE beat %s", credit_outcome, line_outcome);
        if (model.matched_alternate) for (int i = 0; i < 8; i++) scoreboard.line_store[8 * group + i] = old_line[i];
      end
      wait_idle();
      scoreboard.credit_check_off = 0;
      scoreboard.credit_count = 0;
      scoreboard.credits_returned = scoreboard.results_seen;
    end

    // an idle lane that holds credits loses them in a reset
    give_credits(3);
    step(200);
    core_reset_pulse(4);
    step(4);
    set_rates(500, 1);
    cfg_write(ADDR_CTRL, 1 | (scoreboard.own_lane << 4));
    wait_cfg_idle();
    send_job(scoreboard.make_job(90, 2, 2));
    send_job(scoreboard.make_job(91, 3, 2));
    step(500);
    if (scoreboard.accepted(90) == null || scoreboard.accepted(90).presented || scoreboard.accepted(91) == null || scoreboard.accepted(91).presented)
      scoreboard.fail("jobs 90 and 91: not held, or presented on a credit given before the core reset");
    give_credits(1);
    step(300);
    give_credits(1);
    wait_idle();
    drain();
  endtask

  // 10. configuration reset alone
  task automatic test_cfg_reset();
    lane_job job;
    cfg_op op;
    int old_lambda;
    bring_up(2, 1500);
    old_lambda = scoreboard.lambda_value;

    // known STATUS bits first
    send_job_beat(scoreboard.empty_job(1, 2));
    send(scoreboard.orig_beat(scoreboard.make_job(2, 0, 1), 1));
    wait_stream();
    step(16);
    check_status();

    // cfg_rst_n falls while a LAMBDA write is on its way to the core with a job held
    // Refused or cancelled, the write has no effect, but only a refusal sets STATUS.refused.
    job = scoreboard.make_job(3, 3, 3);
    send_job(job);
    wait_stream();
    step(20);
    op = cfg_post(1, ADDR_LAMBDA, 32'd9);
    while (op.start_cfg_cycle < 0) step();
    cfg_level_at[op.start_cfg_cycle + 2] = 0;
    cfg_level_at[op.start_cfg_cycle + 6] = 1;
    scoreboard.status_may |= REFUSED;
    while (cfg_rst_n !== 1'b0) step();
    if (op.done) scoreboard.fail("bench: LAMBDA write acknowledged before cfg_rst_n fell");

    // a STATUS read queued during the reset is raised with the release, so edge 1 samples it
    op = cfg_post(0, ADDR_STATUS, 0);
    cfg_wait(op);
    begin
      logic [31:0] value;
      logic [31:0] care;
      void'(scoreboard.expected_read(ADDR_STATUS, value, care));
      if (op.start_cycle < 0 || ((op.rdata ^ value) & care) != 0 || $isunknown(op.rdata))
        scoreboard.fail($sformatf("STATUS read after the configuration reset gave %h, expected %h", op.rdata, value));
    end

    // the held job reports with the old lambda, and the write stays dropped
    give_credits(1);
    wait_idle();
    step(300);
    check_read(ADDR_LAMBDA);
    if (scoreboard.lambda_value != old_lambda) scoreboard.fail("bench: lambda changed");
    give_credits(1);
    send_job(scoreboard.make_job(4, 3, 4));
    wait_idle();

    // an acknowledge high when cfg_rst_n falls is low within three edges
    cfg_hold = 1;
    op = cfg_post(0, ADDR_CTRL, 0);
    while (!op.done) step();
    cfg_level_at[cfg_cycle + 2] = 0;
    cfg_level_at[cfg_cycle + 7] = 1;
    while (cfg_rst_n !== 1'b0) step();
    cfg_hold = 0;
    while (cfg_rst_n !== 1'b1) step();
    check_read(ADDR_CTRL);
    check_read(ADDR_STATUS);

    // the same with cfg_req still high through the fall
    cfg_hold = 1;
    op = cfg_post(0, ADDR_CTRL, 0);
    while (!op.done) step();
    cfg_keep_request = 1;
    cfg_level_at[cfg_cycle + 2] = 0;
    cfg_level_at[cfg_cycle + 8] = 1;
    wait (cfg_rst_n === 1'b0);
    repeat (3) @(posedge cfg_clk);
    #1;
    if (cfg_req !== 1'b1) scoreboard.fail("bench: cfg_req fell with cfg_rst_n");
    if (cfg_ack !== 1'b0) scoreboard.fail("cfg_ack still high three cfg_clk edges after cfg_rst_n fell, with cfg_req high");
    cfg_keep_request = 0;
    cfg_hold = 0;
    while (cfg_rst_n !== 1'b1) step();
    check_read(ADDR_CTRL);
    check_read(ADDR_STATUS);

    // a CTRL write held at the core by a core reset is cancelled by cfg_rst_n
    // No request follows until the core reset has ended, so a write left on the link would still find its
    // address and data on the port and be performed.
    core_level_at[cycle + 1] = 0;
    step(8);
    op = cfg_post(1, ADDR_CTRL, 32'h21);
    while (op.start_cfg_cycle < 0) step();
    cfg_level_at[op.start_cfg_cycle + 8] = 0;
    cfg_level_at[op.start_cfg_cycle + 12] = 1;
    while (cfg_rst_n !== 1'b0) step();
    if (op.done) scoreboard.fail("CTRL write acknowledged while the core was in reset");
    while (cfg_rst_n !== 1'b1) step();
    step(40);
    core_level_at[cycle + 1] = 1;
    step(60);
    check_read(ADDR_CTRL);
    check_read(ADDR_STATUS);
    drain();
  endtask

  // 11. extreme samples, QP and availability
  task automatic test_extremes();
    lane_job job;
    int tag;
    int line[8];
    int word[4];
    bring_up(0, 65535);
    auto_credit = 1;
    auto_credit_limit = 4;
    tag = 0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      int value;
      value = (pattern % 2 == 0) ? 1023 : 0;
      for (int i = 0; i < 8; i++) line[i] = (pattern < 2) ? value : 1023 * (i % 2);
      for (int i = 0; i < 4; i++) word[i] = (pattern < 2) ? value : 1023 * ((i / 2) % 2);
      for (int g = 0; g < 16; g++) send(scoreboard.line_beat(g, line));
      for (int side = 0; side < 2; side++) for (int w = 0; w < 32; w++) send(scoreboard.ctu_beat(side, w, word));
      for (int size = 0; size < 4; size++)
        for (int available = 0; available < 4; available++) begin
          job = scoreboard.make_job(tag, size, 0);
          job.mask = 32'hffffffff;
          job.qp = ($urandom_range(1)) ? 63 : 0;
          job.top_available = available[0];
          job.left_available = available[1];
          job.x = 4 * $urandom_range(31) % (128 - job.width);
          if (size % 2 == 0) job.y = 0;
          for (int n = 0; n < 64; n++) job.orig[n] = (pattern % 2 == 0) ? 0 : 1023 * ($urandom_range(1));
          while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
          send_job(job);
          tag++;
        end
      wait_idle();
    end

    // the largest cost: originals of 0 against references of 1023, full rates and lambda
    // Zero weights for mode 0 keep the prediction at 1023 everywhere.
    for (int i = 0; i < 16; i++) void'(cfg_post(1, ADDR_RATE + i, 255));
    for (int lane = 0; lane < 2; lane++)
      for (int w = 64; w < 72; w++) begin
        void'(cfg_post(1, (lane << 8) | (w << 1), 0));
        void'(cfg_post(1, (lane << 8) | (w << 1) | 1, 0));
      end
    wait_cfg_idle();
    for (int i = 0; i < 8; i++) line[i] = 1023;
    for (int i = 0; i < 4; i++) word[i] = 1023;
    for (int g = 0; g < 16; g++) send(scoreboard.line_beat(g, line));
    for (int side = 0; side < 2; side++) for (int w = 0; w < 32; w++) send(scoreboard.ctu_beat(side, w, word));
    job = scoreboard.make_job(200, 3, 2);
    job.mask = 32'h3;
    job.qp = 63;
    job.x = 0;
    job.y = 0;
    job.top_available = 1;
    job.left_available = 1;
    for (int n = 0; n < 64; n++) job.orig[n] = 0;
    send_job(job);
    wait_idle();
    begin
      lane_job model;
      model = scoreboard.accepted(200);
      if (model != null && model.presented) begin
        $display("FIGURE largest_cost %0d", model.result_cost);
        if (model.result_cost > 71155712) scoreboard.fail("cost above the largest real cost");
      end
    end
    drain();
  endtask

  // 12. model-generated vectors
  logic [47:0] vector_cfg [0:8191];
  logic [111:0] vector_beats [0:16383];
  logic [47:0] vector_expect [0:4095];

  task automatic run_vector_case(string name);
    int file;
    int cfg_count;
    int beat_count;
    int expect_count;
    int first_result;
    bit tie_seen;
    string path;

    path = {"tests/cases/", name};
    foreach (vector_cfg[i]) vector_cfg[i] = 'x;
    foreach (vector_expect[i]) vector_expect[i] = 'x;
    file = $fopen({path, ".cfg.hex"}, "r");
    if (file == 0) begin
      scoreboard.fail($sformatf("%s.cfg.hex is missing", path));
      return;
    end
    $fclose(file);
    file = $fopen({path, ".beats.hex"}, "r");
    if (file == 0) begin
      scoreboard.fail($sformatf("%s.beats.hex is missing", path));
      return;
    end
    $fclose(file);
    file = $fopen({path, ".expect.hex"}, "r");
    if (file == 0) begin
      scoreboard.fail($sformatf("%s.expect.hex is missing", path));
      return;
    end
    $fclose(file);
    $readmemh({path, ".cfg.hex"}, vector_cfg);
    $readmemh({path, ".beats.hex"}, vector_beats);
    $readmemh({path, ".expect.hex"}, vector_expect);
    cfg_count = int'(vector_cfg[0]);
    beat_count = int'(vector_beats[0]);
    expect_count = int'(vector_expect[0]);
    if ($isunknown(vector_cfg[0]) || $isunknown(vector_beats[0]) || $isunknown(vector_expect[0]) ||
        expect_count == 0 || beat_count == 0) begin
      scoreboard.fail($sformatf("case %s: unreadable or empty files", name));
      return;
    end

    for (int i = 1; i <= cfg_count; i++) void'(cfg_post(1, int'(vector_cfg[i][43:32]), vector_cfg[i][31:0]));
    wait_cfg_idle();
    step(8);
    first_result = scoreboard.results.size();
    auto_credit = 1;
    auto_credit_limit = 8;
    for (int i = 1; i <= beat_count; i++) begin
      logic [111:0] beat;
      beat = vector_beats[i];
      // hold back a JOB beat for this lane until a slot is surely free
      if (beat[111:110] == 2'(KIND_JOB) && int'(beat[109:107]) == scoreboard.own_lane)
        while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      send(beat);
      if (stream_fifo.size() > 8) step();
    end
    wait_idle();

    if (scoreboard.results.size() - first_result != expect_count)
      scoreboard.fail($sformatf("case %s: %0d results, the file expects %0d", name, scoreboard.results.size() - first_result, expect_count));
    tie_seen = 0;
    for (int e = 1; e <= expect_count; e++) begin
      int tag;
      int mode;
      longint cost;
      lane_job found;
      tag = int'(vector_expect[e][47:40]);
      mode = int'(vector_expect[e][36:32]);
      cost = longint'(vector_expect[e][26:0]);
      found = null;
      for (int r = first_result; r < scoreboard.results.size(); r++)
        if (scoreboard.results[r].tag == tag && found == null) found = scoreboard.results[r];
      if (found == null) begin
        scoreboard.fail($sformatf("case %s: no result for tag %0d", name, tag));
        continue;
      end
      if (found.result_mode != mode || found.result_cost != cost)
        scoreboard.fail($sformatf("case %s tag %0d: lane gave mode %0d cost %0d, the file expects mode %0d cost %0d",
                       name, tag, found.result_mode, found.result_cost, mode, cost));
      found.compute();
      if (found.best_c != mode || found.best_cost != cost)
        scoreboard.fail($sformatf("case %s tag %0d: bench model gives mode %0d cost %0d, the file expects mode %0d cost %0d",
                       name, tag, found.best_c, found.best_cost, mode, cost));
      if (name == "tie" && mode == 5)
        for (int c = 6; c < candidate_count(found.size); c++)
          if (found.costs[c] == found.best_cost) tie_seen = 1;
    end
    if (name == "tie" && !tie_seen) scoreboard.fail("case tie: no job with an equal cost above mode 5 that resolves to mode 5");
    // a core reset between cases leaves weights that the next case rewrites
    drain();
  endtask

  task automatic test_vectors();
    // files may complete originals out of acceptance order, so result order is left to the lane
    scoreboard.order_check_off = 1;
    run_vector_case("mixed");
    run_vector_case("tie");
    run_vector_case("extremes");
  endtask

  // 13. a slot freed by an abort and taken twice while the aborted candidates are in flight
  // Both references unavailable put every prediction of the first job at 512, so originals of 512 make each of
  // its candidates cost only lambda times the rate of 64 zero levels.
  task automatic reuse_trial(int tag, int abort_offset, int gap, int orig_delay);
    lane_job first;
    lane_job middle;
    lane_job last;
    lane_job first_model;
    lane_job middle_model;
    lane_job last_model;
    longint job_cycle;
    longint first_highest;

    first = scoreboard.make_job(tag, 3, 16);
    first.mask = 32'hffff;
    first.top_available = 0;
    first.left_available = 0;
    foreach (first.orig[n]) first.orig[n] = 512;
    job_cycle = cycle + 3;
    send_job_at(first, job_cycle);
    abort_at[job_cycle + abort_offset] = first.tag;
    step(4);
    first_model = scoreboard.accepted(first.tag);
    if (first_model == null || first_model.job_cycle != job_cycle) begin
      scoreboard.fail($sformatf("reuse trial: tag %0d not accepted in the planned cycle", first.tag));
      return;
    end
    wait_presented(first_model, 400);
    if (!first_model.presented) begin
      scoreboard.fail($sformatf("reuse trial: aborted tag %0d gave no result", first.tag));
      return;
    end

    // second job, aborted without originals
    middle = scoreboard.make_job((tag + 1) % 240, $urandom_range(3), 0);
    job_cycle = cycle + gap;
    stream_at[job_cycle] = '{modelled: 1'b1, data: scoreboard.job_beat(middle)};
    // The abort comes at once or after three free stream cycles, as the neighbour queue's rule asks.
    abort_at[job_cycle + (($urandom_range(1) == 0) ? 1 : 4 + $urandom_range(3))] = middle.tag;
    while (cycle < job_cycle + 2) step();
    middle_model = scoreboard.accepted(middle.tag);
    if (middle_model == null || middle_model.job_cycle != job_cycle) begin
      scoreboard.fail($sformatf("reuse trial: tag %0d not accepted in the planned cycle", middle.tag));
      return;
    end
    wait_presented(middle_model, 400);
    if (!middle_model.presented) begin
      scoreboard.fail($sformatf("reuse trial: aborted tag %0d gave no result", middle.tag));
      return;
    end

    // third job, noisy originals
    last = scoreboard.make_job((tag + 2) % 240, 3, 3);
    last.qp = 40 + $urandom_range(23);
    foreach (last.orig[n]) last.orig[n] = $urandom_range(1023);
    job_cycle = cycle + gap;
    stream_at[job_cycle] = '{modelled: 1'b1, data: scoreboard.job_beat(last)};
    for (int b = 0; b < last.beat_count; b++)
      stream_at[job_cycle + 1 + orig_delay + b] = '{modelled: 1'b1, data: scoreboard.orig_beat(last, b)};
    while (cycle < job_cycle + 2) step();
    last_model = scoreboard.accepted(last.tag);
    if (last_model == null || last_model.job_cycle != job_cycle) begin
      scoreboard.fail($sformatf("reuse trial: tag %0d not accepted in the planned cycle", last.tag));
      return;
    end
    wait_presented(last_model, 1500);

    // The monitor compares the third result with the reference.
    if (!last_model.presented) scoreboard.fail($sformatf("reuse trial: tag %0d gave no result", last.tag));
    if (first_model.abort_cycle < 0 || first_model.result_cost != COST_ABORTED)
      scoreboard.fail($sformatf("reuse trial: tag %0d was not reported aborted", first.tag));
    if (middle_model.abort_cycle < 0 || middle_model.result_cost != COST_ABORTED)
      scoreboard.fail($sformatf("reuse trial: tag %0d was not reported aborted", middle.tag));
    first_model.compute();
    last_model.compute();
    first_highest = 0;
    for (int c = 0; c < 16; c++) if (first_model.costs[c] > first_highest) first_highest = first_model.costs[c];
    if (first_highest >= last_model.best_cost)
      scoreboard.fail($sformatf("bench: first job's cost %0d is not below the third job's best %0d", first_highest, last_model.best_cost));
  endtask

  task automatic test_abort_reuse();
    lane_job blocker[3];
    int gaps[2] = '{1, 4};
    int delays[3] = '{0, 60, 120};
    int trials;
    bring_up(3, 400);

    // Held jobs without originals keep three slots, so every job of a trial takes the fourth. They
    // never start, so later jobs report ahead of them.
    scoreboard.order_check_off = 1;
    for (int n = 0; n < 3; n++) begin
      blocker[n] = scoreboard.make_job(250 + n, 3, 4);
      send_job_beat(blocker[n]);
    end
    wait_stream();
    step(4);
    auto_credit = 1;
    auto_credit_limit = 2;

    // The first candidate issues about 22 cycles after the JOB beat, so the aborts fall before it and up to
    // the third.
    trials = 0;
    for (int offset = 16; offset <= 56; offset += 2)
      foreach (gaps[g])
        foreach (delays[d]) begin
          reuse_trial((3 * trials) % 240, offset, gaps[g], delays[d]);
          trials++;
        end
    $display("%0d reuse trials, aborts 16 to 56 cycles after the JOB beat", trials);

    foreach (blocker[n]) send_origs(blocker[n]);
    wait_idle();
    drain();
  endtask

  // 14. JOB beats that request no candidate of their size
  task automatic test_empty_masks();
    lane_job job;
    lane_job model;
    lane_job good[4];
    logic [31:0] status;
    int sizes[4] = '{3, 3, 1, 2};
    logic [31:0] masks[4] = '{32'h0, 32'hffff0000, 32'hffff0000, 32'hffff0000};
    longint took;
    bring_up(1, 700);

    // one beat at a time
    foreach (sizes[i]) begin
      job = scoreboard.make_job(20 + i, sizes[i], 1);
      job.mask = masks[i];
      send_job_beat(job);
      wait_stream();
      step(16);
      cfg_read(ADDR_STATUS, status);
      if (status !== EMPTY_MASK)
        scoreboard.fail($sformatf("STATUS %h after a size %0d JOB beat with mask %h, expected %h", status, sizes[i], masks[i], EMPTY_MASK));
      clear_status();
    end

    // Four jobs go in before any credit, so a slot kept by a dropped beat would leave one of them out.
    for (int n = 0; n < 4; n++) begin
      good[n] = scoreboard.make_job(30 + n, n, 0);
      send_job(good[n]);
    end
    wait_stream();
    step(16);
    check_status();
    for (int n = 0; n < 4; n++)
      if (scoreboard.accepted(30 + n) == null) scoreboard.fail($sformatf("bench: tag %0d not modelled as accepted", 30 + n));
    give_credits(4);
    wait_idle();
    for (int n = 0; n < 4; n++) begin
      model = scoreboard.accepted(30 + n);
      if (model == null || !model.presented) scoreboard.fail($sformatf("tag %0d gave no result after the dropped beats", 30 + n));
    end

    // 8x8 with bits 15 to 31
    give_credits(1);
    step(8);
    job = scoreboard.make_job(40, 3, 1);
    job.mask = 32'hffff8000;
    send_job(job);
    step(2);
    model = scoreboard.accepted(40);
    if (model != null) wait_presented(model, 1000);
    if (model == null || !model.presented) begin
      scoreboard.fail("8x8 job with mask ffff8000 gave no result");
    end else begin
      took = model.presented_cycle - model.job_cycle;
      if (model.result_mode != 15) scoreboard.fail($sformatf("8x8 job with mask ffff8000 reported candidate %0d", model.result_mode));
      if (took > 120) scoreboard.fail($sformatf("8x8 job with mask ffff8000 took %0d cycles, one candidate takes at most 120", took));
    end
    wait_idle();

    // 4x4 with bits 16 to 31
    give_credits(1);
    step(8);
    job = scoreboard.make_job(41, 0, 1);
    job.mask = 32'hffff0000;
    send_job(job);
    step(2);
    model = scoreboard.accepted(41);
    if (model != null) wait_presented(model, 1000);
    if (model == null || !model.presented) begin
      scoreboard.fail("4x4 job with mask ffff0000 gave no result");
    end else begin
      took = model.presented_cycle - model.job_cycle;
      if (model.result_mode < 16) scoreboard.fail($sformatf("4x4 job with mask ffff0000 reported candidate %0d", model.result_mode));
      if (took < 16 * 15 || took > 120 + 16 * 15)
        scoreboard.fail($sformatf("4x4 job with mask ffff0000 took %0d cycles, sixteen candidates take %0d to %0d", took, 16 * 15, 120 + 16 * 15));
    end
    wait_idle();
    check_status();
    drain();
  endtask

  // 15. store window of a presented result while other jobs run
  // Jobs of 16 candidates are sent whenever one of slots 0 to 2 is free, so the lane keeps judging candidates
  // and allocating buffers. Slot 3 is never the lowest free slot then, and its result stays in place.
  bit runners_on;
  int runner_tag;
  int runners_sent;

  always @(tick) begin : runner_feed
    lane_job runner;
    if (runners_on && stream_fifo.size() == 0 && stream_at.size() == 0 && scoreboard.held.size() <= 2) begin
      runner = scoreboard.make_job(runner_tag, 3, 16);
      runner.mask = 32'hffff;
      send_job(runner);
      runner_tag = (runner_tag == 199) ? 150 : runner_tag + 1;
      runners_sent++;
    end
  end

  // levels and samples that lie wholly in the first parts of a store word
  function automatic int store_mismatches(lane_job job, int w, int parts, logic [255:0] word);
    int count;
    count = 0;
    for (int n = 0; n < job.width * job.height; n++) begin
      if (w < 4 && n / 16 == w && 16 * (n % 16) + 16 <= 32 * parts && word[16 * (n % 16) +: 16] !== 16'(job.best_levels[n])) count++;
      if (w >= 4 && n / 24 == w - 4 && 10 * (n % 24) + 10 <= 32 * parts && word[10 * (n % 24) +: 10] !== 10'(job.best_recon[n])) count++;
    end
    return count;
  endfunction

  task automatic check_slot_result(logic [31:0] data, lane_job job, string when);
    if (data[31] !== 1'b1 || data[30] !== 1'b0 || int'(data[7:0]) != job.tag || int'(data[20:16]) != job.best_c)
      scoreboard.fail($sformatf("SLOT_RESULT[3] %h %s, expected valid tag %0d candidate %0d", data, when, job.tag, job.best_c));
  endtask

  // slot result, buffer words, slot result again
  task automatic store_pass(lane_job job, int words, int parts, output logic [31:0] first_read, output logic [31:0] second_read, output int mismatches);
    cfg_op ops[$];
    logic [255:0] word;
    int buffer;
    cfg_read(ADDR_SLOT_RESULT + 3, first_read);
    buffer = result_buffer(first_read);
    for (int w = 0; w < words; w++)
      for (int part = 0; part < parts; part++) ops.push_back(cfg_post(0, ADDR_STORE | (buffer << 6) | (w << 3) | part, 0));
    cfg_read(ADDR_SLOT_RESULT + 3, second_read);
    mismatches = 0;
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int part = 0; part < parts; part++) word[32 * part +: 32] = ops[parts * w + part].rdata;
      mismatches += store_mismatches(job, w, parts, word);
    end
  endtask

  task automatic test_store_window();
    lane_job hold[3];
    lane_job kept;
    lane_job running;
    lane_job next;
    lane_job kept_model;
    lane_job running_model;
    lane_job next_model;
    logic [31:0] first_read;
    logic [31:0] second_read;
    int mismatches;
    int passes;
    bit named;
    longint start;
    bring_up(4, 900);
    scoreboard.order_check_off = 1;
    auto_credit = 1;
    auto_credit_limit = 2;
    runner_tag = 150;

    // kept job in slot 3, running job in slot 0
    for (int n = 0; n < 3; n++) begin
      hold[n] = scoreboard.make_job(100 + n, $urandom_range(3), 0);
      send_job_beat(hold[n]);
    end
    kept = scoreboard.make_job(110, 3, 3);
    send_job(kept);
    wait_stream();
    abort_at[cycle + 1] = hold[0].tag;
    step(2);
    wait_presented(scoreboard.accepted(hold[0].tag), 200);
    running = scoreboard.make_job(111, 3, 16);
    running.mask = 32'hffff;
    send_job(running);
    step(2);
    kept_model = scoreboard.accepted(kept.tag);
    running_model = scoreboard.accepted(running.tag);
    if (kept_model == null || running_model == null) begin
      scoreboard.fail("store window jobs not accepted");
      drain();
      return;
    end
    wait_presented(kept_model, 1000);
    if (!kept_model.presented || running_model.presented) begin
      scoreboard.fail("tag 110 not presented while tag 111 runs");
      drain();
      return;
    end
    kept_model.compute();
    start = cycle;

    // refill slots 0 to 2
    abort_at[cycle + 1] = hold[1].tag;
    abort_at[cycle + 2] = hold[2].tag;
    runners_sent = 0;
    runners_on = 1;

    // passes over all seven words
    cfg_read(ADDR_SLOT_RESULT + 3, first_read);
    check_slot_result(first_read, kept_model, "after its result");
    check_store(kept_model);
    cfg_read(ADDR_SLOT_RESULT + 3, second_read);
    if (second_read !== first_read) scoreboard.fail($sformatf("SLOT_RESULT[3] went from %h to %h while slot 3 was free", first_read, second_read));
    $display("first store pass from cycle %0d to %0d, tag 111 presented in cycle %0d", start, cycle, running_model.presented_cycle);
    for (int n = 0; n < 3; n++) begin
      store_pass(kept_model, 7, 8, first_read, second_read, mismatches);
      check_slot_result(first_read, kept_model, "while slot 3 is free");
      if (second_read !== first_read) scoreboard.fail($sformatf("SLOT_RESULT[3] went from %h to %h while slot 3 was free", first_read, second_read));
      if (mismatches > 0) scoreboard.fail($sformatf("%0d samples of tag 110 in the store changed while slot 3 was free", mismatches));
    end
    runners_on = 0;
    $display("store passes until cycle %0d, %0d jobs of 16 candidates sent meanwhile", cycle, runners_sent);

    // next job in slot 3
    // Its originals are held back at first, so it can have no best yet.
    wait_idle();
    for (int n = 0; n < 3; n++) begin
      hold[n] = scoreboard.make_job(120 + n, $urandom_range(3), 0);
      send_job_beat(hold[n]);
    end
    wait_stream();
    step(4);
    next = scoreboard.make_job(130, 3, 16);
    next.mask = 32'hffff;
    send_job_beat(next);
    step(2);
    next_model = scoreboard.accepted(next.tag);
    for (int n = 0; n < 2; n++) begin
      store_pass(kept_model, 7, 8, first_read, second_read, mismatches);
      check_slot_result(first_read, kept_model, "while the next job waits for originals");
      if (second_read !== first_read) scoreboard.fail($sformatf("SLOT_RESULT[3] went from %h to %h before the next job ran", first_read, second_read));
      if (mismatches > 0) scoreboard.fail($sformatf("%0d samples of tag 110 in the store changed before the next job ran", mismatches));
    end
    send_origs(next);

    // Data counts only while both slot result reads name the kept buffer, as the interface asks of software.
    passes = 0;
    do begin
      store_pass(kept_model, 1, 1, first_read, second_read, mismatches);
      named = second_read === first_read && first_read[31] && int'(first_read[7:0]) == kept.tag;
      if (named) begin
        passes++;
        if (mismatches > 0) scoreboard.fail($sformatf("%0d store fields of tag 110 changed while SLOT_RESULT[3] still named them", mismatches));
      end
    end while (named && passes < 100);
    if (named) scoreboard.fail($sformatf("SLOT_RESULT[3] still names tag 110 after %0d passes", passes));
    if (second_read[31] && int'(second_read[7:0]) != next.tag) scoreboard.fail($sformatf("SLOT_RESULT[3] %h after the next job's first best", second_read));
    $display("%0d kept passes after the next job's originals, then SLOT_RESULT[3] read %h and %h by cycle %0d", passes, first_read, second_read, cycle);
    while (next_model != null && !next_model.presented) begin
      cfg_read(ADDR_SLOT_RESULT + 3, second_read);
      if (second_read[31] && int'(second_read[7:0]) != next.tag) scoreboard.fail($sformatf("SLOT_RESULT[3] %h before the next result", second_read));
      if (second_read !== first_read) $display("SLOT_RESULT[3] %h in cycle %0d", second_read, cycle);
      first_read = second_read;
    end

    // next job's own result
    if (next_model != null) wait_presented(next_model, 1000);
    if (next_model == null || !next_model.presented) begin
      scoreboard.fail("tag 130 gave no result");
    end else begin
      next_model.compute();
      step(8);
      cfg_read(ADDR_SLOT_RESULT + 3, second_read);
      check_slot_result(second_read, next_model, "after the next result");
      check_store(next_model);
    end
    foreach (hold[n]) send_origs(hold[n]);
    wait_idle();
    drain();
  endtask

  // 16. neighbour store positions
  int decoy_top[128];
  int decoy_left[128];
  int decoy_line[3840];

  task automatic write_ctu_words(int side, int first_word, int count, int values[128]);
    int word[4];
    for (int w = first_word; w < first_word + count; w++) begin
      for (int i = 0; i < 4; i++) word[i] = values[4 * w + i];
      send(scoreboard.ctu_beat(side, w, word));
    end
  endtask

  task automatic write_line_group(int group, int values[3840]);
    int line[8];
    for (int i = 0; i < 8; i++) line[i] = values[8 * group + i];
    send(scoreboard.line_beat(group, line));
  endtask

  // The reference that a wrong store position would give must differ from the right one, or the trial proves nothing.
  task automatic expect_distinct(lane_job model, int top[8], int left[8], string reading);
    lane_job wrong;
    wrong = model.clone();
    wrong.ref_top = top;
    wrong.ref_left = left;
    model.compute();
    wrong.compute();
    $display("tag %0d: mode %0d cost %0d, reading %s would give mode %0d cost %0d",
             model.tag, model.best_c, model.best_cost, reading, wrong.best_c, wrong.best_cost);
    if (wrong.best_c == model.best_c && wrong.best_cost == model.best_cost)
      scoreboard.fail($sformatf("tag %0d: reading %s gives the same result, so the trial can't tell it apart", model.tag, reading));
  endtask

  // One 8x8 job with both sides available. Every CTU word and the line groups at both x and x mod 128 hold decoys
  // (values 40 to 290), and the words the interface names for the job hold their own values (600 to 990).
  task automatic neighbour_trial(int tag, int x, int y);
    int wanted_top[8];
    int wanted_left[8];
    int top[128];
    int left[128];
    int line[3840];
    int wrong_top[8];
    int wrong_left[8];
    lane_job job;
    lane_job model;

    top = decoy_top;
    left = decoy_left;
    line = decoy_line;
    for (int i = 0; i < 8; i++) begin
      wanted_top[i] = 600 + 47 * i + $urandom_range(6);
      wanted_left[i] = 990 - 41 * i - $urandom_range(6);
      if (y == 0) line[x + i] = wanted_top[i];
      else top[x % 128 + i] = wanted_top[i];
      left[y + i] = wanted_left[i];
    end
    write_ctu_words(0, 0, 32, top);
    write_ctu_words(1, 0, 32, left);
    write_line_group((x % 128) / 8, line);
    write_line_group(x / 8, line);

    job = scoreboard.make_job(tag, 3, 16);
    job.mask = 32'hffff;
    job.x = x;
    job.y = y;
    job.top_available = 1;
    job.left_available = 1;
    for (int n = 0; n < 64; n++) job.orig[n] = scoreboard.smooth_sample(800, 60);
    send_job(job);
    give_credits(1);
    wait_stream();
    model = scoreboard.accepted(tag);
    if (model == null) begin
      scoreboard.fail($sformatf("neighbour trial x %0d y %0d: job not accepted", x, y));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (model.ref_top[i] != wanted_top[i] || model.ref_left[i] != wanted_left[i])
        scoreboard.fail($sformatf("bench: model references of x %0d y %0d differ from the store positions of the interface", x, y));

    // positions 0 to 7 of both sides
    for (int i = 0; i < 8; i++) begin
      wrong_top[i] = (y == 0) ? line[i] : top[i];
      wrong_left[i] = left[i];
    end
    if (x % 128 != 0 || y != 0) expect_distinct(model, wrong_top, wrong_left, "positions 0 to 7");

    // the other store for the top row
    for (int i = 0; i < 8; i++) wrong_top[i] = (y == 0) ? top[x % 128 + i] : line[x + i];
    expect_distinct(model, wrong_top, wanted_left, (y == 0) ? "the CTU store's top row" : "the line store");

    // x and y swapped
    if (x % 128 != y) begin
      for (int i = 0; i < 8; i++) begin
        wrong_top[i] = (y == 0) ? line[x + i] : top[y + i];
        wrong_left[i] = left[x % 128 + i];
      end
      expect_distinct(model, wrong_top, wrong_left, "x and y swapped");
    end

    // the line store at the column inside the CTU
    if (y == 0 && x >= 128) begin
      for (int i = 0; i < 8; i++) wrong_top[i] = line[x % 128 + i];
      expect_distinct(model, wrong_top, wanted_left, "the line store at x mod 128");
    end

    wait_presented(model, 1000);
    if (!model.presented) scoreboard.fail($sformatf("neighbour trial x %0d y %0d gave no result", x, y));
  endtask

  task automatic test_neighbours();
    bring_up(1, 700);
    for (int p = 0; p < 128; p++) begin
      decoy_top[p] = 40 + $urandom_range(250);
      decoy_left[p] = 40 + $urandom_range(250);
    end
    for (int c = 0; c < 3840; c++) decoy_line[c] = 40 + $urandom_range(250);

    neighbour_trial(1, 16, 16);
    neighbour_trial(2, 5 * 128 + 16, 0);
    neighbour_trial(3, 16, 0);
    neighbour_trial(4, 120, 64);
    neighbour_trial(5, 29 * 128 + 120, 64);
    wait_idle();
  endtask

  // 17. idle-only accesses while jobs are held
  bit keep_busy;

  // 8x8 jobs of 16 candidates, topped up to three held, so the lane never runs dry while keep_busy is set
  task automatic keep_jobs_held(int first_tag);
    int tag;
    tag = first_tag;
    while (keep_busy) begin
      if (scoreboard.held.size() < 3 && stream_fifo.size() == 0) begin
        lane_job job;
        job = scoreboard.make_job(tag, 3, 16);
        job.mask = 32'hffff;
        send_job(job);
        tag = (tag + 1) % 256;
      end
      step();
    end
  endtask

  // cfg_ack must rise within 16 cfg_clk edges of the edge that samples cfg_req high. The monitor sees it high one
  // edge after it rose. Past the bound we wait on with a plain timeout, so that a lane that waits for idle still
  // reports the miss rather than stalling the run.
  task automatic bounded_access(cfg_op op, string what, output bit in_time);
    longint deadline;
    longint edges;
    deadline = cycle + 600;
    while (!op.done && cycle < deadline) step();
    edges = op.ack_cfg_cycle - 1 - op.start_cfg_cycle;
    in_time = op.done && edges <= 16;
    if (!op.done) begin
      scoreboard.fail($sformatf("%s with jobs held: no cfg_ack within 600 core cycles", what));
      keep_busy = 0;
    end
    else if (!in_time)
      scoreboard.fail($sformatf("%s with jobs held: cfg_ack after %0d cfg_clk cycles, the bound is 16", what, edges));
    else $display("%s acknowledged after %0d cfg_clk cycles", what, edges);
    cfg_wait(op);
  endtask

  task automatic refused_access(bit write, int addr, logic [31:0] wdata, string what, output bit in_time);
    cfg_op op;
    logic [31:0] data;
    op = cfg_post(write, addr, wdata);
    bounded_access(op, what, in_time);
    if (!in_time) return;
    if (!op.refused) scoreboard.fail($sformatf("%s: the lane held no job when the access was taken", what));
    if (!write && op.rdata !== 0) scoreboard.fail($sformatf("%s refused but returned %h", what, op.rdata));
    cfg_read(ADDR_STATUS, data);
    if (data[8] !== 1'b1 || data[7] !== 1'b1)
      scoreboard.fail($sformatf("%s: STATUS %h, expected refused and busy", what, data));
    check_status();
    cfg_write(ADDR_STATUS, REFUSED);
    check_status();
  endtask

  task automatic test_refusal();
    lane_job job;
    lane_job model;
    lane_job old_lambda_result;
    logic [31:0] data;
    logic [55:0] word_before;
    int old_lambda;
    int new_lambda;
    bit in_time;
    bit all_in_time;

    bring_up(6, 150);
    old_lambda = scoreboard.lambda_value;
    new_lambda = 3000;
    word_before = weight_word[1][70];
    auto_credit = 1;
    auto_credit_limit = 4;
    keep_busy = 1;
    fork
      keep_jobs_held(100);
    join_none
    while (scoreboard.held.size() < 3) step();
    step(40);

    all_in_time = 1;
    refused_access(1, ADDR_LAMBDA, new_lambda, "LAMBDA write", in_time);
    all_in_time &= in_time;
    if (in_time) refused_access(1, ADDR_RATE + 2, 32'd201, "RATE[2] write", in_time);
    all_in_time &= in_time;
    if (in_time) refused_access(1, (1 << 8) | (70 << 1) | 1, 32'h00abcdef, "WEIGHT high half write", in_time);
    all_in_time &= in_time;
    if (in_time) refused_access(1, (1 << 8) | (70 << 1), 32'h12345678, "WEIGHT low half write", in_time);
    all_in_time &= in_time;
    if (in_time) refused_access(0, (1 << 8) | (70 << 1), 0, "WEIGHT read", in_time);
    all_in_time &= in_time;
    if (scoreboard.held.size() == 0) scoreboard.fail("bench: the lane ran out of jobs during the refused accesses");
    check_read(ADDR_LAMBDA);
    check_read(ADDR_RATE + 2);

    // the way to write lambda: disable, wait for busy to fall, write
    keep_busy = 0;
    wait_stream();
    cfg_write(ADDR_CTRL, scoreboard.own_lane << 4);
    for (int poll = 0; poll < 400; poll++) begin
      cfg_read(ADDR_STATUS, data);
      if (data[8] === 1'b0) break;
    end
    if (data[8] !== 1'b0) scoreboard.fail("STATUS.busy still set 400 reads after CTRL.enable was cleared");
    if (scoreboard.held.size() != 0)
      scoreboard.fail($sformatf("STATUS.busy read 0 with %0d jobs held", scoreboard.held.size()));
    wait_idle();
    if (all_in_time) begin
      cfg_op op;
      op = cfg_post(1, ADDR_LAMBDA, new_lambda);
      bounded_access(op, "LAMBDA write at an idle lane", in_time);
      if (op.refused) scoreboard.fail("LAMBDA write refused at an idle lane");
      check_read(ADDR_LAMBDA);
      check_read((1 << 8) | (70 << 1));
      check_read((1 << 8) | (70 << 1) | 1);

      // a high half now stores the staging register, which the refused low half must have left alone
      cfg_write((1 << 8) | (71 << 1) | 1, 32'h0055aa55);
      check_read((1 << 8) | (71 << 1));
      check_read((1 << 8) | (71 << 1) | 1);
      if (weight_word[1][70] !== word_before) scoreboard.fail("bench: refused weight writes changed the model's word");
      check_status();
    end
    if (scoreboard.lambda_value != new_lambda) scoreboard.fail("LAMBDA write at an idle lane not performed");

    // the next job uses the new lambda
    cfg_write(ADDR_CTRL, 1 | (scoreboard.own_lane << 4));
    job = scoreboard.make_job(20, 3, 16);
    job.mask = 32'hffff;
    send_job(job);
    give_credits(1);
    wait_stream();
    model = scoreboard.accepted(20);
    if (model == null) scoreboard.fail("job after the LAMBDA write not accepted");
    else begin
      if (model.lambda != new_lambda) scoreboard.fail($sformatf("bench: job after the write modelled with lambda %0d", model.lambda));
      old_lambda_result = model.clone();
      old_lambda_result.lambda = old_lambda;
      old_lambda_result.compute();
      model.compute();
      $display("job 20: cost %0d at lambda %0d, %0d at lambda %0d", model.best_cost, new_lambda, old_lambda_result.best_cost, old_lambda);
      if (old_lambda_result.best_cost == model.best_cost && old_lambda_result.best_c == model.best_c)
        scoreboard.fail("bench: the old lambda gives the same result for job 20");
      wait_presented(model, 1000);
      if (!model.presented) scoreboard.fail("job after the LAMBDA write gave no result");
    end
    drain();
  endtask

  // 18. core reset around the acknowledge of a CTRL write
  realtime core_release_time;

  always @(posedge core_rst_n) core_release_time = $realtime;

  // Counts of trials by what the CTRL write left behind
  int handshake_lost;
  int handshake_after;

  // An access taken by the core up to the second edge after core_rst_n falls can still raise cfg_ack about
  // 15 ns later, so within 20 ns of the fall a lost write is allowed. A write performed after the reset is taken
  // from the fourth edge after the release on, and its acknowledge needs at least two cfg_clk edges to cross
  // back, so an earlier cfg_ack means the write was performed again.
  task automatic handshake_trial(int delay, int low_cycles);
    cfg_op op;
    logic [31:0] ctrl;
    realtime ack_time;
    realtime taken_time;
    longint release_cycle;
    longint deadline;
    int lane;
    bit lost_allowed;
    bit after_allowed;
    bit performed_after;
    lane_job job;
    lane_job other;

    lane = 5;
    wait_cfg_idle();
    wait_idle();
    step(10);
    op = cfg_post(1, ADDR_CTRL, 1 | (lane << 4));
    op.swap_on_ack = 1;
    op.swap_addr = ADDR_LAMBDA;
    op.swap_wdata = 32'h4000 + delay;
    while (op.start_cycle < 0) step();
    release_cycle = op.start_cycle + delay + low_cycles;
    if (op.start_cycle + delay <= cycle) scoreboard.fail($sformatf("bench: reset %0d cycles after cfg_req rose is already past", delay));
    core_level_at[op.start_cycle + delay] = 0;
    core_level_at[release_cycle] = 1;

    deadline = cycle + 2000;
    while (!op.finished && cycle < deadline) step();
    if (!op.finished) begin
      scoreboard.fail($sformatf("reset %0d cycles after cfg_req rose: CTRL write not acknowledged within 2000 cycles", delay));
      return;
    end
    ack_time = cfg_ack_rise_time;
    while (cycle < release_cycle + 4) step();

    // the CTRL write either happened before the reset, which cleared it, or once after it
    taken_time = core_release_time + 3.5 * core_period;
    lost_allowed = ack_time < core_fall_time + 20.0 || ack_time < taken_time;
    after_allowed = ack_time > taken_time + 8.0;
    cfg_read(ADDR_CTRL, ctrl);
    performed_after = ctrl == (1 | (lane << 4));
    if (ctrl != 0 && !performed_after)
      scoreboard.fail($sformatf("reset %0d cycles after cfg_req rose: CTRL reads %h", delay, ctrl));
    else if (performed_after && !after_allowed)
      scoreboard.fail($sformatf("reset %0d cycles after cfg_req rose, cfg_ack %0.1f ns after core_rst_n fell: CTRL write performed again after the reset",
                                delay, ack_time - core_fall_time));
    else if (!performed_after && !lost_allowed)
      scoreboard.fail($sformatf("reset %0d cycles after cfg_req rose, cfg_ack %0.1f ns after core_rst_n fell: CTRL write not performed after the reset",
                                delay, ack_time - core_fall_time));
    $display("reset %0d cycles after cfg_req rose, cfg_ack %0.1f ns after core_rst_n fell: CTRL %h",
             delay, ack_time - core_fall_time, ctrl);
    if (performed_after) handshake_after++;
    else handshake_lost++;
    scoreboard.enabled = performed_after;
    scoreboard.own_lane = performed_after ? lane : 0;
    check_read(ADDR_CTRL);
    check_read(ADDR_LAMBDA);
    check_status();

    // a disabled lane takes no job, on lane 0 or on the lane of the write
    job = scoreboard.make_job(1, 0, 2);
    job.lane = lane;
    send_job(job);
    other = scoreboard.make_job(2, 0, 2);
    other.lane = 0;
    send_job(other);
    give_credits(2);
    wait_stream();
    step(200);
    if (performed_after && (scoreboard.accepted(1) == null || !scoreboard.accepted(1).presented))
      scoreboard.fail($sformatf("reset %0d cycles after cfg_req rose: job on the enabled lane gave no result", delay));
    wait_idle();

    // back to a disabled lane for the next trial
    core_reset_pulse(low_cycles);
    while (cycle < core_release_cycle + 4) step();
  endtask

  task automatic test_reset_handshake();
    fill_neighbours(512, 200);
    load_weights(0, 127);
    wait_cfg_idle();
    wait_stream();
    handshake_lost = 0;
    handshake_after = 0;
    for (int delay = 2; delay <= 60; delay++) handshake_trial(delay, 2);
    for (int delay = 20; delay <= 40; delay += 2) handshake_trial(delay, 8);
    $display("CTRL write cleared by the reset in %0d trials, performed after it in %0d", handshake_lost, handshake_after);

    // a request held by the master when core_rst_n falls, before the core can have taken it
    for (int delay = 2; delay <= 4; delay++) begin
      int performed;
      performed = handshake_after;
      handshake_trial(delay, 4);
      if (handshake_after == performed) scoreboard.fail($sformatf("CTRL write pending at a reset %0d cycles after cfg_req rose was not performed after it", delay));
    end
  endtask

  // 19. an abort against the start of its job's candidate
  // Both jobs are in the latency setting, the second one 9 cycles behind the first, so it is ready while the first
  // one's issue slot would still run.
  task automatic start_trial(int tag, bit top_row, bit with_first, int abort_offset, output longint latency);
    lane_job first;
    lane_job second;
    lane_job model;
    longint job_cycle;
    wait_idle();
    step(20);
    first = scoreboard.make_job(tag, 3, 1);
    second = scoreboard.make_job(tag + 1, 3, 1);
    first.y = top_row ? 0 : 8 + 4 * $urandom_range(28);
    second.y = top_row ? 0 : 8 + 4 * $urandom_range(28);
    job_cycle = cycle + 3;
    if (with_first) begin
      send_job_at(first, job_cycle);
      if (abort_offset > 0) abort_at[job_cycle + abort_offset] = first.tag;
    end
    send_job_at(second, job_cycle + 9);
    while (cycle < job_cycle + 12) step();
    model = scoreboard.accepted(second.tag);
    latency = 0;
    if (model == null || model.job_cycle != job_cycle + 9) begin
      scoreboard.fail($sformatf("start trial: tag %0d not accepted in the planned cycle", second.tag));
      return;
    end
    wait_presented(model, 1000);
    if (!model.presented) begin
      scoreboard.fail($sformatf("start trial: tag %0d gave no result", second.tag));
      return;
    end
    latency = model.presented_cycle - model.job_cycle;
  endtask

  task automatic test_abort_start();
    longint alone;
    longint latency;
    int tag;
    bring_up(2, 600);
    auto_credit = 1;
    auto_credit_limit = 4;
    tag = 0;
    for (int top_row = 0; top_row < 2; top_row++) begin
      int start;
      string rows;
      start = top_row ? 12 : 13;
      rows = top_row ? "y 0" : "y not 0";
      start_trial(tag, top_row, 0, 0, alone);
      tag += 2;
      if (alone > 120) scoreboard.fail($sformatf("candidate latency %0d cycles with %s, limit 120", alone, rows));

      // aborted before the candidate starts, the first job leaves the lane empty
      for (int offset = 1; offset < start; offset++) begin
        start_trial(tag, top_row, 1, offset, latency);
        tag += 2;
        if (latency != alone)
          scoreboard.fail($sformatf("abort %0d cycles after the JOB beat, %s: the next job took %0d cycles, %0d alone",
                                    offset, rows, latency, alone));
      end

      // from the start on, the candidate keeps its issue slot
      for (int offset = start; offset <= start + 4; offset++) begin
        start_trial(tag, top_row, 1, offset, latency);
        tag += 2;
        if (latency <= alone || latency > alone + 16)
          scoreboard.fail($sformatf("abort %0d cycles after the JOB beat, %s: the next job took %0d cycles, %0d alone, so its start moved by other than 1 to 16",
                                    offset, rows, latency, alone));
      end
      start_trial(tag, top_row, 1, 0, latency);
      tag += 2;
      if (latency <= alone || latency > alone + 16)
        scoreboard.fail($sformatf("no abort, %s: the next job took %0d cycles, %0d alone", rows, latency, alone));
      $display("%s: next job %0d cycles alone and behind aborts up to cycle j + %0d, %0d behind a started candidate",
               rows, alone, start - 1, latency);
    end
    drain();
  endtask

  // 20. beats against the result or abort that ends their job
  // A job whose result is presented in cycle p is held for the beats of cycles up to p - 2, and a job aborted in
  // cycle k has ended for the ORIG beats of cycle k + 1 on.
  task automatic waiting_result(int tag, output lane_job model);
    lane_job job;
    job = scoreboard.make_job(tag, 0, 1);
    send_job(job);
    wait_stream();
    step(200);
    model = scoreboard.accepted(tag);
    if (model == null || model.presented) scoreboard.fail($sformatf("bench: tag %0d not waiting for a credit", tag));
  endtask

  // a credit in cycle c and the beat in cycle c + offset; returns whether the beat came after the job left
  task automatic beat_against_result(lane_job model, logic [111:0] beat, int offset, output bit after, output longint beat_cycle);
    longint credit_cycle;
    credit_cycle = cycle + 4;
    beat_cycle = credit_cycle + offset;
    after = 0;
    if (model == null) return;
    credit_at[credit_cycle] = 1;
    stream_at[credit_cycle + offset] = '{modelled: 1'b0, data: beat};
    wait_presented(model, 100);
    while (cycle < credit_cycle + offset + 4) step();
    after = model.presented && credit_cycle + offset >= model.presented_cycle - 1;
    $display("beat %0d cycles after the credit, result %0d cycles after it: %s", offset,
             model.presented_cycle - credit_cycle, after ? "after" : "before");
  endtask

  task automatic test_slot_meetings();
    lane_job blocker[3];
    lane_job waiting;
    lane_job job;
    lane_job model;
    logic [111:0] beat;
    longint abort_cycle;
    longint beat_cycle;
    bit after;
    int tag;
    bring_up(4, 700);
    scoreboard.order_check_off = 1;
    for (int n = 0; n < 3; n++) begin
      blocker[n] = scoreboard.make_job(200 + n, 3, 2);
      send_job_beat(blocker[n]);
    end
    wait_stream();
    step(4);
    tag = 10;

    // JOB beat for a fourth slot that a result frees
    for (int offset = 0; offset <= 4; offset++) begin
      waiting_result(tag, waiting);
      job = scoreboard.make_job(tag + 1, 0, 1);
      beat = scoreboard.job_beat(job);
      beat_against_result(waiting, beat, offset, after, beat_cycle);
      if (after) begin
        scoreboard.model_job(beat, beat_cycle);
        send_origs(job);
        give_credits(1);
        model = scoreboard.accepted(job.tag);
        if (model != null) wait_presented(model, 1000);
      end else begin
        scoreboard.status_must |= SLOTS_FULL;
      end
      step(8);
      check_status();
      clear_status();
      tag += 2;
    end

    // with a slot free, a JOB beat with the tag of the result
    abort_at[cycle + 1] = blocker[2].tag;
    give_credits(1);
    model = scoreboard.accepted(blocker[2].tag);
    if (model != null) wait_presented(model, 100);
    for (int offset = 0; offset <= 4; offset++) begin
      waiting_result(tag, waiting);
      job = scoreboard.make_job(tag, 2, 1);
      beat = scoreboard.job_beat(job);
      beat_against_result(waiting, beat, offset, after, beat_cycle);
      if (after) begin
        scoreboard.model_job(beat, beat_cycle);
        send_origs(job);
        give_credits(1);
        model = scoreboard.accepted(job.tag);
        if (model != null) wait_presented(model, 1000);
      end else begin
        scoreboard.status_must |= TAG_IN_USE;
      end
      step(8);
      check_status();
      clear_status();
      tag += 2;
    end

    // a repeated ORIG beat of the result's job
    for (int offset = 0; offset <= 4; offset++) begin
      waiting_result(tag, waiting);
      if (waiting == null) break;
      beat_against_result(waiting, scoreboard.orig_beat(waiting, 0), offset, after, beat_cycle);
      scoreboard.status_must |= after ? ORIG_UNMATCHED : ORIG_REPEATED;
      step(8);
      check_status();
      clear_status();
      tag += 2;
    end

    // the last ORIG beat, or a repeated one, against the abort of its job
    for (int offset = -2; offset <= 2; offset++)
      for (int repeated = 0; repeated < 2; repeated++) begin
        job = scoreboard.make_job(tag, 3, 2);
        send_job_beat(job);
        for (int b = 0; b < 8; b++) if (b != 5) send(scoreboard.orig_beat(job, b));
        give_credits(1);
        wait_stream();
        step(10);
        abort_cycle = cycle + 4;
        abort_at[abort_cycle] = job.tag;
        stream_at[abort_cycle + offset] = '{modelled: 1'b0, data: scoreboard.orig_beat(job, repeated ? 0 : 5)};
        model = scoreboard.accepted(job.tag);
        if (model != null) wait_presented(model, 100);
        step(8);
        if (offset >= 1) scoreboard.status_must |= ORIG_UNMATCHED;
        else if (repeated) scoreboard.status_must |= ORIG_REPEATED;
        check_status();
        clear_status();
        tag++;
      end

    foreach (blocker[n]) if (n < 2) send_origs(blocker[n]);
    drain();
  endtask

  // 21. credits against results, and a judgement against an abort
  task automatic test_credit_meetings();
    lane_job job;
    lane_job model;
    lane_job victim;
    longint abort_cycle;
    longint credit_cycle;
    longint job_cycle;
    longint alone;
    int tag;
    bring_up(1, 900);
    tag = 0;

    // a result waiting for the credit of cycle c leaves in cycle c + 3
    job = scoreboard.make_job(tag, 2, 1);
    send_job(job);
    wait_stream();
    step(300);
    credit_cycle = cycle + 4;
    credit_at[credit_cycle] = 1;
    model = scoreboard.accepted(tag);
    if (model != null) wait_presented(model, 100);
    if (model == null || model.presented_cycle != credit_cycle + 3)
      scoreboard.fail("a waiting result did not leave three cycles after its credit");
    tag++;

    // at fifteen credits, a credit against the result of an abort
    give_credits(15);
    step(40);
    for (int offset = -1; offset <= 3; offset++) begin
      victim = scoreboard.make_job(tag, 3, 1);
      send_job_beat(victim);
      wait_stream();
      step(10);
      abort_cycle = cycle + 4;
      abort_at[abort_cycle] = victim.tag;
      credit_at[abort_cycle + offset] = 1;
      model = scoreboard.accepted(victim.tag);
      if (model != null) wait_presented(model, 100);
      step(8);
      if (model == null || model.presented_cycle != abort_cycle + 3)
        scoreboard.fail($sformatf("tag %0d aborted in cycle %0d not presented three cycles later", tag, abort_cycle));
      $display("credit %0d cycles after an abort at fifteen credits: %s", offset,
               (scoreboard.status_must & CREDIT_OVERFLOW) ? "lost" : "kept");
      check_status();
      clear_status();
      give_credits(15 - scoreboard.credit_count);
      step(8);
      tag++;
    end

    // judged result and aborted result ready in one cycle
    // The judged result, presented in cycle p with a credit at hand, became ready in cycle p - 2, as the result of
    // an abort in cycle p - 3 does.
    wait_idle();
    step(100);
    job = scoreboard.make_job(100, 3, 1);
    job.y = 8 + 4 * $urandom_range(28);
    job_cycle = cycle + 3;
    send_job_at(job, job_cycle);
    step(4);
    model = scoreboard.accepted(100);
    if (model != null) wait_presented(model, 1000);
    if (model == null || !model.presented) begin
      scoreboard.fail("bench: the judged job gave no result with credits at hand");
      drain();
      return;
    end
    alone = model.presented_cycle - job_cycle;
    while (scoreboard.credit_count > 0) begin
      job = scoreboard.make_job(130 + scoreboard.credit_count, 0, 1);
      send_job(job);
      wait_stream();
      step(2);
      model = scoreboard.accepted(job.tag);
      if (model == null) break;
      wait_presented(model, 1000);
    end
    for (int offset = -2; offset <= 2; offset++) begin
      lane_job victim_model;
      victim = scoreboard.make_job(110 + 2 * (offset + 2), 3, 1);
      send_job_beat(victim);
      wait_stream();
      step(40);
      job = scoreboard.make_job(111 + 2 * (offset + 2), 3, 1);
      job.y = 8 + 4 * $urandom_range(28);
      job_cycle = cycle + 3;
      send_job_at(job, job_cycle);
      abort_at[job_cycle + alone - 3 + offset] = victim.tag;
      step(alone + 20);
      give_credits(2);
      step(10);
      model = scoreboard.accepted(job.tag);
      victim_model = scoreboard.accepted(victim.tag);
      if (model == null || victim_model == null || !model.presented || !victim_model.presented) begin
        scoreboard.fail($sformatf("ready order trial %0d: a result is missing", offset));
        continue;
      end
      $display("abort %0d cycles from the judgement's readiness: %s first", offset,
               (victim_model.presented_cycle < model.presented_cycle) ? "aborted" : "judged");
      if ((offset < 0) != (victim_model.presented_cycle < model.presented_cycle))
        scoreboard.fail($sformatf("abort ready %0d cycles from the judgement: aborted result in cycle %0d, judged in cycle %0d",
                                  offset, victim_model.presented_cycle, model.presented_cycle));
    end
    drain();
  endtask

  // 22. neighbour writes next to the JOB beat that reads the same words
  // Writes just before the JOB beat must be seen and those just after must not. Values before and after are far
  // apart, so the wrong order gives another result.
  function automatic void fill_words(output int values[8], input int base);
    for (int i = 0; i < 8; i++) values[i] = base + 23 * i + $urandom_range(9);
  endfunction

  task automatic neighbour_meeting(int tag, bit top_row, int shift);
    lane_job job;
    lane_job early;
    lane_job model;
    lane_job early_model;
    int before_top[8];
    int before_left[8];
    int after_top[8];
    int after_left[8];
    int older_top[8];
    int word[4];
    longint job_cycle;
    int group;
    int column;

    job = scoreboard.make_job(tag, 3, 16);
    job.mask = 32'hffff;
    job.top_available = 1;
    job.left_available = 1;
    job.x = 128 * $urandom_range(29) + 16 + 4 * shift;
    job.y = top_row ? 0 : 24;
    for (int n = 0; n < 64; n++) job.orig[n] = scoreboard.smooth_sample(600, 80);
    fill_words(older_top, 80);
    fill_words(before_top, 320);
    fill_words(before_left, 340);
    fill_words(after_top, 880);
    fill_words(after_left, 900);
    group = job.x / 8;
    column = job.x % 128;
    wait_idle();
    step(10);
    job_cycle = cycle + 12;

    if (top_row) begin
      // line groups: the older values, then the values the job must see in the cycle before its JOB beat
      for (int g = 0; g < 2; g++) begin
        int line[8];
        for (int i = 0; i < 8; i++) begin
          int c;
          c = 8 * (group + g) + i;
          line[i] = (c >= job.x && c < job.x + 8) ? older_top[c - job.x] : scoreboard.line_store[c];
        end
        stream_at[job_cycle - 6 + g] = '{modelled: 1'b1, data: scoreboard.line_beat(group + g, line)};
        for (int i = 0; i < 8; i++) begin
          int c;
          c = 8 * (group + g) + i;
          line[i] = (c >= job.x && c < job.x + 8) ? before_top[c - job.x] : line[i];
        end
        stream_at[job_cycle - 2 + g] = '{modelled: 1'b1, data: scoreboard.line_beat(group + g, line)};
        for (int i = 0; i < 8; i++) begin
          int c;
          c = 8 * (group + g) + i;
          line[i] = (c >= job.x && c < job.x + 8) ? after_top[c - job.x] : line[i];
        end
        stream_at[job_cycle + 1 + g] = '{modelled: 1'b1, data: scoreboard.line_beat(group + g, line)};
      end
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < 4; i++) word[i] = before_left[4 * w + i];
        stream_at[job_cycle - 4 + w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(1, w, word)};
        for (int i = 0; i < 4; i++) word[i] = after_left[4 * w + i];
        stream_at[job_cycle + 3 + w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(1, w, word)};
      end
    end else begin
      // CTU words behind the read of an earlier job of the same words, which must see the older values
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < 4; i++) word[i] = older_top[4 * w + i];
        stream_at[job_cycle - 8 + w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(0, column / 4 + w, word)};
      end
      early = scoreboard.make_job(tag + 1, 3, 16);
      early.mask = 32'hffff;
      early.x = job.x;
      early.y = job.y;
      early.top_available = 1;
      early.left_available = 1;
      early.orig = job.orig;
      stream_at[job_cycle - 5] = '{modelled: 1'b1, data: scoreboard.job_beat(early)};
      for (int w = 0; w < 2; w++) begin
        for (int i = 0; i < 4; i++) word[i] = before_top[4 * w + i];
        stream_at[job_cycle - 4 + 2 * w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(0, column / 4 + w, word)};
        for (int i = 0; i < 4; i++) word[i] = before_left[4 * w + i];
        stream_at[job_cycle - 3 + 2 * w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(1, job.y / 4 + w, word)};
        for (int i = 0; i < 4; i++) word[i] = after_top[4 * w + i];
        stream_at[job_cycle + 1 + 2 * w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(0, column / 4 + w, word)};
        for (int i = 0; i < 4; i++) word[i] = after_left[4 * w + i];
        stream_at[job_cycle + 2 + 2 * w] = '{modelled: 1'b1, data: scoreboard.ctu_beat(1, job.y / 4 + w, word)};
      end
      for (int b = 0; b < 8; b++) stream_at[job_cycle + 5 + b] = '{modelled: 1'b1, data: scoreboard.orig_beat(early, b)};
    end
    stream_at[job_cycle] = '{modelled: 1'b1, data: scoreboard.job_beat(job)};
    for (int b = 0; b < 8; b++) stream_at[job_cycle + 13 + b] = '{modelled: 1'b1, data: scoreboard.orig_beat(job, b)};
    give_credits(2);
    wait_stream();

    // compute() keeps its first answer, so the checks wait for the originals
    model = scoreboard.accepted(tag);
    if (model == null) begin
      scoreboard.fail($sformatf("neighbour meeting: tag %0d not accepted", tag));
      return;
    end
    for (int i = 0; i < 8; i++)
      if (model.ref_top[i] != before_top[i] || model.ref_left[i] != before_left[i])
        scoreboard.fail($sformatf("bench: tag %0d modelled with other references than the writes before its JOB beat", tag));
    expect_distinct(model, after_top, after_left, "the writes after the JOB beat");
    expect_distinct(model, older_top, before_left, "the older top row");
    if (!top_row) begin
      early_model = scoreboard.accepted(tag + 1);
      if (early_model != null) begin
        for (int i = 0; i < 8; i++)
          if (early_model.ref_top[i] != older_top[i])
            scoreboard.fail($sformatf("bench: tag %0d modelled with other references than the older top row", tag + 1));
        expect_distinct(early_model, before_top, before_left, "the writes after its JOB beat");
      end
    end
    wait_idle();
  endtask

  task automatic test_neighbour_meetings();
    int tag;
    bring_up(5, 700);
    tag = 0;
    for (int top_row = 0; top_row < 2; top_row++)
      for (int shift = 0; shift < 2; shift++)
        for (int repeat_index = 0; repeat_index < 2; repeat_index++) begin
          neighbour_meeting(tag, top_row, shift);
          tag += 2;
        end
    drain();
  endtask

  // 23. control accesses that meet the lane's first job, last result or a STATUS set
  // The core performs an access in one cycle between the request's rise (start_cycle, a little early) and the
  // acknowledge (ack_cycle, a little late). Outside that window the outcome is fixed, inside it either one is
  // allowed, and the read-back must agree with itself.
  int race_fixed;
  int race_either;

  task automatic race_lambda_outcome(cfg_op op, int old_value, int new_value, int must, output bit performed);
    logic [31:0] lambda;
    logic [31:0] status;
    cfg_wait(op);
    cfg_read(ADDR_LAMBDA, lambda);
    cfg_read(ADDR_STATUS, status);
    performed = lambda == new_value;
    if (lambda != new_value && lambda != old_value)
      scoreboard.fail($sformatf("LAMBDA reads %0d after a write of %0d over %0d", lambda, new_value, old_value));
    if (performed == status[7])
      scoreboard.fail($sformatf("LAMBDA write %s, and STATUS.refused %b", performed ? "performed" : "not performed", status[7]));
    if (must > 0 && !performed) scoreboard.fail("LAMBDA write refused with no job held during its access");
    if (must < 0 && performed) scoreboard.fail("LAMBDA write performed with a job held during its whole access");
    if (must == 0) race_either++;
    else race_fixed++;
    scoreboard.lambda_value = lambda[15:0];
    scoreboard.status_may &= ~REFUSED;
    if (!performed) scoreboard.status_must |= REFUSED;
    check_status();
    clear_status();
  endtask

  task automatic test_access_race();
    cfg_op op;
    lane_job job;
    lane_job model;
    lane_job waiting;
    logic [31:0] status;
    longint job_cycle;
    longint credit_cycle;
    int old_value;
    int new_value;
    int must;
    bit performed;
    int tag;
    bring_up(3, 500);
    race_fixed = 0;
    race_either = 0;
    tag = 0;

    // idle-only write against the JOB beat of the first job
    scoreboard.race_window = 1;
    for (int offset = -12; offset <= 40; offset++) begin
      wait_idle();
      step(4);
      old_value = scoreboard.lambda_value;
      new_value = 1000 + 37 * (offset + 12);
      job = scoreboard.make_job(tag, 3, 1);
      job_cycle = cycle + 50;
      send_job_at(job, job_cycle);
      while (cycle < job_cycle - offset - 2) step();
      op = cfg_post(1, ADDR_LAMBDA, new_value);
      op.race = 1;
      cfg_wait(op);
      while (cycle < job_cycle + 2) step();
      model = scoreboard.accepted(tag);
      must = (job_cycle + 2 < op.start_cycle) ? -1 : (job_cycle > op.ack_cycle) ? 1 : 0;
      race_lambda_outcome(op, old_value, new_value, must, performed);
      if (model != null) begin
        model.lambda = performed ? new_value : old_value;
        give_credits(1);
        wait_presented(model, 1000);
      end
      tag++;
    end
    scoreboard.race_window = 0;

    // idle-only write against the last result
    for (int offset = -40; offset <= 12; offset++) begin
      wait_idle();
      waiting_result(tag, waiting);
      if (waiting == null) break;
      old_value = scoreboard.lambda_value;
      new_value = 3000 + 41 * (offset + 40);
      credit_cycle = cycle + 50;
      credit_at[credit_cycle] = 1;
      while (cycle < credit_cycle + offset) step();
      op = cfg_post(1, ADDR_LAMBDA, new_value);
      op.race = 1;
      cfg_wait(op);
      while (cycle < credit_cycle + 4) step();
      if (!waiting.presented) scoreboard.fail($sformatf("tag %0d not presented after its credit", tag));
      must = (waiting.presented_cycle <= op.start_cycle) ? 1 : (waiting.presented_cycle > op.ack_cycle) ? -1 : 0;
      race_lambda_outcome(op, old_value, new_value, must, performed);
      tag++;
    end

    // a job after the races uses the lambda that LAMBDA reads
    give_credits(1);
    job = scoreboard.make_job(tag, 3, 4);
    send_job(job);
    wait_idle();
    tag++;

    // CTRL.enable set against a JOB beat
    for (int offset = -8; offset <= 40; offset++) begin
      bit taken;
      logic [111:0] beat;
      cfg_write(ADDR_CTRL, scoreboard.own_lane << 4);
      wait_idle();
      step(4);
      job = scoreboard.make_job(tag, 0, 1);
      beat = scoreboard.job_beat(job);
      job_cycle = cycle + 50;
      stream_at[job_cycle] = '{modelled: 1'b0, data: beat};
      while (cycle < job_cycle - offset - 2) step();
      op = cfg_post(1, ADDR_CTRL, 1 | (scoreboard.own_lane << 4));
      cfg_wait(op);
      wait_stream();
      for (int b = 0; b < job.beat_count; b++) send(scoreboard.orig_beat(job, b), 0);
      wait_stream();
      step(4);
      cfg_read(ADDR_STATUS, status);
      taken = !status[3];
      must = (job_cycle < op.start_cycle) ? -1 : (job_cycle >= op.ack_cycle) ? 1 : 0;
      if (must > 0 && !taken) scoreboard.fail($sformatf("JOB beat %0d cycles after the CTRL write's acknowledge dropped", job_cycle - op.ack_cycle));
      if (must < 0 && taken) scoreboard.fail($sformatf("JOB beat %0d cycles before the CTRL write's request taken", op.start_cycle - job_cycle));
      if (must == 0) race_either++;
      else race_fixed++;
      if (taken) begin
        scoreboard.model_job(beat, job_cycle);
        for (int b = 0; b < job.beat_count; b++) scoreboard.model_beat(scoreboard.orig_beat(job, b), job_cycle + 1 + b, TAKE_TAKEN);
        give_credits(1);
        model = scoreboard.accepted(tag);
        if (model != null) wait_presented(model, 1000);
        if (model == null || !model.presented) scoreboard.fail($sformatf("tag %0d taken at the CTRL write gave no result", tag));
      end else begin
        scoreboard.status_must |= ORIG_UNMATCHED;
      end
      check_status();
      clear_status();
      tag++;
    end

    // a STATUS bit set against the write that clears it
    for (int offset = -8; offset <= 40; offset++) begin
      bit kept;
      wait_idle();
      step(4);
      job_cycle = cycle + 50;
      stream_at[job_cycle] = '{modelled: 1'b0, data: scoreboard.job_beat(scoreboard.empty_job(tag, 3))};
      while (cycle < job_cycle - offset - 2) step();
      op = cfg_post(1, ADDR_STATUS, EMPTY_MASK);
      cfg_wait(op);
      wait_stream();
      step(4);
      cfg_read(ADDR_STATUS, status);
      kept = status[2];
      must = (job_cycle + 2 < op.start_cycle) ? -1 : (job_cycle >= op.ack_cycle) ? 1 : 0;
      if (must > 0 && !kept) scoreboard.fail("STATUS.empty_mask set after the clearing write was lost");
      if (must < 0 && kept) scoreboard.fail("STATUS.empty_mask set before the clearing write was kept");
      if (must == 0) race_either++;
      else race_fixed++;
      if (kept) scoreboard.status_must |= EMPTY_MASK;
      check_status();
      clear_status();
      tag++;
    end
    $display("%0d race trials with a fixed outcome, %0d inside the access window", race_fixed, race_either);
    drain();
  endtask

  // 24. each reset in mid traffic, with beats and an access right after it
  task automatic test_reset_meetings();
    lane_job job;
    lane_job model;
    cfg_op op;
    int word[4];
    int old_word[4];
    int new_word[4];
    logic [31:0] lambda;
    logic [31:0] ctrl;
    bring_up(6, 800);

    // core reset with reads and writes in the CTU queue, a CTU beat and a credit in each of the first five cycles
    // after it, and a STATUS read raised at its end
    for (int edge_index = 1; edge_index <= 5; edge_index++) begin
      longint fall_cycle;
      longint release_cycle;
      longint trial_cycle;
      bit credit_kept;
      int position;
      position = 8 * edge_index + 4;
      for (int i = 0; i < 4; i++) begin
        old_word[i] = scoreboard.smooth_sample(250, 40);
        new_word[i] = scoreboard.smooth_sample(850, 40);
      end
      send(scoreboard.ctu_beat(0, position / 4, old_word));
      for (int n = 0; n < 2; n++) begin
        job = scoreboard.make_job(40 + n, 3, 16);
        job.mask = 32'hffff;
        job.y = 8 + 4 * $urandom_range(28);
        send_job(job);
      end
      wait_stream();
      step(60);
      fall_cycle = cycle + 12;
      for (int n = 0; n < 2; n++) begin
        job = scoreboard.make_job(50 + n, 3, 1);
        job.y = 8 + 4 * $urandom_range(28);
        stream_at[fall_cycle - 8 + 2 * n] = '{modelled: 1'b1, data: scoreboard.job_beat(job)};
        for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(512, 200);
        stream_at[fall_cycle - 7 + 2 * n] = '{modelled: 1'b1, data: scoreboard.ctu_beat(0, 20 + n, word)};
      end
      release_cycle = fall_cycle + 5;
      core_level_at[fall_cycle] = 0;
      core_level_at[release_cycle] = 1;
      trial_cycle = release_cycle + edge_index - 1;
      stream_at[trial_cycle] = '{modelled: 1'b0, data: scoreboard.ctu_beat(0, position / 4, new_word)};
      credit_at[trial_cycle] = 1;
      if (edge_index == 3) scoreboard.credit_check_off = 1;
      while (cycle < release_cycle - 2) step();
      op = cfg_post(0, ADDR_STATUS, 0);
      while (cycle < trial_cycle + 4) step();
      cfg_wait(op);
      if (op.rdata !== 32'h0) scoreboard.fail($sformatf("STATUS read raised at the end of a core reset gave %h", op.rdata));

      // lane disabled after the reset: configure it, then read the word
      // The writes still queued at the reset are lost with the queue, so their words are written again.
      set_rates(300, 1);
      cfg_write(ADDR_CTRL, 1 | (scoreboard.own_lane << 4));
      wait_cfg_idle();
      for (int n = 0; n < 2; n++) begin
        for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(512, 200);
        send(scoreboard.ctu_beat(0, 20 + n, word));
      end
      for (int i = 0; i < 4; i++) scoreboard.ctu_store[0][position + i] = (edge_index >= 3) ? new_word[i] : old_word[i];
      job = scoreboard.make_job(60 + edge_index, 3, 2);
      job.x = 128 * $urandom_range(29) + position;
      job.y = 8 + 4 * $urandom_range(28);
      job.top_available = 1;
      job.left_available = 1;
      send_job(job);
      step(4);
      model = scoreboard.accepted(job.tag);
      if (model != null && edge_index == 3) begin
        model.alternate = model.clone();
        for (int i = 0; i < 4; i++) model.alternate.ref_top[i] = old_word[i];
      end
      step(400);
      credit_kept = model != null && model.presented;
      if (edge_index <= 2 && credit_kept) scoreboard.fail($sformatf("credit at edge %0d after release was taken", edge_index));
      if (edge_index >= 4 && !credit_kept) scoreboard.fail($sformatf("credit at edge %0d after release was lost", edge_index));
      if (!credit_kept) begin
        give_credits(1);
        if (model != null) wait_presented(model);
      end
      if (model == null || !model.presented) begin
        scoreboard.fail($sformatf("CTU edge %0d trial job gave no result", edge_index));
      end else if (edge_index == 3) begin
        $display("edge 3 trial: credit %s, CTU beat %s", credit_kept ? "taken" : "ignored",
                 model.matched_alternate ? "ignored" : "taken");
        if (model.matched_alternate) for (int i = 0; i < 4; i++) scoreboard.ctu_store[0][position + i] = old_word[i];
      end
      wait_idle();
      scoreboard.credit_check_off = 0;
      scoreboard.credit_count = 0;
      scoreboard.credits_returned = scoreboard.results_seen;
    end

    // configuration reset while results, credits and neighbour writes keep going, with a read on its way and
    // another raised at its end
    auto_credit = 1;
    auto_credit_limit = 4;
    auto_credit_percent = 50;
    for (int n = 0; n < 6; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      job = scoreboard.make_job(100 + n, $urandom_range(3), 0);
      send_job(job);
      for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(512, 200);
      send(scoreboard.ctu_beat($urandom_range(1), $urandom_range(31), word));
    end
    cfg_read(ADDR_CTRL, ctrl);
    cfg_read(ADDR_LAMBDA, lambda);
    op = cfg_post(0, ADDR_RATE + 3, 0);
    while (op.start_cfg_cycle < 0) step();
    cfg_level_at[op.start_cfg_cycle + 2] = 0;
    cfg_level_at[op.start_cfg_cycle + 5] = 1;
    for (int n = 0; n < 32; n++) begin
      int line[8];
      for (int i = 0; i < 8; i++) line[i] = scoreboard.smooth_sample(512, 200);
      send(scoreboard.line_beat($urandom_range(479), line));
    end
    while (cfg_rst_n !== 1'b0) step();
    op = cfg_post(0, ADDR_CTRL, 0);
    cfg_wait(op);
    if (op.rdata !== ctrl) scoreboard.fail($sformatf("CTRL read raised at the end of a configuration reset gave %h, expected %h", op.rdata, ctrl));
    for (int n = 6; n < 12; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      job = scoreboard.make_job(100 + n, $urandom_range(3), 0);
      send_job(job);
    end
    check_read(ADDR_LAMBDA);
    if (scoreboard.lambda_value != int'(lambda)) scoreboard.fail("bench: lambda changed");
    check_read(ADDR_RATE + 3);
    wait_idle(8000);
    check_status();
    drain();
  endtask

  // Tests 25 to 27 take their limits from the build's W: one candidate every 64 / W cycles, an 8x8 job of 16
  // candidates every 1024 / W cycles and a candidate latency of at most 40 + 320 / W cycles.

  // isolated 8x8 job with its JOB beat in a planned cycle; returns the cycles from the JOB beat to the result
  task automatic timed_job(int tag, logic [31:0] mask, bit top_row, output longint took);
    lane_job job;
    lane_job model;
    longint job_cycle;
    took = 0;
    wait_idle();
    step(8);
    job = scoreboard.make_job(tag, 3, 1);
    job.mask = mask;
    job.y = top_row ? 0 : 4 + 4 * $urandom_range(29);
    job.top_available = 1;
    job.left_available = 1;
    job_cycle = cycle + 3;
    send_job_at(job, job_cycle);
    while (cycle < job_cycle) step();
    model = scoreboard.accepted(tag);
    if (model == null || model.job_cycle != job_cycle) begin
      scoreboard.fail($sformatf("tag %0d not accepted in the planned cycle", tag));
      return;
    end
    wait_presented(model, 2000);
    if (!model.presented) begin
      scoreboard.fail($sformatf("tag %0d gave no result within 2000 cycles", tag));
      return;
    end
    took = model.presented_cycle - job_cycle;
  endtask

  // 25. four 8x8 jobs of 16 candidates held at all times, a credit in every cycle
  task automatic test_steady_rate();
    lane_job job;
    lane_job mine[$];
    longint steady;
    longint one;
    longint sixteen;
    int tag;
    bring_up(3, 1200);
    auto_credit = 1;
    auto_credit_limit = 1 << 20;
    tag = 0;
    for (int n = 0; n < 12; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      job = scoreboard.make_job(tag, 3, 16);
      job.mask = 32'hffff;
      job.y = 4 + 4 * $urandom_range(29);
      send_job(job);
      mine.push_back(job);
      tag++;
    end
    wait_idle(8000);

    steady = 0;
    for (int n = 4; n < mine.size(); n++) begin
      lane_job previous;
      lane_job current;
      previous = scoreboard.accepted(mine[n - 1].tag);
      current = scoreboard.accepted(mine[n].tag);
      if (previous == null || current == null || !previous.presented || !current.presented) begin
        scoreboard.fail($sformatf("rate job %0d without a result", n));
        continue;
      end
      if (current.presented_cycle - previous.presented_cycle > steady) steady = current.presented_cycle - previous.presented_cycle;
    end
    $display("W = %0d: 8x8 results of 16 candidates %0d cycles apart with four jobs held", WIDTH, steady);
    if (steady > 1024 / WIDTH)
      scoreboard.fail($sformatf("8x8 results %0d cycles apart with four jobs held, the rate at W = %0d allows %0d",
                                steady, WIDTH, 1024 / WIDTH));

    // Alone in the lane, sixteen candidates end 15 issue slots after one.
    timed_job(100, 32'h1, 0, one);
    timed_job(101, 32'hffff, 0, sixteen);
    $display("W = %0d: an 8x8 job of one candidate in %0d cycles, of sixteen in %0d, so candidates start %0d cycles apart",
             WIDTH, one, sixteen, (sixteen - one) / 15);
    if (sixteen - one != 15 * (64 / WIDTH))
      scoreboard.fail($sformatf("candidates %0d cycles apart (sixteen in %0d cycles, one in %0d), the rate at W = %0d is one every %0d",
                                (sixteen - one) / 15, sixteen, one, WIDTH, 64 / WIDTH));
    drain();
  endtask

  // 26. candidate latency with y not 0 and with y = 0
  task automatic test_latency_limit();
    longint took;
    int limit;
    bring_up(0, 800);
    auto_credit = 1;
    auto_credit_limit = 4;
    limit = 40 + 320 / WIDTH;
    for (int trial = 0; trial < 4; trial++) begin
      bit top_row;
      string rows;
      top_row = trial >= 2;
      rows = top_row ? "y 0" : "y not 0";
      timed_job(10 + trial, 32'h1, top_row, took);
      $display("W = %0d: candidate latency %0d cycles with %s, limit %0d", WIDTH, took, rows, limit);
      if (took > limit)
        scoreboard.fail($sformatf("candidate latency %0d cycles with %s, the limit at W = %0d is %0d", took, rows, WIDTH, limit));
    end
    drain();
  endtask

  // 27. a short run of every size and several candidate counts
  task automatic test_width_mix();
    lane_job job;
    longint one;
    longint two;
    longint took;
    int limit;
    int tag;
    bring_up(5, 700);
    auto_credit = 1;
    auto_credit_limit = 4;
    limit = 40 + 320 / WIDTH;

    // one candidate
    timed_job(0, 32'h1, 0, one);
    timed_job(1, 32'h1, 1, took);
    $display("W = %0d: candidate latency %0d cycles with y not 0, %0d with y 0, limit %0d", WIDTH, one, took, limit);
    if (one > limit || took > limit)
      scoreboard.fail($sformatf("candidate latency %0d and %0d cycles, the limit at W = %0d is %0d", one, took, WIDTH, limit));
    for (int size = 0; size < 4; size++) send_job(scoreboard.make_job(2 + size, size, 1));
    wait_idle();

    // two candidates
    timed_job(6, 32'h3, 0, two);
    $display("W = %0d: an 8x8 job of two candidates in %0d cycles, so candidates start %0d cycles apart", WIDTH, two, two - one);
    if (two - one != 64 / WIDTH)
      scoreboard.fail($sformatf("two candidates of an 8x8 job start %0d cycles apart, the rate at W = %0d is one every %0d",
                                two - one, WIDTH, 64 / WIDTH));

    // several sizes, four jobs held
    tag = 10;
    for (int n = 0; n < 8; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      job = scoreboard.make_job(tag, n % 4, 2 + $urandom_range(4));
      send_job(job);
      tag++;
    end
    drain();
  endtask

  // 28. CTU writes behind aborted jobs that keep the rule for late aborts
  // Each round sends four JOB beats of 8x8 jobs with y not 0, whose reads take four queue cycles each, three free
  // stream cycles, and then a CTU beat in every cycle, with the four aborts among them. The three free cycles count
  // for all four jobs, as the rule allows. Words 8 and 9 of both sides are written soon after the reads, where a
  // full queue would drop them, and the job after the rounds reads them.
  task automatic test_abort_rule();
    localparam int ROUNDS = 4;
    localparam int ROUND_CYCLES = 75;
    lane_job job;
    lane_job model;
    longint base;
    longint round_base;
    bit beat_cycle[longint];
    int last_word[2][32][4];
    int prior_word[2][32][4];
    int word[4];
    int wrong_top[8];
    int wrong_left[8];
    longint job_cycles[$];
    longint abort_cycles[$];
    logic [31:0] status;
    int overflow_round;
    bring_up(6, 500);
    auto_credit = 0;
    wait_stream();
    step(8);
    cfg_read(ADDR_STATUS, status);
    if (status & NEIGHBOUR_OVERFLOW) scoreboard.fail("STATUS.neighbour_overflow set before the first round");
    for (int side = 0; side < 2; side++)
      for (int w = 0; w < 32; w++)
        for (int i = 0; i < 4; i++) last_word[side][w][i] = scoreboard.ctu_store[side][4 * w + i];

    // the whole stream, planned ahead
    base = cycle + 10;
    for (int round = 0; round < ROUNDS; round++) begin
      round_base = base + ROUND_CYCLES * round;
      for (int n = 0; n < 4; n++) begin
        job = scoreboard.make_job(100 + 4 * round + n, 3, 1);
        job.mask = 32'h1;
        job.x = 128 * $urandom_range(29) + 4 * $urandom_range(30);
        job.y = 48;
        job.top_available = 1;
        job.left_available = 1;
        stream_at[round_base + n] = '{modelled: 1'b1, data: scoreboard.job_beat(job)};
        beat_cycle[round_base + n] = 1;
        abort_at[round_base + 63 + n] = job.tag;
        credit_at[round_base + n] = 1;
        job_cycles.push_back(round_base + n);
        abort_cycles.push_back(round_base + 63 + n);
      end
      for (int n = 0; n < 68; n++) begin
        int side;
        int w;
        side = n % 2;
        w = (n / 2) % 32;
        for (int i = 0; i < 4; i++) word[i] = scoreboard.smooth_sample(200 + 200 * round, 60);
        prior_word[side][w] = last_word[side][w];
        last_word[side][w] = word;
        stream_at[round_base + 7 + n] = '{modelled: 1'b1, data: scoreboard.ctu_beat(side, w, word)};
        beat_cycle[round_base + 7 + n] = 1;
      end
    end

    // The stream must keep the rule: three cycles without a JOB or CTU beat between every JOB beat and its abort.
    foreach (job_cycles[n]) begin
      int free;
      free = 0;
      for (longint k = job_cycles[n] + 1; k < abort_cycles[n]; k++) if (!beat_cycle.exists(k)) free++;
      if (free < 3) scoreboard.fail($sformatf("bench: job %0d has %0d free stream cycles before its abort", n, free));
    end

    // STATUS in the middle of each round, after its reads have gone through the queue
    overflow_round = -1;
    for (int round = 0; round < ROUNDS; round++) begin
      while (cycle < base + ROUND_CYCLES * round + 45) step();
      cfg_read(ADDR_STATUS, status);
      if ((status & NEIGHBOUR_OVERFLOW) && overflow_round < 0) overflow_round = round;
    end
    wait_stream();
    step(20);
    foreach (job_cycles[n]) begin
      model = scoreboard.accepted(100 + n);
      if (model == null || model.job_cycle != job_cycles[n]) scoreboard.fail($sformatf("tag %0d not accepted in the planned cycle", 100 + n));
      else if (!model.presented || model.result_cost != COST_ABORTED) scoreboard.fail($sformatf("tag %0d not reported aborted", 100 + n));
    end
    cfg_read(ADDR_STATUS, status);
    if (status & NEIGHBOUR_OVERFLOW)
      scoreboard.fail($sformatf("STATUS.neighbour_overflow set by a stream that keeps the abort rule, first seen in round %0d of %0d",
                                overflow_round + 1, ROUNDS));

    // a job on the words that each round rewrote
    job = scoreboard.make_job(200, 3, 1);
    job.mask = 32'h1;
    job.x = 128 * $urandom_range(29) + 32;
    job.y = 32;
    job.top_available = 1;
    job.left_available = 1;
    send_job(job);
    give_credits(1);
    wait_stream();
    model = scoreboard.accepted(200);
    if (model == null) begin
      scoreboard.fail("the job after the rounds was not accepted");
      drain();
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (model.ref_top[i] != last_word[0][8 + i / 4][i % 4] || model.ref_left[i] != last_word[1][8 + i / 4][i % 4])
        scoreboard.fail("bench: the job after the rounds is modelled with other references than the last CTU writes");
      wrong_top[i] = prior_word[0][8 + i / 4][i % 4];
      wrong_left[i] = prior_word[1][8 + i / 4][i % 4];
    end
    expect_distinct(model, wrong_top, wrong_left, "words 8 and 9 as the round before left them");
    wait_presented(model, 1000);
    if (!model.presented) scoreboard.fail("the job after the rounds gave no result within 1000 cycles");
    drain();
  endtask

  // 29. candidate store read back under sustained 8x8 traffic
  // At W = 8 a candidate's last level word completes in the same cycle as the first reconstruction word of the
  // candidate two issues earlier, and the reconstruction word waits a cycle in the store's hold register. So a best
  // that two more candidates follow without a gap has met on the store. During the traffic we check the levels and
  // samples at the start of words 3 and 4 of whatever bests we can reach, and once the lane is idle we read the
  // last four bests whole.
  lane_job readback_jobs[$];
  bit readback_sending;

  task automatic send_readback_jobs(int first_tag, int count);
    lane_job job;
    for (int n = 0; n < count; n++) begin
      while (scoreboard.held.size() >= 4 || stream_fifo.size() > 0) step();
      job = scoreboard.make_job(first_tag + n, 3, 16);
      job.mask = 32'hffff;
      job.y = 4 + 4 * $urandom_range(29);
      // low QPs, so that most levels are not 0
      job.qp = $urandom_range(4, 40);
      send_job(job);
      readback_jobs.push_back(job);
    end
    readback_sending = 0;
  endtask

  // The job's best was followed by two candidates, of its own job or of the next one without a gap.
  function automatic bit met_on_store(int index);
    lane_job model;
    lane_job next;
    model = scoreboard.accepted(readback_jobs[index].tag);
    if (model == null || !model.presented) return 0;
    model.compute();
    if (model.best_c <= 13) return 1;
    if (index + 1 >= readback_jobs.size()) return 0;
    next = scoreboard.accepted(readback_jobs[index + 1].tag);
    return next != null && next.presented && next.presented_cycle - model.presented_cycle == 1024 / WIDTH;
  endfunction

  function automatic int readback_index(logic [31:0] data);
    if (data[31] !== 1'b1) return -1;
    foreach (readback_jobs[n]) if (readback_jobs[n].tag == int'(data[7:0])) return n;
    return -1;
  endfunction

  task automatic test_store_readback();
    localparam int ROUNDS = 3;
    localparam int JOBS = 12;
    lane_job model;
    lane_job previous;
    cfg_op ops[$];
    logic [31:0] first_read;
    logic [31:0] second_read;
    logic [255:0] word;
    bit live_checked[int];
    int slot;
    int next;
    int latest;
    int buffer;
    int mismatches;
    int live;
    int live_met;
    int whole;
    int whole_met;
    int discarded;
    int round_met;
    longint slowest;
    longint steady;
    bring_up(2, 1000);
    auto_credit = 1;
    auto_credit_limit = 1 << 20;
    live = 0;
    live_met = 0;
    whole = 0;
    whole_met = 0;
    discarded = 0;
    slowest = 0;

    for (int round = 0; round < ROUNDS; round++) begin
      readback_jobs.delete();
      live_checked.delete();
      readback_sending = 1;
      fork
        send_readback_jobs(32 * round, JOBS);
      join_none

      // reads while the traffic runs, newest result first
      // A check takes five control reads, longer than a job at W = 8, so the reader skips the results that it
      // can't reach in time. Job n normally holds slot n mod 4, and the other slots are tried after it.
      next = 0;
      while (next < JOBS) begin
        latest = -1;
        for (int n = next; n < readback_jobs.size(); n++) begin
          model = scoreboard.accepted(readback_jobs[n].tag);
          if (model != null && model.presented) latest = n;
        end
        if (latest < 0) begin
          if (!readback_sending && scoreboard.held.size() == 0) break;
          step();
          continue;
        end
        next = latest + 1;
        for (int k = 0; k < 4; k++) begin
          slot = (latest + k) % 4;
          cfg_read(ADDR_SLOT_RESULT + slot, first_read);
          if (readback_index(first_read) == latest) break;
        end
        if (readback_index(first_read) != latest) begin
          discarded++;
          continue;
        end
        buffer = result_buffer(first_read);
        ops.delete();
        ops.push_back(cfg_post(0, ADDR_STORE | (buffer << 6) | (3 << 3), 0));
        for (int part = 0; part < 3; part++) ops.push_back(cfg_post(0, ADDR_STORE | (buffer << 6) | (4 << 3) | part, 0));
        cfg_read(ADDR_SLOT_RESULT + slot, second_read);
        foreach (ops[n]) if (ops[n].ack_cfg_cycle - 1 - ops[n].start_cfg_cycle > slowest) slowest = ops[n].ack_cfg_cycle - 1 - ops[n].start_cfg_cycle;
        if (second_read !== first_read) begin
          discarded++;
          continue;
        end
        model = scoreboard.accepted(readback_jobs[latest].tag);
        model.compute();
        if (first_read[30] !== 1'b0 || int'(first_read[20:16]) != model.best_c)
          scoreboard.fail($sformatf("SLOT_RESULT[%0d] %h, expected tag %0d candidate %0d", slot, first_read, model.tag, model.best_c));
        word = '0;
        word[31:0] = ops[0].rdata;
        mismatches = store_mismatches(model, 3, 1, word);
        for (int part = 0; part < 3; part++) word[32 * part +: 32] = ops[1 + part].rdata;
        mismatches += store_mismatches(model, 4, 3, word);
        if (mismatches > 0)
          scoreboard.fail($sformatf("tag %0d candidate %0d in buffer %0d: %0d of levels 48 and 49 and samples 0 to 8 differ from the reference",
                                    model.tag, model.best_c, buffer, mismatches));
        live_checked[latest] = 1;
      end
      wait_idle();

      // every job at the full rate once four are held
      steady = 0;
      for (int n = 4; n < JOBS; n++) begin
        previous = scoreboard.accepted(readback_jobs[n - 1].tag);
        model = scoreboard.accepted(readback_jobs[n].tag);
        if (previous == null || model == null || !previous.presented || !model.presented) begin
          scoreboard.fail($sformatf("readback job %0d of round %0d without a result", n, round));
          continue;
        end
        if (model.presented_cycle - previous.presented_cycle > steady) steady = model.presented_cycle - previous.presented_cycle;
      end
      if (steady > 1024 / WIDTH)
        scoreboard.fail($sformatf("8x8 results %0d cycles apart in round %0d, the rate at W = %0d allows %0d", steady, round, WIDTH, 1024 / WIDTH));
      foreach (live_checked[n]) begin
        live++;
        live_met += met_on_store(n);
      end

      // the last job of each slot, read whole
      round_met = 0;
      step(20);
      for (int n = JOBS - 4; n < JOBS; n++) begin
        model = scoreboard.accepted(readback_jobs[n].tag);
        check_store(model);
        whole++;
        round_met += met_on_store(n);
      end
      whole_met += round_met;
      $display("W = %0d: round %0d, results %0d cycles apart, %0d bests checked during the traffic, the last 4 read whole%s",
               WIDTH, round, steady, live_checked.size(), (WIDTH == 8) ? $sformatf(", %0d of these 4 met on the store", round_met) : "");
      if (WIDTH == 8 && round_met == 0)
        scoreboard.fail($sformatf("round %0d read back no candidate whose words met on the store", round));
    end
    $display("W = %0d: %0d bests checked during the traffic and %0d read whole, %0d checks discarded", WIDTH, live, whole, discarded);
    if (WIDTH == 8)
      $display("W = 8: %0d of the bests checked during the traffic and %0d of those read whole met on the store", live_met, whole_met);
    if (live == 0) scoreboard.fail("no store read during the traffic found its buffer still named");
    $display("W = %0d: STORE reads during the traffic acknowledged within %0d cfg_clk cycles", WIDTH, slowest);
    if (slowest > 16) scoreboard.fail($sformatf("a STORE read during the traffic took %0d cfg_clk cycles, the bound is 16", slowest));
    drain();
  endtask

  // 30. clock gates and SRAMs of an idle lane
  // A unit's clock enable is the OR of its input and pipeline valids, and an SRAM is enabled for its own accesses
  // only, so with no job held, no beat and no control access no gated clock may rise and no chip enable be high.
  // The checks are bound in by tb/idle_checks.sv, which scripts/bench_width.sh adds to the bench.
  task automatic idle_window(string after);
    idle_watch = 0;
    step(32);
    idle_events = 0;
    idle_watch = 1;
    step(64);
    idle_watch = 0;
    if (idle_events > 0)
      scoreboard.fail($sformatf("idle after %s: %0d gated clock edges or SRAM enables in 64 cycles, first a %s",
                                after, idle_events, idle_first));
  endtask

  task automatic test_idle_power();
    lane_job job;
    $display("idle checks bound to %0d clock gates and %0d SRAMs", idle_gates, idle_srams);
    if (idle_gates != 14 || idle_srams < 6)
      scoreboard.fail($sformatf("idle checks bound to %0d clock gates and %0d SRAMs, the lane has 14 and at least 6",
                                idle_gates, idle_srams));
    idle_window("reset");

    bring_up(2, 900);
    idle_window("bring-up");

    // weight reads of both lanes and register reads
    for (int lane = 0; lane < 2; lane++)
      for (int w = 0; w < 128; w += 45) begin
        check_read((lane << 8) | (w << 1));
        check_read((lane << 8) | (w << 1) | 1);
      end
    check_read(ADDR_LAMBDA);
    check_status();
    wait_cfg_idle();
    idle_window("control reads");

    // jobs of two sizes to their results
    job = scoreboard.make_job(40, 3, 16);
    job.mask = 32'hffff;
    send_job(job);
    send_job(scoreboard.make_job(41, 0, 3));
    drain();
    idle_window("results");

    // an idle core reset
    core_reset_pulse(4);
    idle_window("a core reset");
  endtask

  // tests of one run
  string test_names[$];

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "small_masks": test_small_masks();
      "abort": test_abort();
      "orig_errors": test_orig_errors();
      "credits": test_credits();
      "control": test_control();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "extremes": test_extremes();
      "vectors": test_vectors();
      "abort_reuse": test_abort_reuse();
      "empty_masks": test_empty_masks();
      "store_window": test_store_window();
      "neighbours": test_neighbours();
      "refusal": test_refusal();
      "reset_handshake": test_reset_handshake();
      "abort_start": test_abort_start();
      "slot_meetings": test_slot_meetings();
      "credit_meetings": test_credit_meetings();
      "neighbour_meetings": test_neighbour_meetings();
      "access_race": test_access_race();
      "reset_meetings": test_reset_meetings();
      "steady_rate": test_steady_rate();
      "latency_limit": test_latency_limit();
      "width_mix": test_width_mix();
      "abort_rule": test_abort_rule();
      "store_readback": test_store_readback();
      "idle_power": test_idle_power();
      default: scoreboard.fail($sformatf("unknown test %s", name));
    endcase
  endtask

  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // both domains in reset from the start
  task automatic power_up();
    void'($urandom(seed));
    watchdog_cycles = 250000;
    core_level_at[8] = 1;
    cfg_level_at[3] = 1;
    step(12);
    cfg_checks_on = 1;
  endtask

  task automatic end_test(int errors_before);
    wait_cfg_idle();
    step(20);
    check_status();
    foreach (scoreboard.jobs[i])
      if (!scoreboard.jobs[i].presented && !scoreboard.jobs[i].dropped) scoreboard.fail($sformatf("tag %0d never gave a result", scoreboard.jobs[i].tag));
    $display("test %s: %0d errors", test_name, scoreboard.errors - errors_before);
  endtask

  // Both resets are pulsed with the clocks running, so that every flip-flop with a reset takes it. The clocks
  // then stop, and the bench and its model go back to their power-up state, errors aside.
  task automatic restart_lane();
    stream_fifo.delete();
    stream_at.delete();
    abort_at.delete();
    credit_at.delete();
    cfg_queue.delete();
    credit_requests = 0;
    auto_credit = 0;
    runners_on = 0;
    keep_busy = 0;
    cfg_hold = 0;
    cfg_keep_request = 0;
    core_level_at.delete();
    cfg_level_at.delete();
    core_level_at[cycle + 2] = 0;
    cfg_level_at[cfg_cycle + 2] = 0;
    step(40);
    if (core_rst_n !== 1'b0 || cfg_rst_n !== 1'b0) scoreboard.fail("bench: resets not low between tests");

    // clocks stopped low
    clocks_on = 0;
    #10;

    // stimulus
    str_in_valid = 0;
    str_in_data = '0;
    dec_abort = 0;
    dec_abort_tag = 0;
    dec_credit = 0;
    auto_credit_limit = 4;
    auto_credit_percent = 100;
    core_fall_cycle = 1;
    core_release_cycle = 1 << 40;
    core_fall_time = 0;
    core_release_time = 0;
    drive_take = TAKE_RESET;
    drive_settled = 0;
    core_level_at.delete();

    // monitor
    cycle = 0;
    previous_take = TAKE_RESET;
    previous_settled = 0;
    previous_valid = 0;
    previous_data = '0;

    // control port master
    cfg_req = 0;
    cfg_we = 0;
    cfg_addr = 0;
    cfg_wdata = 0;
    cfg_cycle = 0;
    cfg_state = 0;
    cfg_current = null;
    cfg_level_at.delete();
    cfg_fall_cycle = 1;
    cfg_checks_on = 0;
    cfg_ack_rise_time = 0;

    // test state
    runner_tag = 0;
    runners_sent = 0;
    handshake_lost = 0;
    handshake_after = 0;
    scoreboard.start_test();

    clocks_on = 1;
  endtask

  // main
  initial begin
    string list;
    int errors_before;
    if (!$value$plusargs("test=%s", list)) list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    scoreboard.trace = $test$plusargs("trace");
    split_tests(list);

    foreach (test_names[n]) begin
      test_name = test_names[n];
      if (n > 0) restart_lane();
      power_up();
      errors_before = scoreboard.errors;
      run_test(test_name);
      end_test(errors_before);
    end
    finish_run();
  end

endmodule
