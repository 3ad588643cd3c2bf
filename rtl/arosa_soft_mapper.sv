// ----------------------------------------------------------------------
// arosa_soft_mapper.sv
// Soft symbols, extrinsic LLRs, errors and normalized step
// ----------------------------------------------------------------------

module arosa_soft_mapper
  import arosa_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // sequencer
  input  logic                       pass_start,
  input  logic                       first_pass,
  input  logic                       la_req,
  input  logic                       la_stream,
  input  logic [6:0]                 la_symbol,

  // LLR bank, port B
  output logic                       llr_ren,
  output logic [7:0]                 llr_raddr,
  input  logic [15:0]                llr_rdata,

  // canceller
  input  logic                       z_valid,
  input  logic                       z_stream,
  input  logic signed [15:0]         z_re,
  input  logic signed [15:0]         z_im,

  // adder tree, with y_valid
  input  logic                       e_valid,
  input  logic [ENERGY_W-1:0]        energy,

  // configuration
  input  logic [15:0]                mu,
  input  logic [15:0]                delta,
  input  logic [15:0]                llr_gain,

  // soft symbols, real part with r_update, imaginary part one cycle later
  output logic signed [11:0]         r0_re,
  output logic signed [11:0]         r0_im,
  output logic signed [11:0]         r1_re,
  output logic signed [11:0]         r1_im,
  output logic                       r_update,

  // scaled errors
  output logic signed [15:0]         u0_re,
  output logic signed [15:0]         u0_im,
  output logic signed [15:0]         u1_re,
  output logic signed [15:0]         u1_im,
  output logic [1:0]                 u_done,

  // extrinsic LLRs
  output logic                       le_valid,
  output logic signed [LLR_W-1:0]    le_i,
  output logic signed [LLR_W-1:0]    le_q
);

  // ====================================================================
  // Tables
  // ====================================================================

  // T[i] = round(1024 * tanh((4i + 2) / 16))
  function automatic logic [10:0] tanh_level(input logic [4:0] index);
    case (index)
      5'd0:    return 11'd127;
      5'd1:    return 11'd367;
      5'd2:    return 11'd568;
      5'd3:    return 11'd721;
      5'd4:    return 11'd829;
      5'd5:    return 11'd901;
      5'd6:    return 11'd948;
      5'd7:    return 11'd977;
      5'd8:    return 11'd995;
      5'd9:    return 11'd1006;
      5'd10:   return 11'd1013;
      5'd11:   return 11'd1018;
      5'd12:   return 11'd1020;
      5'd13:   return 11'd1022;
      5'd14:   return 11'd1023;
      5'd15:   return 11'd1023;
      5'd16:   return 11'd1023;
      default: return 11'd1024;
    endcase
  endfunction

  // R[f] = floor((2^24 - 1) / (256 + f))
  typedef logic [255:0][15:0] reciprocal_table_t;

  function automatic reciprocal_table_t reciprocal_table();
    reciprocal_table_t entries;
    for (int index = 0; index < 256; index++)
      entries[index] = 16'((2 ** 24 - 1) / (256 + index));
    return entries;
  endfunction

  localparam reciprocal_table_t RECIPROCAL = reciprocal_table();

  // ====================================================================
  // Helpers
  // ====================================================================

  function automatic logic signed [7:0] clamp127(input logic signed [17:0] value);
    if (value > 18'sd127)
      return 8'sd127;
    if (value < -18'sd127)
      return -8'sd127;
    return value[7:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [33:0] value);
    if (value > 34'sd32767)
      return 16'sd32767;
    if (value < -34'sd32768)
      return -16'sd32768;
    return value[15:0];
  endfunction

  function automatic logic signed [11:0] soft_symbol(input logic signed [7:0] llr);
    logic [6:0]  magnitude;
    logic [10:0] level;
    magnitude = llr[7] ? 7'(-llr) : 7'(llr);
    level     = tanh_level(5'(magnitude >> 2));
    if (llr == 8'sd0)
      return 12'sd0;
    return llr[7] ? -12'(level) : 12'(level);
  endfunction

  function automatic logic [4:0] leading_one(input logic [31:0] value);
    logic [4:0] index;
    index = 5'd0;
    for (int position = 0; position < 32; position++)
      if (value[position])
        index = 5'(position);
    return index;
  endfunction

  // ====================================================================
  // A priori LLRs
  // ====================================================================

  logic [1:0]  read_pending;
  logic [1:0]  read_stream;
  logic [15:0] apriori0;
  logic [15:0] apriori1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      llr_ren      <= 1'b0;
      llr_raddr    <= '0;
      read_pending <= '0;
      read_stream  <= '0;
    end else begin
      llr_ren      <= la_req && !first_pass;
      read_pending <= {read_pending[0], llr_ren};
      read_stream  <= {read_stream[0], llr_raddr[0]};
      if (la_req)
        llr_raddr <= {la_symbol, la_stream};
    end
  end

  // word arrives two cycles after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apriori0 <= '0;
      apriori1 <= '0;
    end else if (read_pending[1]) begin
      if (read_stream[1])
        apriori1 <= llr_rdata;
      else
        apriori0 <= llr_rdata;
    end
  end

  // ====================================================================
  // Step, once per symbol
  // ====================================================================

  // The energy comes with every y, one cycle ahead of its z, and only
  // the first stream of a symbol carries it. A z of stream 1 right after
  // one of stream 0 is the second stream of that symbol and keeps the
  // step. Three stages bring R to the multiplier in time for slot 2.

  logic                previous_stream0;
  logic                symbol_first;
  logic                step_stage;
  logic                step_load;
  logic [31:0]         regularized;
  logic [7:0]          fraction;
  logic [3:0]          fraction_shift;
  logic [15:0]         reciprocal;
  logic [3:0]          step_shift;
  logic [15:0]         step_scale;

  logic [32:0]         energy_sum;
  logic [4:0]          leading;

  assign symbol_first = !(z_stream && previous_stream0);
  assign energy_sum   = {1'b0, energy} + {9'd0, delta, 8'd0};
  assign leading      = leading_one(regularized);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_stream0 <= 1'b0;
      step_stage       <= 1'b0;
      step_load        <= 1'b0;
    end else begin
      step_stage <= z_valid && symbol_first;
      step_load  <= step_stage;
      if (pass_start)
        previous_stream0 <= 1'b0;
      else if (z_valid)
        previous_stream0 <= !z_stream;
    end
  end

  // only the held energy and step need enables
  always_ff @(posedge clk) begin
    if (e_valid)
      regularized <= energy_sum[32] ? 32'hFFFF_FFFF : energy_sum[31:0];
    fraction       <= 8'((regularized << (5'd31 - leading)) >> 23);
    fraction_shift <= leading[4] ? leading[3:0] : 4'd0;
    reciprocal     <= RECIPROCAL[fraction];
    if (step_stage)
      step_shift <= fraction_shift;
  end

  // ====================================================================
  // Shared multiplier
  // ====================================================================

  // One z occupies the multiplier for five cycles after z_valid:
  //   slot 0  z_re * LLR_GAIN + 2^15
  //   slot 1  z_im * LLR_GAIN + 2^15
  //   slot 2  MU * R, kept only after a new energy
  //   slot 3  e_re * s1 + rounding
  //   slot 4  e_im * s1 + rounding
  // z_valid must therefore come at least five cycles apart.

  logic [5:1]          slot;
  logic                symbol_stream;
  logic signed [15:0]  held_re;
  logic signed [15:0]  held_im;
  logic signed [15:0]  error;
  logic signed [33:0]  product;

  logic                use_z;
  logic                use_error;
  logic signed [16:0]  factor_a;
  logic signed [16:0]  factor_b;
  logic signed [33:0]  addend;
  logic signed [33:0]  step_round;
  logic signed [33:0]  sum;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot      <= '0;
      use_error <= 1'b0;
    end else begin
      slot      <= {slot[4:1], z_valid};
      use_error <= slot[2] || slot[3];
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid) begin
      symbol_stream <= z_stream;
      held_re       <= z_re;
      held_im       <= z_im;
    end
  end

  assign step_round = step_shift == 4'd0 ? 34'sd0 : 34'sd1 <<< (step_shift - 4'd1);

  // one-hot operand selects, with slot 0 as the idle choice so that
  // z_valid stays off the multiplier inputs
  assign use_z = !(slot[1] || slot[2] || slot[3] || slot[4]);

  assign factor_a = ({17{use_z}}            & 17'(z_re))
                  | ({17{slot[1]}}          & 17'(held_im))
                  | ({17{slot[2]}}          & {1'b0, mu})
                  | ({17{use_error}}        & 17'(error));
  assign factor_b = ({17{use_z || slot[1]}} & {1'b0, llr_gain})
                  | ({17{slot[2]}}          & {1'b0, reciprocal})
                  | ({17{use_error}}        & {1'b0, step_scale});
  assign addend   = ({34{use_z || slot[1]}} & 34'sd32768)
                  | ({34{use_error}}        & step_round);

  assign sum = factor_a * factor_b + addend;

  // The product is read one cycle after each slot but slot 2, which
  // goes to s1 instead, so it needs no enable.
  always_ff @(posedge clk) begin
    product <= sum;
    if (step_load)
      step_scale <= sum[31:16];
  end

  // ====================================================================
  // Soft mapping, real part in slot 1 and imaginary part in slot 2
  // ====================================================================

  logic [15:0]         apriori_word;
  logic signed [7:0]   apriori;
  logic signed [7:0]   extrinsic;
  logic signed [7:0]   posterior;
  logic signed [11:0]  mapped_next;
  logic signed [11:0]  mapped;

  assign apriori_word = symbol_stream ? apriori1 : apriori0;

  always_comb begin
    if (first_pass)
      apriori = 8'sd0;
    else if (slot[2])
      apriori = apriori_word[15:8];
    else
      apriori = apriori_word[7:0];
  end

  assign extrinsic = clamp127(product[33:16]);
  assign posterior = clamp127(18'(apriori) + 18'(extrinsic));
  assign mapped_next = soft_symbol(posterior);

  always_ff @(posedge clk) begin
    mapped <= mapped_next;
    if (slot[1])
      le_i <= extrinsic;
    if (slot[2])
      le_q <= extrinsic;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_update <= 1'b0;
      le_valid <= 1'b0;
    end else begin
      r_update <= slot[1];
      le_valid <= slot[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r0_re <= '0;
      r0_im <= '0;
      r1_re <= '0;
      r1_im <= '0;
    end else if (pass_start) begin
      r0_re <= '0;
      r0_im <= '0;
      r1_re <= '0;
      r1_im <= '0;
    end else if (slot[1]) begin
      if (symbol_stream)
        r1_re <= mapped_next;
      else
        r0_re <= mapped_next;
    end else if (slot[2]) begin
      if (symbol_stream)
        r1_im <= mapped_next;
      else
        r0_im <= mapped_next;
    end
  end

  // ====================================================================
  // Error, real part in slot 2 and imaginary part in slot 3
  // ====================================================================

  logic signed [15:0]  observed;

  assign observed = slot[3] ? held_im : held_re;

  always_ff @(posedge clk) begin
    error <= saturate16(34'(mapped) - 34'(observed));
  end

  // ====================================================================
  // Scaled error, real part in slot 4 and imaginary part in slot 5
  // ====================================================================

  logic signed [15:0]  scaled;

  assign scaled = saturate16(product >>> step_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      u0_re  <= '0;
      u0_im  <= '0;
      u1_re  <= '0;
      u1_im  <= '0;
      u_done <= '0;
    end else begin
      u_done <= slot[5] ? (symbol_stream ? 2'b10 : 2'b01) : 2'b00;
      if (pass_start) begin
        u0_re <= '0;
        u0_im <= '0;
        u1_re <= '0;
        u1_im <= '0;
      end else if (slot[4]) begin
        if (symbol_stream)
          u1_re <= scaled;
        else
          u0_re <= scaled;
      end else if (slot[5]) begin
        if (symbol_stream)
          u1_im <= scaled;
        else
          u0_im <= scaled;
      end
    end
  end

endmodule
