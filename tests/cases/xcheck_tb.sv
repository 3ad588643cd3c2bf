// ----------------------------------------------------------------------
// xcheck_tb.sv
// Control outputs known after reset from an unknown start
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real SMP_PERIOD  = 81.38;
  localparam real HOST_PERIOD = 20.0;

  localparam real RESET_NS    = 330.0;
  localparam real SETTLE_NS   = 1000.0;
  localparam real RUN_NS      = 5000.0;

  // ====================================================================
  // Pins
  // ====================================================================

  logic        core_clk      = 1'b0;
  logic        smp_clk       = 1'b0;
  logic        host_clk      = 1'b0;
  logic        rst_n         = 1'bx;
  logic        test_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic        smp_frame     = 1'b0;
  logic [11:0] smp_data      = '0;
  wire  [7:0]  host_rx_data;
  wire         host_rx_valid;
  wire         host_tx_ready;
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

  host_port host (
    .host_clk (host_clk),
    .rx_data  (host_rx_data),
    .rx_valid (host_rx_valid),
    .rx_ready (host_rx_ready),
    .tx_data  (host_tx_data),
    .tx_valid (host_tx_valid),
    .tx_ready (host_tx_ready)
  );

  // The clocks start at odd offsets, so no edges coincide by accident
  initial #1.3 forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #2.9 forever #(SMP_PERIOD / 2)  smp_clk  = ~smp_clk;
  initial #4.1 forever #(HOST_PERIOD / 2) host_clk = ~host_clk;

  // ====================================================================
  // Monitors
  // ====================================================================

  realtime release_time = -1.0;
  realtime ready_time   = -1.0;
  bit      checking     = 1'b0;
  bit      in_reset     = 1'b0;
  int      unknown_core = 0;
  int      unknown_host = 0;
  int      reset_faults = 0;
  string   first_fault  = "";

  function automatic void fault(input string text);
    if (first_fault == "")
      first_fault = $sformatf("%s at %0.1f ns", text, $realtime);
  endfunction

  always @(negedge core_clk) begin
    if (checking && $isunknown({bist_done, bist_fail, bist_bank})) begin
      unknown_core++;
      fault($sformatf("bist_done %b, bist_fail %b, bist_bank %b", bist_done, bist_fail, bist_bank));
    end
  end

  always @(negedge host_clk) begin
    if (checking && ($isunknown({host_rx_ready, host_tx_valid})
                     || (host_tx_valid === 1'b1 && $isunknown(host_tx_data)))) begin
      unknown_host++;
      fault($sformatf("host_rx_ready %b, host_tx_valid %b, host_tx_data %h",
                      host_rx_ready, host_tx_valid, host_tx_data));
    end
    if (in_reset && (host_rx_ready !== 1'b0 || host_tx_valid !== 1'b0)) begin
      reset_faults++;
      fault($sformatf("in reset: host_rx_ready %b, host_tx_valid %b", host_rx_ready, host_tx_valid));
    end
    if (release_time >= 0 && ready_time < 0 && host_rx_ready === 1'b1)
      ready_time = $realtime;
  end

  // ====================================================================
  // Reset, register read and verdict
  // ====================================================================

  initial begin
    byte unsigned expected [4];
    int           failed;

    expected = '{8'hA0, 8'h00, 8'hAE, 8'h02};
    failed   = 0;

    #100.0;
    rst_n = 1'b0;
    #(RESET_NS / 2);
    in_reset = 1'b1;
    #(RESET_NS / 2);
    in_reset     = 1'b0;
    rst_n        = 1'b1;
    release_time = $realtime;

    #SETTLE_NS;
    checking = 1'b1;

    // A read of the ID register puts data on host_tx_data
    host.send_packet('{8'h20, 8'h00});
    host.wait_bytes(4, 200);

    #(release_time + RUN_NS - $realtime);
    checking = 1'b0;

    $display("rst_n low %0.0f ns, checked from %0.0f to %0.0f ns after release",
             RESET_NS, SETTLE_NS, RUN_NS);
    $display("%28s %8d", "unknown at core_clk", unknown_core);
    $display("%28s %8d", "unknown at host_clk", unknown_host);
    $display("%28s %8d", "not low in reset", reset_faults);
    if (ready_time >= 0)
      $display("%28s %8.1f ns", "host_rx_ready rose after", ready_time - release_time);
    else
      $display("%28s %8s", "host_rx_ready rose after", "never");
    $display("%28s %p", "reply to ID read", host.received);
    if (first_fault != "")
      $display("first fault: %s", first_fault);

    if (unknown_core != 0 || unknown_host != 0 || reset_faults != 0)
      failed++;
    if (ready_time < 0)
      failed++;
    if (host.received.size() != 4 || host.unknown_bytes != 0)
      failed++;
    else
      foreach (expected[index])
        if (host.received[index] !== expected[index])
          failed++;

    if (failed != 0) begin
      $display("XCHECK FAIL");
      $error("unknown or missing control outputs");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
