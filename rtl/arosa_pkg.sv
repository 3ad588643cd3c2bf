// ----------------------------------------------------------------------
// arosa_pkg.sv
// Sizes and constants of the equalizer
// ----------------------------------------------------------------------

package arosa_pkg;

  // sizing
  localparam int LANES          = 2;
  localparam int FRAME_WORDS    = 16;

  // memories
  localparam int SAMPLE_BANKS   = 4;
  localparam int MACROS         = SAMPLE_BANKS + LANES + 1;
  localparam int LLR_INDEX      = SAMPLE_BANKS + LANES;

  // widths
  localparam int SAMPLE_W       = 12;
  localparam int TAP_W          = 16;
  localparam int PSUM_W         = 38;
  localparam int ENERGY_W       = 32;
  localparam int LLR_W          = 8;

  // hydrophones of a lane: 4 and 4, or 3, 3 and 2
  function automatic int lane_hydrophones(input int lane);
    if (LANES == 2)
      return 4;
    return (lane == 2) ? 2 : 3;
  endfunction

  function automatic int lane_first_hydrophone(input int lane);
    if (LANES == 2)
      return 4 * lane;
    return 3 * lane;
  endfunction

endpackage
