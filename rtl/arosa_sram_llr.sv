// ----------------------------------------------------------------------
// arosa_sram_llr.sv
// LLR bank macro with read register and BIST collar
// ----------------------------------------------------------------------

module arosa_sram_llr (
  input  logic        clk,
  input  logic        rst_n,

  // port A writes
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [15:0] a_din,

  // port B reads
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [15:0] b_dout,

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

  localparam int WIDTH = 16;

  logic [WIDTH-1:0] unused_a_dout;
  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] read_q;
  logic             bist_in_range;
  logic [1:0]       bist_read_q;

  // The macro holds 256 words, so the upper half of the march is skipped.
  assign bist_in_range = !bist_addr[8];

  // ====================================================================
  // Macro
  // ====================================================================

  // The BIST writes through port A and reads through port B, as in
  // normal operation, so the read register at port B serves both.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_wen),
    .A_WEN       (a_wen),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_we && bist_in_range),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  ({WIDTH{bist_data}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_ren),
    .B_WEN       (1'b0),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       ({WIDTH{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_re && bist_in_range),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_re),
    .B_BIST_ADDR (bist_addr[7:0]),
    .B_BIST_DIN  ({WIDTH{1'b0}}),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // ====================================================================
  // Read register
  // ====================================================================

  always_ff @(posedge clk) begin
    read_q <= macro_dout;
  end

  assign b_dout = read_q;

  // ====================================================================
  // BIST compare
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_read_q <= '0;
    end else begin
      bist_read_q <= {bist_read_q[0], bist_re && bist_in_range};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_cmp && bist_read_q[1] && (read_q != {WIDTH{bist_expect}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
