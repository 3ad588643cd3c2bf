// ----------------------------------------------------------------------
// arosa_canceller.sv
// Cross-stream cancellation of the filter outputs
// ----------------------------------------------------------------------

module arosa_canceller
  import arosa_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // adder tree, of which bits below y[13] do not reach z
  input  logic                     y_valid,
  input  logic                     y_stream,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [PSUM_W-1:0] y_re,
  input  logic signed [PSUM_W-1:0] y_im,
  /* verilator lint_on UNUSEDSIGNAL */

  // configuration
  input  logic signed [15:0]       cancel0_re,
  input  logic signed [15:0]       cancel0_im,
  input  logic signed [15:0]       cancel1_re,
  input  logic signed [15:0]       cancel1_im,
  input  logic [1:0]               stream_en,

  // soft mapper
  input  logic                     pass_start,
  input  logic signed [11:0]       r0_re,
  input  logic signed [11:0]       r0_im,
  input  logic signed [11:0]       r1_re,
  input  logic signed [11:0]       r1_im,
  input  logic                     r_update,

  // cancelled output
  output logic                     z_valid,
  output logic                     z_stream,
  output logic signed [15:0]       z_re,
  output logic signed [15:0]       z_im
);

  // ====================================================================
  // Product of the coefficient and the newest soft symbol
  // ====================================================================

  // The mapper writes the real part of r with r_update and the imaginary
  // part one cycle later, so the product is taken in two phases on two
  // multipliers. They build the correction -rnd(c*q, 14), which equals
  // (8191 - c*q) >>> 14, so the output adder only adds it. The next r
  // belongs to the stream of the last z, and the coefficient that it
  // meets is negated and registered ahead of it. A y must therefore
  // follow the previous one by five cycles or more, as every sweep does.

  logic signed [16:0]       minus_re;
  logic signed [16:0]       minus_im;
  logic signed [16:0]       plus_im;
  logic                     second_phase;
  logic signed [29:0]       partial_re;
  logic signed [29:0]       partial_im;
  logic signed [15:0]       correction0_re;
  logic signed [15:0]       correction0_im;
  logic signed [15:0]       correction1_re;
  logic signed [15:0]       correction1_im;

  logic signed [15:0]       coef_re;
  logic signed [15:0]       coef_im;
  logic signed [11:0]       symbol_part;
  logic signed [16:0]       factor0;
  logic signed [16:0]       factor1;
  logic signed [29:0]       addend0;
  logic signed [29:0]       addend1;
  logic signed [29:0]       sum0;
  logic signed [29:0]       sum1;

  // r of stream 1 feeds stream 0 and the other way round
  assign coef_re = z_stream ? cancel0_re : cancel1_re;
  assign coef_im = z_stream ? cancel0_im : cancel1_im;

  always_ff @(posedge clk) begin
    minus_re <= -17'(coef_re);
    minus_im <= -17'(coef_im);
    plus_im  <= 17'(coef_im);
  end

  // operand selection
  always_comb begin
    if (second_phase)
      symbol_part = z_stream ? r1_im : r0_im;
    else
      symbol_part = z_stream ? r1_re : r0_re;
  end

  // first phase -cr*qr and -ci*qr, second phase ci*qi and -cr*qi
  assign factor0 = second_phase ? plus_im : minus_re;
  assign factor1 = second_phase ? minus_re : minus_im;
  assign addend0 = second_phase ? partial_re : 30'sd8191;
  assign addend1 = second_phase ? partial_im : 30'sd8191;

  // multiply-add, one per component
  assign sum0 = factor0 * symbol_part + addend0;
  assign sum1 = factor1 * symbol_part + addend1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      second_phase <= 1'b0;
    else
      second_phase <= r_update;
  end

  // phase 2 reads the partial sums before they are overwritten
  always_ff @(posedge clk) begin
    partial_re <= sum0;
    partial_im <= sum1;
  end

  // Clear the corrections at a pass start, so that q = 0 at n = 0. The
  // clear wins over a product still in flight.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction0_re <= '0;
      correction0_im <= '0;
      correction1_re <= '0;
      correction1_im <= '0;
    end else if (pass_start) begin
      correction0_re <= '0;
      correction0_im <= '0;
      correction1_re <= '0;
      correction1_im <= '0;
    end else if (second_phase) begin
      if (z_stream) begin
        correction0_re <= 16'(sum0 >>> 14);
        correction0_im <= 16'(sum1 >>> 14);
      end else begin
        correction1_re <= 16'(sum0 >>> 14);
        correction1_im <= 16'(sum1 >>> 14);
      end
    end
  end

  // ====================================================================
  // Rounding, saturation and subtraction
  // ====================================================================

  // y16 = sat16(rnd(y, 14)) and z = sat16(y16 - c*q) share one adder:
  // the rounding bit y[13] enters as carry, and a saturated y16 enters
  // as its limit with no carry.

  logic                     other_enabled;
  logic signed [15:0]       correction_re;
  logic signed [15:0]       correction_im;
  logic signed [16:0]       base_re;
  logic signed [16:0]       base_im;
  logic                     carry_re;
  logic                     carry_im;
  logic signed [17:0]       total_re;
  logic signed [17:0]       total_im;

  assign other_enabled = y_stream ? stream_en[0] : stream_en[1];
  assign correction_re    = !other_enabled ? 16'sd0 : y_stream ? correction1_re : correction0_re;
  assign correction_im    = !other_enabled ? 16'sd0 : y_stream ? correction1_im : correction0_im;

  // value holds y[37:13]
  function automatic logic signed [16:0] rounded_base(input logic signed [PSUM_W-14:0] value);
    logic signed [PSUM_W-15:0] high;
    high = value[PSUM_W-14:1];
    if (high > 24'sd32767 || (high == 24'sd32767 && value[0]))
      return 17'sd32767;
    if (high < -24'sd32769 || (high == -24'sd32769 && !value[0]))
      return -17'sd32768;
    return high[16:0];
  endfunction

  function automatic logic rounding_carry(input logic signed [PSUM_W-14:0] value);
    logic signed [PSUM_W-15:0] high;
    high = value[PSUM_W-14:1];
    return value[0] && high < 24'sd32767 && high > -24'sd32770;
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sd32767;
    if (value < -18'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  assign base_re  = rounded_base(y_re[PSUM_W-1:13]);
  assign base_im  = rounded_base(y_im[PSUM_W-1:13]);
  assign carry_re = rounding_carry(y_re[PSUM_W-1:13]);
  assign carry_im = rounding_carry(y_im[PSUM_W-1:13]);
  assign total_re = 18'(base_re) + 18'(correction_re) + {17'd0, carry_re};
  assign total_im = 18'(base_im) + 18'(correction_im) + {17'd0, carry_im};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid  <= 1'b0;
      z_stream <= 1'b0;
    end else begin
      z_valid  <= y_valid;
      if (y_valid)
        z_stream <= y_stream;
    end
  end

  always_ff @(posedge clk) begin
    z_re <= saturate16(total_re);
    z_im <= saturate16(total_im);
  end

endmodule
