# chip-level read of the block's abstract: the technology LEF, the block LEF
# and a top that places the block once with chip M9 wires over VDD pin shapes
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(BLOCK_LEF)
read_def chip_top.def

set block [ord::get_db_block]
set inst [$block findInst u_block]
set master [$inst getMaster]
lassign [$inst getOrigin] origin_x origin_y
puts "block [$master getName] at $origin_x $origin_y [$inst getOrient]"

set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { return [format %.3f [expr {double($value) / $::units}]] }

set m9 [[[ord::get_db] getTech] findLayer M9]
set obstructions {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $m9} {
        lappend obstructions [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
            [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
    }
}
puts "block M9 obstruction boxes: [llength $obstructions]"
foreach obstruction $obstructions {
    puts "  ([join [lmap value $obstruction {um $value}]])"
}

set vdd_pins {}
foreach mpin [[$master findMTerm VDD] getMPins] {
    foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $m9} {
            lappend vdd_pins [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] \
                [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
        }
    }
}

set blocked 0
set wires 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
        set w [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        lassign $w wx1 wy1 wx2 wy2
        set on_pin 0
        foreach pin $vdd_pins {
            lassign $pin px1 py1 px2 py2
            if {$px1 <= $wx1 && $wx2 <= $px2 && $py1 <= $wy1 && $wy2 <= $py2} {
                set on_pin 1
            }
        }
        set overlapping {}
        set nearest ""
        foreach obstruction $obstructions {
            lassign $obstruction ox1 oy1 ox2 oy2
            if {$ox1 < $wx2 && $wx1 < $ox2 && $oy1 < $wy2 && $wy1 < $oy2} {
                lappend overlapping "([um $ox1] [um $oy1] [um $ox2] [um $oy2])"
            }
            set dx [expr {max(0, $ox1 - $wx2, $wx1 - $ox2)}]
            set dy [expr {max(0, $oy1 - $wy2, $wy1 - $oy2)}]
            set gap [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $gap < $nearest} {
                set nearest $gap
            }
        }
        incr wires
        if {!$on_pin || [llength $overlapping] > 0} {
            incr blocked
        }
        puts "chip M9 wire ([um $wx1] [um $wy1] [um $wx2] [um $wy2]) on a VDD pin shape: [expr {$on_pin ? {yes} : {no}}]"
        puts "  block obstruction boxes overlapping it: [llength $overlapping] [join $overlapping]"
        puts "  nearest block obstruction: [um $nearest] um"
    }
}
if {$wires == 0 || $blocked > 0} {
    puts "FAIL chip_read: $blocked of $wires chip M9 wires miss a VDD pin shape or meet a block obstruction"
    exit 1
}
puts "PASS chip_read: $wires chip M9 wires on VDD pin shapes, clear of the block's obstructions"
