// =====================================================================
// xcheck_tb.v
// Four-state reset check of the tile netlist
// =====================================================================

`timescale 1ns/1ps

module xcheck_tb;

  // =================================================================
  // Settings
  // =================================================================

  localparam integer RESET_CYCLES = 8;
  localparam integer LATENCY      = 20;
  localparam integer TAIL_CYCLES  = 64;
  localparam integer REPORT_LIMIT = 10;
  localparam integer CMD_WORDS    = 1024;
  localparam integer KV_WORDS     = 65536;
  localparam integer MAX_REQUESTS = 1024;

  // =================================================================
  // Tile ports
  // =================================================================

  reg          clk       = 1'b0;
  reg          rst_n     = 1'b0;
  reg          kv_valid  = 1'b0;
  reg          kv_sop    = 1'b0;
  reg  [127:0] kv_data   = 128'd0;
  reg          cmd_valid = 1'b0;
  reg          cmd_first = 1'b0;
  reg          cmd_last  = 1'b0;
  reg  [63:0]  cmd_data  = 64'd0;
  wire         cmd_ready;
  wire         req_valid;
  wire [63:0]  req_data;
  reg          req_ready = 1'b1;
  wire         res_valid;
  wire         res_last;
  wire [127:0] res_data;
  reg          res_ready = 1'b1;
  reg          scan_en   = 1'b0;
  reg  [11:0]  scan_in   = 12'd0;
  wire [11:0]  scan_out;

  attn_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .kv_valid  (kv_valid),
    .kv_sop    (kv_sop),
    .kv_data   (kv_data),
    .cmd_valid (cmd_valid),
    .cmd_first (cmd_first),
    .cmd_last  (cmd_last),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready),
    .req_valid (req_valid),
    .req_data  (req_data),
    .req_ready (req_ready),
    .res_valid (res_valid),
    .res_last  (res_last),
    .res_data  (res_data),
    .res_ready (res_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #0.5 clk = ~clk;

  // =================================================================
  // Vectors
  // =================================================================

  reg [67:0]  cmd_vec [0:CMD_WORDS-1];
  reg [129:0] kv_vec  [0:KV_WORDS-1];
  integer     cmd_count;
  integer     kv_count;
  integer     row_index [0:KV_WORDS-1];
  integer     row_count;
  reg [31:0]  page_scales [0:KV_WORDS-1];
  integer     page_count;
  string      case_dir;
  integer     length;

  task load_vectors;
    integer i;
    begin
      for (i = 0; i < CMD_WORDS; i = i + 1)
        cmd_vec[i] = {68{1'bx}};
      for (i = 0; i < KV_WORDS; i = i + 1)
        kv_vec[i] = {130{1'bx}};
      $readmemh({case_dir, "/cmd.hex"}, cmd_vec);
      $readmemh({case_dir, "/kv.hex"}, kv_vec);

      cmd_count = 0;
      while (cmd_count < CMD_WORDS && ^cmd_vec[cmd_count] !== 1'bx)
        cmd_count = cmd_count + 1;
      kv_count = 0;
      while (kv_count < KV_WORDS && ^kv_vec[kv_count] !== 1'bx)
        kv_count = kv_count + 1;

      // page scales and token rows in file order
      page_count = 0;
      row_count  = 0;
      for (i = 0; i < kv_count; i = i + 1)
        if (kv_vec[i][128]) begin
          page_scales[page_count] = kv_vec[i][63:32];
          page_count = page_count + 1;
        end
        else begin
          row_index[row_count] = i;
          row_count = row_count + 1;
        end
    end
  endtask

  // =================================================================
  // Unknown value monitor
  // =================================================================

  integer cycle       = 0;
  integer checked     = 0;
  integer unknowns    = 0;
  reg     checking    = 1'b0;

  always @(posedge clk)
    if (rst_n)
      checking <= 1'b1;

  task report_unknown;
    input [8*16-1:0] name;
    input [127:0]    value;
    begin
      unknowns = unknowns + 1;
      if (unknowns <= REPORT_LIMIT)
        $display("XCHECK unknown %0d cycles after reset: %0s = %0h", checked, name, value);
    end
  endtask

  // Outputs change at the rising edge, so the falling edge sees the
  // values that the next rising edge samples.
  always @(negedge clk) begin
    cycle = cycle + 1;
    if (checking) begin
      checked = checked + 1;
      if (^cmd_ready === 1'bx)
        report_unknown("cmd_ready", cmd_ready);
      if (^req_valid === 1'bx)
        report_unknown("req_valid", req_valid);
      if (^res_valid === 1'bx)
        report_unknown("res_valid", res_valid);
      if (^res_last === 1'bx)
        report_unknown("res_last", res_last);
      if (req_valid === 1'b1 && ^req_data === 1'bx)
        report_unknown("req_data", req_data);
      if (res_valid === 1'b1 && ^res_data === 1'bx)
        report_unknown("res_data", res_data);
    end
  end

  // =================================================================
  // Fetch requests and page memory
  // =================================================================

  // Each request is answered with a header that repeats its tag, page
  // and count and carries the scales of the next page of kv.hex,
  // followed by the next rows of kv.hex, which wrap around at its end.
  reg [63:0] req_queue [0:MAX_REQUESTS-1];
  integer    req_time  [0:MAX_REQUESTS-1];
  integer    req_seen   = 0;
  integer    page_next  = 0;
  integer    row_next   = 0;
  integer    beats_left = 0;
  reg [63:0] request;

  always @(negedge clk) begin
    if (checking && req_valid === 1'b1 && req_ready && req_seen < MAX_REQUESTS) begin
      req_queue[req_seen] = req_data;
      req_time[req_seen]  = cycle;
      req_seen = req_seen + 1;
    end

    kv_valid = 1'b0;
    kv_sop   = 1'b0;
    kv_data  = 128'd0;
    if (beats_left > 0) begin
      kv_valid   = 1'b1;
      kv_data    = kv_vec[row_index[row_next]][127:0];
      row_next   = (row_next + 1) % row_count;
      beats_left = beats_left - 1;
    end
    else if (page_next < req_seen && cycle >= req_time[page_next] + LATENCY) begin
      request           = req_queue[page_next];
      kv_valid          = 1'b1;
      kv_sop            = 1'b1;
      kv_data[7:0]      = request[7:0];
      kv_data[17:8]     = request[25:16];
      kv_data[24:18]    = request[32:26];
      kv_data[63:32]    = page_scales[page_next % page_count];
      beats_left        = 16 * request[32:26];
      page_next         = page_next + 1;
    end
  end

  // =================================================================
  // Result sink
  // =================================================================

  integer res_beats  = 0;
  integer responses  = 0;

  always @(negedge clk) begin
    if (checking && res_valid === 1'b1 && res_ready) begin
      res_beats = res_beats + 1;
      if (res_last === 1'b1)
        responses = responses + 1;
    end
  end

  // =================================================================
  // Run
  // =================================================================

  integer i;
  integer limit;
  integer beats_sent = 0;

  task send_beat;
    input [67:0] entry;
    begin
      cmd_valid = 1'b1;
      cmd_first = entry[65];
      cmd_last  = entry[64];
      cmd_data  = entry[63:0];
      while (cmd_ready !== 1'b1 && cycle < limit)
        @(negedge clk);
      if (cmd_ready === 1'b1)
        beats_sent = beats_sent + 1;
      @(negedge clk);
      cmd_valid = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/single";
    if (!$value$plusargs("length=%d", length))
      length = 0;
    load_vectors;
    if (cmd_count == 0 || page_count == 0 || row_count == 0) begin
      $display("XCHECK FAIL: no command beats or no pages read from %0s", case_dir);
      $finish;
    end
    if (length > 0)
      cmd_vec[0][51:36] = length;
    else
      length = cmd_vec[0][51:36];
    limit = RESET_CYCLES + 16 * length + 4000;
    $display("XCHECK descriptor of %0d tokens from %0s", length, case_dir);

    // reset with idle inputs, checked from the first edge after it
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // the descriptor's beats, up to the first reset directive
    i = 0;
    while (i < cmd_count && cmd_vec[i][67:66] == 2'd0 && cycle < limit) begin
      send_beat(cmd_vec[i]);
      i = i + 1;
    end

    while (responses < 1 && cycle < limit)
      @(negedge clk);
    repeat (TAIL_CYCLES) @(negedge clk);

    $display("XCHECK %0d cycles checked, %0d command beats, %0d fetch requests, %0d pages, %0d result beats",
             checked, beats_sent, req_seen, page_next, res_beats);
    if (unknowns != 0)
      $display("XCHECK FAIL: %0d unknown control output values after reset", unknowns);
    else if (responses < 1)
      $display("XCHECK FAIL: no complete response within %0d cycles", limit);
    else
      $display("XCHECK PASS: no unknown control output in %0d cycles after reset", checked);
    $finish;
  end

endmodule
