source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage 2_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: M1 rails, M8 and M9 straps, block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins

# M9 pairs, each centred in the free M7 tracks of its period
# pdngen takes the offset to the centre line of the first strap.
set pair_left [expr {[m7_band_start] + ($m7_period + $m7_reserved - $strap_spacing - $strap_width) / 2}]
set pair_left [expr {$pair_left + ceil(($core_lx - $pair_left - $strap_width / 2) / $m7_period) * $m7_period}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$strap_spacing - $strap_width}] \
    -pitch $m7_period -offset [expr {$pair_left + $strap_width / 2 - $core_lx}] -starts_with POWER

# edge straps
# A rail that ends at the core edge is fed from one side only, so the strap of each net nearest
# the edge must lie within the feed limit. Where the pattern leaves a net farther in, a strap of
# that net is added beside the outermost strap, on the side where its stacks find free M7 tracks.
# pdngen keeps the straps whose centre lies in the core.
set straps {}
set edge_straps {}
for {set x [expr {$pair_left - $m7_period}]} {$x < $core_ux} {set x [expr {$x + $m7_period}]} {
    foreach {net left} [list VDD $x VSS [expr {$x + $strap_spacing}]] {
        if {$left + $strap_width / 2 >= $core_lx && $left + $strap_width / 2 <= $core_ux} {
            lappend straps [list $net $left]
        }
    }
}
set stack_half [expr {$stack_columns * $cut_pitch / 2}]
set unfed {}
foreach {edge side} [list west $core_lx east $core_ux] {
    foreach net {VDD VSS} {
        set ordered [lsort -real -index 1 $straps]
        if {$edge eq "east"} {
            set ordered [lreverse $ordered]
        }
        set own [lindex [lsearch -inline -index 0 $ordered $net] 1]
        if {abs($own + $strap_width / 2 - $side) <= $feed_limit} continue
        set outer [lindex $ordered 0 1]
        set step [expr {$strap_width + $edge_strap_gap}]
        set found ""
        foreach left [expr {$edge eq "west" ? [list [expr {$outer - $step}] [expr {$outer + $step}]] :
                                              [list [expr {$outer + $step}] [expr {$outer - $step}]]}] {
            set center [expr {$left + $strap_width / 2}]
            if {$left < $core_lx || $left + $strap_width > $core_ux || abs($center - $side) > $feed_limit} continue
            if {[m7_reserved_at [expr {$center - $stack_half}]] || [m7_reserved_at [expr {$center + $stack_half}]]} continue
            set clear 1
            foreach strap $straps {
                if {abs([lindex $strap 1] - $left) < $step - 1e-6} {
                    set clear 0
                }
            }
            if {$clear} {
                set found $left
                break
            }
        }
        # Where no strap fits, the cells keep out of the rail ends beyond the feed limit.
        if {$found eq ""} {
            set own_center [expr {$own + $strap_width / 2}]
            if {$edge eq "east"} {
                set from [expr {$own_center + $feed_limit}]
                set to $core_ux
            } else {
                set from $core_lx
                set to [expr {$own_center - $feed_limit}]
            }
            # The blockage leaves the row-end caps, placed with the rows, outside it.
            set cap [expr {[[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth] / double($dbu)}]
            set blocked_from [expr {$edge eq "east" ? $from : $from + $cap}]
            set blocked_to [expr {$edge eq "east" ? $to - $cap : $to}]
            odb::dbBlockage_create $block [expr {round($blocked_from * $dbu)}] [$core yMin] \
                [expr {round($blocked_to * $dbu)}] [$core yMax]
            lappend unfed [list [expr {round($from * $dbu)}] [expr {round($to * $dbu)}]]
            puts [format "no room for a %s strap at the %s core edge: cells kept out of x %.3f to %.3f um" \
                $net $edge $from $to]
            continue
        }
        lappend straps [list $net $found]
        lappend edge_straps $net $found $own
        puts [format "%s strap added at x %.3f um, %.2f um from the %s core edge" $net $found \
            [expr {abs($found + $strap_width / 2 - $side)}] $edge]
    }
}

# The cut pitch keeps the V6 and V8 cuts of the stacks as far apart as the layout rules want, wider
# than the technology LEF's spacing.
add_pdn_connect -grid core -layers {M1 M9} -max_columns $stack_columns -cut_pitch [list $cut_pitch $cut_pitch]

# macro supply pins on M4, joined to the M9 straps that cross them
# The columns are limited as in the core, since an M7 pad as wide as a strap breaks M7's maximum
# width across its direction.
define_pdn_grid -name macros -macro -cells {fakeregfile_64x64 fakeram7_64x256} -voltage_domains CORE \
    -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M9} -max_columns $stack_columns -cut_pitch [list $cut_pitch $cut_pitch]

pdngen

