// =====================================================================
// attn_tile.sv
// Attention tile top level
// =====================================================================

module attn_tile
  import attn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // KV ingress
  input  logic         kv_valid,
  input  logic         kv_sop,
  input  logic [127:0] kv_data,

  // command
  input  logic         cmd_valid,
  input  logic         cmd_first,
  input  logic         cmd_last,
  input  logic [63:0]  cmd_data,
  output logic         cmd_ready,

  // fetch request
  output logic         req_valid,
  output logic [63:0]  req_data,
  input  logic         req_ready,

  // result
  output logic         res_valid,
  output logic         res_last,
  output logic [127:0] res_data,
  input  logic         res_ready,

  // scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  // ===================================================================
  // Reset and ingress registers
  // ===================================================================

  // rst_tile_n also feeds every partition, which registers it once more,
  // so the whole tile leaves reset in the same cycle. It also clears the
  // registers of cmd_ready, req_valid and res_valid, so that these are
  // low from the first cycle in which rst_top_n is low.
  logic         rst_tile_n;
  logic         rst_top_n;
  logic         kv_valid_q;
  logic         kv_sop_q;
  logic [127:0] kv_data_q;

  always_ff @(posedge clk) begin
    rst_tile_n <= rst_n;
    rst_top_n  <= rst_tile_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_top_n) begin
      kv_valid_q <= 1'b0;
    end else begin
      kv_valid_q <= kv_valid;
    end
  end

  always_ff @(posedge clk) begin
    kv_sop_q  <= kv_sop;
    kv_data_q <= kv_data;
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[11:10] = 2'b00;

  // ===================================================================
  // Command link and decoder
  // ===================================================================

  logic                 beat_valid;
  logic                 beat_first;
  logic                 beat_last;
  logic [63:0]          beat_data;
  logic                 beat_take;

  logic [7:0]           tile_id;
  logic                 response_full;
  logic                 response_push;
  logic                 response_status;
  logic                 response_error;
  logic [TAG_W-1:0]     response_tag;
  logic [7:0]           response_tile;
  logic [LEN_W-1:0]     response_length;
  logic                 status_sent;

  logic                 fetch_push;
  logic [TAG_W-1:0]     fetch_tag;
  logic [7:0]           fetch_tile;
  logic [HANDLE_W-1:0]  fetch_handle;
  logic [LEN_W-1:0]     fetch_length_minus_one;

  logic [3:0]           ql_valid;
  logic [QL_ADDR_W-1:0] ql_addr;
  logic [63:0]          ql_data;

  logic                 count_clear;
  logic                 count_error;
  logic                 count_accepted;
  logic                 count_returned;

  tile_cmd_link u_cmd_link (
    .clk        (clk),
    .rst_n      (rst_top_n),
    .port_clear_n (rst_tile_n),
    .cmd_valid  (cmd_valid),
    .cmd_first  (cmd_first),
    .cmd_last   (cmd_last),
    .cmd_data   (cmd_data),
    .cmd_ready  (cmd_ready),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .beat_take  (beat_take)
  );

  // partition links
  logic                 pc_page_valid;
  logic [TAG_W-1:0]     pc_page_tag;
  logic [PAGE_W-1:0]    pc_page_num;
  logic [CNT_W-1:0]     pc_page_cnt;
  logic                 pc_page_first;
  logic                 pc_page_last;
  logic                 pc_qload;
  logic                 pc_release;
  logic                 pc_page_done;
  logic                 pc_seq_start;
  logic                 pc_drop;
  logic                 pc_port_wait;
  logic                 nr_valid;
  logic [127:0]         nr_data;
  logic                 nr_credit;

  tile_decoder u_decoder (
    .clk                    (clk),
    .rst_n                  (rst_top_n),
    .beat_valid             (beat_valid),
    .beat_first             (beat_first),
    .beat_last              (beat_last),
    .beat_data              (beat_data),
    .beat_take              (beat_take),
    .tile_id                (tile_id),
    .response_full          (response_full),
    .response_push          (response_push),
    .response_status        (response_status),
    .response_error         (response_error),
    .response_tag           (response_tag),
    .response_tile          (response_tile),
    .response_length        (response_length),
    .status_sent            (status_sent),
    .fetch_push             (fetch_push),
    .fetch_tag              (fetch_tag),
    .fetch_tile             (fetch_tile),
    .fetch_handle           (fetch_handle),
    .fetch_length_minus_one (fetch_length_minus_one),
    .ql_valid               (ql_valid),
    .ql_addr                (ql_addr),
    .ql_data                (ql_data),
    .pc_qload               (pc_qload),
    .pc_seq_start           (pc_seq_start),
    .count_clear            (count_clear),
    .count_error            (count_error),
    .count_accepted         (count_accepted)
  );

  // ===================================================================
  // Status counters and response queue
  // ===================================================================

  logic [15:0]      pages_dropped;
  logic [15:0]      port_waits;
  logic [15:0]      accepted;
  logic [15:0]      returned;
  logic [15:0]      cmd_errors;

  logic             head_valid;
  logic             head_status;
  logic             head_error;
  logic [TAG_W-1:0] head_tag;
  logic [7:0]       head_tile;
  logic [LEN_W-1:0] head_length;
  logic             head_pop;

  tile_status u_status (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .pc_drop        (pc_drop),
    .pc_port_wait   (pc_port_wait),
    .count_clear    (count_clear),
    .count_error    (count_error),
    .count_accepted (count_accepted),
    .count_returned (count_returned),
    .pages_dropped  (pages_dropped),
    .port_waits     (port_waits),
    .accepted       (accepted),
    .returned       (returned),
    .cmd_errors     (cmd_errors)
  );

  tile_response_queue u_response_queue (
    .clk         (clk),
    .rst_n       (rst_top_n),
    .push        (response_push),
    .push_status (response_status),
    .push_error  (response_error),
    .push_tag    (response_tag),
    .push_tile   (response_tile),
    .push_length (response_length),
    .full        (response_full),
    .head_valid  (head_valid),
    .head_status (head_status),
    .head_error  (head_error),
    .head_tag    (head_tag),
    .head_tile   (head_tile),
    .head_length (head_length),
    .pop         (head_pop)
  );

  // ===================================================================
  // Fetch sequencer and result transmit
  // ===================================================================

  tile_fetch u_fetch (
    .clk                   (clk),
    .rst_n                 (rst_top_n),
    .port_clear_n          (rst_tile_n),
    .push                  (fetch_push),
    .push_tag              (fetch_tag),
    .push_tile             (fetch_tile),
    .push_handle           (fetch_handle),
    .push_length_minus_one (fetch_length_minus_one),
    .pc_release            (pc_release),
    .pc_page_done          (pc_page_done),
    .req_valid             (req_valid),
    .req_data              (req_data),
    .req_ready             (req_ready),
    .pc_page_valid         (pc_page_valid),
    .pc_page_tag           (pc_page_tag),
    .pc_page_num           (pc_page_num),
    .pc_page_cnt           (pc_page_cnt),
    .pc_page_first         (pc_page_first),
    .pc_page_last          (pc_page_last)
  );

  tile_result u_result (
    .clk            (clk),
    .rst_n          (rst_top_n),
    .port_clear_n   (rst_tile_n),
    .scan_en        (scan_en),
    .nr_valid       (nr_valid),
    .nr_data        (nr_data),
    .nr_credit      (nr_credit),
    .head_valid     (head_valid),
    .head_status    (head_status),
    .head_error     (head_error),
    .head_tag       (head_tag),
    .head_tile      (head_tile),
    .head_length    (head_length),
    .head_pop       (head_pop),
    .tile_id        (tile_id),
    .pages_dropped  (pages_dropped),
    .port_waits     (port_waits),
    .accepted       (accepted),
    .returned       (returned),
    .cmd_errors     (cmd_errors),
    .count_returned (count_returned),
    .status_sent    (status_sent),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready)
  );

  // ===================================================================
  // Stream partition
  // ===================================================================

  logic [63:0]          sl_key   [4];
  logic [63:0]          sl_value [4];
  logic [15:0]          sl_side  [4];
  logic [SL_CTRL_W-1:0] sl_ctrl  [4];
  logic [3:0]           dg_grant;
  logic [3:0]           dr_valid;
  logic [DR_W-1:0]      dr_data  [4];
  logic [3:0]           dr_pend;
  logic [15:0]          dr_max   [4];
  logic [31:0]          dr_sum   [4];
  logic [7:0]           dr_vexp  [4];

  // The transmit counts the 66 beats of a result itself, so nr_last is
  // left open.
  // verilator lint_off PINCONNECTEMPTY
  attn_stream u_stream (
    .clk           (clk),
    .rst_n         (rst_tile_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .kv_valid      (kv_valid_q),
    .kv_sop        (kv_sop_q),
    .kv_data       (kv_data_q),
    .pc_page_valid (pc_page_valid),
    .pc_page_tag   (pc_page_tag),
    .pc_page_num   (pc_page_num),
    .pc_page_cnt   (pc_page_cnt),
    .pc_page_first (pc_page_first),
    .pc_page_last  (pc_page_last),
    .pc_qload      (pc_qload),
    .pc_release    (pc_release),
    .pc_page_done  (pc_page_done),
    .pc_seq_start  (pc_seq_start),
    .pc_drop       (pc_drop),
    .pc_port_wait  (pc_port_wait),
    .nr_valid      (nr_valid),
    .nr_last       (),
    .nr_data       (nr_data),
    .nr_credit     (nr_credit),
    .sl0_key       (sl_key[0]),
    .sl0_value     (sl_value[0]),
    .sl0_side      (sl_side[0]),
    .sl0_ctrl      (sl_ctrl[0]),
    .dg0_grant     (dg_grant[0]),
    .dr0_valid     (dr_valid[0]),
    .dr0_data      (dr_data[0]),
    .dr0_pend      (dr_pend[0]),
    .dr0_max       (dr_max[0]),
    .dr0_sum       (dr_sum[0]),
    .dr0_vexp      (dr_vexp[0]),
    .sl1_key       (sl_key[1]),
    .sl1_value     (sl_value[1]),
    .sl1_side      (sl_side[1]),
    .sl1_ctrl      (sl_ctrl[1]),
    .dg1_grant     (dg_grant[1]),
    .dr1_valid     (dr_valid[1]),
    .dr1_data      (dr_data[1]),
    .dr1_pend      (dr_pend[1]),
    .dr1_max       (dr_max[1]),
    .dr1_sum       (dr_sum[1]),
    .dr1_vexp      (dr_vexp[1]),
    .sl2_key       (sl_key[2]),
    .sl2_value     (sl_value[2]),
    .sl2_side      (sl_side[2]),
    .sl2_ctrl      (sl_ctrl[2]),
    .dg2_grant     (dg_grant[2]),
    .dr2_valid     (dr_valid[2]),
    .dr2_data      (dr_data[2]),
    .dr2_pend      (dr_pend[2]),
    .dr2_max       (dr_max[2]),
    .dr2_sum       (dr_sum[2]),
    .dr2_vexp      (dr_vexp[2]),
    .sl3_key       (sl_key[3]),
    .sl3_value     (sl_value[3]),
    .sl3_side      (sl_side[3]),
    .sl3_ctrl      (sl_ctrl[3]),
    .dg3_grant     (dg_grant[3]),
    .dr3_valid     (dr_valid[3]),
    .dr3_data      (dr_data[3]),
    .dr3_pend      (dr_pend[3]),
    .dr3_max       (dr_max[3]),
    .dr3_sum       (dr_sum[3]),
    .dr3_vexp      (dr_vexp[3])
  );
  // verilator lint_on PINCONNECTEMPTY

  // ===================================================================
  // Head lanes
  // ===================================================================

  attn_lane u_lane0 (
    .clk      (clk),
    .rst_n    (rst_tile_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[1:0]),
    .scan_out (scan_out[1:0]),
    .sl_key   (sl_key[0]),
    .sl_value (sl_value[0]),
    .sl_side  (sl_side[0]),
    .sl_ctrl  (sl_ctrl[0]),
    .ql_valid (ql_valid[0]),
    .ql_addr  (ql_addr),
    .ql_data  (ql_data),
    .dg_grant (dg_grant[0]),
    .dr_valid (dr_valid[0]),
    .dr_data  (dr_data[0]),
    .dr_pend  (dr_pend[0]),
    .dr_max   (dr_max[0]),
    .dr_sum   (dr_sum[0]),
    .dr_vexp  (dr_vexp[0])
  );

  attn_lane u_lane1 (
    .clk      (clk),
    .rst_n    (rst_tile_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[3:2]),
    .scan_out (scan_out[3:2]),
    .sl_key   (sl_key[1]),
    .sl_value (sl_value[1]),
    .sl_side  (sl_side[1]),
    .sl_ctrl  (sl_ctrl[1]),
    .ql_valid (ql_valid[1]),
    .ql_addr  (ql_addr),
    .ql_data  (ql_data),
    .dg_grant (dg_grant[1]),
    .dr_valid (dr_valid[1]),
    .dr_data  (dr_data[1]),
    .dr_pend  (dr_pend[1]),
    .dr_max   (dr_max[1]),
    .dr_sum   (dr_sum[1]),
    .dr_vexp  (dr_vexp[1])
  );

  attn_lane u_lane2 (
    .clk      (clk),
    .rst_n    (rst_tile_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[5:4]),
    .scan_out (scan_out[5:4]),
    .sl_key   (sl_key[2]),
    .sl_value (sl_value[2]),
    .sl_side  (sl_side[2]),
    .sl_ctrl  (sl_ctrl[2]),
    .ql_valid (ql_valid[2]),
    .ql_addr  (ql_addr),
    .ql_data  (ql_data),
    .dg_grant (dg_grant[2]),
    .dr_valid (dr_valid[2]),
    .dr_data  (dr_data[2]),
    .dr_pend  (dr_pend[2]),
    .dr_max   (dr_max[2]),
    .dr_sum   (dr_sum[2]),
    .dr_vexp  (dr_vexp[2])
  );

  attn_lane u_lane3 (
    .clk      (clk),
    .rst_n    (rst_tile_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in[7:6]),
    .scan_out (scan_out[7:6]),
    .sl_key   (sl_key[3]),
    .sl_value (sl_value[3]),
    .sl_side  (sl_side[3]),
    .sl_ctrl  (sl_ctrl[3]),
    .ql_valid (ql_valid[3]),
    .ql_addr  (ql_addr),
    .ql_data  (ql_data),
    .dg_grant (dg_grant[3]),
    .dr_valid (dr_valid[3]),
    .dr_data  (dr_data[3]),
    .dr_pend  (dr_pend[3]),
    .dr_max   (dr_max[3]),
    .dr_sum   (dr_sum[3]),
    .dr_vexp  (dr_vexp[3])
  );

endmodule
