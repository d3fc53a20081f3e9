if {![info exists ::env(MACRO_CELL)]} {
    set ::env(MACRO_CELL) fakeregfile_128x64
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sdc_file constraints/flow.sdc
if {[info exists ::env(SDC)]} {
    set sdc_file $::env(SDC)
}
set faults 0

proc fault {check message} {
    puts "ci_checks: FAIL $check: $message"
    incr ::faults
}

# slow corner libraries
foreach vt {LVT RVT SLVT} {
    foreach file [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
            SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
            OA_${vt}_SS_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$file
    }
}
read_liberty $lib_dir/$::env(MACRO_CELL).lib
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# constraints that match nothing
# The messages of read_sdc are captured, and any warning or error fails,
# because an SDC command whose object list comes back empty only warns.
sta::redirect_string_begin
set sdc_error [catch {read_sdc $sdc_file} sdc_message]
set sdc_text [sta::redirect_string_end]
if {$sdc_error} {
    fault sdc "read_sdc stopped: $sdc_message"
}
set sdc_warnings 0
foreach line [split $sdc_text \n] {
    if {[regexp {WARNING|ERROR|Warning|Error} $line]} {
        fault sdc [string trim $line]
        incr sdc_warnings
    }
}
puts "ci_checks: sdc $sdc_file read with $sdc_warnings warnings"

# unconstrained endpoints and ports
sta::redirect_string_begin
set setup_clean [check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock]
set setup_text [sta::redirect_string_end]
# the spare flops have their clock tied low, so their clock pins are the only
# unclocked register pins allowed
set warnings {}
set listed [dict create]
set spare_pins 0
foreach line [split $setup_text \n] {
    set line [string trim $line]
    if {[string match Warning* $line]} {
        lappend warnings $line
        dict set listed $line {}
    } elseif {$line ne "" && [llength $warnings]} {
        dict lappend listed [lindex $warnings end] $line
    }
}
foreach warning $warnings {
    set pins [dict get $listed $warning]
    set spares [lsearch -all -inline -glob $pins spare_*/CLK]
    if {[string match "*unclocked register/latch pins*" $warning] && [llength $pins]
            && [llength $spares] == [llength $pins]} {
        set spare_pins [llength $spares]
        continue
    }
    fault constraints $warning
    foreach pin [lrange [lsearch -all -inline -not -glob $pins spare_*] 0 19] {
        puts "    $pin"
    }
}
if {$spare_pins} {
    puts "ci_checks: $spare_pins clock pins of spare flops are tied low and unclocked"
}
if {$setup_clean || ![llength $warnings] || ($spare_pins && [llength $warnings] == 1)} {
    puts "ci_checks: every endpoint and port is constrained"
}

# placement legality
if {[catch {check_placement -verbose} placement_message]} {
    fault placement $placement_message
} else {
    puts "ci_checks: check_placement clean"
}

# macros: fixed, inside the core, on the grid, apart
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED COVER}} {
        fault macros "$name is $status, not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault macros [format "%s at (%.3f %.3f) (%.3f %.3f) leaves the core" $name \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
    foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        if {$edge % $grid} {
            fault macros "$name has an edge at $edge dbu, off the manufacturing grid"
            break
        }
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set b [[lindex $macros $second] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault macros "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
puts "ci_checks: [llength $macros] macros checked"

# supply pins on a net of their kind
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_pins
            if {$open_pins <= 10} {
                fault supply "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is not on a $kind net"
            }
        }
    }
}
if {$open_pins > 10} {
    fault supply "$open_pins supply pins in all are not on a net of their kind"
}

# grid connectivity
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} grid_message] || $grid_message eq "0"} {
        fault supply "check_power_grid -net $net: $grid_message"
    }
}

if {$faults} {
    puts "ci_checks: $faults faults in $::env(DB)"
    exit 1
}
puts "ci_checks: passed on $::env(DB)"
