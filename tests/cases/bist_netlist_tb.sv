// ----------------------------------------------------------------------
// bist_netlist_tb.sv
// Memory BIST run started over the host link
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real SMP_PERIOD  = 81.38;
  localparam real HOST_PERIOD = 20.0;

  localparam int  LANES       = 2;
  localparam int  LLR_MACRO   = 4 + LANES;

  localparam real RESET_NS    = 330.0;
  localparam int  BIST_LIMIT  = 8000;

  localparam byte unsigned HDR_WRITE = 8'h10;
  localparam byte unsigned HDR_READ  = 8'h20;
  localparam byte unsigned HDR_REPLY = 8'hA0;
  localparam byte unsigned REG_CMD   = 8'h02;
  localparam byte unsigned REG_BIST  = 8'h12;
  localparam byte unsigned CMD_BIST  = 8'h04;

  // the cell that a stuck fault holds at 1, inside every macro's range
  localparam int FAULT_ADDRESS = 'h2C;
  localparam int FAULT_BIT     = 5;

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

  // +core_period_ns=P runs core_clk at another period, such as one below
  // the worst path of a timed run
  real core_period = CORE_PERIOD;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    #1.3 forever #(core_period / 2) core_clk = ~core_clk;
  end
  initial #2.9 forever #(SMP_PERIOD / 2)  smp_clk  = ~smp_clk;
  initial #4.1 forever #(HOST_PERIOD / 2) host_clk = ~host_clk;

  // ====================================================================
  // Faulty memory
  // ====================================================================

  // +stuck_macro=N holds one cell of macro N (0 to 3 the sample banks,
  // 4 to 3 + LANES the tap banks, then the LLR bank) at 1. The cell is
  // written back after every rising edge, so each read of it returns 1.
  int stuck_macro = -1;

  always @(negedge core_clk)
    case (stuck_macro)
      0: dut.\u_core.u_sample_bank_0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      1: dut.\u_core.u_sample_bank_1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      2: dut.\u_core.u_sample_bank_2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      3: dut.\u_core.u_sample_bank_3.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      4: dut.\u_core.g_lane[0].u_lane.u_tap_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      5: dut.\u_core.g_lane[1].u_lane.u_tap_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      LLR_MACRO: dut.\u_core.u_llr_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
      default: ;
    endcase

  // The third tap bank exists only in the three-lane netlist
  if (LANES == 3) begin : g_third_lane
    always @(negedge core_clk)
      if (stuck_macro == 6)
        dut.\u_core.g_lane[2].u_lane.u_tap_bank.u_macro .i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
  end

  // ====================================================================
  // Test
  // ====================================================================

  initial begin
    byte unsigned expected [4];
    realtime      start_time;
    int           cycles;
    int           failed;
    logic         fail_expected;
    logic [2:0]   bank_expected;

    void'($value$plusargs("stuck_macro=%d", stuck_macro));
    fail_expected = (stuck_macro >= 0);
    bank_expected = fail_expected ? 3'(stuck_macro) : 3'd0;
    expected      = '{HDR_REPLY, REG_BIST, {5'd0, bank_expected},
                      fail_expected ? 8'(1 << stuck_macro) : 8'h00};
    failed        = 0;
    $display("%24s %8s", "stuck macro", fail_expected ? $sformatf("%0d", stuck_macro) : "none");

    #100.0;
    $display("%24s %8.3f ns", "core_clk period", core_period);
    rst_n = 1'b0;
    #RESET_NS;
    rst_n = 1'b1;

    // The reset is asserted with the clocks running, so flops may take
    // their data inside a setup or hold window until it has reached
    // them. A timed run judges its timing checks from the release on.
    $display("timing checks judged from %0d ps", longint'($realtime * 1000.0));
    #1000.0;

    if (bist_done !== 1'b0) begin
      $display("bist_done is %b before the start", bist_done);
      failed++;
    end

    host.send_packet('{HDR_WRITE, REG_CMD, 8'h00, CMD_BIST});
    start_time = $realtime;

    for (cycles = 0; cycles < BIST_LIMIT && bist_done !== 1'b1; cycles++)
      @(negedge core_clk);
    $display("%24s %8s", "bist_done", bist_done === 1'b1 ? "rose" : "never rose");
    $display("%24s %8d", "core cycles from packet", cycles);
    $display("%24s %8s", "bist_fail", $sformatf("%b", bist_fail));
    $display("%24s %8s", "bist_bank", $sformatf("%0d", bist_bank));
    if (bist_done !== 1'b1 || bist_fail !== fail_expected || bist_bank !== bank_expected)
      failed++;

    host.received.delete();
    host.send_packet('{HDR_READ, REG_BIST});
    host.wait_bytes(4, 200);
    $display("%24s %p", "BIST register reply", host.received);
    if (host.received.size() != 4)
      failed++;
    else
      foreach (expected[index])
        if (host.received[index] !== expected[index])
          failed++;

    if (failed != 0) begin
      $display("BIST SIM FAIL");
      $error("memory BIST on the netlist failed");
    end else begin
      $display("BIST SIM PASS");
    end
    $finish;
  end

endmodule
