source $::env(PROJECT_ROOT)/flow/load.tcl
read_db $::env(ECO_INPUT)
set_thread_count $::env(NUM_CORES)

# via resistance as in the final stage
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Reads the wire capacitance of each layer from a file of set_layer_rc commands.
proc layer_capacitance {path} {
    set file [open $path]
    set values {}
    foreach line [split [read $file] "\n"] {
        if {[regexp {^set_layer_rc\s+-layer\s+(\S+).*-capacitance\s+(\S+)} $line -> layer value]} {
            dict set values $layer $value
        }
    }
    close $file
    return $values
}

# extraction rules with the raised wire capacitance
# Each metal's coupling and ground capacitance in the kit's rules is scaled by the ratio of its
# capacitance in ECO_LAYER_RC to that in the platform's setRC.tcl. Resistance rows are kept.
# Without ECO_LAYER_RC the kit's rules are used as they are.
set rules $platform/rcx_patterns.rules
set spef $build/raised.spef
if {[info exists ::env(ECO_SPEF_OUT)] && $::env(ECO_SPEF_OUT) ne ""} {
    set spef $::env(ECO_SPEF_OUT)
}
if {[info exists ::env(ECO_LAYER_RC)] && $::env(ECO_LAYER_RC) ne ""} {
    set nominal [layer_capacitance $platform/setRC.tcl]
    set raised [layer_capacitance $::env(ECO_LAYER_RC)]
    set factors {}
    dict for {layer value} $nominal {
        set factor 1.0
        if {[dict exists $raised $layer]} {
            set factor [expr {[dict get $raised $layer] / $value}]
        }
        dict set factors $layer $factor
        puts [format "eco_spef: %s capacitance x%.4f" $layer $factor]
    }
    set input [open $platform/rcx_patterns.rules]
    set rules $build/rcx_raised.rules
    set output [open $rules w]
    set factor 1.0
    foreach line [split [read $input] "\n"] {
        if {[regexp {^Metal (\d+) (\S+)} $line -> number kind]} {
            set factor 1.0
            if {$kind ne "RESOVER" && [dict exists $factors M$number]} {
                set factor [dict get $factors M$number]
            }
        } elseif {[regexp {^\s*[0-9.]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s+[0-9.eE+-]+\s*$} $line]} {
            lassign $line distance coupling ground resistance
            set line [format "%s %g %g %s" $distance [expr {$coupling * $factor}] [expr {$ground * $factor}] $resistance]
        }
        puts $output $line
    }
    close $input
    close $output
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $spef]
write_spef $spef.tmp
file rename -force $spef.tmp $spef
