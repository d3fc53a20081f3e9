set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock wires
# the tree is routed on M5 and above, so its estimate takes M5 resistance in
# place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# tree spans
# the builder gave the net at the die centre 300 um of wire to nine loads, and
# its far arms routed up to 14 ps slower than estimated; the port registers
# are balanced on the estimate after the tree, so every span is kept short
set_cts_config -distance_between_buffers 40

# macro clock pins off the tree
# the builder would put the macros on a branch of their own and balance it
# against nothing; post_cts.tcl hangs them, or the clock gates in front of
# them, back on the register tree early
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set port [get_property $pin liberty_port]
        if {$port eq "" || ![get_property $port is_clock]} {
            continue
        }
        set iterm [$inst findITerm [get_property $port name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        # a macro behind its own clock gate keeps the gate, whose clock
        # input comes off the tree in its place
        set gate "NULL"
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "NULL"} {
            $iterm disconnect
        } elseif {[[$gate findITerm CLK] getNet] ne "NULL"} {
            [$gate findITerm CLK] disconnect
        }
    }
}

# clk trunk
# a chain of strong buffers takes clk from its north pin to the die centre,
# where the balanced tree starts; kept out of the macros and left untouched by
# the builder and by repair
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[[$block getCoreArea] yMax] / double($dbu) - 1.0}]

set trunk_step 50.0
set segments [expr {max(1, int(ceil(($port_y - $centre_y) / $trunk_step)))}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [$inst getBBox]
    }
}

set trunk {}
set trunk_net clk
for {set i 0} {$i <= $segments} {incr i} {
    set x [expr {$port_x + ($centre_x - $port_x) * $i / $segments}]
    set y [expr {$port_y + ($centre_y - $port_y) * $i / $segments}]
    foreach box $macro_boxes {
        set x_dbu [expr {round($x * $dbu)}]
        set y_dbu [expr {round($y * $dbu)}]
        if {$x_dbu >= [$box xMin] && $x_dbu <= [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu <= [$box yMax]} {
            set y [expr {[$box yMin] / double($dbu) - 2.0}]
        }
    }
    set buffer [insert_buffer -net $trunk_net -buffer_cell BUFx16f_ASAP7_75t_L \
        -location [list $x $y] -buffer_name clk_trunk_$i -net_name clk_trunk_$i]
    lappend trunk $buffer
    set trunk_net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
}
set_dont_touch $trunk
puts "clk trunk: [llength $trunk] buffers from ([format %.1f $port_x], [format %.1f $port_y]) to ([format %.1f $centre_x], [format %.1f $centre_y])"

# scan enable tree
# scan_en reaches every scan flop and clock gate, so it gets a two-level tree
# by region: leaf buffers over small bins, branch buffers over large ones
proc buffer_by_region {pins bin cell name} {
    set groups [dict create]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin $pins {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        dict lappend groups "[expr {int($x / $bin)}]_[expr {int($y / $bin)}]" [list $pin $x $y]
    }
    set inputs {}
    dict for {key members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        set group_pins {}
        foreach member $members {
            lassign $member pin x y
            lappend group_pins $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        set buffer [insert_buffer -load_pins $group_pins -buffer_cell $cell \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name ${name}_$key -net_name ${name}_$key]
        lappend inputs [get_pins -of_objects $buffer -filter "direction == input"]
    }
    return $inputs
}

# the repair after placement left scan_en a tree of buffers and inverter pairs;
# it is taken apart, and loads behind an odd count of inverters share one
# inverter of their own
set scan_net [[$block findBTerm scan_en] getNet]
set old_cells {}
set loads {}
set inverted_loads {}
set frontier [lmap iterm [$scan_net getITerms] {list $iterm 0}]
while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
        lassign $entry iterm parity
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            lappend old_cells $inst
            if {[string match INV* $master]} {
                set parity [expr {!$parity}]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach load [[$output getNet] getITerms] {
                        if {$load ne $output} {
                            lappend next [list $load $parity]
                        }
                    }
                }
            }
        } elseif {$parity} {
            lappend inverted_loads $iterm
        } else {
            lappend loads $iterm
        }
    }
    set frontier $next
}
set old_nets {}
foreach inst $old_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        $iterm disconnect
        if {$net ne $scan_net} {
            lappend old_nets $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach iterm [concat $loads $inverted_loads] {
    $iterm disconnect
    $iterm connect $scan_net
}
foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
}
if {[llength $inverted_loads]} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] scan_en_inverted]
    lassign [[lindex $inverted_loads 0] getAvgXY] found x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    # the net takes a name of its own, since a netlist cannot name a net and a cell alike
    set inverted_net [odb::dbNet_create $block scan_en_inverted_n]
    foreach iterm $inverted_loads {
        $iterm disconnect
        $iterm connect $inverted_net
    }
    [$inverter findITerm Y] connect $inverted_net
    [$inverter findITerm A] connect $scan_net
    lappend loads [$inverter findITerm A]
}
set loads [lmap iterm $loads {sta::db_to_sta_pin $iterm}]
set leaf_inputs [buffer_by_region $loads 8.0 BUFx4_ASAP7_75t_L scan_en_leaf]
set branch_inputs [buffer_by_region $leaf_inputs 50.0 BUFx12f_ASAP7_75t_L scan_en_branch]
set scan_port_box [[$block findBTerm scan_en] getBBox]
insert_buffer -net [$scan_net getName] -buffer_cell BUFx12f_ASAP7_75t_L \
    -location [list [expr {[$scan_port_box xMin] / double($dbu)}] [expr {[$scan_port_box yMin] / double($dbu) - 1.0}]] \
    -buffer_name scan_en_root -net_name scan_en_root
puts "scan_en tree: [llength $loads] loads, [llength $leaf_inputs] leaf and [llength $branch_inputs] branch buffers, [llength $old_cells] earlier buffers and inverters removed"

detailed_placement
