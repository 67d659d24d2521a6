// =====================================================================
// stream_tb.sv
// Unit testbench of the stream partition
// =====================================================================

`timescale 1ns/1ps

module stream_tb;

  import attn_pkg::*;

  // ===================================================================
  // Settings
  // ===================================================================

  localparam int SETS       = 6;
  localparam int LANE_WORDS = 3 + 128 + 64;
  localparam int SET_WORDS  = 4 * LANE_WORDS + 8;
  localparam int BEATS      = 2 + 4 * SLICES;
  localparam int WATCHDOG   = 60000;

  // one sequence of the plan
  typedef struct {
    int tag;
    int length;
    int qload_wait;
    int gap_percent;
    int bad_header;
    int stall_beat;
    int stall;
    bit exact;
    bit tight;
  } plan_t;

  plan_t plan[$];
  string test;
  int    latency;
  int    reset_at;
  int    stray_pages;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "main";
    end
    latency     = 24;
    reset_at    = -1;
    stray_pages = 0;

    // tag, length, qload wait, ingress gaps %, bad header, result stall
    // from beat, stall cycles, exact lag, start on the 48th grant
    if (test == "main") begin
      plan.push_back('{8'h11, 100, 0,    0,  1, 0,  0,   1'b1, 1'b0});
      plan.push_back('{8'h22, 1,   0,    0,  2, 0,  0,   1'b1, 1'b1});
      plan.push_back('{8'h33, 200, 0,    35, 0, 0,  0,   1'b0, 1'b0});
      plan.push_back('{8'h44, 130, 8000, 0,  3, 0,  0,   1'b1, 1'b0});
      plan.push_back('{8'h55, 300, 0,    0,  0, 0,  400, 1'b1, 1'b1});
      plan.push_back('{8'h66, 64,  0,    0,  0, 22, 150, 1'b1, 1'b0});
      plan.push_back('{8'h67, 128, 0,    0,  0, 0,  0,   1'b1, 1'b0});
      stray_pages = 1;
    end else if (test == "reset") begin
      plan.push_back('{8'h71, 150, 0,    0,  0, 0,  0,   1'b1, 1'b0});
      plan.push_back('{8'h72, 70,  0,    0,  0, 0,  0,   1'b1, 1'b0});
      plan.push_back('{8'h73, 65,  0,    20, 1, 0,  0,   1'b0, 1'b0});
      latency  = 300;
      reset_at = 1200;
    end else begin
      $display("BENCH FAIL unknown test %s", test);
      $finish;
    end
  end

  // ===================================================================
  // Design under test
  // ===================================================================

  logic                            clk = 1'b0;
  logic                            rst_n = 1'b0;
  logic                            kv_valid = 1'b0;
  logic                            kv_sop = 1'b0;
  logic [127:0]                    kv_data = '0;
  logic                            pc_page_valid = 1'b0;
  logic [TAG_W-1:0]                pc_page_tag = '0;
  logic [PAGE_W-1:0]               pc_page_num = '0;
  logic [CNT_W-1:0]                pc_page_cnt = '0;
  logic                            pc_page_first = 1'b0;
  logic                            pc_page_last = 1'b0;
  logic                            pc_qload = 1'b0;
  logic                            pc_release;
  logic                            pc_page_done;
  logic                            pc_seq_start;
  logic                            pc_drop;
  logic                            pc_port_wait;
  logic                            nr_valid;
  logic                            nr_last;
  logic [127:0]                    nr_data;
  logic                            nr_credit = 1'b0;
  logic [1:0]                      scan_out;
  logic [3:0][8*LANE_W-1:0]        sl_key;
  logic [3:0][8*LANE_W-1:0]        sl_value;
  logic [3:0][POS_W-1:0]           sl_side;
  logic [3:0][SL_CTRL_W-1:0]       sl_ctrl;
  logic [3:0]                      dg_grant;
  logic [3:0]                      dr_valid = '0;
  logic [3:0][DR_W-1:0]            dr_data = '0;
  logic [3:0]                      dr_pend = '0;
  logic [3:0][15:0]                dr_max = '0;
  logic [3:0][31:0]                dr_sum = '0;
  logic [3:0][7:0]                 dr_vexp = '0;

  always #0.5 clk = ~clk;

  attn_stream dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out),
    .kv_valid      (kv_valid),
    .kv_sop        (kv_sop),
    .kv_data       (kv_data),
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
    .nr_last       (nr_last),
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

  // ===================================================================
  // Checks and common state
  // ===================================================================

  int cycle;
  int errors;
  int epoch;
  bit in_reset;
  int results_done;
  bit last_word_out[4];

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic logic [31:0] mix(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x >> 16);
    y = y * 32'h7feb352d;
    y = y ^ (y >> 15);
    y = y * 32'h846ca68b;
    return y ^ (y >> 16);
  endfunction

  // beat w of a key (value = 0) or value (value = 1) row
  function automatic logic [127:0] row_word(input int tag, input int page, input int token,
                                            input bit value, input int word);
    logic [31:0] base;
    base = {tag[7:0], page[9:0], token[5:0], value, word[2:0], 4'd0};
    return {mix(base | 32'd3), mix(base | 32'd2), mix(base | 32'd1), mix(base)};
  endfunction

  function automatic logic [15:0] page_scale(input int tag, input int page, input bit value);
    logic [31:0] base;
    base = {12'h5CA, tag[7:0], page[9:0], 1'b0, value};
    return mix(base)[15:0];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $display("BENCH FAIL watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // ===================================================================
  // Normalizer vectors
  // ===================================================================

  logic [31:0] vectors [SETS * SET_WORDS];

  initial begin
    $readmemh("tests/unit/stream/normalizer_vectors.hex", vectors);
  end

  function automatic int lane_base(input int set, input int lane);
    return (set % SETS) * SET_WORDS + lane * LANE_WORDS;
  endfunction

  function automatic logic [DR_W-1:0] vector_word(input int set, input int lane, input int word);
    logic [DR_W-1:0] data;
    for (int j = 0; j < LANE_W; j++) begin
      data[32*j +: 32] = vectors[lane_base(set, lane) + 3 + LANE_W * word + j];
    end
    return data;
  endfunction

  function automatic logic [127:0] vector_beat(input int set, input int beat);
    logic [127:0] data;
    int           lane;
    int           word;
    if (beat < 2) begin
      for (int i = 0; i < 4; i++) begin
        data[32*i +: 32] = vectors[(set % SETS) * SET_WORDS + 4 * LANE_WORDS + 4 * beat + i];
      end
    end else begin
      lane = (beat - 2) / SLICES;
      word = (beat - 2) % SLICES;
      for (int i = 0; i < 4; i++) begin
        data[32*i +: 32] = vectors[lane_base(set, lane) + 3 + 128 + 4 * word + i];
      end
    end
    return data;
  endfunction

  // ===================================================================
  // Top model: fetch requests and query loads
  // ===================================================================

  typedef struct {
    int seq;
    int tag;
    int page;
    int count;
    bit first;
    bit last;
    int sent;
    int epoch;
  } request_t;

  request_t to_request[$];
  request_t to_memory[$];
  int       slots_free;
  int       pages_open;
  int       requested_tokens;
  int       requested_pages;
  int       releases;
  int       pages_done;
  int       drops;
  int       drops_expected;
  int       seq_starts;
  int       seq_start_cycle[$];
  int       qload_cycle[$];
  int       qload_given;

  task automatic queue_requests();
    int pages;
    int order[$];
    for (int s = 0; s < plan.size(); s++) begin
      pages = (plan[s].length + PAGE_TOKENS - 1) / PAGE_TOKENS;
      order = {0};
      if (pages > 1) begin
        order.push_back(pages - 1);
      end
      for (int p = 1; p < pages - 1; p++) begin
        order.push_back(p);
      end
      for (int i = 0; i < order.size(); i++) begin
        request_t request;
        request.seq   = s;
        request.tag   = plan[s].tag;
        request.page  = order[i];
        request.count = (order[i] == pages - 1) ? plan[s].length - PAGE_TOKENS * (pages - 1) : PAGE_TOKENS;
        request.first = i == 0;
        request.last  = i == order.size() - 1;
        to_request.push_back(request);
      end
    end
  endtask

  always @(posedge clk) begin
    pc_page_valid <= 1'b0;
    pc_qload      <= 1'b0;
    if (in_reset) begin
      slots_free <= SLOTS;
      pages_open <= 0;
    end else begin
      automatic int free = slots_free + int'(pc_release);
      automatic int open = pages_open - int'(pc_page_done);
      releases   <= releases + int'(pc_release);
      pages_done <= pages_done + int'(pc_page_done);
      if (to_request.size() > 0 && to_request[0].count <= free && open < MAX_PAGES) begin
        request_t request;
        request       = to_request.pop_front();
        request.sent  = cycle;
        request.epoch = epoch;
        to_memory.push_back(request);
        pc_page_valid <= 1'b1;
        pc_page_tag   <= request.tag[TAG_W-1:0];
        pc_page_num   <= request.page[PAGE_W-1:0];
        pc_page_cnt   <= request.count[CNT_W-1:0];
        pc_page_first <= request.first;
        pc_page_last  <= request.last;
        free -= request.count;
        open += 1;
        requested_tokens <= requested_tokens + request.count;
        requested_pages  <= requested_pages + 1;
      end
      slots_free <= free;
      pages_open <= open;

      // queries of sequence k are loaded after the start of sequence k - 1
      if (qload_given < plan.size()) begin
        automatic int since = (qload_given == 0) ? 0 : seq_start_cycle.size() >= qload_given
                                                     ? seq_start_cycle[qload_given - 1] : -1;
        if (since >= 0 && cycle >= since + 4 + plan[qload_given].qload_wait) begin
          pc_qload    <= 1'b1;
          qload_given <= qload_given + 1;
          qload_cycle.push_back(cycle);
        end
      end
    end
    if (pc_drop) begin
      drops <= drops + 1;
    end
  end

  // ===================================================================
  // Memory model
  // ===================================================================

  typedef struct {
    int  seq;
    int  tag;
    int  page;
    int  token;
    bit  first;
    bit  last;
    logic [15:0] key_scale;
    logic [15:0] value_scale;
  } token_t;

  token_t tokens[$];

  task automatic beat(input bit sop, input logic [127:0] data, input int gap_percent);
    while (in_reset || (gap_percent > 0 && $urandom_range(99) < gap_percent)) begin
      kv_valid <= 1'b0;
      @(posedge clk);
    end
    kv_valid <= 1'b1;
    kv_sop   <= sop;
    kv_data  <= data;
    @(posedge clk);
    kv_valid <= 1'b0;
  endtask

  task automatic send_page(input request_t request, input int tag, input int page, input int count,
                           input bit expected, input int gap_percent);
    logic [127:0] header;
    header        = '0;
    header[7:0]   = tag[7:0];
    header[17:8]  = page[9:0];
    header[24:18] = count[6:0];
    header[47:32] = page_scale(tag, page, 1'b0);
    header[63:48] = page_scale(tag, page, 1'b1);
    header[127:64] = {mix(32'(cycle)), mix(32'(page))};
    beat(1'b1, header, gap_percent);
    for (int t = 0; t < count; t++) begin
      if (expected && t == 0) begin
        for (int k = 0; k < count; k++) begin
          token_t token;
          token.seq         = request.seq;
          token.tag         = tag;
          token.page        = page;
          token.token       = k;
          token.first       = request.first && k == 0;
          token.last        = request.last && k == count - 1;
          token.key_scale   = page_scale(tag, page, 1'b0);
          token.value_scale = page_scale(tag, page, 1'b1);
          tokens.push_back(token);
        end
      end
      for (int half = 0; half < 2; half++) begin
        for (int w = 0; w < 8; w++) begin
          beat(1'b0, row_word(tag, page, t, half[0], w), gap_percent);
        end
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge clk);
      if (to_memory.size() > 0 && !in_reset && cycle >= to_memory[0].sent + latency) begin
        request_t request;
        int       gaps;
        bit       current;
        request = to_memory.pop_front();
        gaps    = plan[request.seq].gap_percent;
        current = request.epoch == epoch;
        if (current && request.first && plan[request.seq].bad_header != 0) begin
          case (plan[request.seq].bad_header)
            1:       send_page(request, request.tag ^ 8'h80, request.page, request.count, 1'b0, gaps);
            2:       send_page(request, request.tag, request.page + 1, request.count, 1'b0, gaps);
            default: send_page(request, request.tag, request.page, request.count - 1 + 2 * (request.count == 1), 1'b0, gaps);
          endcase
          drops_expected++;
        end
        if (!current) begin
          drops_expected++;
        end
        send_page(request, request.tag, request.page, request.count, current, gaps);
      end else if (to_memory.size() == 0 && to_request.size() == 0 && stray_pages > 0
                   && results_done == plan.size()) begin
        request_t request;
        request.seq   = 0;
        request.first = 1'b0;
        request.last  = 1'b0;
        stray_pages--;
        drops_expected++;
        send_page(request, 8'h7E, 3, 2, 1'b0, 0);
      end
    end
  end

  // ===================================================================
  // Slice bus monitor
  // ===================================================================

  int key_slice;
  int key_index;
  int value_slice;
  int value_index;
  int key_end_cycle[int];
  int value_start_cycle[int];
  int lag_exact;
  int lag_longer;
  int seq_last_key_cycle[int];
  int gap_cycles[int];

  always @(posedge clk) begin
    if (in_reset) begin
      key_slice   <= 0;
      value_slice <= 0;
    end else begin
      automatic logic [SL_CTRL_W-1:0] ctrl = sl_ctrl[0];
      automatic token_t token;

      // four identical copies, data compared where valid
      for (int lane = 1; lane < 4; lane++) begin
        if (sl_ctrl[lane] !== ctrl
            || (ctrl[SL_K_VALID] && (sl_key[lane] !== sl_key[0] || sl_side[lane] !== sl_side[0]))
            || (ctrl[SL_V_VALID] && sl_value[lane] !== sl_value[0])) begin
          fail($sformatf("slice bus copy %0d differs from copy 0", lane));
        end
      end

      if (pc_port_wait !== 1'b0) begin
        fail("pc_port_wait asserted");
      end
      if (pc_seq_start !== (ctrl[SL_K_VALID] & ctrl[SL_K_START] & ctrl[SL_K_FIRST])) begin
        fail("pc_seq_start is not aligned with slice 0 of a first key");
      end

      // keys
      if (ctrl[SL_K_VALID]) begin
        if (key_index >= tokens.size()) begin
          fail("key slice without a received token");
        end else begin
          token = tokens[key_index];
          if (ctrl[SL_K_START] !== (key_slice == 0)) begin
            fail($sformatf("k_start wrong on slice %0d of key %0d", key_slice, key_index));
          end
          if (key_slice == 0) begin
            if (ctrl[SL_K_FIRST] !== token.first || ctrl[SL_K_LAST] !== token.last) begin
              fail($sformatf("k_first/k_last wrong on key %0d", key_index));
            end
            if (sl_side[0] !== 16'(token.page * PAGE_TOKENS + token.token)) begin
              fail($sformatf("key position %h wrong on key %0d", sl_side[0], key_index));
            end
            if (token.first) begin
              if (seq_starts >= qload_cycle.size() || qload_cycle[seq_starts] + 3 > cycle) begin
                fail($sformatf("sequence %0d starts before its queries are loaded", token.seq));
              end
              seq_starts <= seq_starts + 1;
              seq_start_cycle.push_back(cycle);
              if (token.seq > 0 && seq_last_key_cycle.exists(token.seq - 1)) begin
                gap_cycles[token.seq] = cycle - seq_last_key_cycle[token.seq - 1] - 1;
              end
            end
          end
          if (key_slice == 1 && sl_side[0] !== token.key_scale) begin
            fail($sformatf("key scale wrong on key %0d", key_index));
          end
          if (key_slice == 2 && sl_side[0] !== token.value_scale) begin
            fail($sformatf("value scale wrong on key %0d", key_index));
          end
          if (sl_key[0] !== row_word(token.tag, token.page, token.token, 1'b0, key_slice / 2)[64 * (key_slice % 2) +: 64]) begin
            fail($sformatf("key data wrong on slice %0d of key %0d", key_slice, key_index));
          end
          if (key_slice == 15) begin
            key_end_cycle[key_index] = cycle;
            if (key_index >= 2 && !value_start_cycle.exists(key_index - 2)) begin
              fail($sformatf("last slice of key %0d before value row %0d started", key_index, key_index - 2));
            end
            if (token.last) begin
              seq_last_key_cycle[token.seq] = cycle;
            end
            key_index <= key_index + 1;
          end
        end
        key_slice <= (key_slice + 1) % SLICES;
      end else if (ctrl[SL_K_START] | ctrl[SL_K_FIRST] | ctrl[SL_K_LAST]) begin
        fail("key control bit without k_valid");
      end

      // values
      if (ctrl[SL_V_VALID]) begin
        if (!key_end_cycle.exists(value_index)) begin
          fail($sformatf("value row %0d before its key", value_index));
        end else begin
          token = tokens[value_index];
          if (ctrl[SL_V_START] !== (value_slice == 0)) begin
            fail($sformatf("v_start wrong on slice %0d of row %0d", value_slice, value_index));
          end
          if (value_slice == 0) begin
            automatic int lag = cycle - key_end_cycle[value_index];
            value_start_cycle[value_index] = cycle;
            if (lag < LAG) begin
              fail($sformatf("value row %0d starts %0d cycles after its key", value_index, lag));
            end else if (lag == LAG) begin
              lag_exact <= lag_exact + 1;
            end else begin
              lag_longer <= lag_longer + 1;
              if (plan[token.seq].exact) begin
                fail($sformatf("value row %0d of an unbroken stream starts %0d cycles after its key",
                               value_index, lag));
              end
            end
          end
          if (sl_value[0] !== row_word(token.tag, token.page, token.token, 1'b1, value_slice / 2)[64 * (value_slice % 2) +: 64]) begin
            fail($sformatf("value data wrong on slice %0d of row %0d", value_slice, value_index));
          end
          if (value_slice == 15) begin
            value_index <= value_index + 1;
          end
        end
        value_slice <= (value_slice + 1) % SLICES;
      end else if (ctrl[SL_V_START]) begin
        fail("v_start without v_valid");
      end
    end
  end

  // ===================================================================
  // Lane models
  // ===================================================================

  // Each lane queues the first and last flags of its keys, finishes a
  // set three cycles after the last value row of a sequence, and reads
  // one drain word for each grant in a cycle without a read-modify-write.
  // The start rules must leave every grant a free read port at once.
  bit lane_key_first[4][$];
  bit lane_key_last[4][$];
  bit lane_row_first[4];
  bit lane_row_last[4];
  int lane_row_slice[4];
  int lane_finish_at[4][$];
  int lane_sets[4][$];
  int lane_set_count[4];
  int lane_grants[4];
  int lane_granted[4];
  int lane_word[4];
  int lane_grant_cycle[4][$];
  bit lane_read[4];
  int lane_read_word[4];
  int grant_cycles[int][$];

  always @(posedge clk) begin
    if (in_reset) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_key_first[lane].delete();
        lane_key_last[lane].delete();
        lane_finish_at[lane].delete();
        lane_sets[lane].delete();
        lane_grant_cycle[lane].delete();
        lane_row_slice[lane] = 0;
        lane_set_count[lane] = 0;
        lane_grants[lane]    = 0;
        lane_granted[lane]   = 0;
        lane_word[lane]      = 0;
        lane_read[lane]      = 0;
        dr_valid[lane] <= 1'b0;
        dr_pend[lane]  <= 1'b0;
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        automatic logic [SL_CTRL_W-1:0] ctrl = sl_ctrl[lane];
        automatic bit busy = 1'b0;
        automatic bit pop  = 1'b0;

        // slice bus
        if (ctrl[SL_K_VALID] && ctrl[SL_K_START]) begin
          lane_key_first[lane].push_back(ctrl[SL_K_FIRST]);
          lane_key_last[lane].push_back(ctrl[SL_K_LAST]);
        end
        if (ctrl[SL_V_VALID]) begin
          if (ctrl[SL_V_START]) begin
            if (lane_key_first[lane].size() == 0) begin
              fail($sformatf("lane %0d value row without a key", lane));
            end else begin
              lane_row_first[lane] = lane_key_first[lane].pop_front();
              lane_row_last[lane]  = lane_key_last[lane].pop_front();
            end
          end
          busy = !lane_row_first[lane];
          if (lane_row_slice[lane] == 15 && lane_row_last[lane]) begin
            lane_finish_at[lane].push_back(cycle + 3);
          end
          lane_row_slice[lane] = (lane_row_slice[lane] + 1) % SLICES;
        end

        // finished sets
        while (lane_finish_at[lane].size() > 0 && lane_finish_at[lane][0] <= cycle) begin
          void'(lane_finish_at[lane].pop_front());
          lane_sets[lane].push_back(lane_set_count[lane]);
          lane_set_count[lane]++;
        end

        // grants
        if (dg_grant[lane]) begin
          if (lane_sets[lane].size() == 0) begin
            fail($sformatf("grant to lane %0d without a finished set", lane));
          end else if (lane_granted[lane] >= SLICES) begin
            fail($sformatf("more than %0d grants to lane %0d for one set", SLICES, lane));
          end
          if (lane_sets[lane].size() > 0) begin
            grant_cycles[lane_sets[lane][0]].push_back(cycle);
          end
          lane_grants[lane]++;
          lane_granted[lane]++;
          lane_grant_cycle[lane].push_back(cycle);
        end

        // drain word read and output register
        dr_valid[lane] <= lane_read[lane];
        if (lane_read[lane]) begin
          dr_data[lane] <= vector_word(lane_sets[lane][0], lane, lane_read_word[lane]);
          pop = lane_read_word[lane] == SLICES - 1;
        end
        lane_read[lane] = 1'b0;
        if (lane_grants[lane] > 0 && !busy && lane_sets[lane].size() > 0) begin
          lane_read[lane]      = 1'b1;
          lane_read_word[lane] = lane_word[lane];
          lane_word[lane]      = (lane_word[lane] + 1) % SLICES;
          lane_grants[lane]--;
          if (lane_grant_cycle[lane].pop_front() != cycle) begin
            fail($sformatf("lane %0d drain word waited for its read port", lane));
          end
        end

        // the oldest set leaves in the cycle after its last word
        if (last_word_out[lane]) begin
          void'(lane_sets[lane].pop_front());
          lane_granted[lane] = 0;
        end
        last_word_out[lane] <= pop;
        dr_pend[lane] <= lane_sets[lane].size() > 0;
        if (lane_sets[lane].size() > 0) begin
          automatic int set = lane_sets[lane][0];
          dr_max[lane]  <= vectors[lane_base(set, lane)][15:0];
          dr_sum[lane]  <= vectors[lane_base(set, lane) + 1];
          dr_vexp[lane] <= vectors[lane_base(set, lane) + 2][7:0];
        end
      end
    end
  end

  // ===================================================================
  // Result buffer model and result checks
  // ===================================================================

  int buffer_fill;
  int beat_index;
  int stall_until;

  always @(posedge clk) begin
    nr_credit <= 1'b0;
    if (in_reset) begin
      buffer_fill = 0;
      beat_index  <= 0;
      stall_until <= 0;
    end else begin
      if (nr_valid) begin
        automatic logic [127:0] expected = vector_beat(results_done, beat_index);
        buffer_fill++;
        if (buffer_fill > RES_DEPTH) begin
          fail("result buffer overflow");
        end
        if (nr_data !== expected) begin
          fail($sformatf("result %0d beat %0d is %h, expected %h", results_done, beat_index, nr_data, expected));
        end
        if (nr_last !== (beat_index == BEATS - 1)) begin
          fail($sformatf("nr_last wrong on beat %0d", beat_index));
        end
        if (beat_index == plan[results_done].stall_beat && plan[results_done].stall > 0) begin
          stall_until <= cycle + plan[results_done].stall;
        end
        if (beat_index == BEATS - 1) begin
          beat_index   <= 0;
          results_done <= results_done + 1;
        end else begin
          beat_index <= beat_index + 1;
        end
      end else if (nr_last) begin
        fail("nr_last without nr_valid");
      end
      if (buffer_fill > 0 && cycle >= stall_until) begin
        buffer_fill--;
        nr_credit <= 1'b1;
      end
    end
  end

  // ===================================================================
  // Sequence
  // ===================================================================

  initial begin
    cycle    = 0;
    errors   = 0;
    epoch    = 0;
    in_reset = 1'b1;
    queue_requests();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n    = 1'b1;
    in_reset = 1'b0;

    if (reset_at > 0) begin
      wait (cycle >= reset_at);
      run_reset();
    end

    wait (results_done == plan.size() && stray_pages == 0);
    repeat (200) @(posedge clk);
    finish_checks();
  end

  // Reset in mid-traffic. Sequences with a request sent are lost, their
  // pages still arrive and are dropped, and the rest run from idle. The
  // bench changes state between clock edges to stay clear of races.
  task automatic run_reset();
    int lost;
    @(negedge clk);
    $display("reset at cycle %0d after %0d keys and %0d value rows", cycle, key_index, value_index);
    rst_n    = 1'b0;
    in_reset = 1'b1;
    epoch++;
    repeat (3) @(negedge clk);

    lost = plan.size();
    if (to_request.size() > 0) begin
      lost = to_request[0].first ? to_request[0].seq : to_request[0].seq + 1;
    end
    for (int i = 0; i < lost; i++) begin
      plan.delete(0);
    end
    while (to_request.size() > 0 && to_request[0].seq < lost) begin
      void'(to_request.pop_front());
    end
    for (int i = 0; i < to_request.size(); i++) begin
      to_request[i].seq -= lost;
    end
    for (int i = 0; i < to_memory.size(); i++) begin
      to_memory[i].seq = 0;
    end
    tokens.delete();
    key_end_cycle.delete();
    value_start_cycle.delete();
    seq_start_cycle.delete();
    qload_cycle.delete();
    seq_last_key_cycle.delete();
    gap_cycles.delete();
    grant_cycles.delete();
    key_index        = 0;
    value_index      = 0;
    lag_exact        = 0;
    lag_longer       = 0;
    results_done     = 0;
    qload_given      = 0;
    seq_starts       = 0;
    requested_tokens = 0;
    requested_pages  = 0;
    releases         = 0;
    pages_done       = 0;

    // the first cycle out of reset at the partition carries a request
    rst_n    = 1'b1;
    in_reset = 1'b0;
  endtask

  task automatic finish_checks();
    if (tokens.size() != key_index || key_index != value_index) begin
      fail($sformatf("%0d tokens received, %0d keys and %0d value rows issued", tokens.size(), key_index, value_index));
    end
    if (releases != requested_tokens) begin
      fail($sformatf("%0d slots released for %0d requested", releases, requested_tokens));
    end
    if (pages_done != requested_pages) begin
      fail($sformatf("%0d pages done for %0d requested", pages_done, requested_pages));
    end
    if (drops != drops_expected) begin
      fail($sformatf("%0d headers dropped, expected %0d", drops, drops_expected));
    end
    if (seq_starts != plan.size()) begin
      fail($sformatf("%0d sequence starts for %0d sequences", seq_starts, plan.size()));
    end

    // grants: no bubble at a lane handoff without a result stall, and
    // the next sequence starts in the cycle after the 48th grant
    for (int s = 0; s < plan.size(); s++) begin
      if (grant_cycles.exists(s) && grant_cycles[s].size() == 4 * SLICES) begin
        if (plan[s].stall == 0 && grant_cycles[s][4 * SLICES - 1] - grant_cycles[s][0] != 4 * SLICES - 1) begin
          fail($sformatf("grants of result %0d span %0d cycles", s, grant_cycles[s][4 * SLICES - 1] - grant_cycles[s][0] + 1));
        end
        if (s + 1 < plan.size() && plan[s + 1].tight && s + 1 < seq_start_cycle.size()
            && seq_start_cycle[s + 1] != grant_cycles[s][3 * SLICES - 1] + 1) begin
          fail($sformatf("sequence %0d starts %0d cycles after the 48th grant of result %0d",
                         s + 1, seq_start_cycle[s + 1] - grant_cycles[s][3 * SLICES - 1], s));
        end
      end else if (s < results_done) begin
        fail($sformatf("result %0d was not granted 64 words", s));
      end
    end
    for (int s = 1; s < plan.size(); s++) begin
      if (gap_cycles.exists(s)) begin
        $display("sequence %0d: %0d idle key cycles after sequence %0d", s, gap_cycles[s], s - 1);
      end
    end
    $display("%0d keys, %0d value rows at exactly LAG, %0d later, %0d headers dropped, %0d results",
             key_index, lag_exact, lag_longer, drops, results_done);
    if (scan_out !== 2'b00) begin
      fail("scan_out not tied low");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

endmodule
