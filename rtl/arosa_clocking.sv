// ----------------------------------------------------------------------
// arosa_clocking.sv
// Clock muxes, root gates, resets and scan pad mux
// ----------------------------------------------------------------------

module arosa_clocking
  import arosa_pkg::*;
(
  // pads
  input  logic             core_clk,
  input  logic             smp_clk,
  input  logic             host_clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // clocks
  output logic                    clk_core,
  output logic                    clk_smp,
  output logic                    clk_host,
  output logic [LANES-1:0]        clk_lane,
  output logic                    clk_map,
  output logic                    clk_bist,
  output logic                    clk_link,
  output logic                    clk_register,
  output logic                    clk_sequencer,
  output logic                    clk_capture,
  output logic                    clk_llr,
  output logic [SAMPLE_BANKS-1:0] clk_read,

  // resets
  output logic             rst_core_n,
  output logic             rst_dp_n,
  output logic             rst_smp_n,
  output logic             rst_host_n,

  // gate enables and soft resets
  input  logic [LANES-1:0]        lane_clk_en,
  input  logic                    map_clk_en,
  input  logic                    bist_clk_en,
  input  logic                    bist_active,
  input  logic                    link_wake,
  input  logic                    register_wake,
  input  logic                    sequencer_wake,
  input  logic                    capture_wake,
  input  logic                    llr_wake,
  input  logic [SAMPLE_BANKS-1:0] read_wake,
  input  logic                    dp_rst_req,
  input  logic                    cap_rst_req,

  // scan output pads
  input  logic [7:0]       tx_data,
  input  logic [7:0]       scan_out,
  output logic [7:0]       host_tx_data_core
);

  // ====================================================================
  // Test clock muxes
  // ====================================================================

  assign clk_core = core_clk;

  arosa_clock_mux u_smp_clock_mux (
    .clk0    (smp_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_smp)
  );

  arosa_clock_mux u_host_clock_mux (
    .clk0    (host_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (clk_host)
  );

  // ====================================================================
  // Reset synchronizers
  // ====================================================================

  logic cap_rst_masked;
  logic smp_rst_source_n;
  logic dp_rst_masked;

  // The capture unit stays in reset while the core domain is, so that no
  // frame enters the capture FIFO before the core can take it. In test
  // mode the core reset is rst_n itself.
  assign cap_rst_masked   = cap_rst_req && !test_mode;
  assign smp_rst_source_n = rst_core_n && !cap_rst_masked;
  assign dp_rst_masked    = dp_rst_req && !test_mode;

  arosa_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_n)
  );

  arosa_reset_sync u_smp_reset_sync (
    .clk       (clk_smp),
    .rst_n     (smp_rst_source_n),
    .test_mode (test_mode),
    .rst_out_n (rst_smp_n)
  );

  arosa_reset_sync u_host_reset_sync (
    .clk       (clk_host),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_host_n)
  );

  // The request is a core_clk flop, so the datapath reset releases in step
  // with core_clk and needs no synchronizer of its own.
  logic dp_rst_functional_n;

  assign dp_rst_functional_n = rst_core_n && !dp_rst_masked;

  arosa_test_mux u_dp_reset_bypass (
    .functional (dp_rst_functional_n),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (rst_dp_n)
  );

  // ====================================================================
  // Root clock gates
  // ====================================================================

  // Every enable is registered beside its gate, because the gate sees the
  // clock well ahead of the leaves. A gate opens on the edge after its
  // enable flop is set, so each wake-up condition is raised one cycle
  // before the first edge that its branch needs. A running BIST opens
  // every gate. So does the core reset, so that every branch takes clock
  // edges in reset and leaves it at its reset values also in a simulator
  // that sees no falling edge on a reset that starts low. The enable flops
  // have no reset of their own, because a flop set by reset would hold
  // the inverse and put an inverter between flop and gate.
  logic                    bist_open;
  logic                    in_reset;
  logic [LANES-1:0]        lane_enable_q;
  logic                    map_enable_q;
  logic                    bist_enable_q;
  logic                    link_enable_q;
  logic                    register_enable_q;
  logic                    sequencer_enable_q;
  logic                    capture_enable_q;
  logic                    llr_enable_q;
  logic [SAMPLE_BANKS-1:0] read_enable_q;

  assign bist_open = bist_active || bist_clk_en;
  assign in_reset  = !rst_core_n;

  always_ff @(posedge clk_core) begin
    lane_enable_q      <= lane_clk_en | {LANES{bist_open || in_reset}};
    map_enable_q       <= map_clk_en || bist_open || in_reset;
    bist_enable_q      <= bist_clk_en || bist_open || in_reset;
    link_enable_q      <= link_wake || map_clk_en || bist_open || in_reset;
    register_enable_q  <= register_wake || bist_open || in_reset;
    sequencer_enable_q <= sequencer_wake || bist_open || in_reset;
    capture_enable_q   <= capture_wake || bist_open || in_reset;
    llr_enable_q       <= llr_wake || map_clk_en || bist_open || in_reset;
    read_enable_q      <= read_wake | {SAMPLE_BANKS{bist_open || in_reset}};
  end

  // lanes with their tap banks, and the mapper group
  for (genvar i = 0; i < LANES; i++) begin : g_lane_gate
    arosa_clock_gate u_lane_clock_gate (
      .clk         (clk_core),
      .enable      (lane_enable_q[i]),
      .test_enable (test_mode),
      .gclk        (clk_lane[i])
    );
  end

  arosa_clock_gate u_map_clock_gate (
    .clk         (clk_core),
    .enable      (map_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_map)
  );

  arosa_clock_gate u_bist_clock_gate (
    .clk         (clk_core),
    .enable      (bist_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_bist)
  );

  // host link core side and configuration registers
  arosa_clock_gate u_link_clock_gate (
    .clk         (clk_core),
    .enable      (link_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_link)
  );

  arosa_clock_gate u_register_clock_gate (
    .clk         (clk_core),
    .enable      (register_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_register)
  );

  // sequencer and capture read side
  arosa_clock_gate u_sequencer_clock_gate (
    .clk         (clk_core),
    .enable      (sequencer_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_sequencer)
  );

  arosa_clock_gate u_capture_clock_gate (
    .clk         (clk_core),
    .enable      (capture_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_capture)
  );

  // LLR bank and the read registers of the sample banks
  arosa_clock_gate u_llr_clock_gate (
    .clk         (clk_core),
    .enable      (llr_enable_q),
    .test_enable (test_mode),
    .gclk        (clk_llr)
  );

  for (genvar b = 0; b < SAMPLE_BANKS; b++) begin : g_read_gate
    arosa_clock_gate u_read_clock_gate (
      .clk         (clk_core),
      .enable      (read_enable_q[b]),
      .test_enable (test_mode),
      .gclk        (clk_read[b])
    );
  end

  // ====================================================================
  // Scan output pads
  // ====================================================================

  // Kit cells keep the chain ends as pins that the scan stitching can
  // reconnect, where RTL logic would fold the tied-low inputs away.
  for (genvar i = 0; i < 8; i++) begin : g_scan_out
    (* keep *)
    sg13g2_mux2_1 u_scan_out_mux (
      .A0 (tx_data[i]),
      .A1 (scan_out[i]),
      .S  (test_mode),
      .X  (host_tx_data_core[i])
    );
  end

endmodule
