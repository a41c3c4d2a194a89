source $::env(PROJECT_ROOT)/flow/load.tcl
source $project/flow/summary.tcl
read_stage 6_cts
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(NUM_CORES)
set reports $build/reports
file mkdir $reports

# global route
# The reserved M7 tracks are obstructions from the floorplan. Without -allow_congestion the router
# stops on any overflow.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
pin_access
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing

# port budgets from the routed clock
# The constraints put the port delays at the mean clock arrival, which global routing raises by
# about 50 ps. With the budgets of the placed tree every requester input lost that much hold.
read_constraints
report_stage groute_before_repair

# repair on global-route parasitics, then the moved cells' nets again
# Hold repair may use the HB delay cells, as after the tree.
repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_design.rpt
estimate_parasitics -global_routing
read_constraints
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
unset_dont_use [get_lib_cells $hold_cells]
# Reaching the buffer bound is an error (RSZ-0060) that would end the stage. The buffers inserted
# until then are kept, and the repair after routing takes the rest.
if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent -verbose} message]} {
    if {![string match "*RSZ-0060*" $message] && ![string match "*Max buffer count*" $message]} {
        error $message
    }
    puts "route: hold repair stopped at its buffer bound: $message"
}
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

report_stage groute
# The detailed route runs in a session of its own (flow/droute.tcl) that reads this database. Run in
# this session, after global route and repair, it gave different results from one clean run to the
# next from the same inputs (runs clean_v1 and clean_v2), while sessions that read a written
# global-routed database matched (probe in the record of run clean_v2).
write_db $build/7_groute.tmp.odb
file rename -force $build/7_groute.tmp.odb $build/7_groute.odb
