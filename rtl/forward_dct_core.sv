// One-dimensional forward DCT-II of a line of eight or four values.
// The first stage folds the line into even and odd halves. The second reduces the shifted
// terms of each output's constant products to carry-save form, and the third adds, rounds
// and shifts. A line of four uses the even half alone, with the upper inputs forced to zero.

module forward_dct_core #(
  parameter int INPUT_WIDTH = 11,
  parameter int SHIFT_BASE = 1,
  parameter int TAG_WIDTH = 3
) (
  input  logic                        clk,
  input  logic                        gated_clk,
  input  logic                        rst,

  input  logic                        line_valid,
  input  logic                        line_eight,
  input  logic [TAG_WIDTH-1:0]        line_tag,
  input  logic [7:0][INPUT_WIDTH-1:0] line_data,

  output logic                        busy,
  output logic                        result_valid,
  output logic [TAG_WIDTH-1:0]        result_tag,
  output logic [7:0][15:0]            result_data
);

  localparam int FOLD_WIDTH = INPUT_WIDTH + 1;
  localparam int SUM_WIDTH = INPUT_WIDTH + 11;

  // Output k takes the even half for even k and the odd half for odd k
  localparam int MATRIX [8][4] = '{
    '{64,  64,  64,  64},
    '{89,  75,  50,  18},
    '{83,  36, -36, -83},
    '{75, -18, -89, -50},
    '{64, -64, -64,  64},
    '{50, -89,  18,  75},
    '{36, -83,  83, -36},
    '{18, -50,  75, -89}
  };

  // A negative term is added as its complement, so each output needs one more per such term
  function automatic int negative_bits(input logic [2:0] k);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (MATRIX[k][i] < 0) begin
        count += $countones(-MATRIX[k][i]);
      end
    end
    return count;
  endfunction

  // fold
  logic                                fold_valid;
  logic                                fold_eight;
  logic [TAG_WIDTH-1:0]                fold_tag;
  logic signed [FOLD_WIDTH-1:0]        even_half [4];
  logic signed [FOLD_WIDTH-1:0]        odd_half [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= line_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (line_valid) begin
      fold_eight <= line_eight;
      fold_tag <= line_tag;
      for (int i = 0; i < 4; i++) begin
        logic signed [FOLD_WIDTH-1:0] low;
        logic signed [FOLD_WIDTH-1:0] high;
        low = FOLD_WIDTH'($signed(line_data[i]));
        high = line_eight ? FOLD_WIDTH'($signed(line_data[7-i])) : '0;
        even_half[i] <= low + high;
        odd_half[i] <= low - high;
      end
    end
  end

  // products in carry-save form
  logic                                product_valid;
  logic                                product_eight;
  logic [TAG_WIDTH-1:0]                product_tag;
  logic [SUM_WIDTH-1:0]                product_sum [8];
  logic [SUM_WIDTH-1:0]                product_carry [8];

  for (genvar k = 0; k < 8; k++) begin : output_terms
    logic [27:0][SUM_WIDTH-1:0] terms;
    logic [SUM_WIDTH-1:0]       tree_sum;
    logic [SUM_WIDTH-1:0]       tree_carry;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        logic [SUM_WIDTH-1:0] value;
        int magnitude;
        value = SUM_WIDTH'((k % 2 == 1) ? odd_half[i] : even_half[i]);
        magnitude = MATRIX[k][i] < 0 ? -MATRIX[k][i] : MATRIX[k][i];
        for (int b = 0; b < 7; b++) begin
          if (magnitude[b]) begin
            terms[7*i+b] = MATRIX[k][i] < 0 ? ~(value << b) : value << b;
          end else begin
            terms[7*i+b] = '0;
          end
        end
      end
    end

    carry_save_tree #(
      .ROWS  (28),
      .WIDTH (SUM_WIDTH)
    ) u_tree (
      .rows  (terms),
      .sum   (tree_sum),
      .carry (tree_carry)
    );

    always_ff @(posedge gated_clk) begin
      if (fold_valid) begin
        product_sum[k] <= tree_sum;
        product_carry[k] <= tree_carry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= fold_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fold_valid) begin
      product_eight <= fold_eight;
      product_tag <= fold_tag;
    end
  end

  // add, round and shift
  logic signed [SUM_WIDTH-1:0] rounded [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [SUM_WIDTH-1:0] constant_term;
      logic [SUM_WIDTH-1:0] total;
      if (product_eight) begin
        constant_term = SUM_WIDTH'((1 << (SHIFT_BASE + 2)) + negative_bits(3'(k)));
        total = product_sum[k] + product_carry[k] + constant_term;
        rounded[k] = $signed(total) >>> (SHIFT_BASE + 3);
      end else begin
        constant_term = SUM_WIDTH'((1 << (SHIFT_BASE + 1)) + negative_bits(3'(k)));
        total = product_sum[k] + product_carry[k] + constant_term;
        rounded[k] = $signed(total) >>> (SHIFT_BASE + 2);
      end
    end
  end

  // A four-point line takes the even outputs 0, 2, 4 and 6 as its coefficients 0 to 3
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (product_eight || k >= 4) begin
        result_data[k] = rounded[k][15:0];
      end else begin
        result_data[k] = rounded[2*k][15:0];
      end
    end
  end

  assign result_valid = product_valid;
  assign result_tag = product_tag;
  assign busy = line_valid | fold_valid | product_valid;

endmodule
