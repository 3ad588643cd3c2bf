# ----------------------------------------------------------------------
# scan.tcl
# Swap of flip-flops for their scan twins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# The cells are swapped on the floorplan, ahead of the power grid, because
# the open tools' scan replacement crashes once the grid exists on this kit.
load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# ================================================================ scan enable
# Every scan flop takes scan_en from its pad; place.tcl buffers the net.
proc pad_output_of_port {block name} {
    set bterm [$block findBTerm $name]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![[$inst getMaster] isPad]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { return [$output getNet] }
            if {[[$output getMTerm] getName] eq "p2c"} {
                set net [odb::dbNet_create $block "${name}_core"]
                $output connect $net
                return $net
            }
        }
    }
    error "port $name reaches no input pad"
}

set scan_enable [pad_output_of_port $block scan_en]

# ================================================================ swap
# Each plain flop is rebuilt as its scan twin under the same name, with
# the same nets on the pins that both share.
set twins [dict create {*}$scan(twins)]
set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} continue

    set name   [$inst getName]
    set pins   {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
    dict for {pin net} $pins {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    if {$dont_touch} { $scan_inst setDoNotTouch 1 }
    incr swapped
}
puts "scan flops: $swapped"

global_connect

# ================================================================ report
set count [open [file join $stage(reports) scan.txt] w]
puts $count [format "%-20s %8d" "scan flops" $swapped]
close $count

save_stage
