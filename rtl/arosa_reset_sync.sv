// ----------------------------------------------------------------------
// arosa_reset_sync.sv
// Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------

module arosa_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta   <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_n <= meta;
    end
  end

  // In test mode the synchronizer flops sit on the scan chains, so the
  // domain takes the pin directly and shift data can never reset it.
  arosa_test_mux u_bypass (
    .functional (sync_n),
    .test       (rst_n),
    .test_mode  (test_mode),
    .selected   (rst_out_n)
  );

endmodule
