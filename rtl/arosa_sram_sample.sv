// ----------------------------------------------------------------------
// arosa_sram_sample.sv
// Sample bank macro with read register and BIST collar
// ----------------------------------------------------------------------

module arosa_sram_sample (
  input  logic        clk,
  input  logic        clk_read,
  input  logic        rst_n,

  // functional port
  input  logic        ren,
  input  logic        wen,
  input  logic [8:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,

  // memory BIST
  input  logic        bist_en,
  input  logic        bist_we,
  input  logic        bist_re,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_cmp,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  localparam int WIDTH = 64;

  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] read_q;

  // ====================================================================
  // Macro
  // ====================================================================

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (ren | wen),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       ({{(WIDTH - 48){1'b0}}, din}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_we | bist_re),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (bist_re),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}})
  );

  // ====================================================================
  // Read register
  // ====================================================================

  // Kept free of enable and reset so that nothing sits between the macro
  // output and the flop. Its clock runs only in the cycle after a read
  // and through a BIST.
  always_ff @(posedge clk_read) begin
    read_q <= macro_dout;
  end

  assign dout = read_q[47:0];

  // ====================================================================
  // BIST compare
  // ====================================================================

  always_ff @(posedge clk_read or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && (read_q != {WIDTH{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
