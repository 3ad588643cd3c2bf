# ----------------------------------------------------------------------
# pad_ring.tcl
# Pad order and bond pad positions of the routed chip
# ----------------------------------------------------------------------

read_db $::env(FLOW_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} { format %.1f [expr {double($value) / $::dbu}] }

# ================================================================ pads
# A supply pad is named by its net, a signal pad by its port. Each pad
# takes the bond pad nearest to it.
set supplies {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}

set bond_pads {}
set io_cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "COVER"} {
        lappend bond_pads [centre [$inst getBBox]]
    } elseif {[$master isPad] && [$master getType] ne "PAD_SPACER"} {
        lappend io_cells $inst
    }
}
if {![llength $io_cells] || [llength $bond_pads] != [llength $io_cells]} {
    error "[llength $io_cells] pads and [llength $bond_pads] bond pads"
}

set width  [$die dx]
set height [$die dy]
foreach inst $io_cells {
    set master [[$inst getMaster] getName]
    if {[dict exists $supplies $master]} {
        set name [dict get $supplies $master]
        set kind supply
    } else {
        set kind [dict get {PAD_INPUT in PAD_OUTPUT out PAD_INOUT inout} [[$inst getMaster] getType]]
        set name ""
        set net [[$inst findITerm pad] getNet]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] { set name [$bterm getName] }
        }
        if {$name eq ""} { error "pad [$inst getName] reaches no port" }
    }

    lassign [centre [$inst getBBox]] x y
    set nearest ""
    foreach bond $bond_pads {
        set distance [expr {abs([lindex $bond 0] - $x) + abs([lindex $bond 1] - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $bond
            set best $distance
        }
    }
    lassign $nearest bond_x bond_y

    set gaps [dict create south $y north [expr {$height - $y}] west $x east [expr {$width - $x}]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
    set along [expr {$edge in {south north} ? $bond_x : $bond_y}]
    lappend pads($edge) [list $along $name $kind $master [microns $bond_x] [microns $bond_y]]
}

# ================================================================ tables
# Each edge from its lower or left end, as reStructuredText
proc table {out header rows} {
    set widths {}
    foreach column [lindex $header 0] { lappend widths [string length $column] }
    foreach row $rows {
        set index 0
        foreach field $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
            incr index
        }
    }
    set rule {}
    foreach width $widths { lappend rule [string repeat = $width] }
    set rule [join $rule "  "]
    puts $out $rule
    foreach row [concat $header [list {}] $rows] {
        if {$row eq ""} { puts $out $rule; continue }
        set fields {}
        foreach field $row width $widths { lappend fields [format "%-*s" $width $field] }
        puts $out [string trimright [join $fields "  "]]
    }
    puts $out $rule
}

set out [open $::env(FLOW_OUT) w]
foreach edge {west east south north} {
    set rows {}
    set number 0
    foreach pad [lsort -integer -index 0 $pads($edge)] {
        lassign $pad along name kind master x y
        lappend rows [list [incr number] "``$name``" $kind $master $x $y]
    }
    puts $out "[string totitle $edge] edge, [llength $rows] pads"
    puts $out ""
    table $out [list [list No. Pad Kind Cell "x (um)" "y (um)"]] $rows
    puts $out ""
}
close $out
