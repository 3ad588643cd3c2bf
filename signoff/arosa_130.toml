# ----------------------------------------------------------------------
# arosa_130.toml
# Sign-off configuration of the 130 MHz speed grade
# ----------------------------------------------------------------------

include = ["signoff/arosa_130.limits.toml", "signoff/arosa_setup.toml"]
design  = "build/arosa_130/design.json"

# Release 1.0's RTL and testbench, laid out anew with core_clk at 7.692 ns.
# The design description and the constraints of each mode are the
# release's, with that period, as make GRADE=130 grade-sources writes them.
[vars]
constraints = "build/arosa_130/constraints"

[files]
synth = "build/arosa_130/synth/synth.v"
def   = "build/arosa_130/final/final.def"
gds   = "build/arosa_130/final/final.gds"
odb   = "build/arosa_130/final/signoff.odb"

# ---------------------------------------------------------------- hand-off views
# The grade's text views, committed in views/arosa_130/, against those
# that make GRADE=130 handoff builds from its final database
[[rebuilt]]
committed = "views/arosa_130/arosa_chip.lef"
built     = "build/arosa_130/handoff/arosa_chip.lef"

[[rebuilt]]
committed = "views/arosa_130/arosa_chip_slow_1p08V_125C.lib"
built     = "build/arosa_130/handoff/arosa_chip_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/arosa_130/arosa_chip_typ_1p20V_25C.lib"
built     = "build/arosa_130/handoff/arosa_chip_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/arosa_130/arosa_chip_fast_1p32V_m40C.lib"
built     = "build/arosa_130/handoff/arosa_chip_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/arosa_130/arosa_chip_func.sdc"
built     = "build/arosa_130/handoff/arosa_chip_func.sdc"

[[rebuilt]]
committed = "views/arosa_130/arosa_chip_shift.sdc"
built     = "build/arosa_130/handoff/arosa_chip_shift.sdc"

[[rebuilt]]
committed = "views/arosa_130/arosa_chip_bist.sdc"
built     = "build/arosa_130/handoff/arosa_chip_bist.sdc"
