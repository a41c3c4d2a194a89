source $::env(PROJECT_ROOT)/flow/load.tcl
source $project/flow/summary.tcl
read_stage 5_place
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_min_layer-$max_signal_layer
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]

# scan enable tree
# The functional constraints hold scan_en at 0, and repair leaves a constant net alone, so the
# case analysis is lifted for this one repair. Reading the constraints again below restores it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# clock wires as routed on M5, and the slew target on every tree pin
set_wire_rc -clock -layer $clock_wire_layer
set_max_transition $clock_slew_limit -clock_path [all_clocks]

# macro clock gates, held off the tree
# The tree builder would balance each macro's gate against the register leaves. The gates are hung
# on the built tree instead, at a point that clocks the macros ahead of the registers that drive
# them, to meet the macros' 50 ps hold with few buffers.
set clock_net [[$block findBTerm clk] getNet]
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set gate [driver_inst [$iterm getNet]]
        if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
            lappend macro_gates $gate
        }
    }
}

# The wrapper's ICGx1 gives about 290 ps of slew at a macro clock pin, so these gates are sized up.
set gate_master [[ord::get_db] findMaster $macro_gate_cell]
foreach gate $macro_gates {
    $gate swapMaster $gate_master
    if {[[$gate findITerm CLK] getNet] ne $clock_net} {
        error "macro clock gate [$gate getName] is not on clk"
    }
    [$gate findITerm CLK] disconnect
}
puts "macro clock gates held off the tree: [llength $macro_gates]"

# hclk by the tree builder
# Only hclk is listed, so the builder leaves clk to the own tree below. Its wire repair is left
# off, because it would buffer the unbuilt clk net too.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -apply_ndr none -clk_nets hclk

set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm hclk] getBPins] 0] getBBox]
insert_buffer -buffer_cell [lindex $clock_buffers 0] -net hclk \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] $core_margin] -buffer_name hclk_port_buffer

# clk tree settings
set leaf_size 16
set branch_size 8
set branch_limit 4
set branch_pull 0.5
set free_group_size 640
set top_levels 2
set trunk_distance 90
set leaf_cell BUFx12_ASAP7_75t_SL
set branch_cell BUFx24_ASAP7_75t_SL
set top_cell BUFx24_ASAP7_75t_SL
set register_gate_cell ICGx5_ASAP7_75t_SL

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {object x y} into count groups of near equal size, by the median of the longer
# side each time, so that every group is compact.
proc split {items count} {
    if {$count <= 1 || [llength $items] <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set low [expr {$count / 2}]
    set cut [expr {round([llength $items] * double($low) / $count)}]
    return [concat [split [lrange $sorted 0 [expr {$cut - 1}]] $low] \
        [split [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {round($x / [llength $items])}] [expr {round($y / [llength $items])}]]
}

# Adds a clock buffer centred on x y and a clock net on its output.
proc add_buffer {cell name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $inst
}

proc hang_on {net items} {
    foreach item $items {
        set iterm [lindex $item 0]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
        $iterm connect $net
    }
}

# Builds the two levels under a branch root: leaf buffers of about leaf_size registers and branch
# buffers of at most branch_size leaves, no more than branch_limit of them. Each branch buffer is
# drawn from the middle of its leaves towards the root by branch_pull, because the root (an ICGx5
# for most) slows down on long wires, while a BUFx24 drives the longer wires to the leaves easily.
# Returns the branch buffers' inputs as {iterm x y} and the root's place.
proc build_branch {name sinks} {
    global leaf_size branch_size branch_limit leaf_cell branch_cell branch_pull
    set leaves {}
    set index 0
    foreach cluster [split $sinks [expr {int(ceil([llength $sinks] / double($leaf_size)))}]] {
        lassign [centroid $cluster] x y
        set buffer [add_buffer $leaf_cell clkleaf_${name}_$index $x $y]
        hang_on [[$buffer findITerm Y] getNet] $cluster
        lappend leaves [list [$buffer findITerm A] $x $y]
        incr index
    }
    lassign [centroid $leaves] root_x root_y
    set branches {}
    set index 0
    foreach cluster [split $leaves [expr {min($branch_limit, int(ceil([llength $leaves] / double($branch_size))))}]] {
        lassign [centroid $cluster] x y
        set x [expr {round($x + $branch_pull * ($root_x - $x))}]
        set y [expr {round($y + $branch_pull * ($root_y - $y))}]
        set buffer [add_buffer $branch_cell clkbranch_${name}_$index $x $y]
        hang_on [[$buffer findITerm Y] getNet] $cluster
        lappend branches [list [$buffer findITerm A] $x $y]
        incr index
    }
    return [list $branches $root_x $root_y]
}

# clk sinks: register clock gates and ungated registers
set clock_net [[$block findBTerm clk] getNet]
set gates {}
set free {}
foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    } else {
        lappend free [list $iterm {*}[center $inst]]
    }
}
puts "clk: [llength $gates] register clock gates, [llength $free] ungated registers"

