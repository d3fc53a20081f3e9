# port registers below their own pins
# The first gcell row along the south edge has almost no horizontal room, so
# every cell on a port net, and the register behind each output, is held in a
# band under its own interface's pins and the pin wires run straight north. The FIFOs and the rest stay free,
# because the read bus reaches all three egress units from the whole macro row.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_top [expr {[$core yMin] + int(15.0 * $dbu)}]
set margin [expr {int(2.0 * $dbu)}]

foreach prefix {s_axi_ m_axi_ sc_ st_ cm_} {
    set west [$core xMax]
    set east [$core xMin]
    set members [dict create]
    foreach bterm [$block getBTerms] {
        if {![string match ${prefix}* [$bterm getName]]} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            set box [$bpin getBBox]
            set west [expr {min($west, [$box xMin])}]
            set east [expr {max($east, [$box xMax])}]
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            dict set members [$inst getName] $inst
            # the register behind an output's inverter or buffer is held too
            if {[$bterm getIoType] ne "OUTPUT" || [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                    continue
                }
                foreach source [[$input getNet] getITerms] {
                    set driver [$source getInst]
                    if {[$source isOutputSignal] && [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
                        dict set members [$driver getName] $driver
                    }
                }
            }
        }
    }
    if {$west >= $east} {
        error "regions: no placed pins for $prefix"
    }
    set west [expr {max([$core xMin], $west - $margin)}]
    set east [expr {min([$core xMax], $east + $margin)}]

    set name port_band_[string trimright $prefix _]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $west [$core yMin] $east $band_top
    set group [odb::dbGroup_create $region $name]
    dict for {inst_name inst} $members {
        $group addInst $inst
    }
    puts [format "regions: %-18s %4d cells in x %.1f to %.1f um, y up to %.1f um" $name [dict size $members] \
        [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] [expr {double($band_top) / $dbu}]]
}

# core reset synchronizer
# Its second stage gates every clk handshake output, and the stash and
# system-cache outputs have the least time. Left free, both stages sat near
# the die centre, 174 um of wire from st_valid, whose path then had 20 ps to
# spare. They are held just north of the system-cache and stash bands
# instead; inside a band, the root of the reset tree crowded its gcells.
set reset_box [list [expr {[$core xMin] + int(150.0 * $dbu)}] $band_top \
    [expr {[$core xMin] + int(190.0 * $dbu)}] [expr {$band_top + int(12.0 * $dbu)}]]
set region [odb::dbRegion_create $block core_reset]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$reset_box
set group [odb::dbGroup_create $region core_reset]
foreach name {u_core_reset.first_stage$_DFF_P_ u_core_reset.second_stage$_DFF_P_} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "regions: no $name"
    }
    $group addInst $inst
}
puts [format "regions: core_reset          2 cells in x %.1f to %.1f um, y %.1f to %.1f um" \
    [expr {double([lindex $reset_box 0]) / $dbu}] [expr {double([lindex $reset_box 2]) / $dbu}] \
    [expr {double([lindex $reset_box 1]) / $dbu}] [expr {double([lindex $reset_box 3]) / $dbu}]]