# pdngen builds one strap pattern a layer and drops a second one on M9, so each edge strap is
# drawn here as a copy of its net's nearest strap, with its pin and with each stack whose rail
# or macro pin also runs under the copy.
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set area [$inst getBBox]
    list [$area xMin] [$area yMin] [$area xMax] [$area yMax]
}]
foreach {net left source} $edge_straps {
    set supply [$block findNet $net]
    set shift [expr {round(($left - $source) * $dbu)}]
    set from [expr {round($source * $dbu)}]
    set to [expr {$from + round($strap_width * $dbu)}]
    set low [expr {min($from, $from + $shift)}]
    set high [expr {max($to, $to + $shift)}]
    set boxes {}
    set fed {}
    foreach wire [$supply getSWires] {
        foreach box [$wire getWires] {
            set key [expr {[$box yMin] + [$box yMax]}]
            if {![$box isVia] && [$box getWireShapeType] eq "FOLLOWPIN"} {
                if {[$box xMin] <= $low && [$box xMax] >= $high} {
                    dict set fed $key 1
                }
            } elseif {[$box xMin] >= $from && [$box xMax] <= $to} {
                lappend boxes $box
            }
        }
    }
    foreach box $boxes {
        if {![$box isVia]} continue
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M4"} continue
        set key [expr {[$box yMin] + [$box yMax]}]
        foreach area $macros {
            lassign $area x0 y0 x1 y1
            if {$x0 < $low && $x1 > $high && 2 * $y0 < $key && 2 * $y1 > $key} {
                dict set fed $key 1
            }
        }
    }
    set copy [odb::dbSWire_create $supply ROUTED]
    foreach box $boxes {
        set key [expr {[$box yMin] + [$box yMax]}]
        set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
        if {$layer ne "" && [$layer getName] eq "M9"} {
            set pin [odb::dbBPin_create [lindex [$supply getBTerms] 0]]
            odb::dbBox_create $pin $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] [$box yMax]
            $pin setPlacementStatus FIRM
        } elseif {![dict exists $fed $key]} {
            continue
        }
        if {$layer eq ""} {
            set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
            lassign [$box getViaXY] x y
            odb::dbSBox_create $copy $via [expr {$x + $shift}] $y [$box getWireShapeType]
        } else {
            odb::dbSBox_create $copy $layer [expr {[$box xMin] + $shift}] [$box yMin] [expr {[$box xMax] + $shift}] \
                [$box yMax] [$box getWireShapeType]
        }
    }
}

# M8 straps over the rails
# Each M8 strap covers one rail segment of its own net, from end to end, and merges with the
# stack pads on it. The other net's stacks pass M8 on the neighbouring rails, 270 nm away, so the
# strap keeps 120 nm from their pads. The straps stop where the rails stop, since over the macros
# the pads of both nets lie every few hundred nanometres.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set m8 [$tech findLayer M8]
set half [expr {round($m8_width / 2 * $dbu)}]
set period [expr {round($m8_pitch / $row_height)}]
# The lowest rail of the core is VSS.
foreach {net first} {VDD 1 VSS 4} {
    set strap [odb::dbSWire_create [$block findNet $net] ROUTED]
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} continue
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set rail [expr {round(($y / double($dbu) - $core_ly) / $row_height)}]
            if {($rail - $first) % $period != 0} continue
            odb::dbSBox_create $strap $m8 [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}] STRIPE
        }
    }
    if {[llength [$strap getWires]] == 0} {
        error "no $net rail takes an M8 strap"
    }
}

# V1 keep-out beside the stacks (flow/grid_v1.tcl)
source $project/flow/grid_v1.tcl
grid_v1_keepout $block

# every supply shape and pin in one piece
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# every rail end within the feed limit of a stack of its own net
foreach net {VDD VSS} {
    set rails {}
    set stacks {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] eq "M1"} {
                    dict lappend stacks [expr {[$box yMin] + [$box yMax]}] [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            } elseif {[$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [expr {[$box yMin] + [$box yMax]}] [$box xMin] [$box xMax]]
            }
        }
    }
    set worst 0
    foreach rail $rails {
        lassign $rail key start end
        set fed [lmap x [expr {[dict exists $stacks $key] ? [dict get $stacks $key] : {}}] {
            if {$x < $start || $x > $end} continue
            set x
        }]
        if {$fed eq ""} {
            error "$net rail at y [expr {$key / 2.0 / $dbu}] um has no stack"
        }
        foreach strip $unfed {
            lassign $strip from to
            if {$from <= $start && $to > $start} {
                set start $to
            }
            if {$to >= $end && $from < $end} {
                set end $from
            }
        }
        set reach [expr {max([tcl::mathfunc::min {*}$fed] - $start, $end - [tcl::mathfunc::max {*}$fed]) / double($dbu)}]
        if {$reach > $feed_limit} {
            puts [format "%s rail at y %.3f from x %.3f to %.3f: end %.2f um from a stack" $net \
                [expr {$key / 2.0 / $dbu}] [expr {$start / double($dbu)}] [expr {$end / double($dbu)}] $reach]
        }
        set worst [expr {max($worst, $reach)}]
    }
    puts [format "%s: %d rail segments, farthest rail end %.2f um from a stack" $net [llength $rails] $worst]
    if {$worst > $feed_limit} {
        error "a $net rail end is more than $feed_limit um from a stack"
    }
}

write_db $build/3_pdn.odb
