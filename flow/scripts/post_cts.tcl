set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro branch
# each macro is clocked about 50 ps before the registers that drive it, which
# covers its hold requirement without hold buffers on every input
set macro_lead 50.0

proc macro_clock_pins {iterms} {
    lmap iterm $iterms {sta::db_to_sta_pin $iterm}
}

# the pin whose arrival counts: the macro's clock pin, also where a clock gate
# stands in front of it and the gate's input hangs on the tree
set ::measured_pins [dict create]
proc measured_pin {clock_iterms} {
    set first [lindex $clock_iterms 0]
    if {[dict exists $::measured_pins $first]} {
        return [dict get $::measured_pins $first]
    }
    lindex [macro_clock_pins $clock_iterms] 0
}

proc lead_of {clock_iterms launch_pins} {
    set sum 0.0
    foreach pin $launch_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set clock_pin [measured_pin $clock_iterms]
    expr {$sum / [llength $launch_pins] - [get_property $clock_pin arrival_max_rise]}
}

proc move_tap {buffer iterms tap_pin name spot} {
    [sta::sta_to_db_inst $buffer] setPlacementStatus PLACED
    remove_buffers $buffer
    foreach iterm $iterms {
        $iterm disconnect
    }
    hang_on_tree $iterms $tap_pin $name $spot
}

# the buffer stays locked on its spot, as the spare cells do, so that later
# legalization cannot push it off the straps
proc hang_on_tree {iterms tap_pin name spot} {
    lassign $spot x y orient
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set net [[sta::sta_to_db_pin $tap_pin] getNet]
    foreach iterm $iterms {
        $iterm connect $net
    }
    set buffer [insert_buffer -load_pins [macro_clock_pins $iterms] -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${name}_clock -net_name ${name}_clock]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    estimate_parasitics -placement
    return $buffer
}

