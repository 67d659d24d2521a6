// =====================================================================
// lane_dot.sv
// Signed FP8 dot product of query and key slices
// =====================================================================

module lane_dot
  import attn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // key slice in the input register
  input  logic                      key_valid,
  input  logic [$clog2(SLICES)-1:0] key_index,
  input  logic [8*LANE_W-1:0]       key_data,
  input  logic                      side_negative,
  input  logic [8*LANE_W-1:0]       query_word,
  input  logic                      query_negative,

  // sign(query scale) * sign(key scale) * D in carry-save form
  output logic                      dot_valid,
  output logic [43:0]               dot_sum,
  output logic [43:0]               dot_carry
);

  localparam int INDEX_W = $clog2(SLICES);
  localparam int DOT_W   = 44;

  // ===================================================================
  // Stage 1: query word and signs
  // ===================================================================

  // Both scale signs are folded into the terms. The key scale arrives with
  // slice 1, so slices 1 to 15 carry its sign, and slice 1 negates the
  // slice 0 sum already accumulated.
  logic                key_negative;
  logic                slice_negative;
  logic                valid_1;
  logic                first_1;
  logic                last_1;
  logic                flip_1;
  logic                negative_1;
  logic [8*LANE_W-1:0] query_1;
  logic [8*LANE_W-1:0] key_1;

  always_ff @(posedge clk) begin
    if (key_valid && key_index == INDEX_W'(1)) begin
      key_negative <= side_negative;
    end
  end

  always_comb begin
    if (key_index == INDEX_W'(0)) begin
      slice_negative = query_negative;
    end else if (key_index == INDEX_W'(1)) begin
      slice_negative = query_negative ^ side_negative;
    end else begin
      slice_negative = query_negative ^ key_negative;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= key_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid) begin
      first_1    <= key_index == INDEX_W'(0);
      last_1     <= key_index == INDEX_W'(SLICES - 1);
      flip_1     <= key_index == INDEX_W'(1) && side_negative;
      negative_1 <= slice_negative;
      query_1    <= query_word;
      key_1      <= key_data;
    end
  end

  // ===================================================================
  // Stage 2: decode and products
  // ===================================================================

  logic [LANE_W-1:0][7:0] product;
  logic [LANE_W-1:0][4:0] shift;
  logic [LANE_W-1:0]      negative;
  logic                   valid_2;
  logic                   first_2;
  logic                   last_2;
  logic                   flip_2;
  logic [LANE_W-1:0][7:0] product_2;
  logic [LANE_W-1:0][4:0] shift_2;
  logic [LANE_W-1:0]      negative_2;

  for (genvar j = 0; j < LANE_W; j++) begin : g_product
    logic [7:0] q_code;
    logic [7:0] k_code;
    logic       q_normal;
    logic       k_normal;
    logic [3:0] q_mantissa;
    logic [3:0] k_mantissa;
    logic [3:0] q_exponent;
    logic [3:0] k_exponent;

    assign q_code     = query_1[8*j+7:8*j];
    assign k_code     = key_1[8*j+7:8*j];
    assign q_normal   = |q_code[6:3];
    assign k_normal   = |k_code[6:3];
    assign q_mantissa = {q_normal, q_code[2:0]};
    assign k_mantissa = {k_normal, k_code[2:0]};
    assign q_exponent = q_normal ? q_code[6:3] : 4'd1;
    assign k_exponent = k_normal ? k_code[6:3] : 4'd1;

    assign product[j]  = q_mantissa * k_mantissa;
    assign shift[j]    = 5'(q_exponent) + 5'(k_exponent) - 5'd2;
    assign negative[j] = q_code[7] ^ k_code[7] ^ negative_1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      first_2    <= first_1;
      last_2     <= last_1;
      flip_2     <= flip_1;
      product_2  <= product;
      shift_2    <= shift;
      negative_2 <= negative;
    end
  end

  // ===================================================================
  // Stage 3: signed terms, first compression
  // ===================================================================

  // Negative terms are inverted here and the missing ones are added as a
  // count, which is the ninth row of the tree.
  logic [LANE_W-1:0][DOT_W-1:0] term;
  logic [3:0]                   negative_count;
  logic [5:0][DOT_W-1:0]        rows_3;
  logic                         valid_3;
  logic                         first_3;
  logic                         last_3;
  logic                         flip_3;
  logic [5:0][DOT_W-1:0]        rows_3_q;

  for (genvar j = 0; j < LANE_W; j++) begin : g_term
    logic [DOT_W-1:0] magnitude;

    assign magnitude = DOT_W'(product_2[j]) << shift_2[j];
    assign term[j]   = magnitude ^ {DOT_W{negative_2[j]}};
  end

  always_comb begin
    negative_count = 4'd0;
    for (int j = 0; j < LANE_W; j++) begin
      negative_count = negative_count + 4'(negative_2[j]);
    end
  end

  lane_csa #(.WIDTH(DOT_W)) u_csa_3a (
    .a     (term[0]),
    .b     (term[1]),
    .c     (term[2]),
    .sum   (rows_3[0]),
    .carry (rows_3[1])
  );

  lane_csa #(.WIDTH(DOT_W)) u_csa_3b (
    .a     (term[3]),
    .b     (term[4]),
    .c     (term[5]),
    .sum   (rows_3[2]),
    .carry (rows_3[3])
  );

  lane_csa #(.WIDTH(DOT_W)) u_csa_3c (
    .a     (term[6]),
    .b     (term[7]),
    .c     (DOT_W'(negative_count)),
    .sum   (rows_3[4]),
    .carry (rows_3[5])
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      first_3  <= first_2;
      last_3   <= last_2;
      flip_3   <= flip_2;
      rows_3_q <= rows_3;
    end
  end

  // ===================================================================
  // Stage 4: slice sum in carry-save form
  // ===================================================================

  logic [DOT_W-1:0] sum_4a;
  logic [DOT_W-1:0] carry_4a;
  logic [DOT_W-1:0] sum_4b;
  logic [DOT_W-1:0] carry_4b;
  logic [DOT_W-1:0] sum_4c;
  logic [DOT_W-1:0] carry_4c;
  logic [DOT_W-1:0] sum_4;
  logic [DOT_W-1:0] carry_4;
  logic             valid_4;
  logic             first_4;
  logic             last_4;
  logic             flip_4;
  logic [DOT_W-1:0] slice_sum_4;
  logic [DOT_W-1:0] slice_carry_4;

  lane_csa #(.WIDTH(DOT_W)) u_csa_4a (
    .a     (rows_3_q[0]),
    .b     (rows_3_q[1]),
    .c     (rows_3_q[2]),
    .sum   (sum_4a),
    .carry (carry_4a)
  );

  lane_csa #(.WIDTH(DOT_W)) u_csa_4b (
    .a     (rows_3_q[3]),
    .b     (rows_3_q[4]),
    .c     (rows_3_q[5]),
    .sum   (sum_4b),
    .carry (carry_4b)
  );

  lane_csa #(.WIDTH(DOT_W)) u_csa_4c (
    .a     (sum_4a),
    .b     (carry_4a),
    .c     (sum_4b),
    .sum   (sum_4c),
    .carry (carry_4c)
  );

  lane_csa #(.WIDTH(DOT_W)) u_csa_4d (
    .a     (sum_4c),
    .b     (carry_4c),
    .c     (carry_4b),
    .sum   (sum_4),
    .carry (carry_4)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      first_4       <= first_3;
      last_4        <= last_3;
      flip_4        <= flip_3;
      slice_sum_4   <= sum_4;
      slice_carry_4 <= carry_4;
    end
  end

  // ===================================================================
  // Stage 5: key accumulation over the slices
  // ===================================================================

  // Slice 0 starts a new key. A negative key scale turns the slice 0 sum
  // into -(sum + carry), which is ~sum + ~carry + 2; the two ones go into
  // the free bit 0 of both carry rows.
  logic [DOT_W-1:0] keep;
  logic [DOT_W-1:0] invert;
  logic [DOT_W-1:0] held_sum;
  logic [DOT_W-1:0] held_carry;
  logic [DOT_W-1:0] sum_5a;
  logic [DOT_W-1:0] carry_5a;
  logic [DOT_W-1:0] sum_5;
  logic [DOT_W-1:0] carry_5;

  assign keep       = {DOT_W{!first_4}};
  assign invert     = {DOT_W{flip_4}};
  assign held_sum   = (dot_sum ^ invert) & keep;
  assign held_carry = (dot_carry ^ invert) & keep;

  lane_csa #(.WIDTH(DOT_W)) u_csa_5a (
    .a     (held_sum),
    .b     (held_carry),
    .c     (slice_sum_4),
    .sum   (sum_5a),
    .carry (carry_5a)
  );

  lane_csa #(.WIDTH(DOT_W)) u_csa_5b (
    .a     (sum_5a),
    .b     (carry_5a | DOT_W'(flip_4)),
    .c     (slice_carry_4 | DOT_W'(flip_4)),
    .sum   (sum_5),
    .carry (carry_5)
  );

  always_ff @(posedge clk) begin
    if (valid_4) begin
      dot_sum   <= sum_5;
      dot_carry <= carry_5;
    end
  end

  // The next key's slice 0 can replace the sum one cycle after the last
  // slice, so the score unit takes it in the cycle flagged here.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= 1'b0;
    end else begin
      dot_valid <= valid_4 && last_4;
    end
  end

endmodule
