// =====================================================================
// fetch_tb.sv
// Unit testbench of the fetch sequencer
// =====================================================================

`timescale 1ns/1ps

module fetch_tb;

  import attn_pkg::*;

  // ===================================================================
  // Design under test
  // ===================================================================

  logic                clk                   = 1'b0;
  logic                rst_n                 = 1'b0;
  logic                push                  = 1'b0;
  logic [TAG_W-1:0]    push_tag              = '0;
  logic [7:0]          push_tile             = '0;
  logic [HANDLE_W-1:0] push_handle           = '0;
  logic [LEN_W-1:0]    push_length_minus_one = '0;
  logic                pc_release            = 1'b0;
  logic                pc_page_done          = 1'b0;
  logic                req_ready             = 1'b0;
  logic                req_valid;
  logic [63:0]         req_data;
  logic                pc_page_valid;
  logic [TAG_W-1:0]    pc_page_tag;
  logic [PAGE_W-1:0]   pc_page_num;
  logic [CNT_W-1:0]    pc_page_cnt;
  logic                pc_page_first;
  logic                pc_page_last;

  always #0.5 clk = ~clk;

  // In the tile port_clear_n falls a cycle before rst_n (the tile bench's
  // run reset_ports checks that); here both are the bench's reset.
  tile_fetch dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .port_clear_n          (rst_n),
    .push                  (push),
    .push_tag              (push_tag),
    .push_tile             (push_tile),
    .push_handle           (push_handle),
    .push_length_minus_one (push_length_minus_one),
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

  // ===================================================================
  // Settings
  // ===================================================================

  localparam int CYCLE_LIMIT = 400000;
  localparam int QUIET_LIMIT = 5000;

  // A descriptor pushed in cycle p can send its first request in cycle
  // p + 2 at the earliest: one cycle in the next-descriptor register and
  // one in the candidate register.
  localparam int PUSH_LATENCY = 2;

  typedef struct {
    int tag;
    int tile;
    int handle;
    int page;
    int count;
    bit first;
    bit last;
    int earliest;
  } request_t;

  request_t expected [$];
  int       page_tokens [$];

  int  cycle;
  int  errors;
  int  quiet;
  int  free_model;
  int  open_model;
  bit  release_d1;
  bit  release_d2;
  bit  done_d1;
  bit  done_d2;
  bit  expect_issue;
  int  issued;
  int  handshakes;
  int  firsts_issued;
  int  pushed;
  int  last_last_cycle;
  bit  hold_valid;
  logic [63:0] hold_data;

  // scenario evidence
  int  slot_waits;
  int  page_waits;
  int  max_open;
  int  joins;
  int  release_issues;
  int  done_issues;

  // stimulus controls
  int  drain_rate;
  int  ready_rate;
  bit  drain_one;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ===================================================================
  // Expected requests
  // ===================================================================

  // order 0, P-1, 1, ..., P-2; page P-1 holds L - 64 (P-1) tokens
  task automatic add_descriptor(input int tag, input int tile, input int handle,
                                input int length, input int push_cycle);
    int pages;
    int order [$];
    request_t request;
    pages = (length + PAGE_TOKENS - 1) / PAGE_TOKENS;
    order.push_back(0);
    if (pages > 1) begin
      order.push_back(pages - 1);
    end
    for (int page = 1; page < pages - 1; page++) begin
      order.push_back(page);
    end
    foreach (order[index]) begin
      request.tag      = tag;
      request.tile     = tile;
      request.handle   = handle;
      request.page     = order[index];
      request.count    = (order[index] == pages - 1) ? length - PAGE_TOKENS * (pages - 1) : PAGE_TOKENS;
      request.first    = index == 0;
      request.last     = index == order.size() - 1;
      request.earliest = (index == 0) ? push_cycle + PUSH_LATENCY : 0;
      expected.push_back(request);
    end
  endtask

  // ===================================================================
  // Monitor
  // ===================================================================

  // Sampled at the rising edge, so every value is the one of the cycle
  // that ends there. A request issued in cycle t shows pc_page_valid in
  // t + 1, and a release in cycle t counts in the free slots of t + 2.
  always @(posedge clk) begin
    if (!rst_n) begin
      expected.delete();
      page_tokens.delete();
      free_model   = SLOTS;
      open_model   = 0;
      release_d1   = 1'b0;
      release_d2   = 1'b0;
      done_d1      = 1'b0;
      done_d2      = 1'b0;
      expect_issue = 1'b0;
      hold_valid   = 1'b0;
      if (req_valid || pc_page_valid) begin
        fail("request output active in reset");
      end
    end else begin
      // request issued in the previous cycle
      if (pc_page_valid) begin
        request_t want;
        if (!expect_issue) begin
          fail("request issued without work, slots or page room");
        end
        if (expected.size() == 0) begin
          fail("request with none expected");
        end else begin
          want = expected.pop_front();
          if (pc_page_tag != TAG_W'(want.tag) || pc_page_num != PAGE_W'(want.page) ||
              pc_page_cnt != CNT_W'(want.count) || pc_page_first != want.first ||
              pc_page_last != want.last) begin
            fail($sformatf("page control tag %0d page %0d count %0d first %0b last %0b, expected %0d %0d %0d %0b %0b",
                           pc_page_tag, pc_page_num, pc_page_cnt, pc_page_first, pc_page_last,
                           want.tag, want.page, want.count, want.first, want.last));
          end
          if (req_data != {11'd0, HANDLE_W'(want.handle), CNT_W'(want.count), PAGE_W'(want.page),
                           8'(want.tile), TAG_W'(want.tag)}) begin
            fail($sformatf("request word %h for tag %0d page %0d", req_data, want.tag, want.page));
          end
          if (free_model < want.count) begin
            fail($sformatf("request of %0d tokens with %0d free slots", want.count, free_model));
          end
          if (open_model >= MAX_PAGES) begin
            fail($sformatf("request with %0d pages open", open_model));
          end
          if (!req_valid) begin
            fail("pc_page_valid without req_valid");
          end
          if (want.first && last_last_cycle == cycle - 2) begin
            joins++;
          end
          if (want.first) begin
            firsts_issued++;
          end
          if (want.last) begin
            last_last_cycle = cycle - 1;
          end
          page_tokens.push_back(want.count);
        end
        issued++;
        quiet = 0;
      end else if (expect_issue) begin
        fail("request withheld with work, slots and page room");
      end

      // slots and pages of this cycle
      if (pc_page_valid && release_d2) begin
        release_issues++;
      end
      if (pc_page_valid && done_d2) begin
        done_issues++;
      end
      free_model = free_model - (pc_page_valid ? int'(pc_page_cnt) : 0) + int'(release_d2);
      open_model = open_model + int'(pc_page_valid) - int'(done_d2);
      release_d2 = release_d1;
      release_d1 = pc_release;
      done_d2    = done_d1;
      done_d1    = pc_page_done;
      if (free_model > SLOTS || free_model < 0 || open_model < 0) begin
        fail($sformatf("slot model out of range: free %0d open %0d", free_model, open_model));
      end
      if (open_model > max_open) begin
        max_open = open_model;
      end

      // what this cycle must do
      expect_issue = 1'b0;
      if (expected.size() > 0 && expected[0].earliest <= cycle && (!req_valid || req_ready)) begin
        if (open_model >= MAX_PAGES) begin
          page_waits++;
        end else if (free_model < expected[0].count) begin
          slot_waits++;
        end else begin
          expect_issue = 1'b1;
        end
      end

      // request port
      if (hold_valid && (!req_valid || req_data != hold_data)) begin
        fail("request changed before req_ready");
      end
      hold_valid = req_valid && !req_ready;
      hold_data  = req_data;
      if (req_valid && req_ready) begin
        handshakes++;
      end

      // descriptors
      if (push) begin
        add_descriptor(int'(push_tag), int'(push_tile), int'(push_handle),
                       int'(push_length_minus_one) + 1, cycle);
        pushed++;
      end

      quiet++;
      if (expected.size() > 0 && quiet > QUIET_LIMIT) begin
        fail("no request for too long");
        quiet = 0;
      end
    end
    cycle++;
    if (errors >= 10) begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

  // ===================================================================
  // Stream and router models
  // ===================================================================

  // one token slot a cycle at drain_rate percent, page done with its last token
  always @(negedge clk) begin
    pc_release   = 1'b0;
    pc_page_done = 1'b0;
    if (rst_n && page_tokens.size() > 0 && (drain_one || $urandom_range(99) < drain_rate)) begin
      drain_one      = 1'b0;
      pc_release     = 1'b1;
      page_tokens[0] = page_tokens[0] - 1;
      if (page_tokens[0] == 0) begin
        pc_page_done = 1'b1;
        void'(page_tokens.pop_front());
      end
    end
    req_ready = $urandom_range(99) < ready_rate;
  end

  // ===================================================================
  // Stimulus
  // ===================================================================

  task automatic send(input int tag, input int length);
    // the next descriptor enters only once the previous one has started
    @(negedge clk);
    while (firsts_issued != pushed) begin
      @(negedge clk);
    end
    push                  = 1'b1;
    push_tag              = TAG_W'(tag);
    push_tile             = 8'(tag ^ 8'h5a);
    push_handle           = HANDLE_W'($urandom);
    push_length_minus_one = LEN_W'(length - 1);
    @(negedge clk);
    push = 1'b0;
  endtask

  task automatic settle();
    while (expected.size() != 0 || page_tokens.size() != 0 || req_valid) begin
      @(negedge clk);
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic hold_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // with the request port stalled, one token leaves the page buffer and
  // the held request goes one cycle later, in the cycle that counts it
  task automatic release_then_ready();
    @(posedge clk);
    drain_one = 1'b1;
    @(posedge clk);
    ready_rate = 100;
  endtask

  int seed;
  int tag;
  int issued_before;
  int events_before;
  int lengths [] = '{1, 64, 65, 257, 128, 129, 192};

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    drain_rate = 100;
    ready_rate = 100;
    drain_one  = 1'b0;
    tag        = 0;
    cycle      = 0;
    errors     = 0;
    joins      = 0;
    last_last_cycle  = -10;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // page order and counts, request port stalled at random
    ready_rate = 60;
    drain_rate = 80;
    foreach (lengths[index]) begin
      send(tag++, lengths[index]);
    end
    settle();

    // the next descriptor follows without a gap
    ready_rate = 0;
    send(tag++, 65);
    send(tag++, 1);
    ready_rate = 100;
    settle();
    if (joins == 0) begin
      fail("no descriptor followed the previous one without a gap");
    end

    // slot limit: page 1 of L = 257 waits for its 64th free slot
    drain_rate = 0;
    issued_before = issued;
    send(tag++, 257);
    hold_cycles(40);
    if (issued - issued_before != 2 || free_model != 63) begin
      fail($sformatf("%0d pages sent and %0d slots free before the slot stall, expected 2 and 63",
                     issued - issued_before, free_model));
    end
    drain_one = 1'b1;
    hold_cycles(8);
    if (issued - issued_before != 3) begin
      fail("page 1 not sent once its slots were free");
    end
    drain_rate = 100;
    settle();

    // a slot released in the cycle of an issue serves the following page:
    // page 1 of L = 66 needs the two slots left after page 0 and the release
    drain_rate = 0;
    ready_rate = 0;
    issued_before = issued;
    events_before = release_issues;
    send(tag++, 63);
    send(tag++, 66);
    hold_cycles(4);
    release_then_ready();
    hold_cycles(8);
    if (release_issues != events_before + 1) begin
      fail("the slot release did not fall in the cycle of an issue");
    end
    if (issued - issued_before != 3) begin
      fail($sformatf("%0d pages sent with a slot released in the cycle of an issue, expected 3",
                     issued - issued_before));
    end
    drain_rate = 100;
    settle();

    // page done in the cycle of an issue
    drain_rate = 0;
    ready_rate = 0;
    events_before = done_issues;
    send(tag++, 1);
    send(tag++, 1);
    hold_cycles(4);
    release_then_ready();
    hold_cycles(4);
    if (done_issues != events_before + 1) begin
      fail("the page done did not fall in the cycle of an issue");
    end
    drain_rate = 100;
    settle();

    // an empty candidate checks room with the count of its new page: 20
    // tokens fit in the 28 free slots, the 36 of the previous page would not
    drain_rate = 0;
    send(tag++, 100);
    hold_cycles(4);
    send(tag++, 20);
    hold_cycles(8);
    if (free_model != 8) begin
      fail($sformatf("%0d slots free after L = 100 and L = 20, expected 8", free_model));
    end
    drain_rate = 100;
    settle();

    // page limit: the ninth page of ten tokens waits for a page done
    drain_rate = 0;
    issued_before = issued;
    for (int index = 0; index < MAX_PAGES + 1; index++) begin
      send(tag++, 10);
    end
    hold_cycles(40);
    if (issued - issued_before != MAX_PAGES) begin
      fail($sformatf("%0d pages sent against the page limit of %0d", issued - issued_before, MAX_PAGES));
    end
    drain_rate = 100;
    settle();

    // page limit: the last page of a two-page sequence waits right after its first
    drain_rate = 0;
    issued_before = issued;
    for (int index = 0; index < MAX_PAGES - 1; index++) begin
      send(tag++, 1);
    end
    send(tag++, 65);
    hold_cycles(40);
    if (issued - issued_before != MAX_PAGES) begin
      fail($sformatf("%0d pages sent against the page limit of %0d after a first page",
                     issued - issued_before, MAX_PAGES));
    end
    drain_rate = 100;
    settle();

    // longest sequence, L = 65,535
    ready_rate = 80;
    drain_rate = 100;
    send(tag++, 65535);
    settle();

    // random traffic
    ready_rate = 70;
    drain_rate = 60;
    for (int index = 0; index < 40; index++) begin
      send(tag++, $urandom_range(1, 400));
    end
    settle();

    // summary
    if (handshakes != issued) begin
      fail($sformatf("%0d requests sent, %0d accepted", issued, handshakes));
    end
    if (slot_waits == 0) begin
      fail("no request waited for slots");
    end
    if (page_waits == 0 || max_open != MAX_PAGES) begin
      fail($sformatf("page limit not reached, at most %0d open", max_open));
    end
    $display("requests %0d, descriptors %0d, cycles held by slots %0d, by the page limit %0d, joins %0d, issues with a release %0d, with a page done %0d",
             issued, pushed, slot_waits, page_waits, joins, release_issues, done_issues);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

endmodule
