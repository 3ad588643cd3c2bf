// ----------------------------------------------------------------------
// arosa_sequencer.sv
// Block, pass and sweep control of the equalizer
// ----------------------------------------------------------------------

module arosa_sequencer
  import arosa_pkg::*;
(
  input  logic                  clk,
  input  logic                  clk_free,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // configuration
  input  logic                  ctrl_run,
  input  logic [1:0]            stream_en,
  input  logic [1:0]            passes,
  input  logic                  cmd_cap_rst,
  input  logic                  cmd_dp_rst,
  input  logic                  cmd_bist_start,
  input  logic                  config_write,
  output logic                  bist_decided,
  // capture
  input  logic                  frame_valid,
  input  logic [191:0]          frame_data,
  output logic                  frame_pop,
  input  logic                  frame_lost,
  output logic                  cap_rst_req,
  input  logic                  cap_rst_done,
  input  logic                  capture_wake,
  // sample banks
  output logic [3:0]            bank_ren,
  output logic [3:0]            bank_wen,
  output logic [35:0]           bank_addr,
  output logic [191:0]          bank_din,
  input  logic [191:0]          bank_dout,
  // lanes
  output logic [LANES-1:0]      lane_smp_load,
  output logic [LANES*48-1:0]   lane_smp_word,
  output logic [LANES-1:0]      tap_valid,
  output logic [LANES-1:0]      tap_stream,
  output logic [LANES-1:0]      tap_half,
  output logic [LANES-1:0]      tap_k0,
  output logic [LANES-1:0]      tap_first,
  output logic [LANES-1:0]      tap_last,
  output logic [LANES-1:0]      tap_update,
  output logic [LANES-1:0]      tap_init,
  output logic [LANES-1:0]      tap_energy,
  output logic [LANES*8-1:0]    tap_addr,
  // mapper
  output logic                  pass_start,
  output logic                  first_pass,
  output logic                  la_req,
  output logic                  la_stream,
  output logic [6:0]            la_symbol,
  input  logic [1:0]            u_done,
  input  logic                  le_valid,
  // host link
  output logic [7:0]            cur_tag,
  output logic [2:0]            cur_pass,
  output logic [2:0]            llr_last_pass,
  output logic [7:0]            llr_read_limit,
  input  logic [2:0]            apri_pass,
  input  logic [7:0]            apri_symbols,
  output logic                  tx_hdr_valid,
  output logic [7:0]            tx_hdr_tag,
  output logic [2:0]            tx_hdr_pass,
  output logic [8:0]            tx_words,
  output logic                  tx_abort,
  input  logic                  le_ready,
  // clocks and resets
  output logic                  wake,
  output logic [LANES-1:0]      lane_clk_en,
  output logic                  map_clk_en,
  output logic                  bist_clk_en,
  output logic                  dp_rst_req,
  // memory BIST
  output logic                  bist_start,
  output logic                  bist_running,
  input  logic                  bist_busy,
  input  logic                  bist_done_pulse,
  // status
  output logic                  busy,
  output logic [1:0]            queued,
  output logic [7:0]            block_tag,
  output logic [2:0]            block_pass,
  output logic [15:0]           drops,
  output logic                  ev_drop,
  output logic                  ev_bistref
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int SWEEP_CYCLES = (LANES == 2) ? 132 : 100;
  localparam int WARM_CYCLES  = 4;
  localparam int GATE_HOLD    = 64;
  localparam int LANE_HOLD    = 14;
  localparam int RESET_CYCLES = 4;
  localparam int OPEN_CYCLES  = 4;
  localparam int TOKEN_STAGES = 4;
  localparam int READ_STAGES  = 3;

  typedef enum logic [2:0] {
    IDLE,
    WARM,
    HEADER,
    SLOT,
    WAIT,
    SWEEP,
    DRAIN
  } engine_t;

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_OPEN,
    BIST_RUN,
    BIST_CLOSE
  } bist_t;

  typedef struct packed {
    logic       valid;
    logic [1:0] hydrophone;
    logic [4:0] tap;
    logic       half;
    logic       first;
    logic       last;
    logic       k0;
  } token_t;

  typedef struct packed {
    logic [6:0] symbol;
    logic       stream;
    logic       update;
    logic       init;
    logic       energy;
  } sweep_t;

  typedef struct packed {
    logic       load;
    logic       zero;
    logic [1:0] bank;
  } fetch_t;

  // ----------------------------------------------------------------------
  // Registered inputs
  // ----------------------------------------------------------------------

  logic       run_q;
  logic       cap_cmd_q;
  logic       dp_cmd_q;
  logic       bist_cmd_q;
  logic       le_ready_q;
  logic [2:0] apri_pass_q;
  logic [7:0] apri_symbols_q;
  logic [1:0] u_done_q;
  logic       le_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q          <= 1'b0;
      cap_cmd_q      <= 1'b0;
      dp_cmd_q       <= 1'b0;
      bist_cmd_q     <= 1'b0;
      le_ready_q     <= 1'b0;
      apri_pass_q    <= '0;
      apri_symbols_q <= '0;
      u_done_q       <= '0;
      le_valid_q     <= 1'b0;
    end else begin
      run_q          <= ctrl_run;
      cap_cmd_q      <= cmd_cap_rst && !test_mode;
      dp_cmd_q       <= cmd_dp_rst && !test_mode;
      bist_cmd_q     <= cmd_bist_start;
      le_ready_q     <= le_ready;
      apri_pass_q    <= apri_pass;
      apri_symbols_q <= apri_symbols;
      u_done_q       <= u_done;
      le_valid_q     <= le_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Engine state
  // ----------------------------------------------------------------------

  engine_t    state;
  bist_t      bist_state;
  logic [1:0] block_slot;
  logic       block_history;
  logic [1:0] streams;
  logic [2:0] last_pass;
  logic [8:0] words;
  logic [6:0] symbol;
  logic       stream;
  logic [7:0] sweep_cycle;
  logic [2:0] warm_count;
  logic [1:0] pending;
  logic [1:0] init_needed;
  logic [8:0] le_count;
  logic       pass_open;
  sweep_t     sweep;

  logic       dp_trigger;
  logic       dp_cmd;
  logic [2:0] dp_count;
  logic       bist_accept;
  logic       bist_finish;
  logic       bist_active;

  // ring interface
  logic       write_open;
  logic       write_enable;
  logic [8:0] write_address;
  logic       take;
  logic [1:0] head_slot;
  logic [7:0] head_tag;
  logic       head_history;
  logic       ring_restart;
  logic       ring_empty;
  logic       cap_ack;

  // ----------------------------------------------------------------------
  // Sweep start conditions
  // ----------------------------------------------------------------------

  logic       first_stream;
  logic       any_stream;
  logic       last_cycle;
  logic       more_streams;
  logic       candidate;
  logic       apri_done;
  logic       ready;
  logic       sweep_start;
  logic       symbol_end;
  logic       drained;
  logic       block_start;

  always_comb begin
    first_stream = !streams[0];
    any_stream   = |streams;
    last_cycle   = (sweep_cycle == 8'(SWEEP_CYCLES - 1));
    more_streams = (stream == 1'b0) && streams[1];

    case (state)
      SLOT:    candidate = first_stream;
      SWEEP:   candidate = 1'b1;
      default: candidate = stream;
    endcase

    // A pass after the first opens its extrinsic packet only once every
    // word of its a priori packet is written. A read reply behind those
    // words in the receive FIFO would otherwise wait for the end of a
    // packet that waits for them. The link moves on to the next pass only
    // after this pass's words are all written, so a later apri_pass also
    // counts.
    apri_done = (cur_pass == 3'd1)
             || !any_stream
             || (apri_pass_q == cur_pass && apri_symbols_q == 8'd128)
             || (apri_pass_q == cur_pass + 3'd1);

    ready = le_ready_q && (symbol == 7'd0 || !pending[candidate]);

    case (state)
      SLOT:    sweep_start = any_stream && ready;
      WAIT:    sweep_start = ready;
      SWEEP:   sweep_start = last_cycle && more_streams && ready;
      default: sweep_start = 1'b0;
    endcase

    symbol_end  = (state == SLOT && !any_stream) || (state == SWEEP && last_cycle && !more_streams);
    drained     = (le_count == words) && (pending == 2'b00);
    block_start = (state == IDLE) && (queued != 2'd0) && !bist_active && !dp_rst_req && !dp_trigger;
    take        = block_start;
  end

  // ----------------------------------------------------------------------
  // Block, pass and symbol control
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      busy           <= 1'b0;
      block_slot     <= '0;
      block_history  <= 1'b0;
      streams        <= '0;
      last_pass      <= '0;
      words          <= '0;
      cur_tag        <= '0;
      cur_pass       <= '0;
      first_pass     <= 1'b0;
      llr_read_limit <= 8'd128;
      symbol         <= '0;
      stream         <= 1'b0;
      sweep_cycle    <= '0;
      warm_count     <= '0;
      pass_open      <= 1'b0;
      le_count       <= '0;
      pass_start     <= 1'b0;
      tx_hdr_valid   <= 1'b0;
      la_req         <= 1'b0;
      la_stream      <= 1'b0;
      la_symbol      <= '0;
      sweep          <= '0;
    end else begin
      pass_start   <= 1'b0;
      tx_hdr_valid <= 1'b0;
      la_req       <= 1'b0;

      if (le_valid_q)
        le_count <= le_count + 9'd1;

      if (dp_trigger) begin
        state          <= IDLE;
        busy           <= 1'b0;
        pass_open      <= 1'b0;
        llr_read_limit <= 8'd128;
      end else begin
        // sweep start
        if (sweep_start) begin
          stream        <= candidate;
          sweep_cycle   <= '0;
          la_req        <= 1'b1;
          la_stream     <= candidate;
          la_symbol     <= symbol;
          sweep.symbol  <= symbol;
          sweep.stream  <= candidate;
          sweep.update  <= (symbol != 7'd0);
          sweep.init    <= init_needed[candidate];
          sweep.energy  <= (candidate == first_stream);
        end else if (state == SWEEP) begin
          sweep_cycle <= sweep_cycle + 8'd1;
        end

        // symbol end
        if (symbol_end) begin
          if (cur_pass != 3'd1)
            llr_read_limit <= {1'b0, symbol} + 8'd1;
          if (symbol != 7'd127)
            symbol <= symbol + 7'd1;
        end

        case (state)
          IDLE: begin
            if (block_start) begin
              busy           <= 1'b1;
              block_slot     <= head_slot;
              block_history  <= head_history;
              cur_tag        <= head_tag;
              streams        <= stream_en;
              last_pass      <= {1'b0, passes} + 3'd1;
              words          <= {stream_en[0] && stream_en[1], stream_en[0] ^ stream_en[1], 7'd0};  // 128 a stream
              cur_pass       <= 3'd1;
              first_pass     <= 1'b1;
              llr_read_limit <= 8'd128;
              warm_count     <= '0;
              state          <= WARM;
            end
          end

          WARM: begin
            warm_count <= warm_count + 3'd1;
            if (warm_count == 3'(WARM_CYCLES - 1))
              state <= HEADER;
          end

          HEADER: begin
            if (apri_done) begin
              pass_start   <= 1'b1;
              tx_hdr_valid <= 1'b1;
              pass_open    <= 1'b1;
              le_count     <= '0;
              symbol       <= '0;
              state        <= SLOT;
            end
          end

          SLOT: begin
            stream <= first_stream;
            if (sweep_start)
              state <= SWEEP;
            else if (symbol_end)
              state <= (symbol == 7'd127) ? DRAIN : SLOT;
            else
              state <= WAIT;
          end

          WAIT: begin
            if (sweep_start)
              state <= SWEEP;
          end

          SWEEP: begin
            if (last_cycle) begin
              if (sweep_start) begin
                state <= SWEEP;
              end else if (more_streams) begin
                stream <= 1'b1;
                state  <= WAIT;
              end else begin
                state <= (symbol == 7'd127) ? DRAIN : SLOT;
              end
            end
          end

          DRAIN: begin
            if (le_count == words)
              pass_open <= 1'b0;
            if (drained) begin
              if (cur_pass == last_pass) begin
                busy           <= 1'b0;
                llr_read_limit <= 8'd128;
                state          <= IDLE;
              end else begin
                cur_pass       <= cur_pass + 3'd1;
                first_pass     <= 1'b0;
                llr_read_limit <= 8'd0;
                state          <= HEADER;
              end
            end
          end

          default: state <= IDLE;
        endcase
      end
    end
  end

  assign llr_last_pass = busy ? last_pass : 3'd0;
  assign tx_hdr_tag      = cur_tag;
  assign tx_hdr_pass     = cur_pass;
  assign tx_words        = words;
  assign block_tag       = cur_tag;
  assign block_pass      = cur_pass;

  // ----------------------------------------------------------------------
  // Error wait and initial taps
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending     <= '0;
      init_needed <= 2'b11;
    end else if (dp_trigger) begin
      pending     <= '0;
      init_needed <= 2'b11;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (sweep_start && candidate == 1'(s)) begin
          pending[s]     <= 1'b1;
          init_needed[s] <= 1'b0;
        end else if (u_done_q[s]) begin
          pending[s] <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Datapath reset
  // ----------------------------------------------------------------------

  assign dp_cmd     = dp_cmd_q && (bist_state == BIST_IDLE);
  assign dp_trigger = dp_cmd || bist_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_count   <= '0;
      dp_rst_req <= 1'b0;
      tx_abort   <= 1'b0;
    end else begin
      tx_abort <= dp_cmd && pass_open && (le_count != words);
      if (dp_trigger) begin
        dp_count   <= 3'(RESET_CYCLES - 1);
        dp_rst_req <= 1'b1;
      end else if (dp_count != 3'd0) begin
        dp_count <= dp_count - 3'd1;
      end else begin
        dp_rst_req <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Memory BIST
  // ----------------------------------------------------------------------

  logic [2:0] open_count;

  assign bist_active = (bist_state != BIST_IDLE);
  assign bist_accept = bist_cmd_q && !bist_active && !busy && (queued == 2'd0) && (state == IDLE);
  assign bist_finish = (bist_state == BIST_RUN) && bist_done_pulse;

  // STATUS shows the run from the accepted start, because the March
  // controller takes the start only after its clock gate has opened.
  assign bist_running = (bist_state == BIST_OPEN) || (bist_state == BIST_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state   <= BIST_IDLE;
      open_count   <= '0;
      bist_start   <= 1'b0;
      ev_bistref   <= 1'b0;
      bist_decided <= 1'b0;
    end else begin
      bist_start   <= 1'b0;
      ev_bistref   <= bist_cmd_q && !bist_accept;
      bist_decided <= bist_cmd_q;
      case (bist_state)
        BIST_IDLE: begin
          if (bist_accept) begin
            open_count <= '0;
            bist_state <= BIST_OPEN;
          end
        end

        BIST_OPEN: begin
          open_count <= open_count + 3'd1;
          if (open_count == 3'(OPEN_CYCLES - 1)) begin
            bist_start <= 1'b1;
            bist_state <= BIST_RUN;
          end
        end

        BIST_RUN: begin
          if (bist_done_pulse)
            bist_state <= BIST_CLOSE;
        end

        BIST_CLOSE: begin
          if (!dp_rst_req)
            bist_state <= BIST_IDLE;
        end

        default: bist_state <= BIST_IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Capture reset
  // ----------------------------------------------------------------------

  // The BIST holds the capture in reset past its acknowledge, and the
  // release waits for the acknowledge in case the sample clock is stopped.
  assign ring_restart = (cap_cmd_q && !bist_active) || bist_accept;
  assign ring_empty   = bist_finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_rst_req <= 1'b0;
      cap_ack     <= 1'b0;
    end else begin
      if (ring_restart && !cap_rst_req) begin
        cap_rst_req <= 1'b1;
        cap_ack     <= 1'b0;
      end else if (cap_rst_req) begin
        if (cap_rst_done)
          cap_ack <= 1'b1;
        if (cap_ack && !bist_active && !ring_restart)
          cap_rst_req <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Clock gate enables
  // ----------------------------------------------------------------------

  // The lanes run from a sweep start until their pipelines have drained
  // after the sweep, so they stop while a single stream waits for its
  // error. The last tap leaves the lane 12 cycles after the sweep, and
  // LANE_HOLD keeps its clock for 4 cycles more. The mapper group runs
  // for the whole block.
  logic [6:0] gate_hold;
  logic [4:0] lane_hold;
  logic       gate_on;
  logic       lane_on;

  assign gate_on = busy || block_start || bist_active || bist_accept || (gate_hold != 7'd0);
  assign lane_on = sweep_start || (state == SWEEP) || (lane_hold != 5'd0) || bist_active || bist_accept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_hold   <= '0;
      lane_hold   <= '0;
      lane_clk_en <= '0;
      map_clk_en  <= 1'b0;
      bist_clk_en <= 1'b0;
    end else begin
      if (busy || bist_active)
        gate_hold <= 7'(GATE_HOLD);
      else if (gate_hold != 7'd0)
        gate_hold <= gate_hold - 7'd1;
      if (state == SWEEP)
        lane_hold <= 5'(LANE_HOLD);
      else if (lane_hold != 5'd0)
        lane_hold <= lane_hold - 5'd1;
      lane_clk_en <= {LANES{lane_on}};
      map_clk_en  <= gate_on;
      bist_clk_en <= bist_active || bist_accept;
    end
  end

  // ----------------------------------------------------------------------
  // Ring bookkeeping
  // ----------------------------------------------------------------------

  logic [LANES-1:0] read_d;

  // A frame may be written in any cycle outside a sweep, not only in the
  // free cycle of each symbol, so a sweep held by the host never holds
  // back the capture FIFO.
  assign write_open = (state != SWEEP) && (read_d == '0) && !bist_active;

  logic ring_wake;

  arosa_ring u_ring (
    .clk           (clk),
    .clk_free      (clk_free),
    .rst_n         (rst_n),
    .run           (run_q),
    .write_open    (write_open),
    .hold          (cap_rst_req),
    .restart       (ring_restart),
    .empty         (ring_empty),
    .frame_valid   (frame_valid),
    .frame_pop     (frame_pop),
    .frame_lost    (frame_lost),
    .write_enable  (write_enable),
    .write_address (write_address),
    .busy          (busy),
    .busy_slot     (block_slot),
    .take          (take),
    .flush         (dp_cmd),
    .queued        (queued),
    .head_slot     (head_slot),
    .head_tag      (head_tag),
    .head_history  (head_history),
    .drops         (drops),
    .drop_event    (ev_drop),
    .wake          (ring_wake)
  );

  // ----------------------------------------------------------------------
  // Lane schedules
  // ----------------------------------------------------------------------

  logic [1:0]       read_bank_d  [LANES];
  logic [5:0]       read_depth_d [LANES];
  token_t           token_d      [LANES];
  logic             sweep_active;

  assign sweep_active = (state == SWEEP);

  for (genvar i = 0; i < LANES; i++) begin : g_sweep
    arosa_sweep #(
      .LANE (i)
    ) u_sweep (
      .clk              (clk),
      .rst_n            (rst_n),
      .clear            (dp_trigger),
      .active           (sweep_active),
      .cycle            (sweep_cycle),
      .read_valid       (read_d[i]),
      .read_bank        (read_bank_d[i]),
      .read_depth       (read_depth_d[i]),
      .token_valid      (token_d[i].valid),
      .token_hydrophone (token_d[i].hydrophone),
      .token_tap        (token_d[i].tap),
      .token_half       (token_d[i].half),
      .token_first      (token_d[i].first),
      .token_last       (token_d[i].last),
      .token_k0         (token_d[i].k0)
    );
  end

  // sweep fields in step with the decode register
  sweep_t sweep_d;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sweep_d <= '0;
    else
      sweep_d <= sweep;
  end

  // ----------------------------------------------------------------------
  // Bank ports
  // ----------------------------------------------------------------------

  logic [1:0] previous_slot;
  logic [8:0] lane_address [LANES];
  logic       lane_zero    [LANES];
  logic [3:0] bank_read;
  logic [8:0] bank_read_address [4];

  assign previous_slot = block_slot - 2'd1;

  // word of x(n-r), in the previous slot for n-r < 0
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic [7:0] position;
      position        = {1'b0, sweep_d.symbol} - {2'b00, read_depth_d[i]};
      lane_address[i] = {position[7] ? previous_slot : block_slot, position[6:0]};
      lane_zero[i]    = position[7] && !block_history;
    end

    for (int b = 0; b < 4; b++) begin
      bank_read[b]         = 1'b0;
      bank_read_address[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (read_d[i] && read_bank_d[i] == 2'(b)) begin
          bank_read[b]         = 1'b1;
          bank_read_address[b] = lane_address[i];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_ren  <= '0;
      bank_wen  <= '0;
      bank_addr <= '0;
    end else begin
      bank_ren <= bank_read;
      bank_wen <= {4{write_enable}};
      for (int b = 0; b < 4; b++) begin
        if (write_enable)
          bank_addr[9*b +: 9] <= write_address;
        else if (bank_read[b])
          bank_addr[9*b +: 9] <= bank_read_address[b];
      end
    end
  end

  // The frame word is loaded once a symbol, so it takes a clock of its own.
  logic din_clk;

  arosa_clock_gate u_din_clock_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (test_mode),
    .gclk        (din_clk)
  );

  always_ff @(posedge din_clk or negedge rst_n) begin
    if (!rst_n)
      bank_din <= '0;
    else if (write_enable)
      bank_din <= frame_data;
  end

  // ----------------------------------------------------------------------
  // Lane inputs
  // ----------------------------------------------------------------------

  // Sample words take 3 cycles from the bank port flops (two in the wrapper,
  // one here), and every token is delayed by as many.
  fetch_t fetch_pipe [READ_STAGES][LANES];
  token_t token_pipe [TOKEN_STAGES][LANES];
  sweep_t sweep_pipe [TOKEN_STAGES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int st = 0; st < READ_STAGES; st++)
        for (int i = 0; i < LANES; i++)
          fetch_pipe[st][i] <= '0;
      for (int st = 0; st < TOKEN_STAGES; st++) begin
        sweep_pipe[st] <= '0;
        for (int i = 0; i < LANES; i++)
          token_pipe[st][i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        fetch_pipe[0][i].load <= read_d[i] && !dp_trigger;
        fetch_pipe[0][i].zero <= lane_zero[i];
        fetch_pipe[0][i].bank <= read_bank_d[i];
        token_pipe[0][i]       <= token_d[i];
        token_pipe[0][i].valid <= token_d[i].valid && !dp_trigger;
      end
      sweep_pipe[0] <= sweep_d;

      for (int st = 1; st < READ_STAGES; st++)
        for (int i = 0; i < LANES; i++)
          fetch_pipe[st][i] <= fetch_pipe[st-1][i];

      for (int st = 1; st < TOKEN_STAGES; st++) begin
        sweep_pipe[st] <= sweep_pipe[st-1];
        for (int i = 0; i < LANES; i++)
          token_pipe[st][i] <= token_pipe[st-1][i];
      end

      if (dp_trigger) begin
        for (int st = 1; st < READ_STAGES; st++)
          for (int i = 0; i < LANES; i++)
            fetch_pipe[st][i].load <= 1'b0;
        for (int st = 1; st < TOKEN_STAGES; st++)
          for (int i = 0; i < LANES; i++)
            token_pipe[st][i].valid <= 1'b0;
      end
    end
  end

  logic [47:0] bank_word [4];

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_word[b] = bank_dout[48*b +: 48];
  end

  // lane input register, history forced to zero here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_smp_load <= '0;
      lane_smp_word <= '0;
    end else begin
      for (int i = 0; i < LANES; i++) begin
        lane_smp_load[i] <= fetch_pipe[READ_STAGES-1][i].load && !dp_trigger;
        if (fetch_pipe[READ_STAGES-1][i].load) begin
          if (fetch_pipe[READ_STAGES-1][i].zero)
            lane_smp_word[48*i +: 48] <= '0;
          else
            lane_smp_word[48*i +: 48] <= bank_word[fetch_pipe[READ_STAGES-1][i].bank];
        end
      end
    end
  end

  // tap tokens
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      tap_valid[i]         = token_pipe[TOKEN_STAGES-1][i].valid;
      tap_half[i]          = token_pipe[TOKEN_STAGES-1][i].half;
      tap_k0[i]            = token_pipe[TOKEN_STAGES-1][i].k0;
      tap_first[i]         = token_pipe[TOKEN_STAGES-1][i].first;
      tap_last[i]          = token_pipe[TOKEN_STAGES-1][i].last;
      tap_stream[i]        = sweep_pipe[TOKEN_STAGES-1].stream;
      tap_update[i]        = sweep_pipe[TOKEN_STAGES-1].update;
      tap_init[i]          = sweep_pipe[TOKEN_STAGES-1].init;
      tap_energy[i]        = sweep_pipe[TOKEN_STAGES-1].energy;
      tap_addr[8*i +: 8]   = {sweep_pipe[TOKEN_STAGES-1].stream,
                              token_pipe[TOKEN_STAGES-1][i].hydrophone,
                              token_pipe[TOKEN_STAGES-1][i].tap};
    end
  end

  // ----------------------------------------------------------------------
  // Clock wake-up
  // ----------------------------------------------------------------------

  // The sequencer's clock runs while a block, a BIST, a reset or a queued
  // block is in hand, while the capture has a frame or an event for it,
  // and while a registered input or a gate enable has yet to settle. A
  // register write wakes it one cycle ahead of the command pulses.
  logic inputs_moved;

  assign inputs_moved = (run_q != ctrl_run)
                     || (le_ready_q != le_ready)
                     || (apri_pass_q != apri_pass)
                     || (apri_symbols_q != apri_symbols)
                     || (u_done_q != 2'b00)
                     || le_valid_q
                     || cap_cmd_q
                     || dp_cmd_q
                     || bist_cmd_q;

  assign wake = busy
             || bist_active
             || dp_rst_req
             || cap_rst_req
             || (gate_hold != 7'd0)
             || (lane_clk_en != '0)
             || map_clk_en
             || bist_clk_en
             || (queued != 2'd0)
             || ring_wake
             || capture_wake
             || config_write
             || cmd_cap_rst
             || cmd_dp_rst
             || cmd_bist_start
             || inputs_moved;

  // the run ends on the done pulse
  logic unused_bist_busy;
  assign unused_bist_busy = bist_busy;

endmodule
