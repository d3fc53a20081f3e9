if {![info exists ::env(MACRO_CELL)]} {
    set ::env(MACRO_CELL) fakeregfile_128x64
}
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set mode $::env(MODE)

# corners
# CORNER (SS, TT or FF) loads that corner alone, since clock latencies of
# several corners in one session mix; without it the flow's two are loaded
if {[info exists ::env(CORNER)]} {
    set corners [list $::env(CORNER) $::env(CORNER)]
} else {
    set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
dict for {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        foreach file [list SEQ_${vt}_${tag}_nldm_220123.lib INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                SIMPLE_${vt}_${tag}_nldm_211120.lib.gz AO_${vt}_${tag}_nldm_211120.lib.gz \
                OA_${vt}_${tag}_nldm_211120.lib.gz] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_$file
        }
    }
    read_liberty -corner $corner $lib_dir/$::env(MACRO_CELL).lib
}
read_db $::env(DB)

# parasitics
# SPEF names a file extracted from this layout, which is read before the
# constraints, whose port budgets look up clock arrivals, and again after
# them, since their set_load reaches a reduced net only on a fresh read
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
        error "no parasitics file $::env(SPEF)"
    }
    read_spef $::env(SPEF)
}
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc constraints/$mode.sdc
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} else {
    source $platform/setRC.tcl
    # ESTIMATE=global_routing reads a database that holds its global routes
    if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) eq "global_routing"} {
        estimate_parasitics -global_routing
    } else {
        estimate_parasitics -placement
    }
}
