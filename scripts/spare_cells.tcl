# ----------------------------------------------------------------------
# spare_cells.tcl
# Spare cell groups of the routed chip
# ----------------------------------------------------------------------

read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

# ================================================================ groups
# Each group's box spans its placed cells. Positions are given in die
# coordinates, with the origin at the die's lower left corner.
set groups {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_} [$inst getName] -> group]} continue
    dict lappend groups $group $inst
}
if {![dict size $groups]} { error "no spare cells in [file tail $::env(FLOW_IN)]" }

set rows {}
dict for {group members} $groups {
    set x0 {}
    set cells 0
    set flops 0
    foreach inst $members {
        set box [$inst getBBox]
        if {$x0 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        }
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_tie* $master]} continue
        incr cells
        if {[string match sg13g2_sdf* $master]} { incr flops }
    }
    lappend rows [list $group $x0 $y0 $x1 $y1 $cells $flops]
}

# ================================================================ table
set out [open $::env(FLOW_OUT) w]
set rule "============  ========  ========  ========  ========  =====  ====="
puts $out $rule
puts $out [format "%-12s  %8s  %8s  %8s  %8s  %5s  %5s" Group "x0 (um)" "y0 (um)" "x1 (um)" "y1 (um)" Cells Flops]
puts $out $rule
foreach row [lsort -index 0 $rows] {
    lassign $row group x0 y0 x1 y1 cells flops
    puts $out [format "%-12s  %8s  %8s  %8s  %8s  %5d  %5d" $group [microns $x0] [microns $y0] [microns $x1] [microns $y1] $cells $flops]
}
puts $out $rule
close $out
puts "spare groups: [dict size $groups]"
