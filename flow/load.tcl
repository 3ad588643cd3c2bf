# ----------------------------------------------------------------------
# load.tcl
# Views, databases and reports shared by the stages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage(in)      $::env(FLOW_IN)
set stage(out)     $::env(FLOW_OUT)
set stage(sdc)     $::env(FLOW_SDC)
set stage(reports) $::env(FLOW_REPORTS)
set stage(threads) $::env(FLOW_THREADS)
file mkdir $stage(reports)
set_thread_count $stage(threads)

# Liberty of the slow corner, for timing-driven steps and reports
proc read_slow_views {} {
    foreach lib $::kit(slow_libs) { read_liberty $lib }
}

# The previous stage's database, with its views and constraints
proc load_stage {} {
    read_slow_views
    read_db $::stage(in)
    read_sdc $::stage(sdc)
    source $::kit(rc)
}

# Database for the next stage, and DEF for the open tools and sign-off
proc save_stage {} {
    write_db $::stage(out)
    write_def [file rootname $::stage(out)].def
}

# Report into the stage's folder
proc report_to {name command} {
    set path [file join $::stage(reports) $name]
    uplevel 1 [concat $command [list > $path]]
}
