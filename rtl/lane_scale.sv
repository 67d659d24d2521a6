// =====================================================================
// lane_scale.sv
// Per-key scale capture and score multiplier recoding
// =====================================================================

module lane_scale
  import attn_pkg::*;
(
  input  logic                      clk,

  // key slice in the input register
  input  logic                      key_valid,
  input  logic [$clog2(SLICES)-1:0] key_index,
  input  logic                      key_first,
  input  logic                      key_last,
  input  logic [15:0]               side,
  input  logic [15:0]               query_scale,

  // held from the key's last slice until the next key's last slice
  output logic                      chain_first,
  output logic                      chain_last,
  output logic [7:0]                digit_one,
  output logic [7:0]                digit_two,
  output logic [7:0]                digit_negative,
  output logic                      top_digit,
  output logic [6:0]                score_shift,
  output logic                      value_sign,
  output logic [7:0]                value_exponent,
  output logic [6:0]                value_fraction
);

  localparam int INDEX_W = $clog2(SLICES);

  // ===================================================================
  // Capture from slices 0, 1 and 2
  // ===================================================================

  logic        first_0;
  logic        last_0;
  logic [15:0] query_scale_1;
  logic [15:0] key_scale_1;
  logic [15:0] value_scale_2;

  always_ff @(posedge clk) begin
    if (key_valid && key_index == INDEX_W'(0)) begin
      first_0 <= key_first;
      last_0  <= key_last;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid && key_index == INDEX_W'(1)) begin
      query_scale_1 <= query_scale;
      key_scale_1   <= side;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid && key_index == INDEX_W'(2)) begin
      value_scale_2 <= side;
    end
  end

  // ===================================================================
  // Score scale P and shift
  // ===================================================================

  // These registers follow the slice 1 capture and settle four cycles
  // after it, long before the key's last slice. The signs are applied in
  // the dot product, so P is unsigned here.
  logic [7:0]       query_significand;
  logic [7:0]       key_significand;
  logic [7:0][15:0] partial;
  logic [15:0]      sum_2a;
  logic [15:0]      carry_2a;
  logic [15:0]      sum_2b;
  logic [15:0]      carry_2b;
  logic [15:0]      sum_2c;
  logic [15:0]      carry_2c;
  logic [15:0]      sum_2d;
  logic [15:0]      carry_2d;
  logic [3:0][15:0] rows_2;
  logic [8:0]       exponent_sum_2;
  logic             zero_2;
  logic [15:0]      sum_3a;
  logic [15:0]      carry_3a;
  logic [15:0]      sum_3;
  logic [15:0]      carry_3;
  logic [15:0]      scale_sum_3;
  logic [15:0]      scale_carry_3;
  logic             high_3;
  logic             low_3;
  logic [6:0]       distance_3;
  logic             zero_3;
  logic [15:0]      scale_product;
  logic [6:0]       shift_4;
  logic             zero_4;

  assign query_significand = {1'b1, query_scale_1[6:0]};
  assign key_significand   = {1'b1, key_scale_1[6:0]};

  for (genvar i = 0; i < 8; i++) begin : g_partial
    assign partial[i] = key_significand[i] ? 16'(query_significand) << i : 16'd0;
  end

  lane_csa #(.WIDTH(16)) u_csa_2a (
    .a     (partial[0]),
    .b     (partial[1]),
    .c     (partial[2]),
    .sum   (sum_2a),
    .carry (carry_2a)
  );

  lane_csa #(.WIDTH(16)) u_csa_2b (
    .a     (partial[3]),
    .b     (partial[4]),
    .c     (partial[5]),
    .sum   (sum_2b),
    .carry (carry_2b)
  );

  lane_csa #(.WIDTH(16)) u_csa_2c (
    .a     (sum_2a),
    .b     (carry_2a),
    .c     (sum_2b),
    .sum   (sum_2c),
    .carry (carry_2c)
  );

  lane_csa #(.WIDTH(16)) u_csa_2d (
    .a     (carry_2b),
    .b     (partial[6]),
    .c     (partial[7]),
    .sum   (sum_2d),
    .carry (carry_2d)
  );

  always_ff @(posedge clk) begin
    rows_2         <= {carry_2d, sum_2d, carry_2c, sum_2c};
    exponent_sum_2 <= 9'(query_scale_1[14:7]) + 9'(key_scale_1[14:7]);
    zero_2         <= (query_scale_1[14:7] == 8'd0) || (key_scale_1[14:7] == 8'd0);
  end

  lane_csa #(.WIDTH(16)) u_csa_3a (
    .a     (rows_2[0]),
    .b     (rows_2[1]),
    .c     (rows_2[2]),
    .sum   (sum_3a),
    .carry (carry_3a)
  );

  lane_csa #(.WIDTH(16)) u_csa_3b (
    .a     (sum_3a),
    .b     (carry_3a),
    .c     (rows_2[3]),
    .sum   (sum_3),
    .carry (carry_3)
  );

  // The score is D * P shifted right by 278 - X. The shifter takes the
  // product with 19 zeros appended, so its amount is 297 - X, clamped to
  // 0 (any nonzero product saturates) and 79 (only the sign is left).
  always_ff @(posedge clk) begin
    scale_sum_3   <= sum_3;
    scale_carry_3 <= carry_3;
    high_3        <= exponent_sum_2 >= 9'd297;
    low_3         <= exponent_sum_2 <= 9'd218;
    distance_3    <= 7'(9'd297 - exponent_sum_2);
    zero_3        <= zero_2;
  end

  always_ff @(posedge clk) begin
    scale_product <= scale_sum_3 + scale_carry_3;
    zero_4        <= zero_3;
    if (high_3) begin
      shift_4 <= 7'd0;
    end else if (low_3) begin
      shift_4 <= 7'd79;
    end else begin
      shift_4 <= distance_3;
    end
  end

  // ===================================================================
  // Radix-4 recoding of P
  // ===================================================================

  // Digits 0 to 7 cover P[15:0]. The top digit is P[15] alone, since P is
  // below 2^16. A zero scale clears every digit, and with it the score.
  logic [7:0] booth_one;
  logic [7:0] booth_two;
  logic [7:0] booth_negative;
  logic [7:0] one_5;
  logic [7:0] two_5;
  logic [7:0] negative_5;
  logic       top_5;
  logic [6:0] shift_5;

  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic high;
    logic middle;
    logic low;

    assign high   = scale_product[2*i+1];
    assign middle = scale_product[2*i];

    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = scale_product[2*i-1];
    end

    assign booth_one[i]      = middle ^ low;
    assign booth_two[i]      = (high && !middle && !low) || (!high && middle && low);
    assign booth_negative[i] = high && !(middle && low);
  end

  always_ff @(posedge clk) begin
    one_5      <= booth_one & {8{!zero_4}};
    two_5      <= booth_two & {8{!zero_4}};
    negative_5 <= booth_negative & (booth_one | booth_two) & {8{!zero_4}};
    top_5      <= scale_product[15] && !zero_4;
    shift_5    <= shift_4;
  end

  // ===================================================================
  // Hand-over at the last slice
  // ===================================================================

  always_ff @(posedge clk) begin
    if (key_valid && key_index == INDEX_W'(SLICES - 1)) begin
      chain_first    <= first_0;
      chain_last     <= last_0;
      digit_one      <= one_5;
      digit_two      <= two_5;
      digit_negative <= negative_5;
      top_digit      <= top_5;
      score_shift    <= shift_5;
      value_sign     <= value_scale_2[15];
      value_exponent <= value_scale_2[14:7];
      value_fraction <= value_scale_2[6:0];
    end
  end

endmodule
