# each corner's timing model is written in a session of its own, since a model
# written with several corners loaded takes the slow clock-to-output at the
# fast corner too
set view_dir $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
set part $::env(VIEW_PART)
file mkdir $view_dir
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1

if {$part eq "layout"} {
    # parasitics
    # the kit's extraction rules hold a single model, so the three corners
    # get the same extraction under their own names
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner {slow typical fast} {
        write_spef $view_dir/${design}_$corner.spef
    }
    read_spef $view_dir/${design}_slow.spef

    # abstract and netlist
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $view_dir/$design.v

    # constraints of each mode, as timed on this layout
    foreach sdc_file $::env(VIEW_SDC_FILES) {
        set mode [file rootname [file tail $sdc_file]]
        read_sdc -mode $mode $sdc_file
        write_sdc -mode $mode $view_dir/${design}_$mode.sdc
    }
} elseif {$part in {slow fast}} {
    read_spef $view_dir/${design}_$part.spef

    # timing model
    # the port drivers are the chip's, so set_driving_cell is passed over while
    # the constraints are read and no driver delay can enter the model's arcs
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {}
    read_sdc $::env(VIEW_MODEL_SDC)
    rename set_driving_cell {}
    rename views_set_driving_cell set_driving_cell
    write_timing_model -corner $part -library_name ${design}_$part $view_dir/${design}_$part.lib
} else {
    error "views: VIEW_PART is $part, not layout, slow or fast"
}
