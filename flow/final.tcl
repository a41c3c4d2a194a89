source $::env(PROJECT_ROOT)/flow/load.tcl
source $project/flow/summary.tcl
# FINAL_INPUT: the routed database after the repair on extracted parasitics
if {[info exists ::env(FINAL_INPUT)] && $::env(FINAL_INPUT) ne ""} {
    read_db $::env(FINAL_INPUT)
    source $platform/setRC.tcl
} else {
    read_stage 8_route
}
set ::clock_tree_built 1
read_constraints
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# fill, taps kept
# The grid's placement blockage at an unfed rail end keeps logic out, and fill may stand there.
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# stack cuts beside the cells' own V1 (flow/grid_v1.tcl), once no cell moves any more
# CELL_V1: the cells' V1 from their layout, written by flow/cell_v1.py
source $project/flow/grid_v1.tcl
if {![info exists ::env(CELL_V1)] || ![file exists $::env(CELL_V1)]} {
    error "CELL_V1 names no file of the cells' V1"
}
grid_v1_trim $block $::env(CELL_V1)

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

# database, DEF and netlist
# They are written ahead of extraction, which drops the router's patches from the database. The
# stage's own database is renamed into place last, so that a failed extraction leaves make nothing
# to skip.
file mkdir $build/final
write_db $build/final/wcp_final.odb
write_db $build/9_final.tmp.odb
write_def $build/final/wcp_final.def
set physical [lsort -unique [lmap inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set master
}]]
write_verilog -remove_cells $physical $build/final/wcp_final.v

# extracted parasitics, read once for each corner
# The technology LEF gives the cuts no resistance, so the kit's values from its RC settings are set
# first, as sign-off does. Without them repair found 7 slew violations where sign-off found 80.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
# EXT_RULES: the extraction rules of a kit update, for an ECO's final stage
set rules $platform/rcx_patterns.rules
if {[info exists ::env(EXT_RULES)] && $::env(EXT_RULES) ne ""} {
    set rules $::env(EXT_RULES)
}
puts "final: extraction rules $rules"
extract_parasitics -ext_model_file $rules
write_spef $build/final/wcp_final.spef
read_spef -corner slow $build/final/wcp_final.spef
read_spef -corner fast $build/final/wcp_final.spef
read_constraints
report_stage final

file rename -force $build/9_final.tmp.odb $build/9_final.odb
