source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage 7_groute
set_thread_count $::env(NUM_CORES)
set reports $build/reports
file mkdir $reports

# detailed route of the global-routed and repaired database, in a session of its own
# The routing layers and guides come from the database that flow/route.tcl wrote.
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
puts "detailed route violations: [drt::detailed_route_num_drvs]"
check_antennas -report_file $reports/route_antennas.rpt
if {![design_is_routed]} {
    error "nets are left unrouted"
}

write_db $build/8_route.tmp.odb
file rename -force $build/8_route.tmp.odb $build/8_route.odb
