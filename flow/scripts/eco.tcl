source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_eco_input.odb 6_eco_input.sdc
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set record [open $::env(REPORTS_DIR)/eco.txt w]
file delete -force $::env(RESULTS_DIR)/6_eco_repaired.spef

# parasitics
# The router's own extraction read up to 0.65 fF more on a clock leaf than
# the sign-off's, and its ECO saw 30.2 ps of setup where sign-off found
# 24.7 ps (release 1.5.1). Each layout is written as DEF and extracted by
# EXTRACT_RUN with the kit's cut resistances, as the sign-off extracts it,
# unless ECO_SPEF_DIR names a sign-off run's parasitics folder.
proc extract_layout {name} {
    set def $::env(RESULTS_DIR)/$name.def
    write_def $def
    set ::env(DEF) $def
    set ::env(SPEF) $::env(RESULTS_DIR)/$name.spef
    set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
    set script [file join [file dirname [info script]] extract_def.tcl]
    if {[catch {exec {*}$::env(EXTRACT_RUN) $script > $::env(LOG_DIR)/$name.log 2>@1}]} {
        error "eco: extraction of $name failed; see $::env(LOG_DIR)/$name.log"
    }
    return $::env(SPEF)
}

proc read_parasitics {spef} {
    set corner_files {slow SS fast FF}
    foreach corner $::env(CORNERS) {
        if {[info exists ::env(ECO_SPEF_DIR)]} {
            set spef $::env(ECO_SPEF_DIR)/[dict get $corner_files $corner].spef
        }
        if {![file exists $spef]} {
            error "eco: no parasitics file $spef"
        }
        read_spef -corner $corner $spef
    }
    return [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : $spef}]
}

# targets in ps: setup is signed off at 0 and kept at +25, hold at +10
set setup_target $::env(ECO_SETUP_TARGET)
set hold_target $::env(ECO_HOLD_TARGET)

proc violations {} {
    dict create \
        setup [worst_slack -max] hold [worst_slack -min] \
        setup_ends [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$::setup_target - 1e-6}]]] \
        hold_ends [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max [expr {$::hold_target - 1e-6}]]] \
        setup_failures [llength [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]] \
        hold_failures [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max -1e-6]] \
        slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]
}

proc describe {found} {
    format "setup %.1f ps (%d ends below %.0f, %d below 0), hold %.1f ps (%d ends below %.0f, %d below 0), %d slew and %d capacitance violations" \
        [dict get $found setup] [dict get $found setup_ends] $::setup_target [dict get $found setup_failures] \
        [dict get $found hold] [dict get $found hold_ends] $::hold_target [dict get $found hold_failures] \
        [dict get $found slew] [dict get $found capacitance]
}

# constraints on the routed parasitics
# The port budgets take their reference pin from the clock arrivals when the
# SDC is read, so the SDC is read only once the routed parasitics are in,
# and they are read again for its output loads. Read before them, the ECO
# put the base's worst input path 1.6 ps above the sign-off's figure.
set source [read_parasitics [expr {[info exists ::env(ECO_SPEF_DIR)] ? "" : [extract_layout 6_eco_input]}]]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
# The flow times scan_en and test_mode at the clk period, which only serves
# their buffer trees. Sign-off holds both at 0 in func mode; in shift mode
# it holds test_mode at 1 and times scan_en's changes at the 5 ns shift
# period, at every scan-enable and test-enable pin. Neither is timed at the
# clk period in sign-off, so both are left out of the setup repair, and
# their hold is repaired with the rest.
set_false_path -setup -from [get_ports {scan_en test_mode}]
read_parasitics $source
set_propagated_clock [all_clocks]
set before [violations]
puts $record "parasitics: $source"
puts $record "before: [describe $before]"
puts "eco: before, [describe $before]"

