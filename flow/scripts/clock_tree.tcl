# clock tree figures of a routed layout at one corner: the tree's buffers,
# and the insertion delay and skew at the registers and lockup latches of
# each clock, from the extracted parasitics; one session a corner
foreach name {DB CORNER SPEF} {
    if {![info exists ::env($name)]} {
        error "clock_tree: $name is not set"
    }
}
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] load_timing.tcl]
source tests/clock_report.tcl

set block [ord::get_db_block]
set buffers 0
set lockups 0
set by_clock [dict create]
set latch_arrivals [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(clkbuf_|clk_trunk_)} $name]} {
        incr buffers
        continue
    }
    if {[string match spare_* $name]} {
        continue
    }
    if {[clock_report::is_register $inst] || [string match scan_lockup_* $name]} {
        set pin [clock_report::clock_pin $inst]
        set clock [clock_report::clock_of $pin]
        set value [clock_report::arrival $pin]
        if {[string match scan_lockup_* $name]} {
            incr lockups
            dict lappend latch_arrivals $clock $value
        } else {
            dict lappend by_clock $clock $value
        }
    }
}
puts "clock_tree corner $::env(CORNER): $buffers tree buffers, $lockups lockup latches"
puts [format "clock_tree %-20s %-6s %7s %9s %9s %9s %9s" group clock count min_ps max_ps skew_ps mean_ps]
foreach clock [lsort [dict keys $by_clock]] {
    puts [format "clock_tree %-20s %-6s %7s %9s %9s %9s %9s" \
        {*}[clock_report::summary "registers" $clock [dict get $by_clock $clock]]]
}
foreach clock [lsort [dict keys $latch_arrivals]] {
    puts [format "clock_tree %-20s %-6s %7s %9s %9s %9s %9s" \
        {*}[clock_report::summary "lockup latches" $clock [dict get $latch_arrivals $clock]]]
}
