source $::env(PROJECT_ROOT)/flow/load.tcl
source $project/flow/summary.tcl
read_stage 8_route
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# fill, taps kept
filler_placement $fill_cells
check_placement -verbose
global_connect

# every row filled
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
if {$cell_area != $row_area} {
    set dbu [$block getDbUnitsPerMicron]
    error [format "rows hold %.3f um2 that no cell covers" [expr {($row_area - $cell_area) / double($dbu * $dbu)}]]
}

# routing and supplies
if {![design_is_routed]} {
    error "nets are left unrouted"
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}
check_antennas -report_file $build/reports/final_antennas.rpt

# extracted parasitics, read once for each corner
file mkdir $build/final
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final/wcp_final.spef
read_spef -corner slow $build/final/wcp_final.spef
read_spef -corner fast $build/final/wcp_final.spef
report_stage final

# database, DEF and netlist
# The stage's own database is written last, after the slew check, so that a failed check leaves make
# nothing to skip. Sign-off reads the copy under final/.
write_db $build/final/wcp_final.odb
write_def $build/final/wcp_final.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set master
}]]
write_verilog -remove_cells $physical $build/final/wcp_final.v

# clock slew at the slow corner
set over {}
foreach entry [clock_tree_pins] {
    set pin [lindex $entry 0]
    if {[get_property $pin slew_max] > $clock_slew_limit} {
        lappend over [get_full_name $pin]
    }
}
if {[llength $over]} {
    error "[llength $over] clock tree pins over $clock_slew_limit ps: [lrange $over 0 9]"
}

write_db $build/9_final.odb
