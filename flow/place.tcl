source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage 4_scan
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_thread_count $::env(NUM_CORES)

# global placement, timing-driven
global_placement -timing_driven -routability_driven -density $place_density

# scan chains, then port buffers and a second pass for the new cells
source $project/flow/stitch.tcl
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $place_density
check_constraints

# repair
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -max_passes 10
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# legality and supplies
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
write_db $build/5_place.odb
