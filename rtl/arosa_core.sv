// ----------------------------------------------------------------------
// arosa_core.sv
// Equalizer core inside the pad ring
// ----------------------------------------------------------------------

module arosa_core
  import arosa_pkg::*;
(
  // clocks, reset and test
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,

  // memory BIST status
  output logic        bist_done,
  output logic        bist_fail,
  output logic [2:0]  bist_bank,

  // sample port
  input  logic        smp_clk,
  input  logic        smp_frame,
  input  logic [11:0] smp_data,

  // host link
  input  logic        host_clk,
  input  logic [7:0]  host_rx_data,
  input  logic        host_rx_valid,
  output logic        host_rx_ready,
  output logic [7:0]  host_tx_data,
  output logic        host_tx_valid,
  input  logic        host_tx_ready
);

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  logic             clk_core;
  logic             clk_smp;
  logic             clk_host;
  logic [LANES-1:0] clk_lane;
  logic             clk_map;
  logic             clk_bist;
  logic             clk_link;
  logic             clk_register;
  logic             clk_sequencer;
  logic             clk_capture;
  logic             clk_llr;
  logic [3:0]       clk_read;
  logic             rst_core_n;
  logic             rst_dp_n;
  logic             rst_smp_n;
  logic             rst_host_n;

  logic [LANES-1:0] lane_clk_en;
  logic             map_clk_en;
  logic             bist_clk_en;
  logic             dp_rst_req;
  logic             cap_rst_req;
  logic             bist_busy;
  logic             link_wake;
  logic             register_wake;
  logic             sequencer_wake;
  logic             capture_wake;
  logic             llr_wake;
  logic             config_write;
  logic             bist_decided;
  logic [3:0]       bank_ren;

  logic [7:0]       tx_data;
  logic [7:0]       scan_out;
  logic             unused_scan;

  // Scan chains are stitched into the netlist after placement. They start
  // at scan_in and end on the scan output muxes, tied low until then.
  assign scan_out    = '0;
  assign unused_scan = ^{scan_en, scan_in};

  arosa_clocking u_clocking (
    .core_clk          (core_clk),
    .smp_clk           (smp_clk),
    .host_clk          (host_clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .clk_core          (clk_core),
    .clk_smp           (clk_smp),
    .clk_host          (clk_host),
    .clk_lane          (clk_lane),
    .clk_map           (clk_map),
    .clk_bist          (clk_bist),
    .clk_link          (clk_link),
    .clk_register      (clk_register),
    .clk_sequencer     (clk_sequencer),
    .clk_capture       (clk_capture),
    .clk_llr           (clk_llr),
    .clk_read          (clk_read),
    .rst_core_n        (rst_core_n),
    .rst_dp_n          (rst_dp_n),
    .rst_smp_n         (rst_smp_n),
    .rst_host_n        (rst_host_n),
    .lane_clk_en       (lane_clk_en),
    .map_clk_en        (map_clk_en),
    .bist_clk_en       (bist_clk_en),
    .bist_active       (bist_busy),
    .link_wake         (link_wake),
    .register_wake     (register_wake),
    .sequencer_wake    (sequencer_wake),
    .capture_wake      (capture_wake),
    .llr_wake          (llr_wake),
    .read_wake         (bank_ren),
    .dp_rst_req        (dp_rst_req),
    .cap_rst_req       (cap_rst_req),
    .tx_data           (tx_data),
    .scan_out          (scan_out),
    .host_tx_data_core (host_tx_data)
  );

  // ====================================================================
  // Configuration and status
  // ====================================================================

  logic               ctrl_run;
  logic [1:0]         stream_en;
  logic [1:0]         passes;
  logic [15:0]        mu;
  logic [15:0]        delta;
  logic [5:0]         gamma;
  logic [15:0]        llr_gain;
  logic signed [15:0] cancel0_re;
  logic signed [15:0] cancel0_im;
  logic signed [15:0] cancel1_re;
  logic signed [15:0] cancel1_im;
  logic signed [15:0] init0_re;
  logic signed [15:0] init0_im;
  logic signed [15:0] init1_re;
  logic signed [15:0] init1_im;
  logic               cmd_cap_rst;
  logic               cmd_dp_rst;
  logic               cmd_bist_start;

  logic               busy;
  logic [1:0]         queued;
  logic [7:0]         block_tag;
  logic [2:0]         block_pass;
  logic [15:0]        drops;
  logic               ev_drop;
  logic               ev_bistref;
  logic               smp_stall;
  logic               frame_short;
  logic               frame_lost;

  // ====================================================================
  // Sample capture
  // ====================================================================

  logic         frame_valid;
  logic [191:0] frame_data;
  logic         frame_pop;
  logic         cap_rst_done;

  arosa_capture u_capture (
    .test_mode    (test_mode),
    .clk_smp      (clk_smp),
    .rst_smp_n    (rst_smp_n),
    .smp_frame    (smp_frame),
    .smp_data     (smp_data),
    .clk_core     (clk_core),
    .clk_capture  (clk_capture),
    .rst_core_n   (rst_core_n),
    .wake         (capture_wake),
    .cap_rst_req  (cap_rst_req),
    .cap_rst_done (cap_rst_done),
    .smp_stall    (smp_stall),
    .frame_valid  (frame_valid),
    .frame_data   (frame_data),
    .frame_pop    (frame_pop),
    .frame_lost   (frame_lost),
    .frame_short  (frame_short)
  );

  // ====================================================================
  // Sequencer
  // ====================================================================

  logic [3:0]            bank_wen;
  logic [35:0]           bank_addr;
  logic [191:0]          bank_din;
  logic [191:0]          bank_dout;

  logic [LANES-1:0]      lane_smp_load;
  logic [LANES*48-1:0]   lane_smp_word;
  logic [LANES-1:0]      tap_valid;
  logic [LANES-1:0]      tap_stream;
  logic [LANES-1:0]      tap_half;
  logic [LANES-1:0]      tap_k0;
  logic [LANES-1:0]      tap_first;
  logic [LANES-1:0]      tap_last;
  logic [LANES-1:0]      tap_update;
  logic [LANES-1:0]      tap_init;
  logic [LANES-1:0]      tap_energy;
  logic [LANES*8-1:0]    tap_addr;

  logic                  pass_start;
  logic                  first_pass;
  logic                  la_req;
  logic                  la_stream;
  logic [6:0]            la_symbol;
  logic [1:0]            u_done;
  logic                  le_valid;

  logic [7:0]            cur_tag;
  logic [2:0]            cur_pass;
  logic [2:0]            llr_last_pass;
  logic [7:0]            llr_read_limit;
  logic [2:0]            apri_pass;
  logic [7:0]            apri_symbols;
  logic                  tx_hdr_valid;
  logic [7:0]            tx_hdr_tag;
  logic [2:0]            tx_hdr_pass;
  logic [8:0]            tx_words;
  logic                  tx_abort;
  logic                  le_ready;

  logic                  bist_start;
  logic                  bist_running;
  logic                  bist_done_pulse;

  arosa_sequencer u_sequencer (
    .clk             (clk_sequencer),
    .clk_free        (clk_core),
    .rst_n           (rst_core_n),
    .test_mode       (test_mode),
    .ctrl_run        (ctrl_run),
    .stream_en       (stream_en),
    .passes          (passes),
    .cmd_cap_rst     (cmd_cap_rst),
    .cmd_dp_rst      (cmd_dp_rst),
    .cmd_bist_start  (cmd_bist_start),
    .config_write    (config_write),
    .bist_decided    (bist_decided),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_pop       (frame_pop),
    .frame_lost      (frame_lost),
    .cap_rst_req     (cap_rst_req),
    .cap_rst_done    (cap_rst_done),
    .capture_wake    (capture_wake),
    .bank_ren        (bank_ren),
    .bank_wen        (bank_wen),
    .bank_addr       (bank_addr),
    .bank_din        (bank_din),
    .bank_dout       (bank_dout),
    .lane_smp_load   (lane_smp_load),
    .lane_smp_word   (lane_smp_word),
    .tap_valid       (tap_valid),
    .tap_stream      (tap_stream),
    .tap_half        (tap_half),
    .tap_k0          (tap_k0),
    .tap_first       (tap_first),
    .tap_last        (tap_last),
    .tap_update      (tap_update),
    .tap_init        (tap_init),
    .tap_energy      (tap_energy),
    .tap_addr        (tap_addr),
    .pass_start      (pass_start),
    .first_pass      (first_pass),
    .la_req          (la_req),
    .la_stream       (la_stream),
    .la_symbol       (la_symbol),
    .u_done          (u_done),
    .le_valid        (le_valid),
    .cur_tag         (cur_tag),
    .cur_pass        (cur_pass),
    .llr_last_pass (llr_last_pass),
    .llr_read_limit  (llr_read_limit),
    .apri_pass       (apri_pass),
    .apri_symbols    (apri_symbols),
    .tx_hdr_valid    (tx_hdr_valid),
    .tx_hdr_tag      (tx_hdr_tag),
    .tx_hdr_pass     (tx_hdr_pass),
    .tx_words        (tx_words),
    .tx_abort        (tx_abort),
    .le_ready        (le_ready),
    .wake            (sequencer_wake),
    .lane_clk_en     (lane_clk_en),
    .map_clk_en      (map_clk_en),
    .bist_clk_en     (bist_clk_en),
    .dp_rst_req      (dp_rst_req),
    .bist_start      (bist_start),
    .bist_running    (bist_running),
    .bist_busy       (bist_busy),
    .bist_done_pulse (bist_done_pulse),
    .busy            (busy),
    .queued          (queued),
    .block_tag       (block_tag),
    .block_pass      (block_pass),
    .drops           (drops),
    .ev_drop         (ev_drop),
    .ev_bistref      (ev_bistref)
  );

  // ====================================================================
  // Memory BIST bus
  // ====================================================================

  logic              bist_en;
  logic              bist_we;
  logic              bist_re;
  logic [8:0]        bist_addr;
  logic              bist_data;
  logic              bist_cmp;
  logic              bist_expect;
  logic              bist_clear;
  logic [MACROS-1:0] macro_fail;
  logic [7:0]        bist_mask;
  logic [2:0]        bist_first;

  // ====================================================================
  // Sample banks
  // ====================================================================

  arosa_sram_sample u_sample_bank_0 (
    .clk         (clk_core),
    .clk_read    (clk_read[0]),
    .rst_n       (rst_core_n),
    .ren         (bank_ren[0]),
    .wen         (bank_wen[0]),
    .addr        (bank_addr[0 +: 9]),
    .din         (bank_din[0 +: 48]),
    .dout        (bank_dout[0 +: 48]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[0])
  );

  arosa_sram_sample u_sample_bank_1 (
    .clk         (clk_core),
    .clk_read    (clk_read[1]),
    .rst_n       (rst_core_n),
    .ren         (bank_ren[1]),
    .wen         (bank_wen[1]),
    .addr        (bank_addr[9 +: 9]),
    .din         (bank_din[48 +: 48]),
    .dout        (bank_dout[48 +: 48]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[1])
  );

  arosa_sram_sample u_sample_bank_2 (
    .clk         (clk_core),
    .clk_read    (clk_read[2]),
    .rst_n       (rst_core_n),
    .ren         (bank_ren[2]),
    .wen         (bank_wen[2]),
    .addr        (bank_addr[18 +: 9]),
    .din         (bank_din[96 +: 48]),
    .dout        (bank_dout[96 +: 48]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[2])
  );

  arosa_sram_sample u_sample_bank_3 (
    .clk         (clk_core),
    .clk_read    (clk_read[3]),
    .rst_n       (rst_core_n),
    .ren         (bank_ren[3]),
    .wen         (bank_wen[3]),
    .addr        (bank_addr[27 +: 9]),
    .din         (bank_din[144 +: 48]),
    .dout        (bank_dout[144 +: 48]),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[3])
  );

  // ====================================================================
  // Lanes
  // ====================================================================

  logic signed [TAP_W-1:0]        u0_re;
  logic signed [TAP_W-1:0]        u0_im;
  logic signed [TAP_W-1:0]        u1_re;
  logic signed [TAP_W-1:0]        u1_im;

  logic [LANES-1:0]               psum_valid;
  logic [LANES-1:0]               psum_stream;
  logic signed [LANES*PSUM_W-1:0] psum_re;
  logic signed [LANES*PSUM_W-1:0] psum_im;
  logic [LANES*ENERGY_W-1:0]      psum_energy;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    arosa_lane #(
      .INDEX (i)
    ) u_lane (
      .clk         (clk_lane[i]),
      .rst_n       (rst_dp_n),
      .smp_load    (lane_smp_load[i]),
      .smp_word    (lane_smp_word[48*i +: 48]),
      .tap_valid   (tap_valid[i]),
      .tap_stream  (tap_stream[i]),
      .tap_addr    (tap_addr[8*i +: 8]),
      .tap_half    (tap_half[i]),
      .tap_k0      (tap_k0[i]),
      .tap_first   (tap_first[i]),
      .tap_last    (tap_last[i]),
      .tap_update  (tap_update[i]),
      .tap_init    (tap_init[i]),
      .tap_energy  (tap_energy[i]),
      .u0_re       (u0_re),
      .u0_im       (u0_im),
      .u1_re       (u1_re),
      .u1_im       (u1_im),
      .init0_re    (init0_re),
      .init0_im    (init0_im),
      .init1_re    (init1_re),
      .init1_im    (init1_im),
      .gamma       (gamma),
      .psum_valid  (psum_valid[i]),
      .psum_stream (psum_stream[i]),
      .psum_re     (psum_re[PSUM_W*i +: PSUM_W]),
      .psum_im     (psum_im[PSUM_W*i +: PSUM_W]),
      .psum_energy (psum_energy[ENERGY_W*i +: ENERGY_W]),
      .bist_en     (bist_en),
      .bist_we     (bist_we),
      .bist_re     (bist_re),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_cmp    (bist_cmp),
      .bist_expect (bist_expect),
      .bist_clear  (bist_clear),
      .bist_fail   (macro_fail[SAMPLE_BANKS + i])
    );
  end

  // ====================================================================
  // Adder tree, canceller and soft mapper
  // ====================================================================

  logic                     y_valid;
  logic                     y_stream;
  logic signed [PSUM_W-1:0] y_re;
  logic signed [PSUM_W-1:0] y_im;
  logic [ENERGY_W-1:0]      y_energy;

  logic                     z_valid;
  logic                     z_stream;
  logic signed [15:0]       z_re;
  logic signed [15:0]       z_im;

  logic signed [11:0]       r0_re;
  logic signed [11:0]       r0_im;
  logic signed [11:0]       r1_re;
  logic signed [11:0]       r1_im;
  logic                     r_update;

  logic                     llr_ren;
  logic [7:0]               llr_raddr;
  logic [15:0]              llr_rdata;
  logic                     llr_wen;
  logic [7:0]               llr_waddr;
  logic [15:0]              llr_wdata;
  logic [7:0]               le_i;
  logic [7:0]               le_q;

  arosa_adder_tree u_adder_tree (
    .clk         (clk_map),
    .rst_n       (rst_dp_n),
    .psum_valid  (psum_valid),
    .psum_stream (psum_stream),
    .psum_re     (psum_re),
    .psum_im     (psum_im),
    .psum_energy (psum_energy),
    .y_valid     (y_valid),
    .y_stream    (y_stream),
    .y_re        (y_re),
    .y_im        (y_im),
    .y_energy    (y_energy)
  );

  arosa_canceller u_canceller (
    .clk        (clk_map),
    .rst_n      (rst_dp_n),
    .y_valid    (y_valid),
    .y_stream   (y_stream),
    .y_re       (y_re),
    .y_im       (y_im),
    .cancel0_re (cancel0_re),
    .cancel0_im (cancel0_im),
    .cancel1_re (cancel1_re),
    .cancel1_im (cancel1_im),
    .stream_en  (stream_en),
    .pass_start (pass_start),
    .r0_re      (r0_re),
    .r0_im      (r0_im),
    .r1_re      (r1_re),
    .r1_im      (r1_im),
    .r_update   (r_update),
    .z_valid    (z_valid),
    .z_stream   (z_stream),
    .z_re       (z_re),
    .z_im       (z_im)
  );

  arosa_soft_mapper u_soft_mapper (
    .clk        (clk_map),
    .rst_n      (rst_dp_n),
    .pass_start (pass_start),
    .first_pass (first_pass),
    .la_req     (la_req),
    .la_stream  (la_stream),
    .la_symbol  (la_symbol),
    .llr_ren    (llr_ren),
    .llr_raddr  (llr_raddr),
    .llr_rdata  (llr_rdata),
    .z_valid    (z_valid),
    .z_stream   (z_stream),
    .z_re       (z_re),
    .z_im       (z_im),
    .e_valid    (y_valid),
    .energy     (y_energy),
    .mu         (mu),
    .delta      (delta),
    .llr_gain   (llr_gain),
    .r0_re      (r0_re),
    .r0_im      (r0_im),
    .r1_re      (r1_re),
    .r1_im      (r1_im),
    .r_update   (r_update),
    .u0_re      (u0_re),
    .u0_im      (u0_im),
    .u1_re      (u1_re),
    .u1_im      (u1_im),
    .u_done     (u_done),
    .le_valid   (le_valid),
    .le_i       (le_i),
    .le_q       (le_q)
  );

  // ====================================================================
  // LLR bank
  // ====================================================================

  arosa_sram_llr u_llr_bank (
    .clk         (clk_llr),
    .rst_n       (rst_core_n),
    .a_wen       (llr_wen),
    .a_addr      (llr_waddr),
    .a_din       (llr_wdata),
    .b_ren       (llr_ren),
    .b_addr      (llr_raddr),
    .b_dout      (llr_rdata),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[LLR_INDEX])
  );

  // ====================================================================
  // Host link
  // ====================================================================

  arosa_host_link u_host_link (
    .test_mode       (test_mode),
    .clk_host        (clk_host),
    .rst_host_n      (rst_host_n),
    .rx_data         (host_rx_data),
    .rx_valid        (host_rx_valid),
    .rx_ready        (host_rx_ready),
    .tx_data         (tx_data),
    .tx_valid        (host_tx_valid),
    .tx_ready        (host_tx_ready),
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .clk_register    (clk_register),
    .rst_core_n      (rst_core_n),
    .link_wake       (link_wake),
    .register_wake   (register_wake),
    .llr_wake        (llr_wake),
    .config_write    (config_write),
    .ctrl_run        (ctrl_run),
    .stream_en       (stream_en),
    .passes          (passes),
    .mu              (mu),
    .delta           (delta),
    .gamma           (gamma),
    .llr_gain        (llr_gain),
    .cancel0_re      (cancel0_re),
    .cancel0_im      (cancel0_im),
    .cancel1_re      (cancel1_re),
    .cancel1_im      (cancel1_im),
    .init0_re        (init0_re),
    .init0_im        (init0_im),
    .init1_re        (init1_re),
    .init1_im        (init1_im),
    .cmd_cap_rst     (cmd_cap_rst),
    .cmd_dp_rst      (cmd_dp_rst),
    .cmd_bist_start  (cmd_bist_start),
    .bist_decided    (bist_decided),
    .busy            (busy),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .smp_stall       (smp_stall),
    .ev_drop         (ev_drop),
    .ev_short        (frame_short),
    .ev_overrun      (frame_lost),
    .ev_bistref      (ev_bistref),
    .block_tag       (block_tag),
    .block_pass      (block_pass),
    .queued          (queued),
    .bist_mask       (bist_mask),
    .bist_first      (bist_first),
    .drops           (drops),
    .llr_wen         (llr_wen),
    .llr_waddr       (llr_waddr),
    .llr_wdata       (llr_wdata),
    .cur_tag         (cur_tag),
    .cur_pass        (cur_pass),
    .llr_last_pass (llr_last_pass),
    .llr_read_limit  (llr_read_limit),
    .apri_pass       (apri_pass),
    .apri_symbols    (apri_symbols),
    .tx_hdr_valid    (tx_hdr_valid),
    .tx_hdr_tag      (tx_hdr_tag),
    .tx_hdr_pass     (tx_hdr_pass),
    .tx_words        (tx_words),
    .tx_abort        (tx_abort),
    .le_valid        (le_valid),
    .le_i            (le_i),
    .le_q            (le_q),
    .le_ready        (le_ready)
  );

  // ====================================================================
  // Memory BIST controller
  // ====================================================================

  arosa_mbist u_mbist (
    .clk         (clk_bist),
    .rst_n       (rst_core_n),
    .start       (bist_start),
    .busy        (bist_busy),
    .done_pulse  (bist_done_pulse),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .fail        (macro_fail),
    .fail_mask   (bist_mask),
    .first_fail  (bist_first),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_bank   (bist_bank)
  );

endmodule
