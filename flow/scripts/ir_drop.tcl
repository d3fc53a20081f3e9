set out $::env(OUT)
set scale [expr {[info exists ::env(SCALE)] ? double($::env(SCALE)) : 1.0}]
set supply 0.7
set limit_pct [expr {2.4 * $scale}]

# workload power by instance
set channel [open $::env(POWER)]
gets $channel header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
    error "ir: unexpected header in $::env(POWER): $header"
}
set line_number 1
while {[gets $channel line] >= 0} {
    incr line_number
    set fields [split $line \t]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
        error "ir: unparsed line $line_number of $::env(POWER): $line"
    }
    set power([lindex $fields 0]) $watts
}
close $channel

source [file join [file dirname [info script]] read_layout.tcl]

# units are set by hand, not by reading Liberty, because OpenROAD adds the
# power it computes for a Liberty cell to the power set for it below
set_cmd_units -resistance kOhm -distance um
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# the file's names carry no escapes; power of the file's instances that the
# database lacks (at placement, the clock tree and the repair buffers) is
# spread over every standard cell by area, on top of its own
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found {}
set cells {}
set cell_area 0.0
set cell_mw 0.0
set macro_mw 0.0
set macros {}
set unlisted 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set plain [string map {\\ ""} $name]
    set master [$inst getMaster]
    set watts 0.0
    if {[info exists power($plain)]} {
        set watts $power($plain)
    } else {
        incr unlisted
    }
    dict set found $name $watts
    if {[$master isBlock]} {
        if {![info exists power($plain)]} {
            error "ir: macro $plain has no power in $::env(POWER)"
        }
        lappend macros $inst
        set macro_mw [expr {$macro_mw + 1e3 * $watts}]
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lappend cells [list $name $area]
        set cell_area [expr {$cell_area + $area}]
        set cell_mw [expr {$cell_mw + 1e3 * $watts}]
    }
}
set file_mw 0.0
foreach name [array names power] {
    set file_mw [expr {$file_mw + 1e3 * $power($name)}]
}
set absent_mw [expr {max($file_mw - $cell_mw - $macro_mw, 0.0)}]
if {$absent_mw > 0.2 * $file_mw} {
    error "ir: [format %.2f $absent_mw] of [format %.2f $file_mw] mW in $::env(POWER) name no instance of the layout"
}
foreach entry $cells {
    lassign $entry name area
    dict set found $name [expr {[dict get $found $name] + 1e-3 * $absent_mw * $area / $cell_area}]
}
dict for {name watts} $found {
    set_pdnsim_inst_power -inst $name -power [expr {$scale * $watts}]
}
puts [format "ir power %.2f mW at scale %.2f: cells %.2f mW, %d macros %.2f mW, %.2f mW of absent instances spread over %d cells, %d instances not in %s" \
    [expr {$scale * $file_mw}] $scale [expr {$scale * $cell_mw}] [llength $macros] [expr {$scale * $macro_mw}] \
    [expr {$scale * $absent_mw}] [llength $cells] $unlisted [file tail $::env(POWER)]]

# macro outlines for the map
set channel [open $out/macros.tsv w]
foreach inst $macros {
    set box [$inst getBBox]
    puts $channel [join [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {$value / double($dbu)}}]] \t]
}
close $channel

# kit resistances, in kohm per um and kohm per cut; M8 and M9 have none in
# the platform and take 0.01 as in sign-off
proc set_resistance {ideal} {
    foreach {layer value} {M1 7.04175E-02 M2 4.62311E-02 M3 3.63251E-02 M4 2.03083E-02 M5 1.93005E-02
            M6 1.18619E-02 M7 1.25311E-02 M8 0.01 M9 0.01} {
        set_layer_rc -layer $layer -resistance [expr {$layer in $ideal ? 1e-6 * $value : $value}]
    }
    foreach {cut value} {V1 1.72E-02 V2 1.72E-02 V3 1.72E-02 V4 1.18E-02 V5 1.18E-02 V6 8.20E-03
            V7 8.20E-03 V8 6.30E-03} {
        set_layer_rc -via $cut -resistance [expr {$cut in $ideal ? 1e-6 * $value : $value}]
    }
}

proc read_drops {file net supply} {
    set channel [open $file]
    gets $channel
    set drops {}
    while {[gets $channel line] >= 0} {
        lassign [split $line ,] inst term layer x y voltage
        set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
        dict set drops $inst,$term [list $drop $x $y $inst]
    }
    close $channel
    if {[dict size $drops] == 0} {
        error "ir: no pins in $file"
    }
    return $drops
}

proc describe {inst_name x y} {
    global block dbu macros
    set inst [$block findInst $inst_name]
    if {[[$inst getMaster] isBlock]} {
        return "macro $inst_name"
    }
    set nearest ""
    set distance 1e9
    foreach macro $macros {
        set box [$macro getBBox]
        set dx [expr {max([$box xMin] / double($dbu) - $x, 0.0, $x - [$box xMax] / double($dbu))}]
        set dy [expr {max([$box yMin] / double($dbu) - $y, 0.0, $y - [$box yMax] / double($dbu))}]
        set gap [expr {hypot($dx, $dy)}]
        if {$gap < $distance} {
            set distance $gap
            set nearest [$macro getName]
        }
    }
    set die [$block getDieArea]
    set across [expr {$x * $dbu / [$die dx]}]
    set up [expr {$y * $dbu / [$die dy]}]
    set region [lindex {south "" north} [expr {min(int(3 * $up), 2)}]]
    append region [lindex {-west "" -east} [expr {min(int(3 * $across), 2)}]]
    set region [string trim $region -]
    if {$region eq ""} {
        set region centre
    }
    set cell "$inst_name ([[$inst getMaster] getName])"
    if {$distance < 5.0} {
        return [format "%s, %.1f um from macro %s, %s" $cell $distance $nearest $region]
    }
    return "$cell, $region core"
}

foreach net {VDD VSS} {
    set vsrc $out/$net.vsrc
    if {![file exists $vsrc]} {
        error "ir: no feed points in $vsrc"
    }

    set_resistance {}
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/$net.voltage.csv
    set whole [read_drops $out/$net.voltage.csv $net $supply]

    # M8, M9 and V8 made ideal; the difference at the worst pin is their share
    set_resistance {M8 M9 V8}
    analyze_power_grid -net $net -vsrc $vsrc -voltage_file $out/$net.lower.voltage.csv
    set lower [read_drops $out/$net.lower.voltage.csv $net $supply]

    set worst_key ""
    set worst -1.0
    dict for {key entry} $whole {
        if {[lindex $entry 0] > $worst} {
            set worst [lindex $entry 0]
            set worst_key $key
        }
    }
    lassign [dict get $whole $worst_key] drop x y inst
    set below [lindex [dict get $lower $worst_key] 0]
    set pct [expr {100 * $drop / $supply}]
    puts [format "ir %s worst %.2f mV, %.2f%% of %.1f V (limit %.2f%%, %s) at (%.2f, %.2f) um: %s" \
        $net [expr {1e3 * $drop}] $pct $supply $limit_pct [expr {$pct <= $limit_pct ? "met" : "over"}] \
        $x $y [describe $inst $x $y]]
    puts [format "ir %s at that pin: M8 and M9 %.2f mV, below M8 %.2f mV" \
        $net [expr {1e3 * ($drop - $below)}] [expr {1e3 * $below}]]
}
