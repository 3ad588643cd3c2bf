// ----------------------------------------------------------------------
// arosa_ring.sv
// Ring write slot, block tags, queue and drops
// ----------------------------------------------------------------------

module arosa_ring (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  // control
  input  logic        run,
  input  logic        write_open,
  input  logic        hold,
  input  logic        restart,
  input  logic        empty,
  // capture FIFO
  input  logic        frame_valid,
  output logic        frame_pop,
  input  logic        frame_lost,
  // ring write
  output logic        write_enable,
  output logic [8:0]  write_address,
  // block queue
  input  logic        busy,
  input  logic [1:0]  busy_slot,
  input  logic        take,
  input  logic        flush,
  output logic [1:0]  queued,
  output logic [1:0]  head_slot,
  output logic [7:0]  head_tag,
  output logic        head_history,
  // drops
  output logic [15:0] drops,
  output logic        drop_event,
  // clock wake-up
  output logic        wake
);

  // A lost frame sits behind the frames that were in the FIFO when it was
  // lost. A pop within this many cycles before the loss report is taken as
  // one of them, because the FIFO may have looked full to the sample side.
  localparam int RECENT_CYCLES = 64;
  localparam int LOSSES        = 6;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  logic [1:0] write_slot;
  logic [6:0] write_symbol;
  logic       dropping;
  logic       history;
  logic [7:0] next_tag;

  logic [1:0] entry_slot    [2];
  logic [7:0] entry_tag     [2];
  logic       entry_history [2];
  logic [1:0] count;

  logic [2:0] lost_count;
  logic [2:0] lost_lead [LOSSES];
  logic [6:0] pop_age;

  // ----------------------------------------------------------------------
  // Frame events
  // ----------------------------------------------------------------------

  logic phantom;
  logic event_valid;
  logic first;
  logic guarded;
  logic drop_now;
  logic new_drop;
  logic complete;
  logic admit;
  logic push;
  logic recent;

  always_comb begin
    phantom     = (lost_count != 3'd0) && ((lost_lead[0] == 3'd0) || !frame_valid) && !hold && !restart;
    frame_pop   = frame_valid && write_open && !hold && !restart && !phantom;
    event_valid = frame_pop || phantom;
    first       = (write_symbol == 7'd0);

    // protected slots
    guarded = 1'b0;
    if (busy && (write_slot == busy_slot || write_slot == busy_slot - 2'd1))
      guarded = 1'b1;
    if (count != 2'd0 && write_slot == entry_slot[0])
      guarded = 1'b1;
    if (count != 2'd0 && !busy && write_slot == entry_slot[0] - 2'd1)
      guarded = 1'b1;
    if (count == 2'd2 && write_slot == entry_slot[1])
      guarded = 1'b1;

    drop_now      = first ? (phantom || guarded) : (dropping || phantom);
    complete      = event_valid && (write_symbol == 7'd127);
    admit         = complete && !drop_now && (count != 2'd2 || take);
    push          = admit && run;
    new_drop      = complete && !admit;
    write_enable  = frame_pop && !drop_now;
    write_address = {write_slot, write_symbol};
    recent        = (pop_age < 7'(RECENT_CYCLES));
  end

  // ----------------------------------------------------------------------
  // Write position and history
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot   <= '0;
      write_symbol <= '0;
      dropping     <= 1'b0;
      history      <= 1'b0;
      next_tag     <= '0;
    end else if (empty) begin
      write_slot   <= '0;
      write_symbol <= '0;
      dropping     <= 1'b0;
      history      <= 1'b0;
    end else if (restart) begin
      write_symbol <= '0;
      dropping     <= 1'b0;
      history      <= 1'b0;
    end else if (event_valid) begin
      write_symbol <= write_symbol + 7'd1;
      dropping     <= drop_now && !complete;
      if (complete) begin
        next_tag <= next_tag + 8'd1;
        if (admit) begin
          write_slot <= write_slot + 2'd1;
          history    <= 1'b1;
        end else begin
          history    <= 1'b0;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lost frames
  // ----------------------------------------------------------------------

  // pops still ahead of each lost frame, oldest first
  logic [2:0] lead_next  [LOSSES];
  logic [2:0] count_next;
  logic [2:0] tail;

  always_comb begin
    for (int j = 0; j < LOSSES; j++) begin
      if (frame_pop && lost_lead[j] != 3'd0)
        lead_next[j] = lost_lead[j] - 3'd1;
      else
        lead_next[j] = lost_lead[j];
    end

    if (phantom) begin
      for (int j = 0; j < LOSSES - 1; j++)
        lead_next[j] = lead_next[j+1];
      lead_next[LOSSES-1] = '0;
    end

    tail       = phantom ? lost_count - 3'd1 : lost_count;
    count_next = tail;
    if (frame_lost && tail != 3'(LOSSES)) begin
      for (int j = 0; j < LOSSES; j++)
        if (tail == 3'(j))
          lead_next[j] = (recent || frame_pop) ? 3'd3 : 3'd4;
      count_next = tail + 3'd1;
    end
  end

  // The age counts cycles of the free-running clock, so that it stays
  // true while clk is gated. A pop happens only in a cycle in which clk
  // runs.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      pop_age <= 7'(RECENT_CYCLES);
    end else begin
      if (frame_pop)
        pop_age <= '0;
      else if (pop_age < 7'(RECENT_CYCLES))
        pop_age <= pop_age + 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost_count <= '0;
      for (int j = 0; j < LOSSES; j++)
        lost_lead[j] <= '0;
    end else begin
      if (restart || empty || hold) begin
        lost_count <= '0;
      end else begin
        lost_count <= count_next;
        for (int j = 0; j < LOSSES; j++)
          lost_lead[j] <= lead_next[j];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Block queue
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count            <= '0;
      entry_slot[0]    <= '0;
      entry_slot[1]    <= '0;
      entry_tag[0]     <= '0;
      entry_tag[1]     <= '0;
      entry_history[0] <= 1'b0;
      entry_history[1] <= 1'b0;
    end else if (empty) begin
      count <= '0;
    end else if (flush) begin
      count <= push ? 2'd1 : 2'd0;
      if (push) begin
        entry_slot[0]    <= write_slot;
        entry_tag[0]     <= next_tag;
        entry_history[0] <= history;
      end
    end else begin
      if (take && count != 2'd0) begin
        entry_slot[0]    <= entry_slot[1];
        entry_tag[0]     <= entry_tag[1];
        entry_history[0] <= entry_history[1];
      end

      if (push) begin
        if (count == 2'd0 || (count == 2'd1 && take)) begin
          entry_slot[0]    <= write_slot;
          entry_tag[0]     <= next_tag;
          entry_history[0] <= history;
        end else begin
          entry_slot[1]    <= write_slot;
          entry_tag[1]     <= next_tag;
          entry_history[1] <= history;
        end
      end

      if (push && !(take && count != 2'd0))
        count <= count + 2'd1;
      else if (!push && take && count != 2'd0)
        count <= count - 2'd1;
    end
  end

  // a lost frame still waits to be counted
  assign wake         = (lost_count != 3'd0);

  assign queued       = count;
  assign head_slot    = entry_slot[0];
  assign head_tag     = entry_tag[0];
  assign head_history = entry_history[0];

  // ----------------------------------------------------------------------
  // Drop count
  // ----------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops      <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= new_drop && !restart && !empty;
      if (new_drop && !restart && !empty && drops != 16'hFFFF)
        drops <= drops + 16'd1;
    end
  end

endmodule
