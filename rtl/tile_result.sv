// =====================================================================
// tile_result.sv
// Result buffer and response transmit
// =====================================================================

module tile_result
  import attn_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  // rst_n one cycle early: clears res_valid so that it is low in the
  // first cycle of the registered reset
  input  logic             port_clear_n,
  input  logic             scan_en,

  // normalizer
  input  logic             nr_valid,
  input  logic [127:0]     nr_data,
  output logic             nr_credit,

  // response queue head
  input  logic             head_valid,
  input  logic             head_status,
  input  logic             head_error,
  input  logic [TAG_W-1:0] head_tag,
  input  logic [7:0]       head_tile,
  input  logic [LEN_W-1:0] head_length,
  output logic             head_pop,

  // status fields
  input  logic [7:0]       tile_id,
  input  logic [15:0]      pages_dropped,
  input  logic [15:0]      port_waits,
  input  logic [15:0]      accepted,
  input  logic [15:0]      returned,
  input  logic [15:0]      cmd_errors,
  output logic             count_returned,
  output logic             status_sent,

  // result port
  output logic             res_valid,
  output logic             res_last,
  output logic [127:0]     res_data,
  input  logic             res_ready
);

  localparam int PTR_W        = $clog2(RES_DEPTH);
  localparam int RESULT_BEATS = 66;

  localparam logic [7:0] KIND_RESULT = 8'h01;
  localparam logic [7:0] KIND_STATUS = 8'h02;

  // ===================================================================
  // Result buffer
  // ===================================================================

  logic                 in_valid;
  logic [127:0]         in_data;
  logic [127:0]         entry_read [RES_DEPTH];
  logic [PTR_W-1:0]     write_ptr;
  logic [RES_DEPTH-1:0] read_select;
  logic [PTR_W:0]       buffer_count;
  logic                 buffer_pop;
  logic [127:0]         buffer_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= nr_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= nr_data;
  end

  // One clock gate for each entry stands in for 128 enable muxes. The read
  // pointer is one-hot, so the read is an AND-OR of the entries, which maps
  // to far fewer cells than a binary mux tree.
  for (genvar index = 0; index < RES_DEPTH; index++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (in_valid && write_ptr == PTR_W'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= in_data;
    end

    assign entry_read[index] = entry_data & {128{read_select[index]}};
  end

  always_comb begin
    buffer_beat = '0;
    for (int index = 0; index < RES_DEPTH; index++) begin
      buffer_beat = buffer_beat | entry_read[index];
    end
  end

  // every beat that leaves returns its credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr    <= '0;
      read_select  <= RES_DEPTH'(1);
      buffer_count <= '0;
      nr_credit    <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (buffer_pop) begin
        read_select <= {read_select[RES_DEPTH-2:0], read_select[RES_DEPTH-1]};
      end
      buffer_count <= buffer_count + (PTR_W + 1)'(in_valid) - (PTR_W + 1)'(buffer_pop);
      nr_credit    <= buffer_pop;
    end
  end

  // ===================================================================
  // Transmit
  // ===================================================================

  logic [6:0]   tx_beat;
  logic         tx_first;
  logic         tx_final;
  logic         head_result;
  logic         avail;
  logic         load;
  logic         send;
  logic         out_status;
  logic [63:0]  header;
  logic [127:0] tx_data;

  assign head_result = head_valid && !head_status && !head_error;
  assign avail       = head_valid && (head_status || head_error || buffer_count != '0);
  assign tx_first    = tx_beat == 7'd0;

  always_comb begin
    if (head_status) begin
      tx_final = 1'b1;
    end else if (head_error) begin
      tx_final = tx_beat == 7'd1;
    end else begin
      tx_final = tx_beat == 7'(RESULT_BEATS - 1);
    end
  end

  // beat data
  assign header = {16'd0, head_length, KIND_RESULT, 7'd0, head_error, head_tile, head_tag};

  always_comb begin
    if (head_status) begin
      tx_data = {16'd0, cmd_errors, returned, accepted, port_waits, pages_dropped, KIND_STATUS, 8'd0, tile_id, head_tag};
    end else if (head_error) begin
      tx_data = tx_first ? {64'd0, header} : 128'd0;
    end else if (tx_first) begin
      tx_data = {buffer_beat[127:64], header};
    end else begin
      tx_data = buffer_beat;
    end
  end

  // res_ready loads the output register directly
  assign load       = !res_valid || res_ready;
  assign send       = load && avail;
  assign buffer_pop = send && head_result;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      res_last   <= 1'b0;
      out_status <= 1'b0;
      tx_beat    <= 7'd0;
    end else begin
      // res_valid falls a cycle before rst_n, so that no beat transfers
      // at the edge at which the logic behind the port resets
      if (load || !port_clear_n) begin
        res_valid  <= port_clear_n && avail;
        out_status <= port_clear_n && avail && head_status;
      end
      if (send) begin
        res_last <= tx_final;
        tx_beat  <= tx_final ? 7'd0 : tx_beat + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      res_data <= tx_data;
    end
  end

  assign head_pop       = send && tx_final;
  assign count_returned = send && tx_final && !head_status;
  assign status_sent    = res_valid && res_ready && out_status;

  // invariants
  logic checking;

  invariant_enable u_invariant_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(in_valid && buffer_count == (PTR_W + 1)'(RES_DEPTH)));
    end
  end

endmodule
