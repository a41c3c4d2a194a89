# Holds the floorplan, the placed design and the flow settings to the floorplan and scan targets.
# FLOORPLAN_DB and PLACED_DB may name other databases.

source $::env(PROJECT_ROOT)/flow/load.tcl
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/5_place.odb"}]
set failures 0

# one database a session: the floorplan part, then the placed part
set part [expr {[info exists ::env(CHECK_PART)] ? $::env(CHECK_PART) : "floorplan"}]

proc expect {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

proc box_um {box} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}

if {$part eq "floorplan"} {
# targets against the settings
expect {$core_utilization == 0.46} "floorplan utilization set to 46% ($core_utilization)"
expect {$core_aspect == 1.3} "outline height over width set to 1.3 ($core_aspect)"
expect {$max_signal_layer eq "M7"} "signals end on M7 ($max_signal_layer)"
expect {abs($m7_reserved / $m7_period - 1.0 / 3) < 1e-9} "one third of M7 reserved ($m7_reserved of $m7_period um)"
expect {$west_pin_layers eq {M4 M6} && $north_pin_layers eq {M5 M7} && $east_pin_layers eq {M6}} "pin layers by edge"
expect {$core_chains == 15 && $fabric_chains == 1} "15 clk chains and 1 hclk chain"

# floorplan: outline and utilization from the synthesized cells
read_db $floorplan_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {$area / ($core_width * $core_height)}]
expect {abs($utilization - 0.46) < 0.005} [format "utilization at the floorplan %.2f%%" [expr {100 * $utilization}]]
set die_width [expr {$die_ux - $die_lx}]
set die_height [expr {$die_uy - $die_ly}]
expect {abs($die_height / $die_width - 1.3) < 0.001} [format "die %.3f x %.3f um, ratio 1:%.4f" $die_width $die_height [expr {$die_height / $die_width}]]
expect {$die_width * $die_height <= 37120} [format "die area %.1f um2 within the frozen 37,120 um2" [expr {$die_width * $die_height}]]
expect {min($core_lx - $die_lx, $core_ly - $die_ly, $die_ux - $core_ux, $die_uy - $core_uy) > $core_margin - 1e-6} \
    [format "core margins %.3f %.3f %.3f %.3f um" [expr {$core_lx - $die_lx}] [expr {$core_ly - $die_ly}] [expr {$die_ux - $core_ux}] [expr {$die_uy - $core_uy}]]
}

if {$part eq "placed"} {
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um [$block getDieArea]] die_lx die_ly die_ux die_uy
set tech [ord::get_db_tech]

# macros: names, orientation, column order
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] $inst
    }
}
expect {[dict size $macros] == 13} "13 macros ([dict size $macros])"
set previous -1
foreach name {u_bank0_half0 u_bank1_half0 u_bank0_half1 u_bank1_half1} {
    set inst [dict get $macros u_flit_queue.$name.u_macro]
    lassign [box_um [$inst getBBox]] lx ly ux uy
    expect {[$inst getOrient] eq "R0" && abs($ux - $core_ux) < 1e-3 && $ly > $previous} \
        "$name flush east, pins west, above the one before ([$inst getOrient] at $lx $ly)"
    set previous $ly
}
for {set k 0} {$k < 8} {incr k} {
    set inst [dict get $macros u_line_buffer.u_data_$k.u_macro]
    set want [expr {$k < 4 ? "MY" : "R0"}]
    expect {[$inst getOrient] eq $want} "u_data_$k faces the channel ([$inst getOrient])"
}
set valid [dict get $macros u_line_buffer.u_valid.u_macro]
lassign [box_um [$valid getBBox]] lx valid_ly ux uy
lassign [box_um [[dict get $macros u_line_buffer.u_data_3.u_macro] getBBox]] lx ly ux data_top
expect {[$valid getOrient] eq "R0" && $valid_ly >= $data_top - 1e-3} "byte-valid macro at the north end, pins west"

# macro pins on the M4 tracks: every macro origin on the 48 nm grid
set off_grid {}
dict for {name inst} $macros {
    if {[lindex [$inst getLocation] 1] % 48 != 0} {
        lappend off_grid $name
    }
}
expect {[llength $off_grid] == 0} "macro origins on the M4 track grid ([llength $off_grid] off: [lrange $off_grid 0 2])"
dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    set inside [expr {$lx >= $core_lx - 1e-3 && $ly >= $core_ly - 1e-3 && $ux <= $core_ux + 1e-3 && $uy <= $core_uy + 1e-3}]
    if {!$inside || [$inst getPlacementStatus] ne "FIRM"} {
        expect 0 "$name fixed inside the core"
    }
}

# keep-outs: no standard cell within the halo of a macro
set intruders 0
set boxes [lmap inst [dict values $macros] { box_um [$inst getBBox] }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [box_um [$inst getBBox]] lx ly ux uy
    foreach box $boxes {
        lassign $box mlx mly mux muy
        if {$ux > $mlx - $macro_halo + 1e-3 && $lx < $mux + $macro_halo - 1e-3 && $uy > $mly - $macro_halo + 1e-3 && $ly < $muy + $macro_halo - 1e-3} {
            incr intruders
        }
    }
}
expect {$intruders == 0} "no cell in a macro keep-out of $macro_halo um ($intruders)"

