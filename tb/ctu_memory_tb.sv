// Unit testbench of the CTU store: random CTU beats, reads and releases against a reference store.
// Every read must be answered with the words as they stood at its JOB beat, or dropped after a release.
`timescale 1ns/1ps

module ctu_memory_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic store_reset = 1'b1;

  always #0.5 clk = ~clk;

  logic         beat_ctu;
  logic [111:0] beat_data;
  logic         read_valid;
  logic [1:0]   read_slot;
  logic [1:0]   read_size;
  logic [11:0]  read_x;
  logic [6:0]   read_y;
  logic [3:0]   slot_released;
  logic         sram_chip_enable;
  logic         sram_write_enable;
  logic [7:0]   sram_address;
  logic [63:0]  sram_write_data;
  logic [63:0]  sram_read_data;
  logic         ctu_result_valid;
  logic [1:0]   ctu_result_slot;
  logic [79:0]  ctu_result_top;
  logic [79:0]  ctu_result_left;
  logic [3:0]   read_dropped;
  logic         clock_enable;

  ctu_memory dut (
    .clk              (clk),
    .gated_clk        (clk),
    .rst              (rst),
    .store_reset      (store_reset),
    .beat_ctu         (beat_ctu),
    .beat_data        (beat_data),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_size        (read_size),
    .read_x           (read_x),
    .read_y           (read_y),
    .slot_released    (slot_released),
    .sram_chip_enable (sram_chip_enable),
    .sram_write_enable(sram_write_enable),
    .sram_address     (sram_address),
    .sram_write_data  (sram_write_data),
    .sram_read_data   (sram_read_data),
    .ctu_result_valid (ctu_result_valid),
    .ctu_result_slot  (ctu_result_slot),
    .ctu_result_top   (ctu_result_top),
    .ctu_result_left  (ctu_result_left),
    .read_dropped     (read_dropped),
    .clock_enable     (clock_enable)
  );

  // SRAM with a plain write and a registered read
  logic [63:0] memory [256];

  always_ff @(posedge clk) begin
    if (sram_chip_enable) begin
      if (sram_write_enable) begin
        memory[sram_address] <= sram_write_data;
      end
      sram_read_data <= memory[sram_address];
    end
  end

  // Reference store and expected reads
  logic [39:0] store [64];
  logic        read_pending [4];
  int          drops_expected [4];
  logic [39:0] expected [4][4];
  logic [3:0]  expected_parts [4];

  int errors = 0;
  int answered = 0;
  int dropped = 0;
  int writes = 0;
  int cycle = 0;

  // Stream of the previous cycle: 0 nothing, 1 CTU beat, 2 JOB beat
  int          previous_kind = 0;
  logic [1:0]  job_slot;
  logic [1:0]  job_size;
  logic [11:0] job_x;
  logic [6:0]  job_y;

  function automatic logic [3:0] parts_of(input logic [1:0] size, input logic [6:0] y);
    logic wide;
    logic tall;
    wide = size == 2'd2 || size == 2'd3;
    tall = size == 2'd1 || size == 2'd3;
    return {tall, 1'b1, y != 7'd0 && wide, y != 7'd0};
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // One cycle of stimulus. ctu_percent is the share of CTU beats, job_percent of JOB beats among the rest, and
  // release_percent the chance of a release pulse for a slot with a pending read.
  task automatic step(input int ctu_percent, input int job_percent, input int release_percent, input int narrow);
    int kind;
    logic [3:0] release_mask;
    logic [1:0] free_slot;
    bit slot_found;

    check_outputs();

    // read_valid follows a JOB beat of the previous cycle
    read_valid = previous_kind == 2;
    read_slot = job_slot;
    read_size = job_size;
    read_x = job_x;
    read_y = job_y;

    // releases
    // A new read of a slot whose read is still pending comes with the old read's release, as when a slot is
    // freed and taken again at once
    release_mask = '0;
    for (int s = 0; s < 4; s++) begin
      if (read_pending[s] && $urandom_range(99) < release_percent) release_mask[s] = 1'b1;
      if (read_pending[s] && read_valid && read_slot == 2'(s)) release_mask[s] = 1'b1;
    end
    slot_released = release_mask;

    // this cycle's beat
    slot_found = 1'b0;
    free_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if ((!read_pending[s] || release_mask[s] || $urandom_range(99) < 2) && !(read_valid && read_slot == 2'(s))) begin
        slot_found = 1'b1;
        free_slot = 2'(s);
      end
    end
    kind = 0;
    if ($urandom_range(99) < ctu_percent) kind = 1;
    else if ($urandom_range(99) < job_percent && slot_found) kind = 2;
    beat_ctu = kind == 1;
    beat_data = '0;
    if (kind == 1) begin
      beat_data[106:101] = narrow ? 6'($urandom_range(3)) * 6'd17 : 6'($urandom_range(63));
      beat_data[39:0] = {$urandom, $urandom};
    end

    @(negedge clk);
    cycle++;

    // reads accepted in this cycle copy the reference store as it stands before this cycle's beat
    if (read_valid) begin
      logic [5:0] word [4];
      word[0] = {1'b0, read_x[6:2]};
      word[1] = {1'b0, 5'(read_x[6:2] + 5'd1)};
      word[2] = {1'b1, read_y[6:2]};
      word[3] = {1'b1, 5'(read_y[6:2] + 5'd1)};
      for (int p = 0; p < 4; p++) expected[read_slot][p] = store[word[p]];
      expected_parts[read_slot] = parts_of(read_size, read_y);
    end
    for (int s = 0; s < 4; s++) begin
      if (release_mask[s]) begin
        read_pending[s] = 1'b0;
        drops_expected[s]++;
      end
    end
    if (read_valid) read_pending[read_slot] = 1'b1;
    if (kind == 1) begin
      store[beat_data[106:101]] = beat_data[39:0];
      writes++;
    end
    if (kind == 2) begin
      job_slot = free_slot;
      job_size = 2'($urandom_range(3));
      job_x = 12'($urandom_range(4095)) & ~12'd3;
      job_y = $urandom_range(3) == 0 ? 7'd0 : 7'($urandom_range(127)) & ~7'd3;
      if (job_y > 7'd120) job_y = 7'd120;
      if (job_x[6:0] > 7'd120) job_x[6:0] = 7'd120;
    end
    previous_kind = kind;
  endtask

  // Answers and drops, read between clock edges
  task automatic check_outputs();
      if (ctu_result_valid) begin
        int s;
        s = ctu_result_slot;
        if (!read_pending[s]) begin
          fail($sformatf("answer for slot %0d with no pending read", s));
        end else begin
          logic [39:0] got [4];
          got[0] = ctu_result_top[39:0];
          got[1] = ctu_result_top[79:40];
          got[2] = ctu_result_left[39:0];
          got[3] = ctu_result_left[79:40];
          for (int p = 0; p < 4; p++) begin
            if (expected_parts[s][p] && got[p] !== expected[s][p]) begin
              fail($sformatf("slot %0d part %0d: got %h, expected %h", s, p, got[p], expected[s][p]));
            end
          end
          answered++;
        end
        read_pending[s] = 1'b0;
      end
      for (int s = 0; s < 4; s++) begin
        if (read_dropped[s]) begin
          if (drops_expected[s] == 0) fail($sformatf("slot %0d dropped without a release", s));
          else drops_expected[s]--;
          dropped++;
        end
      end
  endtask

  // Phases of the run
  task automatic phase(input int cycles, input int ctu_percent, input int job_percent, input int release_percent,
                       input int narrow);
    repeat (cycles) step(ctu_percent, job_percent, release_percent, narrow);
  endtask

  // A read waits at most as long as the writes keep the store busy, so every read ends once the beats stop
  task automatic drain();
    repeat (40) step(0, 0, 0, 0);
    for (int s = 0; s < 4; s++) begin
      if (read_pending[s]) fail($sformatf("read of slot %0d never ended", s));
      if (drops_expected[s] != 0) fail($sformatf("release of slot %0d dropped no read", s));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    beat_ctu = 1'b0;
    beat_data = '0;
    read_valid = 1'b0;
    read_slot = '0;
    read_size = '0;
    read_x = '0;
    read_y = '0;
    slot_released = '0;
    job_slot = '0;
    job_size = '0;
    job_x = '0;
    job_y = '0;
    for (int s = 0; s < 4; s++) begin
      read_pending[s] = 1'b0;
      drops_expected[s] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    store_reset = 1'b0;

    // every word written once
    for (int w = 0; w < 64; w++) begin
      beat_ctu = 1'b1;
      beat_data = '0;
      beat_data[106:101] = 6'(w);
      beat_data[39:0] = {$urandom, $urandom};
      @(negedge clk);
      cycle++;
      store[w] = beat_data[39:0];
      writes++;
    end
    beat_ctu = 1'b0;
    repeat (4) @(negedge clk);

    phase(20000, 50, 50, 2, 0);
    phase(20000, 90, 90, 3, 0);
    phase(20000, 97, 100, 5, 1);
    phase(20000, 100, 0, 0, 0);
    phase(20000, 70, 100, 20, 1);
    drain();

    // late-abort rounds: four JOB beats, three free cycles, CTU beats in every cycle, the four released late
    for (int round = 0; round < 20; round++) begin
      for (int n = 0; n < 4; n++) step(0, 100, 0, 0);
      repeat (3) step(0, 0, 0, 0);
      repeat (56) step(100, 0, 0, 0);
      repeat (4) step(100, 0, 100, 0);
      repeat (8) step(100, 0, 0, 0);
    end
    drain();

    // jobs that read the words written last
    repeat (200) step(0, 100, 0, 0);
    drain();

    $display("ctu_memory_tb: %0d writes, %0d reads answered, %0d dropped, %0d errors", writes, answered, dropped, errors);
    if (errors == 0 && answered > 1000 && dropped > 100) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
