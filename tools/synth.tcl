# gatesyn tools/synth.tcl OUT_DIR FILE_LIST [SDC]
lassign $argv out_dir file_list sdc_file
if {$sdc_file eq ""} {
    set sdc_file constraints/flow.sdc
}
file mkdir $out_dir

set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# slow corner, every threshold, the macro last since the first file sets the units
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
# the register file of the design being built
set macro fakeregfile_128x64
if {[info exists env(MACRO_CELL)]} {
    set macro $env(MACRO_CELL)
}
read_liberty $lib_dir/$macro.lib

read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/$macro.lef]

# DFFHQx4 has no scan twin, the scan flops and clock gates are placed by hand,
# and the full adder's sum output takes 100 ps a stage at SS
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFASRHQN* DFFLQ* FAx1_*}

# sources
set sources {}
set includes {}
set list_dir [file dirname $file_list]
set channel [open $file_list]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    if {[regexp {^\+incdir\+(.+)$} $line -> folder] || [regexp {^-I\s*(.+)$} $line -> folder]} {
        lappend includes [file join $list_dir [string trimright $folder +]]
    } elseif {[file pathtype $line] eq "absolute" || [file exists $line]} {
        lappend sources $line
    } else {
        lappend sources [file join $list_dir $line]
    }
}
close $channel
set include_args {}
foreach folder $includes {
    lappend include_args -include $folder
}
read_rtl -top cowlitz_asr {*}$include_args $sources

# registers as written, for the rtl check and equivalence
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit boundaries stay visible in the names of the flat netlist
set_keep_hierarchy -all -across

set_thread_count 8

read_sdc -read_dir /opt/signoff $sdc_file

# instantiated clock gates stay, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

synthesize

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells_by_module.txt
report_cell_usage -flat > $out_dir/cells.txt
write_netlist -flat -paths $out_dir/cowlitz_asr.v
write_register_record -flat $out_dir/registers.tsv
