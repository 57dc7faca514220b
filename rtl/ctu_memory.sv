// CTU store: CTU writes and reference reads on one single-port SRAM.
// The 64 words of the store (32 a side) are kept anywhere among the SRAM's
// first 128 rows, and a map gives the row of each word. A CTU write always goes to a free
// row in the cycle after its write register, so writes never wait. A read copies
// the rows of its words from the map when its job is accepted and reads them
// later, in cycles without a write, and a row that a pending read still needs
// is never reused. At most 64 rows are mapped and 16 pinned by the four reads,
// so a free row always exists among the 128.

module ctu_memory
  import mip_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         store_reset,

  input  logic         beat_ctu,
  // Only the CTU fields of the beat are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [1:0]   read_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  read_x,
  input  logic [6:0]   read_y,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [3:0]   slot_released,

  output logic         sram_chip_enable,
  output logic         sram_write_enable,
  output logic [7:0]   sram_address,
  output logic [63:0]  sram_write_data,
  // Bits 63:40 of a row are never written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ctu_result_valid,
  output logic [1:0]   ctu_result_slot,
  output logic [79:0]  ctu_result_top,
  output logic [79:0]  ctu_result_left,
  output logic [3:0]   read_dropped,

  output logic         clock_enable
);

  localparam int SLOTS = 4;
  localparam int PARTS = 4;
  localparam int WORDS = 64;
  localparam int ROWS = 128;

  // CTU write register
  // The write register and the SRAM enable have no reset, so a beat that the
  // stream port took before a core reset still reaches the SRAM and the map.
  logic        ctu_write;
  logic [5:0]  write_word;
  logic [39:0] write_samples;

  always_ff @(posedge clk) begin
    ctu_write <= beat_ctu;
  end

  always_ff @(posedge gated_clk) begin
    if (beat_ctu) begin
      write_word <= beat_data[106:101];
      write_samples <= beat_data[39:0];
    end
  end

  // Word map
  // Only the two resets together, as at power-up, map every word back to its
  // own row among rows 0 to 63, so the store keeps its contents over either
  // reset alone.
  logic [WORDS-1:0][6:0] word_row;
  logic [ROWS-1:0] mapped;
  logic [6:0]      free_row;
  logic [6:0]      old_row;

  assign old_row = word_row[write_word];

  always_ff @(posedge gated_clk) begin
    for (int w = 0; w < WORDS; w++) begin
      if (store_reset) begin
        word_row[w] <= 7'(w);
      end else if (ctu_write && write_word == 6'(w)) begin
        word_row[w] <= free_row;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      if (store_reset) begin
        mapped[r] <= r < WORDS;
      end else if (ctu_write && free_row == 7'(r)) begin
        mapped[r] <= 1'b1;
      end else if (ctu_write && old_row == 7'(r)) begin
        mapped[r] <= 1'b0;
      end
    end
  end

  // Pending reads, one a slot
  // Parts are top word 0, top word 1, left word 0 and left word 1. A part is
  // unread from the job's acceptance until its SRAM access is issued, and its
  // row stays pinned while it is unread.
  logic [SLOTS-1:0] pending;
  logic [SLOTS-1:0] epoch;
  logic [SLOTS-1:0][PARTS-1:0] unread;
  logic [SLOTS-1:0][PARTS-1:0][6:0] part_row;
  logic [SLOTS-1:0][SLOTS-1:0] older;

  logic [PARTS-1:0] read_parts;
  logic [5:0]       read_word [PARTS];
  logic             top_needed;
  logic             wide;
  logic             tall;

  assign top_needed = read_y != 7'd0;
  assign wide = size_width(read_size) == 4'd8;
  assign tall = size_height(read_size) == 4'd8;
  assign read_parts = {tall, 1'b1, top_needed && wide, top_needed};
  assign read_word[0] = {1'b0, read_x[6:2]};
  assign read_word[1] = {1'b0, read_x[6:2] + 5'd1};
  assign read_word[2] = {1'b1, read_y[6:2]};
  assign read_word[3] = {1'b1, read_y[6:2] + 5'd1};

  // Service, oldest read first
  logic             serve;
  logic [1:0]       serve_slot;
  logic [1:0]       serve_part;
  logic             serve_last;
  logic [SLOTS-1:0] waiting;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      waiting[s] = pending[s] && unread[s] != '0;
    end
  end

  always_comb begin
    serve_slot = 2'd0;
    for (int s = 0; s < SLOTS; s++) begin
      if (waiting[s] && (older[s] & waiting) == '0) begin
        serve_slot = 2'(s);
      end
    end
  end

  always_comb begin
    serve_part = 2'd3;
    for (int p = PARTS - 1; p >= 0; p--) begin
      if (unread[serve_slot][p]) begin
        serve_part = 2'(p);
      end
    end
  end

  assign serve = !ctu_write && waiting != '0;
  assign serve_last = (unread[serve_slot] & ~(4'd1 << serve_part)) == '0;

  // The result of a read leaves at the capture of its last part. A release of
  // the slot before then drops the read instead, so each read gets exactly one
  // of the two.
  // Each read of a slot flips the slot's epoch, so that a word still in flight
  // from a dropped read never completes the slot's next read.
  logic       capture_valid;
  logic       capture_last;
  logic       capture_epoch;
  logic [1:0] capture_part;
  logic [1:0] capture_slot;
  logic       answer;

  assign answer = capture_valid && capture_last && pending[capture_slot] && capture_epoch == epoch[capture_slot]
                  && !slot_released[capture_slot];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        pending[s] <= 1'b0;
        epoch[s] <= 1'b0;
        unread[s] <= '0;
        read_dropped[s] <= 1'b0;
      end else begin
        read_dropped[s] <= pending[s] && slot_released[s];
        if (read_valid && read_slot == 2'(s)) begin
          pending[s] <= 1'b1;
          epoch[s] <= !epoch[s];
          unread[s] <= read_parts;
        end else if (slot_released[s] || (answer && capture_slot == 2'(s))) begin
          pending[s] <= 1'b0;
          unread[s] <= '0;
        end else if (serve && serve_slot == 2'(s)) begin
          unread[s][serve_part] <= 1'b0;
        end
      end
    end
  end

  // A new read is younger than every other
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        older[s] <= '0;
      end else if (read_valid && read_slot == 2'(s)) begin
        older[s] <= '1;
        older[s][s] <= 1'b0;
      end else if (read_valid) begin
        older[s][read_slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      for (int p = 0; p < PARTS; p++) begin
        part_row[read_slot][p] <= word_row[read_word[p]];
      end
    end
  end

  // Row allocation
  // The next free row is found a cycle ahead. It stays free, because only a
  // write maps a row and a new read pins only mapped rows.
  logic [ROWS-1:0] pinned;
  logic [ROWS-1:0] available;
  logic [6:0]      first_available;
  logic            any_available;

  always_comb begin
    pinned = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int p = 0; p < PARTS; p++) begin
        if (unread[s][p]) begin
          pinned[part_row[s][p]] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    available = ~mapped & ~pinned;
    if (ctu_write) begin
      available[free_row] = 1'b0;
    end
  end

  // Lowest available row, by groups of 16
  logic [7:0]  group_available;
  logic [2:0]  first_group;
  logic [15:0] group_rows;
  logic [3:0]  first_in_group;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_available[g] = available[16*g +: 16] != '0;
    end
  end

  always_comb begin
    first_group = 3'd0;
    for (int g = 7; g >= 0; g--) begin
      if (group_available[g]) begin
        first_group = 3'(g);
      end
    end
  end

  assign group_rows = available[16*first_group +: 16];

  always_comb begin
    first_in_group = 4'd0;
    for (int r = 15; r >= 0; r--) begin
      if (group_rows[r]) begin
        first_in_group = 4'(r);
      end
    end
  end

  assign any_available = group_available != '0;
  assign first_available = {first_group, first_in_group};

  always_ff @(posedge clk) begin
    free_row <= first_available;
  end

  // SRAM access
  // The SRAM inputs are registered, so a read word comes back two cycles
  // after its service cycle.
  logic       access_read;
  logic       access_last;
  logic       access_epoch;
  logic [1:0] access_part;
  logic [1:0] access_slot;

  always_ff @(posedge clk) begin
    sram_chip_enable <= ctu_write || serve;
  end

  always_ff @(posedge gated_clk) begin
    sram_write_enable <= ctu_write;
    sram_address <= {1'b0, ctu_write ? free_row : part_row[serve_slot][serve_part]};
    sram_write_data <= {24'd0, write_samples};
  end

  // Read capture
  always_ff @(posedge clk) begin
    if (rst) begin
      access_read <= 1'b0;
      capture_valid <= 1'b0;
      ctu_result_valid <= 1'b0;
    end else begin
      access_read <= serve;
      capture_valid <= access_read;
      ctu_result_valid <= answer;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (serve) begin
      access_last <= serve_last;
      access_epoch <= epoch[serve_slot];
      access_part <= serve_part;
      access_slot <= serve_slot;
    end
    if (access_read) begin
      capture_last <= access_last;
      capture_epoch <= access_epoch;
      capture_part <= access_part;
      capture_slot <= access_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      case (capture_part)
        2'd0: ctu_result_top[39:0] <= sram_read_data[39:0];
        2'd1: ctu_result_top[79:40] <= sram_read_data[39:0];
        2'd2: ctu_result_left[39:0] <= sram_read_data[39:0];
        default: ctu_result_left[79:40] <= sram_read_data[39:0];
      endcase
    end
    if (answer) begin
      ctu_result_slot <= capture_slot;
    end
  end

  assign clock_enable = beat_ctu || ctu_write || read_valid || waiting != '0 || access_read || capture_valid;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_valid && ctu_write));
      assert (any_available);
      assert (!(read_valid && pending[read_slot] && !slot_released[read_slot]));
    end
  end

endmodule
