// =====================================================================
// scan_flush_tb.v
// Scan shift flush through every chain
// =====================================================================

`timescale 1ns/1ps

module scan_flush_tb;

  // =================================================================
  // Settings
  // =================================================================

  parameter  integer CHAINS      = 2;
  localparam integer WINDOW      = 64;
  localparam integer MAX_CYCLES  = 16384;
  localparam real    PERIOD_NS   = 10.0;

  // =================================================================
  // Level under test
  // =================================================================

  // Only the clock and the scan ports are driven. In the shift mode
  // every scan flop takes SI, whatever its functional inputs hold.
  reg               clk     = 1'b0;
  reg               scan_en = 1'b1;
  reg  [CHAINS-1:0] scan_in = {CHAINS{1'bx}};
  wire [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // =================================================================
  // Expected chains
  // =================================================================

  integer length     [0:CHAINS-1];
  integer inversions [0:CHAINS-1];
  integer longest;
  integer total;

  task read_chains;
    input [1023:0] path;
    integer file;
    integer index;
    integer k;
    begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("SCAN FAIL: cannot open %0s", path);
        $finish;
      end
      for (k = 0; k < CHAINS; k = k + 1) begin
        if ($fscanf(file, "%d %d %d", index, length[k], inversions[k]) != 3 || index != k) begin
          $display("SCAN FAIL: %0s holds no line for chain %0d", path, k);
          $finish;
        end
      end
      $fclose(file);
    end
  endtask

  // =================================================================
  // Patterns
  // =================================================================

  // Each chain takes its own window of a PRBS-15 sequence, followed by
  // zeros up to the chain's length and the window's. The window checks
  // the length and the polarity, and chains that cross or merge show up
  // as well. Every bit passes every flop, and outside the window the
  // flops hold still, which keeps the simulation short.
  reg [14:0] lfsr [0:CHAINS-1];
  reg        sent [0:CHAINS*MAX_CYCLES-1];
  reg        seen [0:CHAINS*MAX_CYCLES-1];

  // =================================================================
  // Shift
  // =================================================================

  // A bit sent at cycle c leaves a chain of n flops at cycle c + n,
  // and every bit seen before cycle n is an unknown start value.
  integer cycles;
  integer cycle;
  integer k;
  integer t;
  integer errors;
  integer early;
  integer same;
  integer opposite;
  integer lag;
  integer found;
  reg     expected_inverted;
  reg [1023:0] chains_file;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains=FILE given");
      $finish;
    end
    read_chains(chains_file);
    longest = 0;
    total   = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      total = total + length[k];
      if (length[k] > longest)
        longest = length[k];
      lfsr[k] = 15'h1 + 15'd1297 * k;
    end
    cycles = longest + WINDOW;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops needs more than %0d cycles", longest, MAX_CYCLES);
      $finish;
    end
    $display("SCAN %0d chains, %0d flops, %0d shift cycles at %0.1f ns", CHAINS, total, cycles, PERIOD_NS);

    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (k = 0; k < CHAINS; k = k + 1) begin
        seen[k * MAX_CYCLES + cycle] = scan_out[k];
        sent[k * MAX_CYCLES + cycle] = cycle < WINDOW ? lfsr[k][14] : 1'b0;
        scan_in[k] = sent[k * MAX_CYCLES + cycle];
        lfsr[k] = {lfsr[k][13:0], lfsr[k][14] ^ lfsr[k][13]};
      end
    end

    // =================================================================
    // Compare
    // =================================================================

    errors = 0;
    for (k = 0; k < CHAINS; k = k + 1) begin
      early = 0;
      for (t = 0; t < length[k]; t = t + 1)
        if (seen[k * MAX_CYCLES + t] !== 1'bx)
          early = early + 1;
      same     = 0;
      opposite = 0;
      for (t = 0; t < WINDOW; t = t + 1) begin
        if (seen[k * MAX_CYCLES + length[k] + t] === sent[k * MAX_CYCLES + t])
          same = same + 1;
        if (seen[k * MAX_CYCLES + length[k] + t] === !sent[k * MAX_CYCLES + t])
          opposite = opposite + 1;
      end

      expected_inverted = inversions[k] % 2;
      if (early == 0 && same == WINDOW && !expected_inverted)
        $display("SCAN chain %2d: %5d flops, %5d inverting stages, window true after %0d cycles: pass",
                 k, length[k], inversions[k], length[k]);
      else if (early == 0 && opposite == WINDOW && expected_inverted)
        $display("SCAN chain %2d: %5d flops, %5d inverting stages, window inverted after %0d cycles: pass",
                 k, length[k], inversions[k], length[k]);
      else begin
        errors = errors + 1;
        if (early != 0)
          $display("SCAN chain %2d: %0d known bits leave it before cycle %0d", k, early, length[k]);

        // where the window did come out, for the diagnosis
        found = -1;
        for (lag = 0; lag + WINDOW <= cycles && found < 0; lag = lag + 1) begin
          same     = 0;
          opposite = 0;
          for (t = 0; t < WINDOW; t = t + 1) begin
            if (seen[k * MAX_CYCLES + lag + t] === sent[k * MAX_CYCLES + t])
              same = same + 1;
            if (seen[k * MAX_CYCLES + lag + t] === !sent[k * MAX_CYCLES + t])
              opposite = opposite + 1;
          end
          if (same == WINDOW || opposite == WINDOW)
            found = lag;
        end
        if (found >= 0)
          $display("SCAN chain %2d: %5d flops, %5d inverting stages, but the window comes out %0s after %0d cycles: FAIL",
                   k, length[k], inversions[k], same == WINDOW ? "true" : "inverted", found);
        else
          $display("SCAN chain %2d: %5d flops, %5d inverting stages, but the window does not come out: FAIL",
                   k, length[k], inversions[k]);
      end
    end

    if (errors == 0)
      $display("SCAN PASS: %0d chains flushed", CHAINS);
    else
      $display("SCAN FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
