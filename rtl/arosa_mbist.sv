// ----------------------------------------------------------------------
// arosa_mbist.sv
// March C- controller for all memory macros
// ----------------------------------------------------------------------

module arosa_mbist
  import arosa_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // control
  input  logic              start,
  output logic              busy,
  output logic              done_pulse,

  // collar bus
  output logic              bist_en,
  output logic              bist_we,
  output logic              bist_re,
  output logic [8:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_cmp,
  output logic              bist_expect,
  output logic              bist_clear,
  input  logic [MACROS-1:0] fail,

  // status
  output logic [7:0]        fail_mask,
  output logic [2:0]        first_fail,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [2:0]        bist_bank
);

  localparam int LAST_ELEMENT = 5;
  localparam int SETUP_CYCLES = 4;
  localparam int DRAIN_CYCLES = 6;

  typedef enum logic [1:0] {
    IDLE,
    SETUP,
    MARCH,
    DRAIN
  } state_t;

  state_t     state;
  logic [2:0] count;
  logic [2:0] element;
  logic       second_op;
  logic [8:0] address;

  // ====================================================================
  // March C- elements
  // ====================================================================

  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0,
  // 5: up r0
  logic       two_ops;
  logic       descending;
  logic       op_read;
  logic       op_write;
  logic       read_value;
  logic       write_value;
  logic       last_address;
  logic       next_descending;
  logic [2:0] lowest_fail;

  assign two_ops         = (element != 3'd0) && (element != 3'(LAST_ELEMENT));
  assign descending      = (element == 3'd3) || (element == 3'd4);
  assign next_descending = (element == 3'd2) || (element == 3'd3);
  assign read_value      = (element == 3'd2) || (element == 3'd4);
  assign write_value     = (element == 3'd1) || (element == 3'd3);
  assign op_read         = two_ops ? !second_op : (element == 3'(LAST_ELEMENT));
  assign op_write        = two_ops ? second_op : (element == 3'd0);
  assign last_address    = descending ? (address == 9'd0) : (address == 9'h1ff);

  always_comb begin
    lowest_fail = 3'd0;
    for (int i = MACROS - 1; i >= 0; i--) begin
      if (fail[i]) begin
        lowest_fail = 3'(i);
      end
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      element    <= '0;
      second_op  <= 1'b0;
      address    <= '0;
      busy       <= 1'b0;
      done_pulse <= 1'b0;
      bist_en    <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      done_pulse <= 1'b0;
      unique case (state)
        IDLE: begin
          if (start) begin
            state      <= SETUP;
            count      <= '0;
            element    <= '0;
            second_op  <= 1'b0;
            address    <= '0;
            busy       <= 1'b1;
            bist_en    <= 1'b1;
            bist_clear <= 1'b1;
          end
        end

        // The macros take no access in the cycle on either side of a
        // change of BIST_EN, and the gated collars need a few edges to
        // clear, so the march waits here.
        SETUP: begin
          count <= count + 3'd1;
          if (count == 3'(SETUP_CYCLES - 1)) begin
            state      <= MARCH;
            bist_clear <= 1'b0;
          end
        end

        MARCH: begin
          if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element == 3'(LAST_ELEMENT)) begin
              state <= DRAIN;
              count <= '0;
            end else begin
              element <= element + 3'd1;
              address <= next_descending ? 9'h1ff : 9'h000;
            end
          end
        end

        DRAIN: begin
          count <= count + 3'd1;
          if (count == 3'(DRAIN_CYCLES - 1)) begin
            state      <= IDLE;
            busy       <= 1'b0;
            done_pulse <= 1'b1;
            bist_en    <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ====================================================================
  // Collar bus
  // ====================================================================

  logic read_expect;
  logic compare_q;
  logic expect_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_we     <= 1'b0;
      bist_re     <= 1'b0;
      bist_addr   <= '0;
      bist_data   <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      bist_we <= (state == MARCH) && op_write;
      bist_re <= (state == MARCH) && op_read;
      if (state == MARCH) begin
        bist_addr   <= address;
        bist_data   <= write_value;
        read_expect <= read_value;
      end
    end
  end

  // Compare two cycles after the read, when its data is in the collar's
  // read register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_q   <= 1'b0;
      expect_q    <= 1'b0;
      bist_cmp    <= 1'b0;
      bist_expect <= 1'b0;
    end else begin
      compare_q   <= bist_re;
      expect_q    <= read_expect;
      bist_cmp    <= compare_q;
      bist_expect <= expect_q;
    end
  end

  // ====================================================================
  // Result
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_mask <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_bank <= '0;
    end else if ((state == IDLE) && start) begin
      fail_mask <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_bank <= '0;
    end else if ((state == DRAIN) && (count == 3'(DRAIN_CYCLES - 1))) begin
      fail_mask[MACROS-1:0] <= fail;
      bist_done             <= 1'b1;
      bist_fail             <= |fail;
      bist_bank             <= lowest_fail;
    end
  end

  assign first_fail = bist_bank;

endmodule
