// =====================================================================
// stream_slice_copy.sv
// Slice bus register copy placed beside one lane
// =====================================================================

// The hierarchy is kept so that synthesis does not merge the four copies.
(* keep_hierarchy *)
module stream_slice_copy
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 key_load,
  input  logic                 value_load,
  input  logic [8*LANE_W-1:0]  key_slice,
  input  logic [8*LANE_W-1:0]  value_slice,
  input  logic [POS_W-1:0]     side,
  input  logic [SL_CTRL_W-1:0] ctrl,
  output logic [8*LANE_W-1:0]  sl_key,
  output logic [8*LANE_W-1:0]  sl_value,
  output logic [POS_W-1:0]     sl_side,
  output logic [SL_CTRL_W-1:0] sl_ctrl
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sl_ctrl <= '0;
    end else begin
      sl_ctrl <= ctrl;
    end
  end

  always_ff @(posedge clk) begin
    if (key_load) begin
      sl_key  <= key_slice;
      sl_side <= side;
    end
    if (value_load) begin
      sl_value <= value_slice;
    end
  end

endmodule
