# func.sdc and shift.sdc set sdc_mode; the flow leaves scan_en and test_mode free
if {![info exists sdc_mode]} {
    set sdc_mode flow
}

source /opt/signoff/sdc.tcl

# clocks
if {$sdc_mode eq "shift"} {
    set clk_period 5000
    set pclk_period 5000
} else {
    # release 1.4: the 1.2 GHz speed grade (833.3 ps) at 832 ps, whose half
    # period is a whole number of the bench's 1 ps steps; the interface
    # budgets below stay in ps as the requirements give them
    set clk_period 832
    set pclk_period 10000
}
# one functional clk period, which bounds the resets and the crossings
set func_clk_period 832
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# mode
if {$sdc_mode eq "func"} {
    # functional mode holds the scan enable and the test mode low
    set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "shift"} {
    # shift mode holds the test mode high; scan_en stays free, so that its
    # changes between shift and capture are timed (see Scan enable below)
    set_case_analysis 1 [get_ports test_mode]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

proc port_budget {clock delay inputs outputs} {
    set outside [at_mean_arrival $clock]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $delay $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

proc interface {prefix direction} {
    get_ports -quiet $prefix* -filter "direction == $direction"
}

# functional ports
if {$sdc_mode ne "shift"} {
    # clk: accelerator, memory, system cache, stash, completion
    port_budget clk 450 [interface s_axi_ input] [interface s_axi_ output]
    port_budget clk 500 [interface m_axi_ input] [interface m_axi_ output]
    port_budget clk 500 [interface sc_ input] [interface sc_ output]
    port_budget clk 550 [interface st_ input] [interface st_ output]
    port_budget clk 450 [interface cm_ input] [interface cm_ output]

    # pclk: apb
    port_budget pclk 4000 [interface apb_ input] [interface apb_ output]
} else {
    set functional_inputs {}
    set functional_outputs {}
    foreach prefix {s_axi_ m_axi_ sc_ st_ cm_ apb_} {
        lappend functional_inputs {*}[interface $prefix input]
        lappend functional_outputs {*}[interface $prefix output]
    }
    # the functional ports carry no traffic while the chains shift and have a
    # budget only in func mode, so their paths are bounded to one shift period
    set_max_delay $clk_period -from $functional_inputs
    # likewise for the outputs
    set_max_delay $clk_period -to $functional_outputs
}

# scan, 40% of the clk period in every mode; chain 15 holds the pclk flops
set scan_budget [expr {0.4 * $clk_period}]
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in {*}[get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out {*}[get_ports "scan_out\[$chain\]"]
}
port_budget clk $scan_budget $clk_scan_in $clk_scan_out
port_budget pclk $scan_budget [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]

# scan enable and test mode, both free in the flow, scan_en free in shift
if {$sdc_mode eq "flow"} {
    port_budget clk $scan_budget [get_ports {scan_en test_mode}] {}
    set outside [at_mean_arrival pclk]
    set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports {scan_en test_mode}]
    # scan_en and test_mode are timed as an input of each clock in the flow,
    # so their clk budget is kept out of the pclk domain, where the crossing
    # bound would otherwise end at the pclk clock gates and synchronizers
    set_false_path -from [get_clocks clk] -through [get_ports {scan_en test_mode}] -to [get_clocks pclk]
} elseif {$sdc_mode eq "shift"} {
    # The tester changes scan_en between shift and capture against each shift
    # clock, with 40% of the 5 ns shift period outside, so that every
    # scan-enable pin of a flop and test-enable pin of a clock gate is timed.
    port_budget clk $scan_budget [get_ports scan_en] {}
    set outside [at_mean_arrival pclk]
    set_input_delay {*}$outside -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
    # Each clock's delay also reaches the other clock's pins, a crossing whose
    # general bound of one functional clk period a delay of 40% of the shift
    # period does not fit. scan_en changes only between shift and capture,
    # so every path from it is bounded to one shift period, as the
    # functional inputs are; its hold is timed against each pin's own clock,
    # and cut across clocks below with every crossing's. The bound names the
    # port alone and counts the clock latencies, so that the timing models
    # carry it as they carry the functional inputs' bound.
    set_max_delay $clk_period -from [get_ports scan_en]
}

# resets
# rst_n and presetn are asynchronous and enter only the first stage of their
# two-flop synchronizers, so their paths are bounded to one clk period and
# not timed to a clock edge
set_max_delay -ignore_clock_latency $func_clk_period -from [get_ports {rst_n presetn}]
# an asynchronous reset input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
if {$sdc_mode eq "flow"} {
    # the flow's own check wants every input on a clock, so there the reset
    # ports are anchored to their own clocks; the bound above still rules
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock pclk [get_ports presetn]
}

# clk and pclk crossings
# the descriptor commit and the readback cross between the asynchronous clk
# and pclk under a request and acknowledge handshake through synchronizers,
# so the data is bounded to one clk period and not timed to either edge
set_max_delay -ignore_clock_latency $func_clk_period -from [get_clocks clk] -to [get_clocks pclk]
# the same bound holds from pclk to clk
set_max_delay -ignore_clock_latency $func_clk_period -from [get_clocks pclk] -to [get_clocks clk]
# the handshake holds the crossing data stable for two cycles of the
# receiving clock, so no hold relation exists from clk to pclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# nor from pclk to clk
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
