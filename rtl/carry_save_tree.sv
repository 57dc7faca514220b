// Carry-save reduction of a set of addends to one sum row and one carry row

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 16
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REST;

  if (ROWS == 1) begin : single
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : reduce
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // full adders on every group of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      assign a = rows[3*g];
      assign b = rows[3*g+1];
      assign c = rows[3*g+2];
      assign next_rows[2*g] = a ^ b ^ c;
      assign next_rows[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    // rows left over pass to the next level
    for (genvar r = 0; r < REST; r++) begin : rest
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    carry_save_tree #(
      .ROWS  (NEXT_ROWS),
      .WIDTH (WIDTH)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