# spot of a macro clock buffer near the macro's clock pin
# the channel rails are thin and fed only where an M5 strap crosses them, so
# the buffer covers a strap of each net, or comes as near to both as the
# channel allows, on rails that no other macro clock buffer draws from
proc grid_spot {pin_x pin_y supply_straps fixed_cells taken_rails} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set width [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth]
    set reach [expr {8 * $dbu}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$box xMax] < $pin_x - $reach || [$box xMin] > $pin_x + $reach || abs($row_y - $pin_y) > $reach / 2} {
            continue
        }
        set rails [list [$box xMin],[$box yMin] [$box xMin],[$box yMax]]
        if {[lindex $rails 0] in $taken_rails || [lindex $rails 1] in $taken_rails} {
            continue
        }

        # straps that cross the whole row within its ends, so that vias join them to its rails
        set row_straps {}
        foreach net {VDD VSS} {
            set found {}
            foreach strap [dict get $supply_straps $net] {
                lassign $strap x0 x1 y0 y1
                if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 <= [$box yMin] && $y1 >= [$box yMax]} {
                    lappend found [expr {($x0 + $x1) / 2}]
                }
            }
            if {![llength $found]} {
                break
            }
            lappend row_straps $found
        }
        if {[llength $row_straps] < 2} {
            continue
        }

        set site [[$row getSite] getWidth]
        set fixed [expr {[dict exists $fixed_cells [$box yMin]] ? [dict get $fixed_cells [$box yMin]] : {}}]
        set first [expr {[$box xMin] + max(0, ($pin_x - $reach - [$box xMin]) / $site) * $site}]
        for {set x $first} {$x + $width <= [$box xMax] && $x <= $pin_x + $reach} {incr x $site} {
            set feed 0
            foreach found $row_straps {
                set nearest [expr {[$box xMax] - [$box xMin]}]
                foreach centre $found {
                    set nearest [expr {min($nearest, max(0, $centre - $x - $width, $x - $centre))}]
                }
                set feed [expr {max($feed, $nearest)}]
            }
            set distance [expr {abs($x + $width / 2 - $pin_x) + abs($row_y - $pin_y)}]
            if {[llength $best] && ($feed > $best_feed || ($feed == $best_feed && $distance >= $best_distance))} {
                continue
            }
            set blocked 0
            foreach cell $fixed {
                lassign $cell x0 x1
                if {$x < $x1 && $x + $width > $x0} {
                    set blocked 1
                    break
                }
            }
            if {$blocked} {
                continue
            }
            set best [list $x [$box yMin] [$row getOrient]]
            set best_feed $feed
            set best_distance $distance
            set best_rails $rails
        }
    }
    if {![llength $best]} {
        error [format "macro clock: no free row within 8 um of the pin at (%.3f, %.3f) crosses M5 straps of both supplies" \
            [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
    }
    lappend best $best_feed $best_rails
    return $best
}

# supply straps on M5 and cells that legalization may not move
set supply_straps [dict create]
foreach net {VDD VSS} {
    dict set supply_straps $net {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > [$box getDX]} {
                dict lappend supply_straps $net [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set taken_rails {}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set clock_iterms {}
    set gated_pins {}
    set data_pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin liberty_port]
        set iterm [sta::sta_to_db_pin $pin]
        if {[get_property $port is_clock]} {
            if {[$iterm getNet] eq "NULL"} {
                lappend clock_iterms $iterm
            } else {
                foreach driver [[$iterm getNet] getITerms] {
                    set gate [$driver getInst]
                    if {[$driver isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]
                            && [[$gate findITerm CLK] getNet] eq "NULL"} {
                        lappend clock_iterms [$gate findITerm CLK]
                        lappend gated_pins $pin
                    }
                }
            }
        } elseif {[$iterm getNet] ne "NULL"} {
            lappend data_pins $pin
        }
    }
    if {![llength $clock_iterms]} {
        continue
    }
    lassign [[lindex $clock_iterms 0] getAvgXY] found macro_x macro_y
    if {[llength $gated_pins]} {
        dict set ::measured_pins [lindex $clock_iterms 0] [lindex $gated_pins 0]
        lassign [[sta::sta_to_db_pin [lindex $gated_pins 0]] getAvgXY] found macro_x macro_y
    }

    # registers that launch into the macro
    set launch_pins {}
    foreach launch [get_fanin -to $data_pins -startpoints_only -only_cells -flat] {
        if {[get_full_name $launch] eq [get_full_name $cell]} {
            continue
        }
        foreach pin [get_pins -of_objects $launch -filter "direction == input"] {
            set arrival [get_property $pin arrival_max_rise]
            if {[get_property $pin is_register_clock] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
                lappend launch_pins $pin
            }
        }
    }
    if {![llength $launch_pins]} {
        error "macro [$inst getName]: no register drives its inputs"
    }
    set sum 0.0
    set nearest ""
    set nearest_distance 1e30
    foreach pin $launch_pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
        if {$distance < $nearest_distance} {
            set nearest $pin
            set nearest_distance $distance
        }
    }
    set launch_mean [expr {$sum / [llength $launch_pins]}]
    set target [expr {$launch_mean - $macro_lead}]

    # tree nets from the nearest launching register up to the port; only nets
    # above every clock gate and of the registers' polarity can feed a macro,
    # since a macro on a gated branch would be clocked by that branch's enable
    set path {}
    set gates 0
    set inversions 0
    set pin $nearest
    while {1} {
        set net [get_nets -of_objects $pin]
        lappend path [list $pin [get_property $pin arrival_max_rise] $gates $inversions]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set driver_cell [get_cells -of_objects $driver]
        set master [get_property [get_property $driver_cell liberty_cell] name]
        set inputs [get_pins -of_objects $driver_cell -filter "direction == input"]
        if {[llength $inputs] > 1} {
            incr gates
            set clock_inputs {}
            foreach input $inputs {
                if {[get_property [get_property $input liberty_port] is_clock]} {
                    lappend clock_inputs $input
                }
            }
            set inputs $clock_inputs
        }
        if {[string match *INV* $master]} {
            incr inversions
        }
        if {[llength $inputs] != 1} {
            break
        }
        set pin [lindex $inputs 0]
    }
    set candidates {}
    foreach entry $path {
        lassign $entry pin arrival below_gates below_inversions
        if {$below_gates == $gates && $below_inversions % 2 == 0} {
            lappend candidates [list $pin $arrival]
        }
    }
    if {![llength $candidates]} {
        error "macro [$inst getName]: no tree net of the registers' polarity above the clock gates"
    }
    # a first tap at the lowest candidate measures the buffer stage; the macro
    # then hangs on the latest net that still gives the full lead, or on the
    # earliest one, since a short lead costs hold buffers on every input
    set name [string map {\\ "" [ "" ] "" . _ / _} [$inst getName]]
    set spot [grid_spot $macro_x $macro_y $supply_straps $fixed_cells $taken_rails]
    lappend taken_rails {*}[lindex $spot 4]
    # the macro's clock gates stand side by side after its buffer, each at
    # the size that drives a macro clock pin within the clock slew limit
    # (ICGx1 took 150 ps and more to a 64-entry macro's rclk)
    if {[llength $gated_pins]} {
        lassign $spot x y orient
        set x [expr {$x + [[[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] getWidth]}]
        foreach iterm $clock_iterms {
            set gate [$iterm getInst]
            $gate swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
            $gate setOrient $orient
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
            set x [expr {$x + [[$gate getMaster] getWidth]}]
        }
    }
    lassign [lindex $candidates 0] tap_pin tap_arrival
    set buffer [hang_on_tree $clock_iterms $tap_pin $name $spot]
    set stage [expr {[get_property [measured_pin $clock_iterms] arrival_max_rise] - $tap_arrival}]
    set best [expr {[llength $candidates] - 1}]
    for {set i 0} {$i < [llength $candidates]} {incr i} {
        if {[lindex $candidates $i 1] + $stage <= $target} {
            set best $i
            break
        }
    }
    if {$best > 0} {
        set buffer [move_tap $buffer $clock_iterms [lindex $candidates $best 0] $name $spot]
    }

    # the wire from a higher tap can eat into the lead: climb while it falls short
    while {[lead_of $clock_iterms $launch_pins] < $macro_lead && $best < [llength $candidates] - 1} {
        incr best
        set buffer [move_tap $buffer $clock_iterms [lindex $candidates $best 0] $name $spot]
    }
    dict set macros [$inst getName] [list $clock_iterms $launch_pins $candidates $best $buffer $name $spot]
}

# small clocks
# a clock whose port still drives registers directly gets one buffer, so that
# every clock has a tree
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set net [get_nets -quiet -of_objects $source]
        if {$net eq ""} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin is_register_clock]} {
                insert_buffer -net [get_full_name $net] -buffer_cell BUFx12f_ASAP7_75t_L \
                    -buffer_name [get_name $clock]_root -net_name [get_name $clock]_root
                break
            }
        }
    }
}

