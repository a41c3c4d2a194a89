# Probe (runs/hold_cells.rst): the registers behind the hold cells, by the source of the chain,
# with their clock arrival and the hold slack at their D pin, at the fast corner alone on the
# final database and its parasitics, in the functional mode.
#   PLATFORM_DIR=... PROBE_DB=build/wcp/final/wcp_final.odb PROBE_SPEF=build/wcp/final/wcp_final.spef \
#   openroad -exit -no_init -threads 2 runs/hold_capture.tcl
set platform $::env(PLATFORM_DIR)
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_FF_nldm_211120.lib.gz INVBUF_${vt}_FF_nldm_220122.lib.gz \
                     OA_${vt}_FF_nldm_211120.lib.gz SIMPLE_${vt}_FF_nldm_211120.lib.gz \
                     SEQ_${vt}_FF_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $::env(PROBE_DB)
read_spef $::env(PROBE_SPEF)
set ::clock_tree_built 1
read_sdc [file dirname [info script]]/../constraints/func.sdc
report_worst_slack -min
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
# flops whose D is reached from a cell through buffers and hold cells, and through at most four
# other gates
proc flops_behind {inst gates} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            set next [$load getInst]
            set master [$next getMaster]
            if {[is_buffer $next]} {
                lappend found {*}[flops_behind $next $gates]
            } elseif {[is_flop $master]} {
                if {[[$load getMTerm] getName] eq "D"} { lappend found [$next getName] }
            } elseif {![$master isBlock] && $gates < 4} {
                lappend found {*}[flops_behind $next [expr {$gates + 1}]]
            }
        }
    }
    return [lsort -unique $found]
}

set all {}
foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]]} {
        lappend all [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    }
}
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts [format "flops: %d, mean clock arrival %.1f ps" [llength $all] $mean]

foreach inst [$block getInsts] {
    if {![string match HB* [[$inst getMaster] getName]]} continue
    set source [source_of $inst]
    foreach flop [flops_behind $inst 0] { set behind($source,$flop) 1 }
}
foreach source {"input port" flop macro logic} {
    set arrivals {}
    set slacks {}
    foreach key [array names behind "$source,*"] {
        set flop [string range $key [string length "$source,"] end]
        lappend arrivals [get_property [get_pins $flop/CLK] arrival_min_rise]
        lappend slacks [get_property [get_pins $flop/D] slack_min]
    }
    if {![llength $arrivals]} { puts "$source: no flop"; continue }
    set arrivals [lsort -real $arrivals]
    set slacks [lsort -real $slacks]
    set n [llength $arrivals]
    puts [format "%s: %d flops behind hold cells, clock arrival minus mean: median %+.1f, 10%% %+.1f, 90%% %+.1f ps; D hold slack: least %.1f, median %.1f ps" \
        $source $n [expr {[lindex $arrivals [expr {$n / 2}]] - $mean}] [expr {[lindex $arrivals [expr {$n / 10}]] - $mean}] \
        [expr {[lindex $arrivals [expr {9 * $n / 10}]] - $mean}] [lindex $slacks 0] [lindex $slacks [expr {$n / 2}]]]
}
