# ----------------------------------------------------------------------
# finish.tcl
# Fill cells and the final database, DEF and netlist
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage

# ================================================================ fill cells
filler_placement $finish(fillers)
global_connect
check_placement

report_to area.txt  {report_design_area}
report_to cells.txt {report_cell_usage -verbose}

# ================================================================ save
save_stage

# Netlist of the routed chip, without the cells that are layout alone
set physical [list $floorplan(bondpad) $floorplan(corner) {*}$floorplan(io_fillers) {*}$finish(fillers)]
write_verilog -remove_cells $physical [file rootname $stage(out)].v
