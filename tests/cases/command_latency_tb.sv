// ----------------------------------------------------------------------
// command_latency_tb.sv
// Core cycles from a command's last byte to its effect
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module command_latency_tb;

  localparam real CORE_PERIOD = 8.695;
  localparam real SMP_PERIOD  = 81.38;
  localparam real HOST_PERIOD = 20.0;
  localparam int  TRIALS      = 40;
  localparam int  HELD_TRIALS = 16;
  localparam int  CHAIN_TRIALS = 8;
  localparam int  FRAME_GAP   = 48;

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
  // Edge count from the host_clk edge that takes the last byte
  // ====================================================================

  // The host and core clocks drift against each other, so the trials
  // take the last byte at many phases of core_clk.
  byte unsigned last_byte;
  bit           armed      = 1'b0;
  bit           counting   = 1'b0;
  int           core_edges = 0;
  int           write_edge, capture_edge, datapath_edge, done_edge;
  bit           done_cleared;

  always @(posedge host_clk) begin
    if (armed && host_rx_valid === 1'b1 && host_rx_ready === 1'b1 && host_rx_data == last_byte) begin
      armed      = 1'b0;
      counting   = 1'b1;
      core_edges = 0;
    end
  end

  always @(posedge core_clk) begin
    if (counting) begin
      core_edges++;
      #0.01;
      if (write_edge < 0 && dut.u_core.u_host_link.ctrl_run === 1'b1)
        write_edge = core_edges;
      if (capture_edge < 0 && dut.u_core.u_sequencer.cap_rst_req === 1'b1)
        capture_edge = core_edges;
      if (datapath_edge < 0 && dut.u_core.u_sequencer.dp_rst_req === 1'b1)
        datapath_edge = core_edges;
      // bist_done of the last BIST stays high until the start clears it
      if (bist_done === 1'b0)
        done_cleared = 1'b1;
      if (done_edge < 0 && done_cleared && bist_done === 1'b1)
        done_edge = core_edges;
    end
  end

  task automatic write_reg(input byte unsigned address, input int value, input int settle_cycles);
    write_edge    = -1;
    capture_edge  = -1;
    datapath_edge = -1;
    done_edge     = -1;
    done_cleared  = 1'b0;
    host.send(8'h10);
    host.send(address);
    host.send(8'(value >> 8));
    last_byte = 8'(value);
    armed     = 1'b1;
    host.send(last_byte);
    repeat (settle_cycles) @(posedge core_clk);
    counting = 1'b0;
  endtask

  // ====================================================================
  // Frames at the minimum spacing
  // ====================================================================

  bit frames_on = 1'b0;
  int frame_word = 0;
  int frames_started = 0;

  always @(negedge smp_clk) begin
    if (frames_on || frame_word != 0) begin
      if (frame_word == 0)
        frames_started <= frames_started + 1;
      smp_frame  <= (frame_word == 0);
      smp_data   <= 12'(frame_word * 149 + 37);
      frame_word <= (frame_word == FRAME_GAP - 1) ? 0 : frame_word + 1;
    end else begin
      smp_frame <= 1'b0;
      smp_data  <= '0;
    end
  end

  // ====================================================================
  // Packets seen at the transmit pins
  // ====================================================================

  // Each byte that moves is stamped with the number of core_clk edges
  // so far, so that an edge counted from it is one edge after the stamp.
  int core_count = 0;

  always @(posedge core_clk)
    core_count++;

  int           failures         = 0;
  int           tx_remaining     = 0;
  bit           tx_in_reply      = 1'b0;
  int           extrinsic_heads  = 0;
  int           head_stamp       = 0;
  byte unsigned head_tag;
  byte unsigned head_pass;
  int           heads_read       = 0;
  int           replies_done     = 0;
  int           reply_last_stamp [$];
  int           reply_heads      [$];

  always @(posedge host_clk) begin
    if (host_tx_valid === 1'b1 && host_tx_ready === 1'b1) begin
      if (tx_remaining == 0) begin
        if (host_tx_data == 8'hB0) begin
          tx_in_reply  = 1'b0;
          tx_remaining = 2 + 2 * 256;
          head_stamp   = core_count;
          extrinsic_heads++;
        end else if (host_tx_data == 8'hA0) begin
          tx_in_reply  = 1'b1;
          tx_remaining = 3;
        end else begin
          failures++;
          $display("unexpected header byte 0x%02x at %0t", host_tx_data, $realtime);
        end
      end else begin
        if (!tx_in_reply && tx_remaining == 2 + 2 * 256)
          head_tag = host_tx_data;
        if (!tx_in_reply && tx_remaining == 1 + 2 * 256) begin
          head_pass = host_tx_data;
          heads_read++;
        end
        tx_remaining--;
        if (tx_remaining == 0 && tx_in_reply) begin
          replies_done++;
          reply_last_stamp.push_back(core_count);
          reply_heads.push_back(extrinsic_heads);
        end
      end
    end
  end

  int datapath_reset_stamp = -1;
  int done_stamp           = -1;
  bit done_low_seen        = 1'b0;

  always @(posedge core_clk) begin
    #0.01;
    if (datapath_reset_stamp < 0 && dut.u_core.u_sequencer.dp_rst_req === 1'b1)
      datapath_reset_stamp = core_count;
    if (bist_done === 1'b0)
      done_low_seen = 1'b1;
    if (done_stamp < 0 && done_low_seen && bist_done === 1'b1)
      done_stamp = core_count;
  end

  // ====================================================================
  // Trials and verdict
  // ====================================================================

  // a held packet that is never taken ends the run
  initial begin
    #60ms;
    $display("COMMAND LATENCY FAIL: no verdict after 60 ms");
    $finish;
  end

  task automatic judge(input string name, input int edge_count, input int low, input int high,
                       ref int seen_low, ref int seen_high);
    if (edge_count < low || edge_count > high) begin
      failures++;
      $display("%s on core_clk edge %0d, expected %0d to %0d", name, edge_count, low, high);
    end
    if (edge_count < seen_low)
      seen_low = edge_count;
    if (edge_count > seen_high)
      seen_high = edge_count;
  endtask

  initial begin
    int write_low = 1 << 30, write_high = -1;
    int capture_low = 1 << 30, capture_high = -1;
    int datapath_low = 1 << 30, datapath_high = -1;
    int done_low = 1 << 30, done_high = -1;
    int held_low = 1 << 30, held_high = -(1 << 30);
    int held_done_low = 1 << 30, held_done_high = -(1 << 30);
    int chain_low = 1 << 30, chain_high = -(1 << 30);
    int chain_passed_heads = 0;

    #100.0;
    rst_n = 1'b0;
    #400.0;
    rst_n = 1'b1;
    #3000.0;

    for (int trial = 0; trial < TRIALS; trial++) begin
      write_reg(8'h01, 'h001E, 200);
      write_reg(8'h01, 'h001F, 200);
      judge("CTRL write", write_edge, 5, 6, write_low, write_high);
      write_reg(8'h01, 'h001E, 200);
      write_reg(8'h02, 'h0001, 400);
      judge("capture reset", capture_edge, 7, 8, capture_low, capture_high);
      write_reg(8'h02, 'h0002, 200);
      judge("datapath reset", datapath_edge, 7, 8, datapath_low, datapath_high);
      #(HOST_PERIOD * 0.37);
    end

    for (int trial = 0; trial < 3; trial++) begin
      write_reg(8'h02, 'h0004, 5400);
      judge("bist_done", done_edge, 5142, 5143, done_low, done_high);
    end

    // A read while the reply of an earlier read waits for the end of an
    // extrinsic packet holds the link. The command behind it is counted
    // from the host_clk edge that takes the last byte of the waiting
    // reply, and the last trial starts the BIST in the same way.
    host.send_packet('{8'h10, 8'h01, 8'h00, 8'h07});
    frames_on = 1'b1;
    for (int trial = 0; trial <= HELD_TRIALS; trial++) begin
      int heads_before;
      int replies_before;
      int reply_stamp;
      heads_before   = extrinsic_heads;
      replies_before = replies_done;
      wait (extrinsic_heads > heads_before);
      repeat (2000 + 250 * trial) @(posedge core_clk);
      datapath_reset_stamp = -1;
      done_stamp           = -1;
      done_low_seen        = 1'b0;
      host.send_packet('{8'h20, 8'h10, 8'h20, 8'h11, 8'h10, 8'h02, 8'h00});
      if (trial < HELD_TRIALS) begin
        host.send(8'h02);
        wait (replies_done >= replies_before + 2);
        repeat (20) @(posedge core_clk);
        reply_stamp = reply_last_stamp[replies_before];
        $display("held trial %0d: datapath reset on edge %0d after the waiting reply's last byte",
                 trial, datapath_reset_stamp - reply_stamp);
        judge("held datapath reset", datapath_reset_stamp - reply_stamp, -20, 0, held_low, held_high);
      end else begin
        frames_on = 1'b0;
        host.send(8'h04);
        wait (replies_done >= replies_before + 2);
        repeat (5400) @(posedge core_clk);
        reply_stamp = reply_last_stamp[replies_before];
        $display("held BIST start: bist_done on edge %0d after the waiting reply's last byte",
                 done_stamp - reply_stamp);
        judge("held bist_done", done_stamp - reply_stamp, 5117, 5137, held_done_low, held_done_high);
      end
    end

    // Behind three reads the command is counted from the last byte of
    // the reply ahead of the third read. Each trial runs one block of two
    // passes, with the a priori packet of pass 2 sent at the header of
    // pass 1, so the second reply can wait for the whole of pass 2.
    host.send_packet('{8'h10, 8'h01, 8'h00, 8'h0F});
    for (int trial = 0; trial < CHAIN_TRIALS; trial++) begin
      int heads_before;
      int replies_before;
      int frames_before;
      int pass_one_stamp;
      int read_delay;
      int second_reply_stamp;
      int passed_heads;
      heads_before   = heads_read;
      replies_before = replies_done;
      frames_before  = frames_started;
      frames_on      = 1'b1;
      wait (frames_started == frames_before + 128);
      frames_on = 1'b0;
      wait (heads_read > heads_before);
      pass_one_stamp = head_stamp;
      if (head_pass != 8'd1) begin
        failures++;
        $display("chain trial %0d: first header of the block has pass %0d", trial, head_pass);
      end
      host.send(8'h30);
      host.send(head_tag);
      host.send(8'h02);
      for (int index = 0; index < 2 * 256; index++)
        host.send(8'(index * 37 + 11));
      read_delay = 2500 + 500 * trial;
      wait (core_count >= pass_one_stamp + read_delay);
      datapath_reset_stamp = -1;
      host.send_packet('{8'h20, 8'h10, 8'h20, 8'h11, 8'h20, 8'h10, 8'h10, 8'h02, 8'h00, 8'h02});
      wait (replies_done >= replies_before + 3);
      repeat (20) @(posedge core_clk);
      second_reply_stamp = reply_last_stamp[replies_before + 1];
      passed_heads       = reply_heads[replies_before + 1] - reply_heads[replies_before];
      $display("chain trial %0d: reads %0d edges after the pass 1 header, datapath reset on edge %0d after the second reply's last byte and %0d after the first's, extrinsic headers between them: %0d",
               trial, read_delay, datapath_reset_stamp - second_reply_stamp,
               datapath_reset_stamp - reply_last_stamp[replies_before], passed_heads);
      judge("chain datapath reset", datapath_reset_stamp - second_reply_stamp, -20, 0, chain_low, chain_high);
      chain_passed_heads += passed_heads;
    end

    $display("CTRL write on edges %0d to %0d, capture reset %0d to %0d, datapath reset %0d to %0d, bist_done %0d to %0d, held datapath reset %0d to %0d, held bist_done %0d to %0d, chain datapath reset %0d to %0d with %0d headers between the first two replies",
             write_low, write_high, capture_low, capture_high, datapath_low, datapath_high, done_low, done_high,
             held_low, held_high, held_done_low, held_done_high, chain_low, chain_high, chain_passed_heads);
    if (failures == 0)
      $display("COMMAND LATENCY PASS");
    else
      $display("COMMAND LATENCY FAIL: %0d trials out of range", failures);
    $finish;
  end

endmodule