# pins by side and layer, none on a reserved M7 track
proc reserved {x} {
    return [m7_reserved_at $x]
}
set wrong {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    switch -glob $name {
        req0_* - req1_* { set side west; set layers $west_pin_layers }
        req2_* - req3_* { set side north; set layers $north_pin_layers }
        lnk_* { set side east; set layers $east_pin_layers }
        default { set side south; set layers $south_pin_layers }
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lassign [box_um $box] lx ly ux uy
            set layer [[$box getTechLayer] getName]
            switch $side {
                west { set at [expr {abs($lx - $die_lx) < 1e-3}] }
                east { set at [expr {abs($ux - $die_ux) < 1e-3}] }
                south { set at [expr {abs($ly - $die_ly) < 1e-3}] }
                north { set at [expr {abs($uy - $die_uy) < 1e-3}] }
            }
            if {!$at || $layer ni $layers || ($layer eq "M7" && [reserved [expr {($lx + $ux) / 2}]])} {
                lappend wrong "$name ($layer at $lx $ly)"
            }
        }
    }
}
expect {[llength $wrong] == 0} "every pin on its edge and layer, off the reserved tracks ([llength $wrong] wrong: [lrange $wrong 0 4])"

# M7 reservation: blockages over one third of the tracks, the whole height, nothing else there
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
set tracks [$grid getGridX]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7} continue
    lassign [box_um $box] lx ly ux uy
    expect {$ly <= $die_ly + 1e-3 && $uy >= $die_uy - 1e-3} "M7 blockage at $lx spans the die height"
    lappend bands [list $lx $ux]
}
set covered 0
set half [expr {[$m7 getWidth] / 2.0 / $dbu}]
foreach track $tracks {
    set x [expr {$track / double($dbu)}]
    foreach band $bands {
        if {$x - $half >= [lindex $band 0] - 1e-3 && $x + $half <= [lindex $band 1] + 1e-3} {
            incr covered
            break
        }
    }
}
set share [expr {double($covered) / [llength $tracks]}]
expect {abs($share - 1.0 / 3) < 0.02} [format "M7 tracks reserved %d of %d (%.1f%%)" $covered [llength $tracks] [expr {100 * $share}]]
set crossing 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$sbox getTechLayer] getName]]
            }
            if {"M7" ni $layers} continue
            lassign [box_um $sbox] lx ly ux uy
            foreach band $bands {
                if {$ux > [lindex $band 0] && $lx < [lindex $band 1]} {
                    incr crossing
                }
            }
        }
    }
}
expect {$crossing == 0} "no supply shape on the reserved M7 tracks ($crossing)"

# layers: signals on M1 to M7, supply straps on M1, M8 and M9
# A routed net's layers are read from its wire, segment by segment and via by via.
set high_signals 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getWireShapeType] in {STRIPE FOLLOWPIN}} {
                    set layer [[$sbox getTechLayer] getName]
                    if {$layer ni {M1 M8 M9}} {
                        expect 0 "supply strap on $layer"
                    }
                }
            }
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while 1 {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        if {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set layer [[$via getTopLayer] getName]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                   $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
        } else {
            continue
        }
        if {$layer in {M8 M9 Pad}} {
            incr high_signals
        }
    }
}
expect {$high_signals == 0} "no signal wire above M7 ($high_signals)"

# scan: every flop but the reset synchronizers is a scan flop, sixteen chains of one clock each
set plain 0
set scan {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] && ![regexp {^u_(core|fabric)_reset\.} [$inst getName]]} {
        incr plain
    }
    if {[string match SDF* $master]} {
        lappend scan $inst
    }
}
expect {$plain == 0} "no flop outside the reset synchronizers without scan ($plain)"
# Next scan flop or scan output along a chain net, through port and repair buffers.
proc chain_step {net depth} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [list [$iterm getInst] {}]
        }
    }
    set ports {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend ports [string map {\\ {}} [$bterm getName]]
        }
    }
    if {[llength $ports] > 0 || $depth == 0} {
        return [list "" $ports]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set found [chain_step [[[$iterm getInst] findITerm Y] getNet] [expr {$depth - 1}]]
            if {[lindex $found 0] ne "" || [llength [lindex $found 1]] > 0} {
                return $found
            }
        }
    }
    return [list "" {}]
}

# Port buffers and the hold cells of the repairs stand between flops on the final database, so
# the walk passes up to eight of them.
set chain_buffers 8
set seen 0
for {set chain 0} {$chain < $core_chains + $fabric_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set outputs {}
    while {$net ne "NULL" && $length <= [llength $scan]} {
        lassign [chain_step $net $chain_buffers] next outputs
        if {$next eq ""} break
        incr length
        set last $next
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    set ends [expr {"scan_out\[$chain\]" in [string map {\\ {}} $outputs]}]
    set clock [lindex [dict keys $clocks] 0]
    set want [expr {$chain < $core_chains ? "clk" : "hclk"}]
    set source [expr {$last eq "" ? "" : [driver_inst [[$last findITerm D] getNet]]}]
    set first_stage [expr {$source ne "" && [string match SDF* [[$source getMaster] getName]] &&
                           [clock_port [$source findITerm CLK]] ne $clock}]
    expect {$length > 0 && $ends && [dict size $clocks] == 1 && $clock eq $want && !$first_stage} \
        "chain $chain: scan_in to scan_out, $length flops on $clock, ends on [expr {$first_stage ? "a" : "no"}] first stage"
    incr seen $length
}
expect {$seen == [llength $scan]} "chains hold every scan flop ($seen of [llength $scan])"

}

puts "check_floorplan $part: $failures failures"
if {$failures} {
    exit 1
}
