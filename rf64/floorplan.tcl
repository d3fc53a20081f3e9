# core and die from the synthesized area, before initialize_floorplan

set target_utilization 0.46
set core_margin 2.0
set site_width 0.054
set row_height 0.27
set tap_pitch 25.0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# plain flops are counted as their scan twins, since every flop is a scan flop
# by the time placement starts
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um2 $master]}]
        continue
    }
    set area [um2 $master]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            set area [um2 $twin]
        }
    }
    set cell_area [expr {$cell_area + $area}]
}

# taps: two end caps and one tap every tap_pitch in each row
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [um2 $tap]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    # a 2:1 die: core_w + 2m = 2 (core_h + 2m)
    set core_height [expr {(-2.0 * $core_margin + sqrt(4.0 * $core_margin ** 2 + 8.0 * $core_area)) / 4.0}]
    set core_width [expr {2.0 * $core_height + 2.0 * $core_margin}]
    set taps [expr {($core_height / $row_height) * (2 + ceil($core_width / $tap_pitch))}]
    set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $target_utilization}]
}

# snap: rows start on a multiple of the row height, and the top row ends on a
# multiple of 8 rows (2.16 um), so that macros flush with the top sit on the M4
# tracks of their pins
set bottom_rows [expr {int(ceil($core_margin / $row_height))}]
set rows [expr {int(round($core_height / $row_height))}]
set rows [expr {$rows + (8 - ($bottom_rows + $rows) % 8) % 8}]
if {($bottom_rows + $rows) % 8 != 0} {
    error "floorplan: row count $rows does not end on the macro grid"
}
set core_lly [expr {$bottom_rows * $row_height}]
set core_height [expr {$rows * $row_height}]
set core_sites [expr {int(round($core_area / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set margin_sites [expr {int(ceil($core_margin / $site_width))}]
set core_llx [expr {$margin_sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $core_llx}]
set die_height [expr {$die_width / 2.0}]
if {$die_height < $core_lly + $core_height + $core_margin - 0.001} {
    set die_height [expr {$core_lly + $core_height + $core_margin}]
    set die_width [expr {2.0 * $die_height}]
}
set die_width [expr {2.0 * round($die_width * 500) / 1000.0}]
set die_height [expr {$die_width / 2.0}]

# frozen outline
# The derivative's core and die were fixed at its RTL freeze from the netlist
# of its first synthesis; the derivation above is only reported against them.
puts [format "floorplan: derived core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
set core_llx 2.052
set core_lly 2.160
set core_width 258.768
set core_height 129.600
set die_width 267.520
set die_height 133.760

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_llx $core_lly \
    [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]
foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN} {
    unset -nocomplain ::env($name)
}

puts [format "floorplan: cells %.1f um2 (flops as scan flops), macros %.1f um2, taps %.1f um2" \
    $cell_area $macro_area [expr {$taps * $tap_area}]]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, expected utilization %.1f%%" \
    $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]]
