// ----------------------------------------------------------------------
// arosa_model_pkg.sv
// Bit-accurate reference model of the equalizer
// ----------------------------------------------------------------------

// verilator lint_off DECLFILENAME
// verilator lint_off UNUSEDSIGNAL

package arosa_model_pkg;

  // ====================================================================
  // Soft symbol table, round(1024 * tanh((4i + 2) / 16))
  // ====================================================================

  localparam int SOFT_TABLE [32] = '{
     127,  367,  568,  721,  829,  901,  948,  977,
     995, 1006, 1013, 1018, 1020, 1022, 1023, 1023,
    1023, 1024, 1024, 1024, 1024, 1024, 1024, 1024,
    1024, 1024, 1024, 1024, 1024, 1024, 1024, 1024
  };

  localparam int STREAMS     = 2;
  localparam int HYDROPHONES = 8;
  localparam int TAPS        = 32;
  localparam int SYMBOLS     = 128;
  localparam int HISTORY     = 32;

  class arosa_model;

    // ==================================================================
    // Registers and tap state
    // ==================================================================

    int unsigned mu, delta, gamma, llr_gain;
    int          cancel_re[2], cancel_im[2], init_re[2], init_im[2];
    bit          stream_en[2];

    int          w_re[2][8][32], w_im[2][8][32];
    bit          fresh[2];

    function new();
      mu       = 32'h1000;
      delta    = 32'h0100;
      gamma    = 32'h0010;
      llr_gain = 32'h1000;
      for (int s = 0; s < STREAMS; s++) begin
        cancel_re[s] = 0;
        cancel_im[s] = 0;
        init_re[s]   = 32'h0800;
        init_im[s]   = 0;
        stream_en[s] = 1'b1;
        fresh[s]     = 1'b1;
        for (int h = 0; h < HYDROPHONES; h++)
          for (int k = 0; k < TAPS; k++) begin
            w_re[s][h][k] = 0;
            w_im[s][h][k] = 0;
          end
      end
    endfunction

    function void datapath_reset();
      fresh[0] = 1'b1;
      fresh[1] = 1'b1;
    endfunction

    // ==================================================================
    // Arithmetic primitives
    // ==================================================================

    static function longint rnd(longint value, int shift);
      if (shift <= 0)
        return value;
      return (value + (longint'(1) <<< (shift - 1))) >>> shift;
    endfunction

    static function int sat16(longint value);
      if (value > 32767)
        return 32767;
      if (value < -32768)
        return -32768;
      return int'(value);
    endfunction

    static function int sat8(longint value);
      if (value > 127)
        return 127;
      if (value < -127)
        return -127;
      return int'(value);
    endfunction

    static function int signed16(int value);
      return int'($signed(16'(value)));
    endfunction

    static function int signed12(int value);
      return int'($signed(12'(value)));
    endfunction

    static function int signed8(int value);
      return int'($signed(8'(value)));
    endfunction

    function int soft_table(int index);
      return SOFT_TABLE[5'(index)];
    endfunction

    function int unsigned recip_table(int f);
      return (32'd16777215) / (32'd256 + f);
    endfunction

    // ==================================================================
    // One pass over one block
    // ==================================================================

    function void run_pass(input int pass,
                           input int x_re[8][160], input int x_im[8][160],
                           input int la_i[128][2], input int la_q[128][2],
                           output int le_i[128][2], output int le_q[128][2]);
      int     sample_re[8][160], sample_im[8][160];
      int     u_re[2], u_im[2];
      int     r_re[2], r_im[2];
      longint energy, v;
      int     m, f, shift;
      longint step, mu_value, delta_value, llr_gain_value;

      for (int h = 0; h < HYDROPHONES; h++)
        for (int i = 0; i < SYMBOLS + HISTORY; i++) begin
          sample_re[h][i] = signed12(x_re[h][i]);
          sample_im[h][i] = signed12(x_im[h][i]);
        end

      mu_value       = longint'(mu[15:0]);
      delta_value    = longint'(delta[15:0]);
      llr_gain_value = longint'(llr_gain[15:0]);

      for (int s = 0; s < STREAMS; s++) begin
        u_re[s] = 0;
        u_im[s] = 0;
        r_re[s] = 0;
        r_im[s] = 0;
      end

      for (int n = 0; n < SYMBOLS; n++) begin

        // step size, shared by both streams
        energy = 0;
        for (int h = 0; h < HYDROPHONES; h++)
          for (int k = 0; k < TAPS; k++) begin
            energy += longint'(sample_re[h][n - k + HISTORY]) * sample_re[h][n - k + HISTORY];
            energy += longint'(sample_im[h][n - k + HISTORY]) * sample_im[h][n - k + HISTORY];
          end
        v = energy + (delta_value <<< 8);
        if (v > longint'(32'hFFFF_FFFF))
          v = longint'(32'hFFFF_FFFF);

        m = 0;
        for (int b = 31; b >= 0; b--)
          if (v[b]) begin
            m = b;
            break;
          end
        if (m >= 8)
          f = int'((v >> (m - 8)) & 255);
        else
          f = int'((v << (8 - m)) & 255);

        step  = (mu_value * longint'(recip_table(f))) >>> 16;
        shift = (m > 16) ? m - 16 : 0;

        for (int s = 0; s < STREAMS; s++) begin
          int     gain_floor, wr, wi, g, xr, xi;
          longint dr, di, y_re, y_im;
          int     y16_re, y16_im, q_re, q_im, c_re, c_im, z_re, z_im;
          int     la_re_s, la_im_s, le_re_s, le_im_s, lp_re, lp_im;
          int     soft_re, soft_im, e_re, e_im;

          if (!stream_en[s]) begin
            le_i[n][s] = 0;
            le_q[n][s] = 0;
            continue;
          end

          // tap update and filter
          gain_floor = int'(gamma[5:0]);
          y_re = 0;
          y_im = 0;
          for (int h = 0; h < HYDROPHONES; h++)
            for (int k = 0; k < TAPS; k++) begin
              if (fresh[s]) begin
                wr = (k == 0) ? signed16(init_re[s]) : 0;
                wi = (k == 0) ? signed16(init_im[s]) : 0;
              end else begin
                wr = w_re[s][h][k];
                wi = w_im[s][h][k];
              end

              if (n > 0) begin
                g  = gain_floor + (((wr < 0 ? -wr : wr) + (wi < 0 ? -wi : wi)) >>> 10);
                g  = (g > 127) ? 127 : g;
                xr = sample_re[h][n - 1 - k + HISTORY];
                xi = sample_im[h][n - 1 - k + HISTORY];
                dr = longint'(u_re[s]) * xr + longint'(u_im[s]) * xi;
                di = longint'(u_im[s]) * xr - longint'(u_re[s]) * xi;
                wr = sat16(longint'(wr) + rnd(dr * g, 22));
                wi = sat16(longint'(wi) + rnd(di * g, 22));
              end

              w_re[s][h][k] = wr;
              w_im[s][h][k] = wi;

              xr = sample_re[h][n - k + HISTORY];
              xi = sample_im[h][n - k + HISTORY];
              y_re += longint'(wr) * xr - longint'(wi) * xi;
              y_im += longint'(wr) * xi + longint'(wi) * xr;
            end
          fresh[s] = 1'b0;

          // cancellation
          if (!stream_en[1 - s] || (s == 0 && n == 0)) begin
            q_re = 0;
            q_im = 0;
          end else begin
            q_re = r_re[1 - s];
            q_im = r_im[1 - s];
          end
          c_re   = signed16(cancel_re[s]);
          c_im   = signed16(cancel_im[s]);
          y16_re = sat16(rnd(y_re, 14));
          y16_im = sat16(rnd(y_im, 14));
          z_re   = sat16(longint'(y16_re) - rnd(longint'(c_re) * q_re - longint'(c_im) * q_im, 14));
          z_im   = sat16(longint'(y16_im) - rnd(longint'(c_re) * q_im + longint'(c_im) * q_re, 14));

          // soft mapping
          // sign(0) is taken as 0, so Lp = 0 gives r = 0 rather than T[0].
          la_re_s = (pass <= 1) ? 0 : signed8(la_i[n][s]);
          la_im_s = (pass <= 1) ? 0 : signed8(la_q[n][s]);
          le_re_s = sat8(rnd(longint'(z_re) * llr_gain_value, 16));
          le_im_s = sat8(rnd(longint'(z_im) * llr_gain_value, 16));
          lp_re   = sat8(longint'(la_re_s) + longint'(le_re_s));
          lp_im   = sat8(longint'(la_im_s) + longint'(le_im_s));
          soft_re = (lp_re > 0) ? SOFT_TABLE[lp_re >>> 2] : (lp_re < 0) ? -SOFT_TABLE[(-lp_re) >>> 2] : 0;
          soft_im = (lp_im > 0) ? SOFT_TABLE[lp_im >>> 2] : (lp_im < 0) ? -SOFT_TABLE[(-lp_im) >>> 2] : 0;
          e_re    = sat16(longint'(soft_re) - longint'(z_re));
          e_im    = sat16(longint'(soft_im) - longint'(z_im));

          r_re[s]    = soft_re;
          r_im[s]    = soft_im;
          le_i[n][s] = le_re_s;
          le_q[n][s] = le_im_s;

          // scaled error for the next update
          u_re[s] = sat16(rnd(longint'(e_re) * step, shift));
          u_im[s] = sat16(rnd(longint'(e_im) * step, shift));
        end
      end
    endfunction

  endclass

endpackage

// verilator lint_on UNUSEDSIGNAL
// verilator lint_on DECLFILENAME
