// Line store: LINE writes and the top-reference read over both banks.
// Group g sits in bank g mod 2 at address g / 2. A read at column x fetches the
// group holding x from its bank and the next group from the other bank in the
// same cycle, then picks the eight samples from x onward. A LINE write waits
// one cycle in a register, as the reference read waits in the intake, so a
// cycle carries either a LINE write or a JOB read, never both, and both keep
// stream order.

module line_memory
  import mip_pkg::*;
(
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,

  input  logic         beat_line,
  // Only the LINE fields of the beat are used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [111:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         read_valid,
  input  logic [1:0]   read_slot,
  input  logic [1:0]   read_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  read_x,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]   read_y,

  output logic         bank0_chip_enable,
  output logic         bank0_write_enable,
  output logic [7:0]   bank0_address,
  output logic [127:0] bank0_write_data,
  // Bits 127:80 of a word are never written
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] bank0_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         bank1_chip_enable,
  output logic         bank1_write_enable,
  output logic [7:0]   bank1_address,
  output logic [127:0] bank1_write_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] bank1_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         line_result_valid,
  output logic [1:0]   line_result_slot,
  output logic [79:0]  line_result_top,

  output logic         clock_enable
);

  logic [8:0] read_group;
  logic [7:0] read_address_next;
  logic       read_second_group;
  logic       read_bank0;
  logic       read_bank1;

  // LINE write register
  logic        line_write;
  logic [8:0]  write_group;
  logic [79:0] write_samples;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_write <= 1'b0;
    end else begin
      line_write <= beat_line;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_line) begin
      write_group <= beat_data[106:98];
      write_samples <= beat_data[79:0];
    end
  end

  // Address and enables
  assign read_group = read_x[11:3];
  assign read_address_next = read_group[8:1] + 8'd1;

  // The second group is fetched only by an 8-wide run that starts mid-group.
  // The line store is needed only in the top CTU row.
  assign read_second_group = size_width(read_size) == 4'd8 && read_x[2];
  assign read_bank0 = read_valid && read_y == 7'd0 && (!read_group[0] || read_second_group);
  assign read_bank1 = read_valid && read_y == 7'd0 && (read_group[0] || read_second_group);

  assign bank0_chip_enable = (line_write && !write_group[0]) || read_bank0;
  assign bank1_chip_enable = (line_write && write_group[0]) || read_bank1;
  assign bank0_write_enable = line_write;
  assign bank1_write_enable = line_write;

  always_comb begin
    if (line_write) begin
      bank0_address = write_group[8:1];
      bank1_address = write_group[8:1];
    end else begin
      bank0_address = read_group[0] ? read_address_next : read_group[8:1];
      bank1_address = read_group[8:1];
    end
  end

  assign bank0_write_data = {48'd0, write_samples};
  assign bank1_write_data = {48'd0, write_samples};

  // Read pipeline
  logic       fetch_valid;
  logic [1:0] fetch_slot;
  logic       fetch_odd_group;
  logic       fetch_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      line_result_valid <= 1'b0;
    end else begin
      fetch_valid <= read_valid;
      line_result_valid <= fetch_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_valid) begin
      fetch_slot <= read_slot;
      fetch_odd_group <= read_group[0];
      fetch_half <= read_x[2];
    end
  end

  // Sample select
  logic [79:0]  first_group;
  logic [39:0]  second_group;
  logic [119:0] both_groups;

  assign first_group = fetch_odd_group ? bank1_read_data[79:0] : bank0_read_data[79:0];
  assign second_group = fetch_odd_group ? bank0_read_data[39:0] : bank1_read_data[39:0];
  assign both_groups = {second_group, first_group};

  always_ff @(posedge gated_clk) begin
    if (fetch_valid) begin
      line_result_slot <= fetch_slot;
      line_result_top <= fetch_half ? both_groups[119:40] : both_groups[79:0];
    end
  end

  assign clock_enable = beat_line || read_valid || fetch_valid;

endmodule
