set previous_stage eco
set corners {SS FF}
set clock_tree_built 1
set parasitics_stage eco
source flow/setup.tcl

# layout views
# extraction drops the router's patches, so the database and DEF are written first
set final_dir $build_dir/final
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
write_sdc -no_timestamp $final_dir/$design.sdc
write_abstract_lef -bloat_occupied_layers $final_dir/$design.lef

# parasitics, read once for each corner
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
foreach corner $corners {
    read_spef -corner $corner $final_dir/$design.spef
}

# reports
report_worst_slack -max > $final_dir/worst_slack.txt
report_worst_slack -min >> $final_dir/worst_slack.txt
report_tns > $final_dir/tns.txt
foreach corner $corners {
    report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 > $final_dir/ends_$corner.txt
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $final_dir/paths.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded > $final_dir/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/limits.txt
report_design_area > $final_dir/area.txt