# early port registers
# The port budgets hold only while the clk port registers arrive within 30 ps
# of one another. A leaf of the tree can still hold a few of them more than
# that before the latest on the routed layout, although the tree step
# balanced them on its estimate; such a leaf's port registers get a buffer
# of their own in front of their clock pins.
source [file join [file dirname [info script]] ../../tests/clock_report.tcl]
set port_spread 30.0
set port_leaves [dict create]
set port_arrivals {}
set port_clock_pins {}
dict for {interface members} [clock_report::port_groups] {
    dict for {name inst} $members {
        set pin [clock_report::clock_pin $inst]
        if {[clock_report::clock_of $pin] ne "clk"} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        lappend port_arrivals $arrival
        lappend port_clock_pins $pin
        dict lappend port_leaves [lindex [clock_report::clock_drivers $pin] 0] [list $pin $arrival]
    }
}
set port_latest [tcl::mathfunc::max {*}$port_arrivals]
set early_leaves [dict create]
dict for {driver entries} $port_leaves {
    set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
    if {$port_latest - $earliest > $port_spread} {
        dict set early_leaves $driver $entries
    }
}
puts $record [format "port registers: %.1f to %.1f ps, %d leaves more than %.0f ps early" \
    [tcl::mathfunc::min {*}$port_arrivals] $port_latest [dict size $early_leaves] $port_spread]

