set port_registers [dict create]
dict for {interface members} [clock_report::port_groups] {
    dict for {name inst} $members {
        if {[clock_report::clock_of [clock_report::clock_pin $inst]] eq "clk"} {
            dict set port_registers $name [$inst findITerm CLK]
        }
    }
}
set port_iterms [dict values $port_registers]
set arrivals [lsort -real [lmap iterm $port_iterms {arrival_of $iterm}]]

# The port budgets count from the mean arrival of every clk register, so the
# port registers are brought to that mean. Held at their own median, they
# sat 60 to 70 ps after it at 832 ps, which cost every output that much and
# every input a chain of hold buffers.
set register_arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        lappend register_arrivals [get_property $pin arrival_max_rise]
    }
}
set port_target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set cost [port_cost $port_iterms $port_target $port_tolerance]
set balance [list $port_iterms $port_target $port_tolerance $port_slew_limit]
puts [format "port registers: %d, %.1f to %.1f ps, target %.1f ps (mean of %d registers), cost %.0f" \
    [llength $port_iterms] [lindex $arrivals 0] [lindex $arrivals end] $port_target [llength $register_arrivals] $cost]

# late leaves up their branch
# the pass repeats while it moves something, since a move that costs while
# a large branch beside it is late may pay once that branch has moved up
set moved 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set moved_before $moved
    dict for {leaf iterms} [port_leaves $port_iterms] {
        set improved 1
        while {$improved && [mean_arrival $iterms] > $port_target + $port_tolerance} {
            set improved 0
            foreach move [climbers $leaf] {
                lassign $move inst parent
                set old_net [move_input $inst [[input_of $parent] getNet]]
                set cells [expr {[kind_of $inst] eq "ICG" ? [concat $inst [loads_of $inst]] : $inst}]
                lassign [size_cells $cells $port_sizes {*}$balance [port_cost $port_iterms $port_target $port_tolerance]] new_cost old_sizes
                puts [format "port move: %s (mean %.1f ps) %s above %s: cost %.0f to %.0f" [$leaf getName] \
                    [mean_arrival $iterms] [$inst getName] [$parent getName] $cost $new_cost]
                if {$new_cost < $cost} {
                    set cost $new_cost
                    remove_unloaded $parent
                    incr moved
                    set improved 1
                    break
                }
                restore_sizes $old_sizes
                move_input $inst $old_net
            }
        }
    }
    puts [format "port registers: pass %d, %d moves up, cost %.0f" $pass [expr {$moved - $moved_before}] $cost]
    if {$moved == $moved_before} {
        break
    }
}

# early leaves behind a buffer
set delayed 0
dict for {leaf iterms} [port_leaves $port_iterms] {
    if {[mean_arrival $iterms] >= $port_target - $port_tolerance} {
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
    set pins [lmap iterm $iterms {sta::db_to_sta_pin $iterm}]

    # a leaf alone below a moved or cloned gate is delayed above the gate,
    # so that the gate's enable gains the delay as well
    set gate [driver_of [[input_of $leaf] getNet]]
    if {$gate ne "NULL" && [lsearch -exact $::gates_moved $gate] >= 0 && [llength [loads_of $gate]] == 1} {
        set pins [list [sta::db_to_sta_pin [input_of $gate]]]
        lassign [[input_of $gate] getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    incr port_delays
    set buffer [insert_buffer -load_pins $pins \
        -buffer_cell BUFx8_ASAP7_75t_L -location $location -buffer_name port_delay -net_name port_delay]
    # every buffer and net of the step has a name of its own
    set delay_inst [sta::sta_to_db_inst $buffer]
    $delay_inst rename port_delay_$port_delays
    [[output_of $delay_inst] getNet] rename port_delay_${port_delays}_clk
    estimate_parasitics -placement
    lassign [size_cells [list [sta::sta_to_db_inst $buffer]] $port_sizes {*}$balance [port_cost $port_iterms $port_target $port_tolerance]] new_cost
    if {$new_cost < $cost} {
        set cost $new_cost
        incr delayed
    } else {
        remove_buffers [list $buffer]
        estimate_parasitics -placement
    }
}

# sizes of the leaves out of tolerance, their parents and the gates above
set resized 0
dict for {leaf iterms} [port_leaves $port_iterms] {
    if {abs([mean_arrival $iterms] - $port_target) <= $port_tolerance} {
        continue
    }
    set cells [list $leaf]
    set inst $leaf
    while {[set inst [driver_of [[input_of $inst] getNet]]] ne "NULL" && [kind_of $inst] ne ""} {
        lappend cells $inst
        if {[kind_of $inst] eq "ICG" || [llength $cells] > 3} {
            break
        }
    }
    lassign [size_cells $cells $port_sizes {*}$balance $cost] cost old_sizes
    foreach {inst cell} $old_sizes {
        if {[[$inst getMaster] getName] ne $cell} {
            incr resized
        }
    }
}
detailed_placement
estimate_parasitics -placement
set arrivals [lsort -real [lmap iterm $port_iterms {arrival_of $iterm}]]
puts [format "port registers: %d moves up, %d delay buffers, %d cells resized, %.1f to %.1f ps, cost %.0f" \
    $moved $delayed $resized \
    [lindex $arrivals 0] [lindex $arrivals end] [port_cost $port_iterms $port_target $port_tolerance]]
