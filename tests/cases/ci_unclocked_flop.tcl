read_db $::env(DB)
set block [ord::get_db_block]

# first chained scan flop with its clock pin taken off the tree
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
        break
    }
}
write_db $::env(OUT)
