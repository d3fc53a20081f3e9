# staging buffer along the north edge of the core, tile table at the north-east corner

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set pair_gap 1.08
set site_width 0.054

set staging {}
set tile_table {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
        continue
    }
    set name [$inst getName]
    if {[regexp {tile|written|acked} $name]} {
        lappend tile_table $inst
        continue
    }
    # data macros by their bit slice, the meta macro last
    if {[regexp {meta} $name]} {
        set slice 1000
    } elseif {[regexp {(\d+)[^0-9]*$} [regsub -all {2p} $name {}] -> slice]} {
        set slice [scan $slice %d]
    } else {
        error "macros: no bit slice in the name $name"
    }
    lappend staging [list $slice $name $inst]
}
set staging [lmap entry [lsort -integer -index 0 $staging] {lindex $entry 2}]
set tile_table [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tile_table]
if {[llength $staging] != 10 || [llength $tile_table] != 2} {
    error "macros: expected 10 staging and 2 tile-table macros, found [llength $staging] and [llength $tile_table]"
}

# the router drops its access via onto any M3 or M5 track that crosses the
# outer half of a pin, and the via's M4 end then breaks the spacing to the M4
# obstruction. x moves by less than the common period of the two grids, in the
# given direction, to where both keep the most room from that half. MY and R0
# land differently because the grids are not mirror images of each other.
proc snap {inst orient x direction} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set master [$inst getMaster]

    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set pin [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
            break
        }
    }
    set half [expr {([$pin xMax] - [$pin xMin]) / 2}]
    set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
    if {$orient eq "MY"} {
        set center [expr {[$master getWidth] - $center}]
    }
    set outward [expr {2 * $center < [$master getWidth] ? -1 : 1}]

    set grids {}
    set period 1
    set level [[$pin getTechLayer] getRoutingLevel]
    foreach neighbour [list [expr {$level - 1}] [expr {$level + 1}]] {
        set layer [$tech findRoutingLayer $neighbour]
        if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} {
            continue
        }
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin count pitch
        lappend grids $origin $pitch
        set a $period
        set b $pitch
        while {$b} {
            lassign [list $b [expr {$a % $b}]] a b
        }
        set period [expr {$period / $a * $pitch}]
    }

    set dbu [$block getDbUnitsPerMicron]
    set step [$tech getManufacturingGrid]
    set start [expr {int(round($x * $dbu / $step)) * $step}]
    set best_margin -$period
    for {set shift 0} {$shift < $period} {incr shift $step} {
        set origin_x [expr {$start + $direction * $shift}]
        set margin $period
        foreach {origin pitch} $grids {
            set room [expr {($outward * ($origin - $origin_x - $center)) % $pitch}]
            set margin [expr {min($margin, $room - $half, $pitch - $room)}]
        }
        if {$margin > $best_margin} {
            set best_margin $margin
            set best $origin_x
        }
    }
    expr {double($best) / $dbu}
}

proc place_pair {west east x y channel} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([[$west getMaster] getWidth]) / $dbu}]
    set x [snap $west MY $x 1]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY
    set x [snap $east R0 [expr {$x + $width + $channel}] 1]
    place_macro -macro_name [$east getName] -location [list $x $y] -orientation R0
    return [expr {$x + $width}]
}

# the pins of fakeregfile_128x64 are all on its west edge, so a pair is MY then
# R0 with the pins facing a shared channel of 8.64 um, which the placer is kept
# out of by a soft blockage
set macro_width [expr {double([[[lindex $staging 0] getMaster] getWidth]) / $dbu}]
set row_halo $::env(MACRO_ROWS_HALO_X)
set tapped_sites [expr {int(ceil((15.0 + 2 * $row_halo) / $site_width - 1e-6))}]
set channel_sites 160
set channel [expr {$channel_sites * $site_width}]

# the macros draw nine tenths of the block's current, and the bumps of each
# net stand between x = 50 and 200 um, so the row is kept short and centred
# on the core to keep its ends near a bump of each net
set row_width [expr {12 * $macro_width + 6 * $channel + 5 * $pair_gap}]
set x [expr {($core_llx + $core_urx - $row_width) / 2.0}]

set height [expr {double([[[lindex $staging 0] getMaster] getHeight]) / $dbu}]
set y [expr {$core_ury - $height}]

foreach {west east} [concat $staging $tile_table] {
    set x [expr {[place_pair $west $east $x $y $channel] + $pair_gap}]
}

if {$channel_sites < $tapped_sites} {
    set bottom [expr {int(round($y * $dbu))}]
    set top [$core yMax]
    foreach {west east} [concat $staging $tile_table] {
        set blockage [odb::dbBlockage_create $block [[$west getBBox] xMax] $bottom [[$east getBBox] xMin] $top]
        $blockage setSoft
    }
}
puts [format "macros: channels of %.3f um%s" $channel \
    [expr {$channel_sites < $tapped_sites ? ", soft blockage" : ""}]]

foreach inst [concat $staging $tile_table] {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-50s %s %.3f %.3f" [$inst getName] [$inst getOrient] \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