# macro leads after legalization
# macros that share a tap load it and each other, and legalization moves their
# buffers, so a lead that fell short climbs one more level, up to three rounds
detailed_placement
estimate_parasitics -placement
if {[info exists macros]} {
    for {set round 0} {$round < 3} {incr round} {
        set moved 0
        dict for {macro state} $macros {
            lassign $state clock_iterms launch_pins candidates best buffer name spot
            if {[lead_of $clock_iterms $launch_pins] >= $macro_lead || $best >= [llength $candidates] - 1} {
                continue
            }
            incr best
            set buffer [move_tap $buffer $clock_iterms [lindex $candidates $best 0] $name $spot]
            dict set macros $macro [list $clock_iterms $launch_pins $candidates $best $buffer $name $spot]
            incr moved
        }
        if {!$moved} {
            break
        }
        detailed_placement
        estimate_parasitics -placement
    }
    dict for {macro state} $macros {
        lassign $state clock_iterms launch_pins candidates best buffer name spot
        lassign $spot x y orient feed
        set latency [get_property [measured_pin $clock_iterms] arrival_max_rise]
        puts [format "macro clock %s: latency %.1f ps, lead %.1f ps, buffer at (%.3f, %.3f) %s, %.3f um off the M5 straps" \
            $macro $latency [lead_of $clock_iterms $launch_pins] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
            $orient [expr {double($feed) / $dbu}]]
    }
}

# port registers
# the clk port registers of every interface are brought within a few ps of
# their median arrival: late leaves, or the clock gates above them, move up
# their branch, early ones get a buffer in front of their port registers, and
# the cells on the way are sized; a change stands only if it brings the port
# registers as a whole nearer the median
source [file join [file dirname [info script]] ../../tests/clock_report.tcl]

