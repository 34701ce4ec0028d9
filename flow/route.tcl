set previous_stage spares
set corners {SS FF}
set clock_tree_built 1
source flow/setup.tcl

# global routing
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/route/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
repair_design
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $build_dir/route/congestion_repair.rpt

# detailed routing
detailed_route \
    -output_drc $build_dir/route/drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1] \
    -verbose 1
if {[llength [info procs close_route]]} {
    close_route [lindex [split $signal_layers -] 0] [lindex [split $signal_layers -] 1]
}

# fill
filler_placement $fill_cells
global_connect
check_placement

write_db $build_dir/route/$design.odb
write_def $build_dir/route/$design.def

# reports
set reports $build_dir/route
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/route/$design.spef
report_worst_slack -max > $reports/worst_slack.txt
report_worst_slack -min >> $reports/worst_slack.txt
report_tns > $reports/tns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $reports/hold_paths.txt
report_design_area > $reports/area.txt
