// CTU store: CTU writes and reference reads through one ordered queue.
// Every CTU write and every reference read takes one entry, in stream order,
// so a read sees exactly the writes ahead of its JOB beat. A CTU write waits
// one cycle in a register before it is queued, as the read does in the
// intake, so at most one entry comes in a cycle. The head entry uses
// the single-port SRAM: a write in one cycle, a read in one cycle for each
// four-sample word it needs, top words first, then left words. A read whose
// slot is released while it waits or runs is voided and leaves the head in
// its next cycle with no SRAM access.

module ctu_memory
  import mip_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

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
  // Bits 63:40 of a word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  sram_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         ctu_result_valid,
  output logic [1:0]   ctu_result_slot,
  output logic [79:0]  ctu_result_top,
  output logic [79:0]  ctu_result_left,

  output logic         status_neighbour_overflow,
  output logic         clock_enable
);

  localparam int DEPTH = 16;

  // Queue entry
  typedef struct packed {
    logic        read;
    logic        side;
    logic [4:0]  word;
    logic [39:0] samples;
  } write_entry_t;

  typedef struct packed {
    logic [1:0]  slot;
    logic        wide;
    logic        tall;
    logic        top_needed;
    logic [4:0]  top_word;
    logic [4:0]  left_word;
  } read_fields_t;

  write_entry_t entries [DEPTH];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic [DEPTH-1:0] read_select;
  logic [4:0]   count;
  logic         full;
  logic         empty;
  logic         push;
  logic         pop;
  write_entry_t push_entry;

  // CTU write register
  logic        ctu_write;
  logic        write_side;
  logic [4:0]  write_word;
  logic [39:0] write_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctu_write <= 1'b0;
    end else begin
      ctu_write <= beat_ctu;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_ctu) begin
      write_side <= beat_data[106];
      write_word <= beat_data[105:101];
      write_samples <= beat_data[39:0];
    end
  end

  assign full = count == 5'(DEPTH);
  assign empty = count == 5'd0;
  assign push = (ctu_write || read_valid) && !full;

  // Under the SoC's rule for late aborts the queue holds at most 14 entries
  // (three for each held job's read, one for a read cut short and one pushed
  // before the head starts), so this never fires.
  assign status_neighbour_overflow = ctu_write && full;

  // Entry formation
  read_fields_t read_entry;

  always_comb begin
    read_entry.slot = read_slot;
    read_entry.wide = size_width(read_size) == 4'd8;
    read_entry.tall = size_height(read_size) == 4'd8;
    read_entry.top_needed = read_y != 7'd0;
    read_entry.top_word = read_x[6:2];
    read_entry.left_word = read_y[6:2];
  end

  always_comb begin
    if (read_valid) begin
      push_entry.read = 1'b1;
      push_entry.side = 1'b0;
      push_entry.word = 5'd0;
      push_entry.samples = {25'd0, read_entry};
    end else begin
      push_entry.read = 1'b0;
      push_entry.side = write_side;
      push_entry.word = write_word;
      push_entry.samples = write_samples;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entries[write_pointer] <= push_entry;
    end
  end

  // Voided reads
  // A release pulse marks the queued reads of its slot. The released job's
  // read is pushed before the pulse and a new job's read of the slot after it,
  // so the entry pushed in the cycle of the pulse is left unmarked.
  logic [DEPTH-1:0] voided;

  logic [DEPTH-1:0] released_reads;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      write_entry_t queued;
      read_fields_t fields;
      queued = entries[e];
      fields = read_fields_t'(queued.samples[14:0]);
      released_reads[e] = queued.read && slot_released[fields.slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (rst) begin
        voided[e] <= 1'b0;
      end else if (push && write_pointer == 4'(e)) begin
        voided[e] <= 1'b0;
      end else if (released_reads[e]) begin
        voided[e] <= 1'b1;
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      read_select <= DEPTH'(1);
      count <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (push && !pop) begin
        count <= count + 5'd1;
      end else if (pop && !push) begin
        count <= count - 5'd1;
      end
    end
  end

  // Head decode
  write_entry_t head;
  read_fields_t head_read;
  logic         read_active;
  logic         head_voided;
  logic [1:0]   part_register;
  logic [1:0]   part;
  logic [1:0]   part_next;
  logic         part_last;
  logic [4:0]   word;

  // The head is picked with a one-hot copy of the read pointer, which keeps
  // the pointer's fanout off the SRAM path.
  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++)
      head |= entries[e] & {$bits(write_entry_t){read_select[e]}};
  end
  assign head_read = read_fields_t'(head.samples[14:0]);

  assign head_voided = |(voided & read_select);

  // Parts are top word 0, top word 1, left word 0 and left word 1
  always_comb begin
    if (read_active) begin
      part = part_register;
    end else begin
      part = head_read.top_needed ? 2'd0 : 2'd2;
    end
  end

  assign part_last = part[1] && (part[0] || !head_read.tall);
  assign part_next = part == 2'd0 && head_read.wide ? 2'd1 : part + 2'd1 + {1'b0, part == 2'd0};
  assign word = (part[1] ? head_read.left_word : head_read.top_word) + {4'd0, part[0]};
  assign pop = !empty && (!head.read || part_last || head_voided);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      part_register <= 2'd0;
    end else if (!empty && head.read) begin
      read_active <= !part_last && !head_voided;
      part_register <= part_next;
    end
  end

  // SRAM access
  // The SRAM inputs are registered, so a read word comes back two cycles
  // after its head cycle and the capture fields follow one stage behind.
  logic       access_read;
  logic       access_voided;
  logic       access_last;
  logic [1:0] access_part;
  logic [1:0] access_slot;

  always_ff @(posedge clk) begin
    if (rst)
      sram_chip_enable <= 1'b0;
    else
      sram_chip_enable <= !empty && !head_voided;
  end

  always_ff @(posedge gated_clk) begin
    sram_write_enable <= !head.read;
    sram_address <= head.read ? {2'b00, part[1], word} : {2'b00, head.side, head.word};
    sram_write_data <= {24'd0, head.samples};
  end

  // Read capture
  // A voided read still gives a result with its slot number, and no samples
  // are loaded. The intake counts it as an answer to its slot's read and never
  // uses it, because the slot's job has ended or a newer read is outstanding.
  logic       capture_valid;
  logic       capture_voided;
  logic       capture_last;
  logic [1:0] capture_part;
  logic [1:0] capture_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_read <= 1'b0;
      capture_valid <= 1'b0;
      ctu_result_valid <= 1'b0;
    end else begin
      access_read <= !empty && head.read;
      capture_valid <= access_read;
      ctu_result_valid <= capture_valid && capture_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!empty && head.read) begin
      access_voided <= head_voided;
      access_last <= part_last || head_voided;
      access_part <= part;
      access_slot <= head_read.slot;
    end
    if (access_read) begin
      capture_voided <= access_voided;
      capture_last <= access_last;
      capture_part <= access_part;
      capture_slot <= access_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (capture_valid && !capture_voided) begin
      case (capture_part)
        2'd0: ctu_result_top[39:0] <= sram_read_data[39:0];
        2'd1: ctu_result_top[79:40] <= sram_read_data[39:0];
        2'd2: ctu_result_left[39:0] <= sram_read_data[39:0];
        default: ctu_result_left[79:40] <= sram_read_data[39:0];
      endcase
    end
    if (capture_valid && capture_last) begin
      ctu_result_slot <= capture_slot;
    end
  end

  assign clock_enable = beat_ctu || ctu_write || read_valid || !empty || access_read || capture_valid;

  // A read that found the queue full would be lost and leave its job waiting
  // until it is aborted. Only a stream that breaks the SoC's rule for late
  // aborts can get there.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_valid && full));
      assert (!(read_valid && ctu_write));
    end
  end

endmodule
