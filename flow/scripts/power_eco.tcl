# Power recovery on the routed database, after the timing ECO.
#
# Each logic cell whose worst path has setup slack to spare takes a higher
# threshold voltage (SLVT or LVT to RVT, else SLVT to LVT). The flavours of
# a cell share its footprint, pins and wires, and differ only in their
# threshold-voltage layers, so no cell moves and no wire is routed again.
# The cells go from the most slack down; a swap stays only where every path
# through the cell keeps POWER_ECO_SLACK of setup slack, so a path through
# a swapped cell keeps that slack after every later swap on it too.
# Clock-network cells (clock buffers, gates, the ECO's clock delays),
# registers, latches, macros, spare cells and cells without an output stay
# as they are. The stage fails where the swaps leave more ends under the
# timing ECO's setup or hold target than it found, or a worse worst slack
# under either target.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_power_input.odb 6_power_input.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set record [open $::env(REPORTS_DIR)/power_eco.txt w]

# parasitics of the input, extracted as the timing ECO extracts them
set def $::env(RESULTS_DIR)/6_power_input.def
write_def $def
set ::env(DEF) $def
set ::env(SPEF) $::env(RESULTS_DIR)/6_power_input.spef
set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
if {[catch {exec {*}$::env(EXTRACT_RUN) [file join [file dirname [info script]] extract_def.tcl] \
        > $::env(LOG_DIR)/6_power_input_extract.log 2>@1}]} {
    error "power_eco: extraction failed; see $::env(LOG_DIR)/6_power_input_extract.log"
}
proc read_parasitics {} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(SPEF)
    }
}

# constraints as the timing ECO reads them: after the parasitics, with
# scan_en and test_mode out of the setup timing
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_false_path -setup -from [get_ports {scan_en test_mode}]
read_parasitics
set_propagated_clock [all_clocks]

set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)
set keep $::env(POWER_ECO_SLACK)
proc ends_under {delay target} {
    llength [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max [expr {$target - 1e-6}]]
}
proc timing {} {
    dict create setup [worst_slack -max] hold [worst_slack -min] \
        setup_ends [ends_under max $::setup_target] hold_ends [ends_under min $::hold_target]
}
proc describe {found} {
    format "setup %.1f ps (%d ends below %.0f), hold %.1f ps (%d ends below %.0f)" \
        [dict get $found setup] [dict get $found setup_ends] $::setup_target \
        [dict get $found hold] [dict get $found hold_ends] $::hold_target
}
proc flavour_counts {} {
    set counts [dict create SL 0 L 0 R 0]
    foreach inst [$::block getInsts] {
        if {[regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> flavour] && [llength [output_of $inst]]} {
            dict incr counts $flavour
        }
    }
    return $counts
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return {}
}
set before [timing]
puts $record "input: [describe $before]"
puts $record "cells with an output by threshold voltage before: [flavour_counts]"

# candidates with their worst setup slack
set candidates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {_(SL|L)$} $master] || [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeregfile)} $master]
            || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
        continue
    }
    set output [output_of $inst]
    if {$output eq ""} {
        continue
    }
    set clock_net 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_net 1
        }
    }
    if {$clock_net} {
        continue
    }
    set pin [sta::db_to_sta_pin $output]
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || $slack > 1e6} {
        set slack 1e6
    }
    lappend candidates [list $slack [$inst getName] $pin]
}
set candidates [lsort -real -decreasing -index 0 $candidates]

# swaps
set swaps [dict create]
set looked 0
foreach candidate $candidates {
    lassign $candidate slack name pin
    if {$slack < $keep} {
        break
    }
    incr looked
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    foreach flavour {_R _L} {
        if {[string match *$flavour $master]} {
            break
        }
        set cell [regsub {_(SL|L)$} $master $flavour]
        replace_cell $inst $cell
        if {[get_property $pin slack_max] >= $keep} {
            dict incr swaps "[regsub {.*_} $master {}] to [string range $flavour 1 end]"
            break
        }
        replace_cell $inst $master
    }
}
set after [timing]
set swapped 0
foreach count [dict values $swaps] {
    incr swapped $count
}
puts $record "candidates: [llength $candidates] logic cells of SLVT or LVT off the clock network, $looked with $keep ps of setup slack or more"
puts $record "swapped: $swapped ([join [lmap {kind count} $swaps {string cat "$count $kind"}] {, }])"
puts $record "cells with an output by threshold voltage after: [flavour_counts]"
puts $record "after: [describe $after]"
puts "power_eco: $swapped cells to a higher threshold voltage; [describe $after]"

foreach {kind target} [list setup $setup_target hold $hold_target] {
    if {[dict get $after ${kind}_ends] > [dict get $before ${kind}_ends]
            || ([dict get $after $kind] < $target && [dict get $after $kind] < [dict get $before $kind])} {
        close $record
        error "power_eco: the swaps left $kind worse under its target: [describe $after]"
    }
}
close $record
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
