# V1 of the supply stacks against the V1 of signals and cells
# A stack's V1 cuts have no M2 end cap at their top and bottom edges, and neither has a V1 that
# the router drops on a cell pin on a neighbouring M2 track, nor one drawn inside a cell. The
# layout rules want 30 nm corner to corner between two such cuts (V1.S.3, 'Min. corner-to-corner
# spacing between two V1 instances'); the technology LEF gives the router 18 nm (V1 SPACING).

# Keep-out for the router: a V1 obstruction 12 nm tall along the top and the bottom edge of each
# stack's V1 via, 12 nm longer than the via at both ends. The router keeps its own V1 cuts 18 nm
# from an obstruction, so they stand at least 30 nm from the stack's cuts. An obstruction that
# stood 18 nm off the cut and was 30 nm tall (the earlier keep-out) pushed the router's cuts 66 nm
# away, and cell pins whose only access points lay within that distance kept 43 markers in the
# third pass's route. Any V1 obstruction of the block (not of a cell) is replaced, so the
# procedure serves the grid stage and a routed database alike.
proc grid_v1_keepout {block} {
    set tech [[$block getDataBase] getTech]
    set v1 [$tech findLayer V1]
    set keepout 30
    set band [expr {$keepout - [$v1 getSpacing]}]
    set removed 0
    foreach obstruction [$block getObstructions] {
        if {[$obstruction getInstance] ne "NULL"} continue
        if {[[[$obstruction getBBox] getTechLayer] getName] ne "V1"} continue
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
    set created 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M1"} continue
                set left [expr {[$box xMin] - $band}]
                set right [expr {[$box xMax] + $band}]
                odb::dbObstruction_create $block $v1 $left [$box yMax] $right [expr {[$box yMax] + $band}]
                odb::dbObstruction_create $block $v1 $left [expr {[$box yMin] - $band}] $right [$box yMin]
                incr created 2
            }
        }
    }
    puts "grid V1 keep-out: $removed obstructions removed, $created created ($band nm bands)"
}

# Cells whose layout holds V1 near the row edge: the kit's scan flip-flops draw two V1 cuts 36 nm
# from the cell's lower edge that their LEF does not list (SDFHx1 at x 0.216 and 1.206 um), so
# neither the placer nor the router sees them, and one that lands beside a stack's cut breaks
# V1.S.3 (17 markers in the third pass's sign-off). Once the cells stand where they stay, every
# stack cut within 30 nm of a cell's V1 (from the cells' layout, CELL_V1) is taken out of its via:
# the via is split into single cuts and the cut at fault removed. The rail keeps its other cuts.
proc grid_v1_trim {block cell_v1_file} {
    set keepout 30
    source $cell_v1_file
    # the cells' V1 within reach of a rail, by rail
    set reach [expr {$keepout + 9}]
    set near {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $cell_v1 $master]} continue
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set width [$box getDX]
        set height [$box getDY]
        set orient [$inst getOrient]
        foreach rect [dict get $cell_v1 $master] {
            lassign $rect a b c d
            if {$b >= $reach && $d <= $height - $reach} continue
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $c}] [expr {$width - $a}]] a c
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $d}] [expr {$height - $b}]] b d
            }
            set rect [list [expr {$x0 + $a}] [expr {$y0 + $b}] [expr {$x0 + $c}] [expr {$y0 + $d}]]
            set rail [expr {$b < $height / 2 ? $y0 : $y0 + $height}]
            dict lappend near $rail $rect
        }
    }
    set removed 0
    set split 0
    set stranded 0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "M1"} continue
                set rail [expr {([$box yMin] + [$box yMax]) / 2}]
                if {![dict exists $near $rail]} continue
                lassign [$box getViaXY] vx vy
                set faulty {}
                foreach cut [$via getBoxes] {
                    if {[[$cut getTechLayer] getName] ne "V1"} continue
                    set cx0 [expr {$vx + [$cut xMin]}]
                    set cx1 [expr {$vx + [$cut xMax]}]
                    set cy0 [expr {$vy + [$cut yMin]}]
                    set cy1 [expr {$vy + [$cut yMax]}]
                    foreach rect [dict get $near $rail] {
                        lassign $rect a b c d
                        set dx [expr {max(0, $a - $cx1, $cx0 - $c)}]
                        set dy [expr {max(0, $b - $cy1, $cy0 - $d)}]
                        if {$dx * $dx + $dy * $dy < $keepout * $keepout} {
                            lappend faulty [expr {($cx0 + $cx1) / 2}]
                            break
                        }
                    }
                }
                if {$faulty eq ""} continue
                set cuts [$box smashVia]
                odb::dbSBox_destroy $box
                incr split
                set kept 0
                foreach cut $cuts {
                    if {[lindex [$cut getViaXY] 0] in $faulty} {
                        odb::dbSBox_destroy $cut
                        incr removed
                    } else {
                        incr kept
                    }
                }
                if {$kept == 0} {
                    incr stranded
                }
            }
        }
    }
    puts "grid V1 trim: $removed stack cuts removed from $split vias, $stranded vias left without a cut"
    if {$stranded > 0} {
        error "grid V1 trim: $stranded stack vias lost every cut"
    }
}
