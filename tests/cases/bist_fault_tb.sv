// ----------------------------------------------------------------------
// bist_fault_tb.sv
// Memory BIST on macros with forced faults
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module bist_fault_tb;

  import arosa_pkg::*;

  localparam real CORE_PERIOD = 8.695;
  localparam real SMP_PERIOD  = 81.38;
  localparam real HOST_PERIOD = 20.0;

  localparam real RESET_NS    = 330.0;
  localparam int  BIST_LIMIT  = 8000;

  localparam byte unsigned HDR_WRITE  = 8'h10;
  localparam byte unsigned HDR_READ   = 8'h20;
  localparam byte unsigned HDR_REPLY  = 8'hA0;
  localparam byte unsigned REG_CMD    = 8'h02;
  localparam byte unsigned REG_STATUS = 8'h10;
  localparam byte unsigned REG_BIST   = 8'h12;
  localparam byte unsigned CMD_BIST   = 8'h04;

  localparam int ST_BISTDONE = 'h0004;
  localparam int ST_BISTFAIL = 'h0008;

  // the cell that a stuck fault holds at 1, inside every macro's range
  localparam int FAULT_ADDRESS = 'h2C;
  localparam int FAULT_BIT     = 5;

  // ====================================================================
  // Pins
  // ====================================================================

  logic        core_clk      = 1'b0;
  logic        smp_clk       = 1'b0;
  logic        host_clk      = 1'b0;
  logic        rst_n         = 1'b0;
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

  initial #1.3 forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial #2.9 forever #(SMP_PERIOD / 2)  smp_clk  = ~smp_clk;
  initial #4.1 forever #(HOST_PERIOD / 2) host_clk = ~host_clk;

  // ====================================================================
  // Faults
  // ====================================================================

  // A stuck cell is written back after every rising edge, so that each
  // read of it returns 1 whatever the march wrote.
  logic [MACROS-1:0] stuck = '0;

  always @(negedge core_clk) begin
    if (stuck[0])
      dut.u_core.u_sample_bank_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
    if (stuck[1])
      dut.u_core.u_sample_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
    if (stuck[2])
      dut.u_core.u_sample_bank_2.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
    if (stuck[3])
      dut.u_core.u_sample_bank_3.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
    if (stuck[LLR_INDEX])
      dut.u_core.u_llr_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_tap_fault
    always @(negedge core_clk)
      if (stuck[SAMPLE_BANKS + i])
        dut.u_core.g_lane[i].u_lane.u_tap_bank.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[FAULT_ADDRESS][FAULT_BIT] = 1'b1;
  end

  // The top word of sample bank 1 flips once in the last march element,
  // after its last write and before its last read, so that only the
  // final read of the march can see it.
  bit disturb_armed = 1'b0;

  always @(negedge core_clk)
    if (disturb_armed && dut.u_core.u_mbist.element == 3'd5 && dut.u_core.u_mbist.address == 9'h100) begin
      dut.u_core.u_sample_bank_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h1FF][40] = 1'b1;
      disturb_armed = 1'b0;
    end

  // ====================================================================
  // Steps
  // ====================================================================

  int failed = 0;

  task automatic read_reg(input byte unsigned address, output int data);
    host.received.delete();
    host.send_packet('{HDR_READ, address});
    host.wait_bytes(4, 400);
    if (host.received.size() != 4 || host.received[0] !== HDR_REPLY || host.received[1] !== address) begin
      $display("no reply to a read of %02h: %p", address, host.received);
      failed++;
      data = -1;
    end else begin
      data = {host.received[2], host.received[3]};
    end
  endtask

  // BIST after rst_n with the given faults; the pins, BIST and STATUS
  // must name exactly the failing macros and the lowest of them
  task automatic bist_case(input string name, input logic [MACROS-1:0] failing);
    int cycles, bist, status, first;
    first = 0;
    for (int m = MACROS - 1; m >= 0; m--)
      if (failing[m])
        first = m;

    rst_n = 1'b0;
    #RESET_NS;
    rst_n = 1'b1;
    #1000.0;

    host.send_packet('{HDR_WRITE, REG_CMD, 8'h00, CMD_BIST});
    for (cycles = 0; cycles < BIST_LIMIT && bist_done !== 1'b1; cycles++)
      @(negedge core_clk);
    read_reg(REG_BIST, bist);
    read_reg(REG_STATUS, status);
    $display("%-28s bist_done %b bist_fail %b bist_bank %0d, BIST %04h, STATUS %04h, %0d cycles",
             name, bist_done, bist_fail, bist_bank, bist, status, cycles);
    if (bist_done !== 1'b1 || bist_fail !== (failing != 0) || bist_bank !== 3'(first)) begin
      $display("  expected bist_done 1 bist_fail %b bist_bank %0d", failing != 0, first);
      failed++;
    end
    if (bist !== {5'd0, 3'(first), 8'(failing)}) begin
      $display("  expected BIST %04h", {5'd0, 3'(first), 8'(failing)});
      failed++;
    end
    if ((status & (ST_BISTDONE | ST_BISTFAIL)) !== (ST_BISTDONE | (failing != 0 ? ST_BISTFAIL : 0))) begin
      $display("  expected STATUS.BISTDONE 1 and BISTFAIL %b", failing != 0);
      failed++;
    end
  endtask

  initial begin
    logic [MACROS-1:0] one;

    bist_case("no fault", '0);

    for (int m = 0; m < MACROS; m++) begin
      one   = '0;
      one[m] = 1'b1;
      stuck = one;
      bist_case($sformatf("stuck cell in macro %0d", m), one);
    end

    one = '0;
    one[2] = 1'b1;
    one[MACROS - 1] = 1'b1;
    stuck = one;
    bist_case("stuck cells in two macros", one);

    stuck = '0;
    one = '0;
    one[1] = 1'b1;
    disturb_armed = 1'b1;
    bist_case("top word upset in the last element", one);

    if (failed != 0) begin
      $display("BIST FAULT FAIL");
      $error("%0d checks of the BIST result failed", failed);
    end else begin
      $display("BIST FAULT PASS");
    end
    $finish;
  end

endmodule
