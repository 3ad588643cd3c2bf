# ----------------------------------------------------------------------
# settings_lanes3.tcl
# Layout settings of the three-lane derivative
# ----------------------------------------------------------------------

# Read after settings.tcl by the arosa_lanes3 build alone, whose copy of
# the flow sources it, so release 1.0 keeps its own settings.

# ================================================================ floorplan
# Lane 1's tap bank stands in the middle of the core, pins down toward its
# lane. At release 1.0's height the LLR bank's lower edge came 11 um above
# that tap bank's upper edge, and the east-west buses to the host link and
# mapper then overflowed global routing in the gap between them (193
# tracks on 77 gcells). Raised to 0.70 of the core height, the LLR bank
# leaves a channel of about 160 um there.
set floorplan(llr_top) 0.70

# Lane 1 lies below its tap bank, which the floorplan check holds to
set floorplan(middle_tap_pins) down

# Gcell of global routing, 15 Metal2 pitches, on which the middle tap
# bank's east edge is placed
set floorplan(gcell) 7.2

# Rows kept free of cells above and below the middle tap bank, beyond its
# halo
set floorplan(middle_lanes) 30.0

# ================================================================ routing
# With release 1.0's adjustments, the global route after repair kept 2
# tracks of overflow at the east corners of the middle tap bank, inside
# its halo, where no placement change reaches. Lower adjustments on
# Metal2 and Metal3 give those gcells one to two more tracks, for a
# somewhat longer detailed route.
set routing(adjustment) {Metal2 0.6 Metal3 0.45 Metal4 0.15 Metal5 0.15}
