// ----------------------------------------------------------------------
// arosa_packet_builder.sv
// Extrinsic packets and read replies to the host
// ----------------------------------------------------------------------

module arosa_packet_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // extrinsic packet
  input  logic        tx_hdr_valid,
  input  logic [7:0]  tx_hdr_tag,
  input  logic [2:0]  tx_hdr_pass,
  input  logic [8:0]  tx_words,
  input  logic        tx_abort,
  input  logic        le_valid,
  input  logic [7:0]  le_i,
  input  logic [7:0]  le_q,
  output logic        le_ready,

  // read reply
  input  logic        reply_valid,
  input  logic [7:0]  reply_address,
  input  logic [15:0] reply_data,
  output logic        reply_busy,

  // transmit FIFO
  output logic        tx_push,
  output logic [7:0]  tx_byte,
  input  logic        tx_space,

  // clock wake-up
  output logic        active
);

  localparam int         QUEUE_DEPTH      = 8;
  localparam int         READY_FREE       = 6;
  localparam logic [7:0] HEADER_REPLY     = 8'hA0;
  localparam logic [7:0] HEADER_EXTRINSIC = 8'hB0;

  typedef enum logic [1:0] {
    WORD,
    LAST,
    HEAD,
    CLOSE
  } token_kind_t;

  typedef struct packed {
    token_kind_t kind;
    logic [15:0] payload;
  } token_t;

  // ====================================================================
  // Token queue
  // ====================================================================

  // Headers, LLR words and packet ends queue here in order. A read reply
  // is held apart, because it may only go out between packets.
  token_t     queue [QUEUE_DEPTH];
  logic [2:0] queue_write;
  logic [2:0] queue_read;
  logic [3:0] queue_count;
  logic [8:0] open_words;
  logic       enqueue;
  logic       dequeue;
  token_t     token_in;
  token_t     head;

  always_comb begin
    enqueue  = 1'b0;
    token_in = '{kind: WORD, payload: {le_q, le_i}};
    if (tx_hdr_valid) begin
      enqueue  = 1'b1;
      token_in = '{kind: HEAD, payload: {tx_hdr_tag, 4'd0, tx_words != 9'd0, tx_hdr_pass}};
    end else if (open_words != 9'd0 && le_valid) begin
      enqueue = 1'b1;
      if (tx_abort || open_words == 9'd1)
        token_in.kind = LAST;
    end else if (open_words != 9'd0 && tx_abort) begin
      enqueue  = 1'b1;
      token_in = '{kind: CLOSE, payload: '0};
    end
  end

  assign head = queue[queue_read];

  // The queue words hold still between tokens, so they take a clock of
  // their own.
  logic queue_clk;

  arosa_clock_gate u_queue_clock_gate (
    .clk         (clk),
    .enable      (enqueue),
    .test_enable (test_mode),
    .gclk        (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (enqueue)
      queue[queue_write] <= token_in;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      open_words  <= '0;
      le_ready    <= 1'b0;
    end else begin
      if (enqueue)
        queue_write <= queue_write + 3'd1;
      if (dequeue)
        queue_read <= queue_read + 3'd1;
      if (enqueue && !dequeue)
        queue_count <= queue_count + 4'd1;
      else if (dequeue && !enqueue)
        queue_count <= queue_count - 4'd1;

      if (tx_hdr_valid)
        open_words <= tx_words;
      else if (tx_abort)
        open_words <= '0;
      else if (le_valid && open_words != 9'd0)
        open_words <= open_words - 9'd1;

      // room for six more words, 12 bytes
      le_ready <= (queue_count + 4'(enqueue) - 4'(dequeue)) <= 4'(QUEUE_DEPTH - READY_FREE);
    end
  end

  // ====================================================================
  // Byte emission
  // ====================================================================

  logic        reply_pending;
  logic [7:0]  reply_address_q;
  logic [15:0] reply_data_q;
  logic [1:0]  reply_step;
  logic [1:0]  token_step;
  logic        in_packet;
  logic        send_reply;
  logic        send_token;
  logic        reply_done;
  logic        token_done;

  assign reply_busy = reply_pending;
  assign send_reply = reply_pending && (reply_step != 2'd0 || (!in_packet && token_step == 2'd0));
  assign send_token = !send_reply && (queue_count != 4'd0);

  always_comb begin
    tx_push    = 1'b0;
    tx_byte    = '0;
    reply_done = 1'b0;
    token_done = 1'b0;

    if (send_reply) begin
      tx_push    = tx_space;
      reply_done = tx_space && (reply_step == 2'd3);
      case (reply_step)
        2'd0:    tx_byte = HEADER_REPLY;
        2'd1:    tx_byte = reply_address_q;
        2'd2:    tx_byte = reply_data_q[15:8];
        default: tx_byte = reply_data_q[7:0];
      endcase
    end else if (send_token) begin
      case (head.kind)
        HEAD: begin
          tx_push    = tx_space;
          token_done = tx_space && (token_step == 2'd2);
          case (token_step)
            2'd0:    tx_byte = HEADER_EXTRINSIC;
            2'd1:    tx_byte = head.payload[15:8];
            default: tx_byte = {5'd0, head.payload[2:0]};
          endcase
        end

        CLOSE: begin
          token_done = 1'b1;
        end

        default: begin
          tx_push    = tx_space;
          token_done = tx_space && (token_step == 2'd1);
          tx_byte    = (token_step == 2'd0) ? head.payload[7:0] : head.payload[15:8];
        end
      endcase
    end
  end

  assign dequeue = token_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_pending   <= 1'b0;
      reply_address_q <= '0;
      reply_data_q    <= '0;
      reply_step      <= '0;
      token_step      <= '0;
      in_packet       <= 1'b0;
    end else begin
      // read reply
      if (reply_valid) begin
        reply_pending   <= 1'b1;
        reply_address_q <= reply_address;
        reply_data_q    <= reply_data;
      end else if (reply_done) begin
        reply_pending <= 1'b0;
      end

      if (send_reply && tx_space)
        reply_step <= reply_step + 2'd1;

      // packet tokens
      if (token_done)
        token_step <= '0;
      else if (send_token && tx_space)
        token_step <= token_step + 2'd1;

      // A packet with no words ends with its header, so only a header
      // with words opens one.
      if (token_done && head.kind == HEAD)
        in_packet <= head.payload[3];
      else if (token_done && (head.kind == LAST || head.kind == CLOSE))
        in_packet <= 1'b0;
    end
  end

  // ====================================================================
  // Clock wake-up
  // ====================================================================

  // at rest with an empty queue, no reply and le_ready high
  assign active = (queue_count != 4'd0)
               || (open_words != 9'd0)
               || !le_ready
               || reply_pending
               || (reply_step != 2'd0)
               || (token_step != 2'd0)
               || in_packet;

endmodule
