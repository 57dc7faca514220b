// Eight-by-eight transpose store whose write and read directions swap at every block.
// A block written as rows is read as columns, and the next block is written into the
// columns as they are read, so one array serves back-to-back blocks. The writer must
// write line i of a block no earlier than the reader takes line i of the block before.

module transpose_buffer #(
  parameter int WIDTH = 16
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst,

  input  logic                  write_valid,
  input  logic [2:0]            write_line,
  input  logic [7:0][WIDTH-1:0] write_data,
  input  logic                  write_block_end,

  input  logic [2:0]            read_line,
  input  logic                  read_block_end,
  output logic [7:0][WIDTH-1:0] read_data
);

  logic write_across;
  logic read_across;
  logic [WIDTH-1:0] entry [8][8];

  // direction flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_across <= 1'b0;
      read_across <= 1'b0;
    end else begin
      if (write_block_end) begin
        write_across <= !write_across;
      end
      if (read_block_end) begin
        read_across <= !read_across;
      end
    end
  end

  // Entry [r][c] holds element c of line r when written along, element r of line c across
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < 8; c++) begin
        if (write_valid && !write_across && write_line == 3'(r)) begin
          entry[r][c] <= write_data[c];
        end else if (write_valid && write_across && write_line == 3'(c)) begin
          entry[r][c] <= write_data[r];
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      read_data[e] = read_across ? entry[read_line][e] : entry[e][read_line];
    end
  end

endmodule
