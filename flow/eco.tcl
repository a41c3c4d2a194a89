source $::env(PROJECT_ROOT)/flow/load.tcl
source $project/flow/summary.tcl
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
# layer RC of a kit update, for the estimates of the nets that the ECO changes
if {[info exists ::env(ECO_LAYER_RC)] && $::env(ECO_LAYER_RC) ne ""} {
    source $::env(ECO_LAYER_RC)
}
set ::clock_tree_built 1
read_constraints
set banned {}
if {[info exists ::env(ECO_BANNED)] && $::env(ECO_BANNED) ne ""} {
    set file [open $::env(ECO_BANNED)]
    foreach line [split [read $file] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lappend banned [lindex $line 0]
    }
    close $file
}
set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Each net's pins with their cells' masters, places and orientations. A net whose list changes
# loses its wires and is routed again.
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]
    }]
}

# Locks every cell that kept its master, legalizes the rest, and frees the locked cells again.
proc place_changed_cells {masters} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] cells locked during legalization"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# parasitics of the routed wires, read once for each corner
# They come from a SPEF written in an earlier session. Extraction in this session would rewrite
# every routed wire into its own order, and the detailed router then reads the vias of those
# paths onto wrong layers.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
read_constraints
report_stage eco_before
remove_fillers

set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before {}
foreach net [$block getNets] {
    dict set before [$net getName] [net_pins $net]
}

# macros, pins and outline, which the ECO must leave in place
proc frozen_shapes {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set shapes [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend shapes [$inst getName] [$inst getLocation] [$inst getOrient]
        }
    }
    foreach bterm [$block getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    return $shapes
}
set frozen [frozen_shapes]

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $routing_adjustment
global_route -start_incremental

# banned cells
# An AOI or OAI cell becomes its AO or OA cell followed by an inverter, in the same threshold
# flavour. Any other banned cell takes the smallest allowed drive of the same cell, or else the
# same drive in the next slower flavour.
set allowed {}
foreach cell [get_lib_cells *] {
    if {![get_property $cell dont_use]} {
        dict set allowed [get_name $cell] 1
    }
}
set swapped 0
set split 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[lsearch -exact $banned $master] < 0} continue
    if {![regexp {^(.*?)(x[0-9p]+)_ASAP7_75t_(SL|L|R)$} $master -> base drive flavour]} {
        error "banned cell $master has no drive and flavour in its name"
    }
    if {[regexp {^(A|O)(AI|OI)} $base -> kind]} {
        set gate_base [expr {$kind eq "A" ? "AO" : "OA"}][string range $base 3 end]
        set gate ""
        foreach candidate [lsort -dictionary [dict keys $allowed ${gate_base}x*_ASAP7_75t_$flavour]] {
            set gate $candidate
            break
        }
        if {$gate eq "" || ![dict exists $allowed INVx1_ASAP7_75t_$flavour]} {
            error "no allowed cells to replace $master"
        }
        set name [$inst getName]
        set output [$inst findITerm Y]
        set output_net [$output getNet]
        set middle [odb::dbNet_create $block ${name}_eco_n]
        set first [odb::dbInst_create $block [[ord::get_db] findMaster $gate] ${name}_eco_g]
        set second [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_$flavour] ${name}_eco_i]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            $iterm disconnect
            [$first findITerm $pin] connect $net
        }
        $output disconnect
        [$first findITerm Y] connect $middle
        [$second findITerm A] connect $middle
        [$second findITerm Y] connect $output_net
        foreach new [list $first $second] {
            $new setLocation {*}[$inst getLocation]
            $new setOrient [$inst getOrient]
            $new setPlacementStatus PLACED
        }
        odb::dbInst_destroy $inst
        incr split
    } else {
        set replacement ""
        set widths {}
        foreach candidate [dict keys $allowed ${base}x*_ASAP7_75t_$flavour] {
            lappend widths [list $candidate [[[ord::get_db] findMaster $candidate] getWidth]]
        }
        foreach entry [lsort -integer -index 1 $widths] {
            if {[lindex $entry 1] >= [[$inst getMaster] getWidth]} {
                set replacement [lindex $entry 0]
                break
            }
        }
        foreach slower {L R} {
            if {$replacement eq "" && [dict exists $allowed ${base}${drive}_ASAP7_75t_$slower]} {
                set replacement ${base}${drive}_ASAP7_75t_$slower
            }
        }
        if {$replacement eq ""} {
            error "no allowed cell to replace $master"
        }
        $inst swapMaster [[ord::get_db] findMaster $replacement]
        incr swapped
    }
}
puts "eco: $swapped banned cells resized, $split split into two cells"

# own edits
if {[info exists ::env(ECO_EDITS)]} {
    foreach edits $::env(ECO_EDITS) {
        source $edits
    }
}

# repair
# ECO_REPAIR names the repairs, in order, from design, setup and hold.
set eco_hold_margin $route_hold_margin
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
    set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
set repairs {}
if {[info exists ::env(ECO_REPAIR)]} {
    set repairs $::env(ECO_REPAIR)
}
foreach repair $repairs {
    switch $repair {
        design {
            repair_design -slew_margin $route_slew_margin -cap_margin $route_slew_margin
        }
        setup {
            repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
        }
        hold {
            unset_dont_use [get_lib_cells $hold_cells]
            if {[llength $banned]} {
                set_dont_use $banned
            }
            repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
            set_dont_use [concat $::env(DONT_USE_CELLS) $banned]
        }
        default {
            error "unknown repair $repair in ECO_REPAIR"
        }
    }
}

# legalization of new and changed cells
place_changed_cells $masters
check_placement -verbose

# wires of nets whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}

# nets at the router's markers in the input, routed again
if {[info exists ::env(ECO_MARKERS)] && $::env(ECO_MARKERS) ne ""} {
    set report [open $::env(ECO_MARKERS)]
    set marked {}
    foreach line [split [read $report] "\n"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            dict set marked $name 1
        }
    }
    close $report
    set cleared 0
    foreach name [dict keys $marked] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "marker net $name of $::env(ECO_MARKERS) is not in the database"
        }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr cleared
        incr rerouted
    }
    puts "eco: wires of $cleared nets at router markers destroyed"
}

set added 0
set changed 0
set new_masters {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        dict incr new_masters [[$inst getMaster] getName]
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed
    }
}
puts "eco: $added cells added, $changed changed, [expr {[dict size $masters] + $added - [llength [$block getInsts]]}] removed, $rerouted nets to route"
puts "eco: added cells by master: $new_masters"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

if {[frozen_shapes] ne $frozen} {
    error "a macro, a pin or the outline moved"
}

# the grid's V1 keep-out as the grid stage now draws it (flow/grid_v1.tcl), for the route
source $project/flow/grid_v1.tcl
grid_v1_keepout $block

write_db $build/eco_placed.tmp.odb
file rename -force $build/eco_placed.tmp.odb $build/eco_placed.odb
