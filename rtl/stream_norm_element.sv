// =====================================================================
// stream_norm_element.sv
// One accumulator to BF16, six pipeline stages
// =====================================================================

// The hierarchy is kept so that each element keeps its own register of
// the reciprocal digits instead of one register driving all eight.
(* keep_hierarchy *)
module stream_norm_element (
  input  logic        clk,
  input  logic [5:0]  load,
  input  logic [31:0] acc,
  input  logic [8:0]  bias,
  input  logic [26:0] digits,
  output logic [15:0] result
);

  // ===================================================================
  // Stage 1: magnitude
  // ===================================================================

  // |acc| stays below 2^31, so the magnitude has 31 bits.
  logic [30:0] magnitude;
  logic [30:0] magnitude1_q;
  logic        negative1_q;
  logic        zero1_q;

  assign magnitude = acc[31] ? (~acc[30:0] + 31'd1) : acc[30:0];

  always_ff @(posedge clk) begin
    if (load[0]) begin
      magnitude1_q <= magnitude;
      negative1_q  <= acc[31];
      zero1_q      <= acc == 32'd0;
    end
  end

  // ===================================================================
  // Stages 2 and 3: normalization
  // ===================================================================

  // The leading one moves to bit 30 in shifts of 16, 8, 4, then 2, 1.
  // The shift amount is 30 - p.
  logic [30:0] shifted16;
  logic [30:0] shifted8;
  logic [30:0] shifted4;
  logic [2:0]  shift_high;
  logic [30:0] magnitude2_q;
  logic [2:0]  shift_high2_q;
  logic        negative2_q;
  logic        zero2_q;

  assign shift_high[2] = magnitude1_q[30:15] == 16'd0;
  assign shifted16     = shift_high[2] ? {magnitude1_q[14:0], 16'd0} : magnitude1_q;
  assign shift_high[1] = shifted16[30:23] == 8'd0;
  assign shifted8      = shift_high[1] ? {shifted16[22:0], 8'd0} : shifted16;
  assign shift_high[0] = shifted8[30:27] == 4'd0;
  assign shifted4      = shift_high[0] ? {shifted8[26:0], 4'd0} : shifted8;

  always_ff @(posedge clk) begin
    if (load[1]) begin
      magnitude2_q  <= shifted4;
      shift_high2_q <= shift_high;
      negative2_q   <= negative1_q;
      zero2_q       <= zero1_q;
    end
  end

  logic [30:0] shifted2;
  logic [30:0] shifted1;
  logic [1:0]  shift_low;
  logic [15:0] top3_q;
  logic [26:0] digits3_q;
  logic [4:0]  shift3_q;
  logic        negative3_q;
  logic        zero3_q;

  assign shift_low[1] = magnitude2_q[30:29] == 2'd0;
  assign shifted2     = shift_low[1] ? {magnitude2_q[28:0], 2'd0} : magnitude2_q;
  assign shift_low[0] = ~shifted2[30];
  assign shifted1     = shift_low[0] ? {shifted2[29:0], 1'b0} : shifted2;

  always_ff @(posedge clk) begin
    if (load[2]) begin
      top3_q      <= shifted1[30:15];
      digits3_q   <= digits;
      shift3_q    <= {shift_high2_q, shift_low};
      negative3_q <= negative2_q;
      zero3_q     <= zero2_q;
    end
  end

  // ===================================================================
  // Stages 4 and 5: product
  // ===================================================================

  // Q = A16 * R in two cycles. R comes as nine radix-4 digits in -2..2
  // ({negative, two, one} each), and the nine partial products reduce to
  // two rows in a carry-save tree. A negative product is the complement,
  // and its +1 goes into the free low bits of the next row. The last
  // digit is never negative.
  function automatic logic [32:0] carry(
    input logic [32:0] x,
    input logic [32:0] y,
    input logic [32:0] z
  );
    carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [32:0] partial [9];
  logic [32:0] level1 [6];
  logic [32:0] level2 [4];
  logic [32:0] level3 [3];
  logic [32:0] level4 [2];

  for (genvar k = 0; k < 9; k++) begin : g_partial
    logic [16:0] multiple;
    logic [32:0] row;

    assign multiple = digits3_q[3*k] ? {1'b0, top3_q} : (digits3_q[3*k+1] ? {top3_q, 1'b0} : 17'd0);
    assign row      = digits3_q[3*k+2] ? ~{16'd0, multiple} : {16'd0, multiple};
    if (k == 0) begin : g_first
      assign partial[k] = row;
    end else begin : g_next
      assign partial[k] = (row << (2 * k)) | (33'(digits3_q[3*k-1]) << (2 * k - 2));
    end
  end

  for (genvar g = 0; g < 3; g++) begin : g_level1
    assign level1[2*g]   = partial[3*g] ^ partial[3*g+1] ^ partial[3*g+2];
    assign level1[2*g+1] = carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level2
    assign level2[2*g]   = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
    assign level2[2*g+1] = carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
  end

  assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
  assign level3[1] = carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign level4[0] = level3[0] ^ level3[1] ^ level3[2];
  assign level4[1] = carry(level3[0], level3[1], level3[2]);

  // The biased exponent q + p + el + G - 52 is built as bias - shift
  // here (bias = G + el + 9, shift = 30 - p), then q - 31 and the
  // rounding carry are added.
  logic [32:0] sum4_q;
  logic [32:0] carry4_q;
  logic [9:0]  exponent4_q;
  logic        negative4_q;
  logic        zero4_q;

  always_ff @(posedge clk) begin
    if (load[3]) begin
      sum4_q      <= level4[0];
      carry4_q    <= level4[1];
      exponent4_q <= {1'b0, bias} - {5'd0, shift3_q};
      negative4_q <= negative3_q;
      zero4_q     <= zero3_q;
    end
  end

  // carry-select addition in halves of 16 and 17 bits
  logic [16:0] low_total;
  logic [16:0] high_plain;
  logic [16:0] high_carried;
  logic [32:0] product5_q;
  logic [9:0]  exponent5_q;
  logic        negative5_q;
  logic        zero5_q;

  assign low_total    = {1'b0, sum4_q[15:0]} + {1'b0, carry4_q[15:0]};
  assign high_plain   = sum4_q[32:16] + carry4_q[32:16];
  assign high_carried = sum4_q[32:16] + carry4_q[32:16] + 17'd1;

  always_ff @(posedge clk) begin
    if (load[4]) begin
      product5_q  <= {low_total[16] ? high_carried : high_plain, low_total[15:0]};
      exponent5_q <= exponent4_q;
      negative5_q <= negative4_q;
      zero5_q     <= zero4_q;
    end
  end

  // ===================================================================
  // Stage 6 and output: rounding
  // ===================================================================

  // The product lies in [2^31, 2^33). Eight bits from its leading one
  // are kept and rounded to nearest even.
  logic       product_high;
  logic [7:0] significand;
  logic       guard;
  logic       sticky;
  logic [7:0] significand6_q;
  logic       round_up6_q;
  logic [9:0] exponent6_q;
  logic       negative6_q;
  logic       zero6_q;

  assign product_high = product5_q[32];
  assign significand  = product_high ? product5_q[32:25] : product5_q[31:24];
  assign guard        = product_high ? product5_q[24] : product5_q[23];
  assign sticky       = product_high ? (product5_q[23:0] != 24'd0) : (product5_q[22:0] != 23'd0);

  always_ff @(posedge clk) begin
    if (load[5]) begin
      significand6_q <= significand;
      round_up6_q    <= guard & (sticky | significand[0]);
      exponent6_q    <= exponent5_q + {9'd0, product_high};
      negative6_q    <= negative5_q;
      zero6_q        <= zero5_q;
    end
  end

  logic [8:0]        rounded;
  logic signed [9:0] exponent;

  assign rounded  = {1'b0, significand6_q} + {8'd0, round_up6_q};
  assign exponent = exponent6_q + {9'd0, rounded[8]};

  always_comb begin
    if (zero6_q) begin
      result = 16'h0000;
    end else if (exponent >= 10'sd255) begin
      result = {negative6_q, 15'h7F7F};
    end else if (exponent <= 10'sd0) begin
      result = {negative6_q, 15'h0000};
    end else begin
      result = {negative6_q, exponent[7:0], rounded[6:0]};
    end
  end

endmodule
