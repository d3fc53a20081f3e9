# spare cells for metal-only fixes
# Each cluster holds three stacked rows of gates, flops and ties, narrow
# enough for the channels between the macros. The clusters are locked
# and marked dont_touch before repair, so that repair, hold fixing, buffering
# and fill neither size, move nor remove them. Every input is tied low and every
# output is left open. The flops' clock, scan input and scan enable are tied low
# as well, which keeps them off the clock tree and the scan chains.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set spare_pitch [expr {round(26.3 * $dbu)}]
set spare_rows {
    {flop SDFHx1 flop SDFHx1 tie_low TIELOx1 tie_high TIEHIx1}
    {xor2 XOR2x1 xor2 XOR2x1 nand2 NAND2x2 nor2 NOR2x2 ao22 AO22x1 ao22 AO22x1}
    {inv INVx2 inv INVx2 inv INVx4 buf BUFx2 buf BUFx2 buf BUFx4 nand2 NAND2x1 nand2 NAND2x1
     nor2 NOR2x1 nor2 NOR2x1 aoi21 AOI21x1 oai21 OAI21x1}
}
# the flavour of most of the design's cells and of its scan flops
set spare_vt R

# cluster sites
# a grid of columns and rows under the macro row, and beside and between the
# macros above it, one cluster for each free span there
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
# the row along the north edge is the macros whose top is the highest; a
# macro below it stands among the grid's clusters as an obstacle
set row_top 0
foreach box $macro_boxes {
    set row_top [expr {max($row_top, [lindex $box 3])}]
}
set row_boxes {}
foreach box $macro_boxes {
    if {[lindex $box 3] == $row_top} {
        lappend row_boxes $box
    }
}
set band_ly $core_uy
foreach box $row_boxes {
    set band_ly [expr {min($band_ly, [lindex $box 1])}]
}

set targets {}
set columns [expr {max(1, int(ceil(double($core_ux - $core_lx) / $spare_pitch)))}]
set grid_rows [expr {max(1, int(ceil(double($band_ly - $core_ly) / (0.8 * $spare_pitch))))}]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        lappend targets [list \
            [expr {$core_lx + ($column + 0.5) * ($core_ux - $core_lx) / $columns}] \
            [expr {$core_ly + ($row + 0.5) * ($band_ly - $core_ly) / $grid_rows}]]
    }
}

