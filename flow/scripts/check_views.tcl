set views $::env(VIEWS)
set design $::env(DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

proc read_slow_libraries {platform} {
    set lib_dir $platform/lib/NLDM
    foreach vt {LVT RVT SLVT} {
        foreach file [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
                SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
                OA_${vt}_SS_nldm_211120.lib.gz] {
            read_liberty $lib_dir/asap7sc7p5t_$file
        }
    }
    read_liberty $lib_dir/fakeregfile_128x64.lib
}

proc worst_slack {ports args} {
    if {![llength $ports]} {
        return none
    }
    set worst none
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "none" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

switch $::env(STEP) {
    pins {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {L R SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        read_lef $platform/lef/fakeregfile_128x64.lef
        read_lef $views/$design.lef

        # the LEF's pins before any Liberty is read, which would give them its directions
        set master [[ord::get_db] findMaster $design]
        if {$master eq "NULL"} {
            error "check_views: the LEF has no macro $design"
        }
        foreach mterm [$master getMTerms] {
            puts "pin lef [$mterm getName] [string tolower [$mterm getIoType]] [string tolower [$mterm getSigType]]"
        }

        foreach corner {slow fast} {
            read_liberty $views/${design}_$corner.lib
        }
        read_slow_libraries $platform
        read_verilog $views/$design.v
        link_design $design
        foreach corner {slow fast} {
            foreach pin [get_lib_pins ${design}_$corner/$design/*] {
                puts "pin $corner [get_property $pin name] [get_property $pin direction] signal"
            }
        }
        foreach port [get_ports *] {
            puts "pin netlist [get_property $port name] [get_property $port direction] signal"
        }
    }
    model -
    netlist {
        read_slow_libraries $platform
        if {$::env(STEP) eq "model"} {
            read_liberty $views/${design}_slow.lib
            read_verilog $::env(WRAPPER)
            link_design ${design}_top
        } else {
            read_verilog $views/$design.v
            link_design $design
            read_spef $views/${design}_slow.spef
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
        set ::clock_tree_built 1
        read_sdc $::env(SDC)
        if {$::env(STEP) eq "netlist"} {
            foreach clock {clk pclk} {
                puts "arrival $clock [mean_clock_arrival $clock]"
            }
        }

        foreach interface $::env(INTERFACES) {
            set inputs [get_ports -quiet $interface* -filter "direction == input"]
            set outputs [get_ports -quiet $interface* -filter "direction == output"]
            foreach {delay check} {max setup min hold} {
                puts "slack $interface in $check [worst_slack $inputs -from $inputs -path_delay $delay]"
                puts "slack $interface out $check [worst_slack $outputs -to $outputs -path_delay $delay]"
            }
        }
    }
    default {
        error "check_views: STEP is $::env(STEP), not pins, model or netlist"
    }
}
puts "check_views: done"
