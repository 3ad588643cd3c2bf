// ----------------------------------------------------------------------
// arosa_lane.sv
// Tap update and complex MAC lane
// ----------------------------------------------------------------------

module arosa_lane
  import arosa_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // samples
  input  logic                        smp_load,
  input  logic [47:0]                 smp_word,

  // tap tokens
  input  logic                        tap_valid,
  input  logic                        tap_stream,
  input  logic [7:0]                  tap_addr,
  input  logic                        tap_half,
  input  logic                        tap_k0,
  input  logic                        tap_first,
  input  logic                        tap_last,
  input  logic                        tap_update,
  input  logic                        tap_init,
  input  logic                        tap_energy,

  // coefficients
  input  logic signed [TAP_W-1:0]     u0_re,
  input  logic signed [TAP_W-1:0]     u0_im,
  input  logic signed [TAP_W-1:0]     u1_re,
  input  logic signed [TAP_W-1:0]     u1_im,
  input  logic signed [TAP_W-1:0]     init0_re,
  input  logic signed [TAP_W-1:0]     init0_im,
  input  logic signed [TAP_W-1:0]     init1_re,
  input  logic signed [TAP_W-1:0]     init1_im,
  input  logic [5:0]                  gamma,

  // partial sums
  output logic                        psum_valid,
  output logic                        psum_stream,
  output logic signed [PSUM_W-1:0]    psum_re,
  output logic signed [PSUM_W-1:0]    psum_im,
  output logic [ENERGY_W-1:0]         psum_energy,

  // memory BIST
  input  logic                        bist_en,
  input  logic                        bist_we,
  input  logic                        bist_re,
  input  logic [8:0]                  bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_cmp,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic                        bist_fail
);

  localparam int LANE_HYDROPHONES = lane_hydrophones(INDEX);
  localparam int PRODUCT_W        = TAP_W + SAMPLE_W;
  localparam int DELTA_W          = PRODUCT_W + 1;
  localparam int WEIGHT_W         = TAP_W + 2;
  localparam int SCALED_W         = 36;
  localparam int STEP_W           = 14;
  localparam int SQUARE_W         = 2 * SAMPLE_W - 1;

  // ====================================================================
  // Sample registers
  // ====================================================================

  logic [47:0] x_cur;
  logic [47:0] x_next;

  always_ff @(posedge clk) begin
    if (smp_load) begin
      x_cur  <= x_next;
      x_next <= smp_word;
    end
  end

  // ====================================================================
  // Token pipeline control
  // ====================================================================

  // Index i holds the token that arrived i cycles earlier.
  logic [7:1]  valid_q;
  logic [7:1]  stream_q;
  logic [7:1]  first_q;
  logic [7:1]  last_q;
  logic [7:1]  energy_q;
  logic [3:1]  update_q;
  logic [3:1]  init_q;
  logic [2:1]  k0_q;
  logic [7:0]  addr_q [1:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[6:1], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    stream_q  <= {stream_q[6:1], tap_stream};
    first_q   <= {first_q[6:1], tap_first};
    last_q    <= {last_q[6:1], tap_last};
    energy_q  <= {energy_q[6:1], tap_energy};
    update_q  <= {update_q[2:1], tap_update};
    init_q    <= {init_q[2:1], tap_init};
    k0_q      <= {k0_q[1], tap_k0};
    addr_q[1] <= tap_addr;
    for (int stage = 2; stage <= 6; stage++) begin
      addr_q[stage] <= addr_q[stage-1];
    end
  end

  // ====================================================================
  // Token samples
  // ====================================================================

  logic [23:0]                 cur_pick;
  logic [23:0]                 next_pick;
  logic signed [SAMPLE_W-1:0]  cur_re_q [1:6];
  logic signed [SAMPLE_W-1:0]  cur_im_q [1:6];
  logic signed [SAMPLE_W-1:0]  next_re_q;
  logic signed [SAMPLE_W-1:0]  next_im_q;

  assign cur_pick  = tap_half ? x_cur[47:24]  : x_cur[23:0];
  assign next_pick = tap_half ? x_next[47:24] : x_next[23:0];

  always_ff @(posedge clk) begin
    cur_re_q[1] <= cur_pick[11:0];
    cur_im_q[1] <= cur_pick[23:12];
    next_re_q   <= next_pick[11:0];
    next_im_q   <= next_pick[23:12];
    for (int stage = 2; stage <= 6; stage++) begin
      cur_re_q[stage] <= cur_re_q[stage-1];
      cur_im_q[stage] <= cur_im_q[stage-1];
    end
  end

  // ====================================================================
  // Tap bank
  // ====================================================================

  // Both ports are driven straight from stage flops. The write of a tap
  // trails its read by 5 cycles and is not forwarded, because the
  // sequencer spaces two reads of one tap by at least 60 cycles.
  logic [31:0]               read_data;
  logic signed [TAP_W-1:0]   new_re_q;
  logic signed [TAP_W-1:0]   new_im_q;

  arosa_sram_tap u_tap_bank (
    .clk         (clk),
    .rst_n       (rst_n),
    .a_ren       (valid_q[1]),
    .a_addr      (addr_q[1]),
    .a_dout      (read_data),
    .b_wen       (valid_q[6]),
    .b_addr      (addr_q[6]),
    .b_din       ({new_im_q, new_re_q}),
    .bist_en     (bist_en),
    .bist_we     (bist_we),
    .bist_re     (bist_re),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail)
  );

  // ====================================================================
  // Stage 1: error and sample sums
  // ====================================================================

  // The correlation u * conj(x') takes three products. With x' = c + jd,
  // re = c (ur + ui) - ui (c - d) and im = c (ur + ui) - ur (c + d).
  // GAMMA, INIT and u come from across the die and are taken into local
  // flops before any arithmetic.
  logic signed [TAP_W-1:0]     u_re_q;
  logic signed [TAP_W-1:0]     u_im_q;
  logic signed [TAP_W:0]       u_sum_q;
  logic signed [SAMPLE_W-1:0]  corr_re_q;
  logic signed [SAMPLE_W:0]    corr_diff_q;
  logic signed [SAMPLE_W:0]    corr_sum_q;
  logic [5:0]                  gamma_q;

  always_ff @(posedge clk) begin
    gamma_q <= gamma;
    if (stream_q[1]) begin
      u_re_q  <= u1_re;
      u_im_q  <= u1_im;
      u_sum_q <= (TAP_W+1)'(u1_re) + (TAP_W+1)'(u1_im);
    end else begin
      u_re_q  <= u0_re;
      u_im_q  <= u0_im;
      u_sum_q <= (TAP_W+1)'(u0_re) + (TAP_W+1)'(u0_im);
    end
    corr_re_q   <= next_re_q;
    corr_diff_q <= (SAMPLE_W+1)'(next_re_q) - (SAMPLE_W+1)'(next_im_q);
    corr_sum_q  <= (SAMPLE_W+1)'(next_re_q) + (SAMPLE_W+1)'(next_im_q);
  end

  // ====================================================================
  // Stage 2: correlation products and initial tap
  // ====================================================================

  logic signed [DELTA_W-1:0]  common_q;
  logic signed [DELTA_W-1:0]  cross_re_q;
  logic signed [DELTA_W-1:0]  cross_im_q;
  logic signed [TAP_W-1:0]    start_re_q;
  logic signed [TAP_W-1:0]    start_im_q;

  always_ff @(posedge clk) begin
    common_q   <= corr_re_q * u_sum_q;
    cross_re_q <= u_im_q * corr_diff_q;
    cross_im_q <= u_re_q * corr_sum_q;
    if (!k0_q[2]) begin
      start_re_q <= '0;
      start_im_q <= '0;
    end else if (stream_q[2]) begin
      start_re_q <= init1_re;
      start_im_q <= init1_im;
    end else begin
      start_re_q <= init0_re;
      start_im_q <= init0_im;
    end
  end

  // ====================================================================
  // Stage 3: gain and correlation
  // ====================================================================

  logic signed [TAP_W-1:0]    tap_re;
  logic signed [TAP_W-1:0]    tap_im;
  logic [WEIGHT_W-1:0]        weight;
  logic [7:0]                 gain_sum;
  logic [6:0]                 gain_q;
  logic signed [TAP_W-1:0]    old_re_q [4:5];
  logic signed [TAP_W-1:0]    old_im_q [4:5];
  logic signed [DELTA_W-1:0]  delta_re_q;
  logic signed [DELTA_W-1:0]  delta_im_q;

  assign tap_re = init_q[3] ? start_re_q : read_data[15:0];
  assign tap_im = init_q[3] ? start_im_q : read_data[31:16];

  // |wr| + |wi| + GAMMA * 1024 in one sum, as ones' complement plus carry
  assign weight   = WEIGHT_W'(tap_re ^ {TAP_W{tap_re[TAP_W-1]}})
                  + WEIGHT_W'(tap_im ^ {TAP_W{tap_im[TAP_W-1]}})
                  + WEIGHT_W'(tap_re[TAP_W-1])
                  + WEIGHT_W'(tap_im[TAP_W-1])
                  + (WEIGHT_W'(gamma_q) << 10);
  assign gain_sum = 8'(weight >> 10);

  always_ff @(posedge clk) begin
    if (!update_q[3]) begin
      gain_q <= '0;
    end else if (gain_sum > 8'd127) begin
      gain_q <= 7'd127;
    end else begin
      gain_q <= gain_sum[6:0];
    end
    old_re_q[4] <= tap_re;
    old_im_q[4] <= tap_im;
    delta_re_q  <= common_q - cross_re_q;
    delta_im_q  <= common_q - cross_im_q;
  end

  // ====================================================================
  // Stage 4: scaled step
  // ====================================================================

  // The rounding constant rides in the multiplier, and a zero gain leaves
  // the tap unchanged when the token carries no update.
  localparam logic signed [SCALED_W-1:0] HALF = SCALED_W'(1) <<< 21;

  logic signed [SCALED_W-1:0]  scaled_re;
  logic signed [SCALED_W-1:0]  scaled_im;
  logic signed [STEP_W-1:0]    step_re_q;
  logic signed [STEP_W-1:0]    step_im_q;

  assign scaled_re = delta_re_q * $signed({1'b0, gain_q}) + HALF;
  assign scaled_im = delta_im_q * $signed({1'b0, gain_q}) + HALF;

  always_ff @(posedge clk) begin
    step_re_q   <= STEP_W'(scaled_re >>> 22);
    step_im_q   <= STEP_W'(scaled_im >>> 22);
    old_re_q[5] <= old_re_q[4];
    old_im_q[5] <= old_im_q[4];
  end

  // ====================================================================
  // Stage 5: new tap
  // ====================================================================

  logic signed [TAP_W:0]  sum_re;
  logic signed [TAP_W:0]  sum_im;

  assign sum_re = (TAP_W+1)'(old_re_q[5]) + (TAP_W+1)'(step_re_q);
  assign sum_im = (TAP_W+1)'(old_im_q[5]) + (TAP_W+1)'(step_im_q);

  always_ff @(posedge clk) begin
    if (sum_re[TAP_W] != sum_re[TAP_W-1]) begin
      new_re_q <= sum_re[TAP_W] ? 16'sh8000 : 16'sh7fff;
    end else begin
      new_re_q <= sum_re[TAP_W-1:0];
    end
    if (sum_im[TAP_W] != sum_im[TAP_W-1]) begin
      new_im_q <= sum_im[TAP_W] ? 16'sh8000 : 16'sh7fff;
    end else begin
      new_im_q <= sum_im[TAP_W-1:0];
    end
  end

  // ====================================================================
  // Stage 6: filter products
  // ====================================================================

  logic signed [PRODUCT_W-1:0]  wr_xr_q;
  logic signed [PRODUCT_W-1:0]  wi_xi_q;
  logic signed [PRODUCT_W-1:0]  wr_xi_q;
  logic signed [PRODUCT_W-1:0]  wi_xr_q;
  logic [SQUARE_W-1:0]          square_re_q;
  logic [SQUARE_W-1:0]          square_im_q;

  always_ff @(posedge clk) begin
    wr_xr_q     <= new_re_q * cur_re_q[6];
    wi_xi_q     <= new_im_q * cur_im_q[6];
    wr_xi_q     <= new_re_q * cur_im_q[6];
    wi_xr_q     <= new_im_q * cur_re_q[6];
    square_re_q <= SQUARE_W'(cur_re_q[6] * cur_re_q[6]);
    square_im_q <= SQUARE_W'(cur_im_q[6] * cur_im_q[6]);
  end

  // ====================================================================
  // Stage 7: accumulation
  // ====================================================================

  // A sweep's first token restarts the sums, so the next stream can follow
  // the last token directly. The sums are valid in the psum_valid cycle.
  logic signed [PSUM_W-1:0]  base_re;
  logic signed [PSUM_W-1:0]  base_im;
  logic [ENERGY_W-1:0]       base_energy;
  logic [SQUARE_W-1:0]       power_re;
  logic [SQUARE_W-1:0]       power_im;

  assign base_re     = first_q[7] ? '0 : psum_re;
  assign base_im     = first_q[7] ? '0 : psum_im;
  assign base_energy = first_q[7] ? '0 : psum_energy;
  assign power_re    = energy_q[7] ? square_re_q : '0;
  assign power_im    = energy_q[7] ? square_im_q : '0;

  always_ff @(posedge clk) begin
    if (valid_q[7]) begin
      psum_re     <= base_re + PSUM_W'(wr_xr_q) - PSUM_W'(wi_xi_q);
      psum_im     <= base_im + PSUM_W'(wr_xi_q) + PSUM_W'(wi_xr_q);
      psum_energy <= base_energy + ENERGY_W'(power_re) + ENERGY_W'(power_im);
      psum_stream <= stream_q[7];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= valid_q[7] & last_q[7];
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (tap_valid) begin
      assert (int'(tap_addr[6:5]) < LANE_HYDROPHONES)
        else $error("lane %0d: tap address %h beyond its hydrophones", INDEX, tap_addr);
    end
  end
`endif

endmodule
