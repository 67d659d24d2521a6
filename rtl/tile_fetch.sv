// =====================================================================
// tile_fetch.sv
// Fetch sequencer and request port
// =====================================================================

module tile_fetch
  import attn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  // rst_n one cycle early: clears req_valid so that it is low in the
  // first cycle of the registered reset
  input  logic                port_clear_n,

  // descriptors with L >= 1
  input  logic                push,
  input  logic [TAG_W-1:0]    push_tag,
  input  logic [7:0]          push_tile,
  input  logic [HANDLE_W-1:0] push_handle,
  input  logic [LEN_W-1:0]    push_length_minus_one,

  // stream events
  input  logic                pc_release,
  input  logic                pc_page_done,

  // request port
  output logic                req_valid,
  output logic [63:0]         req_data,
  input  logic                req_ready,

  // page control
  output logic                pc_page_valid,
  output logic [TAG_W-1:0]    pc_page_tag,
  output logic [PAGE_W-1:0]   pc_page_num,
  output logic [CNT_W-1:0]    pc_page_cnt,
  output logic                pc_page_first,
  output logic                pc_page_last
);

  localparam int FREE_W     = $clog2(SLOTS + 1);
  localparam int OPEN_W     = $clog2(MAX_PAGES + 1);
  localparam int PAGE_SHIFT = $clog2(PAGE_TOKENS);

  localparam logic [CNT_W-1:0] FULL_COUNT = CNT_W'(PAGE_TOKENS);

  // ===================================================================
  // Stream events
  // ===================================================================

  logic release_slot;
  logic page_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_slot <= 1'b0;
      page_done    <= 1'b0;
    end else begin
      release_slot <= pc_release;
      page_done    <= pc_page_done;
    end
  end

  // ===================================================================
  // Next descriptor
  // ===================================================================

  logic                next_valid;
  logic [TAG_W-1:0]    next_tag;
  logic [7:0]          next_tile;
  logic [HANDLE_W-1:0] next_handle;
  logic [PAGE_W-1:0]   next_last_page;
  logic [CNT_W-1:0]    next_last_count;
  logic                next_single;
  logic                load_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (push) begin
      next_valid <= 1'b1;
    end else if (load_next) begin
      next_valid <= 1'b0;
    end
  end

  // page P-1 holds L - 64 (P-1) tokens
  always_ff @(posedge clk) begin
    if (push) begin
      next_tag        <= push_tag;
      next_tile       <= push_tile;
      next_handle     <= push_handle;
      next_last_page  <= push_length_minus_one[LEN_W-1:PAGE_SHIFT];
      next_last_count <= {1'b0, push_length_minus_one[PAGE_SHIFT-1:0]} + CNT_W'(1);
    end
  end

  assign next_single = next_last_page == '0;

  // ===================================================================
  // Candidate request
  // ===================================================================

  logic                cand_valid;
  logic [TAG_W-1:0]    cand_tag;
  logic [7:0]          cand_tile;
  logic [HANDLE_W-1:0] cand_handle;
  logic [PAGE_W-1:0]   cand_last_page;
  logic [CNT_W-1:0]    cand_last_count;
  logic [PAGE_W-1:0]   cand_page;
  logic [CNT_W-1:0]    cand_count;
  logic [PAGE_W-1:0]   cand_left;
  logic                cand_first;
  logic                cand_newest;
  logic                cand_last;

  logic                can_issue;
  logic                issue;
  logic                cand_refill;
  logic                cand_take;

  // req_ready arrives late in the cycle, so it only qualifies issue, and
  // issue only drives register enables. The values that issue loads and
  // the room check are settled from registers before it arrives.
  assign issue = can_issue && (!req_valid || req_ready);

  // an empty candidate fills without waiting for issue
  assign cand_refill = !cand_valid || cand_last;
  assign cand_take   = cand_valid ? issue : next_valid;
  assign load_next   = next_valid && cand_refill && cand_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (cand_take) begin
      cand_valid <= next_valid || !cand_refill;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      cand_tag        <= next_tag;
      cand_tile       <= next_tile;
      cand_handle     <= next_handle;
      cand_last_page  <= next_last_page;
      cand_last_count <= next_last_count;
    end
  end

  // Following candidate
  logic [PAGE_W-1:0] follow_page;
  logic [CNT_W-1:0]  follow_count;
  logic [PAGE_W-1:0] follow_left;
  logic              follow_first;
  logic              follow_newest;
  logic              follow_last;

  // order 0, P-1, 1, 2, ..., P-2
  always_comb begin
    follow_left   = cand_left - PAGE_W'(1);
    follow_first  = 1'b0;
    follow_newest = cand_first;
    follow_last   = cand_left == PAGE_W'(1);
    follow_page   = cand_page + PAGE_W'(1);
    follow_count  = FULL_COUNT;
    if (cand_refill) begin
      follow_left   = next_last_page;
      follow_first  = 1'b1;
      follow_newest = 1'b0;
      follow_last   = next_single;
      follow_page   = '0;
      follow_count  = next_single ? next_last_count : FULL_COUNT;
    end else if (cand_first) begin
      follow_page  = cand_last_page;
      follow_count = cand_last_count;
    end else if (cand_newest) begin
      follow_page = PAGE_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (cand_take) begin
      cand_page   <= follow_page;
      cand_count  <= follow_count;
      cand_left   <= follow_left;
      cand_first  <= follow_first;
      cand_newest <= follow_newest;
      cand_last   <= follow_last;
    end
  end

  // ===================================================================
  // Slots and open pages
  // ===================================================================

  // Each cycle registers the slot count, page count and room check for
  // both outcomes of issue, and pc_page_valid, which is issue registered,
  // selects the one that happened. No counter therefore waits for req_ready.
  logic [FREE_W-1:0] free_if_held;
  logic [FREE_W-1:0] free_if_issued;
  logic [OPEN_W-1:0] open_if_held;
  logic [OPEN_W-1:0] open_if_issued;
  logic              room_if_held;
  logic              room_if_issued;

  logic [FREE_W-1:0] free_slots;
  logic [OPEN_W-1:0] open_pages;

  assign free_slots = pc_page_valid ? free_if_issued : free_if_held;
  assign open_pages = pc_page_valid ? open_if_issued : open_if_held;
  assign can_issue  = pc_page_valid ? room_if_issued : room_if_held;

  // Next cycle's counts
  logic [FREE_W-1:0] free_held;
  logic [FREE_W-1:0] free_issued;
  logic [OPEN_W-1:0] open_held;
  logic [OPEN_W-1:0] open_issued;

  assign free_held   = free_slots + FREE_W'(release_slot);
  assign free_issued = free_held - FREE_W'(cand_count);
  assign open_held   = open_pages - OPEN_W'(page_done);
  assign open_issued = open_pages + OPEN_W'(!page_done);

  // Next cycle's room
  logic             held_valid;
  logic [CNT_W-1:0] held_count;
  logic             issued_valid;
  logic [FREE_W:0]  held_spare;
  logic [FREE_W:0]  issued_spare;
  logic             room_held;
  logic             room_issued;

  assign held_valid   = cand_valid || next_valid;
  assign held_count   = cand_valid ? cand_count : follow_count;
  assign issued_valid = next_valid || !cand_refill;
  assign held_spare   = (FREE_W+1)'(free_slots) + (FREE_W+1)'(release_slot) - (FREE_W+1)'(held_count);
  assign issued_spare = (FREE_W+1)'(free_slots) + (FREE_W+1)'(release_slot) - (FREE_W+1)'(cand_count) - (FREE_W+1)'(follow_count);
  assign room_held    = held_valid && !held_spare[FREE_W] && open_held < OPEN_W'(MAX_PAGES);
  assign room_issued  = issued_valid && !issued_spare[FREE_W] && open_issued < OPEN_W'(MAX_PAGES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_if_held   <= FREE_W'(SLOTS);
      free_if_issued <= FREE_W'(SLOTS);
      open_if_held   <= '0;
      open_if_issued <= '0;
      room_if_held   <= 1'b0;
      room_if_issued <= 1'b0;
    end else begin
      free_if_held   <= free_held;
      free_if_issued <= free_issued;
      open_if_held   <= open_held;
      open_if_issued <= open_issued;
      room_if_held   <= room_held;
      room_if_issued <= room_issued;
    end
  end

  // ===================================================================
  // Request and page control registers
  // ===================================================================

  logic [7:0]          req_tile;
  logic [HANDLE_W-1:0] req_handle;

  // req_ready loads the request register directly. req_valid falls a
  // cycle before rst_n, so that no request transfers at the edge at which
  // the logic behind the port resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid     <= 1'b0;
      pc_page_valid <= 1'b0;
    end else begin
      req_valid     <= port_clear_n && (issue || (req_valid && !req_ready));
      pc_page_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      pc_page_tag   <= cand_tag;
      req_tile      <= cand_tile;
      pc_page_num   <= cand_page;
      pc_page_cnt   <= cand_count;
      req_handle    <= cand_handle;
      pc_page_first <= cand_first;
      pc_page_last  <= cand_last;
    end
  end

  assign req_data = {11'd0, req_handle, pc_page_cnt, pc_page_num, req_tile, pc_page_tag};

  // invariants
  logic checking;

  invariant_enable u_invariant_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(push && next_valid));
      assert (free_slots <= FREE_W'(SLOTS));
      assert (can_issue == (cand_valid && free_slots >= FREE_W'(cand_count) && open_pages < OPEN_W'(MAX_PAGES)));
      assert (!(page_done && open_pages == '0));
    end
  end

endmodule
