// ----------------------------------------------------------------------
// arosa_sweep.sv
// Bank read and tap token schedule of one lane
// ----------------------------------------------------------------------

module arosa_sweep
  import arosa_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       active,
  input  logic [7:0] cycle,
  output logic       read_valid,
  output logic [1:0] read_bank,
  output logic [5:0] read_depth,
  output logic       token_valid,
  output logic [1:0] token_hydrophone,
  output logic [4:0] token_tap,
  output logic       token_half,
  output logic       token_first,
  output logic       token_last,
  output logic       token_k0
);

  // ----------------------------------------------------------------------
  // Segment plan
  // ----------------------------------------------------------------------

  localparam int PAIR   = 0;
  localparam int SINGLE = 1;
  localparam int IDLE   = 2;

  localparam bit THREE = (LANES == 3);

  // lane 1 of three starts with h3 alone, lane 0 ends with h2 alone
  localparam int FIRST_KIND    = (THREE && LANE == 1) ? SINGLE : PAIR;
  localparam int FIRST_BANK    = !THREE ? 2 * LANE : (LANE == 0) ? 0 : (LANE == 1) ? 1 : 3;
  localparam int FIRST_HALF    = (THREE && LANE == 1) ? 1 : 0;
  localparam int FIRST_LOCAL   = 0;

  localparam int SECOND_KIND   = !THREE ? PAIR : (LANE == 0) ? SINGLE : (LANE == 1) ? PAIR : IDLE;
  localparam int SECOND_BANK   = !THREE ? 2 * LANE + 1 : (LANE == 0) ? 1 : 2;
  localparam int SECOND_HALF   = 0;
  localparam int SECOND_LOCAL  = !THREE ? 2 : (LANE == 0) ? 2 : 1;

  localparam int FIRST_CYCLES  = (FIRST_KIND == PAIR) ? 66 : 34;

  // ----------------------------------------------------------------------
  // Step decode
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic       read;
    logic [5:0] depth;
    logic       token;
    logic [4:0] tap;
    logic       upper;
    logic       last;
  } step_t;

  // A pair reads x(n) at 0 and x(n-r) at 2r-1, and takes its tokens (h_a,k)
  // at 2k+2 and (h_b,k) at 2k+3. A single hydrophone reads at r and takes
  // token k at k+2.
  function automatic step_t decode(input int kind, input logic [7:0] offset);
    step_t      step;
    logic [5:0] tap_offset;
    step       = '0;
    tap_offset = offset[5:0] - 6'd2;
    if (kind == PAIR) begin
      step.read  = (offset == 8'd0) || (offset[0] && offset <= 8'd63);
      step.depth = offset[6:1] + {5'd0, offset[0]};
      step.token = (offset >= 8'd2) && (offset <= 8'd65);
      step.tap   = tap_offset[5:1];
      step.upper = offset[0];
      step.last  = (offset == 8'd65);
    end else if (kind == SINGLE) begin
      step.read  = (offset <= 8'd32);
      step.depth = offset[5:0];
      step.token = (offset >= 8'd2) && (offset <= 8'd33);
      step.tap   = tap_offset[4:0];
      step.last  = (offset == 8'd33);
    end
    return step;
  endfunction

  logic       in_first;
  logic [7:0] second_offset;
  step_t      first_step;
  step_t      second_step;
  step_t      step;
  logic [1:0] hydrophone;
  logic       half;
  logic       first;
  logic       last;

  always_comb begin
    in_first      = (cycle < 8'(FIRST_CYCLES));
    second_offset = cycle - 8'(FIRST_CYCLES);
    first_step    = decode(FIRST_KIND, cycle);
    second_step   = decode(SECOND_KIND, second_offset);
    step          = in_first ? first_step : second_step;

    if (in_first) begin
      hydrophone = 2'(FIRST_LOCAL) + ((FIRST_KIND == PAIR) ? {1'b0, step.upper} : 2'd0);
      half       = (FIRST_KIND == PAIR) ? step.upper : 1'(FIRST_HALF);
      first      = (cycle == 8'd2);
      last       = step.last && (SECOND_KIND == IDLE);
    end else begin
      hydrophone = 2'(SECOND_LOCAL) + ((SECOND_KIND == PAIR) ? {1'b0, step.upper} : 2'd0);
      half       = (SECOND_KIND == PAIR) ? step.upper : 1'(SECOND_HALF);
      first      = 1'b0;
      last       = step.last;
    end
  end

  // ----------------------------------------------------------------------
  // Decode register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid       <= 1'b0;
      read_bank        <= '0;
      read_depth       <= '0;
      token_valid      <= 1'b0;
      token_hydrophone <= '0;
      token_tap        <= '0;
      token_half       <= 1'b0;
      token_first      <= 1'b0;
      token_last       <= 1'b0;
      token_k0         <= 1'b0;
    end else begin
      read_valid  <= active && !clear && step.read;
      token_valid <= active && !clear && step.token;
      token_first <= active && !clear && step.token && first;
      token_last  <= active && !clear && step.token && last;
      if (active) begin
        read_bank        <= in_first ? 2'(FIRST_BANK) : 2'(SECOND_BANK);
        read_depth       <= step.depth;
        token_hydrophone <= hydrophone;
        token_tap        <= step.tap;
        token_half       <= half;
        token_k0         <= (step.tap == 5'd0);
      end
    end
  end

endmodule
