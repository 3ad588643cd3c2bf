# ----------------------------------------------------------------------
# handoff_sdf.tcl
# Delays of the routed chip at one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] load.tcl]

# One corner to a session, as for the timing models
foreach lib $::env(HANDOFF_LIBS) { read_liberty $lib }

read_db $stage(in)
read_sdc $stage(sdc)
read_spef $::env(HANDOFF_SPEF)

# The arcs that the constraints leave untimed, the reset arcs and those
# held by case analysis, need the options of FLOW_SDF_OPTIONS, or they are
# written as 0.
set raw [file join $stage(reports) raw.sdf]
write_sdf -include_typ {*}$::env(FLOW_SDF_OPTIONS) $raw

# ================================================================ SRAM reads
# The SRAM Liberty gives the read arcs from A_CLK and B_CLK only, while the
# kit's models also have paths from A_BIST_CLK and B_BIST_CLK, at 1 ns. A
# simulator takes the shorter path where both clock pins rise together, so
# BIST reads would come 5 ns early at the slow corner. Every BIST clock pin
# shares its port's clock net, so the read rows are copied onto it.
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach port {A B} {
        set bist_clock [$inst findITerm ${port}_BIST_CLK]
        if {$bist_clock eq "NULL"} continue
        if {[$bist_clock getNet] ne [[$inst findITerm ${port}_CLK] getNet]} {
            error "[$inst getName]: ${port}_BIST_CLK is not on the net of ${port}_CLK"
        }
        foreach mterm [$master getMTerms] {
            if {[string match ${port}_DOUT* [$mterm getName]]} { incr expected }
        }
    }
}

set in [open $raw]
set text [read $in]
close $in

# No cell arc is without delay, so a row of zeros is one the writer left out
set zero [regexp -all -line {^ *\(IOPATH [^()]*( \((0\.0+:0\.0+:0\.0+)?\))+\)+$} $text]
if {$zero > 0} {
    error "$zero IOPATH rows hold no delay, arcs that the writer did not work out"
}

set copied [regsub -all -line {^( *\(IOPATH )([AB])_CLK (\2_DOUT\[[0-9]+\] .*)$} $text \
    "&\n\\1\\2_BIST_CLK \\3" text]
if {$copied != $expected} {
    error "copied $copied SRAM read rows onto the BIST clocks, expected $expected"
}
set out [open $stage(out) w]
puts -nonewline $out $text
close $out
file delete $raw
puts "SRAM read rows copied onto the BIST clocks: $copied"
