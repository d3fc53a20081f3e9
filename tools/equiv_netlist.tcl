set design $::env(DESIGN)
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    set macro fakeregfile_128x64
    if {[info exists ::env(MACRO_CELL)]} {
        set macro $::env(MACRO_CELL)
    }
    read_lef $platform/lef/$macro.lef
    read_verilog $design
    link_design $::env(TOP)
}
write_verilog $::env(NETLIST)

# the RTL ties scan_out low, so these ports are taken off both sides
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(CANDIDATE)