# tolerance, slew and sizes
# a resized cell keeps its loads within the 45 ps of clock slew that the
# builder leaves at the slow corner; the clock gates may take sizes that the
# dont-use list keeps from repair, since the design instantiates ICGx1 alone
set port_tolerance 4.0
set port_slew_limit 45.0
set port_sizes [dict create \
    BUF {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
         BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
    ICG {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}]

proc input_of {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return "NULL"
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return "NULL"
}

proc kind_of {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch]} {
        return ""
    }
    regexp {^(BUF|ICG)x} [[$inst getMaster] getName] -> kind
    return [expr {[info exists kind] ? $kind : ""}]
}

proc arrival_of {iterm} {
    get_property [sta::db_to_sta_pin $iterm] arrival_max_rise
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [arrival_of $iterm]}]
    }
    expr {$sum / [llength $iterms]}
}

# squared excess over the tolerance, summed over the port registers
proc port_cost {iterms target tolerance} {
    set cost 0.0
    foreach iterm $iterms {
        set excess [expr {abs([arrival_of $iterm] - $target) - $tolerance}]
        if {$excess > 0} {
            set cost [expr {$cost + $excess * $excess}]
        }
    }
    return $cost
}

proc load_slew {inst} {
    set worst 0.0
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
        }
    }
    return $worst
}

proc move_input {inst net} {
    set input [input_of $inst]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    return $old
}

