source $::env(PROJECT_ROOT)/flow/load.tcl
read_stage 3_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replaces every flip-flop but those of the reset synchronizers by its scan twin. The new
# instance takes the old name and nets, and its SE pin joins scan_en. SI is tied by the
# stitching after global placement.
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} continue
    if {[regexp {^u_(core|fabric)_reset\.} $name]} continue
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_swapped"
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan flops: $swapped"

set plain [lmap inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    $inst getName
}]
puts "flops left without scan: [llength $plain] ([join $plain {, }])"
foreach name $plain {
    if {![regexp {^u_(core|fabric)_reset\.} $name]} {
        error "flip-flop $name has no scan twin"
    }
}

write_db $build/4_scan.odb
