// =====================================================================
// lane_score.sv
// Score scaling of the dot product
// =====================================================================

module lane_score (
  input  logic        clk,
  input  logic        rst_n,

  // signed D in carry-save form
  input  logic        dot_valid,
  input  logic [43:0] dot_sum,
  input  logic [43:0] dot_carry,

  // recoded P and shift of the key
  input  logic [7:0]  digit_one,
  input  logic [7:0]  digit_two,
  input  logic [7:0]  digit_negative,
  input  logic        top_digit,
  input  logic [6:0]  score_shift,

  output logic        score_valid,
  output logic [19:0] score
);

  localparam int DOT_W     = 44;
  localparam int PRODUCT_W = 60;
  localparam int HALF_W    = PRODUCT_W / 2;
  localparam int SCORE_W   = 20;

  // ===================================================================
  // Stage 6: dot product
  // ===================================================================

  logic             valid_6;
  logic [DOT_W-1:0] dot_6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
    end else begin
      valid_6 <= dot_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dot_valid) begin
      dot_6 <= dot_sum + dot_carry;
    end
  end

  // ===================================================================
  // Stage 7: partial products
  // ===================================================================

  // Row i is digit i times D at bit 2i, and the +1 of a negative digit
  // goes into the free bit 2i of row i+1. The top digit is never
  // negative, so row 8 needs no correction of its own.
  logic [PRODUCT_W-1:0]      dot_extended;
  logic [8:0][PRODUCT_W-1:0] row;
  logic [5:0][PRODUCT_W-1:0] rows_7a;
  logic [3:0][PRODUCT_W-1:0] rows_7;
  logic                      valid_7;
  logic [3:0][PRODUCT_W-1:0] rows_7_q;

  assign dot_extended = {{(PRODUCT_W - DOT_W){dot_6[DOT_W-1]}}, dot_6};

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic [PRODUCT_W-1:0] multiple;
    logic [PRODUCT_W-1:0] correction;

    assign multiple = digit_one[i] ? dot_extended : (digit_two[i] ? dot_extended << 1 : '0);

    if (i == 0) begin : g_first
      assign correction = '0;
    end else begin : g_next
      assign correction = PRODUCT_W'(digit_negative[i-1]) << (2 * i - 2);
    end

    assign row[i] = ((multiple ^ {PRODUCT_W{digit_negative[i]}}) << (2 * i)) | correction;
  end

  assign row[8] = ((dot_extended & {PRODUCT_W{top_digit}}) << 16) | (PRODUCT_W'(digit_negative[7]) << 14);

  for (genvar g = 0; g < 3; g++) begin : g_level_a
    lane_csa #(.WIDTH(PRODUCT_W)) u_csa (
      .a     (row[3 * g]),
      .b     (row[3 * g + 1]),
      .c     (row[3 * g + 2]),
      .sum   (rows_7a[2 * g]),
      .carry (rows_7a[2 * g + 1])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_b
    lane_csa #(.WIDTH(PRODUCT_W)) u_csa (
      .a     (rows_7a[3 * g]),
      .b     (rows_7a[3 * g + 1]),
      .c     (rows_7a[3 * g + 2]),
      .sum   (rows_7[2 * g]),
      .carry (rows_7[2 * g + 1])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_7 <= 1'b0;
    end else begin
      valid_7 <= valid_6;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_6) begin
      rows_7_q <= rows_7;
    end
  end

  // ===================================================================
  // Stage 8: product in carry-save form
  // ===================================================================

  logic [PRODUCT_W-1:0] sum_8a;
  logic [PRODUCT_W-1:0] carry_8a;
  logic [PRODUCT_W-1:0] sum_8;
  logic [PRODUCT_W-1:0] carry_8;
  logic                 valid_8;
  logic [PRODUCT_W-1:0] product_sum_8;
  logic [PRODUCT_W-1:0] product_carry_8;

  lane_csa #(.WIDTH(PRODUCT_W)) u_csa_8a (
    .a     (rows_7_q[0]),
    .b     (rows_7_q[1]),
    .c     (rows_7_q[2]),
    .sum   (sum_8a),
    .carry (carry_8a)
  );

  lane_csa #(.WIDTH(PRODUCT_W)) u_csa_8b (
    .a     (sum_8a),
    .b     (carry_8a),
    .c     (rows_7_q[3]),
    .sum   (sum_8),
    .carry (carry_8)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_8 <= 1'b0;
    end else begin
      valid_8 <= valid_7;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_7) begin
      product_sum_8   <= sum_8;
      product_carry_8 <= carry_8;
    end
  end

  // ===================================================================
  // Stage 9: carry-select halves of D * P
  // ===================================================================

  // The upper half is added for both carries from the lower half, the
  // carry-in of one riding on an extra low bit.
  logic [HALF_W:0]   low_total;
  logic [HALF_W:0]   high_total_1;
  logic              valid_9;
  logic [HALF_W-1:0] low_9;
  logic              low_carry_9;
  logic [HALF_W-1:0] high_0_9;
  logic [HALF_W-1:0] high_1_9;

  assign low_total    = (HALF_W + 1)'(product_sum_8[HALF_W-1:0]) + (HALF_W + 1)'(product_carry_8[HALF_W-1:0]);
  assign high_total_1 = {product_sum_8[PRODUCT_W-1:HALF_W], 1'b1} + {product_carry_8[PRODUCT_W-1:HALF_W], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_9 <= 1'b0;
    end else begin
      valid_9 <= valid_8;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_8) begin
      low_9       <= low_total[HALF_W-1:0];
      low_carry_9 <= low_total[HALF_W];
      high_0_9    <= product_sum_8[PRODUCT_W-1:HALF_W] + product_carry_8[PRODUCT_W-1:HALF_W];
      high_1_9    <= high_total_1[HALF_W:1];
    end
  end

  // ===================================================================
  // Stage 10: shift and saturation
  // ===================================================================

  // The product fits in 20 bits after the shift exactly when every bit
  // at or above the shift amount equals the sign.
  logic [PRODUCT_W-1:0]                product;
  logic signed [PRODUCT_W+SCORE_W-2:0] extended;
  logic signed [PRODUCT_W+SCORE_W-2:0] shifted;
  logic [PRODUCT_W-1:0]                high_mask;
  logic                                over_positive;
  logic                                over_negative;

  assign product   = {low_carry_9 ? high_1_9 : high_0_9, low_9};
  assign extended  = {product, {(SCORE_W - 1){1'b0}}};
  assign shifted   = extended >>> score_shift;
  assign high_mask = {PRODUCT_W{1'b1}} << score_shift;

  assign over_positive = !product[PRODUCT_W-1] && |(product & high_mask);
  assign over_negative = product[PRODUCT_W-1] && |(~product & high_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
    end else begin
      score_valid <= valid_9;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_9) begin
      if (over_positive) begin
        score <= {1'b0, {(SCORE_W - 1){1'b1}}};
      end else if (over_negative) begin
        score <= {1'b1, {(SCORE_W - 1){1'b0}}};
      end else begin
        score <= shifted[SCORE_W-1:0];
      end
    end
  end

endmodule
