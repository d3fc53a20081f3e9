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

# port buffers into their bands
# The port buffers are made after the bands, so global placement keeps them
# out, and most end in a row along the bands' top edge, each wired 15 um north
# from its pin and back south to its register. That row closed M3 and M5 over
# the s_axi write data. Each is put straight north of its pin, at the mean
# height of the cells on its other net, in the upper half of the band and at
# least 1 um below its top. Put lower, they and the hold buffers added later
# crowded the derated rows of the pin escapes, where single gcells overflowed.
set dbu [$block getDbUnitsPerMicron]
set band_margin [expr {int(1.0 * $dbu)}]
set moved 0
foreach group [$block getGroups] {
    if {![string match port_band_* [$group getName]]} {
        continue
    }
    set prefix [string range [$group getName] [string length port_band_] end]_
    set box [lindex [[$group getRegion] getBoundaries] 0]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {![string match ${prefix}* [$bterm getName]] || $net eq "NULL"} {
            continue
        }
        set pin [$bterm getBBox]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst getGroup] ne "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set heights {}
            foreach other [$inst getITerms] {
                set other_net [$other getNet]
                if {!([$other isInputSignal] || [$other isOutputSignal]) || $other_net eq "NULL" || $other_net eq $net} {
                    continue
                }
                foreach far [$other_net getITerms] {
                    if {[$far getInst] ne $inst} {
                        lassign [$far getAvgXY] found x y
                        if {$found} {
                            lappend heights $y
                        }
                    }
                }
            }
            if {![llength $heights]} {
                continue
            }
            set master [$inst getMaster]
            set y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
            set y [expr {max($y, ([$box yMin] + [$box yMax]) / 2)}]
            set y [expr {min($y, [$box yMax] - $band_margin - [$master getHeight])}]
            set x [expr {max([$box xMin], min($pin_x - [$master getWidth] / 2, [$box xMax] - [$master getWidth]))}]
            $inst setLocation $x $y
            incr moved
        }
    }
}
puts "placement: $moved port buffers moved into their bands"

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
