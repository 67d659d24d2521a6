// =====================================================================
// lane_query.sv
// Shadow and active query store of a lane
// =====================================================================

module lane_query
  import attn_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,

  // query load
  input  logic                       write_valid,
  input  logic [QL_ADDR_W-1:0]       write_address,
  input  logic [8*LANE_W-1:0]        write_data,

  // key slice in the input register
  input  logic                       key_valid,
  input  logic                       swap,
  input  logic [$clog2(SLICES)-1:0]  key_index,

  output logic [8*LANE_W-1:0]        query_word,
  output logic                       query_negative,
  output logic [15:0]                query_scale
);

  localparam int WORD_W  = 8 * LANE_W;
  localparam int INDEX_W = $clog2(SLICES);

  logic [SLICES-1:0][WORD_W-1:0] shadow_words;
  logic [SLICES-1:0][WORD_W-1:0] active_words;
  logic [15:0]                   shadow_scale;
  logic [15:0]                   active_scale;
  logic                          scale_write;
  logic                          scale_clk;
  logic                          active_clk;
  logic [INDEX_W-1:0]            next_index;
  logic [WORD_W-1:0]             next_word;
  logic [WORD_W-1:0]             next_word_q;

  // ===================================================================
  // Shadow store
  // ===================================================================

  for (genvar w = 0; w < SLICES; w++) begin : g_shadow
    logic              word_write;
    logic              word_clk;
    logic [WORD_W-1:0] word;

    assign word_write = write_valid && (write_address == QL_ADDR_W'(w));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= write_data;
    end

    assign shadow_words[w] = word;
  end

  assign scale_write = write_valid && (write_address == QL_ADDR_W'(SLICES));

  clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_write),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // position and window in bits 47:16 are not used by this lane
  always_ff @(posedge scale_clk) begin
    shadow_scale <= write_data[15:0];
  end

  // ===================================================================
  // Active store
  // ===================================================================

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active_words <= shadow_words;
    active_scale <= shadow_scale;
  end

  // ===================================================================
  // Word select
  // ===================================================================

  // The word for the next key slice is selected one slice ahead. In the
  // swap cycle the active store still holds the old query, so slices 0 and
  // 1 of the first key take their words from the shadow store.
  assign next_index = key_index + 1'b1;
  assign next_word  = swap ? shadow_words[1] : active_words[next_index];

  always_ff @(posedge clk) begin
    if (key_valid) begin
      next_word_q <= next_word;
    end
  end

  assign query_word     = swap ? shadow_words[0] : next_word_q;
  assign query_negative = swap ? shadow_scale[15] : active_scale[15];
  assign query_scale    = active_scale;

endmodule