set spans {}
set left $core_lx
foreach box [lsort -integer -index 0 $row_boxes] {
    if {[lindex $box 0] - $left > 4 * $dbu} {
        lappend spans [list $left [lindex $box 0]]
    }
    set left [expr {max($left, [lindex $box 2])}]
}
if {$core_ux - $left > 4 * $dbu} {
    lappend spans [list $left $core_ux]
}
foreach span $spans {
    lassign $span span_lx span_ux
    set count [expr {max(1, int(ceil(double($span_ux - $span_lx) / $spare_pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
        lappend targets [list \
            [expr {$span_lx + ($index + 0.5) * ($span_ux - $span_lx) / $count}] \
            [expr {($band_ly + $core_uy) / 2.0}]]
    }
}

# obstacles
# macros, taps and anything else already fixed, and hard placement blockages
set obstacles {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc spare_free {obstacles lx ly ux uy} {
    foreach box $obstacles {
        lassign $box box_lx box_ly box_ux box_uy
        if {$lx < $box_ux && $box_lx < $ux && $ly < $box_uy && $box_ly < $uy} {
            return 0
        }
    }
    return 1
}

# rows by their lower edge, for finding two stacked rows under a cluster
set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend row_list [list [$box yMin] [$box xMin] [$box xMax] $row]
}
set row_list [lsort -integer -index 0 $row_list]

set spare_widths {}
foreach row_cells $spare_rows {
    set width 0
    foreach {kind cell} $row_cells {
        set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
        if {$master eq "NULL"} {
            error "spares: no master ${cell}_ASAP7_75t_$spare_vt"
        }
        incr width [$master getWidth]
    }
    lappend spare_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$spare_widths]

# the nearest place, by centre distance, where enough stacked rows are free
# over the cluster's width
proc spare_place {target row_list obstacles cluster_width stack} {
    lassign $target target_x target_y
    set count [llength $row_list]
    set order {}
    for {set index 0} {$index < $count} {incr index} {
        lappend order [list [expr {abs([lindex $row_list $index 0] - $target_y)}] $index]
    }
    set best {}
    set best_distance inf
    foreach entry [lsort -real -index 0 $order] {
        lassign $entry row_dy index
        if {$row_dy > $best_distance} {
            break
        }

        # rows stacked on this one that overlap it
        lassign [lindex $row_list $index] lower_y span_lx span_ux lower_row
        set rows [list $lower_row]
        set top [[$lower_row getBBox] yMax]
        foreach candidate [lrange $row_list [expr {$index + 1}] end] {
            if {[llength $rows] == $stack || [lindex $candidate 0] > $top} {
                break
            }
            if {[lindex $candidate 0] == $top && [lindex $candidate 1] < $span_ux && [lindex $candidate 2] > $span_lx} {
                lappend rows [lindex $candidate 3]
                set span_lx [expr {max($span_lx, [lindex $candidate 1])}]
                set span_ux [expr {min($span_ux, [lindex $candidate 2])}]
                set top [[[lindex $candidate 3] getBBox] yMax]
            }
        }
        if {[llength $rows] < $stack} {
            continue
        }
        set centre_dy [expr {abs(($lower_y + $top) / 2.0 - $target_y)}]
        set nearby {}
        foreach box $obstacles {
            if {[lindex $box 1] < $top && [lindex $box 3] > $lower_y} {
                lappend nearby $box
            }
        }
        set site [[$lower_row getSite] getWidth]
        set row_x0 [lindex [$lower_row getOrigin] 0]
        set ideal [expr {round(($target_x - $cluster_width / 2.0 - $row_x0) / $site)}]
        set reach [expr {($span_ux - $span_lx) + abs($target_x - $span_lx)}]
        for {set step 0} {$step * $site <= min($best_distance, $reach)} {incr step} {
            foreach sign {1 -1} {
                set x [expr {$row_x0 + ($ideal + $sign * $step) * $site}]
                if {$x < $span_lx || $x + $cluster_width > $span_ux} {
                    continue
                }
                set distance [expr {hypot($x + $cluster_width / 2.0 - $target_x, $centre_dy)}]
                if {$distance >= $best_distance} {
                    continue
                }
                if {[spare_free $nearby $x $lower_y [expr {$x + $cluster_width}] $top]} {
                    set best [list $x $rows]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# clusters
set cluster 0
set spare_insts {}
set spare_nets {}
set spare_count 0
set spare_area 0
foreach target $targets {
    set place [spare_place $target $row_list $obstacles $cluster_width [llength $spare_rows]]
    if {![llength $place]} {
        error "spares: no free place near [format {%.1f %.1f} [expr {[lindex $target 0] / $dbu}] [expr {[lindex $target 1] / $dbu}]] um"
    }
    lassign $place cluster_x rows
    set name [format spare_%02d $cluster]

    set tie_low [odb::dbNet_create $block ${name}_tie_low]
    $tie_low setSigType SIGNAL
    set counts [dict create]
    set cluster_insts {}
    foreach row_cells $spare_rows row $rows {
        set x $cluster_x
        set y [lindex [$row getOrigin] 1]
        foreach {kind cell} $row_cells {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master ${name}_${kind}_[expr {[dict get $counts $kind] - 1}]]
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus LOCKED
            lappend cluster_insts $inst
            incr x [$master getWidth]
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set cluster_ly [[[lindex $rows 0] getBBox] yMin]
    set cluster_uy [[[lindex $rows end] getBBox] yMax]
    lappend obstacles [list $cluster_x $cluster_ly [expr {$cluster_x + $cluster_width}] $cluster_uy]

    # ties
    # the tie-low output drives every input of the cluster; the tie-high
    # cell stands spare for a fix that needs a constant one
    foreach inst $cluster_insts {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {[string match *tie_low* [$inst getName]] && [$mterm getIoType] eq "OUTPUT"} {
                $iterm connect $tie_low
            } elseif {[$mterm getIoType] eq "INPUT"} {
                $iterm connect $tie_low
            }
        }
    }
    lappend spare_nets $tie_low
    lappend spare_insts {*}$cluster_insts
    incr cluster
}

# supplies first, since a dont_touch instance takes no new connection
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster $spare_count [expr {double($spare_area) / $dbu / $dbu}]]
