// ----------------------------------------------------------------------
// arosa_adder_tree.sv
// Sum of the lane partial sums
// ----------------------------------------------------------------------

module arosa_adder_tree
  import arosa_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // lane results
  input  logic [LANES-1:0]                  psum_valid,
  input  logic [LANES-1:0]                  psum_stream,
  input  logic signed [LANES*PSUM_W-1:0]    psum_re,
  input  logic signed [LANES*PSUM_W-1:0]    psum_im,
  input  logic [LANES*ENERGY_W-1:0]         psum_energy,

  // filter output
  output logic                              y_valid,
  output logic                              y_stream,
  output logic signed [PSUM_W-1:0]          y_re,
  output logic signed [PSUM_W-1:0]          y_im,
  output logic [ENERGY_W-1:0]               y_energy
);

  localparam int TOTAL_W = ENERGY_W + $clog2(LANES) + 1;

  // ====================================================================
  // Delivered lanes
  // ====================================================================

  // The last lane is added in the cycle it delivers, so every lane is
  // either valid now or already in the running sum.
  logic [LANES-1:0]  held;
  logic              complete;

  assign complete = &(held | psum_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held    <= '0;
      y_valid <= 1'b0;
    end else begin
      y_valid <= complete;
      if (complete) begin
        held <= '0;
      end else begin
        held <= held | psum_valid;
      end
    end
  end

  // ====================================================================
  // Running sum
  // ====================================================================

  // The output registers hold the running sum of the lanes delivered so
  // far and keep the total until the first lane of the next sweep.
  logic signed [PSUM_W-1:0]  sum_re;
  logic signed [PSUM_W-1:0]  sum_im;
  logic [TOTAL_W-1:0]        sum_energy;
  logic                      stream;

  always_comb begin
    sum_re     = '0;
    sum_im     = '0;
    sum_energy = '0;
    stream     = y_stream;
    if (|held) begin
      sum_re     = y_re;
      sum_im     = y_im;
      sum_energy = TOTAL_W'(y_energy);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (psum_valid[lane]) begin
        sum_re     = sum_re + psum_re[lane*PSUM_W +: PSUM_W];
        sum_im     = sum_im + psum_im[lane*PSUM_W +: PSUM_W];
        sum_energy = sum_energy + TOTAL_W'(psum_energy[lane*ENERGY_W +: ENERGY_W]);
        stream     = psum_stream[lane];
      end
    end
  end

  // Energy saturates on every step, which gives the same result as
  // saturating the total because no term is negative.
  always_ff @(posedge clk) begin
    if (|psum_valid) begin
      y_stream <= stream;
      y_re     <= sum_re;
      y_im     <= sum_im;
      if (sum_energy > TOTAL_W'({ENERGY_W{1'b1}})) begin
        y_energy <= '1;
      end else begin
        y_energy <= sum_energy[ENERGY_W-1:0];
      end
    end
  end

endmodule
