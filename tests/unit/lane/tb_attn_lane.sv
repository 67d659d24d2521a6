// =====================================================================
// tb_attn_lane.sv
// Unit testbench of the head lane
// =====================================================================

`timescale 1ns/1ps

module tb_attn_lane;
  import attn_pkg::*;

  localparam int MAX_TOKENS    = 512;
  localparam int MAX_SEQUENCES = 16;
  localparam int TOKEN_LINES   = 2 * SLICES + 1;
  localparam int QUERY_LINES   = SLICES + 1;
  localparam int EXPECT_LINES  = SLICES + 1;
  localparam int RESET_CYCLES  = 4;

  // ===================================================================
  // Lane
  // ===================================================================

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 scan_en;
  logic [1:0]           scan_in;
  logic [1:0]           scan_out;
  logic [63:0]          sl_key;
  logic [63:0]          sl_value;
  logic [15:0]          sl_side;
  logic [SL_CTRL_W-1:0] sl_ctrl;
  logic                 ql_valid;
  logic [QL_ADDR_W-1:0] ql_addr;
  logic [63:0]          ql_data;
  logic                 dg_grant;
  logic                 dr_valid;
  logic [DR_W-1:0]      dr_data;
  logic                 dr_pend;
  logic [15:0]          dr_max;
  logic [31:0]          dr_sum;
  logic [7:0]           dr_vexp;

  attn_lane dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .sl_key   (sl_key),
    .sl_value (sl_value),
    .sl_side  (sl_side),
    .sl_ctrl  (sl_ctrl),
    .ql_valid (ql_valid),
    .ql_addr  (ql_addr),
    .ql_data  (ql_data),
    .dg_grant (dg_grant),
    .dr_valid (dr_valid),
    .dr_data  (dr_data),
    .dr_pend  (dr_pend),
    .dr_max   (dr_max),
    .dr_sum   (dr_sum),
    .dr_vexp  (dr_vexp)
  );

  always #0.5 clk = ~clk;

  // ===================================================================
  // Vectors and settings
  // ===================================================================

  logic [63:0]  tokens  [MAX_TOKENS * TOKEN_LINES];
  logic [63:0]  queries [MAX_SEQUENCES * QUERY_LINES];
  logic [255:0] expects [MAX_SEQUENCES * EXPECT_LINES];

  string       dir;
  int          token_count;
  int          sequence_count;
  int          key_gap;
  int          value_gap;
  int          query_gap;
  int          grant_gap;
  int          grant_after;
  int          grant_ahead;
  int          reset_at;
  int          reset_sequence;
  int          lag;
  int          break_start;
  int          grant_flood;
  int          key_ahead;
  int          max_cycles;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // true with the given chance in percent
  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int token_sequence(int token);
    return int'(tokens[token * TOKEN_LINES + 2 * SLICES][63:56]);
  endfunction

  function automatic bit token_first(int token);
    return tokens[token * TOKEN_LINES + 2 * SLICES][48];
  endfunction

  function automatic bit token_last(int token);
    return tokens[token * TOKEN_LINES + 2 * SLICES][49];
  endfunction

  function automatic logic [15:0] token_side(int token, int slice);
    return tokens[token * TOKEN_LINES + 2 * SLICES][16 * slice +: 16];
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $display("BENCH FAIL: no +dir");
      $finish;
    end
    if (!$value$plusargs("tokens=%d", token_count)) token_count = 0;
    if (!$value$plusargs("sequences=%d", sequence_count)) sequence_count = 0;
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    if (!$value$plusargs("key_gap=%d", key_gap)) key_gap = 0;
    if (!$value$plusargs("value_gap=%d", value_gap)) value_gap = 0;
    if (!$value$plusargs("query_gap=%d", query_gap)) query_gap = 0;
    if (!$value$plusargs("grant_gap=%d", grant_gap)) grant_gap = 0;
    if (!$value$plusargs("grant_after=%d", grant_after)) grant_after = 0;
    if (!$value$plusargs("grant_ahead=%d", grant_ahead)) grant_ahead = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("reset_sequence=%d", reset_sequence)) reset_sequence = 0;
    if (!$value$plusargs("lag=%d", lag)) lag = LAG;
    if (!$value$plusargs("break_start=%d", break_start)) break_start = -1;
    if (!$value$plusargs("grant_flood=%d", grant_flood)) grant_flood = 0;
    if (!$value$plusargs("key_ahead=%d", key_ahead)) key_ahead = 0;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 2000 + 80 * token_count;
    if (random_state == 0) random_state = 1;
    if (token_count < 1 || token_count > MAX_TOKENS || sequence_count < 1 || sequence_count > MAX_SEQUENCES) begin
      $display("BENCH FAIL: %0d tokens and %0d sequences are out of range", token_count, sequence_count);
      $finish;
    end
    $readmemh({dir, "/tokens.hex"}, tokens, 0, token_count * TOKEN_LINES - 1);
    $readmemh({dir, "/queries.hex"}, queries, 0, sequence_count * QUERY_LINES - 1);
    $readmemh({dir, "/expect.hex"}, expects, 0, sequence_count * EXPECT_LINES - 1);
  end

  // ===================================================================
  // Stream, query load and drain grants
  // ===================================================================

  // The stimulus follows the issue rules of the slice bus: a key's value
  // row starts at least LAG cycles after its last key slice, the last
  // slice of key j+2 follows the start of value row j, and a sequence
  // starts only with its queries loaded and the sequence two back drained.
  int cycle;
  int in_reset;
  int first_token;
  int first_sequence;
  int key_token;
  int key_slice;
  int value_token;
  int value_slice;
  int key_end [MAX_TOKENS];
  bit value_started [MAX_TOKENS];
  int sequence_started [MAX_SEQUENCES];
  int queries_loaded [MAX_SEQUENCES];
  int load_sequence;
  int load_word;
  int drained_sets;
  int expect_set;
  int expect_word;
  int grants;
  int words_received;
  int pend_hold;
  int done_cycles;
  int value_rows;
  int lag_sum;
  int both_waiting;
  logic [55:0] header;

  bit failed;

  task automatic fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: cycle %0d: %s", cycle, message);
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic start_run(int number);
    first_sequence = number;
    first_token    = 0;
    while (first_token < token_count && token_sequence(first_token) < number) begin
      first_token = first_token + 1;
    end
    key_token      = first_token;
    key_slice      = 0;
    value_token    = first_token;
    value_slice    = 0;
    load_sequence  = number;
    load_word      = 0;
    drained_sets   = 0;
    expect_set     = number;
    expect_word    = 0;
    grants         = 0;
    words_received = 0;
    pend_hold      = 0;
    for (int t = 0; t < MAX_TOKENS; t++) begin
      key_end[t]       = -1;
      value_started[t] = 1'b0;
    end
    for (int s = 0; s < MAX_SEQUENCES; s++) begin
      sequence_started[s] = -1;
      queries_loaded[s]   = -1;
    end
  endtask

  task automatic drive_idle();
    sl_key   = {next_random(), next_random()};
    sl_value = {next_random(), next_random()};
    sl_side  = 16'(next_random());
    sl_ctrl  = '0;
    ql_valid = 1'b0;
    ql_addr  = 5'(next_random());
    ql_data  = {next_random(), next_random()};
    dg_grant = 1'b0;
  endtask

  task automatic drive_query();
    int address;
    if (load_sequence >= sequence_count || load_sequence >= MAX_SEQUENCES) return;
    if (load_sequence > first_sequence) begin
      if (sequence_started[load_sequence - 1] < 0) return;
      if (cycle < sequence_started[load_sequence - 1] + 3) return;
    end
    if (chance(query_gap)) return;
    // the scale word goes first, as the top sends it
    address  = (load_word == 0) ? SLICES : load_word - 1;
    ql_valid = 1'b1;
    ql_addr  = QL_ADDR_W'(address);
    ql_data  = queries[load_sequence * QUERY_LINES + address];
    load_word = load_word + 1;
    if (load_word == QUERY_LINES) begin
      queries_loaded[load_sequence] = cycle;
      load_sequence = load_sequence + 1;
      load_word     = 0;
    end
  endtask

  task automatic drive_key();
    int number;
    if (key_token >= token_count) return;
    number = token_sequence(key_token);
    if (key_slice == 0 && token_first(key_token)) begin
      // the last query word must be in the shadow store at the swap
      if (queries_loaded[number] < 0 || cycle <= queries_loaded[number]) return;
      if (number - first_sequence >= 2 && drained_sets < number - first_sequence - 1) return;
    end
    if (key_ahead == 0 && key_slice == SLICES - 1 && key_token - 2 >= first_token && !value_started[key_token - 2]) return;
    if (chance(key_gap)) return;
    sl_key  = tokens[key_token * TOKEN_LINES + key_slice];
    sl_side = (key_slice < 3) ? token_side(key_token, key_slice) : 16'(next_random());
    sl_ctrl[SL_K_VALID] = 1'b1;
    sl_ctrl[SL_K_START] = key_slice == 0 && key_token != break_start;
    // k_first and k_last mean something only with k_start
    sl_ctrl[SL_K_FIRST] = (key_slice == 0) ? token_first(key_token) : 1'(next_random());
    sl_ctrl[SL_K_LAST]  = (key_slice == 0) ? token_last(key_token) : 1'(next_random());
    if (key_slice == 0 && token_first(key_token)) begin
      sequence_started[number] = cycle;
    end
    if (key_slice == SLICES - 1) begin
      key_end[key_token] = cycle;
      key_token = key_token + 1;
      key_slice = 0;
    end else begin
      key_slice = key_slice + 1;
    end
  endtask

  task automatic drive_value();
    if (value_token >= token_count) return;
    if (value_slice == 0) begin
      if (key_end[value_token] < 0 || cycle < key_end[value_token] + lag) return;
    end
    if (chance(value_gap)) return;
    sl_value = tokens[value_token * TOKEN_LINES + SLICES + value_slice];
    sl_ctrl[SL_V_VALID] = 1'b1;
    sl_ctrl[SL_V_START] = value_slice == 0;
    if (value_slice == 0) begin
      value_started[value_token] = 1'b1;
      value_rows = value_rows + 1;
      lag_sum    = lag_sum + cycle - key_end[value_token];
    end
    if (value_slice == SLICES - 1) begin
      value_token = value_token + 1;
      value_slice = 0;
    end else begin
      value_slice = value_slice + 1;
    end
  endtask

  // One grant for each word that the normalizer has room for: either a
  // set's 16 words once its dr_pend is seen, or up to 16 words ahead.
  task automatic drive_grant();
    if (grant_flood != 0) begin
      dg_grant = 1'b1;
      return;
    end
    if (cycle < grant_after || chance(grant_gap)) return;
    if (grant_ahead != 0) begin
      if (grants - words_received >= SLICES) return;
      if (grants >= (sequence_count - first_sequence) * SLICES) return;
    end else begin
      if (grants == SLICES || pend_hold > 0 || !dr_pend) return;
    end
    dg_grant = 1'b1;
    grants   = grants + 1;
  endtask

  // ===================================================================
  // Drain check
  // ===================================================================

  task automatic check_drain();
    logic [55:0] shown;
    shown = {dr_vexp, dr_sum, dr_max};
    if (!dr_valid) return;
    if (expect_set >= sequence_count) begin
      fail("drain word with no set left");
    end
    if (!dr_pend) begin
      fail($sformatf("set %0d word %0d with dr_pend low", expect_set, expect_word));
    end
    if (expect_word == 0) begin
      header = expects[expect_set * EXPECT_LINES][55:0];
      if (shown !== header) begin
        fail($sformatf("set %0d status max %0d sum %h vexp %0d, expected max %0d sum %h vexp %0d",
                       expect_set, $signed(dr_max), dr_sum, dr_vexp,
                       $signed(header[15:0]), header[47:16], header[55:48]));
      end
    end else if (shown !== header) begin
      fail($sformatf("set %0d status changed during its drain", expect_set));
    end
    if (dr_data !== expects[expect_set * EXPECT_LINES + 1 + expect_word]) begin
      for (int j = 0; j < LANE_W; j++) begin
        $display("  dim %0d: %0d, expected %0d", LANE_W * expect_word + j,
                 $signed(dr_data[32 * j +: 32]),
                 $signed(expects[expect_set * EXPECT_LINES + 1 + expect_word][32 * j +: 32]));
      end
      fail($sformatf("set %0d word %0d differs", expect_set, expect_word));
    end
    words_received = words_received + 1;
    expect_word    = expect_word + 1;
    if (expect_word == SLICES) begin
      $display("cycle %0d: set of number %0d drained", cycle, expect_set);
      expect_set   = expect_set + 1;
      expect_word  = 0;
      drained_sets = drained_sets + 1;
      if (grant_ahead == 0) begin
        grants    = 0;
        pend_hold = 2;
      end
    end
  endtask

  // ===================================================================
  // Run
  // ===================================================================

  // Every register starts random. The lane's reset register is cleared
  // before the first edge, so that its assertions, which hold only out
  // of reset, do not look at the random state of that edge.
  initial begin
    dut.rst_lane_n = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 2'b00;
    rst_n      = 1'b0;
    cycle      = 0;
    in_reset   = RESET_CYCLES;
    value_rows   = 0;
    lag_sum      = 0;
    both_waiting = 0;
    drive_idle();
    start_run(0);
  end

  always @(negedge clk) begin
    if (cycle == reset_at) begin
      in_reset = RESET_CYCLES;
      start_run(reset_sequence);
    end

    check_drain();
    drive_idle();
    if (dut.u_drain.waiting == 2'b11) begin
      both_waiting = both_waiting + 1;
    end
    if (pend_hold > 0) begin
      pend_hold = pend_hold - 1;
    end

    // inputs are held quiet in the first cycle after reset, which is the
    // lane's own registered reset cycle
    if (in_reset > 0) begin
      rst_n    = in_reset == 1;
      in_reset = in_reset - 1;
      if (dr_valid) begin
        fail("drain word during reset");
      end
    end else begin
      rst_n = 1'b1;
      drive_query();
      drive_key();
      drive_value();
      drive_grant();
    end

    if (expect_set >= sequence_count) begin
      done_cycles = done_cycles + 1;
      if (done_cycles == 40) begin
        $display("%0d value rows, mean lag %0d.%02d cycles, two sets waiting %0d cycles", value_rows,
                 lag_sum / value_rows, (100 * lag_sum / value_rows) % 100, both_waiting);
        $display("BENCH PASS");
        $finish;
      end
    end else begin
      done_cycles = 0;
    end

    cycle = cycle + 1;
    if (cycle > max_cycles) begin
      fail($sformatf("time-out with %0d sets drained", expect_set));
    end
  end

endmodule
