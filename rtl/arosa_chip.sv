// ----------------------------------------------------------------------
// arosa_chip.sv
// Chip top with pad ring
// ----------------------------------------------------------------------

// The ports are nets, because every pad pin is an inout. Lint sees the
// bits of an input bus taken by such pins as unread.
/* verilator lint_off UNUSEDSIGNAL */
module arosa_chip (
  // clocks, reset and test
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        bist_done,
  output wire        bist_fail,
  output wire [2:0]  bist_bank,

  // sample port
  input  wire        smp_clk,
  input  wire        smp_frame,
  input  wire [11:0] smp_data,

  // host link
  input  wire        host_clk,
  input  wire [7:0]  host_rx_data,
  input  wire        host_rx_valid,
  output wire        host_rx_ready,
  output wire [7:0]  host_tx_data,
  output wire        host_tx_valid,
  input  wire        host_tx_ready
);
/* verilator lint_on UNUSEDSIGNAL */

  // ====================================================================
  // Core side of the pads
  // ====================================================================

  logic        in_core_clk;
  logic        in_rst_n;
  logic        in_test_mode;
  logic        in_scan_en;
  logic        out_bist_done;
  logic        out_bist_fail;
  logic [2:0]  out_bist_bank;
  logic        in_smp_clk;
  logic        in_smp_frame;
  logic [11:0] in_smp_data;
  logic        in_host_clk;
  logic [7:0]  in_host_rx_data;
  logic        in_host_rx_valid;
  logic        out_host_rx_ready;
  logic [7:0]  out_host_tx_data;
  logic        out_host_tx_valid;
  logic        in_host_tx_ready;

  // The pads' supply pins are joined by abutment in the ring and are left
  // out of the netlist. The pad pin of every cell is an inout, which lint
  // takes for a driver of the input ports.
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // ====================================================================
  // South edge signal pads
  // ====================================================================

  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (in_core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (in_rst_n)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (in_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (in_scan_en)
  );

  sg13g2_IOPadOut16mA u_pad_bist_done (
    .pad (bist_done),
    .c2p (out_bist_done)
  );

  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .pad (bist_fail),
    .c2p (out_bist_fail)
  );

  sg13g2_IOPadOut16mA u_pad_bist_bank_0 (
    .pad (bist_bank[0]),
    .c2p (out_bist_bank[0])
  );

  sg13g2_IOPadOut16mA u_pad_bist_bank_1 (
    .pad (bist_bank[1]),
    .c2p (out_bist_bank[1])
  );

  sg13g2_IOPadOut16mA u_pad_bist_bank_2 (
    .pad (bist_bank[2]),
    .c2p (out_bist_bank[2])
  );

  // ====================================================================
  // West edge signal pads
  // ====================================================================

  sg13g2_IOPadIn u_pad_smp_clk (
    .pad (smp_clk),
    .p2c (in_smp_clk)
  );

  sg13g2_IOPadIn u_pad_smp_frame (
    .pad (smp_frame),
    .p2c (in_smp_frame)
  );

  sg13g2_IOPadIn u_pad_smp_data_0 (
    .pad (smp_data[0]),
    .p2c (in_smp_data[0])
  );

  sg13g2_IOPadIn u_pad_smp_data_1 (
    .pad (smp_data[1]),
    .p2c (in_smp_data[1])
  );

  sg13g2_IOPadIn u_pad_smp_data_2 (
    .pad (smp_data[2]),
    .p2c (in_smp_data[2])
  );

  sg13g2_IOPadIn u_pad_smp_data_3 (
    .pad (smp_data[3]),
    .p2c (in_smp_data[3])
  );

  sg13g2_IOPadIn u_pad_smp_data_4 (
    .pad (smp_data[4]),
    .p2c (in_smp_data[4])
  );

  sg13g2_IOPadIn u_pad_smp_data_5 (
    .pad (smp_data[5]),
    .p2c (in_smp_data[5])
  );

  sg13g2_IOPadIn u_pad_smp_data_6 (
    .pad (smp_data[6]),
    .p2c (in_smp_data[6])
  );

  sg13g2_IOPadIn u_pad_smp_data_7 (
    .pad (smp_data[7]),
    .p2c (in_smp_data[7])
  );

  sg13g2_IOPadIn u_pad_smp_data_8 (
    .pad (smp_data[8]),
    .p2c (in_smp_data[8])
  );

  sg13g2_IOPadIn u_pad_smp_data_9 (
    .pad (smp_data[9]),
    .p2c (in_smp_data[9])
  );

  sg13g2_IOPadIn u_pad_smp_data_10 (
    .pad (smp_data[10]),
    .p2c (in_smp_data[10])
  );

  sg13g2_IOPadIn u_pad_smp_data_11 (
    .pad (smp_data[11]),
    .p2c (in_smp_data[11])
  );

  // ====================================================================
  // East edge signal pads
  // ====================================================================

  sg13g2_IOPadIn u_pad_host_clk (
    .pad (host_clk),
    .p2c (in_host_clk)
  );

  sg13g2_IOPadIn u_pad_host_rx_data_0 (
    .pad (host_rx_data[0]),
    .p2c (in_host_rx_data[0])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_1 (
    .pad (host_rx_data[1]),
    .p2c (in_host_rx_data[1])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_2 (
    .pad (host_rx_data[2]),
    .p2c (in_host_rx_data[2])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_3 (
    .pad (host_rx_data[3]),
    .p2c (in_host_rx_data[3])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_4 (
    .pad (host_rx_data[4]),
    .p2c (in_host_rx_data[4])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_5 (
    .pad (host_rx_data[5]),
    .p2c (in_host_rx_data[5])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_6 (
    .pad (host_rx_data[6]),
    .p2c (in_host_rx_data[6])
  );

  sg13g2_IOPadIn u_pad_host_rx_data_7 (
    .pad (host_rx_data[7]),
    .p2c (in_host_rx_data[7])
  );

  sg13g2_IOPadIn u_pad_host_rx_valid (
    .pad (host_rx_valid),
    .p2c (in_host_rx_valid)
  );

  sg13g2_IOPadOut16mA u_pad_host_rx_ready (
    .pad (host_rx_ready),
    .c2p (out_host_rx_ready)
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_0 (
    .pad (host_tx_data[0]),
    .c2p (out_host_tx_data[0])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_1 (
    .pad (host_tx_data[1]),
    .c2p (out_host_tx_data[1])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_2 (
    .pad (host_tx_data[2]),
    .c2p (out_host_tx_data[2])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_3 (
    .pad (host_tx_data[3]),
    .c2p (out_host_tx_data[3])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_4 (
    .pad (host_tx_data[4]),
    .c2p (out_host_tx_data[4])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_5 (
    .pad (host_tx_data[5]),
    .c2p (out_host_tx_data[5])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_6 (
    .pad (host_tx_data[6]),
    .c2p (out_host_tx_data[6])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_data_7 (
    .pad (host_tx_data[7]),
    .c2p (out_host_tx_data[7])
  );

  sg13g2_IOPadOut16mA u_pad_host_tx_valid (
    .pad (host_tx_valid),
    .c2p (out_host_tx_valid)
  );

  sg13g2_IOPadIn u_pad_host_tx_ready (
    .pad (host_tx_ready),
    .p2c (in_host_tx_ready)
  );

  // ====================================================================
  // Supply pads
  // ====================================================================

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_north ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_north ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_north ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_east ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_east ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_south ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_south ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_south ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_west ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_west ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_west ();
  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  // ====================================================================
  // Core
  // ====================================================================

  arosa_core u_core (
    .core_clk      (in_core_clk),
    .rst_n         (in_rst_n),
    .test_mode     (in_test_mode),
    .scan_en       (in_scan_en),
    .scan_in       (in_host_rx_data),
    .bist_done     (out_bist_done),
    .bist_fail     (out_bist_fail),
    .bist_bank     (out_bist_bank),
    .smp_clk       (in_smp_clk),
    .smp_frame     (in_smp_frame),
    .smp_data      (in_smp_data),
    .host_clk      (in_host_clk),
    .host_rx_data  (in_host_rx_data),
    .host_rx_valid (in_host_rx_valid),
    .host_rx_ready (out_host_rx_ready),
    .host_tx_data  (out_host_tx_data),
    .host_tx_valid (out_host_tx_valid),
    .host_tx_ready (in_host_tx_ready)
  );

endmodule
