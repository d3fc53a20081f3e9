# chains are stitched by location once the cells have a first place
set scan_stitch [file join [file dirname [info script]] scan_stitch.tcl]
if {[file exists $scan_stitch]} {
    source $scan_stitch
    global_connect
} else {
    puts "scan: [file tail $scan_stitch] not found, chains stay open"
}

# scan inputs get a buffer at the port, as every other input has from the
# floorplan's port buffering, which ran before the chains existed
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        continue
    }
    set index [regsub -all {[^0-9]} [$bterm getName] {}]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

# the port bands guided global placement only; later legalization and repair
# may move cells across their edges
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# spare cells, locked before repair
source [file join [file dirname [info script]] spares.tcl]
