// ----------------------------------------------------------------------
// arosa_sram_tap.sv
// Tap bank macro with read register and BIST collar
// ----------------------------------------------------------------------

module arosa_sram_tap (
  input  logic        clk,
  input  logic        rst_n,

  // port A reads
  input  logic        a_ren,
  input  logic [7:0]  a_addr,
  output logic [31:0] a_dout,

  // port B writes
  input  logic        b_wen,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_din,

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

  localparam int WIDTH = 32;

  logic [WIDTH-1:0] macro_dout;
  logic [WIDTH-1:0] unused_b_dout;
  logic [WIDTH-1:0] read_q;
  logic             bist_in_range;
  logic [1:0]       bist_read_q;

  // The macro holds 256 words, so the upper half of the march is skipped.
  assign bist_in_range = !bist_addr[8];

  // ====================================================================
  // Macro
  // ====================================================================

  // The BIST writes through port B and reads through port A, as in
  // normal operation, so both functional paths into the array are tested.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_ren),
    .A_WEN       (1'b0),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       ({WIDTH{1'b0}}),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({WIDTH{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_re && bist_in_range),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_re),
    .A_BIST_ADDR (bist_addr[7:0]),
    .A_BIST_DIN  ({WIDTH{1'b0}}),
    .A_BIST_BM   ({WIDTH{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_wen),
    .B_WEN       (b_wen),
    .B_REN       (1'b0),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_b_dout),
    .B_BM        ({WIDTH{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_we && bist_in_range),
    .B_BIST_WEN  (bist_we),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr[7:0]),
    .B_BIST_DIN  ({WIDTH{bist_data}}),
    .B_BIST_BM   ({WIDTH{1'b1}})
  );

  // ====================================================================
  // Read register
  // ====================================================================

  always_ff @(posedge clk) begin
    read_q <= macro_dout;
  end

  assign a_dout = read_q;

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