proc remove_unloaded {inst} {
    set net [[output_of $inst] getNet]
    if {[llength [$net getITerms]] > 1} {
        return
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            $iterm disconnect
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# each cell takes the size of lowest cost that keeps its loads' slew; returns
# the cost and the old sizes
proc size_cells {cells sizes iterms target tolerance slew_limit cost} {
    set old {}
    foreach inst $cells {
        set kind [kind_of $inst]
        if {$kind eq ""} {
            continue
        }
        set name [$inst getName]
        set best [[$inst getMaster] getName]
        lappend old $inst $best
        set limit [expr {max($slew_limit, [load_slew $inst])}]
        foreach cell [dict get $sizes $kind] {
            replace_cell [get_cells $name] $cell
            set new_cost [port_cost $iterms $target $tolerance]
            if {$new_cost < $cost && [load_slew $inst] <= $limit} {
                set best $cell
                set cost $new_cost
            }
        }
        replace_cell [get_cells $name] $best
    }
    list $cost $old
}

proc restore_sizes {old} {
    foreach {inst cell} $old {
        replace_cell [get_cells [$inst getName]] $cell
    }
}

proc loads_of {inst} {
    set found {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

# moves for a late leaf: the leaf, or the first clock gate above it, is
# hung on the net above the buffer that drives it
proc climbers {leaf} {
    set found {}
    set inst $leaf
    while {1} {
        set parent [driver_of [[input_of $inst] getNet]]
        set kind [kind_of $parent]
        # a gate moved down for its enable stays there
        if {[kind_of $inst] eq "ICG" && [lsearch -exact $::gates_moved $inst] >= 0} {
            break
        }
        if {$kind eq "BUF" && ($inst eq $leaf || [kind_of $inst] eq "ICG")} {
            lappend found [list $inst $parent]
        }
        if {$kind eq "" || [kind_of $inst] eq "ICG"} {
            break
        }
        set inst $parent
    }
    return $found
}

proc port_leaves {iterms} {
    set leaves [dict create]
    foreach iterm $iterms {
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL"} {
            dict lappend leaves $driver $iterm
        }
    }
    return $leaves
}

# clock gates with late enables
# The builder puts a gate above the buffers of its own branch, so the gate's
# enable is checked up to 190 ps before its registers' edge, and a ready
# input has too little time to reach it. Where an enable has under 30 ps,
# the gate trades places with the single buffer below it, and goes back
# where that gains nothing. This comes ahead of the port registers, whose
# arrival the move changes.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
# A moved gate drives the next level of buffers, whose input slew sets no
# register's clock-pin slew, so it may take 60 ps at SS.
set gate_margin 30.0
set gate_slew_limit 60.0
set gate_moves 0
set ::gates_moved {}
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "ICG"} {
        continue
    }
    set enable [sta::db_to_sta_pin [$inst findITerm ENA]]
    set before [get_property $enable slack_max]
    if {$before >= $gate_margin} {
        continue
    }
    set gated [[output_of $inst] getNet]
    set below [loads_of $inst]
    if {[llength $below] != 1 || [kind_of [lindex $below 0]] ne "BUF"} {
        continue
    }
    set buffer [lindex $below 0]
    if {[llength [loads_of $buffer]] < 2} {
        continue
    }
    set source [[input_of $inst] getNet]
    set branch [[output_of $buffer] getNet]
    set size [[$inst getMaster] getName]

    # source, buffer, gate, branch
    foreach iterm [list [input_of $inst] [input_of $buffer] [output_of $inst] [output_of $buffer]] {
        $iterm disconnect
    }
    [input_of $buffer] connect $source
    [output_of $buffer] connect $gated
    [input_of $inst] connect $gated
    [output_of $inst] connect $branch
    estimate_parasitics -placement
    foreach cell [dict get $port_sizes ICG] {
        replace_cell [get_cells [$inst getName]] $cell
        if {[load_slew $inst] <= $gate_slew_limit} {
            break
        }
    }
    estimate_parasitics -placement
    set after [get_property $enable slack_max]

    # back to source, gate, buffer, branch
    if {$after <= $before || [load_slew $inst] > $gate_slew_limit} {
        foreach iterm [list [input_of $inst] [input_of $buffer] [output_of $inst] [output_of $buffer]] {
            $iterm disconnect
        }
        [input_of $inst] connect $source
        [output_of $inst] connect $gated
        [input_of $buffer] connect $gated
        [output_of $buffer] connect $branch
        replace_cell [get_cells [$inst getName]] $size
        estimate_parasitics -placement
        puts [format "gate kept: %s enable slack %.1f ps, %.1f ps below the buffer" [$inst getName] $before $after]
        continue
    }
    incr gate_moves
    lappend ::gates_moved $inst
    puts [format "gate move: %s enable slack %.1f to %.1f ps, %s, load slew %.1f ps" [$inst getName] $before $after \
        [[$inst getMaster] getName] [load_slew $inst]]
}
puts "clock gates: $gate_moves moves below a buffer"

# clock gates cloned below their branch buffer
# A gate that drives a whole register group stays above the group's branch
# buffer after the move, so its clock pin arrives a gate and two buffers
# ahead of the registers, and an enable from a port misses its margin
# however the gate is sized (release 1.5.1: m_axi_wready at +18.2 ps, the
# gate's clock 164 ps before its registers'). Such a gate is cloned onto
# every load of the branch buffer, which hangs on the gate's own clock net
# instead, so each clone's clock pin moves down by that buffer while the
# stage count to the registers stays the same. The clones keep the gate's
# size; the enable net takes their pins and is buffered by the repair below.
# The larger DC gates would drive a leaf's registers themselves, but their
# enable setup time is about 35 ps longer.
set gate_clones 0
set small_leaf 8
set all_clones {}
set gate_groups [dict create]
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "ICG"} {
        continue
    }
    set enable [$inst findITerm ENA]
    set before [get_property [sta::db_to_sta_pin $enable] slack_max]
    if {$before >= $gate_margin} {
        continue
    }

    # only gates whose enable comes from an input port, whose budget counts
    # from the registers' mean arrival; cloning every gate under the margin
    # gave the derivative 220 clones and 7 ends under 0 at the timing ECO
    set worst [find_timing_paths -to [sta::db_to_sta_pin $enable] -path_delay max]
    if {![llength $worst] || ![get_property [get_property $worst startpoint] is_port]} {
        continue
    }
    set below [loads_of $inst]
    if {![llength $below] || [lsort -unique [lmap cell $below {kind_of $cell}]] ne "BUF"} {
        continue
    }

    # A gate above several branch buffers takes their place instead: each
    # hangs on the gate's clock net and drives a clone of the gate, which
    # drives what the buffer drove.
    if {[llength $below] > 1} {
        set clock_before [arrival_of [input_of $inst]]
        set source [[input_of $inst] getNet]
        set gated [[output_of $inst] getNet]
        set name [$inst getName]
        set clones {}
        foreach buffer $below {
            if {![llength $clones]} {
                set gate $inst
                [input_of $gate] disconnect
                [output_of $gate] disconnect
                odb::dbNet_destroy $gated
            } else {
                set gate [odb::dbInst_create $block [$inst getMaster] ${name}_clone_[llength $clones]]
                foreach pin {ENA SE} {
                    set input [[$inst findITerm $pin] getNet]
                    if {$input ne "NULL"} {
                        [$gate findITerm $pin] connect $input
                    }
                }
                $gate setLocation {*}[$buffer getLocation]
                $gate setPlacementStatus PLACED
            }
            set branch [[output_of $buffer] getNet]
            set clock_net [odb::dbNet_create $block ${name}_clone_[llength $clones]_clk]
            [input_of $buffer] disconnect
            [input_of $buffer] connect $source
            [output_of $buffer] disconnect
            [output_of $buffer] connect $clock_net
            [$gate findITerm CLK] connect $clock_net
            [output_of $gate] connect $branch
            lappend clones $gate
        }
        estimate_parasitics -placement
        set clock_after [tcl::mathfunc::min {*}[lmap gate $clones {arrival_of [input_of $gate]}]]
        incr gate_clones [expr {[llength $clones] - 1}]
        lappend ::gates_moved {*}$clones
        lappend all_clones {*}$clones
        dict set gate_groups $name $clones
        puts [format "gate clones: %s below %d branch buffers, clock pin %.1f to %.1f ps, enable slack %.1f ps before the enable is buffered" \
            $name [llength $clones] $clock_before $clock_after [get_property [sta::db_to_sta_pin $enable] slack_max]]
        continue
    }
    set buffer [lindex $below 0]
    set branch [[output_of $buffer] getNet]
    set branch_loads {}
    foreach iterm [$branch getITerms] {
        if {[$iterm isInputSignal]} {
            lappend branch_loads $iterm
        }
    }
    if {[llength $branch_loads] < 2} {
        continue
    }
    set clock_before [arrival_of [input_of $inst]]
    set source [[input_of $inst] getNet]
    set gated [[output_of $inst] getNet]
    set name [$inst getName]

    # branch buffer on the gate's clock net
    [input_of $buffer] disconnect
    [input_of $buffer] connect $source

    # a clone for each tree cell on the branch, one for its registers; a
    # leaf of a few registers takes its clone below it, which then drives
    # them, so that the clone's clock pin moves down by the leaf as well
    [output_of $inst] disconnect
    odb::dbNet_destroy $gated
    set clones {}
    set nets [dict create]
    foreach load $branch_loads {
        set cell [$load getInst]
        set group [expr {[kind_of $cell] eq "" ? "registers" : $cell}]
        set small 0
        if {[kind_of $cell] eq "BUF"} {
            set leaf_loads [loads_of $cell]
            set small [expr {[llength $leaf_loads] <= $small_leaf
                && [lsort -unique [lmap other $leaf_loads {kind_of $other}]] eq [list ""]}]
        }
        if {!$small && [dict exists $nets $group]} {
            $load disconnect
            $load connect [dict get $nets $group]
            continue
        }

        # the gate itself first, then clones
        if {![llength $clones]} {
            set gate $inst
            [input_of $gate] disconnect
        } else {
            set index [llength $clones]
            set gate [odb::dbInst_create $block [$inst getMaster] ${name}_clone_$index]
            foreach pin {ENA SE} {
                set input [[$inst findITerm $pin] getNet]
                if {$input ne "NULL"} {
                    [$gate findITerm $pin] connect $input
                }
            }
        }
        set index [llength $clones]
        if {$small} {
            set leaf_net [[output_of $cell] getNet]
            set clock_net [odb::dbNet_create $block ${name}_clone_${index}_clk]
            [output_of $cell] disconnect
            [output_of $cell] connect $clock_net
            [$gate findITerm CLK] connect $clock_net
            [output_of $gate] connect $leaf_net
            set spot [$cell getLocation]
        } else {
            set net [odb::dbNet_create $block ${name}_clone_${index}_gclk]
            [$gate findITerm CLK] connect $branch
            [output_of $gate] connect $net
            $load disconnect
            $load connect $net
            dict set nets $group $net
            lassign [$load getAvgXY] found x y
            set spot [list [expr {round($x)}] [expr {round($y)}]]
        }
        if {$gate ne $inst} {
            $gate setLocation {*}$spot
            $gate setPlacementStatus PLACED
        }
        lappend clones $gate
    }
    estimate_parasitics -placement
    set clock_after [tcl::mathfunc::min {*}[lmap gate $clones {arrival_of [input_of $gate]}]]
    incr gate_clones [expr {[llength $clones] - 1}]
    lappend ::gates_moved {*}$clones
    lappend all_clones {*}$clones
    dict set gate_groups $name $clones
    puts [format "gate clones: %s in %d, clock pin %.1f to %.1f ps, enable slack %.1f ps before the enable is buffered" \
        $name [llength $clones] $clock_before $clock_after [get_property [sta::db_to_sta_pin $enable] slack_max]]
}
puts "clock gates: $gate_clones clones below a branch buffer"