# registers on port paths
# Sign-off holds every register on a path from or to a clk port within
# 41.6 ps (5% of the period) of the mean clock arrival at each corner, a
# wider set than the port registers that the tree step balances; on the
# derivative's release 1.6 layout it found one such register 44.1 ps late
# (u_staging_buffer.staged_meta[32], the first flop of chain 1, below a
# slow leaf of the trunk).
set clk_registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
        lappend clk_registers $pin
    }
}
proc mean_clk_arrival {} {
    set sum 0.0
    foreach pin $::clk_registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    expr {$sum / [llength $::clk_registers]}
}
# the scan ports count too, since they have budgets in every mode
set interface_inputs [get_ports -quiet {s_axi_* m_axi_* sc_* st_* cm_* scan_in*} -filter "direction == input"]
set interface_outputs [get_ports -quiet {s_axi_* m_axi_* sc_* st_* cm_* scan_out*} -filter "direction == output"]
set path_cells [dict create]
foreach pin [concat [get_fanout -from $interface_inputs -endpoints_only -flat] \
        [get_fanin -to $interface_outputs -startpoints_only -flat]] {
    if {[get_property $pin is_port]} {
        continue
    }
    dict set path_cells [get_full_name [get_cells -of_objects $pin]] 1
}
set port_path_clocks {}
foreach pin $clk_registers {
    if {[dict exists $path_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_path_clocks $pin
    }
}
set skew_bound 36.0
proc late_port_path_registers {mean} {
    set late {}
    foreach pin $::port_path_clocks {
        if {[get_property $pin arrival_max_rise] > $mean + $::skew_bound} {
            lappend late $pin
        }
    }
    return $late
}
set late_registers [late_port_path_registers [mean_clk_arrival]]
puts $record [format "registers on port paths: %d, %d more than %.0f ps after the mean" \
    [llength $port_path_clocks] [llength $late_registers] $skew_bound]

# nothing to fix
# a layout that meets every target is passed on as it was routed, byte for byte
if {[dict get $before setup_ends] == 0 && [dict get $before hold_ends] == 0
        && [dict get $before slew] == 0 && [dict get $before capacitance] == 0
        && [dict size $early_leaves] == 0 && [llength $late_registers] == 0} {
    puts $record "result: no violation, so the routed database is passed on unchanged"
    close $record
    puts "eco: no violation, so the routed database is passed on unchanged"
    file copy -force $::env(RESULTS_DIR)/6_eco_input.odb $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}

# repair rounds
# A second round starts from the first one's routed and extracted layout
# where ends still miss a target: the first round's own view of a repaired
# path comes before its wires are routed again (release 1.6: the
# derivative's read pointers at +23.0 ps after a first round that saw them
# at the target).
set gate_delays 0
set register_delays 0
for {set round 1} {$round <= 2} {incr round} {
    # cells as routed
    remove_fillers
    set before_cells [dict create]
    foreach inst [$block getInsts] {
        dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }

    # repair
    # only what misses its target is repaired; setup to the target and 5 ps
    # more, hold to the target alone and only at the ends that miss it
    # (ECO_HOLD_ARGS), since hold repair to 5 ps more took 1,387 buffers on the
    # derivative for one end under the target and cost 14 ps of setup (release
    # 1.6); hold is looked at again after the setup repair, which can take some
    # of it
    global_route -start_incremental
    set_dont_use $::env(DONT_USE_CELLS)
    set delayed 0
    dict for {driver entries} $early_leaves {
        set pins [lmap entry $entries {lindex $entry 0}]
        set sum_x 0.0
        set sum_y 0.0
        foreach pin $pins {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set dbu [$block getDbUnitsPerMicron]
        set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
        incr delayed
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell BUFx4_ASAP7_75t_L \
            -location $location -buffer_name eco_port_delay -net_name eco_port_delay]]
        $buffer rename eco_port_delay_$delayed
        [[$buffer findITerm Y] getNet] rename eco_port_delay_${delayed}_clk
    }
    puts "eco: $delayed early port-register leaves behind a buffer"

    # late registers on port paths: the clock buffers above each take a
    # larger size, the nearest first, where that brings the register nearer
    # the mean and puts no register on a port path early beyond the bound
    set resized_clock 0
    set buffer_sizes {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    foreach pin [late_port_path_registers [mean_clk_arrival]] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        for {set level 0} {$level < 8 && [get_property $pin arrival_max_rise] > [mean_clk_arrival] + $skew_bound} {incr level} {
            set driver "NULL"
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL" || [$driver isDoNotTouch]} {
                break
            }
            set master [[$driver getMaster] getName]
            if {[string match BUF* $master]} {
                set best $master
                set best_arrival [get_property $pin arrival_max_rise]
                foreach cell [lrange $buffer_sizes [expr {[lsearch -exact $buffer_sizes $master] + 1}] end] {
                    replace_cell [get_cells [$driver getName]] $cell
                    set arrival [get_property $pin arrival_max_rise]
                    set earliest 1e9
                    foreach other $port_path_clocks {
                        set earliest [expr {min($earliest, [get_property $other arrival_max_rise])}]
                    }
                    if {$arrival < $best_arrival - 0.5 && $earliest >= [mean_clk_arrival] - $skew_bound} {
                        set best $cell
                        set best_arrival $arrival
                    }
                }
                replace_cell [get_cells [$driver getName]] $best
                if {$best ne $master} {
                    incr resized_clock
                    puts [format "eco: %s %s to %s, %s at %.1f ps" [$driver getName] $master $best [get_full_name $pin] $best_arrival]
                }
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                set input [$driver findITerm CLK]
            }
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                break
            }
            set net [$input getNet]
        }
    }
    puts "eco: $resized_clock clock buffers up-sized for late registers on port paths"
    if {[dict get $before slew] > 0 || [dict get $before capacitance] > 0} {
        repair_design
    }
    if {[dict get $before setup_ends] > 0} {
        repair_timing -setup -setup_margin [expr {$setup_target + 5}]
    }

    # early capture clocks
    # The setup repair leaves a clock gate's enable as it is, and a path from a
    # port into an early register can miss the target with every cell at its
    # fastest (release 1.6: m_axi_awready into the derivative's read pointers,
    # clocked about 20 ps before the mean). Such an end, a clock gate or a
    # register that is not a port register, with ample hold at the fast corner
    # and, for a register, ample setup on its own outputs, gets a buffer in
    # front of its clock pin. A gate's registers move with it; the hold repair
    # below sees what that costs them, and the step after it the port
    # registers' window.
    set port_register_names {}
    dict for {interface members} [clock_report::port_groups] {
        lappend port_register_names {*}[dict keys $members]
    }
    foreach path [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 \
            -slack_max [expr {$setup_target - 1e-6}]] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port] || [get_property $end slack_min] < 2 * $hold_target} {
            continue
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
        set master [[$inst getMaster] getName]
        set gate [string match ICG* $master]
        if {!$gate} {
            if {![regexp {^(SDF|DFF)} $master] || [lsearch -exact $port_register_names [$inst getName]] >= 0} {
                continue
            }
            set outputs_slack 1e9
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    set outputs_slack [expr {min($outputs_slack, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
                }
            }
            if {$outputs_slack < $setup_target + 20} {
                continue
            }
        }
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
            continue
        }
        set setup_before [get_property $end slack_max]
        set index [expr {$gate_delays + $register_delays + 1}]
        set buffer [sta::sta_to_db_inst [insert_buffer -load_pins [sta::db_to_sta_pin $clock_pin] \
            -buffer_cell BUFx12f_ASAP7_75t_L -buffer_name eco_clock_delay -net_name eco_clock_delay]]
        $buffer rename eco_clock_delay_$index
        [[$buffer findITerm Y] getNet] rename eco_clock_delay_${index}_clk
        # the fastest buffer that reaches the target and 5 ps more
        foreach cell {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
            if {[get_property $end slack_max] >= $setup_target + 5} {
                break
            }
            replace_cell [get_cells [$buffer getName]] $cell
        }
        # taken back where the end's own hold or a register's outputs pay for it
        set outputs_after 1e9
        foreach iterm [$inst getITerms] {
            if {!$gate && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set outputs_after [expr {min($outputs_after, [get_property [sta::db_to_sta_pin $iterm] slack_max])}]
            }
        }
        if {[get_property $end slack_min] < $hold_target + 2 || $outputs_after < $setup_target + 5
                || [get_property $end slack_max] <= $setup_before} {
            remove_buffers [list [get_cells [$buffer getName]]]
            puts [format "eco: %s not delayed, hold %.1f ps" [$inst getName] [get_property $end slack_min]]
            continue
        }
        incr [expr {$gate ? "gate_delays" : "register_delays"}]
        puts [format "eco: %s delayed, setup %.1f to %.1f ps" [$inst getName] $setup_before [get_property $end slack_max]]
    }

    # port registers' window after the gate delays
    # A gate's delay moves its port registers later (on the base's release
    # 1.7 layout the memory data gate's copies took m_axi_wstrb[59] to
    # 362.4 ps at SS and the window to 31.1 ps). A leaf whose port registers
    # now start more than 28 ps before the latest gets the fastest buffer in
    # front of their clock pins that brings them within 28 ps of the latest
    # without passing it, 2 ps under the window; the hold repair below sees
    # the cost.
    set port_windowed 0
    proc port_window {} {
        set arrivals [lmap pin $::port_clock_pins {get_property $pin arrival_max_rise}]
        list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
    }
    lassign [port_window] earliest latest
    if {$latest - $earliest > $port_spread - 2} {
        set leaves [dict create]
        foreach pin $port_clock_pins {
            dict lappend leaves [lindex [clock_report::clock_drivers $pin] 0] $pin
        }
        dict for {driver pins} $leaves {
            set leaf_earliest [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
            if {$latest - $leaf_earliest <= $port_spread - 2} {
                continue
            }
            set sum_x 0.0
            set sum_y 0.0
            foreach pin $pins {
                lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            set dbu [$block getDbUnitsPerMicron]
            set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
            incr delayed
            set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $pins -buffer_cell BUFx16f_ASAP7_75t_L \
                -location $location -buffer_name eco_port_delay -net_name eco_port_delay]]
            $buffer rename eco_port_delay_$delayed
            [[$buffer findITerm Y] getNet] rename eco_port_delay_${delayed}_clk
            set kept ""
            foreach cell {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L
                    BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L} {
                replace_cell [get_cells [$buffer getName]] $cell
                set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
                if {[tcl::mathfunc::min {*}$arrivals] >= $latest - ($port_spread - 2)
                        && [tcl::mathfunc::max {*}$arrivals] <= $latest} {
                    set kept $cell
                    break
                }
            }
            if {$kept eq ""} {
                remove_buffers [list [get_cells [$buffer getName]]]
                puts [format "eco: leaf %s of %d port registers not delayed" $driver [llength $pins]]
                continue
            }
            incr port_windowed
            puts [format "eco: leaf %s of %d port registers delayed by %s" $driver [llength $pins] $kept]
        }
        lassign [port_window] earliest latest
        puts [format "eco: %d leaves delayed, port registers within %.1f ps" $port_windowed [expr {$latest - $earliest}]]
    }

    set count 0
    if {[worst_slack -min] < $hold_target} {
        repair_timing -hold -hold_margin $hold_target {*}$::env(ECO_HOLD_ARGS)

        # leftover hold ends
        # hold repair can leave a few ends in every round (RSZ-0064); each gets a
        # buffer of its own in front of its pin
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $hold_target] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port]} {
                continue
            }
            set name [string map {\\ "" [ "" ] "" . _ / _} [get_full_name $pin]]
            insert_buffer -load_pins $pin -buffer_cell $::env(HOLD_BUF_CELL) \
                -buffer_name eco_hold_$name -net_name eco_hold_$name
            incr count
        }
    }
    puts "eco: $count hold buffers in front of single ends"

    # hold buffers on slow paths
    # The hold repair buffers a short path from a port for the fast corner,
    # where its buffers are about twice as fast as at the slow one, so such a
    # path can stay under the setup target (release 1.6: st_ack_error with
    # three buffers, +22.8 ps of setup against +21.1 ps of hold). Each hold
    # buffer on such a path takes a faster threshold voltage where its end
    # keeps the hold target.
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max [expr {$setup_target - 1e-6}]] {
        set end [get_property $path endpoint]
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
                continue
            }
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {![string match hold* [$inst getName]] && ![string match eco_hold_* [$inst getName]]} {
                continue
            }
            foreach {slower faster} {_R _L _L _SL} {
                set master [[$inst getMaster] getName]
                if {![string match *$slower $master]} {
                    continue
                }
                set setup_before [get_property $end slack_max]
                replace_cell [get_cells [$inst getName]] [string range $master 0 end-[string length $slower]]$faster
                if {[get_property $end slack_max] <= $setup_before || [get_property $end slack_min] < $hold_target} {
                    replace_cell [get_cells [$inst getName]] $master
                } else {
                    incr swapped
                }
            }
        }
    }
    puts "eco: $swapped hold buffers on paths under the setup target took a faster threshold voltage"

    # placement of new and resized cells
    # every cell that the repair left as it was stays locked, and then gets its
    # own status back, so that the fixed spares and macro clock buffers stay fixed
    set statuses [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }

    # wires of touched nets
    set touched [dict create]
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $now} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "eco: $changed cells new, resized or moved, [dict size $touched] nets rerouted"
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

    # routing
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

    # slack after the repair, on a fresh extraction
    unset -nocomplain ::env(ECO_SPEF_DIR)
    read_parasitics [extract_layout 6_eco_repaired]
    set after [violations]
    puts $record "round $round repair: $changed cells new, resized or moved, $count single hold buffers, $swapped hold buffers to a faster threshold voltage, $gate_delays clock gates and $register_delays registers delayed, $delayed port-register leaves delayed, $resized_clock clock buffers up-sized, [dict size $touched] nets rerouted"
    puts $record "round $round after: [describe $after]"
    puts "eco: round $round after, [describe $after]"

    if {[dict get $after setup_ends] == 0 && [dict get $after hold_ends] == 0} {
        break
    }
    set before $after
    set early_leaves [dict create]
}
close $record
if {[dict get $after setup_failures] > 0 || [dict get $after hold_failures] > 0
        || [dict get $after slew] > 0 || [dict get $after capacitance] > 0} {
    error "eco: violations remain after the repair"
}
