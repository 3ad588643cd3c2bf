// ----------------------------------------------------------------------
// arosa_host_link.sv
// Host byte link, registers and LLR packets
// ----------------------------------------------------------------------

module arosa_host_link (
  input  logic        test_mode,

  // host side
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  output logic        rx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_valid,
  input  logic        tx_ready,

  // core side: the free-running clock for the crossings, the sticky
  // flags and the wake-up, and gated clocks for the rest
  input  logic        clk_core,
  input  logic        clk_link,
  input  logic        clk_register,
  input  logic        rst_core_n,

  // clock wake-up
  output logic        link_wake,
  output logic        register_wake,
  output logic        llr_wake,
  output logic        config_write,

  // configuration
  output logic        ctrl_run,
  output logic [1:0]  stream_en,
  output logic [1:0]  passes,
  output logic [15:0] mu,
  output logic [15:0] delta,
  output logic [5:0]  gamma,
  output logic [15:0] llr_gain,
  output logic [15:0] cancel0_re,
  output logic [15:0] cancel0_im,
  output logic [15:0] cancel1_re,
  output logic [15:0] cancel1_im,
  output logic [15:0] init0_re,
  output logic [15:0] init0_im,
  output logic [15:0] init1_re,
  output logic [15:0] init1_im,

  // commands
  output logic        cmd_cap_rst,
  output logic        cmd_dp_rst,
  output logic        cmd_bist_start,
  input  logic        bist_decided,

  // status
  input  logic        busy,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic        smp_stall,
  input  logic        ev_drop,
  input  logic        ev_short,
  input  logic        ev_overrun,
  input  logic        ev_bistref,
  input  logic [7:0]  block_tag,
  input  logic [2:0]  block_pass,
  input  logic [1:0]  queued,
  input  logic [7:0]  bist_mask,
  input  logic [2:0]  bist_first,
  input  logic [15:0] drops,

  // LLR bank port A
  output logic        llr_wen,
  output logic [7:0]  llr_waddr,
  output logic [15:0] llr_wdata,

  // a priori flow control
  input  logic [7:0]  cur_tag,
  input  logic [2:0]  cur_pass,
  input  logic [2:0]  llr_last_pass,
  input  logic [7:0]  llr_read_limit,
  output logic [2:0]  apri_pass,
  output logic [7:0]  apri_symbols,

  // extrinsic packets
  input  logic        tx_hdr_valid,
  input  logic [7:0]  tx_hdr_tag,
  input  logic [2:0]  tx_hdr_pass,
  input  logic [8:0]  tx_words,
  input  logic        tx_abort,
  input  logic        le_valid,
  input  logic [7:0]  le_i,
  input  logic [7:0]  le_q,
  output logic        le_ready
);

  localparam int RX_DEPTH = 8;
  localparam int TX_DEPTH = 16;

  // ====================================================================
  // Receive path
  // ====================================================================

  logic       core_live;
  logic       core_up;
  logic       rx_fifo_valid;
  logic [7:0] rx_fifo_byte;
  logic       rx_pop;
  logic       rx_pending;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_live <= 1'b0;
    else
      core_live <= 1'b1;
  end

  arosa_sync #(.WIDTH(1)) u_core_live_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     (core_live),
    .q     (core_up)
  );

  // The FIFO's ready flop drives the pin, and stays low until the core
  // domain is seen out of reset.
  arosa_async_fifo #(
    .WIDTH (8),
    .DEPTH (RX_DEPTH)
  ) u_rx_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk_host),
    .wr_rst_n    (rst_host_n),
    .wr_allow    (core_up),
    .wr_en       (rx_valid),
    .wr_data     (rx_data),
    .wr_ready    (rx_ready),
    .rd_clk      (clk_link),
    .rd_sync_clk (clk_core),
    .rd_rst_n    (rst_core_n),
    .rd_clear    (1'b0),
    .rd_en       (rx_pop),
    .rd_valid    (rx_fifo_valid),
    .rd_data     (rx_fifo_byte),
    .rd_pending  (rx_pending)
  );

  // ====================================================================
  // Transmit path
  // ====================================================================

  logic       tx_push;
  logic [7:0] tx_byte;
  logic       tx_space;
  logic       tx_fifo_valid;
  logic [7:0] tx_fifo_byte;
  logic       tx_load;
  logic       tx_pending;

  arosa_async_fifo #(
    .WIDTH (8),
    .DEPTH (TX_DEPTH)
  ) u_tx_fifo (
    .test_mode   (test_mode),
    .wr_clk      (clk_link),
    .wr_rst_n    (rst_core_n),
    .wr_allow    (1'b1),
    .wr_en       (tx_push),
    .wr_data     (tx_byte),
    .wr_ready    (tx_space),
    .rd_clk      (clk_host),
    .rd_sync_clk (clk_host),
    .rd_rst_n    (rst_host_n),
    .rd_clear    (1'b0),
    .rd_en       (tx_load),
    .rd_valid    (tx_fifo_valid),
    .rd_data     (tx_fifo_byte),
    .rd_pending  (tx_pending)
  );

  // output register
  assign tx_load = tx_fifo_valid && (!tx_valid || tx_ready);

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      tx_valid <= 1'b0;
      tx_data  <= '0;
    end else if (tx_load) begin
      tx_valid <= 1'b1;
      tx_data  <= tx_fifo_byte;
    end else if (tx_ready) begin
      tx_valid <= 1'b0;
    end
  end

  // ====================================================================
  // Packets
  // ====================================================================

  logic        reg_write;
  logic        reg_read;
  logic [7:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        reply_busy;
  logic        header_error;
  logic        llr_reject;
  logic        parser_active;
  logic        write_coming;
  logic        builder_active;

  arosa_packet_parser u_parser (
    .clk             (clk_link),
    .rst_n           (rst_core_n),
    .rx_valid        (rx_fifo_valid),
    .rx_byte         (rx_fifo_byte),
    .rx_pop          (rx_pop),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reply_busy      (reply_busy),
    .header_error    (header_error),
    .llr_reject      (llr_reject),
    .bist_decided    (bist_decided),
    .active          (parser_active),
    .write_coming    (write_coming),
    .llr_busy        (llr_wake),
    .stream_en       (stream_en),
    .cur_tag         (cur_tag),
    .cur_pass        (cur_pass),
    .llr_last_pass (llr_last_pass),
    .llr_read_limit  (llr_read_limit),
    .apri_pass       (apri_pass),
    .apri_symbols    (apri_symbols),
    .llr_wen         (llr_wen),
    .llr_waddr       (llr_waddr),
    .llr_wdata       (llr_wdata)
  );

  arosa_packet_builder u_builder (
    .clk           (clk_link),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .tx_hdr_valid  (tx_hdr_valid),
    .tx_hdr_tag    (tx_hdr_tag),
    .tx_hdr_pass   (tx_hdr_pass),
    .tx_words      (tx_words),
    .tx_abort      (tx_abort),
    .le_valid      (le_valid),
    .le_i          (le_i),
    .le_q          (le_q),
    .le_ready      (le_ready),
    .reply_valid   (reg_read),
    .reply_address (reg_address),
    .reply_data    (reg_read_data),
    .reply_busy    (reply_busy),
    .tx_push       (tx_push),
    .tx_byte       (tx_byte),
    .tx_space      (tx_space),
    .active        (builder_active)
  );

  // ====================================================================
  // Registers
  // ====================================================================

  localparam logic [7:0]  ADDR_ID         = 8'h00;
  localparam logic [7:0]  ADDR_CTRL       = 8'h01;
  localparam logic [7:0]  ADDR_CMD        = 8'h02;
  localparam logic [7:0]  ADDR_MU         = 8'h03;
  localparam logic [7:0]  ADDR_DELTA      = 8'h04;
  localparam logic [7:0]  ADDR_GAMMA      = 8'h05;
  localparam logic [7:0]  ADDR_LLR_GAIN   = 8'h06;
  localparam logic [7:0]  ADDR_CANCEL0_RE = 8'h08;
  localparam logic [7:0]  ADDR_CANCEL0_IM = 8'h09;
  localparam logic [7:0]  ADDR_CANCEL1_RE = 8'h0A;
  localparam logic [7:0]  ADDR_CANCEL1_IM = 8'h0B;
  localparam logic [7:0]  ADDR_INIT0_RE   = 8'h0C;
  localparam logic [7:0]  ADDR_INIT0_IM   = 8'h0D;
  localparam logic [7:0]  ADDR_INIT1_RE   = 8'h0E;
  localparam logic [7:0]  ADDR_INIT1_IM   = 8'h0F;
  localparam logic [7:0]  ADDR_STATUS     = 8'h10;
  localparam logic [7:0]  ADDR_BLOCK      = 8'h11;
  localparam logic [7:0]  ADDR_BIST       = 8'h12;
  localparam logic [7:0]  ADDR_DROPS      = 8'h13;

  localparam logic [15:0] CHIP_ID         = 16'hAE02;

  logic [5:0] sticky;
  logic       address_error;
  logic [5:0] sticky_set;

  // writes
  always_ff @(posedge clk_register or negedge rst_core_n) begin
    if (!rst_core_n) begin
      ctrl_run       <= 1'b0;
      stream_en      <= 2'b11;
      passes         <= 2'd3;
      mu             <= 16'h1000;
      delta          <= 16'h0100;
      gamma          <= 6'h10;
      llr_gain       <= 16'h1000;
      cancel0_re     <= '0;
      cancel0_im     <= '0;
      cancel1_re     <= '0;
      cancel1_im     <= '0;
      init0_re       <= 16'h0800;
      init0_im       <= '0;
      init1_re       <= 16'h0800;
      init1_im       <= '0;
      cmd_cap_rst    <= 1'b0;
      cmd_dp_rst     <= 1'b0;
      cmd_bist_start <= 1'b0;
      address_error  <= 1'b0;
    end else begin
      cmd_cap_rst    <= 1'b0;
      cmd_dp_rst     <= 1'b0;
      cmd_bist_start <= 1'b0;
      address_error  <= 1'b0;

      if (reg_write) begin
        case (reg_address)
          ADDR_CTRL: begin
            ctrl_run  <= reg_write_data[0];
            stream_en <= reg_write_data[2:1];
            passes    <= reg_write_data[4:3];
          end
          ADDR_CMD: begin
            cmd_cap_rst    <= reg_write_data[0];
            cmd_dp_rst     <= reg_write_data[1];
            cmd_bist_start <= reg_write_data[2];
          end
          ADDR_MU:         mu         <= reg_write_data;
          ADDR_DELTA:      delta      <= reg_write_data;
          ADDR_GAMMA:      gamma      <= reg_write_data[5:0];
          ADDR_LLR_GAIN:   llr_gain   <= reg_write_data;
          ADDR_CANCEL0_RE: cancel0_re <= reg_write_data;
          ADDR_CANCEL0_IM: cancel0_im <= reg_write_data;
          ADDR_CANCEL1_RE: cancel1_re <= reg_write_data;
          ADDR_CANCEL1_IM: cancel1_im <= reg_write_data;
          ADDR_INIT0_RE:   init0_re   <= reg_write_data;
          ADDR_INIT0_IM:   init0_im   <= reg_write_data;
          ADDR_INIT1_RE:   init1_re   <= reg_write_data;
          ADDR_INIT1_IM:   init1_im   <= reg_write_data;
          default:         address_error <= 1'b1;
        endcase
      end
    end
  end

  // Sticky flags, an event in the clearing cycle is kept. They stay on the
  // free-running clock, because their events are single-cycle pulses
  // from every unit.
  assign sticky_set = {ev_bistref, llr_reject, header_error || address_error, ev_overrun, ev_short, ev_drop};

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      sticky <= '0;
    else if (reg_write && reg_address == ADDR_CMD && reg_write_data[3])
      sticky <= sticky_set;
    else
      sticky <= sticky | sticky_set;
  end

  // reads
  always_comb begin
    case (reg_address)
      ADDR_ID:         reg_read_data = CHIP_ID;
      ADDR_CTRL:       reg_read_data = {11'd0, passes, stream_en, ctrl_run};
      ADDR_MU:         reg_read_data = mu;
      ADDR_DELTA:      reg_read_data = delta;
      ADDR_GAMMA:      reg_read_data = {10'd0, gamma};
      ADDR_LLR_GAIN:   reg_read_data = llr_gain;
      ADDR_CANCEL0_RE: reg_read_data = cancel0_re;
      ADDR_CANCEL0_IM: reg_read_data = cancel0_im;
      ADDR_CANCEL1_RE: reg_read_data = cancel1_re;
      ADDR_CANCEL1_IM: reg_read_data = cancel1_im;
      ADDR_INIT0_RE:   reg_read_data = init0_re;
      ADDR_INIT0_IM:   reg_read_data = init0_im;
      ADDR_INIT1_RE:   reg_read_data = init1_re;
      ADDR_INIT1_IM:   reg_read_data = init1_im;
      ADDR_STATUS:     reg_read_data = {2'd0, sticky, 3'd0, smp_stall, bist_fail, bist_done && !bist_running, bist_running, busy};
      ADDR_BLOCK:      reg_read_data = {3'd0, queued, block_pass, block_tag};
      ADDR_BIST:       reg_read_data = {5'd0, bist_first, bist_mask};
      ADDR_DROPS:      reg_read_data = drops;
      default:         reg_read_data = '0;
    endcase
  end

  // ====================================================================
  // Clock wake-up
  // ====================================================================

  // The link runs while a byte waits or a packet is parsed or built. The
  // registers run from the last byte of a write until its command pulses
  // have ended, and the sequencer wakes on the write. A tx FIFO space
  // that goes stale while the link sleeps only errs on the full side.
  logic unused_tx_pending;

  assign link_wake         = rx_pending || parser_active || builder_active;
  assign register_wake     = write_coming || reg_write || address_error
                          || cmd_cap_rst || cmd_dp_rst || cmd_bist_start;
  assign config_write      = reg_write;
  assign unused_tx_pending = tx_pending;

endmodule
