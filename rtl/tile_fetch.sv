// =====================================================================
// tile_fetch.sv
// Fetch sequencer and request port
// =====================================================================

module tile_fetch
  import attn_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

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

  logic [FREE_W-1:0]   free_slots;
  logic [OPEN_W-1:0]   open_pages;
  logic                room;
  logic                issue;

  assign room      = free_slots >= FREE_W'(cand_count) && open_pages < OPEN_W'(MAX_PAGES);
  assign issue     = cand_valid && room && (!req_valid || req_ready);
  assign load_next = next_valid && (!cand_valid || (issue && cand_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else if (load_next) begin
      cand_valid <= 1'b1;
    end else if (issue && cand_last) begin
      cand_valid <= 1'b0;
    end
  end

  // order 0, P-1, 1, 2, ..., P-2
  always_ff @(posedge clk) begin
    if (load_next) begin
      cand_tag        <= next_tag;
      cand_tile       <= next_tile;
      cand_handle     <= next_handle;
      cand_last_page  <= next_last_page;
      cand_last_count <= next_last_count;
      cand_page       <= '0;
      cand_count      <= next_single ? next_last_count : FULL_COUNT;
      cand_left       <= next_last_page;
      cand_first      <= 1'b1;
      cand_newest     <= 1'b0;
      cand_last       <= next_single;
    end else if (issue) begin
      cand_left   <= cand_left - PAGE_W'(1);
      cand_first  <= 1'b0;
      cand_newest <= cand_first;
      cand_last   <= cand_left == PAGE_W'(1);
      if (cand_first) begin
        cand_page  <= cand_last_page;
        cand_count <= cand_last_count;
      end else if (cand_newest) begin
        cand_page  <= PAGE_W'(1);
        cand_count <= FULL_COUNT;
      end else begin
        cand_page  <= cand_page + PAGE_W'(1);
        cand_count <= FULL_COUNT;
      end
    end
  end

  // ===================================================================
  // Slots and open pages
  // ===================================================================

  logic [FREE_W-1:0] free_released;

  assign free_released = free_slots + FREE_W'(release_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= FREE_W'(SLOTS);
      open_pages <= '0;
    end else begin
      if (issue) begin
        free_slots <= free_released - FREE_W'(cand_count);
      end else begin
        free_slots <= free_released;
      end
      open_pages <= open_pages + OPEN_W'(issue) - OPEN_W'(page_done);
    end
  end

  // ===================================================================
  // Request and page control registers
  // ===================================================================

  logic [7:0]          req_tile;
  logic [HANDLE_W-1:0] req_handle;

  // req_ready loads the request register directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid     <= 1'b0;
      pc_page_valid <= 1'b0;
    end else begin
      req_valid     <= issue || (req_valid && !req_ready);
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
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && next_valid));
      assert (free_slots <= FREE_W'(SLOTS));
      assert (!(page_done && open_pages == '0));
    end
  end

endmodule