# gated branches
# Every gate is sized up and moved to the middle of its branch buffers, so that it stands at the
# branch point it serves and each gated branch has the same depth below the gate.
set early_gates {u_req_port*.g_entry*}
set early_roots {}
set roots {}
set small_roots {}
set gate_master [[ord::get_db] findMaster $register_gate_cell]
set index 0
foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[regexp {^(BUF|ICG|INV)} [$master getName]] || [$master isBlock]} {
            error "clock gate [$gate getName] drives [[$iterm getInst] getName], which is no register"
        }
        lappend sinks [list $iterm {*}[center [$iterm getInst]]]
    }
    lassign [build_branch g$index $sinks] branches x y
    hang_on $output $branches
    set small [expr {[llength $branches] == 1}]
    $gate swapMaster $gate_master
    $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    lappend [expr {$small ? "small_roots" : "roots"}] [list [$gate findITerm CLK] $x $y]
    if {[string match $early_gates [$gate getName]]} {
        dict set early_roots [$gate findITerm CLK] 1
    }
    incr index
}

# small gated branches, one buffer ahead of their gates
# A gate with a single branch buffer (the CAM entries and read-queue slots, about 60 registers
# each) drives a short, light net and reaches its registers about 30 ps sooner than a gate of
# 500 to 800 registers. They are balanced by a buffer shared by up to four neighbouring gates.
set index 0
foreach cluster [split $small_roots [expr {int(ceil([llength $small_roots] / 4.0))}]] {
    lassign [centroid $cluster] x y
    set buffer [add_buffer $top_cell clkpad_$index $x $y]
    hang_on [[$buffer findITerm Y] getNet] $cluster
    lappend roots [list [$buffer findITerm A] $x $y]
    incr index
}
puts "clk: [llength $small_roots] small gated branches behind $index buffers"

# ungated branches, each under a buffer in place of a gate
set index 0
foreach group [split $free [expr {int(ceil([llength $free] / double($free_group_size)))}]] {
    lassign [build_branch f$index $group] branches x y
    set buffer [add_buffer $branch_cell clkfree_$index $x $y]
    hang_on [[$buffer findITerm Y] getNet] $branches
    lappend roots [list [$buffer findITerm A] $x $y]
    incr index
}

# top: quarters of the branch roots, top_levels deep, each led by a buffer at its centroid
# The requester entry gates hang one level higher than the rest. An input's hold check has no
# common clock path with the reference register at the mean arrival, so 5% OCV on the whole
# latency (about 20 ps at the fast corner) falls on each of the 5,072 entry registers. One level
# ahead of the mean covers it and keeps them well inside the port-register skew limit.
proc build_top {name roots levels} {
    global top_cell early_roots
    lassign [centroid $roots] x y
    set buffer [add_buffer $top_cell clktop_$name $x $y]
    set net [[$buffer findITerm Y] getNet]
    if {$levels == 0} {
        hang_on $net $roots
    } else {
        set rest {}
        foreach root $roots {
            if {$levels == 1 && [dict exists $early_roots [lindex $root 0]]} {
                hang_on $net [list $root]
            } else {
                lappend rest $root
            }
        }
        set index 0
        foreach part [split $rest 4] {
            if {![llength $part]} continue
            hang_on $net [list [build_top $name$index $part [expr {$levels - 1}]]]
            incr index
        }
    }
    return [list [$buffer findITerm A] $x $y]
}
set top [build_top r $roots $top_levels]
lassign $top top_input top_x top_y

# trunk from the clk pin to the top
# A buffer at the pin, then one every trunk_distance, north first and then east or west. The trunk
# is a BUFx24 chain with one load each, so its steps are longer than the tree's 60 um.
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {round($core_margin * $dbu)}]
set step [expr {round($trunk_distance * $dbu)}]
set buffer [add_buffer $top_cell clk_port_buffer $x $y]
[$buffer findITerm A] connect $clock_net
set index 0
while {abs($top_x - $x) + abs($top_y - $y) > $step} {
    if {abs($top_y - $y) >= $step} {
        set y [expr {$y + ($top_y > $y ? $step : -$step)}]
    } else {
        set rest [expr {$step - abs($top_y - $y)}]
        set y $top_y
        set x [expr {$x + ($top_x > $x ? $rest : -$rest)}]
    }
    set next [add_buffer $top_cell clk_trunk_$index $x $y]
    [$next findITerm A] connect [[$buffer findITerm Y] getNet]
    set buffer $next
    incr index
}
$top_input connect [[$buffer findITerm Y] getNet]
puts "clk: [expr {$index + 1}] buffers from the pin to the top, [llength $roots] branch roots"

