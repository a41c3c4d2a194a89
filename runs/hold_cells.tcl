# Probe (runs/hold_cells.rst): where the hold cells of a final database sit.
# For each hold cell (HB*), the chain of buffers and hold cells that it stands in is followed
# upstream to its source (an input port, a flop, a macro or other logic) and downstream to the
# pins that end it (a flop's D or SI, a macro, or a gate, and behind a gate the first flop, macro
# or port within four levels). Reads only the database; times nothing.
#   PROBE_DB=build/wcp/9_final.odb openroad -exit -no_init -threads 1 runs/hold_cells.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match HB* $master] || [string match BUF* $master]}]
}
proc is_flop {master} {
    return [expr {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]}]
}

proc source_of {inst} {
    while 1 {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
        }
        if {$net eq ""} { return "no input" }
        if {[llength [$net getBTerms]]} { return "input port" }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return "no driver" }
        if {[is_buffer $driver]} { set inst $driver; continue }
        if {[[$driver getMaster] isBlock]} { return macro }
        if {[is_flop [$driver getMaster]]} { return flop }
        return logic
    }
}

# the first flop, macro or port behind a gate, breadth first, to a depth
proc behind_gate {inst depth} {
    set found {}
    set front [list $inst]
    for {set level 0} {$level < $depth && [llength $front]} {incr level} {
        set next {}
        foreach gate $front {
            foreach iterm [$gate getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} { lappend found port }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    set master [[$load getInst] getMaster]
                    if {[$master isBlock]} {
                        lappend found macro
                    } elseif {[is_flop $master]} {
                        lappend found flop
                    } else {
                        lappend next [$load getInst]
                    }
                }
            }
        }
        if {[llength $found]} { return [join [lsort -unique $found] /] }
        set front [lsort -unique $next]
    }
    return "deeper"
}

proc ends_of {inst} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] { lappend ends "output port" }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            set master [$next getMaster]
            if {[is_buffer $next]} {
                lappend ends {*}[ends_of $next]
            } elseif {[$master isBlock]} {
                lappend ends macro
            } elseif {[is_flop $master]} {
                lappend ends "flop [[$load getMTerm] getName]"
            } else {
                lappend ends "gate, then [behind_gate $next 4]"
            }
        }
    }
    return $ends
}

set total 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match HB* $master]} continue
    incr total
    incr by_master($master)
    incr by_source([source_of $inst])
    set ends [join [lsort -unique [ends_of $inst]] " + "]
    incr by_end([expr {$ends eq "" ? "nothing" : $ends}])
}
puts "hold cells: $total"
foreach key [lsort [array names by_master]] { puts [format "  cell %-32s %6d" $key $by_master($key)] }
foreach key [lsort [array names by_source]] { puts [format "  fed from %-28s %6d" $key $by_source($key)] }
foreach key [lsort [array names by_end]] { puts [format "  chain ends at %-40s %6d" $key $by_end($key)] }
