// =====================================================================
// lane_value.sv
// Value weighting and accumulator read-modify-write
// =====================================================================

module lane_value
  import attn_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // value slice in the input register
  input  logic                      value_valid,
  input  logic                      value_start,
  input  logic [$clog2(SLICES)-1:0] value_index,
  input  logic [8*LANE_W-1:0]       value_data,

  // weight queue
  output logic                      pop,
  input  logic [16:0]               head_weight,
  input  logic [5:0]                head_weight_shift,
  input  logic [4:0]                head_acc_shift,
  input  logic                      head_negative,
  input  logic                      head_first,
  input  logic                      head_last,

  // accumulator memory
  output logic                      read_enable,
  output logic [4:0]                read_address,
  input  logic [DR_W-1:0]           read_data,
  output logic                      write_enable,
  output logic [4:0]                write_address,
  output logic [DR_W-1:0]           write_data,

  // last word of a sequence written
  output logic                      set_done,
  output logic                      set_done_id
);

  localparam int INDEX_W = $clog2(SLICES);
  localparam int ACC_W   = 32;

  // ===================================================================
  // Stage 1: row weight and value decode
  // ===================================================================

  logic                   value_set;
  logic [16:0]            row_weight;
  logic [5:0]             row_weight_shift;
  logic [4:0]             row_acc_shift;
  logic                   row_negative;
  logic                   row_first;
  logic                   row_last;
  logic                   valid_1;
  logic [INDEX_W-1:0]     index_1;
  logic [LANE_W-1:0][3:0] mantissa_1;
  logic [LANE_W-1:0][3:0] exponent_1;
  logic [LANE_W-1:0]      sign_1;

  assign pop = value_valid && value_start;

  always_ff @(posedge clk) begin
    if (pop) begin
      row_weight       <= head_weight;
      row_weight_shift <= head_weight_shift;
      row_acc_shift    <= head_acc_shift;
      row_negative     <= head_negative;
      row_first        <= head_first;
      row_last         <= head_last;
    end
  end

  // each sequence takes the other set, and the first after reset set 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_set <= 1'b1;
    end else if (pop && head_first) begin
      value_set <= !value_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= value_valid;
    end
  end

  for (genvar j = 0; j < LANE_W; j++) begin : g_decode
    logic [7:0] code;
    logic       normal;

    assign code   = value_data[8*j+7:8*j];
    assign normal = |code[6:3];

    always_ff @(posedge clk) begin
      if (value_valid) begin
        mantissa_1[j] <= {normal, code[2:0]};
        exponent_1[j] <= normal ? code[6:3] : 4'd1;
        sign_1[j]     <= code[7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid) begin
      index_1 <= value_index;
    end
  end

  // the first row of a sequence writes without reading
  assign read_enable  = valid_1 && !row_first;
  assign read_address = {value_set, index_1};

  // ===================================================================
  // Stage 2: u = U * Mv and its shift
  // ===================================================================

  // The term is (u + 2^(k-1)) >> k with k = n2 + 6 - Ev, or u << -k. Both
  // come from w = (u << 10) >> (k + 9), which is floor(u * 2^(1-k)), as
  // (w >> 1) + w[0]. Here k + 9 is never negative, and from 31 on the
  // result is zero.
  logic                    valid_2;
  logic [INDEX_W-1:0]      index_2;
  logic                    set_2;
  logic                    first_2;
  logic                    last_2;
  logic [4:0]              acc_shift_2;
  logic [LANE_W-1:0][20:0] product_2;
  logic [LANE_W-1:0][4:0]  shift_2;
  logic [LANE_W-1:0]       negative_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      index_2     <= index_1;
      set_2       <= value_set;
      first_2     <= row_first;
      last_2      <= row_last;
      acc_shift_2 <= row_acc_shift;
    end
  end

  for (genvar j = 0; j < LANE_W; j++) begin : g_weight
    logic [3:0][20:0] partial;
    logic [20:0]      sum_a;
    logic [20:0]      carry_a;
    logic [20:0]      sum_b;
    logic [20:0]      carry_b;
    logic [6:0]       shift_sum;

    for (genvar i = 0; i < 4; i++) begin : g_partial
      assign partial[i] = mantissa_1[j][i] ? 21'(row_weight) << i : 21'd0;
    end

    lane_csa #(.WIDTH(21)) u_csa_a (
      .a     (partial[0]),
      .b     (partial[1]),
      .c     (partial[2]),
      .sum   (sum_a),
      .carry (carry_a)
    );

    lane_csa #(.WIDTH(21)) u_csa_b (
      .a     (sum_a),
      .b     (carry_a),
      .c     (partial[3]),
      .sum   (sum_b),
      .carry (carry_b)
    );

    assign shift_sum = 7'(row_weight_shift) + 7'd15 - 7'(exponent_1[j]);

    always_ff @(posedge clk) begin
      if (valid_1) begin
        product_2[j]  <= sum_b + carry_b;
        shift_2[j]    <= (shift_sum > 7'd31) ? 5'd31 : shift_sum[4:0];
        negative_2[j] <= row_negative ^ sign_1[j];
      end
    end
  end

  // ===================================================================
  // Stage 3: signed term and rescaled old accumulator
  // ===================================================================

  // The macro's read data arrive in this stage, 218 ps after the edge.
  // A negative term -(h + w0) is added as ~h + ~w0, so the sign and the
  // rounding bit become one carry-in.
  logic                         valid_3;
  logic [INDEX_W-1:0]           index_3;
  logic                         set_3;
  logic                         last_3;
  logic [LANE_W-1:0][ACC_W-1:0] base_3;
  logic [LANE_W-1:0][ACC_W-1:0] term_3;
  logic [LANE_W-1:0]            carry_in_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      index_3 <= index_2;
      set_3   <= set_2;
      last_3  <= last_2;
    end
  end

  for (genvar j = 0; j < LANE_W; j++) begin : g_term
    logic [30:0]             scaled;
    logic signed [ACC_W-1:0] old_value;
    logic signed [ACC_W-1:0] rescaled;

    assign scaled    = {product_2[j], 10'd0} >> shift_2[j];
    assign old_value = read_data[ACC_W*j+ACC_W-1:ACC_W*j];
    assign rescaled  = old_value >>> acc_shift_2;

    always_ff @(posedge clk) begin
      if (valid_2) begin
        base_3[j]     <= first_2 ? '0 : rescaled;
        term_3[j]     <= {2'b00, scaled[30:1]} ^ {ACC_W{negative_2[j]}};
        carry_in_3[j] <= scaled[0] ^ negative_2[j];
      end
    end
  end

  // ===================================================================
  // Stage 4: new accumulator
  // ===================================================================

  // the carry-in rides on an extra low bit of the adder
  logic                         valid_4;
  logic [INDEX_W-1:0]           index_4;
  logic                         set_4;
  logic                         done_4;
  logic [LANE_W-1:0][ACC_W-1:0] sum_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
      done_4  <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      done_4  <= valid_3 && last_3 && index_3 == INDEX_W'(SLICES - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      index_4 <= index_3;
      set_4   <= set_3;
    end
  end

  for (genvar j = 0; j < LANE_W; j++) begin : g_sum
    logic [ACC_W:0] total;

    assign total = {base_3[j], 1'b1} + {term_3[j], carry_in_3[j]};

    always_ff @(posedge clk) begin
      if (valid_3) begin
        sum_4[j] <= total[ACC_W:1];
      end
    end
  end

  assign write_enable  = valid_4;
  assign write_address = {set_4, index_4};
  assign write_data    = sum_4;
  assign set_done      = done_4;
  assign set_done_id   = set_4;

endmodule
