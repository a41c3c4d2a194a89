set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set project $::env(PROJECT_ROOT)
set view $::env(VIEW)
set views $build/views
# VIEW_STEM names the final database and its parasitics: wcp_final, or wcp_eco for the ECO
set stem wcp_final
if {[info exists ::env(VIEW_STEM)] && $::env(VIEW_STEM) ne ""} {
    set stem $::env(VIEW_STEM)
}
file mkdir $views
suppress_message STA 1212
suppress_message STA 1111

# one corner a session
# With several corners loaded, a timing model takes the slow corner's clock-to-output at the fast
# corner too, which hides hold misses at the top level.
set tag [dict get {slow SS fast FF lef SS func SS shift SS} $view]
foreach vt {LVT RVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                     OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib
read_db $build/final/$stem.odb

# abstract with the reserved M7 bands left open
# The bloated abstract covers each used layer over the whole block, the top level's M7 bands too,
# so the M7 obstruction is written again as the pieces between the bands.
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/wcp.bloated.lef
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set m7 [[ord::get_db_tech] findLayer M7]
    set half [expr {[$m7 getWidth] / 2}]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $m7} continue
        lappend bands [list [expr {max([$box xMin] - $half, [$die xMin])}] [expr {min([$box xMax] + $half, [$die xMax])}]]
    }
    if {![llength $bands]} {
        error "no reserved M7 band in the database"
    }
    set pieces {}
    set x [$die xMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band left right
        if {$left > $x} {
            append pieces [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x / $dbu}] [expr {[$die yMin] / $dbu}] \
                [expr {$left / $dbu}] [expr {[$die yMax] / $dbu}]]
        }
        set x [expr {max($x, $right)}]
    }
    if {$x < [$die xMax]} {
        append pieces [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {$x / $dbu}] [expr {[$die yMin] / $dbu}] \
            [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
    }
    set file [open $views/wcp.bloated.lef]
    set text [read $file]
    close $file
    if {![regexp -indices {\n    LAYER M7 ;\n     RECT [^\n]*;\n} $text range]} {
        error "the abstract has no single M7 obstruction to open"
    }
    set text [string replace $text [lindex $range 0] [lindex $range 1] "\n    LAYER M7 ;\n$pieces"]
    set file [open $views/wcp.lef w]
    puts -nonewline $file $text
    close $file
    file delete $views/wcp.bloated.lef
    puts "views: M7 obstruction opened at [llength $bands] reserved bands"
    exit
}

read_spef $build/final/$stem.spef
set ::clock_tree_built 1

# constraints with the port budgets resolved, one mode a session
if {$view in {func shift}} {
    read_sdc $project/constraints/$view.sdc
    write_sdc -no_timestamp $views/wcp_$view.sdc
    exit
}

# timing model of the functional mode
# The model is written without the ports' driving cell, which would otherwise be counted into
# every arc from an input.
set source [open $project/constraints/func.sdc]
set text [read $source]
close $source
set model_sdc [open $views/wcp_func_model.sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $model_sdc $line
    }
}
close $model_sdc
read_sdc $views/wcp_func_model.sdc
write_timing_model -library_name wcp_$view $views/wcp_$view.lib
