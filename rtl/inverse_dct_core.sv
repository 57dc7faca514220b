// One-dimensional inverse DCT-II of a line of eight or four values.
// The first stage reduces the constant products of the odd sums and of the two even
// partial sums to carry-save form, the second forms the odd sums and the four even sums,
// and the third combines them, rounds and shifts. A line of four is placed on the even
// inputs with the odd inputs at zero, so its four results appear as outputs 0 to 3.

module inverse_dct_core #(
  parameter int INPUT_WIDTH = 16,
  parameter int SHIFT = 7,
  parameter bit CLIP = 1'b1,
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

  localparam int SUM_WIDTH = INPUT_WIDTH + 11;

  // Trees 0 to 3 give the odd sums, 4 and 5 the odd-even parts and 6 and 7 the even-even parts
  localparam int TREE_INPUT [8][4] = '{
    '{1, 3, 5, 7},
    '{1, 3, 5, 7},
    '{1, 3, 5, 7},
    '{1, 3, 5, 7},
    '{2, 6, 0, 0},
    '{2, 6, 0, 0},
    '{0, 4, 0, 0},
    '{0, 4, 0, 0}
  };

  localparam int TREE_COEFFICIENT [8][4] = '{
    '{89,  75,  50,  18},
    '{75, -18, -89, -50},
    '{50, -89,  18,  75},
    '{18, -50,  75, -89},
    '{83,  36,   0,   0},
    '{36, -83,   0,   0},
    '{64,  64,   0,   0},
    '{64, -64,   0,   0}
  };

  function automatic int negative_bits(input logic [2:0] tree);
    int count;
    count = 0;
    for (int i = 0; i < 4; i++) begin
      if (TREE_COEFFICIENT[tree][i] < 0) begin
        count += $countones(-TREE_COEFFICIENT[tree][i]);
      end
    end
    return count;
  endfunction

  // input placement
  logic signed [INPUT_WIDTH-1:0] placed [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (line_eight) begin
        placed[i] = $signed(line_data[i]);
      end else if (i % 2 == 0) begin
        placed[i] = $signed(line_data[i/2]);
      end else begin
        placed[i] = '0;
      end
    end
  end

  // products in carry-save form
  logic                 product_valid;
  logic [TAG_WIDTH-1:0] product_tag;
  logic [SUM_WIDTH-1:0] product_sum [8];
  logic [SUM_WIDTH-1:0] product_carry [8];

  for (genvar t = 0; t < 8; t++) begin : tree_terms
    logic [27:0][SUM_WIDTH-1:0] terms;
    logic [SUM_WIDTH-1:0]       tree_sum;
    logic [SUM_WIDTH-1:0]       tree_carry;

    always_comb begin
      for (int i = 0; i < 4; i++) begin
        logic [SUM_WIDTH-1:0] value;
        int coefficient;
        int magnitude;
        value = SUM_WIDTH'(placed[TREE_INPUT[t][i]]);
        coefficient = TREE_COEFFICIENT[t][i];
        magnitude = coefficient < 0 ? -coefficient : coefficient;
        for (int b = 0; b < 7; b++) begin
          if (magnitude[b]) begin
            terms[7*i+b] = coefficient < 0 ? ~(value << b) : value << b;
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
      if (line_valid) begin
        product_sum[t] <= tree_sum;
        product_carry[t] <= tree_carry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= line_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (line_valid) begin
      product_tag <= line_tag;
    end
  end

  // odd and even sums
  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [SUM_WIDTH-1:0] odd_sum [4];
  logic [SUM_WIDTH-1:0] even_sum [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  // Even sum k adds odd-even part 0 for k = 0 and 3 and part 1 for k = 1 and 2, subtracted for k >= 2
  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      partial_tag <= product_tag;
      for (int k = 0; k < 4; k++) begin
        odd_sum[k] <= product_sum[k] + product_carry[k] + SUM_WIDTH'(negative_bits(3'(k)));
      end
      even_sum[0] <= product_sum[6] + product_carry[6] + product_sum[4] + product_carry[4]
                     + SUM_WIDTH'(negative_bits(3'd6) + negative_bits(3'd4));
      even_sum[1] <= product_sum[7] + product_carry[7] + product_sum[5] + product_carry[5]
                     + SUM_WIDTH'(negative_bits(3'd7) + negative_bits(3'd5));
      even_sum[2] <= product_sum[7] + product_carry[7] + ~product_sum[5] + ~product_carry[5]
                     + SUM_WIDTH'(negative_bits(3'd7) - negative_bits(3'd5) + 2);
      even_sum[3] <= product_sum[6] + product_carry[6] + ~product_sum[4] + ~product_carry[4]
                     + SUM_WIDTH'(negative_bits(3'd6) - negative_bits(3'd4) + 2);
    end
  end

  // combine, round, shift and clip
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [SUM_WIDTH-1:0] upper;
      logic [SUM_WIDTH-1:0] lower;
      upper = even_sum[k] + odd_sum[k] + SUM_WIDTH'(1 << (SHIFT - 1));
      lower = even_sum[k] + ~odd_sum[k] + SUM_WIDTH'((1 << (SHIFT - 1)) + 1);
      result_data[k] = limit($signed(upper) >>> SHIFT);
      result_data[7-k] = limit($signed(lower) >>> SHIFT);
    end
  end

  function automatic logic [15:0] limit(input logic signed [SUM_WIDTH-1:0] value);
    if (CLIP && value > 32767) begin
      return 16'h7fff;
    end else if (CLIP && value < -32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  assign result_valid = partial_valid;
  assign result_tag = partial_tag;
  assign busy = line_valid | product_valid | partial_valid;

endmodule
