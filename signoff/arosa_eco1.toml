# ----------------------------------------------------------------------
# arosa_eco1.toml
# Sign-off configuration of metal revision 1
# ----------------------------------------------------------------------

include = ["signoff/arosa_eco1.limits.toml", "signoff/arosa_setup.toml"]
design  = "build/arosa_eco1/design.json"

# The constraints of each mode, which the chip's setup names by this folder
[vars]
constraints = "constraints"

# The revised RTL and testbench are the patched copies in
# build/arosa_eco1/src, laid out anew with release 1.0's flow. The
# database is the open tools' copy of the final DEF, as for release 1.0.
[files]
synth = "build/arosa_eco1/synth/synth.v"
def   = "build/arosa_eco1/final/final.def"
gds   = "build/arosa_eco1/final/final.gds"
odb   = "build/arosa_eco1/final/signoff.odb"

# ---------------------------------------------------------------- hand-off views
# The revision's text views, committed in views/arosa_eco1/, against those
# that make builds from its database. The abstract must equal release
# 1.0's, since the revision keeps its pins and outline.
[[rebuilt]]
committed = "views/arosa_chip.lef"
built     = "build/arosa_eco1/handoff/arosa_chip.lef"

[[rebuilt]]
committed = "views/arosa_eco1/arosa_chip_slow_1p08V_125C.lib"
built     = "build/arosa_eco1/handoff/arosa_chip_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/arosa_eco1/arosa_chip_typ_1p20V_25C.lib"
built     = "build/arosa_eco1/handoff/arosa_chip_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/arosa_eco1/arosa_chip_fast_1p32V_m40C.lib"
built     = "build/arosa_eco1/handoff/arosa_chip_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/arosa_eco1/arosa_chip_func.sdc"
built     = "build/arosa_eco1/handoff/arosa_chip_func.sdc"

[[rebuilt]]
committed = "views/arosa_eco1/arosa_chip_shift.sdc"
built     = "build/arosa_eco1/handoff/arosa_chip_shift.sdc"

[[rebuilt]]
committed = "views/arosa_eco1/arosa_chip_bist.sdc"
built     = "build/arosa_eco1/handoff/arosa_chip_bist.sdc"
