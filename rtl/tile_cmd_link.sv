// =====================================================================
// tile_cmd_link.sv
// Command port registers and skid buffer
// =====================================================================

module tile_cmd_link (
  input  logic        clk,
  input  logic        rst_n,
  // rst_n one cycle early: clears cmd_ready so that it is low in the
  // first cycle of the registered reset
  input  logic        port_clear_n,

  input  logic        cmd_valid,
  input  logic        cmd_first,
  input  logic        cmd_last,
  input  logic [63:0] cmd_data,
  output logic        cmd_ready,

  output logic        beat_valid,
  output logic        beat_first,
  output logic        beat_last,
  output logic [63:0] beat_data,
  input  logic        beat_take
);

  // ===================================================================
  // Port registers
  // ===================================================================

  logic        port_valid;
  logic        port_ready;
  logic        port_first;
  logic        port_last;
  logic [63:0] port_data;
  logic        arrive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
    end else begin
      port_valid <= cmd_valid;
      port_ready <= cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_first <= cmd_first;
    port_last  <= cmd_last;
    port_data  <= cmd_data;
  end

  // A beat was transferred only if cmd_ready was high in the cycle it was sent.
  assign arrive = port_valid & port_ready;

  // ===================================================================
  // Skid buffer
  // ===================================================================

  logic [65:0] port_beat;
  logic [65:0] skid_beat [2];
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_busy;
  logic        push;
  logic        pop;

  assign port_beat = {port_first, port_last, port_data};
  assign skid_busy = skid_count != 2'd0;

  // head beat
  assign beat_valid = skid_busy | arrive;
  assign {beat_first, beat_last, beat_data} = skid_busy ? skid_beat[0] : port_beat;

  // occupancy
  assign push = arrive & (skid_busy | !beat_take);
  assign pop = skid_busy & beat_take;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  // cmd_ready rises only with the buffer empty, because two more beats can
  // arrive before the router sees it fall again. It falls a cycle before
  // rst_n, so that no beat transfers at the edge at which the logic
  // behind the port resets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      cmd_ready  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      cmd_ready  <= port_clear_n && skid_count_next == 2'd0;
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if ((skid_count == 2'd0 && push) || (skid_count == 2'd1 && pop && push)) begin
      skid_beat[0] <= port_beat;
    end else if (skid_count == 2'd2 && pop) begin
      skid_beat[0] <= skid_beat[1];
    end
    if (skid_count == 2'd1 && push && !pop) begin
      skid_beat[1] <= port_beat;
    end
  end

  // invariants
  logic checking;

  invariant_enable u_invariant_enable (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (checking)
  );

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(skid_count == 2'd2 && arrive));
    end
  end

endmodule
