# inputs
foreach name {DB CORNER SPEF} {
    if {![info exists ::env($name)]} {
        error "clock_check: $name is not set"
    }
}
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] load_timing.tcl]
source tests/clock_report.tcl
if {[clock_report::run $::env(CORNER)] ne "PASS"} {
    exit 1
}
