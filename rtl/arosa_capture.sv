// ----------------------------------------------------------------------
// arosa_capture.sv
// Sample frame capture and crossing to the core
// ----------------------------------------------------------------------

module arosa_capture
  import arosa_pkg::*;
(
  input  logic                            test_mode,

  // sample port
  input  logic                            clk_smp,
  input  logic                            rst_smp_n,
  input  logic                            smp_frame,
  input  logic [SAMPLE_W-1:0]             smp_data,

  // core side, with the free-running clock for the synchronizers and the
  // gated clock for the rest
  input  logic                            clk_core,
  input  logic                            clk_capture,
  input  logic                            rst_core_n,
  output logic                            wake,
  input  logic                            cap_rst_req,
  output logic                            cap_rst_done,
  output logic                            smp_stall,
  output logic                            frame_valid,
  output logic [FRAME_WORDS*SAMPLE_W-1:0] frame_data,
  input  logic                            frame_pop,
  output logic                            frame_lost,
  output logic                            frame_short
);

  localparam int FRAME_W       = FRAME_WORDS * SAMPLE_W;
  localparam int FIFO_FRAMES   = 4;
  localparam int SETTLE_CYCLES = 2;
  localparam int STALL_BIT     = 10;

  // ====================================================================
  // Sample side
  // ====================================================================

  logic                start_in;
  logic [SAMPLE_W-1:0] sample_in;
  logic                collecting;
  logic [3:0]          word;
  logic                complete;
  logic [FRAME_W-1:0]  assembly;
  logic                fifo_space;
  logic                smp_live;
  logic                short_toggle;
  logic                lost_toggle;

  // pin registers
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      start_in  <= 1'b0;
      sample_in <= '0;
    end else begin
      start_in  <= smp_frame;
      sample_in <= smp_data;
    end
  end

  // framing
  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_live     <= 1'b0;
      collecting   <= 1'b0;
      word         <= '0;
      complete     <= 1'b0;
      short_toggle <= 1'b0;
      lost_toggle  <= 1'b0;
    end else begin
      smp_live <= 1'b1;
      complete <= 1'b0;

      if (start_in) begin
        collecting <= 1'b1;
        word       <= 4'd1;
        if (collecting)
          short_toggle <= !short_toggle;
      end else if (collecting) begin
        word <= word + 4'd1;
        if (word == 4'(FRAME_WORDS - 1)) begin
          collecting <= 1'b0;
          complete   <= 1'b1;
        end
      end

      if (complete && !fifo_space)
        lost_toggle <= !lost_toggle;
    end
  end

  // Word w of the frame lands at [12w +: 12], which is exactly the bank
  // word order, so a plain shift register assembles the frame. It shifts
  // only while a frame comes in, so it takes a clock of its own.
  logic shift;
  logic assembly_clk;

  assign shift = start_in || collecting;

  arosa_clock_gate u_assembly_clock_gate (
    .clk         (clk_smp),
    .enable      (shift),
    .test_enable (test_mode),
    .gclk        (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (shift)
      assembly <= {sample_in, assembly[FRAME_W-1:SAMPLE_W]};
  end

  // ====================================================================
  // Frame FIFO
  // ====================================================================

  logic fifo_valid;
  logic fifo_clear;
  logic fifo_pending;

  arosa_async_fifo #(
    .WIDTH (FRAME_W),
    .DEPTH (FIFO_FRAMES)
  ) u_frame_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk_smp),
    .wr_rst_n    (rst_smp_n),
    .wr_allow    (1'b1),
    .wr_en       (complete),
    .wr_data     (assembly),
    .wr_ready    (fifo_space),
    .rd_clk      (clk_capture),
    .rd_sync_clk (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_clear    (fifo_clear),
    .rd_en       (frame_pop),
    .rd_valid    (fifo_valid),
    .rd_data     (frame_data),
    .rd_pending  (fifo_pending)
  );

  // ====================================================================
  // Core side
  // ====================================================================

  typedef enum logic [1:0] {
    RUN,
    ENTER,
    HELD,
    EXIT
  } reset_state_t;

  reset_state_t         state;
  logic [1:0]           settle;
  logic [STALL_BIT:0]   timer;
  logic                 live_synced;
  logic                 short_synced;
  logic                 lost_synced;
  logic                 short_seen;
  logic                 lost_seen;
  logic                 events_open;
  logic                 waiting;

  arosa_sync #(.WIDTH(3)) u_smp_state_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     ({smp_live, lost_toggle, short_toggle}),
    .q     ({live_synced, lost_synced, short_synced})
  );

  // Clock wake-up. The gated clock runs while a frame waits, an event
  // toggle has crossed, a reset is requested or handled, or a flag or
  // timer still has to return to rest.
  assign wake = fifo_pending
             || cap_rst_req
             || (state != RUN)
             || (settle != 2'd0)
             || (timer != '0)
             || (short_synced != short_seen)
             || (lost_synced != lost_seen)
             || cap_rst_done
             || smp_stall
             || frame_short
             || frame_lost;

  assign fifo_clear  = (state == ENTER) || (state == HELD);
  assign events_open = (state == RUN) || (state == EXIT);
  assign waiting     = (state == ENTER) || (state == EXIT);
  assign frame_valid = fifo_valid && events_open && !cap_rst_req;

  // Capture reset handshake. The sample side is taken as reset once its
  // live flag reads low for SETTLE_CYCLES more cycles, by which time its
  // pointer and toggles have crossed too. The read side is cleared from
  // the request until then and stays cleared while the request is held.
  always_ff @(posedge clk_capture or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state        <= RUN;
      settle       <= '0;
      cap_rst_done <= 1'b0;
    end else begin
      cap_rst_done <= 1'b0;

      case (state)
        RUN: begin
          settle <= '0;
          if (cap_rst_req)
            state <= ENTER;
        end

        ENTER: begin
          if (live_synced) begin
            settle <= '0;
          end else if (settle == 2'(SETTLE_CYCLES)) begin
            cap_rst_done <= 1'b1;
            state        <= HELD;
          end else begin
            settle <= settle + 2'd1;
          end
        end

        HELD: begin
          if (!cap_rst_req)
            state <= EXIT;
        end

        EXIT: begin
          settle <= '0;
          if (cap_rst_req)
            state <= ENTER;
          else if (live_synced)
            state <= RUN;
        end

        default: state <= RUN;
      endcase
    end
  end

  // Stall timer. It runs while the sample side is awaited, going into
  // reset or coming out of it. The reset synchronizer asserts without a
  // clock, so a stopped smp_clk shows only on the way out.
  always_ff @(posedge clk_capture or negedge rst_core_n) begin
    if (!rst_core_n) begin
      timer     <= '0;
      smp_stall <= 1'b0;
    end else begin
      if (!waiting || (state == EXIT && cap_rst_req))
        timer <= '0;
      else if (!timer[STALL_BIT])
        timer <= timer + 1'b1;

      smp_stall <= waiting && timer[STALL_BIT];
    end
  end

  // Event pulses. Toggles that flip as the sample side enters reset are
  // absorbed while the handshake holds the read side.
  always_ff @(posedge clk_capture or negedge rst_core_n) begin
    if (!rst_core_n) begin
      short_seen  <= 1'b0;
      lost_seen   <= 1'b0;
      frame_short <= 1'b0;
      frame_lost  <= 1'b0;
    end else begin
      short_seen  <= short_synced;
      lost_seen   <= lost_synced;
      frame_short <= events_open && (short_synced != short_seen);
      frame_lost  <= events_open && (lost_synced != lost_seen);
    end
  end

endmodule
