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

# pin cells under their channels
# Over the macros M6 is the only horizontal layer, and the pads of the grid's
# stacked vias from M5 to M8 take much of it at every M5 strap pair. The
# channels are kept free of cells, so a cell on a macro's pin net that lands
# beside the row, far from the pair or under a macro reaches the pin across
# the macros on M6. Two groups of such cells are held in a band under the
# channel that their pins face, so that their nets rise in the channel. The
# band is as wide as the channel and deep enough that the group fills half of
# it.
set band_fill 0.5

proc band {name west east members} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    dict for {inst_name inst} $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set y1 [[$west getBBox] yMin]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set depth [expr {$area / $::band_fill / (double($x1 - $x0) / $dbu)}]
    set y0 [expr {$y1 - int(ceil($depth * $dbu / $row_height)) * $row_height}]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $members {
        $group addInst $inst
    }
    puts [format "macros: %-24s %4d cells of %.1f um2 in x %.1f to %.1f um, y %.1f to %.1f um" $name \
        [dict size $members] $area [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}]]
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# the staging macros' write data leaves a register through an inverter; left
# free, both sit beside the W port registers in the south-west
proc write_register_cells {macro} {
    set cells [dict create]
    foreach iterm [$macro getITerms] {
        if {![string match wdata_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach driver [[$iterm getNet] getITerms] {
            set inst [$driver getInst]
            set inputs [signal_inputs $inst]
            if {![$driver isOutputSignal] || [llength $inputs] != 1} {
                continue
            }
            foreach source [[[lindex $inputs 0] getNet] getITerms] {
                set register [$source getInst]
                if {[$source isOutputSignal] && [$register findITerm CLK] ne "NULL"} {
                    dict set cells [$inst getName] $inst
                    dict set cells [$register getName] $register
                }
            }
        }
    }
    return $cells
}

# the tile table's read-modify-write cells, which drive the macro's inputs and
# take its read data; left free, those of the written table sit in the
# north-east corner, behind the macro from its pins. Ties and nets shared with
# another macro stay out.
proc pin_cells {macro} {
    set cells [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set macros 0
        foreach other [$net getITerms] {
            incr macros [[$other getInst] isBlock]
        }
        if {$macros > 1} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[$inst isBlock] || ![llength [signal_inputs $inst]]} {
                continue
            }
            if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return $cells
}

foreach {west east} $staging {
    band write_band_[lindex [split [$west getName] .] 1] $west $east \
        [dict merge [write_register_cells $west] [write_register_cells $east]]
}
lassign $tile_table west east
band tile_band $west $east [dict merge [pin_cells $west] [pin_cells $east]]
