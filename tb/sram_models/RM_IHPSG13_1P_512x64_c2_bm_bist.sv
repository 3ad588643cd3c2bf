// ----------------------------------------------------------------------
// RM_IHPSG13_1P_512x64_c2_bm_bist.sv
// Sample bank macro model with a stuck cell
// ----------------------------------------------------------------------

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) i_SRAM_1P_behavioral_bm_bist (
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
    .A_BIST_BM   (A_BIST_BM)
  );

  // ====================================================================
  // Stuck cell
  // ====================================================================

  // +stuck_walk=S holds one cell at 1 through BIST session S + P, where P
  // is the place of the macro in the walk: sample bank N at N, the LLR
  // bank at 4 and the tap bank of lane L at 5 + L. A session is counted
  // at the first BIST clock edge with BIST_EN high, so that a level that
  // reset clears before any edge is not taken for one.
  localparam int STUCK_ADDRESS = 'h2C;
  localparam int STUCK_BIT     = 5;

  int stuck_session = -1;
  int sessions      = 0;
  bit enabled       = 1'b0;
  bit stuck         = 1'b0;

  function automatic int walk_place(input string name);
    string key = "u_sample_bank_";
    for (int i = 0; i + key.len() < name.len(); i++)
      if (name.substr(i, i + key.len() - 1) == key)
        return name.substr(i + key.len(), i + key.len()).atoi();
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
      i_SRAM_1P_behavioral_bm_bist.memory[STUCK_ADDRESS][STUCK_BIT] = 1'b1;

endmodule
