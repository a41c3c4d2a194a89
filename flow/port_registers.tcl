# port registers at the mean clock arrival
# A register on a port path must clock within 62.5 ps of the mean register arrival at every corner.
# The tree leaves some of them later, the scan chains' last flip-flops behind the L3 gate among
# them (83 ps at SS in the third pass), so a port register more than port_register_window from the
# mean at the slow corner is hung on the leaf net of its own clock gate whose registers clock
# nearest the mean, within port_register_reach. The hold repair that follows mends its paths.
set port_register_window 55.0
set port_register_reach 40.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock gate, or the clock port, at the head of a clock net's branch
proc branch_head {net} {
    while 1 {
        set driver [driver_inst $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return [expr {$driver eq "" ? "port" : [$driver getName]}]
        }
        set net [[$driver findITerm A] getNet]
    }
}

# register arrivals at the slow corner
set arrival {}
set clock_pins {}
foreach entry [clock_tree_pins clk] {
    lassign $entry pin sink macro
    if {$sink && !$macro} {
        dict set arrival [get_full_name $pin] [get_property $pin arrival_max_rise]
        dict set clock_pins [get_full_name $pin] [sta::sta_to_db_pin $pin]
    }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]

# registers on port paths
# The cones are traced through the netlist from each port to the first register, gate or macro.
# Clocks, resets and the scan enable, which the functional mode holds, have no port budget.
set unbudgeted {clk hclk rst_n hresetn scan_en test_mode}
set port_registers {}
set visited {}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in $unbudgeted || [$bterm getNet] eq "NULL"} continue
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {$output ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master findMTerm CLK] ne "NULL"} {
                dict set port_registers [$inst getName] 1
                continue
            }
            if {[dict exists $visited $output,[$inst getName]]} continue
            dict set visited $output,[$inst getName] 1
            foreach next [$inst getITerms] {
                if {[$next getNet] eq "NULL" || [[$next getNet] getSigType] in {POWER GROUND}} continue
                if {$output ? [$next isInputSignal] : [$next isOutputSignal]} {
                    lappend nets [$next getNet]
                }
            }
        }
    }
}

# leaf nets by branch head, with their registers' mean arrival and their driver's place
set sinks {}
dict for {name iterm} $clock_pins {
    dict lappend sinks [$iterm getNet] [dict get $arrival $name]
}
set leaves {}
dict for {net times} $sinks {
    set driver [driver_inst $net]
    if {$driver eq ""} continue
    set box [$driver getBBox]
    dict lappend leaves [branch_head $net] [list $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set moved 0
set counted 0
dict for {register clock_pin} $clock_pins {
    set inst [$clock_pin getInst]
    if {![dict exists $port_registers [$inst getName]]} continue
    incr counted
    set late [expr {[dict get $arrival $register] - $mean}]
    if {abs($late) <= $port_register_window} continue
    set head [branch_head [$clock_pin getNet]]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves $head] {
        lassign $leaf net leaf_mean leaf_x leaf_y
        if {(abs($leaf_x - $x) + abs($leaf_y - $y)) / double($dbu) > $port_register_reach} continue
        if {$best eq "" || abs($leaf_mean - $mean) < abs([lindex $best 1] - $mean)} {
            set best $leaf
        }
    }
    if {$best eq "" || abs([lindex $best 1] - $mean) >= abs($late)} {
        puts [format "port register %s: %+.1f ps from the mean, no better leaf of %s within reach" $register $late $head]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    puts [format "port register %s: %+.1f ps from the mean, moved to %s (its registers %+.1f ps)" $register $late \
        [[lindex $best 0] getName] [expr {[lindex $best 1] - $mean}]]
    incr moved
}
puts [format "port registers: %d of %d registers, mean clock arrival %.1f ps at the slow corner, %d moved" \
    $counted [dict size $arrival] $mean $moved]
