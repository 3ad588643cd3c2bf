// ----------------------------------------------------------------------
// arosa_host_bfm.sv
// Host side of the byte link, both directions
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module arosa_host_bfm (
  input  logic       host_clk,
  input  logic       rst_n,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  input  logic       rx_ready,
  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  output logic       tx_ready
);

  // ====================================================================
  // Controls and records
  // ====================================================================

  byte unsigned send_queue[$];
  int           rx_gap_percent     = 0;
  int           tx_stall_percent   = 0;
  bit           tx_hold            = 1'b0;
  int unsigned  random_state       = 32'h1234_5678;

  longint       bytes_sent         = 0;
  longint       bytes_received     = 0;
  longint       rx_stall_cycles    = 0;
  realtime      ready_rise_time    = 0;
  realtime      first_byte_time    = 0;
  realtime      release_time       = 0;
  bit           ready_seen         = 1'b0;
  bit           first_byte_pending = 1'b0;
  int           protocol_errors    = 0;
  string        protocol_message   = "";

  mailbox #(int) received = new();
  realtime      received_time[$];
  event         received_event;

  real          core_period_ns     = 8.695;

  // host_tx_data carries scan outputs in test mode: bytes are counted only
  bit           scan_outputs       = 1'b0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void protocol_error(input string message);
    protocol_errors++;
    if (protocol_message == "")
      protocol_message = message;
  endfunction

  function automatic void flush();
    send_queue.delete();
  endfunction

  function automatic void send(input byte unsigned value);
    send_queue.push_back(value);
  endfunction

  // A blocking get on the mailbox is polled in every time step, so the
  // reader waits on this event instead
  function automatic void deliver(input int value);
    void'(received.try_put(value));
    -> received_event;
  endfunction

  // ====================================================================
  // Host to chip
  // ====================================================================

  // Inputs change on the falling edge and outputs are sampled there, so
  // every transfer is decided half a cycle before the rising edge that
  // moves it, whatever delta delays the pads add to the clock.
  logic ready_sampled = 1'b0;
  logic valid_driven  = 1'b0;
  logic gap           = 1'b0;

  initial begin
    rx_valid = 1'b0;
    rx_data  = 8'h00;
  end

  always @(posedge rst_n) begin
    release_time       = $realtime;
    ready_seen         = 1'b0;
    first_byte_pending = 1'b1;
  end

  always @(negedge host_clk) begin
    // transfer on the rising edge just passed
    if (valid_driven && ready_sampled && rst_n) begin
      valid_driven = 1'b0;
      void'(send_queue.pop_front());
      bytes_sent++;
      if (first_byte_pending) begin
        first_byte_pending = 1'b0;
        first_byte_time    = $realtime;
      end
    end

    if (!rst_n && rx_ready && $realtime > 100.0)
      protocol_error($sformatf("host_rx_ready high while rst_n is low at %0.0f ns", $realtime));
    if (rst_n && rx_ready && !ready_seen) begin
      ready_seen      = 1'b1;
      ready_rise_time = $realtime;
      if ($realtime - release_time < 2.0 * core_period_ns)
        protocol_error($sformatf("host_rx_ready rose %0.1f ns after rst_n release", $realtime - release_time));
    end

    gap = (rx_gap_percent > 0) && (next_random() % 100 < rx_gap_percent);
    if (send_queue.size() > 0 && !(gap && !valid_driven)) begin
      rx_valid     = 1'b1;
      rx_data      = send_queue[0];
      valid_driven = 1'b1;
    end else begin
      rx_valid     = 1'b0;
      rx_data      = 8'(next_random());
      valid_driven = 1'b0;
    end
    ready_sampled = rx_ready;
    if (rst_n && valid_driven && !rx_ready)
      rx_stall_cycles++;
  end

  // ====================================================================
  // Chip to host
  // ====================================================================

  logic       ready_driven = 1'b0;
  logic       valid_seen   = 1'b0;
  logic [7:0] data_seen    = 8'h00;
  logic       rst_seen     = 1'b0;

  initial tx_ready = 1'b0;

  always @(negedge host_clk) begin
    if (valid_seen && ready_driven && rst_n && rst_seen) begin
      bytes_received++;
      if (!scan_outputs) begin
        received_time.push_back($realtime);
        deliver(int'(data_seen));
      end
    end else if (valid_seen && rst_n && rst_seen) begin
      if (!tx_valid || (!scan_outputs && tx_data !== data_seen))
        protocol_error($sformatf("host_tx byte %02h withdrawn before it moved at %0.0f ns", data_seen, $realtime));
    end

    if (!rst_n && tx_valid && $realtime > 100.0)
      protocol_error($sformatf("host_tx_valid high while rst_n is low at %0.0f ns", $realtime));

    if (tx_hold)
      ready_driven = 1'b0;
    else if (tx_stall_percent > 0)
      ready_driven = (next_random() % 100) >= tx_stall_percent;
    else
      ready_driven = 1'b1;
    tx_ready   = ready_driven;
    valid_seen = tx_valid === 1'b1;
    data_seen  = tx_data;
    rst_seen   = rst_n;
  end

endmodule
