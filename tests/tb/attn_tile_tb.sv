// =====================================================================
// attn_tile_tb.sv
// Self-checking testbench of the attention tile
// =====================================================================

`timescale 1ns/1ps

module attn_tile_tb;

  // =================================================================
  // Tile ports
  // =================================================================

  logic         clk       = 1'b0;
  logic         rst_n     = 1'b0;
  logic         kv_valid  = 1'b0;
  logic         kv_sop    = 1'b0;
  logic [127:0] kv_data   = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_first = 1'b0;
  logic         cmd_last  = 1'b0;
  logic [63:0]  cmd_data  = '0;
  logic         cmd_ready;
  logic         req_valid;
  logic [63:0]  req_data;
  logic         req_ready = 1'b0;
  logic         res_valid;
  logic         res_last;
  logic [127:0] res_data;
  logic         res_ready = 1'b0;
  logic         scan_en   = 1'b0;
  logic [11:0]  scan_in   = '0;
  logic [11:0]  scan_out;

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

  // =================================================================
  // Run settings
  // =================================================================

  localparam int  RESET_CYCLES     = 4;
  localparam int  FIRST_RESET      = 8;
  localparam int  QUIET_CYCLES     = 300;
  localparam int  SETTLE_CYCLES    = 32;
  localparam int  STALL_BEAT       = 1;
  localparam int  VALID_WAIT       = 64;
  localparam real WORKLOAD_MIN     = 15.5;

  string       case_name    = "";
  string       case_dir     = "";
  real         period_ns    = 1.0;
  int          latency      = 200;
  bit          kv_gaps      = 1'b0;
  bit          rand_ready   = 1'b0;
  int          idle_limit   = 4000;
  int          max_errors   = 8;
  longint      cycle_limit  = 2000000;
  int          stall_len[$];

  // =================================================================
  // Vectors
  // =================================================================

  logic [67:0]  cmd_vec[$];
  logic [63:0]  req_vec[$];
  logic [129:0] kv_vec[$];
  logic [128:0] res_vec[$];

  // kv beats [unit_begin, unit_end) answer request i, extra pages first
  int           unit_begin[$];
  int           unit_end[$];
  int           tail_begin   = 0;
  int           result_count = 0;

  // =================================================================
  // Scoreboard state
  // =================================================================

  event         tick;
  longint       cycle          = 0;
  bit           armed          = 1'b0;
  bit           directed       = 1'b0;
  logic [2:0]   rst_hist       = 3'b111;
  int           errors         = 0;
  bit           finishing      = 1'b0;
  int           idle_cycles    = 0;

  int           cmd_sent       = 0;
  int           cmd_held       = 0;
  int           resets         = 0;

  int           req_seen       = 0;
  longint       req_edge[$];
  bit           req_wait       = 1'b0;
  logic [63:0]  req_wait_data  = '0;

  int           res_seen       = 0;
  int           resp_index     = 0;
  int           resp_beat      = 0;
  int           full_results   = 0;
  longint       resp_start     = 0;
  logic [63:0]  resp_head      = '0;
  bit           res_wait       = 1'b0;
  logic [128:0] res_wait_data  = '0;
  int           stall_left     = 0;
  int           stall_next     = 0;
  bit           stall_armed    = 1'b0;
  int           req_low_left   = 0;
  int           res_low_ready  = 0;
  int           res_low_left   = 0;
  longint       res_low_run    = 0;

  int           unit_next      = 0;
  bit           kv_busy        = 1'b0;
  bit           tail_busy      = 1'b0;
  bit           tail_done      = 1'b0;
  int           kv_pos         = 0;
  int           kv_stop        = 0;
  int           gap_left       = 0;
  int           pages_sent     = 0;

  int           guard_from     = 0;
  longint       guard_until    = 0;

  longint       first_req_edge = -1;
  longint       last_res_edge  = -1;
  longint       tokens         = 0;
  longint       first_end_edge = -1;
  longint       first_tokens   = 0;

  // =================================================================
  // Clock
  // =================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // =================================================================
  // Reporting
  // =================================================================

  task automatic finish_run();
    real rate;
    if (finishing)
      return;
    finishing = 1'b1;
    $display("BENCH INFO case %s: %0d command beats, %0d resets, %0d fetch requests, %0d pages sent, %0d result beats, %0d cycles",
             case_name, cmd_sent, resets, req_seen, pages_sent, res_seen, cycle);
    $display("BENCH INFO case %s: %0d command beats held against a falling cmd_ready", case_name, cmd_held);
    $display("FIGURE cycles %0d", cycle);
    if (res_seen == res_vec.size() && tokens > 0 && last_res_edge > first_req_edge) begin
      rate = 256.0 * tokens / real'(last_res_edge - first_req_edge);

      // throughput only from runs without stalls or gaps
      if (!kv_gaps && !rand_ready && stall_len.size() == 0) begin
        if (case_name == "workload") begin
          $display("FIGURE kv_bytes_per_cycle %0.3f", rate);
          if (rate < WORKLOAD_MIN)
            fail($sformatf("throughput %0.3f bytes a cycle is below %0.1f", rate, WORKLOAD_MIN));
          if (cmd_held == 0)
            fail("no command beat was held against a falling cmd_ready");
        end
        else if (case_name == "short64" && tokens > first_tokens) begin
          // from the end of the first result, so that the latency of the first page is left out
          rate = 256.0 * (tokens - first_tokens) / real'(last_res_edge - first_end_edge);
          $display("FIGURE kv_bytes_per_cycle_l64 %0.3f", rate);
        end
      end
    end
    if (errors != 0)
      $display("BENCH FAIL case %s: %0d errors", case_name, errors);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL case %s cycle %0d: %s", case_name, cycle, message);
    if (errors >= max_errors)
      finish_run();
  endtask

  task automatic fatal(input string message);
    fail(message);
    finish_run();
  endtask

  // =================================================================
  // Vector files
  // =================================================================

  task automatic read_hex(input string name, input int digits, output logic [131:0] values[$]);
    int    fd;
    int    line_no;
    string line;
    string text;
    logic [131:0] value;

    values = {};
    fd = $fopen({case_dir, "/", name}, "r");
    if (fd == 0) begin
      fatal($sformatf("cannot open %s/%s", case_dir, name));
      return;
    end
    line_no = 0;
    while ($fgets(line, fd) > 0) begin
      line_no++;
      text = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
          text = {text, line.substr(i, i)};
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      if (text.len() != digits || $sscanf(text, "%h", value) != 1) begin
        fatal($sformatf("%s line %0d: expected %0d hex digits, read '%s'", name, line_no, digits, text));
        return;
      end
      values.push_back(value);
    end
    $fclose(fd);
  endtask

  task automatic load_case();
    logic [131:0] raw[$];
    int           pos;
    int           page;

    read_hex("cmd.hex", 17, raw);
    if (finishing)
      return;
    foreach (raw[i]) cmd_vec.push_back(raw[i][67:0]);
    read_hex("req.hex", 16, raw);
    if (finishing)
      return;
    foreach (raw[i]) req_vec.push_back(raw[i][63:0]);
    read_hex("kv.hex", 33, raw);
    if (finishing)
      return;
    foreach (raw[i]) kv_vec.push_back(raw[i][129:0]);
    read_hex("res.hex", 33, raw);
    if (finishing)
      return;
    foreach (raw[i]) res_vec.push_back(raw[i][128:0]);

    foreach (res_vec[i])
      if (res_vec[i][128])
        result_count++;
    if (res_vec.size() != 0 && !res_vec[res_vec.size() - 1][128]) begin
      fatal("res.hex: the last beat has no res_last");
      return;
    end

    // request i takes every page up to its own, which is the i-th page without the extra flag
    pos = 0;
    foreach (req_vec[i]) begin
      unit_begin.push_back(pos);
      forever begin
        if (pos >= kv_vec.size()) begin
          fatal($sformatf("kv.hex holds no page for request %0d (%016h)", i, req_vec[i]));
          return;
        end
        if (!kv_vec[pos][128]) begin
          fatal($sformatf("kv.hex beat %0d: a page does not start with a header", pos));
          return;
        end
        page = pos;
        pos++;
        while (pos < kv_vec.size() && !kv_vec[pos][128])
          pos++;
        if (!kv_vec[page][129])
          break;
      end
      unit_end.push_back(pos);
    end
    tail_begin = pos;
    tail_done  = tail_begin == kv_vec.size();
  endtask

  // =================================================================
  // Monitor, memory model and result checker
  // =================================================================

  function automatic string beat_name(int index, int response, int beat);
    string where;
    if (beat == 0 && index < res_vec.size() && res_vec[index][31:24] == 8'h02)
      where = "status response";
    else if (beat < 2)
      where = $sformatf("header beat %0d", beat);
    else
      where = $sformatf("head %0d dims %0d-%0d", (beat - 2) / 16, 8 * ((beat - 2) % 16), 8 * ((beat - 2) % 16) + 7);
    return $sformatf("result beat %0d (response %0d beat %0d, %s)", index, response, beat, where);
  endfunction

  // Counting the first cycle with rst_n low as cycle 0, the registered
  // reset is active from cycle 2, so cmd_ready, req_valid and res_valid
  // must be low from cycle 2 (interface, section 7).
  task automatic check_outputs();
    bit in_reset;
    bit settled;

    in_reset = !rst_hist[1];
    settled  = rst_hist == 3'b111;
    if (in_reset && cmd_ready)
      fail("cmd_ready is high during reset");
    if (in_reset && req_valid)
      fail("req_valid is high during reset");
    if (in_reset && res_valid)
      fail("res_valid is high during reset");
    if (settled && req_wait && (!req_valid || req_data !== req_wait_data))
      fail($sformatf("fetch request %0d changed while req_ready was low: held %016h, now valid %0b data %016h",
                     req_seen, req_wait_data, req_valid, req_data));
    if (settled && res_low_ready >= VALID_WAIT && resp_beat > 0 && !res_valid)
      fail($sformatf("res_valid is still low after res_ready was low for %0d cycles in the middle of response %0d",
                     res_low_ready, resp_index));
    if (settled && res_wait && (!res_valid || {res_last, res_data} !== res_wait_data))
      fail($sformatf("%s changed while res_ready was low: held %033h, now valid %0b last %0b data %032h",
                     beat_name(res_seen, resp_index, resp_beat), res_wait_data, res_valid, res_last, res_data));
  endtask

  // Random readies drop for single cycles, and now and then for a burst
  // that is long enough to fill the tile's result buffer.
  task automatic random_ready(inout int low_left, output bit ready);
    if (low_left > 0) begin
      low_left--;
      ready = 1'b0;
    end
    else if ($urandom_range(63) == 0) begin
      low_left = $urandom_range(48, 8);
      ready    = 1'b0;
    end
    else begin
      ready = $urandom_range(3) != 0;
    end
  endtask

  task automatic drive_readies();
    bit req_take;
    bit res_take;

    req_take = 1'b1;
    res_take = 1'b1;
    if (rand_ready) begin
      random_ready(req_low_left, req_take);
      random_ready(res_low_left, res_take);
    end

    // A stall starts at the first gap in the result, so that the tile must
    // raise res_valid while res_ready is low, or 16 beats later.
    if (stall_armed && resp_beat > 0 && (!res_valid || resp_beat >= STALL_BEAT + 16)) begin
      stall_left  = stall_next;
      stall_armed = 1'b0;
    end
    if (stall_left > 0) begin
      res_take = 1'b0;
      stall_left--;
    end
    req_ready     = req_take;
    res_ready     = res_take;
    res_low_ready = res_take ? 0 : res_low_ready + 1;
  endtask

  task automatic take_request();
    req_wait = 1'b0;
    if (!req_valid)
      return;
    if (!req_ready) begin
      req_wait      = 1'b1;
      req_wait_data = req_data;
      return;
    end
    if (req_seen >= req_vec.size())
      fail($sformatf("extra fetch request %0d: %016h", req_seen, req_data));
    else if (req_data !== req_vec[req_seen])
      fail($sformatf("fetch request %0d: expected %016h got %016h", req_seen, req_vec[req_seen], req_data));
    if (first_req_edge < 0)
      first_req_edge = cycle;
    req_edge.push_back(cycle);
    req_seen++;
    idle_cycles = 0;
  endtask

  task automatic take_result();
    logic [128:0] got;

    res_wait = 1'b0;
    if (!res_valid)
      return;
    got = {res_last, res_data};
    if (!res_ready) begin
      res_wait      = 1'b1;
      res_wait_data = got;
      return;
    end
    if (res_seen >= res_vec.size())
      fail($sformatf("extra result beat %0d: last %0b data %032h", res_seen, res_last, res_data));
    else if (got !== res_vec[res_seen])
      fail($sformatf("%s: expected last %0b data %032h got last %0b data %032h",
                     beat_name(res_seen, resp_index, resp_beat), res_vec[res_seen][128],
                     res_vec[res_seen][127:0], res_last, res_data));

    // response header, and the tokens of every result that carries data
    if (resp_beat == 0) begin
      resp_start = cycle;
      resp_head  = res_data[63:0];
      if (res_data[31:24] == 8'h01 && res_data[23:16] == 8'h00)
        tokens += longint'(res_data[47:32]);
    end

    // result stalls are armed by the second header beat of a result with data
    if (resp_beat == STALL_BEAT && !res_last) begin
      if (full_results < stall_len.size()) begin
        stall_next  = stall_len[full_results];
        stall_armed = 1'b1;
      end
      full_results++;
    end

    last_res_edge = cycle;
    res_seen++;
    idle_cycles = 0;
    if (res_last && first_end_edge < 0 && tokens > 0) begin
      first_end_edge = cycle;
      first_tokens   = tokens;
    end
    if (res_last) begin
      $display("BENCH INFO response %0d: kind %02h tag %02h L %0d, %0d beats at cycles %0d to %0d",
               resp_index, resp_head[31:24], resp_head[7:0], resp_head[47:32], resp_beat + 1, resp_start, cycle);
      resp_index++;
      resp_beat = 0;
    end
    else begin
      resp_beat++;
    end
  endtask

  task automatic drive_idle_kv();
    kv_valid = 1'b0;
    if (kv_gaps || rand_ready) begin
      kv_sop  = 1'($urandom);
      kv_data = {$urandom, $urandom, $urandom, $urandom};
    end
    else begin
      kv_sop  = 1'b0;
      kv_data = '0;
    end
  endtask

  task automatic memory_step();
    // start the answer of the oldest accepted request once it is due
    if (!kv_busy && unit_next < req_seen && cycle >= req_edge[unit_next] + longint'(latency) + 1) begin
      if (unit_next >= guard_from && cycle < guard_until)
        fail($sformatf("the page of request %0d would reach the tile before it leaves reset; this case needs a longer latency",
                       unit_next));
      kv_busy  = 1'b1;
      kv_pos   = unit_begin[unit_next];
      kv_stop  = unit_end[unit_next];
      gap_left = 0;
    end
    if (!kv_busy && !tail_done && unit_next == req_vec.size() && req_seen == req_vec.size()) begin
      kv_busy   = 1'b1;
      tail_busy = 1'b1;
      kv_pos    = tail_begin;
      kv_stop   = kv_vec.size();
      gap_left  = 0;
    end

    if (!kv_busy) begin
      drive_idle_kv();
      if (unit_next < req_seen)
        idle_cycles = 0;
      return;
    end
    if (gap_left > 0) begin
      gap_left--;
      drive_idle_kv();
      idle_cycles = 0;
      return;
    end

    kv_valid = 1'b1;
    kv_sop   = kv_vec[kv_pos][128];
    kv_data  = kv_vec[kv_pos][127:0];
    if (kv_sop)
      pages_sent++;
    kv_pos++;
    idle_cycles = 0;
    if (kv_gaps && kv_pos < kv_stop && !kv_vec[kv_pos][128] && $urandom_range(7) == 0)
      gap_left = $urandom_range(5, 1);
    if (kv_pos == kv_stop) begin
      kv_busy = 1'b0;
      if (tail_busy) begin
        tail_busy = 1'b0;
        tail_done = 1'b1;
      end
      else begin
        unit_next++;
      end
    end
  endtask

  // Every decision is taken at the falling edge, so the values seen here
  // are exactly those that the next rising edge samples.
  always @(negedge clk) begin
    cycle++;
    rst_hist = {rst_hist[1:0], rst_n};
    if (!armed && !rst_hist[2] && !directed)
      armed = 1'b1;
    if (armed) begin
      check_outputs();
      drive_readies();
      take_request();
      take_result();
      memory_step();
      res_low_run = res_valid ? 0 : res_low_run + 1;
      if (stall_left > 0)
        idle_cycles = 0;
      idle_cycles++;
      if (idle_cycles > idle_limit + latency)
        fatal($sformatf("watchdog: no progress for %0d cycles (command beats %0d of %0d entries, requests %0d of %0d, result beats %0d of %0d)",
                        idle_cycles, cmd_sent, cmd_vec.size(), req_seen, req_vec.size(), res_seen, res_vec.size()));
      if (cycle > cycle_limit)
        fatal($sformatf("watchdog: run exceeds %0d cycles", cycle_limit));
    end
    -> tick;
  end

  // =================================================================
  // Command driver
  // =================================================================

  bit           fresh_reset = 1'b1;
  bit           ready_seen  = 1'b0;
  int           req_mark    = 0;

  task automatic idle_command();
    cmd_valid = 1'b0;
    if (rand_ready) begin
      cmd_first = 1'($urandom);
      cmd_last  = 1'($urandom);
      cmd_data  = {$urandom, $urandom};
    end
  endtask

  task automatic send_beat(input logic first, input logic last, input logic [63:0] data);
    if (rand_ready && !fresh_reset && $urandom_range(3) == 0) begin
      repeat ($urandom_range(3, 1)) begin
        idle_command();
        @(tick);
      end
    end
    fresh_reset = 1'b0;

    // hold the beat until the tile takes it
    cmd_valid = 1'b1;
    cmd_first = first;
    cmd_last  = last;
    cmd_data  = data;
    while (!cmd_ready) begin
      if (ready_seen)
        cmd_held++;
      ready_seen = 1'b0;
      @(tick);
    end
    ready_seen = 1'b1;
    cmd_sent++;
    idle_cycles = 0;
    @(tick);
    cmd_valid = 1'b0;
  endtask

  // Pages requested since the previous directive must reach the tile only
  // after it leaves reset, as the reference model assumes, unless the
  // directive cuts a descriptor whose pages may arrive on either side.
  task automatic reset_tile(input bit cut);
    resets++;
    idle_command();
    ready_seen = 1'b0;
    if (!cut && unit_next + int'(kv_busy && !tail_busy) > req_mark)
      fail("a page requested since the previous directive was answered before the reset; this case needs a longer latency");
    guard_from  = req_mark;
    guard_until = cut ? 0 : cycle_limit;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(tick);
    rst_n       = 1'b1;
    guard_until = cut ? 0 : cycle + 3;
    fresh_reset = 1'b1;
    req_mark    = req_seen;
  endtask

  task automatic run_commands();
    foreach (cmd_vec[i]) begin
      case (cmd_vec[i][67:66])
        2'd0: begin
          send_beat(cmd_vec[i][65], cmd_vec[i][64], cmd_vec[i][63:0]);
        end
        2'd1, 2'd3: begin
          cmd_valid = 1'b0;
          while (longint'(req_seen - req_mark) < cmd_vec[i][63:0])
            @(tick);
          reset_tile(cmd_vec[i][67:66] == 2'd3);
        end
        default: begin
          // earlier responses leave first, so that the reset cuts only the packet
          cmd_valid = 1'b0;
          while (res_low_run < longint'(SETTLE_CYCLES))
            @(tick);
          reset_tile(1'b0);
        end
      endcase
    end
    idle_command();
  endtask

  // =================================================================
  // Run
  // =================================================================

  task automatic read_settings();
    string stalls;
    int    seed;
    int    value;

    if (!$value$plusargs("case=%s", case_name))
      fatal("no +case=NAME given");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", case_name};
    if ($value$plusargs("lat=%d", value))
      latency = value;
    if ($value$plusargs("kvgap=%d", value))
      kv_gaps = value != 0;
    if ($value$plusargs("rand_ready=%d", value))
      rand_ready = value != 0;
    if ($value$plusargs("max_errors=%d", value))
      max_errors = value;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // result stalls, one length a result
    if ($value$plusargs("res_stall=%s", stalls)) begin
      value = 0;
      for (int i = 0; i < stalls.len(); i++) begin
        if (stalls[i] == ",") begin
          stall_len.push_back(value);
          value = 0;
        end
        else begin
          value = 10 * value + int'(stalls[i]) - int'("0");
        end
      end
      stall_len.push_back(value);
    end
    foreach (stall_len[i])
      if (stall_len[i] > idle_limit)
        idle_limit = stall_len[i] + 1000;
  endtask

  task automatic run_case();
    $display("BENCH INFO case %s: latency %0d, %0d command entries, %0d requests, %0d kv beats, %0d result beats in %0d responses",
             case_name, latency, cmd_vec.size(), req_vec.size(), kv_vec.size(), res_vec.size(), result_count);

    // first reset, long enough to clear a random start
    rst_n = 1'b0;
    repeat (FIRST_RESET) @(tick);
    rst_n = 1'b1;
    fresh_reset = 1'b1;

    run_commands();

    // wait for every request, page and result
    while (req_seen < req_vec.size() || res_seen < res_vec.size() || kv_busy || unit_next < req_seen || !tail_done)
      @(tick);

    // nothing more may follow
    repeat (QUIET_CYCLES) @(tick);
    finish_run();
  endtask

  // =================================================================
  // Directed run reset_ports: ports on entry to a reset
  // =================================================================
  // The run drives the ports itself, with the scoreboard off. Each of its
  // three parts asserts rst_n with a transfer on offer at one port: a
  // command beat in every cycle, a result beat held on res_ready, and a
  // fetch request held on req_ready. Counting the first cycle with rst_n
  // low as cycle 0, cmd_ready, req_valid and res_valid must be low from
  // cycle 2 to the release, and no beat may transfer at any port from
  // cycle 2, since a beat that transfers then completes at the edge at
  // which the logic behind the port resets. The router's ready is held
  // low in cycles 0 and 1 and raised from cycle 2, so that a beat still
  // offered in cycle 2 transfers. After the release, counting the first
  // cycle with rst_n high as cycle 0, cmd_ready must be low up to cycle 2
  // and high in cycle 3, and nothing from before the reset may follow.

  localparam int PORT_RESET_LOW  = 6;
  localparam int PORT_AFTER      = 64;
  localparam int PORT_WAIT_LIMIT = 2000;

  // one cycle of the run: inputs for the coming edge are set by the
  // caller after the tick, and the transfers are those that edge makes
  task automatic port_cycle_check(input string part, input int since_fall, input bit in_reset);
    if (in_reset && since_fall >= 2) begin
      if (cmd_ready)
        fail($sformatf("%s: cmd_ready is high in cycle %0d of the reset", part, since_fall));
      if (req_valid)
        fail($sformatf("%s: req_valid is high in cycle %0d of the reset", part, since_fall));
      if (res_valid)
        fail($sformatf("%s: res_valid is high in cycle %0d of the reset", part, since_fall));
      if (cmd_valid && cmd_ready)
        fail($sformatf("%s: a command beat transfers in cycle %0d of the reset", part, since_fall));
      if (req_valid && req_ready)
        fail($sformatf("%s: a fetch request transfers in cycle %0d of the reset", part, since_fall));
      if (res_valid && res_ready)
        fail($sformatf("%s: a result beat transfers in cycle %0d of the reset", part, since_fall));
    end
  endtask

  // Reset with the port's ready low in cycles 0 and 1 and high from
  // cycle 2, then the release and the checks after it.
  task automatic port_reset(input string part);
    // cycles 0 to PORT_RESET_LOW - 1 with rst_n low
    for (int c = 0; c < PORT_RESET_LOW; c++) begin
      rst_n     = 1'b0;
      req_ready = c >= 2;
      res_ready = c >= 2;
      port_cycle_check(part, c, 1'b1);
      @(tick);
    end
    resets++;

    // release: cycle 0 is the first with rst_n high
    rst_n = 1'b1;
    for (int c = 0; c < PORT_AFTER; c++) begin
      if (c < 2)
        port_cycle_check(part, PORT_RESET_LOW + c, 1'b1);
      if (c <= 2 && cmd_ready)
        fail($sformatf("%s: cmd_ready is high in cycle %0d after the release (expected from cycle 3)", part, c));
      if (c == 3 && !cmd_ready)
        fail($sformatf("%s: cmd_ready is low in cycle 3 after the release", part));
      if (req_valid)
        fail($sformatf("%s: a fetch request from before the reset in cycle %0d after the release", part, c));
      if (res_valid)
        fail($sformatf("%s: a result beat from before the reset in cycle %0d after the release", part, c));
      if (c == 4)
        cmd_valid = 1'b0;
      if (cmd_valid && cmd_ready)
        cmd_sent++;
      @(tick);
    end
    cmd_valid = 1'b0;
  endtask

  // a command beat that is held until the tile takes it
  task automatic port_send(input logic first, input logic last, input logic [63:0] data);
    int waited;
    cmd_valid = 1'b1;
    cmd_first = first;
    cmd_last  = last;
    cmd_data  = data;
    waited    = 0;
    while (!cmd_ready) begin
      @(tick);
      if (++waited > PORT_WAIT_LIMIT) begin
        fail("reset_ports: cmd_ready stays low");
        return;
      end
    end
    cmd_sent++;
    @(tick);
    cmd_valid = 1'b0;
  endtask

  task automatic port_settle();
    int waited;
    cmd_valid = 1'b0;
    req_ready = 1'b1;
    res_ready = 1'b1;
    waited    = 0;
    while (!cmd_ready || req_valid || res_valid) begin
      @(tick);
      if (++waited > PORT_WAIT_LIMIT) begin
        fail("reset_ports: the tile does not become idle");
        return;
      end
    end
    repeat (8) @(tick);
  endtask

  // The run is a process of its own, and its three parts share one body,
  // so that the bench's main process stays as small as before.
  bit ports_go = 1'b0;

  task automatic run_reset_ports();
    string       part_name[3];
    logic [63:0] word;
    int          beats;
    int          waited;

    directed     = 1'b1;
    part_name[0] = "command beat in every cycle";
    part_name[1] = "result beat held on res_ready";
    part_name[2] = "fetch request held on req_ready";
    $display("BENCH INFO case reset_ports: ports on entry to a reset, %0d cycles low", PORT_RESET_LOW);

    rst_n = 1'b0;
    repeat (FIRST_RESET) @(tick);
    rst_n = 1'b1;

    for (int part = 0; part < 4 && !finishing; part++) begin
      port_settle();
      if (part == 3)
        break;

      if (part == 0) begin
        // CLEAR beats offered in every cycle, from before the reset
        cmd_valid = 1'b1;
        cmd_first = 1'b1;
        cmd_last  = 1'b1;
        cmd_data  = (64'h1 << 60) | (64'h01 << 52);
        for (int c = 0; c < 8; c++) begin
          if (cmd_valid && cmd_ready)
            cmd_sent++;
          @(tick);
        end
      end
      else begin
        // part 1: a status read (tag 0x5a), its response held on res_ready;
        // part 2: a descriptor (tag 0x5b, L 64, no window, handle 0x00123),
        // its first fetch request held on req_ready
        res_ready = part != 1;
        req_ready = part != 2;
        beats     = part == 1 ? 1 : 66;
        for (int i = 0; i < beats; i++) begin
          if (i == 0)
            word = part == 1 ? (64'h2 << 60) | (64'h5a << 52)
                             : (64'h3 << 60) | (64'h5b << 52) | (64'd64 << 36) | 64'h00123;
          else
            word = 64'(i);
          port_send(i == 0, i == beats - 1, word);
        end
        waited = 0;
        while (part == 1 ? !res_valid : !req_valid) begin
          @(tick);
          if (++waited > PORT_WAIT_LIMIT) begin
            fail($sformatf("%s: nothing to hold", part_name[part]));
            return;
          end
        end
        repeat (4) @(tick);
        if (part == 1 ? !res_valid : !req_valid)
          fail($sformatf("%s: the held beat was withdrawn", part_name[part]));
      end
      port_reset(part_name[part]);
    end
  endtask

  initial begin
    wait (ports_go);
    run_reset_ports();
    finish_run();
  end

  initial begin
    read_settings();
    if (case_name == "reset_ports") begin
      ports_go = 1'b1;
    end
    else begin
      if (!finishing)
        load_case();
      if (!finishing)
        run_case();
    end
  end

endmodule
