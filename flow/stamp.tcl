# ----------------------------------------------------------------------
# stamp.tcl
# Banner of a written hand-off view
# ----------------------------------------------------------------------

# Replaces the comment lines at the head of a view with a banner that
# names the file, what it holds and the script that wrote it. The
# writers put their version and the libraries read there, which would
# make a committed view differ from one built elsewhere.
proc stamp_view {path description} {
    set in [open $path]
    set lines [split [string trimright [read $in] \n] \n]
    close $in

    set first 0
    while {$first < [llength $lines] && [regexp {^\s*(#|/\*)} [lindex $lines $first]]} {
        incr first
    }
    if {$first == [llength $lines]} { error "$path holds nothing but comments" }

    set rule [string repeat - 70]
    set script [file join flow [file tail [info script]]]
    set banner [list $rule [file tail $path] $description "Written by make handoff with $script" $rule]
    if {[file extension $path] eq ".lib"} {
        set head [list "/* [lindex $banner 0]"]
        foreach line [lrange $banner 1 end-1] { lappend head " * $line" }
        lappend head " * [lindex $banner end] */"
    } else {
        set head {}
        foreach line $banner { lappend head "# $line" }
    }

    set out [open $path w]
    puts $out [join [concat $head [lrange $lines $first end]] \n]
    close $out
}
