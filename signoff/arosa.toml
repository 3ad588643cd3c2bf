# ----------------------------------------------------------------------
# arosa.toml
# Sign-off configuration of the Arosa-TEQ chip
# ----------------------------------------------------------------------

include = ["signoff/arosa.limits.toml", "signoff/arosa_setup.toml"]
design  = "design.json"

# The constraints of each mode, which the chip's setup names by this folder
[vars]
constraints = "constraints"

# The database is the open tools' copy of the final DEF. Read from the DEF
# alone, the layout lacks the views of the pads and bond pads.
[files]
synth = "build/arosa/synth/synth.v"
def   = "build/arosa/final/final.def"
gds   = "build/arosa/final/final.gds"
odb   = "build/arosa/final/signoff.odb"

# ---------------------------------------------------------------- hand-off views
# The text views that integration reads, committed in views/, against
# those that make handoff builds from the final database
[[rebuilt]]
committed = "views/arosa_chip.lef"
built     = "build/arosa/handoff/arosa_chip.lef"

[[rebuilt]]
committed = "views/arosa_chip_slow_1p08V_125C.lib"
built     = "build/arosa/handoff/arosa_chip_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views/arosa_chip_typ_1p20V_25C.lib"
built     = "build/arosa/handoff/arosa_chip_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views/arosa_chip_fast_1p32V_m40C.lib"
built     = "build/arosa/handoff/arosa_chip_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views/arosa_chip_func.sdc"
built     = "build/arosa/handoff/arosa_chip_func.sdc"

[[rebuilt]]
committed = "views/arosa_chip_shift.sdc"
built     = "build/arosa/handoff/arosa_chip_shift.sdc"

[[rebuilt]]
committed = "views/arosa_chip_bist.sdc"
built     = "build/arosa/handoff/arosa_chip_bist.sdc"

# ---------------------------------------------------------------- faults
# One planted fault for each of the project's own checks. The builds in
# tests/faults/faults.mk overwrite a built file of the copy in place. The
# copy holds no earlier stage, so --assume-old keeps make from rebuilding
# the routed or placed database behind a check.

# Extraction refuses a routed database whose new nets have no wires, so
# the detour goes into the clock tree's database, which the check reads
# with wires estimated from placement.
[[fault]]
name    = "clock_detour"
build   = "make -f Makefile -f tests/faults/faults.mk fault-clock-detour THREADS=4 CLOCK_DB=build/arosa/cts.odb"
command = "make clock-check THREADS=4 CLOCK_DB=build/arosa/cts.odb"
says    = "FAIL skew"
needs   = ["build/arosa/cts.odb"]

[[fault]]
name    = "turned_macro"
build   = "make -f Makefile -f tests/faults/faults.mk fault-turned-macro THREADS=4"
command = "make check-floorplan THREADS=4 --assume-old=build/arosa/place.odb"
says    = "FAIL macro"
needs   = ["build/arosa/place.odb"]

[[fault]]
name    = "open_scan_link"
build   = "make -f Makefile -f tests/faults/faults.mk fault-open-scan-link"
command = "make scan-sim THREADS=4 --assume-old=build/arosa/final/final.odb"
says    = "SCAN CHAINS FAIL"
needs   = ["build/arosa/final/final.v"]

# Make echoes the rule's own "XCHECK FAIL" text on a pass as well, so the
# catch is told by the testbench's first fault.
[[fault]]
name    = "tied_reset"
build   = "make -f Makefile -f tests/faults/faults.mk fault-tied-reset"
command = "make xcheck THREADS=4 --assume-old=build/arosa/final/final.odb"
says    = "first fault: bist_done x"
needs   = ["build/arosa/final/final.v"]

# The measured ratios are still open, so the summary runs on typed-in
# figures that meet both, and the patch doubles the idle run's cells.
[[fault]]
patch   = "tests/faults/raised_idle_power.patch"
command = "rm -rf build/faults/power && mkdir -p build/faults && cp -r tests/faults/power build/faults/power && make power-summary POWER=build/faults/power"
says    = "FAIL idle"
