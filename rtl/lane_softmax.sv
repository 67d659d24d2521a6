// =====================================================================
// lane_softmax.sv
// Running max, exp2, sum and value weight
// =====================================================================

module lane_softmax (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        score_valid,
  input  logic [19:0] score,

  // key fields, held while the key is in this unit
  input  logic        chain_first,
  input  logic        chain_last,
  input  logic        value_sign,
  input  logic [7:0]  value_exponent,
  input  logic [6:0]  value_fraction,

  // weight queue entry
  output logic        push,
  output logic [16:0] weight,
  output logic [5:0]  weight_shift,
  output logic [4:0]  acc_shift,
  output logic        weight_negative,
  output logic        weight_first,
  output logic        weight_last,

  // final values of a sequence
  output logic        final_write,
  output logic        final_set,
  output logic [12:0] final_max,
  output logic [30:0] final_sum,
  output logic [7:0]  final_vexp
);

  localparam int MAX_W = 13;
  localparam int GAP_W = 14;
  localparam int SUM_W = 31;

  // running state of the sequence
  logic [MAX_W-1:0] max_state;
  logic [SUM_W-1:0] sum_state;
  logic [7:0]       vexp_state;
  logic             chain_set;

  // ===================================================================
  // Stage 11: ceiling, distance to the max, EXP2
  // ===================================================================

  // gap = m - c with c = (T >> 8) + round_up is formed for both values of
  // round_up, and the OR of the low score bits picks one.
  logic [11:0]      score_high;
  logic             round_up;
  logic [GAP_W-1:0] max_extended;
  logic [GAP_W-1:0] high_extended;
  logic [GAP_W-1:0] gap_exact;
  logic [GAP_W-1:0] gap_less;
  logic [7:0]       exp2_index;
  logic [16:0]      exp2_value;
  logic             valid_11;
  logic [MAX_W-1:0] ceiling_11;
  logic [GAP_W-1:0] gap_11;
  logic [16:0]      exp2_11;
  logic [7:0]       vexp_11;

  assign score_high    = score[19:8];
  assign round_up      = |score[7:0];
  assign max_extended  = {max_state[MAX_W-1], max_state};
  assign high_extended = {{2{score_high[11]}}, score_high};
  assign gap_exact     = max_extended - high_extended;
  assign gap_less      = max_extended + ~high_extended;
  assign exp2_index    = -score[7:0];

  lane_exp2_rom u_exp2 (
    .index (exp2_index),
    .value (exp2_value)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_11 <= 1'b0;
    end else begin
      valid_11 <= score_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (score_valid) begin
      ceiling_11 <= {score_high[11], score_high} + MAX_W'(round_up);
      gap_11     <= round_up ? gap_less : gap_exact;
      exp2_11    <= exp2_value;
      vexp_11    <= (chain_first || value_exponent > vexp_state) ? value_exponent : vexp_state;
    end
  end

  // ===================================================================
  // Stage 12: new max, shifted weight and sum
  // ===================================================================

  // A ceiling above the max (gap < 0) becomes the max, so n = 0 and the
  // sum is shifted right by d = -gap, applied as one plus ~gap. Shifts of
  // 32 or more leave zero.
  logic             new_max;
  logic             gap_negative;
  logic             gap_far;
  logic [5:0]       gap_low;
  logic [4:0]       gap_shift;
  logic             weight_zero;
  logic             sum_zero;
  logic [30:0]      weight_full;
  logic [SUM_W-1:0] weight_sum;
  logic [SUM_W-1:0] shifted_sum;
  logic [5:0]       n_clamped;
  logic [5:0]       d_clamped;
  logic [7:0][23:0] partial;
  logic [23:0]      sum_12a;
  logic [23:0]      carry_12a;
  logic [23:0]      sum_12b;
  logic [23:0]      carry_12b;
  logic [23:0]      sum_12c;
  logic [23:0]      carry_12c;
  logic [23:0]      sum_12d;
  logic [23:0]      carry_12d;
  logic [23:0]      sum_12e;
  logic [23:0]      carry_12e;
  logic [23:0]      sum_12;
  logic [23:0]      carry_12;
  logic             valid_12;
  logic [MAX_W-1:0] max_12;
  logic [SUM_W-1:0] weight_sum_12;
  logic [SUM_W-1:0] shifted_sum_12;
  logic [5:0]       n_12;
  logic [5:0]       d_12;
  logic [7:0]       vexp_12;
  logic [7:0]       vexp_step_12;
  logic [7:0]       vexp_gap_12;
  logic [23:0]      weight_sum_row_12;
  logic [23:0]      weight_carry_row_12;

  assign gap_negative = gap_11[GAP_W-1];
  assign gap_far      = |gap_11[GAP_W-2:6];
  assign gap_low      = gap_11[5:0];
  assign gap_shift    = gap_11[4:0];
  assign new_max      = chain_first || gap_negative;
  assign weight_zero  = |gap_11[GAP_W-2:5];
  assign sum_zero     = !(&gap_11[GAP_W-2:5]);
  assign weight_full  = {exp2_11, 14'd0};

  always_comb begin
    if (new_max) begin
      weight_sum = weight_full;
    end else if (weight_zero) begin
      weight_sum = '0;
    end else begin
      weight_sum = weight_full >> gap_shift;
    end
  end

  always_comb begin
    if (chain_first) begin
      shifted_sum = '0;
    end else if (!gap_negative) begin
      shifted_sum = sum_state;
    end else if (sum_zero) begin
      shifted_sum = '0;
    end else begin
      shifted_sum = (sum_state >> 1) >> ~gap_shift;
    end
  end

  // n and d are clamped at 63 and 32, which leaves every result unchanged
  always_comb begin
    if (new_max) begin
      n_clamped = 6'd0;
    end else if (gap_far) begin
      n_clamped = 6'd63;
    end else begin
      n_clamped = gap_low;
    end
  end

  always_comb begin
    if (chain_first || !gap_negative) begin
      d_clamped = 6'd0;
    end else if (sum_zero) begin
      d_clamped = 6'd32;
    end else begin
      d_clamped = ~gap_low + 6'd1;
    end
  end

  // F * (128 + fv), summed in the next stage
  for (genvar i = 0; i < 7; i++) begin : g_partial
    assign partial[i] = value_fraction[i] ? 24'(exp2_11) << i : 24'd0;
  end

  assign partial[7] = 24'(exp2_11) << 7;

  lane_csa #(.WIDTH(24)) u_csa_12a (
    .a     (partial[0]),
    .b     (partial[1]),
    .c     (partial[2]),
    .sum   (sum_12a),
    .carry (carry_12a)
  );

  lane_csa #(.WIDTH(24)) u_csa_12b (
    .a     (partial[3]),
    .b     (partial[4]),
    .c     (partial[5]),
    .sum   (sum_12b),
    .carry (carry_12b)
  );

  lane_csa #(.WIDTH(24)) u_csa_12c (
    .a     (sum_12a),
    .b     (carry_12a),
    .c     (sum_12b),
    .sum   (sum_12c),
    .carry (carry_12c)
  );

  lane_csa #(.WIDTH(24)) u_csa_12d (
    .a     (carry_12b),
    .b     (partial[6]),
    .c     (partial[7]),
    .sum   (sum_12d),
    .carry (carry_12d)
  );

  lane_csa #(.WIDTH(24)) u_csa_12e (
    .a     (sum_12c),
    .b     (carry_12c),
    .c     (sum_12d),
    .sum   (sum_12e),
    .carry (carry_12e)
  );

  lane_csa #(.WIDTH(24)) u_csa_12f (
    .a     (sum_12e),
    .b     (carry_12e),
    .c     (carry_12d),
    .sum   (sum_12),
    .carry (carry_12)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_12 <= 1'b0;
    end else begin
      valid_12 <= valid_11;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_11) begin
      max_12              <= new_max ? ceiling_11 : max_state;
      weight_sum_12       <= weight_sum;
      shifted_sum_12      <= shifted_sum;
      n_12                <= n_clamped;
      d_12                <= d_clamped;
      vexp_12             <= vexp_11;
      vexp_step_12        <= chain_first ? 8'd0 : vexp_11 - vexp_state;
      vexp_gap_12         <= vexp_11 - value_exponent;
      weight_sum_row_12   <= sum_12;
      weight_carry_row_12 <= carry_12;
    end
  end

  // ===================================================================
  // Stage 13: new sum, shift sums, value weight
  // ===================================================================

  // n + (G - ev) is clamped at 63 and d + e at 31, which leaves every
  // result unchanged: from n2 = 31 on every term is zero, and the
  // accumulator shift is limited to 31.
  logic [8:0]       n_sum;
  logic [8:0]       d_sum;
  logic [23:0]      weight_product;
  logic             valid_13;
  logic [MAX_W-1:0] max_13;
  logic [7:0]       vexp_13;
  logic [31:0]      total_13;
  logic [5:0]       n_partial_13;
  logic [4:0]       sh_partial_13;
  logic [16:0]      weight_13;

  assign n_sum          = 9'(n_12) + 9'(vexp_gap_12);
  assign d_sum          = 9'(d_12) + 9'(vexp_step_12);
  assign weight_product = weight_sum_row_12 + weight_carry_row_12;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_13 <= 1'b0;
    end else begin
      valid_13 <= valid_12;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_12) begin
      max_13        <= max_12;
      vexp_13       <= vexp_12;
      total_13      <= 32'(weight_sum_12) + 32'(shifted_sum_12);
      n_partial_13  <= (n_sum > 9'd63) ? 6'd63 : n_sum[5:0];
      sh_partial_13 <= (d_sum > 9'd31) ? 5'd31 : d_sum[4:0];
      weight_13     <= weight_product[23:7];
    end
  end

  // ===================================================================
  // Stage 14: raise by one, state update and queue entry
  // ===================================================================

  logic             raise;
  logic [MAX_W-1:0] max_next;
  logic [SUM_W-1:0] sum_next;
  logic             set_next;

  assign raise    = total_13[31];
  assign max_next = max_13 + MAX_W'(raise);
  assign sum_next = raise ? total_13[31:1] : total_13[30:0];
  assign set_next = chain_first ? !chain_set : chain_set;

  always_ff @(posedge clk) begin
    if (valid_13) begin
      max_state  <= max_next;
      sum_state  <= sum_next;
      vexp_state <= vexp_13;
    end
  end

  // the first sequence after reset uses set 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_set <= 1'b1;
    end else if (valid_13) begin
      chain_set <= set_next;
    end
  end

  // The first key has d = e = 0 and never raises the max, because its
  // sum is at most 2^30, so its accumulator shift is 0.
  assign push            = valid_13;
  assign weight          = (value_exponent == 8'd0) ? 17'd0 : weight_13;
  assign weight_shift    = (n_partial_13 == 6'd63) ? 6'd63 : n_partial_13 + 6'(raise);
  assign acc_shift       = (sh_partial_13 == 5'd31) ? 5'd31 : sh_partial_13 + 5'(raise);
  assign weight_negative = value_sign;
  assign weight_first    = chain_first;
  assign weight_last     = chain_last;

  assign final_write = valid_13 && chain_last;
  assign final_set   = set_next;
  assign final_max   = max_next;
  assign final_sum   = sum_next;
  assign final_vexp  = vexp_13;

endmodule
