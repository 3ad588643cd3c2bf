// ----------------------------------------------------------------------
// host_port.sv
// Minimal host side of the byte link
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module host_port (
  input  logic       host_clk,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  input  logic       rx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  output logic       tx_ready
);

  // Inputs change on the falling edge and outputs are sampled there, so a
  // transfer is decided half a cycle ahead of the rising edge that moves it.
  byte unsigned received [$];
  int           unknown_bytes = 0;

  initial begin
    rx_data  = 8'h00;
    rx_valid = 1'b0;
    tx_ready = 1'b1;
  end

  task automatic send(input byte unsigned value, input int limit_cycles = 10000);
    logic ready_seen;
    @(negedge host_clk);
    rx_data  = value;
    rx_valid = 1'b1;
    for (int cycle = 0; ; cycle++) begin
      ready_seen = rx_ready;
      @(negedge host_clk);
      if (ready_seen === 1'b1)
        break;
      if (cycle == limit_cycles) begin
        $display("host_rx_ready stayed low for %0d cycles at %0t", limit_cycles, $realtime);
        break;
      end
    end
    rx_valid = 1'b0;
  endtask

  task automatic send_packet(input byte unsigned bytes[]);
    foreach (bytes[index])
      send(bytes[index]);
  endtask

  task automatic wait_bytes(input int count, input int limit_cycles);
    for (int cycle = 0; cycle < limit_cycles && received.size() < count; cycle++)
      @(negedge host_clk);
  endtask

  // tx_ready is held high, so every valid cycle moves one byte
  always @(negedge host_clk) begin
    if (tx_valid === 1'b1) begin
      if ($isunknown(tx_data))
        unknown_bytes++;
      received.push_back(tx_data);
    end
  end

endmodule
