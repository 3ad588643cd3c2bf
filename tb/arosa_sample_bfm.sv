// ----------------------------------------------------------------------
// arosa_sample_bfm.sv
// ADC board side of the sample port
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module arosa_sample_bfm (
  input  logic        smp_clk,
  output logic        smp_frame,
  output logic [11:0] smp_data
);

  // ====================================================================
  // Frame queue
  // ====================================================================

  // length is the number of words driven (16 for a full frame, fewer for
  // a frame cut by the next one, more for trailing words without
  // smp_frame), spacing the cycles from this frame start to the next
  typedef struct {
    int          index;
    logic [11:0] words[16];
    int          length;
    int          spacing;
  } request_t;

  request_t     pending[$];
  request_t     current;
  int           position = 0;
  int           cooldown = 0;
  bit           active   = 1'b0;

  bit           junk_enable  = 1'b0;
  int unsigned  random_state = 32'h0bad_cafe;

  int           started      = 0;
  int           finished     = 0;
  int           last_started = -1;
  int           last_finished = -1;
  realtime      last_start_time = 0;
  realtime      last_end_time   = 0;
  event         frame_started;
  event         frame_finished;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void push(input int index, input logic [11:0] words[16], input int length,
                               input int spacing);
    request_t request;
    request.index   = index;
    request.words   = words;
    request.length  = length;
    request.spacing = spacing;
    pending.push_back(request);
  endfunction

  function automatic void flush();
    pending.delete();
  endfunction

  // lets the next frame start at once, whatever the spacing of the last
  function automatic void restart();
    if (!active)
      cooldown = 0;
  endfunction

  // ====================================================================
  // Driver
  // ====================================================================

  // Words change on the falling edge of smp_clk. A frame counts as
  // finished at the rising edge that samples its last word.

  initial begin
    smp_frame = 1'b0;
    smp_data  = 12'h000;
    forever begin
      @(negedge smp_clk);
      if (cooldown > 0)
        cooldown--;

      if (cooldown == 0 && pending.size() > 0) begin
        current         = pending.pop_front();
        position        = 0;
        cooldown        = current.spacing;
        active          = 1'b1;
        started++;
        last_started    = current.index;
        last_start_time = $realtime;
        -> frame_started;
      end

      if (active && position < current.length) begin
        smp_frame = (position == 0);
        smp_data  = (position < 16) ? current.words[position] : 12'(next_random());
        position++;
        if (position == current.length) begin
          active = 1'b0;
          @(posedge smp_clk);
          finished++;
          last_finished = current.index;
          last_end_time = $realtime;
          -> frame_finished;
        end
      end else begin
        smp_frame = 1'b0;
        smp_data  = junk_enable ? 12'(next_random()) : 12'h000;
      end
    end
  end

endmodule
