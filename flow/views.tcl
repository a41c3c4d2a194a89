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

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views/wcp.lef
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