global_connect
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# buffered nets of clk ahead of every clock gate, with their arrival at the slow corner
set branches {}
set nets [list $clock_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [driver_inst $net]
    if {$driver eq ""} {
        set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
        set arrival 0.0
    } else {
        set box [$driver getBBox]
        set arrival [get_property [sta::find_pin [$driver getName]/Y] arrival_max_rise]
    }
    lappend branches [list $net $arrival [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
            lappend nets $output
        }
    }
}

set arrivals {}
foreach entry [clock_tree_pins clk] {
    lassign $entry pin sink macro
    if {$sink && !$macro} {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set dbu [$block getDbUnitsPerMicron]
puts [format "clk: %d buffered nets, register clock arrival %.1f ps at the slow corner" [llength $branches] $register_mean]

# Hangs a macro clock gate on the latest branch that still clocks its macro the lead ahead of the
# registers, among those whose driver is within 50 um, else on the nearest such branch.
proc hang {gate gate_delay} {
    global branches register_mean macro_clock_lead dbu
    set target [expr {$register_mean - $macro_clock_lead - $gate_delay}]
    set box [$gate getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_near ""
    foreach entry $branches {
        lassign $entry net arrival bx by
        if {$arrival > $target} continue
        set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
        if {$distance <= 50 && ($best_near eq "" || $arrival > [lindex $best_near 1])} {
            set best_near [list $net $arrival]
        }
        if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $net $arrival $distance]
        }
    }
    if {$best_near ne ""} {
        set best $best_near
    }
    set clock [$gate findITerm CLK]
    if {[$clock getNet] ne "NULL"} {
        $clock disconnect
    }
    $clock connect [lindex $best 0]
}

# Hangs every gate twice: first with no gate delay, then with the delay that the first seen.
foreach gate $macro_gates {
    hang $gate 0.0
}
estimate_parasitics -placement
foreach gate $macro_gates {
    set name [$gate getName]
    set delay [expr {[get_property [sta::find_pin $name/GCLK] arrival_max_rise] - [get_property [sta::find_pin $name/CLK] arrival_max_rise]}]
    hang $gate $delay
}

# long clock wires left by the port buffers and the macro gates
# The gates were moved between nets above, so the estimate is made again first (EST-0104).
estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement
foreach gate $macro_gates {
    set name [$gate getName]
    set arrival [get_property [sta::find_pin $name/GCLK] arrival_max_rise]
    puts [format "%s on %s: macro clock %.1f ps ahead of the registers" $name \
        [[[$gate findITerm CLK] getNet] getName] [expr {$register_mean - $arrival}]]
}

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# clock buffers with loads over the slew limit
# The tree builder leaves some buffers far from their loads, such as one 80 um from the 14 leaf
# buffers of the link output register. Each such buffer is moved halfway to the middle of its
# loads, for up to four rounds. That took the pins over the limit from 23 to 3 with the same spread.
for {set round 0} {$round < 4} {incr round} {
    set slow_drivers {}
    foreach entry [clock_tree_pins] {
        set pin [lindex $entry 0]
        if {[get_property $pin slew_max] <= $clock_slew_limit} continue
        set driver [driver_inst [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            dict set slow_drivers [$driver getName] $driver
        }
    }
    if {![dict size $slow_drivers]} break
    dict for {name driver} $slow_drivers {
        set x 0.0
        set y 0.0
        set loads 0
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
        }
        set box [$driver getBBox]
        $driver setLocation [expr {round(([$box xMin] + $x / $loads - [$box getDX] / 2.0) / 2)}] \
            [expr {round(([$box yMin] + $y / $loads - [$box getDY] / 2.0) / 2)}]
    }
    puts "clock slew round $round: [dict size $slow_drivers] buffers moved"
    detailed_placement
    estimate_parasitics -placement
}

source $project/flow/restitch.tcl
estimate_parasitics -placement

report_stage cts_tree
write_db $build/6_tree.odb

# repair at both corners
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose

# hold repair, with the kit's delay cells
# The HB cells are barred with the other fractional drives. They are allowed here alone, because
# each gives more delay than a BUFx2 and hold repair needs many.
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage cts
write_db $build/6_cts.odb
