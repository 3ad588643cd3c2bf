// ----------------------------------------------------------------------
// arosa_packet_parser.sv
// Host packet parser and a priori LLR writer
// ----------------------------------------------------------------------

module arosa_packet_parser (
  input  logic        clk,
  input  logic        rst_n,

  // receive FIFO
  input  logic        rx_valid,
  input  logic [7:0]  rx_byte,
  output logic        rx_pop,

  // register access
  output logic        reg_write,
  output logic        reg_read,
  output logic [7:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic        reply_busy,

  // status events
  output logic        header_error,
  output logic        llr_reject,

  // BIST start
  input  logic        bist_decided,

  // clock wake-up
  output logic        active,
  output logic        write_coming,
  output logic        llr_busy,

  // block state
  input  logic [1:0]  stream_en,
  input  logic [7:0]  cur_tag,
  input  logic [2:0]  cur_pass,
  input  logic [2:0]  llr_last_pass,
  input  logic [7:0]  llr_read_limit,
  output logic [2:0]  apri_pass,
  output logic [7:0]  apri_symbols,

  // LLR bank port A
  output logic        llr_wen,
  output logic [7:0]  llr_waddr,
  output logic [15:0] llr_wdata
);

  localparam logic [7:0] HEADER_WRITE = 8'h10;
  localparam logic [7:0] HEADER_READ  = 8'h20;
  localparam logic [7:0] HEADER_LLR   = 8'h30;
  localparam logic [7:0] ADDR_CMD     = 8'h02;
  localparam int         CMD_BIST     = 2;

  // ====================================================================
  // State
  // ====================================================================

  typedef enum logic [3:0] {
    HEADER,
    WRITE_ADDRESS,
    WRITE_HIGH,
    WRITE_LOW,
    BIST_WAIT,
    READ_ADDRESS,
    READ_REPLY,
    LLR_TAG,
    LLR_PASS,
    LLR_CHECK,
    LLR_I,
    LLR_Q,
    DISCARD
  } parse_state_t;

  parse_state_t state;
  logic [7:0]   write_high;
  logic [7:0]   packet_tag;
  logic [7:0]   packet_pass;
  logic         both_streams;
  logic         single_stream;
  logic [8:0]   word_index;
  logic [8:0]   last_word;
  logic [7:0]   llr_i;
  logic [9:0]   discard_count;

  // a priori progress, for the tag of the last accepted packet
  logic [7:0]   apri_tag;
  logic [2:0]   apri_pass_q;
  logic [7:0]   apri_count;
  logic         symbol_written;

  // ====================================================================
  // A priori checks
  // ====================================================================

  logic       tag_match;
  logic       apri_current;
  logic [2:0] expected_pass;
  logic       accept;
  logic [6:0] symbol;
  logic       stream;
  logic       write_allowed;
  logic       abandon;
  logic [8:0] packet_words;

  assign packet_words = (stream_en == 2'b11) ? 9'd256 : (stream_en == 2'b00) ? 9'd0 : 9'd128;
  assign tag_match    = (packet_tag == cur_tag);
  assign apri_current = (apri_tag == cur_tag);

  // Packets of a block come in pass order, so the next one is the pass
  // after the last accepted, or pass 2. It is taken whether or not the
  // pass before it has started.
  assign expected_pass = (apri_current && (apri_pass_q >= 3'd2)) ? apri_pass_q + 3'd1 : 3'd2;
  assign accept        = tag_match && (llr_last_pass != 3'd0) && (stream_en != 2'b00)
                      && (packet_pass == {5'd0, expected_pass})
                      && (expected_pass <= llr_last_pass);

  assign symbol = both_streams ? word_index[7:1] : word_index[6:0];
  assign stream = both_streams ? word_index[0] : single_stream;

  // A word overwrites the word of the pass before it, so it waits until
  // that pass has read its symbol. Pass 2 overwrites only the words of an
  // earlier block.
  assign write_allowed = (apri_pass_q == 3'd2)
                      || (cur_pass >= apri_pass_q)
                      || ((cur_pass == apri_pass_q - 3'd1) && ({1'b0, symbol} < llr_read_limit));

  // Block abandoned by a datapath reset or a new block: the rest of the
  // packet is read and dropped, so the link cannot wait forever.
  assign abandon = !tag_match || (llr_last_pass == 3'd0);

  // ====================================================================
  // Byte consumption
  // ====================================================================

  always_comb begin
    rx_pop = 1'b0;
    case (state)
      HEADER,
      WRITE_ADDRESS,
      WRITE_HIGH,
      WRITE_LOW,
      READ_ADDRESS,
      LLR_TAG,
      LLR_PASS,
      LLR_Q,
      DISCARD:  rx_pop = rx_valid;
      LLR_I:    rx_pop = rx_valid && write_allowed && !abandon;
      default:  rx_pop = 1'b0;
    endcase
  end

  // ====================================================================
  // Parser
  // ====================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= HEADER;
      write_high     <= '0;
      packet_tag     <= '0;
      packet_pass    <= '0;
      both_streams   <= 1'b0;
      single_stream  <= 1'b0;
      word_index     <= '0;
      last_word      <= '0;
      llr_i          <= '0;
      discard_count  <= '0;
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      reg_address    <= '0;
      reg_write_data <= '0;
      header_error   <= 1'b0;
      llr_reject     <= 1'b0;
      llr_wen        <= 1'b0;
      llr_waddr      <= '0;
      llr_wdata      <= '0;
      symbol_written <= 1'b0;
    end else begin
      reg_write      <= 1'b0;
      reg_read       <= 1'b0;
      header_error   <= 1'b0;
      llr_reject     <= 1'b0;
      llr_wen        <= 1'b0;
      symbol_written <= 1'b0;

      case (state)
        HEADER: begin
          if (rx_valid) begin
            case (rx_byte)
              HEADER_WRITE: state <= WRITE_ADDRESS;
              HEADER_READ:  state <= READ_ADDRESS;
              HEADER_LLR:   state <= LLR_TAG;
              default:      header_error <= 1'b1;
            endcase
          end
        end

        // register write
        WRITE_ADDRESS: begin
          if (rx_valid) begin
            reg_address <= rx_byte;
            state       <= WRITE_HIGH;
          end
        end

        WRITE_HIGH: begin
          if (rx_valid) begin
            write_high <= rx_byte;
            state      <= WRITE_LOW;
          end
        end

        // A BIST start is decided before the next packet is taken, so that
        // a STATUS read behind it sees the outcome.
        WRITE_LOW: begin
          if (rx_valid) begin
            reg_write      <= 1'b1;
            reg_write_data <= {write_high, rx_byte};
            if (reg_address == ADDR_CMD && rx_byte[CMD_BIST])
              state <= BIST_WAIT;
            else
              state <= HEADER;
          end
        end

        BIST_WAIT: begin
          if (bist_decided)
            state <= HEADER;
        end

        // register read
        READ_ADDRESS: begin
          if (rx_valid) begin
            reg_address <= rx_byte;
            state       <= READ_REPLY;
          end
        end

        READ_REPLY: begin
          if (!reply_busy) begin
            reg_read <= 1'b1;
            state    <= HEADER;
          end
        end

        // a priori header
        LLR_TAG: begin
          if (rx_valid) begin
            packet_tag <= rx_byte;
            state      <= LLR_PASS;
          end
        end

        LLR_PASS: begin
          if (rx_valid) begin
            packet_pass <= rx_byte;
            state       <= LLR_CHECK;
          end
        end

        LLR_CHECK: begin
          both_streams  <= (stream_en == 2'b11);
          single_stream <= (stream_en == 2'b10);
          last_word     <= packet_words - 9'd1;
          word_index    <= '0;
          if (accept) begin
            state <= LLR_I;
          end else begin
            llr_reject    <= 1'b1;
            discard_count <= {packet_words, 1'b0};
            state         <= (packet_words == 9'd0) ? HEADER : DISCARD;
          end
        end

        // a priori words
        LLR_I: begin
          if (abandon) begin
            discard_count <= {last_word - word_index + 9'd1, 1'b0};
            state         <= DISCARD;
          end else if (rx_pop) begin
            llr_i <= rx_byte;
            state <= LLR_Q;
          end
        end

        LLR_Q: begin
          if (rx_valid) begin
            llr_wen        <= 1'b1;
            llr_waddr      <= {symbol, stream};
            llr_wdata      <= {rx_byte, llr_i};
            symbol_written <= !both_streams || word_index[0];
            word_index     <= word_index + 9'd1;
            state          <= (word_index == last_word) ? HEADER : LLR_I;
          end
        end

        DISCARD: begin
          if (rx_valid) begin
            discard_count <= discard_count - 10'd1;
            if (discard_count == 10'd1)
              state <= HEADER;
          end
        end

        default: state <= HEADER;
      endcase
    end
  end

  // ====================================================================
  // Clock wake-up
  // ====================================================================

  logic [2:0] apri_pass_next;
  logic [7:0] apri_symbols_next;

  assign apri_pass_next    = apri_current ? apri_pass_q : 3'd0;
  assign apri_symbols_next = apri_current ? apri_count : 8'd0;

  // Every pulse of the parser is set from a state other than HEADER, or
  // from HEADER with a byte waiting, so it is always cleared in time.
  assign active       = (state != HEADER)
                     || (apri_pass != apri_pass_next)
                     || (apri_symbols != apri_symbols_next);
  assign write_coming = (state == WRITE_LOW);
  assign llr_busy     = (state == LLR_I) || (state == LLR_Q);

  // ====================================================================
  // A priori progress
  // ====================================================================

  // The count moves one cycle after the word is written, and the outputs
  // are registered again, so a sweep never reads a word in its write cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apri_tag     <= '0;
      apri_pass_q  <= '0;
      apri_count   <= '0;
      apri_pass    <= '0;
      apri_symbols <= '0;
    end else begin
      if (state == LLR_CHECK && accept) begin
        apri_tag    <= packet_tag;
        apri_pass_q <= packet_pass[2:0];
        apri_count  <= '0;
      end else if (state == LLR_I && abandon) begin
        apri_pass_q <= '0;
        apri_count  <= '0;
      end else if (symbol_written) begin
        apri_count <= apri_count + 8'd1;
      end

      apri_pass    <= apri_pass_next;
      apri_symbols <= apri_symbols_next;
    end
  end

endmodule
