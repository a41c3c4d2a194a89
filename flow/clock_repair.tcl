# clock tree slew on extracted parasitics
# Routed clock wires detour around the macros, whose obstructions cover M1 to M4, and some reached
# three times their placed length, which put up to 154 ps on pins of the tree against the 60 ps
# limit. Each driver of a pin over the target is sized up, and a net still over the target after
# that gets a repeater halfway along each branch that reaches beyond the reach. The target is below
# the limit to leave room for the kit update's raised wire capacitance.
set clock_repair_target 50.0
set clock_repair_reach 12.0
set clock_repeater_cell BUFx24_ASAP7_75t_SL
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_scene [sta::find_scene slow]

# pin position, which for a macro lies far from its centre
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        return [location [$iterm getInst]]
    }
    return [list $x $y]
}

proc clock_pin_slew {pin} {
    set slew 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set value [$vertex slew_scenes_string $edge [list $::slow_scene] max 0 3]
            if {![string is double -strict $value]} {
                error "no slew at [get_full_name $pin] at the slow corner ($value)"
            }
            set slew [expr {max($slew, $value)}]
        }
    }
    return $slew
}

# Tree nets with a pin over the target, as a dict of net name to that net's worst slew. The output
# of a tree cell counts for its own net.
proc clock_nets_over {target} {
    set over {}
    foreach entry [clock_tree_pins] {
        set pin [lindex $entry 0]
        set iterm [sta::sta_to_db_pin $pin]
        set pins [list [list $pin [$iterm getNet]]]
        if {![lindex $entry 1]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pins [list [sta::find_pin [[$output getInst] getName]/[[$output getMTerm] getName]] [$output getNet]]
                }
            }
        }
        foreach item $pins {
            lassign $item sta_pin net
            set slew [clock_pin_slew $sta_pin]
            if {$slew <= $target} continue
            set name [$net getName]
            if {![dict exists $over $name] || [dict get $over $name] < $slew} {
                dict set over $name $slew
            }
        }
    }
    return $over
}

proc upsized_master {master} {
    if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_(SL|L|R)$} $master -> drive flavour] && $drive < 24} {
        return BUFx24_ASAP7_75t_$flavour
    }
    if {[regexp {^ICGx([1-5])_ASAP7_75t_(SL|L|R)$} $master -> drive flavour]} {
        return ICGx[dict get {1 3 2 4 3 5 4 5 5 8DC} $drive]_ASAP7_75t_$flavour
    }
    return ""
}

set over [clock_nets_over $clock_repair_target]
puts "clock repair: [dict size $over] tree nets over $clock_repair_target ps at the slow corner"
dict for {name slew} $over {
    puts [format "  %-60s %6.1f ps" $name $slew]
}

# stronger drivers
set upsized 0
dict for {name slew} $over {
    set driver [driver_inst [$block findNet $name]]
    if {$driver eq ""} continue
    set master [upsized_master [[$driver getMaster] getName]]
    if {$master eq ""} continue
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master to size up [$driver getName]"
    }
    $driver swapMaster $cell
    incr upsized
}
set over [clock_nets_over $clock_repair_target]
puts "clock repair: $upsized drivers sized up, [dict size $over] tree nets still over the target"

# repeaters
# A net's loads beyond the reach are grouped by their main direction from the driver, and each
# group gets a repeater halfway to its middle, so that both halves of the wire carry half the
# length. Every branch of the net gets one, which keeps the net's loads within a buffer delay of
# each other.
set repeaters 0
dict for {name slew} $over {
    set net [$block findNet $name]
    set driver [driver_inst $net]
    if {$driver eq ""} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [pin_location $iterm] driver_x driver_y
        }
    }
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        set dx [expr {$x - $driver_x}]
        set dy [expr {$y - $driver_y}]
        if {(abs($dx) + abs($dy)) / double($dbu) <= $clock_repair_reach} continue
        if {abs($dx) >= abs($dy)} {
            set direction [expr {$dx > 0 ? "east" : "west"}]
        } else {
            set direction [expr {$dy > 0 ? "north" : "south"}]
        }
        dict lappend groups $direction $iterm
    }
    if {![dict size $groups]} {
        puts [format "clock repair: %s at %.1f ps has no load beyond %.0f um" $name $slew $clock_repair_reach]
        continue
    }
    dict for {direction iterms} $groups {
        set x 0.0
        set y 0.0
        foreach iterm $iterms {
            lassign [pin_location $iterm] load_x load_y
            set x [expr {$x + $load_x / double([llength $iterms])}]
            set y [expr {$y + $load_y / double([llength $iterms])}]
        }
        set x [expr {($driver_x + $x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $y) / 2.0 / $dbu}]
        set pins [lmap iterm $iterms {
            sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell $clock_repeater_cell -net [sta::find_net $name] -load_pins $pins -location [list $x $y] \
            -buffer_name clock_repeater_$repeaters -net_name clock_repeater_net_$repeaters
        puts [format "clock repair: repeater %d on %s toward %s, %d loads, at (%.1f, %.1f)" $repeaters $name \
            $direction [llength $iterms] $x $y]
        incr repeaters
    }
}
puts "clock repair: $upsized drivers sized up, $repeaters repeaters"
