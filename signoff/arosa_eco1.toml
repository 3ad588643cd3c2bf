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
# build/arosa_eco1/src. Equivalence compares the changed database with the
# synthesis of the revised RTL. The database is the open tools' copy of the
# final DEF, as for release 1.0.
[files]
synth = "build/arosa_eco1/synth/synth.v"
def   = "build/arosa_eco1/final/final.def"
gds   = "build/arosa_eco1/final/final.gds"
odb   = "build/arosa_eco1/final/signoff.odb"

# ---------------------------------------------------------------- frozen
# The change is made in metal alone on the release 1.0 database. Cells,
# their places, the fill of the base layers, the clock tree, the pins, the
# outline and the power grid on TopMetal1 and TopMetal2 stay as they are.
# Wires, vias and fill change on Metal1 to Metal5 and Via1 to Via4.
[frozen]
start  = "build/arosa/final/signoff.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "metal revision 1 reconnects spare cells of release 1.0 on the signal layers Metal1 to Metal5"

# Targets of the change. A metal revision adds, removes, resizes and moves
# no cell, since only masks of the metal layers are made again.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets of the change and those that the router moved beside them, as
# the recording run of the change found them
[[goal]]
figure = "nets_rerouted"
max    = 86

# ---------------------------------------------------------------- hand-off views
# The revision's text views, committed in views/arosa_eco1/, against those
# that make builds from its database. The abstract must equal release
# 1.0's, since the change is inside the cell.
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

# ---------------------------------------------------------------- faults
# A spare cell that the change used, left off the change's list, must
# fail the floorplan check and the chain trace. The checks run on the
# revision's database and netlist as they stand in the copy.
[[fault]]
name    = "unlisted_spare_gate"
build   = "sed -i '/^spare_06_04_buf_4_0 /d' build/arosa_eco1/final/spares_used.txt"
command = "make eco-check-check-floorplan THREADS=4"
says    = "FAIL spares"
needs   = ["build/arosa_eco1/final/final.odb"]

[[fault]]
name    = "unlisted_spare_in_netlist"
build   = "sed -i '/^spare_08_03_a21o_1_0 /d' build/arosa_eco1/final/spares_used.txt"
command = "make eco-check-scan-sim THREADS=4"
says    = "SCAN CHAINS FAIL"
needs   = ["build/arosa_eco1/final/final.odb", "build/arosa_eco1/final/final.v"]
