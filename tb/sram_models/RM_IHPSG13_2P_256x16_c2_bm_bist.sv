// ----------------------------------------------------------------------
// RM_IHPSG13_2P_256x16_c2_bm_bist.sv
// LLR bank macro model with a stuck cell
// ----------------------------------------------------------------------

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (16),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  // ====================================================================
  // Stuck cell
  // ====================================================================

  // +stuck_walk=S holds one cell at 1 through BIST session S + 4. The
  // sample banks take places 0 to 3 of the walk and the tap banks the
  // places from 5 on, so that the LLR bank's place does not depend on the
  // lane count. A session is counted at the first BIST clock edge with
  // BIST_EN high, so that a level that reset clears before any edge is
  // not taken for one.
  localparam int STUCK_ADDRESS = 'h2C;
  localparam int STUCK_BIT     = 5;

  int stuck_session = -1;
  int sessions      = 0;
  bit enabled       = 1'b0;
  bit stuck         = 1'b0;

  function automatic int walk_place(input string name);
    string key = "u_llr_bank";
    for (int i = 0; i + key.len() <= name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key)
        return 4;
    return -1;
  endfunction

  initial begin
    int first, place;
    if ($value$plusargs("stuck_walk=%d", first)) begin
      place = walk_place($sformatf("%m"));
      if (place < 0)
        $error("%m has no place in the stuck cell walk");
      else
        stuck_session = first + place;
    end
  end

  always @(posedge A_BIST_CLK)
    if (stuck_session >= 0) begin
      if (A_BIST_EN && !enabled)
        sessions++;
      enabled = A_BIST_EN;
      stuck   = A_BIST_EN && (sessions == stuck_session);
    end

  // written back after every edge, so each read of the cell returns 1
  always @(negedge A_BIST_CLK)
    if (stuck)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[STUCK_ADDRESS][STUCK_BIT] = 1'b1;

endmodule
