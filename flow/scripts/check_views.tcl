if {![info exists ::env(MACRO_CELL)]} {
    set ::env(MACRO_CELL) fakeregfile_128x64
}
set views $::env(VIEWS)
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

proc read_physical_libraries {platform} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform/lef/$::env(MACRO_CELL).lef
}

proc read_cell_libraries {platform corner} {
    set lib_dir $platform/lib/NLDM
    set corner [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach file [list SEQ_${vt}_${corner}_nldm_220123.lib INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz AO_${vt}_${corner}_nldm_211120.lib.gz \
                OA_${vt}_${corner}_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$file
        }
    }
    # the macro's only view serves every corner, as in the flow
    read_liberty $lib_dir/$::env(MACRO_CELL).lib
}

proc microns {values} {
    set scale [[[ord::get_db] getTech] getDbUnitsPerMicron]
    lmap value $values { format %.4f [expr {double($value) / $scale}] }
}

proc box_record {box} {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        return ""
    }
    return [list [$layer getName] {*}[microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
}

# A path that ends at a model pin without a timing arc, such as an unread
# input under the shift mode's bound, has no counterpart in the netlist,
# which has no path there at all, so it is left out in every session.
proc worst_slack {ports args} {
    if {![llength $ports]} {
        return none
    }
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1] {
        set endpoint [get_property $end endpoint]
        if {![get_property $endpoint is_port] && [get_property $end endpoint_clock] eq ""} {
            continue
        }
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# the worst output path of each interface, for the factor of its delay arcs
proc report_outputs {reading} {
    foreach interface $::env(INTERFACES) {
        set outputs [get_ports -quiet $interface* -filter "direction == output"]
        if {![llength $outputs]} {
            continue
        }
        foreach delay {max min} {
            set worst ""
            foreach end [find_timing_paths -to $outputs -path_delay $delay -group_path_count 1] {
                if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
                    set worst $end
                }
            }
            if {$worst ne ""} {
                puts "output $reading $interface $delay [get_full_name [get_property $worst endpoint]] [get_property $worst arrival]"
            }
        }
    }
}

proc report_interfaces {reading} {
    foreach interface $::env(INTERFACES) {
        set inputs [get_ports -quiet $interface* -filter "direction == input"]
        set outputs [get_ports -quiet $interface* -filter "direction == output"]
        foreach {delay check} {max setup min hold} {
            puts "slack $reading $interface in $check [worst_slack $inputs -from $inputs -path_delay $delay]"
            puts "slack $reading $interface out $check [worst_slack $outputs -to $outputs -path_delay $delay]"
        }
    }
}

switch $::env(STEP) {
    pins {
        read_physical_libraries $platform
        read_lef $views/$design.lef

        # the LEF's pins before any Liberty is read, which would give them its directions
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "check_views: the LEF has no macro $design"
        }
        puts "outline lef [microns [list [$master getWidth] [$master getHeight]]]"
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            puts "pin lef $name [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set shape [box_record $box]
                    if {$shape ne ""} {
                        puts "shape lef $name $shape"
                    }
                }
            }
        }
        foreach box [$master getObstructions] {
            set shape [box_record $box]
            if {$shape ne ""} {
                puts "obstruction $shape"
            }
        }

        read_cell_libraries $platform ss
        read_verilog $views/$design.v
        link_design $design
        foreach port [get_ports *] {
            puts "pin netlist [get_property $port name] [get_property $port direction] signal"
        }
    }
    layout {
        read_physical_libraries $platform
        read_def $::env(DEF)
        set block [ord::get_db_block]
        set die [$block getDieArea]
        puts "die [microns [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]"
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    set shape [box_record $box]
                    if {$shape ne ""} {
                        puts "shape def [$bterm getName] $shape"
                    }
                }
            }
        }

        # layers that carry routing, signal and supply
        set routed [dict create signal {} supply {}]
        set decoder [odb::dbWireDecoder]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                foreach swire [$net getSWires] {
                    foreach sbox [$swire getWires] {
                        if {![$sbox isVia]} {
                            dict set routed supply [[$sbox getTechLayer] getName] 1
                        }
                    }
                }
                continue
            }
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                continue
            }
            $decoder begin $wire
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                    dict set routed signal [[$decoder getLayer] getName] 1
                }
            }
        }
        dict for {kind layers} $routed {
            foreach layer [lsort -dictionary [dict keys $layers]] {
                puts "routed $kind $layer"
            }
        }
    }
    model -
    exempt -
    netlist {
        read_cell_libraries $platform $::env(CORNER)
        if {$::env(STEP) ne "netlist"} {
            read_liberty $views/${design}_$::env(MODEL).lib
            set cell [get_lib_cells ${design}_$::env(MODEL)/$design]
            if {$cell eq ""} {
                error "check_views: ${design}_$::env(MODEL).lib holds no cell $design"
            }
            if {$::env(STEP) eq "model"} {
                set arcs {}
                foreach pin [get_lib_pins ${design}_$::env(MODEL)/$design/*] {
                    puts "pin liberty [get_property $pin name] [get_property $pin direction] signal"
                    dict set arcs [get_property $pin name] 0
                }
                foreach arc_set [$cell timing_arc_sets] {
                    foreach port [lsort -unique [list [[$arc_set from] name] [[$arc_set to] name]]] {
                        dict incr arcs $port
                    }
                }
                dict for {pin count} $arcs {
                    puts "arcs $pin $count"
                }
            }
            read_verilog $::env(WRAPPER)
            link_design ${design}_top
        } else {
            read_verilog $views/$design.v
            link_design $design
            read_spef $views/${design}_$::env(CORNER).spef
        }

        # budgets from the clock port in both sessions
        # the model holds no registers to take a mean clock arrival from, so the
        # reference pin that the constraints put on each port delay is dropped
        foreach command {set_input_delay set_output_delay} {
            rename $command check_views_$command
            proc $command {args} [string map [list COMMAND check_views_$command] {
                set index [lsearch -exact $args -reference_pin]
                if {$index >= 0} {
                    set args [lreplace $args $index [expr {$index + 1}]]
                }
                COMMAND {*}$args
            }]
        }

        # the exempt session times the model without the port drivers, which
        # are the chip's own cells and take its derate
        if {$::env(STEP) eq "exempt"} {
            rename set_driving_cell check_views_set_driving_cell
            proc set_driving_cell {args} {}
        }

        # derates that the constraints set on the whole block
        set ::block_derates {}
        rename set_timing_derate check_views_set_timing_derate
        proc set_timing_derate {args} {
            set values [lsearch -all -inline -not -glob $args -*]
            if {[llength $values] == 1} {
                set flags [lsort [lsearch -all -inline -glob $args -*]]
                puts "derate $flags $values"
                lappend ::block_derates $flags $values
            }
            check_views_set_timing_derate {*}$args
        }
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        rename set_timing_derate {}
        rename check_views_set_timing_derate set_timing_derate

        switch $::env(STEP) {
            netlist {
                # derated: the netlist as sign-off times it
                report_interfaces derated
                foreach clock {clk pclk} {
                    puts "arrival $clock [mean_clock_arrival $clock]"
                }
                foreach port $::env(RESETS) {
                    set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
                    if {[llength $ends]} {
                        set end [lindex $ends 0]
                        puts "reset $port [get_full_name [get_property $end endpoint]] [get_property $end arrival] [get_property $end slack]"
                    } else {
                        puts "reset $port none"
                    }
                }
            }
            model {
                # derated: a chip that wrongly derates the model as its own cells
                report_interfaces derated
            }
            exempt {
                # derated: the chip's derate on every cell's delays and checks
                foreach {flags value} $::block_derates {
                    set index [lsearch -exact $flags -cell_delay]
                    if {$index >= 0} {
                        set_timing_derate {*}[lreplace $flags $index $index -cell_check] $value
                    }
                }
                report_interfaces derated

                # exempt: the same with 1.0 on the model's cell
                set_timing_derate -cell_delay -early 1.0 $cell
                set_timing_derate -cell_delay -late 1.0 $cell
                set_timing_derate -cell_check -early 1.0 $cell
                set_timing_derate -cell_check -late 1.0 $cell
                report_interfaces exempt
            }
        }

        # plain: no derate at all, as the chip reads the model
        unset_timing_derate
        report_interfaces plain
        if {$::env(STEP) ne "exempt"} {
            report_outputs plain
        }
    }
    default {
        error "check_views: STEP is $::env(STEP), not pins, layout, model, exempt or netlist"
    }
}
puts "check_views: done"
