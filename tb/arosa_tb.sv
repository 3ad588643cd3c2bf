// ----------------------------------------------------------------------
// arosa_tb.sv
// Self-checking top-level testbench of the chip
// ----------------------------------------------------------------------

`timescale 1ns/1ps

// Chip ID of the configuration under test
`ifndef AROSA_CHIP_ID
`define AROSA_CHIP_ID 16'hAE02
`endif

module arosa_tb;

  import arosa_model_pkg::*;

  // ====================================================================
  // Registers and constants
  // ====================================================================

  localparam int REG_ID         = 'h00;
  localparam int REG_CTRL       = 'h01;
  localparam int REG_CMD        = 'h02;
  localparam int REG_MU         = 'h03;
  localparam int REG_DELTA      = 'h04;
  localparam int REG_GAMMA      = 'h05;
  localparam int REG_LLR_GAIN   = 'h06;
  localparam int REG_CANCEL0_RE = 'h08;
  localparam int REG_CANCEL0_IM = 'h09;
  localparam int REG_CANCEL1_RE = 'h0A;
  localparam int REG_CANCEL1_IM = 'h0B;
  localparam int REG_INIT0_RE   = 'h0C;
  localparam int REG_INIT0_IM   = 'h0D;
  localparam int REG_INIT1_RE   = 'h0E;
  localparam int REG_INIT1_IM   = 'h0F;
  localparam int REG_STATUS     = 'h10;
  localparam int REG_BLOCK      = 'h11;
  localparam int REG_BIST       = 'h12;
  localparam int REG_DROPS      = 'h13;

  localparam int CTRL_RUN       = 'h0001;
  localparam int CTRL_STREAM0   = 'h0002;
  localparam int CTRL_STREAM1   = 'h0004;

  localparam int CMD_CAPTURE    = 'h0001;
  localparam int CMD_DATAPATH   = 'h0002;
  localparam int CMD_BIST       = 'h0004;
  localparam int CMD_CLEAR      = 'h0008;

  localparam int ST_BUSY        = 'h0001;
  localparam int ST_BISTRUN     = 'h0002;
  localparam int ST_BISTDONE    = 'h0004;
  localparam int ST_BISTFAIL    = 'h0008;
  localparam int ST_SMPSTALL    = 'h0010;
  localparam int ST_DROP        = 'h0100;
  localparam int ST_SHORT       = 'h0200;
  localparam int ST_OVERRUN     = 'h0400;
  localparam int ST_PKTERR      = 'h0800;
  localparam int ST_LLRREJ      = 'h1000;
  localparam int ST_BISTREF     = 'h2000;

  localparam int CHIP_ID        = `AROSA_CHIP_ID;

  localparam int HDR_WRITE      = 'h10;
  localparam int HDR_READ       = 'h20;
  localparam int HDR_APRIORI    = 'h30;
  localparam int HDR_REPLY      = 'hA0;
  localparam int HDR_EXTRINSIC  = 'hB0;

  localparam int FRAME_SPACING  = 48;
  localparam int FULL_RATE      = 16;
  localparam real RESET_MIN_NS  = 330.0;

  // A pass takes under 40,000 cycles at two lanes, and the bound scales
  // with the rate of about 600 / LANES cycles a symbol.
  localparam int PASS_LIMIT     = 2 * 40000 / arosa_pkg::LANES;

  // decision of a block write, see audit_drops
  localparam real CAPTURE_LATENCY_NS = 5000.0;
  localparam real END_MARGIN_NS      = 2000.0;
  localparam int  TX_DEPTH_BOUND     = 48;

  // ====================================================================
  // Clocks, reset and pins
  // ====================================================================

  real core_period = 8.695;
  real smp_period  = 81.38;
  real host_period = 20.0;

  logic        core_clk    = 1'b0;
  logic        smp_free    = 1'b0;
  logic        host_free   = 1'b0;
  wire         smp_clk;
  wire         host_clk;
  logic        rst_n       = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  wire         bist_done;
  wire         bist_fail;
  wire  [2:0]  bist_bank;
  wire         smp_frame;
  wire  [11:0] smp_data;
  wire  [7:0]  host_rx_data;
  wire         host_rx_valid;
  wire         host_rx_ready;
  wire  [7:0]  host_tx_data;
  wire         host_tx_valid;
  wire         host_tx_ready;

  bit          core_running = 1'b1;
  bit          smp_running  = 1'b1;
  longint      core_cycles  = 0;

  // In test mode the tester drives every clock pin from the core clock
  bit          test_clocking = 1'b0;

  assign smp_clk  = test_clocking ? core_clk : smp_free;
  assign host_clk = test_clocking ? core_clk : host_free;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    #1.1;
    forever begin
      #(core_period / 2.0);
      if (core_running || core_clk)
        core_clk = ~core_clk;
    end
  end

  initial begin
    #13.3;
    forever begin
      #(smp_period / 2.0);
      if (smp_running || smp_free)
        smp_free = ~smp_free;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(host_period / 2.0);
      host_free = ~host_free;
    end
  end

  // edge times for runs that place events against the clocks, with the
  // core clock counted from its last start
  realtime core_first_rise  = 0;
  realtime core_last_rise   = 0;
  longint  core_first_cycle = 0;
  realtime smp_fall         = 0;
  realtime host_fall        = 0;
  longint  host_rise_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles++;
    if (core_cycles == 1 || $realtime - core_last_rise > 1.5 * core_period) begin
      core_first_rise  = $realtime;
      core_first_cycle = core_cycles;
    end
    core_last_rise = $realtime;
  end

  always @(negedge smp_free)
    smp_fall = $realtime;

  always @(negedge host_free)
    host_fall = $realtime;

  always @(posedge host_clk)
    host_rise_cycles = core_cycles;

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

  arosa_host_bfm host (
    .host_clk (host_clk),
    .rst_n    (rst_n),
    .rx_data  (host_rx_data),
    .rx_valid (host_rx_valid),
    .rx_ready (host_rx_ready),
    .tx_data  (host_tx_data),
    .tx_valid (host_tx_valid),
    .tx_ready (host_tx_ready)
  );

  arosa_sample_bfm sample (
    .smp_clk   (smp_clk),
    .smp_frame (smp_frame),
    .smp_data  (smp_data)
  );

  // ====================================================================
  // Failure reporting
  // ====================================================================

  string test_name = "workload";
  int    seed      = 1;
  bit    verbose   = 1'b0;

  function automatic void fail(input string message);
    $display("[%0.0f ns] %s: %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  always @(negedge host_clk)
    if (host.protocol_errors > 0)
      fail(host.protocol_message);

  int unsigned random_state = 'h9e37_79b9;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ====================================================================
  // Channel
  // ====================================================================

  // Two QPSK streams through three-path channels to every hydrophone,
  // with noise, clipped to 12 bits
  int channel_re[2][8][3], channel_im[2][8][3];
  int channel_delay[3] = '{0, 2, 5};
  int symbol_re[2][8], symbol_im[2][8];
  int noise_level = 40;

  function automatic void channel_setup();
    channel_delay[1] = random_range(1, 3);
    channel_delay[2] = random_range(4, 7);
    for (int s = 0; s < 2; s++)
      for (int h = 0; h < 8; h++)
        for (int l = 0; l < 3; l++) begin
          int scale = (l == 0) ? 300 : (l == 1) ? 150 : 70;
          channel_re[s][h][l] = random_range(-scale, scale);
          channel_im[s][h][l] = random_range(-scale, scale);
        end
  endfunction

  typedef struct {
    int      re[8];
    int      im[8];
    bit      counted;
    realtime end_time;
  } frame_t;

  frame_t frames[$];

  function automatic frame_t channel_frame();
    frame_t frame;
    for (int s = 0; s < 2; s++) begin
      for (int d = 7; d > 0; d--) begin
        symbol_re[s][d] = symbol_re[s][d - 1];
        symbol_im[s][d] = symbol_im[s][d - 1];
      end
      symbol_re[s][0] = ((next_random() & 1) != 0) ? 1 : -1;
      symbol_im[s][0] = ((next_random() & 1) != 0) ? 1 : -1;
    end
    for (int h = 0; h < 8; h++) begin
      int acc_re = random_range(-noise_level, noise_level);
      int acc_im = random_range(-noise_level, noise_level);
      for (int s = 0; s < 2; s++)
        for (int l = 0; l < 3; l++) begin
          int sr = symbol_re[s][channel_delay[l]];
          int si = symbol_im[s][channel_delay[l]];
          acc_re += channel_re[s][h][l] * sr - channel_im[s][h][l] * si;
          acc_im += channel_re[s][h][l] * si + channel_im[s][h][l] * sr;
        end
      frame.re[h] = (acc_re > 2047) ? 2047 : (acc_re < -2048) ? -2048 : acc_re;
      frame.im[h] = (acc_im > 2047) ? 2047 : (acc_im < -2048) ? -2048 : acc_im;
    end
    frame.counted  = 1'b1;
    frame.end_time = 0;
    return frame;
  endfunction

  // ====================================================================
  // Sample port stimulus
  // ====================================================================

  function automatic int push_frame(input frame_t frame, input int length, input int spacing);
    logic [11:0] words[16];
    int          index = frames.size();
    for (int h = 0; h < 8; h++) begin
      words[2 * h]     = 12'(frame.re[h]);
      words[2 * h + 1] = 12'(frame.im[h]);
    end
    if (length < 16)
      frame.counted = 1'b0;
    frames.push_back(frame);
    sample.push(index, words, length, spacing);
    return index;
  endfunction

  // pushes count frames at the given spacing, returns the first index
  function automatic int push_frames(input int count, input int spacing = FRAME_SPACING);
    int first = frames.size();
    for (int i = 0; i < count; i++)
      void'(push_frame(channel_frame(), 16, spacing));
    return first;
  endfunction

  task automatic wait_frame_finished(input int index);
    while (sample.finished == 0 || sample.last_finished < index)
      @(sample.frame_finished);
  endtask

  task automatic wait_frame_started(input int index);
    while (sample.started == 0 || sample.last_started < index)
      @(sample.frame_started);
  endtask

  // ====================================================================
  // Capture bookkeeping
  // ====================================================================

  // An epoch is a run of accepted frames that the chip groups into
  // blocks from one known start: after rst_n, a capture reset or the
  // BIST. Every 128 counted frames of an epoch form a block with a tag.
  localparam int EPOCH_CHIP_RESET    = 0;
  localparam int EPOCH_CAPTURE_RESET = 1;
  localparam int EPOCH_BIST          = 2;

  localparam int OUTCOME_UNKNOWN   = 0;
  localparam int OUTCOME_PROCESSED = 1;
  localparam int OUTCOME_DROPPED   = 2;
  localparam int OUTCOME_ABANDONED = 3;
  localparam int OUTCOME_OVERRUN   = 4;
  localparam int OUTCOME_UNQUEUED  = 5;

  typedef struct {
    int      first_frame;
    int      kind;
    bit      optional_first;
  } epoch_t;

  typedef struct {
    int      tag;
    int      era;
    int      epoch;
    bit      first_of_epoch;
    int      members[128];
    realtime first_time;
    realtime complete_time;
    int      outcome;
    realtime start_high;
    realtime end_low;
    realtime end_high;
    bit      started;
    bit      ended;
  } group_t;

  epoch_t  epochs[$];
  group_t  groups[$];
  int      era          = 0;
  int      epoch_open   = -1;
  int      next_epoch   = 0;
  int      members[$];
  int      tag_next     = 0;

  function automatic void declare_epoch(input int first_frame, input int kind, input bit optional_first = 1'b0);
    epoch_t epoch;
    epoch.first_frame    = first_frame;
    epoch.kind           = kind;
    epoch.optional_first = optional_first;
    epochs.push_back(epoch);
  endfunction

  // frames that finish from now on belong to no block until the next
  // declared epoch begins
  function automatic void close_epoch();
    epoch_open = -1;
    members.delete();
  endfunction

  function automatic void make_group(input int epoch, input bit first_of_epoch);
    group_t group;
    group.tag            = tag_next++;
    group.era            = era;
    group.epoch          = epoch;
    group.first_of_epoch = first_of_epoch;
    for (int i = 0; i < 128; i++)
      group.members[i] = members[i];
    group.first_time     = frames[members[0]].end_time;
    group.complete_time  = frames[members[127]].end_time;
    group.outcome        = ((shadow[REG_CTRL] & CTRL_RUN) != 0) ? OUTCOME_UNKNOWN : OUTCOME_UNQUEUED;
    group.start_high     = 0;
    group.end_low        = 0;
    group.end_high       = 0;
    group.started        = 1'b0;
    group.ended          = 1'b0;
    groups.push_back(group);
    members.delete();
  endfunction

  int epoch_groups = 0;

  initial
    forever begin
      int index;
      @(sample.frame_finished);
      index = sample.last_finished;
      frames[index].end_time = sample.last_end_time;
      if (next_epoch < epochs.size() && index >= epochs[next_epoch].first_frame) begin
        epoch_open   = next_epoch;
        next_epoch++;
        epoch_groups = 0;
        members.delete();
      end
      if (epoch_open >= 0 && frames[index].counted) begin
        members.push_back(index);
        if (members.size() == 128) begin
          make_group(epoch_open, epoch_groups == 0);
          epoch_groups++;
        end
      end
    end

  // ====================================================================
  // Register shadow
  // ====================================================================

  int shadow[256];

  function automatic int reset_value(input int address);
    case (address)
      REG_ID:       return CHIP_ID;
      REG_CTRL:     return 'h001E;
      REG_MU:       return 'h1000;
      REG_DELTA:    return 'h0100;
      REG_GAMMA:    return 'h0010;
      REG_LLR_GAIN: return 'h1000;
      REG_INIT0_RE: return 'h0800;
      REG_INIT1_RE: return 'h0800;
      default:      return 0;
    endcase
  endfunction

  function automatic void shadow_reset();
    for (int a = 0; a < 256; a++)
      shadow[a] = reset_value(a);
  endfunction

  // ====================================================================
  // Host packets
  // ====================================================================

  typedef struct {
    int address;
    int data;
  } reply_t;

  reply_t replies[$];

  function automatic void send_bytes(input int values[$]);
    foreach (values[i])
      host.send(8'(values[i]));
  endfunction

  function automatic void post_write(input int address, input int data);
    send_bytes('{HDR_WRITE, address, (data >> 8) & 255, data & 255});
    if (address != REG_CMD)
      shadow[address] = data & 'hFFFF;
  endfunction

  task automatic wait_sent();
    while (host.send_queue.size() > 0)
      @(negedge host_clk);
  endtask

  task automatic write_reg(input int address, input int data);
    post_write(address, data);
    wait_sent();
  endtask

  task automatic read_reply(input int address, output int data);
    reply_t reply;
    wait (replies.size() > 0);
    reply = replies.pop_front();
    if (reply.address != address)
      fail($sformatf("read reply for address %02h, expected %02h", reply.address, address));
    data = reply.data;
  endtask

  task automatic read_reg(input int address, output int data);
    send_bytes('{HDR_READ, address});
    read_reply(address, data);
  endtask

  task automatic check_reg(input int address, input int expected, input int mask = 'hFFFF);
    int data;
    read_reg(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %02h: expected %04h (mask %04h), observed %04h", address, expected, mask, data));
  endtask

  task automatic command(input int bits);
    write_reg(REG_CMD, bits);
  endtask

  // ====================================================================
  // Reference model and block state
  // ====================================================================

  arosa_model model;

  localparam int DECODE_STREAM = 0;
  localparam int DECODE_EARLY  = 1;
  localparam int DECODE_MANUAL = 2;

  int decode_policy = DECODE_STREAM;

  // block in process as seen at the host
  int  block_group    = -1;
  int  block_tag      = 0;
  int  block_pass     = 0;
  int  block_passes   = 0;
  int  block_streams  = 0;
  int  block_words    = 0;
  bit  block_active   = 1'b0;
  int  blocks_done    = 0;
  int  blocks_started = 0;
  int  passes_done    = 0;

  int  x_re[8][160], x_im[8][160];
  int  la_i_sent[5][128][2], la_q_sent[5][128][2];
  bit  la_ready[5];
  int  le_i_seen[128][2], le_q_seen[128][2];

  int  pass_cycles_full[$];
  int  pass_cycles_partial[$];

  event header_event;

  function automatic void configure_model(input arosa_model target, input int streams);
    target.mu           = shadow[REG_MU];
    target.delta        = shadow[REG_DELTA];
    target.gamma        = shadow[REG_GAMMA];
    target.llr_gain     = shadow[REG_LLR_GAIN];
    target.cancel_re[0] = shadow[REG_CANCEL0_RE];
    target.cancel_im[0] = shadow[REG_CANCEL0_IM];
    target.cancel_re[1] = shadow[REG_CANCEL1_RE];
    target.cancel_im[1] = shadow[REG_CANCEL1_IM];
    target.init_re[0]   = shadow[REG_INIT0_RE];
    target.init_im[0]   = shadow[REG_INIT0_IM];
    target.init_re[1]   = shadow[REG_INIT1_RE];
    target.init_im[1]   = shadow[REG_INIT1_IM];
    target.stream_en[0] = streams[0];
    target.stream_en[1] = streams[1];
  endfunction

  // word order of a packet
  function automatic void word_place(input int word, output int n, output int s);
    if (block_streams == 3) begin
      n = word / 2;
      s = word % 2;
    end else begin
      n = word;
      s = (block_streams == 2) ? 1 : 0;
    end
  endfunction

  // samples of a block, with history from the previous block when valid
  function automatic void load_samples(input int group_index, input int shift);
    group_t group = groups[group_index];
    int     history = -1;
    int     list[$];
    for (int i = 0; i < 128; i++)
      list.push_back(group.members[i]);
    if (shift > 0) begin
      int next = group.members[127] + 1;
      void'(list.pop_front());
      while (next < frames.size() && !frames[next].counted)
        next++;
      list.push_back(next);
    end
    if (group_index > 0 && !group.first_of_epoch && shift == 0) begin
      group_t previous = groups[group_index - 1];
      if (previous.era == group.era && previous.epoch == group.epoch
          && previous.outcome != OUTCOME_DROPPED && previous.outcome != OUTCOME_OVERRUN)
        history = group_index - 1;
    end
    for (int t = -32; t < 128; t++)
      for (int h = 0; h < 8; h++) begin
        int index;
        if (t >= 0) begin
          index = list[t];
          x_re[h][t + 32] = frames[index].re[h];
          x_im[h][t + 32] = frames[index].im[h];
        end else if (history >= 0) begin
          index = groups[history].members[128 + t];
          x_re[h][t + 32] = frames[index].re[h];
          x_im[h][t + 32] = frames[index].im[h];
        end else begin
          x_re[h][t + 32] = 0;
          x_im[h][t + 32] = 0;
        end
      end
  endfunction

  // ====================================================================
  // Packet parser and scoreboard
  // ====================================================================

  // markers put into the byte stream by the bench: the end of a packet
  // that a datapath reset cut short, and rst_n
  localparam int FLUSH       = -1;
  localparam int FLUSH_RESET = -2;

  realtime last_byte_time = 0;
  realtime header_time    = 0;

  task automatic next_byte(output int value);
    while (host.received.num() == 0)
      @(host.received_event);
    void'(host.received.try_get(value));
    if (value >= 0)
      last_byte_time = $realtime;
  endtask

  arosa_model candidate[2];
  arosa_model snapshot;
  int         candidates;
  int         expect_i[2][128][2], expect_q[2][128][2];
  bit         candidate_ok[2];
  bit         optional_block = 1'b0;

  // Runs when the first word of a pass arrives, since the a priori words
  // of that pass must be known by then. Right after a reset two
  // candidates are kept, with and without the first frame after release.
  function automatic void expect_pass();
    int le_i[128][2], le_q[128][2];
    int la_i[128][2], la_q[128][2];
    for (int n = 0; n < 128; n++)
      for (int s = 0; s < 2; s++) begin
        la_i[n][s] = (block_pass == 1) ? 0 : la_i_sent[block_pass][n][s];
        la_q[n][s] = (block_pass == 1) ? 0 : la_q_sent[block_pass][n][s];
      end
    if (block_pass > 1 && !la_ready[block_pass])
      fail($sformatf("words of tag %0d pass %0d sent before any accepted a priori packet", block_tag, block_pass));

    if (block_pass == 1 && !optional_block)
      snapshot = new model;
    candidates = 1;
    if (block_pass == 1 && optional_block) begin
      candidates   = 2;
      candidate[0] = new model;
      candidate[1] = new model;
    end else begin
      candidate[0] = model;
    end
    for (int c = 0; c < candidates; c++) begin
      load_samples(block_group, c);
      configure_model(candidate[c], block_streams);
      candidate[c].run_pass(block_pass, x_re, x_im, la_i, la_q, le_i, le_q);
      expect_i[c] = le_i;
      expect_q[c] = le_q;
      candidate_ok[c] = 1'b1;
    end
  endfunction

  function automatic int clamp8(input int value);
    return (value > 127) ? 127 : (value < -127) ? -127 : value;
  endfunction

  function automatic int signed8(input int value);
    return int'($signed(8'(value)));
  endfunction

  // a priori packet: W words of (I, Q)
  function automatic void send_apriori(input int tag, input int pass, input int la_i[128][2],
                                       input int la_q[128][2], input bit accepted, input int streams);
    int values[$];
    int words = (streams == 3) ? 256 : 128;
    values.push_back(HDR_APRIORI);
    values.push_back(tag & 255);
    values.push_back(pass & 255);
    for (int w = 0; w < words; w++) begin
      int n = (streams == 3) ? w / 2 : w;
      int s = (streams == 3) ? w % 2 : (streams == 2 ? 1 : 0);
      values.push_back(la_i[n][s] & 255);
      values.push_back(la_q[n][s] & 255);
    end
    send_bytes(values);
    if (accepted) begin
      la_i_sent[pass] = la_i;
      la_q_sent[pass] = la_q;
      la_ready[pass]  = 1'b1;
    end
  endfunction

  function automatic void decoder_answer(input int pass);
    int la_i[128][2], la_q[128][2];
    for (int n = 0; n < 128; n++)
      for (int s = 0; s < 2; s++) begin
        la_i[n][s] = clamp8(2 * le_i_seen[n][s]);
        la_q[n][s] = clamp8(2 * le_q_seen[n][s]);
      end
    send_apriori(block_tag, pass, la_i, la_q, 1'b1, block_streams);
  endfunction

  function automatic void random_apriori(output int la_i[128][2], output int la_q[128][2]);
    for (int n = 0; n < 128; n++)
      for (int s = 0; s < 2; s++) begin
        la_i[n][s] = random_range(-127, 127);
        la_q[n][s] = random_range(-127, 127);
      end
  endfunction

  function automatic void begin_block(input int tag);
    int found = -1;
    for (int g = 0; g < groups.size(); g++)
      if (groups[g].era == era && !groups[g].started && groups[g].outcome == OUTCOME_UNKNOWN
          && (groups[g].tag & 255) == tag) begin
        found = g;
        break;
      end
    if (found < 0)
      fail($sformatf("extrinsic packet with tag %0d, which names no complete block waiting", tag));
    for (int g = 0; g < found; g++)
      if (groups[g].era == era && !groups[g].started && groups[g].outcome == OUTCOME_UNKNOWN)
        groups[g].outcome = OUTCOME_DROPPED;
    groups[found].outcome    = OUTCOME_PROCESSED;
    groups[found].started    = 1'b1;
    groups[found].start_high = $realtime;
    block_group   = found;
    block_tag     = tag;
    block_passes  = ((shadow[REG_CTRL] >> 3) & 3) + 1;
    block_streams = (shadow[REG_CTRL] >> 1) & 3;
    block_words   = (block_streams == 3) ? 256 : (block_streams == 0) ? 0 : 128;
    block_active  = 1'b1;
    optional_block = epochs[groups[found].epoch].optional_first && groups[found].first_of_epoch;
    for (int p = 0; p < 5; p++)
      la_ready[p] = 1'b0;
    blocks_started++;
  endfunction

  bit truncation_allowed = 1'b0;
  bit bist_behind_apriori = 1'b0;

  // words of the packet in process and the time of each
  int      packet_words = 0;
  realtime packet_word_time[$];

  task automatic parse_extrinsic();
    int      tag, pass, n, s, word, byte_count;
    int      mismatches;
    string   report;
    longint  header_cycle;
    bit      cut_by_reset;

    header_cycle = core_cycles;
    next_byte(tag);
    if (tag < 0)
      return;
    next_byte(pass);
    if (pass < 0)
      return;

    if (pass == 1) begin
      if (block_active && block_pass < block_passes)
        fail($sformatf("tag %0d starts while tag %0d has run %0d of %0d passes", tag, block_tag, block_pass, block_passes));
      begin_block(tag);
    end else begin
      if (!block_active || tag != block_tag || pass != block_pass + 1 || pass > block_passes)
        fail($sformatf("extrinsic header tag %0d pass %0d after tag %0d pass %0d of %0d",
                       tag, pass, block_tag, block_pass, block_passes));
    end
    if (verbose)
      $display("[%0.0f ns] extrinsic header tag %0d pass %0d", $realtime, tag, pass);
    block_pass   = pass;
    packet_words = 0;
    packet_word_time.delete();
    -> header_event;

    if (decode_policy == DECODE_EARLY && pass < block_passes) begin
      int la_i[128][2], la_q[128][2];
      random_apriori(la_i, la_q);
      send_apriori(block_tag, pass + 1, la_i, la_q, 1'b1, block_streams);
      if (bist_behind_apriori && pass + 1 == 3) begin
        post_write(REG_CMD, CMD_BIST);
        send_bytes('{HDR_READ, REG_STATUS});
        bist_behind_apriori = 1'b0;
      end
    end

    mismatches   = 0;
    report       = "";
    byte_count   = 0;
    cut_by_reset = 1'b0;
    for (word = 0; word < block_words; word++) begin
      int observed_i, observed_q;
      next_byte(observed_i);
      cut_by_reset = (observed_i == FLUSH_RESET);
      if (observed_i == FLUSH || cut_by_reset)
        break;
      byte_count++;
      if (word == 0)
        expect_pass();
      next_byte(observed_q);
      cut_by_reset = (observed_q == FLUSH_RESET);
      if (observed_q == FLUSH || cut_by_reset)
        break;
      byte_count++;
      packet_words++;
      packet_word_time.push_back(last_byte_time);
      word_place(word, n, s);
      le_i_seen[n][s] = signed8(observed_i);
      le_q_seen[n][s] = signed8(observed_q);
      for (int c = 0; c < candidates; c++)
        if (signed8(observed_i) != expect_i[c][n][s] || signed8(observed_q) != expect_q[c][n][s])
          candidate_ok[c] = 1'b0;
      if (signed8(observed_i) != expect_i[0][n][s] || signed8(observed_q) != expect_q[0][n][s]) begin
        mismatches++;
        if (mismatches <= 4)
          report = {report, $sformatf("\n  symbol %0d stream %0d: expected (%0d, %0d), observed (%0d, %0d)",
                    n, s, expect_i[0][n][s], expect_q[0][n][s], signed8(observed_i), signed8(observed_q))};
      end
    end

    // the words that came before rst_n are judged, and nothing else
    if (cut_by_reset) begin
      if (mismatches > 0 && !(candidates == 2 && candidate_ok[1]))
        fail($sformatf("tag %0d pass %0d: %0d of %0d words before rst_n differ from the model%s",
                       tag, pass, mismatches, word, report));
      return;
    end

    if (word < block_words) begin
      if (!truncation_allowed)
        fail($sformatf("extrinsic packet tag %0d pass %0d cut after %0d bytes", tag, pass, byte_count));
      if (byte_count % 2 != 0)
        fail($sformatf("extrinsic packet tag %0d pass %0d cut inside a word (%0d bytes)", tag, pass, byte_count));
    end

    if (candidates == 2) begin
      if (candidate_ok[1] && !candidate_ok[0]) begin
        model = candidate[1];
        frames[groups[block_group].members[0]].counted = 1'b0;
        shift_group(block_group);
        $display("[%0.0f ns] first frame after release was not taken", $realtime);
      end else if (candidate_ok[0]) begin
        model = candidate[0];
        $display("[%0.0f ns] first frame after release was taken", $realtime);
      end
      optional_block = 1'b0;
    end
    if (mismatches > 0 && !(candidates == 2 && candidate_ok[1])) begin
      if (pass == 1 && candidates == 1 && word == block_words)
        diagnose_alignment(block_group);
      fail($sformatf("tag %0d pass %0d: %0d of %0d words differ from the model%s",
                     tag, pass, mismatches, word, report));
    end

    if (word == block_words) begin
      int cycles = int'(core_cycles - header_cycle);
      if (block_streams == 3)
        pass_cycles_full.push_back(cycles);
      else if (block_streams != 0)
        pass_cycles_partial.push_back(cycles);
      passes_done++;
      if (pass == block_passes) begin
        groups[block_group].ended    = 1'b1;
        groups[block_group].end_high = $realtime + END_MARGIN_NS;
        groups[block_group].end_low  = host.received_time[host.received_time.size() - 1
                                       - ((2 * block_words + 3 > TX_DEPTH_BOUND) ? TX_DEPTH_BOUND : 2 * block_words + 2)];
        block_active = 1'b0;
        blocks_done++;
      end else if (decode_policy == DECODE_STREAM) begin
        decoder_answer(pass + 1);
      end
    end
  endtask

  // The chip skipped the first frame after release: one later frame
  // completes the block, and the block being captured shifts with it when
  // it belongs to the same epoch.
  function automatic void shift_group(input int group_index);
    int next = groups[group_index].members[127] + 1;
    for (int i = 0; i < 127; i++)
      groups[group_index].members[i] = groups[group_index].members[i + 1];
    while (next < frames.size() && !frames[next].counted)
      next++;
    groups[group_index].members[127] = next;
    groups[group_index].first_time   = frames[groups[group_index].members[0]].end_time;
    for (int g = group_index + 1; g < groups.size(); g++)
      if (groups[g].epoch == groups[group_index].epoch)
        fail("a second block completed before the first frame question was settled");
    if (epoch_open == groups[group_index].epoch && members.size() > 0)
      void'(members.pop_front());
  endfunction

  // On a mismatch in pass 1, looks for the frames that the chip used:
  // a block start up to three frames early or late, with or without
  // history.
  function automatic void diagnose_alignment(input int group_index);
    int counted[$];
    int position = -1;
    int la[128][2], le_i[128][2], le_q[128][2];
    foreach (frames[i])
      if (frames[i].counted) begin
        if (i == groups[group_index].members[0])
          position = counted.size();
        counted.push_back(i);
      end
    for (int n = 0; n < 128; n++)
      for (int s = 0; s < 2; s++)
        la[n][s] = 0;
    for (int shift = -3; shift <= 3; shift++)
      for (int history = 0; history < 2; history++) begin
        arosa_model trial;
        bit same = 1'b1;
        if (position + shift - 32 < 0 || position + shift + 127 >= counted.size())
          continue;
        for (int t = -32; t < 128; t++)
          for (int h = 0; h < 8; h++) begin
            int index = counted[position + shift + t];
            bit taken = (t >= 0) || (history == 1);
            x_re[h][t + 32] = taken ? frames[index].re[h] : 0;
            x_im[h][t + 32] = taken ? frames[index].im[h] : 0;
          end
        trial = new snapshot;
        configure_model(trial, block_streams);
        trial.run_pass(1, x_re, x_im, la, la, le_i, le_q);
        for (int n = 0; n < 128; n++)
          for (int s = 0; s < 2; s++)
            if (block_streams[s] && (le_i[n][s] != le_i_seen[n][s] || le_q[n][s] != le_q_seen[n][s]))
              same = 1'b0;
        if (same) begin
          string direction = (shift < 0) ? "before" : "after";
          string source    = (history != 0) ? "with" : "without";
          $display("the words match a block that starts %0d frames %s the expected one, %s history",
                   shift < 0 ? -shift : shift, direction, source);
        end
      end
  endfunction

  initial
    forever begin
      int value;
      next_byte(value);
      if (value < 0) begin
        // marker between packets
      end else if (value == HDR_REPLY) begin
        int address, high, low;
        reply_t reply;
        high = -1;
        low  = -1;
        next_byte(address);
        if (address >= 0)
          next_byte(high);
        if (high >= 0)
          next_byte(low);
        if (low >= 0) begin
          reply.address = address;
          reply.data    = (high << 8) | low;
          if (verbose)
            $display("[%0.0f ns] read reply %02h = %04h", $realtime, address, reply.data);
          replies.push_back(reply);
        end
      end else if (value == HDR_EXTRINSIC) begin
        header_time = last_byte_time;
        parse_extrinsic();
      end else begin
        fail($sformatf("byte %02h from the chip where a packet header was due", value));
      end
    end

  // ====================================================================
  // Block write audit
  // ====================================================================

  // Whether each block was written or dropped follows from the slots
  // protected when its first frame reached the ring. The bench knows that
  // moment and the span of each block only within bounds, so it checks
  // the decisions that the bounds settle and accepts either elsewhere.
  int audit_unsure = 0;
  int audit_trailing_drops = 0;
  int audit_trailing_maybe = 0;
  int audit_known_drops = 0;

  function automatic void audit_drops(input int audit_era, input realtime era_end);
    int write_slot = 0;
    int slot[$];
    int last_epoch = -1;
    bit lost = 1'b0;
    audit_unsure = 0;
    audit_trailing_drops = 0;
    audit_trailing_maybe = 0;
    audit_known_drops = 0;
    for (int g = 0; g < groups.size(); g++) begin
      group_t group = groups[g];
      realtime t_low, t_high;
      bit must = 1'b0;
      bit may  = 1'b0;
      if (group.era != audit_era) begin
        slot.push_back(-1);
        continue;
      end
      if (group.epoch != last_epoch) begin
        if (epochs[group.epoch].kind != EPOCH_CAPTURE_RESET)
          write_slot = 0;
        last_epoch = group.epoch;
      end
      slot.push_back(write_slot);
      t_low  = group.first_time;
      t_high = group.first_time + CAPTURE_LATENCY_NS;
      for (int x = 0; x < g; x++) begin
        group_t other = groups[x];
        realtime own_must_low, own_may_low, end_low, end_high, start_low, start_high;
        if (other.era != audit_era || slot[x] < 0)
          continue;
        if (other.outcome == OUTCOME_DROPPED || other.outcome == OUTCOME_OVERRUN
            || other.outcome == OUTCOME_UNQUEUED)
          continue;
        if (other.outcome == OUTCOME_UNKNOWN && !other.started) begin
          // written, not started yet: queued until the era ends
          end_low  = era_end;
          end_high = era_end;
          start_low  = era_end;
          start_high = era_end;
        end else if (other.ended) begin
          end_low    = other.end_low;
          end_high   = other.end_high;
          start_low  = other.complete_time;
          start_high = other.start_high;
        end else begin
          end_low    = (other.end_low > 0) ? other.end_low : era_end;
          end_high   = (other.end_high > 0) ? other.end_high : era_end;
          start_low  = other.complete_time;
          start_high = other.start_high;
        end
        own_may_low  = other.first_time;
        own_must_low = other.complete_time + CAPTURE_LATENCY_NS;
        if (slot[x] == write_slot) begin
          if (own_must_low <= t_low && t_high <= end_low)
            must = 1'b1;
          if (own_may_low <= t_high && t_low <= end_high)
            may = 1'b1;
        end
        if ((slot[x] + 3) % 4 == write_slot) begin
          if (start_high <= t_low && t_high <= end_low)
            must = 1'b1;
          if (start_low <= t_high && t_low <= end_high)
            may = 1'b1;
        end
      end
      if (group.outcome == OUTCOME_PROCESSED || group.outcome == OUTCOME_ABANDONED) begin
        if (must)
          fail($sformatf("tag %0d was processed, but its slot %0d was protected when its first frame arrived",
                         group.tag, write_slot));
        if (may)
          audit_unsure++;
        write_slot = (write_slot + 1) % 4;
      end else if (group.outcome == OUTCOME_DROPPED) begin
        if (!may)
          fail($sformatf("tag %0d was dropped, but its slot %0d was free when its first frame arrived",
                         group.tag, write_slot));
        if (!must)
          audit_unsure++;
        audit_known_drops++;
      end else if (group.outcome == OUTCOME_OVERRUN) begin
        audit_known_drops++;
      end else if (group.outcome == OUTCOME_UNQUEUED) begin
        write_slot = (write_slot + 1) % 4;
      end else begin
        if (must)
          audit_trailing_drops++;
        else if (may) begin
          audit_trailing_maybe++;
          lost = 1'b1;
        end else
          write_slot = (write_slot + 1) % 4;
        if (lost)
          break;
      end
    end
  endfunction

  // DROPS against the drops that the tags and the audit show
  task automatic check_drops();
    int drops, status;
    audit_drops(era, $realtime);
    read_reg(REG_DROPS, drops);
    if (drops < audit_known_drops + audit_trailing_drops
        || drops > audit_known_drops + audit_trailing_drops + audit_trailing_maybe)
      fail($sformatf("DROPS %0d, expected %0d to %0d", drops, audit_known_drops + audit_trailing_drops,
                     audit_known_drops + audit_trailing_drops + audit_trailing_maybe));
    read_reg(REG_STATUS, status);
    if (((status & ST_DROP) != 0) != (drops != 0))
      fail($sformatf("STATUS %04h with DROPS %0d", status, drops));
    $display("drops %0d (%0d decisions within timing bounds)", drops, audit_unsure);
  endtask

  // ====================================================================
  // Common sequences
  // ====================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_blocks(input int count);
    wait (blocks_done >= count);
  endtask

  task automatic wait_header(input int tag, input int pass);
    while (!(blocks_started > 0 && block_tag == tag && block_pass >= pass))
      @(header_event);
  endtask

  task automatic wait_quiet(input real duration);
    realtime mark;
    forever begin
      mark = last_byte_time;
      #(duration);
      if (last_byte_time == mark && host.received.num() == 0)
        break;
    end
  endtask

  // after rst_n, the bench state follows the chip
  function automatic void bench_reset_state();
    era++;
    tag_next = 0;
    close_epoch();
    shadow_reset();
    model = new();
    block_active = 1'b0;
    block_pass   = 0;
    replies.delete();
    host.deliver(FLUSH_RESET);
    host.flush();
  endfunction

  task automatic chip_reset(input real length = 400.0);
    audit_drops(era, $realtime);
    rst_n = 1'b0;
    bench_reset_state();
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    wait (host.ready_seen);
    @(negedge host_clk);
  endtask

  task automatic startup(input int ctrl);
    rst_n = 1'b0;
    shadow_reset();
    model = new();
    era = 0;
    #(400.0);
    rst_n = 1'b1;
    wait_ready();
    if (ctrl >= 0)
      write_reg(REG_CTRL, ctrl);
  endtask

  function automatic int ctrl_value(input int streams, input int passes, input bit run = 1'b1);
    return (run ? CTRL_RUN : 0) | (streams << 1) | ((passes - 1) << 3);
  endfunction

  task automatic finish_run();
    wait_quiet(2000.0);
    if (replies.size() > 0)
      fail("read reply that no read asked for");
    if (host.send_queue.size() > 0)
      fail("host bytes still waiting at the end of the run");
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic report_pass_cycles(input string name, input int values[$]);
    int longest = 0;
    foreach (values[i])
      if (values[i] > longest)
        longest = values[i];
    if (values.size() == 0)
      fail($sformatf("no complete pass to give %s", name));
    $display("FIGURE %s %0d", name, longest);
  endtask

  // ====================================================================
  // Tests
  // ====================================================================

  // --------------------------------------------------------------------
  // Full load
  // --------------------------------------------------------------------

  task automatic configure_signal();
    write_reg(REG_CANCEL0_RE, 'h0600);
    write_reg(REG_CANCEL0_IM, 'hFD00);
    write_reg(REG_CANCEL1_RE, 'h0480);
    write_reg(REG_CANCEL1_IM, 'h0200);
    write_reg(REG_GAMMA,      'h0014);
  endtask

  task automatic check_block_reg(input int tag, input int pass, input int queued);
    check_reg(REG_BLOCK, (queued << 11) | (pass << 8) | (tag & 255), 'h1FFF);
  endtask

  // BLOCK read while a packet runs: the reply waits for the packet end,
  // so the value may be taken before or after the pass changes
  task automatic check_block_either(input int tag_a, input int pass_a, input int queued_a,
                                    input int tag_b, input int pass_b, input int queued_b);
    int data;
    int first_value  = (queued_a << 11) | (pass_a << 8) | (tag_a & 255);
    int second_value = (queued_b << 11) | (pass_b << 8) | (tag_b & 255);
    read_reg(REG_BLOCK, data);
    if ((data & 'h1FFF) != first_value && (data & 'h1FFF) != second_value)
      fail($sformatf("BLOCK %04h, expected %04h or %04h", data, first_value, second_value));
  endtask

  task automatic test_workload();
    realtime start_time;
    startup(-1);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 4));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    void'(push_frames(2 * 128 + 100));

    wait_header(0, 1);
    start_time = $realtime;
    wait_blocks(2);
    $display("FIGURE workload_start_ns %0d", longint'(start_time));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    report_pass_cycles("pass_cycles", pass_cycles_full);
    foreach (pass_cycles_full[i])
      if (pass_cycles_full[i] >= PASS_LIMIT)
        fail($sformatf("full-load pass took %0d core cycles", pass_cycles_full[i]));

    wait_quiet(2000.0);
    check_block_reg(1, 4, 0);
    check_reg(REG_STATUS, 0);
    check_drops();
  endtask

  // --------------------------------------------------------------------
  // Partial load
  // --------------------------------------------------------------------

  task automatic test_partial();
    startup(-1);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(1, 4));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    void'(push_frames(2 * 128 + 100));
    wait_blocks(2);
    report_pass_cycles("partial_pass_cycles", pass_cycles_partial);
    wait_quiet(2000.0);
    check_block_reg(1, 4, 0);
    check_reg(REG_STATUS, 0);
    check_drops();
  endtask

  // --------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------

  task automatic test_idle();
    longint received;
    startup(ctrl_value(3, 4, 1'b0));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    void'(push_frames(200));
    wait_frame_finished(5);
    received = host.bytes_received;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    fork
      wait_frame_finished(199);
      forever begin
        @(negedge host_clk);
        if (host_tx_valid)
          fail("host_tx_valid high with the host quiet and no block in process");
      end
    join_any
    disable fork;
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (host.bytes_received != received)
      fail("bytes sent to a quiet host");
    check_reg(REG_STATUS, 0);
    check_block_reg(0, 0, 0);
    check_reg(REG_DROPS, 0);

    // RUN set in mid-block: that block is the first processed, with the
    // next tag and the history of the block captured while idle
    write_reg(REG_CTRL, ctrl_value(3, 1));
    void'(push_frames(64));
    wait_blocks(1);
    wait_quiet(2000.0);
    check_block_reg(1, 1, 0);
    check_reg(REG_STATUS, 0);
  endtask

  // --------------------------------------------------------------------
  // Register reset values and read-back
  // --------------------------------------------------------------------

  int register_list[$] = '{REG_ID, REG_CTRL, REG_MU, REG_DELTA, REG_GAMMA, REG_LLR_GAIN, 'h07,
                           REG_CANCEL0_RE, REG_CANCEL0_IM, REG_CANCEL1_RE, REG_CANCEL1_IM,
                           REG_INIT0_RE, REG_INIT0_IM, REG_INIT1_RE, REG_INIT1_IM,
                           REG_STATUS, REG_BLOCK, REG_BIST, REG_DROPS, 'h14, 'h3F, 'h80, 'hFF};

  task automatic check_reset_values(input int skip = -1);
    foreach (register_list[i])
      if (register_list[i] != skip)
        check_reg(register_list[i], reset_value(register_list[i]));
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_bank !== 3'd0)
      fail($sformatf("BIST pins %b %b %0d after rst_n", bist_done, bist_fail, bist_bank));
  endtask

  task automatic check_read_back();
    int full[$] = '{REG_MU, REG_DELTA, REG_LLR_GAIN, REG_CANCEL0_RE, REG_CANCEL0_IM, REG_CANCEL1_RE,
                    REG_CANCEL1_IM, REG_INIT0_RE, REG_INIT0_IM, REG_INIT1_RE, REG_INIT1_IM};
    foreach (full[i]) begin
      int value = int'(next_random() & 'hFFFF);
      write_reg(full[i], value);
      check_reg(full[i], value);
      write_reg(full[i], ~value & 'hFFFF);
      check_reg(full[i], ~value & 'hFFFF);
    end
    write_reg(REG_GAMMA, 'h002A);
    check_reg(REG_GAMMA, 'h002A);
    write_reg(REG_GAMMA, 'h0015);
    check_reg(REG_GAMMA, 'h0015);
    write_reg(REG_CTRL, 'h0015);
    check_reg(REG_CTRL, 'h0015);
    write_reg(REG_CTRL, 'h000A);
    check_reg(REG_CTRL, 'h000A);
  endtask

  // --------------------------------------------------------------------
  // Chip reset
  // --------------------------------------------------------------------

  // Pulses rst_n for exactly the minimum length, released 5 ns after a
  // falling edge of smp_clk, so that the next rising edge samples the
  // first word of a frame. A register write waits on the host link so
  // that it moves in the first cycle of host_rx_ready.
  task automatic aligned_reset(input int ctrl, input int block_frames);
    realtime fall_time, release_time;
    @(negedge smp_clk);
    fall_time    = $realtime;
    release_time = fall_time + 5.0 * smp_period + 5.0;
    #(release_time - RESET_MIN_NS - $realtime);
    audit_drops(era, $realtime);
    rst_n = 1'b0;
    bench_reset_state();
    post_write(REG_CTRL, ctrl);
    #(fall_time + 4.5 * smp_period + 1.0 - $realtime);
    if (block_frames > 0) begin
      sample.restart();
      declare_epoch(frames.size(), EPOCH_CHIP_RESET, 1'b1);
      void'(push_frames(block_frames));
    end
    #(release_time - $realtime);
    rst_n = 1'b1;
    wait_sent();
    if (host.first_byte_time - host.ready_rise_time > host_period + 1.0)
      fail($sformatf("first host byte moved %0.1f ns after host_rx_ready rose",
                     host.first_byte_time - host.ready_rise_time));
  endtask

  // Power-up with frames from the release: rst_n falls and rises with
  // core_clk stopped, frames come at the minimum spacing, and core_clk
  // starts after count frames. The start is placed so that the core
  // leaves reset the given number of rising smp_clk edges before word 0
  // of the next frame is sampled. Two edges are too few for that frame
  // and four are enough; three would leave it open. The first block is
  // judged on its first words, or whole.
  localparam int POWERUP_WORDS = 32;

  task automatic powerup_with_frames(input int count, input int edges, input bit whole);
    int      first, taken, seen, status, done, started;
    realtime sampled, release_time, deadline;

    sample.flush();
    wait_frame_finished(sample.last_started);
    audit_drops(era, $realtime);
    core_running = 1'b0;
    #(2.0 * core_period);
    rst_n = 1'b0;
    bench_reset_state();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    sample.restart();
    first = push_frames(count + 129);
    taken = first + count + ((edges < 3) ? 1 : 0);
    declare_epoch(taken, EPOCH_CHIP_RESET);

    // core_clk placed against word 0 of frame count
    wait_frame_started(first + count - 1);
    sampled = sample.last_start_time + (FRAME_SPACING + 0.5) * smp_period;
    #(sampled - (edges - 0.5) * smp_period - 1.25 * core_period - $realtime);
    core_running = 1'b1;
    repeat (2) @(posedge core_clk);
    release_time = $realtime;
    seen = 0;
    do begin
      @(posedge smp_clk);
      seen++;
    end while ($realtime < sampled - 1.0);
    if (seen != edges || sample.last_started != first + count)
      fail($sformatf("core left reset %0d smp_clk edges before frame %0d, placed for %0d before frame %0d",
                     seen, sample.last_started - first, edges, count));
    $display("[%0.0f ns] core out of reset %0.1f ns before word 0 of frame %0d is sampled",
             $realtime, sampled - release_time, count);

    wait_ready();
    post_write(REG_CTRL, ctrl_value(3, 1));
    read_reg(REG_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS %04h after a power-up with %0d frames before core_clk started", status, count));

    // the block starts once its last frame is in
    done     = blocks_done;
    started  = blocks_started;
    wait_frame_finished(taken + 127);
    deadline = $realtime + CAPTURE_LATENCY_NS;
    while (blocks_started == started || block_pass == 0) begin
      if ($realtime > deadline) begin
        fail($sformatf("no block %0.0f ns after frame %0d, the last of the block from frame %0d",
                       CAPTURE_LATENCY_NS, taken - first + 127, taken - first));
        return;
      end
      #(100.0);
    end
    if (whole) begin
      wait (blocks_done > done);
      wait_quiet(2000.0);
      check_block_reg(0, 1, 0);
      check_reg(REG_STATUS, 0);
      sample.flush();
    end else begin
      wait (packet_words >= POWERUP_WORDS);
    end
  endtask

  task automatic test_chip_reset();
    // Power-up: rst_n falls and rises while core_clk is still stopped, so
    // the core takes its reset without a clock edge and leaves it on the
    // second edge once the clock runs.
    core_running = 1'b0;
    shadow_reset();
    #(1.0);
    rst_n = 1'b1;
    #(4.0);
    rst_n = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    #(200.0);
    core_running = 1'b1;
    wait_ready();
    check_reset_values();
    check_read_back();

    // rst_n in pass 1, with frames arriving and the host streaming
    write_reg(REG_MU, 'h0C00);
    write_reg(REG_INIT0_RE, 'h0700);
    write_reg(REG_INIT1_IM, 'hFF00);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 2));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    void'(push_frames(128 + 60));
    wait_header(0, 1);
    wait_core(12000);
    wait_frame_finished(sample.last_started);
    sample.flush();
    aligned_reset(ctrl_value(3, 2), 0);
    check_reset_values(REG_CTRL);

    // rst_n with a capture reset in flight
    post_write(REG_CMD, CMD_CAPTURE);
    wait_sent();
    aligned_reset(ctrl_value(3, 2), 128 + 8);
    check_reset_values(REG_CTRL);
    configure_signal();

    // first block after the reset: tag 0, invalid history, initial taps
    wait_blocks(1);
    wait_quiet(2000.0);
    check_block_reg(0, 2, 0);
    check_reg(REG_STATUS, 0);
    check_drops();

    // power-up with frames, core_clk started after 5, 6 and 35 of them
    powerup_with_frames(5, 4, 1'b0);
    powerup_with_frames(6, 2, 1'b0);
    powerup_with_frames(35, 24, 1'b1);
  endtask

  // --------------------------------------------------------------------
  // Reset sweep over transfers between clocks
  // --------------------------------------------------------------------

  // Registers that take random values before a reset, so that every
  // trial starts from a state of its own
  int scramble_list[$] = '{REG_CTRL, REG_MU, REG_DELTA, REG_GAMMA, REG_LLR_GAIN,
                           REG_CANCEL0_RE, REG_CANCEL0_IM, REG_CANCEL1_RE, REG_CANCEL1_IM,
                           REG_INIT0_RE, REG_INIT0_IM, REG_INIT1_RE, REG_INIT1_IM};
  int scrambled[$];

  localparam int SCRAMBLE_WRITES = 3;

  // random values in a few registers and, at random, a header that sets
  // STATUS.PKTERR
  task automatic scramble();
    scrambled.delete();
    repeat (SCRAMBLE_WRITES) begin
      int address = scramble_list[random_range(0, scramble_list.size() - 1)];
      post_write(address, int'(next_random() & 'hFFFF));
      scrambled.push_back(address);
    end
    if ((next_random() & 1) != 0)
      send_bytes('{'h55});
    wait_sent();
  endtask

  task automatic check_scrambled();
    foreach (scrambled[i])
      check_reg(scrambled[i], reset_value(scrambled[i]));
    scrambled.delete();
  endtask

  // rst_n of the minimum length, asserted offset ns from now. A STATUS
  // read waits on the link, so that it moves in the first cycle of
  // host_rx_ready, and every scrambled register must read its reset value.
  task automatic sweep_reset(input real offset);
    int status;
    #(offset);
    rst_n = 1'b0;
    bench_reset_state();
    send_bytes('{HDR_READ, REG_STATUS});
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    read_reply(REG_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS %04h in the first packet after rst_n", status));
    if (host.first_byte_time - host.ready_rise_time > host_period + 1.0)
      fail($sformatf("first host byte moved %0.1f ns after host_rx_ready rose",
                     host.first_byte_time - host.ready_rise_time));
    check_scrambled();
  endtask

  // Each sweep steps the reset by one core_clk period, so that it lands
  // once in every core cycle of the transfer and at least once in every
  // cycle of the slower clock. Writes are queued on a rising edge of
  // host_clk, so their first byte moves one period later.
  task automatic test_reset_sweep();
    int      trials, index, data;
    realtime anchor;
    real     span;
    startup(-1);

    // host to core: a register write, from one host_clk period before its
    // first byte to ten core cycles after its last
    trials = int'($ceil((5.0 * host_period + 10.0 * core_period) / core_period));
    for (int k = 0; k < trials; k++) begin
      scramble();
      @(posedge host_free);
      post_write(REG_MU, int'(next_random() & 'hFFFF));
      scrambled.push_back(REG_MU);
      sweep_reset(k * core_period + 0.5);
    end

    // core to host: a read reply, over the span of one taken without reset
    @(posedge host_free);
    anchor = $realtime;
    read_reg(REG_ID, data);
    span = host.received_time[host.received_time.size() - 1] - anchor + host_period;
    trials = int'($ceil(span / core_period));
    for (int k = 0; k < trials; k++) begin
      scramble();
      @(posedge host_free);
      send_bytes('{HDR_READ, REG_ID});
      scrambled.push_back(REG_ID);
      sweep_reset(k * core_period + 0.5);
    end

    // Sample port to core: a frame, in each smp_clk cycle of its words,
    // then in each core cycle from its last word to ten core cycles after
    // the sample side can have written it into the capture FIFO.
    trials = 16 + int'($ceil((4.0 * smp_period + 10.0 * core_period) / core_period));
    for (int k = 0; k < trials; k++) begin
      scramble();
      sample.restart();
      index = push_frames(1);
      wait_frame_started(index);
      if (k < 16)
        sweep_reset((k + 1) * smp_period);
      else
        sweep_reset(15.5 * smp_period + (k - 15.5) * core_period);
      wait_frame_finished(index);
    end

    // Core to sample port and back: rst_n in each core cycle of a capture
    // reset, from the last byte of its command through the longest
    // handshake that the specification allows.
    trials = int'($ceil((8.0 * smp_period + 16.0 * core_period) / core_period));
    for (int k = 0; k < trials; k++) begin
      scramble();
      @(posedge host_free);
      post_write(REG_CMD, CMD_CAPTURE);
      sweep_reset(4.0 * host_period + k * core_period + 0.5);
    end

    // a block after the last reset
    write_reg(REG_CTRL, ctrl_value(3, 1));
    configure_signal();
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    void'(push_frames(128));
    wait_blocks(1);
    wait_quiet(2000.0);
    check_block_reg(0, 1, 0);
    check_reg(REG_STATUS, 0);
  endtask

  // --------------------------------------------------------------------
  // Frames and releases placed against core_clk
  // --------------------------------------------------------------------

  // The last word of such a frame is sampled this long after a rising
  // edge of core_clk. The phase keeps the edges that carry the frame into
  // the core off the core edges, so that every trial crosses in the same
  // cycle.
  localparam real FRAME_PHASE_NS = 1.0;
  localparam real PHASE_LIMIT_NS = 0.2;

  function automatic real magnitude(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  // time since the last rising edge of core_clk before t
  function automatic real core_phase(input realtime t);
    real period = (core_last_rise - core_first_rise) / real'(core_cycles - core_first_cycle);
    real cycles = (t - core_last_rise) / period;
    return (cycles - $floor(cycles)) * period;
  endfunction

  // First frame start after earliest whose last word is sampled at the
  // given phase of core_clk and, for an offset above 0, offset ns after a
  // falling edge of host_clk. The sample port keeps the spacing of the
  // frame before, so no start is taken ahead of that.
  function automatic realtime frame_slot(input realtime earliest, input real offset,
                                         input real phase = FRAME_PHASE_NS, input real limit = PHASE_LIMIT_NS);
    realtime open  = smp_fall + smp_period * ((sample.cooldown > 1) ? sample.cooldown : 1);
    realtime start = smp_fall + smp_period * $ceil((earliest - smp_fall) / smp_period);
    if (start < open)
      start = open;
    for (int i = 0; i < 100000; i++) begin
      realtime finish = start + 15.5 * smp_period;
      real     error  = 0.0;
      if (offset > 0.0) begin
        real steps = (finish - offset - host_fall) / host_period;
        error = (steps - $floor(steps + 0.5)) * host_period;
      end
      if (magnitude(core_phase(finish) - phase) < limit && magnitude(error) < limit)
        return start;
      start += smp_period;
    end
    fail("no frame start found at the required phase");
    return start;
  endfunction

  // Sends one frame from a start found by frame_slot, and returns the
  // time at which its last word is sampled. A frame that the sample port
  // would hold back fails, since every time placed from it would be off.
  task automatic placed_frame(input realtime start, output realtime finish);
    #(start - 0.5 - $realtime);
    if (sample.pending.size() > 0 || sample.cooldown > 1)
      fail($sformatf("frame placed at %0.1f ns waits for the frame spacing", start));
    void'(push_frames(1));
    finish = start + 15.5 * smp_period;
  endtask

  // Sends a frame F and a CMD write of bits whose last byte moves position
  // ns after the last word of F is sampled, to within limit ns. F ends at
  // phase ns after a rising edge of core_clk, and follow frames come at
  // the full rate behind it. Returns the time of the last word of F.
  task automatic placed_command(input int bits, input real position, input real phase, input real limit,
                                input int follow, output realtime finish);
    real     host_offset;
    realtime start, launch, moved;
    host_offset = 0.5 * host_period - position;
    host_offset -= host_period * $floor(host_offset / host_period);
    if (host_offset < limit)
      host_offset += host_period;
    start = frame_slot($realtime + 1000.0, host_offset, phase, limit);
    placed_frame(start, finish);
    if (follow > 0)
      void'(push_frames(follow, FULL_RATE));

    // The write is queued just before the falling edge of host_clk that
    // drives its first byte, so the last byte moves 3.5 periods later.
    launch = host_fall + host_period * $floor((finish + position - 3.5 * host_period - host_fall) / host_period + 0.5);
    moved  = launch + 3.5 * host_period;
    if (launch - 2.0 < $realtime || host.send_queue.size() > 0)
      fail($sformatf("command %0.1f ns after a frame cannot be placed", position));
    #(launch - 2.0 - $realtime);
    post_write(REG_CMD, bits);
    #(moved + 0.5 * host_period + 1.0 - $realtime);
    if (host.send_queue.size() > 0)
      fail($sformatf("command %0.1f ns after a frame did not move at %0.1f ns", position, moved));
  endtask

  // Releases the host's hold on a falling edge of host_clk and sends one
  // frame whose last word is sampled offset ns later.
  task automatic release_then_frame(input real offset, output realtime released, output realtime finish);
    realtime start = frame_slot($realtime + offset + 1000.0, offset);
    released = host_fall + host_period * $floor((start + 15.5 * smp_period - offset - host_fall) / host_period + 0.5);
    #(released - 0.5 - $realtime);
    host.tx_hold = 1'b0;
    placed_frame(start, finish);
  endtask

  // Releases the host's hold on the next falling edge of host_clk.
  task automatic release_hold(output realtime released);
    @(posedge host_free);
    host.tx_hold = 1'b0;
    @(negedge host_free);
    released = $realtime;
  endtask

  // --------------------------------------------------------------------
  // Capture reset
  // --------------------------------------------------------------------

  task automatic test_capture_reset();
    int first, cut, next;
    startup(-1);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 2));
    sample.junk_enable = 1'b1;
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(2 * 128 + 6 + 41);

    // mid-frame, with tag 0 in process and tag 1 queued
    cut = first + 2 * 128 + 5;
    wait_frame_started(cut);
    #(100.0);
    post_write(REG_CMD, CMD_CAPTURE);
    close_epoch();
    declare_epoch(cut + 1, EPOCH_CAPTURE_RESET);
    check_block_either(0, 2, 1, 1, 1, 0);

    // between frames
    next = cut + 1 + 40;
    wait_frame_finished(next);
    post_write(REG_CMD, CMD_CAPTURE);
    close_epoch();
    declare_epoch(next + 1, EPOCH_CAPTURE_RESET);
    wait_sent();
    #(1500.0);

    // next block, with a cut frame and trailing words
    void'(push_frames(10));
    void'(push_frame(channel_frame(), 7, 7));
    void'(push_frames(19));
    void'(push_frame(channel_frame(), 22, FRAME_SPACING));
    void'(push_frames(128 - 30 + 4));
    wait_blocks(3);
    wait_quiet(2000.0);
    check_block_reg(2, 2, 0);
    check_reg(REG_STATUS, ST_SHORT);
    command(CMD_CLEAR);
    check_reg(REG_STATUS, 0);
    check_drops();
    queue_meet_trials();
  endtask

  // A block that completes in the cycle in which the sequencer takes the
  // head of the queue must join with its own history flag. Each trial
  // holds the block in process at the host with one block waiting, and
  // gives a block without history (after a capture reset) its last frame
  // as the held block ends. The second queue entry holds a block with
  // history, so a flag taken from it shows in the words.
  //
  // The meeting time comes from two block headers, one after the release
  // of the hold and one after a last frame on an idle chip. Each is known
  // to a host_clk period only, so the trials step the frame by one core
  // cycle over that period and one cycle more on either side, each at the
  // same phase of core_clk. Late trials come first, because an early
  // frame overwrites the second entry.
  task automatic queue_meet_trials();
    realtime released, finish, start;
    real     idle_start, held_end, offset;
    int      first, tag;
    int      side   = int'($ceil(host_period / core_period)) + 1;
    int      trials = 2 * side + 1;
    write_reg(REG_CTRL, ctrl_value(1, 1));
    post_write(REG_CMD, CMD_CAPTURE);
    close_epoch();
    wait_sent();
    #(2000.0);
    declare_epoch(frames.size(), EPOCH_CAPTURE_RESET);
    tag = tag_next & 255;

    // start on an idle chip, then held from its header
    first = push_frames(127);
    wait_frame_finished(first + 126);
    start = frame_slot($realtime + 1000.0, 0.0);
    placed_frame(start, finish);
    wait_header(tag, 1);
    host.tx_hold = 1'b1;
    idle_start = header_time - finish;

    // two more blocks with history, the second in the queue's second entry
    first = push_frames(2 * 128);
    wait_frame_finished(first + 2 * 128 - 1);
    #(5000.0);
    release_hold(released);
    tag = (tag + 1) & 255;
    wait_header(tag, 1);
    host.tx_hold = 1'b1;
    held_end = header_time - released;
    offset   = held_end - idle_start + core_period;
    $display("queue meeting expected %0.1f ns after the release (idle start %0.1f ns, held end %0.1f ns)",
             offset, idle_start, held_end);

    // A late frame waits for the free cycle of the sweep that the take
    // starts, so each capture reset waits two symbols for the block before.
    for (int trial = 0; trial < trials; trial++) begin
      wait_core(600);
      post_write(REG_CMD, CMD_CAPTURE);
      close_epoch();
      wait_sent();
      #(2000.0);
      declare_epoch(frames.size(), EPOCH_CAPTURE_RESET);
      first = push_frames(127);
      wait_frame_finished(first + 126);
      release_then_frame(offset + (side - trial) * core_period, released, finish);
      $display("queue meeting trial %0d: last frame %0.1f ns after the release", trial, finish - released);
      tag = (tag + 1) & 255;
      wait_header(tag, 1);
      host.tx_hold = 1'b1;
    end

    host.tx_hold = 1'b0;
    wait_blocks(blocks_done + 2);
    wait_quiet(2000.0);
    check_block_reg(tag + 1, 1, 0);
    check_reg(REG_STATUS, 0);
    check_drops();
  endtask

  // --------------------------------------------------------------------
  // Datapath reset
  // --------------------------------------------------------------------

  task automatic test_datapath_reset();
    int first;
    realtime reset_time;
    startup(-1);
    configure_signal();
    write_reg(REG_INIT0_RE, 'h0600);
    write_reg(REG_INIT0_IM, 'h0100);
    write_reg(REG_INIT1_RE, 'h0700);
    write_reg(REG_INIT1_IM, 'hFF80);
    write_reg(REG_DELTA, 'h0340);
    write_reg(REG_LLR_GAIN, 'h1800);
    write_reg(REG_CTRL, ctrl_value(3, 3));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(3 * 128 + 10);

    // pass 2 of tag 0, with tag 1 queued
    wait_header(0, 2);
    wait (groups.size() >= 2);
    #(20000.0);
    truncation_allowed = 1'b1;
    post_write(REG_CMD, CMD_DATAPATH);
    post_write(REG_MU, 'h0C00);
    wait_sent();
    reset_time = $realtime;
    wait_quiet(20000.0);
    host.deliver(FLUSH);
    while (host.received.num() != 0)
      #(10.0);
    #(100.0);
    truncation_allowed = 1'b0;
    model.datapath_reset();
    groups[block_group].ended    = 1'b1;
    groups[block_group].end_low  = reset_time - 200.0;
    groups[block_group].end_high = reset_time + END_MARGIN_NS;
    groups[1].outcome = OUTCOME_ABANDONED;
    block_active = 1'b0;
    check_reg(REG_MU, 'h0C00);
    check_reg(REG_STATUS, 0, ST_BUSY);
    check_reg(REG_BLOCK, 0, 'h1800);

    // tag 2 with initial taps and the history of tag 1
    write_reg(REG_CTRL, ctrl_value(3, 1));
    wait_blocks(1);
    sample.flush();
    wait_quiet(2000.0);
    check_block_reg(2, 1, 0);
    check_reg(REG_STATUS, 0);
    check_drops();
  endtask

  // --------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------

  // BIST start with a STATUS read packet right behind it, bytes back to
  // back: the start is decided before the read is taken
  task automatic bist_start_status(output int status);
    post_write(REG_CMD, CMD_BIST);
    read_reg(REG_STATUS, status);
    if ((status & (ST_BISTRUN | ST_BISTDONE | ST_BISTREF)) == 0)
      fail($sformatf("STATUS %04h in the packet after a BIST start shows neither BISTRUN, BISTDONE nor BISTREF",
                     status));
  endtask

  // bist_done rises this many core cycles, or one more, after the rising
  // edge of host_clk that takes the last byte of the command
  localparam int BIST_LATENCY = 5142;

  longint command_byte   = 0;
  longint command_cycles = 0;

  // the host BFM counts a byte on the falling edge after it moved
  always @(negedge host_clk)
    if (command_byte > 0) begin
      #(0.1);
      if (host.bytes_sent >= command_byte) begin
        command_cycles = host_rise_cycles;
        command_byte   = 0;
      end
    end

  int bist_sessions = 0;

  function automatic string macro_name(input int index);
    if (index < arosa_pkg::SAMPLE_BANKS)
      return $sformatf("sample bank %0d", index);
    if (index < arosa_pkg::LLR_INDEX)
      return $sformatf("tap bank of lane %0d", index - arosa_pkg::SAMPLE_BANKS);
    return "LLR bank";
  endfunction

  // A BIST from idle. With failing at 0 or above, macro failing holds a
  // stuck cell and must be the one reported.
  task automatic run_bist(input int failing = -1);
    longint latency;
    int     status, result;
    close_epoch();
    bist_sessions++;
    command_byte = host.bytes_sent + host.send_queue.size() + 4;
    bist_start_status(status);
    if ((status & (ST_BISTRUN | ST_BISTDONE)) != ST_BISTRUN)
      fail($sformatf("STATUS %04h in the packet after a BIST start from idle", status));
    if (bist_done !== 1'b0)
      fail("bist_done high while the BIST runs");
    fork
      wait (bist_done === 1'b1);
      begin
        wait_core(20000);
        fail("bist_done did not rise");
      end
    join_any
    disable fork;
    latency = core_cycles - command_cycles;
    $display("FIGURE bist_cycles %0d", latency);
    if (latency < BIST_LATENCY || latency > BIST_LATENCY + 1)
      fail($sformatf("bist_done rose %0d core cycles after the command, expected %0d or %0d",
                     latency, BIST_LATENCY, BIST_LATENCY + 1));
    @(negedge core_clk);
    if (failing < 0) begin
      if (bist_fail !== 1'b0 || bist_bank !== 3'd0)
        fail($sformatf("bist_fail %b bist_bank %0d on a good chip", bist_fail, bist_bank));
      model.datapath_reset();
      check_reg(REG_STATUS, ST_BISTDONE);
      check_reg(REG_BIST, 0);
      return;
    end

    if (bist_fail !== 1'b1 || bist_bank !== 3'(failing))
      fail($sformatf("bist_fail %b bist_bank %0d with a stuck cell in the %s, expected 1 and %0d",
                     bist_fail, bist_bank, macro_name(failing), failing));
    model.datapath_reset();
    read_reg(REG_STATUS, status);
    if (status != (ST_BISTDONE | ST_BISTFAIL))
      fail($sformatf("STATUS %04h with a stuck cell in the %s, expected %04h",
                     status, macro_name(failing), ST_BISTDONE | ST_BISTFAIL));
    read_reg(REG_BIST, result);
    if (result != ((failing << 8) | (1 << failing)))
      fail($sformatf("BIST %04h with a stuck cell in the %s, expected %04h",
                     result, macro_name(failing), (failing << 8) | (1 << failing)));
  endtask

  // The memory models hold a stuck cell in one macro per BIST session
  // from session +stuck_walk on, in this order: the sample banks, the LLR
  // bank, then the tap banks by lane.
  function automatic int walk_index(input int place);
    if (place < arosa_pkg::SAMPLE_BANKS)
      return place;
    if (place == arosa_pkg::SAMPLE_BANKS)
      return arosa_pkg::LLR_INDEX;
    return place - 1;
  endfunction

  task automatic bist_walk();
    int first, tag;
    if (!$value$plusargs("stuck_walk=%d", first))
      fail("no +stuck_walk for the stuck cell walk of the memory models");
    if (first != bist_sessions + 1)
      fail($sformatf("+stuck_walk=%0d, but the walk starts at BIST session %0d", first, bist_sessions + 1));

    for (int place = 0; place < arosa_pkg::MACROS; place++) begin
      run_bist(walk_index(place));

      // rst_n clears a failing result
      if (place == 0) begin
        chip_reset(RESET_MIN_NS);
        wait_ready();
        if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_bank !== 3'd0)
          fail($sformatf("BIST pins %b %b %0d after rst_n behind a failing BIST", bist_done, bist_fail, bist_bank));
        check_reg(REG_BIST, 0);
        check_reg(REG_STATUS, 0);
      end
    end

    // first block after a failing BIST, without history
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 1));
    #(1000.0);
    declare_epoch(frames.size(), EPOCH_BIST);
    tag = tag_next & 255;
    void'(push_frames(128));
    wait_blocks(blocks_done + 1);
    wait_quiet(2000.0);
    check_block_reg(tag, 1, 0);
    check_reg(REG_STATUS, ST_BISTDONE | ST_BISTFAIL);

    // a passing BIST clears the result
    run_bist();
  endtask

  task automatic test_bist();
    int status, first;
    startup(-1);
    configure_signal();
    write_reg(REG_LLR_GAIN, 'h5000);
    write_reg(REG_MU, 'h2800);
    write_reg(REG_CTRL, ctrl_value(3, 1));
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_bank !== 3'd0)
      fail("BIST pins after rst_n");
    check_reg(REG_BIST, 0);

    // from idle, with capture running
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(34);
    wait_frame_finished(first + 30);
    run_bist();
    wait_frame_finished(first + 33);

    // first block after the BIST, and a BIST start during it
    #(1000.0);
    declare_epoch(frames.size(), EPOCH_BIST);
    first = push_frames(128 + 20);
    wait_header(0, 1);
    wait_core(8000);
    bist_start_status(status);
    if ((status & (ST_BISTREF | ST_BISTRUN | ST_BISTDONE)) != (ST_BISTREF | ST_BISTDONE))
      fail($sformatf("STATUS %04h in the packet after a BIST start in mid-block", status));
    if (bist_done !== 1'b1)
      fail("bist_done fell on a refused BIST start");
    wait_blocks(1);
    wait_quiet(2000.0);
    command(CMD_CLEAR);

    // again from idle: the next block has no history
    sample.flush();
    wait_frame_finished(frames.size() - 1);
    run_bist();
    #(1000.0);
    declare_epoch(frames.size(), EPOCH_BIST);
    void'(push_frames(128));
    wait_blocks(2);
    wait_quiet(2000.0);
    check_block_reg(1, 1, 0);
    check_reg(REG_STATUS, ST_BISTDONE);

    // rst_n clears the pins
    chip_reset(RESET_MIN_NS);
    wait_ready();
    if (bist_done !== 1'b0)
      fail("bist_done high after rst_n");
    check_reg(REG_BIST, 0);
    check_reg(REG_STATUS, 0);

    bist_walk();
  endtask

  // --------------------------------------------------------------------
  // Host packets and flow control
  // --------------------------------------------------------------------

  // A pass after the first opens its packet only once every word of its
  // a priori packet is written. Register reads that the host queues ahead
  // of that packet are answered first, in order. A link that stops taking
  // bytes holds every later check, so a miss ends the run.
  localparam real LINK_LIMIT_NS = 50000.0;

  task automatic reads_ahead_of_apriori(input int tag, input int addresses[$]);
    int      la_i[128][2], la_q[128][2];
    int      passes = passes_done;
    int      total  = 2 * addresses.size() + 3 + 2 * 256;
    longint  base;
    realtime deadline;

    wait_header(tag, 1);
    wait (passes_done > passes);
    #(1000.0);
    base = host.bytes_sent;
    foreach (addresses[i])
      send_bytes('{HDR_READ, addresses[i]});
    random_apriori(la_i, la_q);
    send_apriori(tag, 2, la_i, la_q, 1'b1, 3);

    deadline = $realtime + LINK_LIMIT_NS;
    while (host.send_queue.size() > 0 || replies.size() < addresses.size()) begin
      if ($realtime > deadline) begin
        fail({$sformatf("%0d of %0d host bytes taken and %0d of %0d read replies in %0.0f ns, ",
                        host.bytes_sent - base, total, replies.size(), addresses.size(), LINK_LIMIT_NS),
              $sformatf("with the reads ahead of the a priori packet of tag %0d pass 2 (last header tag %0d pass %0d)",
                        tag, block_tag, block_pass)});
        $finish;
      end
      @(negedge host_clk);
    end

    foreach (addresses[i]) begin
      int data;
      bit good;
      read_reply(addresses[i], data);
      case (addresses[i])
        REG_STATUS: good = (data == ST_BUSY);
        REG_BLOCK:  good = ((data & 'h1FFF) == ((1 << 8) | tag)) || ((data & 'h1FFF) == ((2 << 8) | tag));
        default:    good = (data == reset_value(addresses[i]));
      endcase
      if (!good)
        fail($sformatf("register %02h reads %04h while tag %0d waits for its a priori packet of pass 2",
                       addresses[i], data, tag));
    end
  endtask

  task automatic wait_block_end(input int done);
    realtime deadline = $realtime + 2.0 * PASS_LIMIT * core_period;
    while (blocks_done == done) begin
      if ($realtime > deadline) begin
        fail($sformatf("tag %0d pass %0d has not ended %0d core cycles after its a priori words were sent",
                       block_tag, block_pass, 2 * PASS_LIMIT));
        $finish;
      end
      #(1000.0);
    end
  endtask

  // With no stream enabled every extrinsic packet ends with its header,
  // so a read reply is due as soon as the read is taken. The bound covers
  // a few hundred core cycles and the crossings both ways.
  localparam int REPLY_CORE_CYCLES = 400;
  localparam int REPLY_HOST_CYCLES = 16;

  task automatic bounded_read(input int address, output int data);
    realtime sent, limit;
    send_bytes('{HDR_READ, address});
    wait_sent();
    sent  = $realtime;
    limit = REPLY_CORE_CYCLES * core_period + REPLY_HOST_CYCLES * host_period;
    while (replies.size() == 0) begin
      if ($realtime - sent > limit) begin
        fail($sformatf("no reply %0.0f ns after a read of %02h behind tag %0d pass %0d, a packet without words",
                       limit, address, block_tag, block_pass));
        $finish;
      end
      @(negedge host_clk);
    end
    read_reply(address, data);
  endtask

  task automatic reads_after_empty_packets(input int passes);
    int tag, status, data;
    write_reg(REG_CTRL, ctrl_value(0, passes));
    tag = tag_next & 255;
    wait_header(tag, passes);
    bounded_read(REG_STATUS, status);
    if ((status & ~ST_BUSY) != 0)
      fail($sformatf("STATUS %04h after tag %0d pass %0d, a packet without words", status, tag, passes));
    bounded_read(REG_BLOCK, data);
    if ((data & 'h1FFF) != ((passes << 8) | tag))
      fail($sformatf("BLOCK %04h after tag %0d pass %0d, a packet without words", data, tag, passes));
  endtask

  task automatic test_packets();
    int la_i[128][2], la_q[128][2];
    int status, bist_status, first, tag, done, bad[$];
    longint stalls;
    startup(-1);

    // headers and addresses that are not valid
    bad = '{'h00, 'h55, 'hFF, HDR_REPLY, HDR_EXTRINSIC};
    foreach (bad[i]) begin
      send_bytes('{bad[i]});
      check_reg(REG_ID, CHIP_ID);
      check_reg(REG_STATUS, ST_PKTERR);
      command(CMD_CLEAR);
      check_reg(REG_STATUS, 0);
    end
    bad = '{REG_ID, REG_STATUS, REG_BLOCK, REG_BIST, REG_DROPS, 'h07, 'h14, 'h80, 'hFF};
    foreach (bad[i]) begin
      post_write(bad[i], 'h5A5A);
      shadow[bad[i]] = reset_value(bad[i]);
      check_reg(REG_STATUS, ST_PKTERR);
      check_reg(bad[i], reset_value(bad[i]) | (bad[i] == REG_STATUS ? ST_PKTERR : 0));
      command(CMD_CLEAR);
    end
    check_reg(REG_STATUS, 0);

    // tag 0: both streams, three passes, host under manual control
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 3));
    decode_policy = DECODE_MANUAL;
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(128 + 100);
    wait_header(0, 1);
    random_apriori(la_i, la_q);
    send_apriori(1, 2, la_i, la_q, 1'b0, 3);
    send_apriori(0, 3, la_i, la_q, 1'b0, 3);
    send_apriori(0, 1, la_i, la_q, 1'b0, 3);
    random_apriori(la_i, la_q);
    send_apriori(0, 2, la_i, la_q, 1'b1, 3);
    read_reg(REG_STATUS, status);
    if (status != (ST_BUSY | ST_LLRREJ))
      fail($sformatf("STATUS %04h after rejected a priori packets", status));

    // pass 2: the next a priori packet at once, the host holding
    // host_tx_ready low for long stretches
    wait_header(0, 2);
    stalls = host.rx_stall_cycles;
    random_apriori(la_i, la_q);
    send_apriori(0, 3, la_i, la_q, 1'b1, 3);
    send_apriori(0, 4, la_i, la_q, 1'b0, 3);
    host.tx_hold = 1'b1;
    #(30000.0);
    host.tx_hold = 1'b0;
    #(10000.0);
    host.tx_hold = 1'b1;
    #(50000.0);
    host.tx_hold = 1'b0;
    host.tx_stall_percent = 30;
    wait_header(0, 3);
    if (host.rx_stall_cycles - stalls < 100)
      fail("an a priori packet sent at the start of the previous pass was not held back");
    check_block_either(0, 3, 0, 0, 3, 0);
    wait_blocks(1);
    host.tx_stall_percent = 0;
    check_reg(REG_STATUS, ST_LLRREJ);
    command(CMD_CLEAR);

    // tag 1: stream 1 alone, every a priori packet at the earliest moment
    wait_frame_finished(first + 127 + 90);
    write_reg(REG_CTRL, ctrl_value(2, 3));
    void'(push_frames(40));
    decode_policy = DECODE_EARLY;
    host.rx_gap_percent = 30;

    // A BIST start and a STATUS read wait behind the held packet of
    // pass 3. With one stream the link holds both in its FIFO with the
    // last word, and takes them back to back once pass 2 has read it.
    bist_behind_apriori = 1'b1;
    wait_header(1, 2);
    stalls = host.rx_stall_cycles;
    wait_blocks(2);
    if (host.rx_stall_cycles - stalls < 100)
      fail("an a priori packet sent at the start of the previous pass was not held back");
    host.rx_gap_percent = 0;
    read_reply(REG_STATUS, bist_status);
    wait_quiet(2000.0);
    check_block_reg(1, 3, 0);
    check_reg(REG_STATUS, ST_BISTREF);
    check_drops();

    // tags 2 and 3: pass 2 waits for its a priori packet, with two and
    // then four reads ahead of it
    wait_frame_finished(frames.size() - 1);
    command(CMD_CLEAR);
    decode_policy = DECODE_MANUAL;
    write_reg(REG_CTRL, ctrl_value(3, 2));
    tag = tag_next & 255;
    void'(push_frames(2 * 128 - members.size()));
    done = blocks_done;
    reads_ahead_of_apriori(tag, '{REG_STATUS, REG_BLOCK});
    wait_block_end(done);
    done = blocks_done;
    reads_ahead_of_apriori((tag + 1) & 255, '{REG_STATUS, REG_BLOCK, REG_ID, REG_STATUS});

    // tags 4 and 5 with no stream, one pass and two, captured from here
    void'(push_frames(2 * 128));
    wait_block_end(done);
    reads_after_empty_packets(1);
    reads_after_empty_packets(2);
    wait_quiet(2000.0);
    bounded_read(REG_STATUS, status);
    if (status != 0)
      fail($sformatf("STATUS %04h after the blocks without words", status));

    // judged last, so that the checks above still run on a chip that
    // shows the refusal late
    if ((bist_status & (ST_BISTREF | ST_BISTRUN | ST_BISTDONE)) != ST_BISTREF)
      fail($sformatf("STATUS %04h in the packet after a BIST start in mid-block, taken behind a held a priori packet",
                     bist_status));
  endtask

  // --------------------------------------------------------------------
  // Dropped blocks and capture overrun
  // --------------------------------------------------------------------

  // Overrun at a block boundary. Tag k is captured during the last pass
  // of tag k-1, and its last 23 frames and the first frame of tag k+1
  // come at the full frame rate. The sweep writes one frame a symbol, so
  // tag k loses frames and is dropped. Whether the first frame of tag k+1
  // is lost as well depends on where the write falls in the symbol, which
  // the interface does not fix: the host's tags tell, and tag k+1 is then
  // either dropped or processed from that frame on. The burst is placed
  // against the pass header so that this frame is the third loss that the
  // ring holds at once, behind frames written after the second.
  localparam int  BURST_FRAMES   = 24;
  localparam int  BURST_HEAD     = 70;
  localparam real BURST_DELAY_NS = 2600.0;

  task automatic overrun_at_boundary();
    int  drops, tag, group, done;
    bit  lost;
    read_reg(REG_DROPS, drops);
    command(CMD_CLEAR);
    write_reg(REG_CTRL, ctrl_value(3, 2));
    tag   = tag_next & 255;
    group = groups.size();
    done  = blocks_done;

    // tag k-1 and the head of tag k
    void'(push_frames(128 - members.size() + BURST_HEAD));
    wait_header(tag, 2);

    // rest of tag k, the burst ending with the first frame of tag k+1
    #(BURST_DELAY_NS);
    void'(push_frames(128 - BURST_HEAD - BURST_FRAMES));
    void'(push_frames(BURST_FRAMES, 16));
    void'(push_frames(2 * 128));
    wait (groups.size() > group + 1);
    groups[group + 1].outcome = OUTCOME_OVERRUN;

    // tags k+1 and k+2 in one pass
    wait_blocks(done + 1);
    wait_quiet(2000.0);
    write_reg(REG_CTRL, ctrl_value(3, 1));
    wait_header((tag + 3) & 255, 1);
    lost = !groups[group + 2].started;
    if (lost) begin
      groups[group + 2].outcome = OUTCOME_OVERRUN;
      $display("tag %0d dropped, its first frame lost", (tag + 2) & 255);
    end else begin
      $display("tag %0d processed", (tag + 2) & 255);
    end
    wait_blocks(blocks_done + 1);
    wait_frame_finished(frames.size() - 1);
    wait_quiet(2000.0);
    check_block_reg(tag + 3, 1, 0);
    check_reg(REG_STATUS, ST_DROP | ST_OVERRUN);
    check_reg(REG_DROPS, drops + (lost ? 2 : 1));
    check_drops();
  endtask

  task automatic test_drops();
    int first, status, burst;
    startup(-1);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 1));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(5 * 128);

    // tags 1 and 2 wait while the host stalls tag 0, so tag 3 is dropped
    wait_header(0, 1);
    host.tx_hold = 1'b1;
    wait_frame_finished(first + 3 * 128 + 8);
    host.tx_hold = 1'b0;
    check_block_either(0, 1, 2, 1, 1, 1);
    wait_frame_finished(first + 4 * 128 + 2);
    read_reg(REG_STATUS, status);
    if ((status & (ST_DROP | ST_OVERRUN)) != ST_DROP)
      fail($sformatf("STATUS %04h after a block arrived at a protected slot", status));

    // tag 4 has no history; the frames of tag 5 come too fast
    wait_header(4, 1);
    burst = push_frames(24, 16);
    void'(push_frames(128 - 24 + 24));
    wait (groups.size() >= 6);
    groups[5].outcome = OUTCOME_OVERRUN;
    wait_blocks(4);
    wait_frame_finished(frames.size() - 1);
    wait_quiet(2000.0);
    check_reg(REG_STATUS, ST_DROP | ST_OVERRUN);
    check_block_reg(4, 1, 0);
    check_drops();

    // Tags 6 to 253 are captured with RUN = 0, at the full frame rate,
    // which the capture takes while no block is in process. RUN is set
    // during tag 254.
    write_reg(REG_CTRL, ctrl_value(1, 2, 1'b0));
    void'(push_frames(254 * 128 - frames.size(), 16));
    first = push_frames(60, 16);
    wait_frame_finished(first + 30);
    write_reg(REG_CTRL, ctrl_value(1, 2));

    // tags 255 and 0 wait while the host stalls tag 254, so tag 1 is
    // dropped and the host sees tag 2 after tag 0
    first = push_frames(4 * 128 + 68 + 20) - 60;
    wait_header(254, 1);
    host.tx_hold = 1'b1;
    wait_frame_finished(first + 3 * 128 + 8);
    host.tx_hold = 1'b0;
    check_block_either(254, 1, 2, 255, 1, 1);
    wait_header(0, 2);
    wait_header(2, 2);
    wait_blocks(blocks_done + 1);
    wait_frame_finished(frames.size() - 1);
    wait_quiet(2000.0);
    check_block_reg(2, 2, 0);
    check_reg(REG_STATUS, ST_DROP | ST_OVERRUN);
    check_drops();
    overrun_at_boundary();
  endtask

  // --------------------------------------------------------------------
  // Capture reset with smp_clk stopped
  // --------------------------------------------------------------------

  task automatic test_smp_stall();
    int first, status;
    longint start;
    startup(-1);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 1));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(20);
    wait_frame_finished(first + 19);
    #(500.0);
    smp_running = 1'b0;
    #(500.0);

    // rst_n while smp_clk is stopped: the link still comes up
    chip_reset(RESET_MIN_NS);
    fork
      wait_ready();
      begin
        #(2000.0);
        fail("host_rx_ready stayed low with smp_clk stopped");
      end
    join_any
    disable fork;
    check_reg(REG_ID, CHIP_ID);
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 1));

    // capture reset with smp_clk stopped
    command(CMD_CAPTURE);
    start = core_cycles;
    wait_core(300);
    read_reg(REG_STATUS, status);
    if (core_cycles - start < 1000 && (status & ST_SMPSTALL) != 0)
      fail($sformatf("SMPSTALL set %0d core cycles after the capture reset", core_cycles - start));
    wait_core(1100);
    check_reg(REG_STATUS, ST_SMPSTALL);

    // clock back: capture leaves reset, the next block is tag 0
    smp_running = 1'b1;
    #(2000.0);
    check_reg(REG_STATUS, 0);
    sample.restart();
    declare_epoch(frames.size(), EPOCH_CAPTURE_RESET);
    void'(push_frames(128));
    wait_blocks(1);
    wait_quiet(2000.0);
    check_block_reg(0, 1, 0);
    check_reg(REG_STATUS, 0);
    check_drops();
  endtask

  // --------------------------------------------------------------------
  // Resets of one domain and of several, in mid-traffic
  // --------------------------------------------------------------------

  // Ends the packet that a datapath reset cut, once the link is quiet,
  // and abandons the block in process and the queue.
  task automatic settle_datapath_reset(input realtime reset_time);
    wait_quiet(3000.0);
    host.deliver(FLUSH);
    while (host.received.num() != 0)
      #(10.0);
    #(100.0);
    truncation_allowed = 1'b0;
    model.datapath_reset();
    if (block_active) begin
      groups[block_group].ended    = 1'b1;
      groups[block_group].end_low  = reset_time - 200.0;
      groups[block_group].end_high = reset_time + END_MARGIN_NS;
    end
    foreach (groups[g])
      if (groups[g].era == era && !groups[g].started && groups[g].outcome == OUTCOME_UNKNOWN
          && groups[g].complete_time < reset_time)
        groups[g].outcome = OUTCOME_ABANDONED;
    block_active = 1'b0;
  endtask

  // Datapath reset, alone or with the capture reset, with a register
  // write right behind it
  task automatic datapath_reset_in_block(input int bits);
    realtime reset_time;
    int      cut, mu;
    truncation_allowed = 1'b1;
    cut = sample.last_started;
    mu  = random_range('h0800, 'h2000);
    post_write(REG_CMD, bits);
    send_bytes('{HDR_WRITE, REG_MU, mu >> 8, mu & 255});
    if ((bits & CMD_CAPTURE) != 0) begin
      close_epoch();
      declare_epoch(cut + 1, EPOCH_CAPTURE_RESET);
    end
    wait_sent();
    reset_time = $realtime;
    settle_datapath_reset(reset_time);
    shadow[REG_MU] = mu;
    check_reg(REG_MU, mu);
    check_reg(REG_STATUS, 0, 'h00FF);
    check_reg(REG_BLOCK, 0, 'h1800);
  endtask

  // Cuts the block in process with a datapath reset once CUT_WORDS words
  // have come. The command's last byte moves step core cycles into a
  // window that opens six host_clk periods before the first byte of the
  // next word is due, so that the steps of a sweep meet each cycle in
  // which that word crosses to the host.
  localparam int CUT_WORDS = 16;

  task automatic cut_block(input int step);
    realtime last, due, moved, launch;
    real     word_period;
    wait (packet_words >= CUT_WORDS);
    last        = packet_word_time[CUT_WORDS - 1];
    word_period = (last - packet_word_time[CUT_WORDS / 2 - 1]) / real'(CUT_WORDS / 2);
    due         = last + word_period - host_period;
    moved       = due - 6.0 * host_period + step * core_period;
    launch      = host_fall + host_period * $floor((moved - 3.5 * host_period - host_fall) / host_period + 0.5);
    if (launch - 2.0 < $realtime || host.send_queue.size() > 0)
      fail("datapath reset before the next word cannot be placed");
    #(launch - 2.0 - $realtime);
    truncation_allowed = 1'b1;
    post_write(REG_CMD, CMD_DATAPATH);
    wait_sent();
    settle_datapath_reset($realtime);
  endtask

  // Capture reset over the crossing of a frame F, alone and, in every third
  // trial, together with a datapath reset that cuts the block in process.
  // The last byte of the command moves at smp_clk steps over the last words
  // of F, in each core cycle from ten cycles before the sample side can
  // write F into the capture FIFO to eight after, and then in each smp_clk
  // cycle in which the reset can still meet the next frame. The block after
  // each reset is held against the model for its first words and then cut,
  // except the last, which runs to its end.
  localparam real PLACE_LIMIT_NS = 0.5;

  task automatic capture_sweep(output int tag);
    real     positions[$];
    bit      lates[$];
    int      cuts      = 0;
    int      cut_steps = int'($ceil(7.0 * host_period / core_period));
    int      count, frame;
    realtime finish, reset_time;
    real     phase;

    for (int k = -1; k <= 1; k++) begin
      positions.push_back(k * smp_period);
      lates.push_back(1'b0);
    end
    for (int i = -10; i < 8; i++) begin
      positions.push_back(2.0 * smp_period + i * core_period);
      lates.push_back(1'b0);
    end
    for (int d = 9; d >= 1; d--) begin
      positions.push_back((33 - d) * smp_period);
      lates.push_back(1'b1);
    end

    foreach (positions[trial]) begin
      bit together = (trial % 3 == 2);

      // the block of the last trial, cut after its first words unless this
      // command cuts it
      if (trial > 0) begin
        wait (groups.size() > count);
        tag = groups[count].tag & 255;
        wait_header(tag, 1);
        if (!together)
          cut_block(cuts++ % cut_steps);
      end

      // A frame of the block being captured, then F, placed so that the
      // command moves half a core cycle after a rising edge of core_clk.
      frame = push_frames(1);
      wait_frame_started(frame);
      frame++;
      phase = 0.5 * core_period - positions[trial];
      phase -= core_period * $floor(phase / core_period);
      truncation_allowed = together;
      placed_command(together ? (CMD_CAPTURE | CMD_DATAPATH) : CMD_CAPTURE, positions[trial], phase,
                     PLACE_LIMIT_NS, 129, finish);
      reset_time = $realtime;
      close_epoch();
      declare_epoch(frame + 1, EPOCH_CAPTURE_RESET, lates[trial]);
      count = groups.size();
      if (together)
        settle_datapath_reset(reset_time);
    end

    wait (groups.size() > count);
    tag = groups[count].tag & 255;
  endtask

  // Each trial starts from a random state, and rst_n lands offset ns
  // after the last byte of a datapath reset's command has moved.
  task automatic chip_reset_behind_datapath_reset(input real offset);
    scramble();
    @(posedge host_free);
    post_write(REG_CMD, CMD_DATAPATH);
    #(4.0 * host_period + offset);
    chip_reset(RESET_MIN_NS);
    wait_ready();
    check_reg(REG_STATUS, 0);
    check_reg(REG_BLOCK, 0);
    check_reg(REG_CTRL, reset_value(REG_CTRL));
    check_scrambled();
  endtask

  // Test mode: every domain takes rst_n straight and the soft resets are
  // masked. host_tx_data carries scan outputs, so only the bytes of the
  // link are counted.
  // swaps the clock sources while every clock is low, so that no pin
  // sees an edge from the swap itself
  task automatic swap_clocks(input bit test);
    while (core_clk || smp_free || host_free)
      #(0.1);
    test_clocking = test;
  endtask

  task automatic enter_test_mode();
    #(1.3);
    rst_n = 1'b0;
    bench_reset_state();
    #(20.0);
    test_mode = 1'b1;
    #(20.0);
    swap_clocks(1'b1);
    host.scan_outputs = 1'b1;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_ready();
  endtask

  task automatic leave_test_mode();
    #(1.3);
    rst_n = 1'b0;
    bench_reset_state();
    #(20.0);
    swap_clocks(1'b0);
    host.scan_outputs = 1'b0;
    #(20.0);
    test_mode = 1'b0;
    sample.restart();
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    wait_ready();
  endtask

  // waits until count bytes have come since base, and for a quiet link
  task automatic count_bytes(input longint base, input int count, input real limit_ns, output longint seen);
    realtime deadline = $realtime + limit_ns;
    while (host.bytes_received - base < count && $realtime < deadline)
      #(1000.0);
    #(20000.0);
    seen = host.bytes_received - base;
  endtask

  task automatic test_resets();
    int     first, tag, passes, trials;
    longint base, seen;
    string  misses;
    startup(-1);
    configure_signal();
    write_reg(REG_INIT0_RE, 'h0680);
    write_reg(REG_INIT0_IM, 'hFF40);
    write_reg(REG_LLR_GAIN, 'h1400);
    write_reg(REG_CTRL, ctrl_value(1, 2));
    declare_epoch(frames.size(), EPOCH_CHIP_RESET);
    first = push_frames(6 * 128);

    // Datapath reset at a random symbol of pass 1, at a random symbol of
    // pass 2, at the end of pass 1, and together with a capture reset.
    // The next block uses the initial taps.
    wait_header(0, 1);
    #(1000.0 * random_range(5, 150));
    datapath_reset_in_block(CMD_DATAPATH);

    wait_header(1, 2);
    #(1000.0 * random_range(5, 150));
    datapath_reset_in_block(CMD_DATAPATH);

    wait_header(2, 1);
    passes = passes_done;
    wait (passes_done > passes);
    datapath_reset_in_block(CMD_DATAPATH);

    wait_header(3, 1);
    #(1000.0 * random_range(5, 150));
    datapath_reset_in_block(CMD_DATAPATH | CMD_CAPTURE);

    // capture reset over a frame crossing, each block after it against the
    // model
    sample.flush();
    wait_frame_finished(sample.last_started);
    capture_sweep(tag);
    wait_header(tag, 1);
    sample.flush();
    wait_blocks(blocks_done + 1);
    wait_frame_finished(sample.last_started);
    wait_quiet(2000.0);
    check_block_reg(tag, 2, 0);
    check_reg(REG_STATUS, 0, 'hEFFF);
    check_drops();

    // rst_n in each core cycle of a datapath reset, from the last byte of
    // its command through the crossing and its four cycles
    trials = int'($ceil(2.0 * host_period / core_period)) + 12;
    for (int trial = 0; trial < trials; trial++)
      chip_reset_behind_datapath_reset(trial * core_period + 0.5);

    // rst_n in mid-BIST, then a whole BIST
    command(CMD_BIST);
    wait_core(random_range(500, 4500));
    chip_reset(RESET_MIN_NS);
    wait_ready();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || bist_bank !== 3'd0)
      fail($sformatf("BIST pins %b %b %0d after rst_n in mid-BIST", bist_done, bist_fail, bist_bank));
    check_reg(REG_STATUS, 0);
    check_reg(REG_BIST, 0);
    run_bist();

    // rst_n of exactly the minimum length in pass 1, the first block
    // after it against the model
    configure_signal();
    write_reg(REG_CTRL, ctrl_value(3, 1));
    declare_epoch(frames.size(), EPOCH_BIST);
    void'(push_frames(128 + 60));
    wait_header(0, 1);
    #(1000.0 * random_range(20, 200));
    sample.flush();
    aligned_reset(ctrl_value(3, 1), 128 + 8);
    configure_signal();
    wait_blocks(blocks_done + 1);
    wait_quiet(2000.0);
    check_block_reg(0, 1, 0);
    check_reg(REG_STATUS, 0);

    // Test mode. The BIST still reports on its pins, and neither soft
    // reset may cut a block: its packet keeps all 3 + 2W bytes.
    misses = "";
    enter_test_mode();
    write_reg(REG_CTRL, ctrl_value(1, 1));
    base = host.bytes_received;
    first = push_frames(128);
    wait_frame_finished(first + 127);
    #(50000.0);
    command(CMD_DATAPATH);
    count_bytes(base, 3 + 256, 300000.0, seen);
    if (seen != 3 + 256)
      misses = {misses, $sformatf("\n  %0d bytes of an extrinsic packet after a datapath reset in test mode, expected %0d",
                                  seen, 3 + 256)};

    base  = host.bytes_received;
    first = push_frames(128);
    wait_frame_finished(first + 60);
    command(CMD_CAPTURE);
    count_bytes(base, 3 + 256, 300000.0, seen);
    if (seen != 3 + 256)
      misses = {misses, $sformatf("\n  %0d bytes of an extrinsic packet after a capture reset in test mode, expected %0d",
                                  seen, 3 + 256)};

    // the BIST pins report in test mode
    command(CMD_BIST);
    fork
      wait (bist_done === 1'b1);
      wait_core(20000);
    join_any
    disable fork;
    @(negedge core_clk);
    if (bist_done !== 1'b1 || bist_fail !== 1'b0 || bist_bank !== 3'd0)
      misses = {misses, $sformatf("\n  BIST pins %b %b %0d after a BIST in test mode", bist_done, bist_fail, bist_bank)};

    leave_test_mode();
    check_reset_values();
    if (misses != "")
      fail({"soft resets in test mode:", misses});
  endtask

  // ====================================================================
  // Run selection
  // ====================================================================

  real watchdog_us = 6000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    random_state = 'h9e37_79b9 ^ (seed * 'h85eb_ca6b);
    host.random_state   = 'h1234_5678 ^ (seed * 'h27d4_eb2f);
    sample.random_state = 'h0bad_cafe ^ (seed * 'h1656_67b1);
    host.core_period_ns = core_period;
    for (int s = 0; s < 2; s++)
      for (int d = 0; d < 8; d++) begin
        symbol_re[s][d] = 1;
        symbol_im[s][d] = 1;
      end
    channel_setup();
    shadow_reset();
    model = new();
    $display("test %s seed %0d", test_name, seed);

    // the tag wrap captures 256 blocks
    if (test_name == "drops")
      watchdog_us = 60000.0;
    if (test_name == "resets" || test_name == "capture_reset")
      watchdog_us = 15000.0;

    case (test_name)
      "workload":        test_workload();
      "partial":         test_partial();
      "idle":            test_idle();
      "chip_reset":      test_chip_reset();
      "reset_sweep":     test_reset_sweep();
      "capture_reset":   test_capture_reset();
      "datapath_reset":  test_datapath_reset();
      "bist":            test_bist();
      "packets":         test_packets();
      "drops":           test_drops();
      "smp_stall":       test_smp_stall();
      "resets":          test_resets();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail({$sformatf("watchdog expired after %0.0f us (frames %0d, blocks %0d, passes %0d, ",
                    watchdog_us, sample.finished, groups.size(), passes_done),
          $sformatf("bytes %0d in %0d out, %0d waiting, tag %0d pass %0d)",
                    host.bytes_sent, host.bytes_received, host.send_queue.size(), block_tag, block_pass)});
  end

endmodule
