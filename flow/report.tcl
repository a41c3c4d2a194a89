source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage 5_place
read_constraints
estimate_parasitics -placement

# timing at the slow corner
set reports $build/reports
file mkdir $reports
report_worst_slack -max > $reports/place_timing.txt
report_tns >> $reports/place_timing.txt
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} >> $reports/place_timing.txt
source $project/flow/paths.tcl

# area and cells
report_design_area > $reports/place_area.txt
sta::redirect_file_append_begin $reports/place_area.txt
report_cell_usage -verbose
sta::redirect_file_end

# congestion estimate from the global router, not kept
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer 0.25
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
write_def $build/5_place.def
