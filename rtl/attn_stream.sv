// =====================================================================
// attn_stream.sv
// Stream partition top level and its input registers
// =====================================================================

module attn_stream
  import attn_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]           scan_out,

  // KV ingress
  input  logic                 kv_valid,
  input  logic                 kv_sop,
  input  logic [127:0]         kv_data,

  // page control
  input  logic                 pc_page_valid,
  input  logic [TAG_W-1:0]     pc_page_tag,
  input  logic [PAGE_W-1:0]    pc_page_num,
  input  logic [CNT_W-1:0]     pc_page_cnt,
  input  logic                 pc_page_first,
  input  logic                 pc_page_last,
  input  logic                 pc_qload,
  output logic                 pc_release,
  output logic                 pc_page_done,
  output logic                 pc_seq_start,
  output logic                 pc_drop,
  output logic                 pc_port_wait,

  // normalized results
  output logic                 nr_valid,
  output logic                 nr_last,
  output logic [127:0]         nr_data,
  input  logic                 nr_credit,

  // lanes
  output logic [8*LANE_W-1:0]  sl0_key,
  output logic [8*LANE_W-1:0]  sl0_value,
  output logic [POS_W-1:0]     sl0_side,
  output logic [SL_CTRL_W-1:0] sl0_ctrl,
  output logic                 dg0_grant,
  input  logic                 dr0_valid,
  input  logic [DR_W-1:0]      dr0_data,
  input  logic                 dr0_pend,
  input  logic [15:0]          dr0_max,
  input  logic [31:0]          dr0_sum,
  input  logic [7:0]           dr0_vexp,

  output logic [8*LANE_W-1:0]  sl1_key,
  output logic [8*LANE_W-1:0]  sl1_value,
  output logic [POS_W-1:0]     sl1_side,
  output logic [SL_CTRL_W-1:0] sl1_ctrl,
  output logic                 dg1_grant,
  input  logic                 dr1_valid,
  input  logic [DR_W-1:0]      dr1_data,
  input  logic                 dr1_pend,
  input  logic [15:0]          dr1_max,
  input  logic [31:0]          dr1_sum,
  input  logic [7:0]           dr1_vexp,

  output logic [8*LANE_W-1:0]  sl2_key,
  output logic [8*LANE_W-1:0]  sl2_value,
  output logic [POS_W-1:0]     sl2_side,
  output logic [SL_CTRL_W-1:0] sl2_ctrl,
  output logic                 dg2_grant,
  input  logic                 dr2_valid,
  input  logic [DR_W-1:0]      dr2_data,
  input  logic                 dr2_pend,
  input  logic [15:0]          dr2_max,
  input  logic [31:0]          dr2_sum,
  input  logic [7:0]           dr2_vexp,

  output logic [8*LANE_W-1:0]  sl3_key,
  output logic [8*LANE_W-1:0]  sl3_value,
  output logic [POS_W-1:0]     sl3_side,
  output logic [SL_CTRL_W-1:0] sl3_ctrl,
  output logic                 dg3_grant,
  input  logic                 dr3_valid,
  input  logic [DR_W-1:0]      dr3_data,
  input  logic                 dr3_pend,
  input  logic [15:0]          dr3_max,
  input  logic [31:0]          dr3_sum,
  input  logic [7:0]           dr3_vexp
);

  // ===================================================================
  // Input registers
  // ===================================================================

  logic reset_n_q;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  logic                 kv_valid_q;
  logic                 kv_sop_q;
  logic [127:0]         kv_data_q;
  logic                 page_valid_q;
  logic [TAG_W-1:0]     page_tag_q;
  logic [PAGE_W-1:0]    page_num_q;
  logic [CNT_W-1:0]     page_cnt_q;
  logic                 page_first_q;
  logic                 page_last_q;
  logic                 qload_q;
  logic                 credit_q;
  logic [3:0]           dr_valid_q;
  logic [3:0]           dr_pend_q;
  logic [3:0][DR_W-1:0] dr_data_q;
  logic [3:0][15:0]     dr_max_q;
  logic [3:0][31:0]     dr_sum_q;
  logic [3:0][7:0]      dr_vexp_q;
  logic [3:0]           dr_valid;
  logic [3:0][DR_W-1:0] dr_data;

  assign dr_valid = {dr3_valid, dr2_valid, dr1_valid, dr0_valid};
  assign dr_data  = {dr3_data, dr2_data, dr1_data, dr0_data};

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      kv_valid_q   <= 1'b0;
      page_valid_q <= 1'b0;
      qload_q      <= 1'b0;
      credit_q     <= 1'b0;
      dr_valid_q   <= '0;
      dr_pend_q    <= '0;
    end else begin
      kv_valid_q   <= kv_valid;
      page_valid_q <= pc_page_valid;
      qload_q      <= pc_qload;
      credit_q     <= nr_credit;
      dr_valid_q   <= dr_valid;
      dr_pend_q    <= {dr3_pend, dr2_pend, dr1_pend, dr0_pend};
    end
  end

  always_ff @(posedge clk) begin
    kv_sop_q     <= kv_sop;
    kv_data_q    <= kv_data;
    page_tag_q   <= pc_page_tag;
    page_num_q   <= pc_page_num;
    page_cnt_q   <= pc_page_cnt;
    page_first_q <= pc_page_first;
    page_last_q  <= pc_page_last;
    dr_max_q     <= {dr3_max, dr2_max, dr1_max, dr0_max};
    dr_sum_q     <= {dr3_sum, dr2_sum, dr1_sum, dr0_sum};
    dr_vexp_q    <= {dr3_vexp, dr2_vexp, dr1_vexp, dr0_vexp};
    for (int lane = 0; lane < 4; lane++) begin
      if (dr_valid[lane]) begin
        dr_data_q[lane] <= dr_data[lane];
      end
    end
  end

  // ===================================================================
  // Ingress and page records
  // ===================================================================

  logic              fill_valid;
  logic              fill_value;
  logic [6:0]        fill_slot;
  logic [2:0]        fill_word;
  logic [127:0]      fill_data;
  logic [8:0]        fill_row;
  logic              page_next;
  logic [PAGE_W-1:0] issue_page;
  logic [CNT_W-1:0]  issue_cnt;
  logic              issue_first;
  logic              issue_last;
  logic [15:0]       issue_key_scale;
  logic [15:0]       issue_value_scale;

  stream_ingress u_ingress (
    .clk               (clk),
    .rst_n             (reset_n_q),
    .kv_valid          (kv_valid_q),
    .kv_sop            (kv_sop_q),
    .kv_data           (kv_data_q),
    .page_valid        (page_valid_q),
    .page_tag          (page_tag_q),
    .page_num          (page_num_q),
    .page_cnt          (page_cnt_q),
    .page_first        (page_first_q),
    .page_last         (page_last_q),
    .fill_valid        (fill_valid),
    .fill_value        (fill_value),
    .fill_slot         (fill_slot),
    .fill_word         (fill_word),
    .fill_data         (fill_data),
    .fill_row          (fill_row),
    .page_done         (page_next),
    .issue_page        (issue_page),
    .issue_cnt         (issue_cnt),
    .issue_first       (issue_first),
    .issue_last        (issue_last),
    .issue_key_scale   (issue_key_scale),
    .issue_value_scale (issue_value_scale),
    .drop              (pc_drop)
  );

  // ===================================================================
  // Page buffer
  // ===================================================================

  logic [7:0][127:0] key_words;
  logic [7:0]        key_ready;
  logic [7:0]        key_late;
  logic              key_consume;
  logic [2:0]        key_consume_word;
  logic [7:0][127:0] value_words;
  logic [7:0]        value_ready;
  logic [7:0]        value_late;
  logic              value_consume;
  logic [2:0]        value_consume_word;

  stream_bank #(
    .VALUE (1'b0)
  ) u_key_bank (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .fill_valid   (fill_valid),
    .fill_value   (fill_value),
    .fill_slot    (fill_slot),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_row     (fill_row),
    .consume      (key_consume),
    .consume_word (key_consume_word),
    .words        (key_words),
    .ready        (key_ready),
    .late         (key_late),
    // verilator lint_off PINCONNECTEMPTY
    .row_read     ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // a slot is free once its value row has been read
  stream_bank #(
    .VALUE (1'b1)
  ) u_value_bank (
    .clk          (clk),
    .rst_n        (reset_n_q),
    .fill_valid   (fill_valid),
    .fill_value   (fill_value),
    .fill_slot    (fill_slot),
    .fill_word    (fill_word),
    .fill_data    (fill_data),
    .fill_row     (fill_row),
    .consume      (value_consume),
    .consume_word (value_consume_word),
    .words        (value_words),
    .ready        (value_ready),
    .late         (value_late),
    .row_read     (pc_release)
  );

  // ===================================================================
  // Slice issue
  // ===================================================================

  logic                            drain_ready;
  logic                            seq_begin;
  logic [3:0][8*LANE_W-1:0]        sl_key;
  logic [3:0][8*LANE_W-1:0]        sl_value;
  logic [3:0][POS_W-1:0]           sl_side;
  logic [3:0][SL_CTRL_W-1:0]       sl_ctrl;

  stream_issue u_issue (
    .clk                (clk),
    .rst_n              (reset_n_q),
    .qload              (qload_q),
    .drain_ready        (drain_ready),
    .seq_begin          (seq_begin),
    .issue_page         (issue_page),
    .issue_cnt          (issue_cnt),
    .issue_first        (issue_first),
    .issue_last         (issue_last),
    .issue_key_scale    (issue_key_scale),
    .issue_value_scale  (issue_value_scale),
    .page_next          (page_next),
    .key_words          (key_words),
    .key_ready          (key_ready),
    .key_late           (key_late),
    .key_consume        (key_consume),
    .key_consume_word   (key_consume_word),
    .value_words        (value_words),
    .value_ready        (value_ready),
    .value_late         (value_late),
    .value_consume      (value_consume),
    .value_consume_word (value_consume_word),
    .page_done          (pc_page_done),
    .seq_start          (pc_seq_start),
    .port_wait          (pc_port_wait),
    .sl_key             (sl_key),
    .sl_value           (sl_value),
    .sl_side            (sl_side),
    .sl_ctrl            (sl_ctrl)
  );

  assign sl0_key   = sl_key[0];
  assign sl0_value = sl_value[0];
  assign sl0_side  = sl_side[0];
  assign sl0_ctrl  = sl_ctrl[0];
  assign sl1_key   = sl_key[1];
  assign sl1_value = sl_value[1];
  assign sl1_side  = sl_side[1];
  assign sl1_ctrl  = sl_ctrl[1];
  assign sl2_key   = sl_key[2];
  assign sl2_value = sl_value[2];
  assign sl2_side  = sl_side[2];
  assign sl2_ctrl  = sl_ctrl[2];
  assign sl3_key   = sl_key[3];
  assign sl3_value = sl_value[3];
  assign sl3_side  = sl_side[3];
  assign sl3_ctrl  = sl_ctrl[3];

  // ===================================================================
  // Drain and normalizer
  // ===================================================================

  logic [3:0]        grant;
  logic              header_send;
  logic [127:0]      header_beat;
  logic              word_take;
  logic [1:0]        word_lane;
  logic              word_last;
  logic [3:0][26:0]  digits;

  stream_drain u_drain (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .lane_pend   (dr_pend_q),
    .lane_valid  (dr_valid_q),
    .lane_max    (dr_max_q),
    .lane_sum    (dr_sum_q),
    .grant       (grant),
    .seq_begin   (seq_begin),
    .drain_ready (drain_ready),
    .credit      (credit_q),
    .result_end  (nr_last),
    .header_send (header_send),
    .header_beat (header_beat),
    .word_take   (word_take),
    .word_lane   (word_lane),
    .word_last   (word_last),
    .digits      (digits)
  );

  stream_normalizer u_normalizer (
    .clk         (clk),
    .rst_n       (reset_n_q),
    .lane_data   (dr_data_q),
    .lane_sum    (dr_sum_q),
    .lane_vexp   (dr_vexp_q),
    .word_take   (word_take),
    .word_lane   (word_lane),
    .word_last   (word_last),
    .digits      (digits),
    .header_send (header_send),
    .header_beat (header_beat),
    .nr_valid    (nr_valid),
    .nr_last     (nr_last),
    .nr_data     (nr_data)
  );

  assign dg0_grant = grant[0];
  assign dg1_grant = grant[1];
  assign dg2_grant = grant[2];
  assign dg3_grant = grant[3];

  // scan chains are stitched after synthesis
  assign scan_out = 2'b00;

endmodule