# clone enables
# The clones' enable pins get a buffer of their own, so that the logic that
# drives the enable still sees one pin. On the shared net they slowed the
# read pointers of the memory egress, which the same port input drives,
# to +23.8 ps at SS on the derivative.
set enable_buffers 0
dict for {name clones} $gate_groups {
    if {[llength $clones] < 2} {
        continue
    }
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach clone $clones {
        lappend pins [sta::db_to_sta_pin [$clone findITerm ENA]]
        lassign [$clone getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell BUFx6f_ASAP7_75t_L \
        -location $location -buffer_name ${name}_enable_buffer -net_name ${name}_enable]]
    $buffer rename ${name}_enable_buffer
    [[output_of $buffer] getNet] rename ${name}_enable
    incr enable_buffers
}
estimate_parasitics -placement
puts "clock gates: $enable_buffers enable buffers for the clones"

# clone sizes
# each gate and clone takes the smallest size that keeps its loads' slew
# within 30 ps at SS; at the gate's own size a clone with several leaves
# held the base's sc_ port registers 20 ps late, where the port pass below
# cannot move them up
set clone_slew_limit 30.0
set unsized $all_clones
foreach cell [dict get $port_sizes ICG] {
    if {![llength $unsized]} {
        break
    }
    foreach gate $unsized {
        replace_cell [get_cells [$gate getName]] $cell
    }
    estimate_parasitics -placement
    set over {}
    foreach gate $unsized {
        if {[load_slew $gate] > $clone_slew_limit} {
            lappend over $gate
        }
    }
    set unsized $over
}
puts "clock gates: [llength $all_clones] gates and clones sized, [llength $unsized] over $clone_slew_limit ps at the largest size"

set port_delays 0
set port_balance [file join [file dirname [info script]] port_balance.tcl]
source $port_balance
set first_port_registers [dict keys $port_registers]

# constraints with the built tree
# SDC_FILE is unset at this stage, so the flow passes the path itself
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold


# slew and capacitance first, since the scan_en branches span the die
repair_design

# timing repair
set cells_before [llength [$block getInsts]]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set cells_setup [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set cells_hold [llength [$block getInsts]]
puts "post-cts repair: [expr {$cells_setup - $cells_before}] cells for setup, [expr {$cells_hold - $cells_setup}] for hold"

# port registers after the repair
# Repair can restructure the logic next to a port, so that registers that
# were more than three cells from it before join the port registers after
# the balance. In release 1.5.1 four ingress registers joined that way and
# stayed 23 ps early on one leaf. The balance runs again on the final set,
# and hold is repaired again where it changed anything.
source $port_balance
set joined {}
foreach name [dict keys $port_registers] {
    if {[lsearch -exact $first_port_registers $name] < 0} {
        lappend joined $name
    }
}
puts "port registers: [llength $joined] joined after the repair[expr {[llength $joined] ? ": [join $joined {, }]" : ""}]"
if {$moved + $delayed + $resized > 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
