# ----------------------------------------------------------------------
# arosa_lanes3.toml
# Sign-off configuration of the three-lane derivative
# ----------------------------------------------------------------------

include = ["signoff/arosa_lanes3.limits.toml", "signoff/arosa_setup.toml"]
design  = "build/arosa_lanes3/design.json"

# Release 1.0's RTL with metal revision 1's change, three lanes and ID
# 0xAE03, laid out anew on the same die and pad ring. The sources are the
# patched copies in build/arosa_lanes3/src that make LANES=3
# lanes3-sources writes, and the constraints are the release's.
[vars]
constraints = "constraints"

[files]
synth = "build/arosa_lanes3/synth/synth.v"
def   = "build/arosa_lanes3/final/final.def"
gds   = "build/arosa_lanes3/final/final.gds"
odb   = "build/arosa_lanes3/final/signoff.odb"

# ---------------------------------------------------------------- hand-off views
# The derivative's text views, committed in views/arosa_lanes3/, against
# those that make LANES=3 handoff builds from its final database
[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip.lef"
built     = "build/arosa_lanes3/handoff/arosa_chip.lef"

[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip_slow_1p08V_125C.lib"
built     = "build/arosa_lanes3/handoff/arosa_chip_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip_typ_1p20V_25C.lib"
built     = "build/arosa_lanes3/handoff/arosa_chip_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip_fast_1p32V_m40C.lib"
built     = "build/arosa_lanes3/handoff/arosa_chip_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip_func.sdc"
built     = "build/arosa_lanes3/handoff/arosa_chip_func.sdc"

[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip_shift.sdc"
built     = "build/arosa_lanes3/handoff/arosa_chip_shift.sdc"

[[rebuilt]]
committed = "views/arosa_lanes3/arosa_chip_bist.sdc"
built     = "build/arosa_lanes3/handoff/arosa_chip_bist.sdc"

# ---------------------------------------------------------------- faults
# The derivative's own layout and BIST: lane 1's tap bank mirrored away
# from its lane must fail the floorplan check, and an open data pin on
# the fail flag of the third tap bank's collar the BIST run that puts a
# stuck cell in that bank.
[[fault]]
name    = "flipped_tap_bank"
build   = "make -f Makefile -f tests/faults/faults.mk fault-flipped-tap-bank LANES=3 THREADS=4"
command = "make LANES=3 check-floorplan THREADS=4 --assume-old=build/arosa_lanes3/place.odb"
says    = "FAIL macro"
needs   = ["build/arosa_lanes3/place.odb"]

[[fault]]
name    = "open_third_collar"
build   = "make -f Makefile -f tests/faults/faults.mk fault-open-third-collar LANES=3"
command = "make LANES=3 bist-sim-stuck-6 THREADS=4 --assume-old=build/arosa_lanes3/final/final.odb"
says    = "memory BIST on the netlist failed"
needs   = ["build/arosa_lanes3/final/final.odb", "build/arosa_lanes3/final/final.v"]
