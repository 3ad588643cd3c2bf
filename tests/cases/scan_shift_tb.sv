// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Flush of all scan chains in shift mode
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam real SCAN_PERIOD = 40.0;

  // ====================================================================
  // Pins
  // ====================================================================

  logic        core_clk      = 1'b0;
  logic        rst_n         = 1'b1;
  logic        test_mode     = 1'b1;
  logic        scan_en       = 1'b1;
  logic        smp_clk       = 1'b0;
  logic        smp_frame     = 1'b0;
  logic [11:0] smp_data      = '0;
  logic        host_clk      = 1'b0;
  logic [7:0]  host_rx_data  = '0;
  logic        host_rx_valid = 1'b0;
  logic        host_tx_ready = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire  [2:0]  bist_bank;
  wire         host_rx_ready;
  wire  [7:0]  host_tx_data;
  wire         host_tx_valid;

  arosa_chip dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .bist_bank     (bist_bank),
    .smp_clk       (smp_clk),
    .smp_frame     (smp_frame),
    .smp_data      (smp_data),
    .host_clk      (host_clk),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready)
  );

  always #(SCAN_PERIOD / 2) core_clk = ~core_clk;

  // ====================================================================
  // Flush pattern
  // ====================================================================

  // 0011 repeated until every chain is full, then its complement. The
  // four ones at the seam make the pattern aperiodic, so a chain that is
  // a multiple of four flops too long or too short still fails. Odd
  // chains take the inverse to show a short between neighbours.
  int length [CHAINS];
  int longest = 0;
  int half;
  int stream_length;

  function automatic logic pattern(input int chain, input int cycle);
    logic bit_value;
    bit_value = cycle[1];
    if (cycle >= half)
      bit_value = ~bit_value;
    return bit_value ^ chain[0];
  endfunction

  // ====================================================================
  // Shift and compare
  // ====================================================================

  int checked    [CHAINS];
  int mismatches [CHAINS];
  int unknown    [CHAINS];
  int first_miss [CHAINS];

  initial begin
    int cycle;
    int position;
    int failed;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN SHIFT FAIL: no length for chain %0d", chain);
        $error("chain length missing");
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_miss[chain] = -1;
    end
    failed        = 0;
    half          = (longest + 7) / 4 * 4;
    stream_length = 2 * half;
    $display("timing checks judged from 0 ps");

    // Inputs change on the falling edge and outputs are read there
    for (cycle = 0; cycle < stream_length + longest; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - length[chain];
        if (position >= 0 && position < stream_length) begin
          checked[chain]++;
          if ($isunknown(host_tx_data[chain])) begin
            unknown[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = position;
          end else if (host_tx_data[chain] !== pattern(chain, position)) begin
            mismatches[chain]++;
            if (first_miss[chain] < 0) first_miss[chain] = position;
          end
        end
        host_rx_data[chain] = cycle < stream_length ? pattern(chain, cycle) : 1'b0;
      end
    end

    $display("%6s %7s %8s %9s %8s %11s", "chain", "length", "checked", "mismatch", "unknown", "first miss");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%6d %7d %8d %9d %8d %11d", chain, length[chain], checked[chain],
               mismatches[chain], unknown[chain], first_miss[chain]);
      if (length[chain] <= 0 || checked[chain] != stream_length
          || mismatches[chain] != 0 || unknown[chain] != 0)
        failed++;
    end
    $display("pattern of %0d bits, %0d shift cycles at %0.1f ns", stream_length,
             stream_length + longest, SCAN_PERIOD);

    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
