# worst paths by class

proc report_class {title from to} {
    set file $::reports/place_paths.txt
    set out [open $file a]
    puts $out "\n$title"
    close $out
    set starts [get_cells -quiet $from]
    set ends [get_pins -quiet $to]
    if {![llength $starts] || ![llength $ends]} {
        set out [open $file a]
        puts $out "no path: [llength $starts] start cells, [llength $ends] end pins"
        close $out
        return
    }
    report_checks -corner slow -path_delay max -from $starts -to $ends -format full_clock_expanded \
        -fields {fanout cap slew} >> $file
}

file delete $reports/place_paths.txt
report_class "CAM match into the masked write" u_lookup.* {u_line_buffer.u_data_*.u_macro/w* u_line_buffer.u_valid.u_macro/w*}
report_class "CAM compare into L2" u_lookup.u_cam.* u_lookup.*/D
report_class "packer slot loop" u_packer.* u_packer.*/D
report_class "crossing to the flit queue" {u_line_buffer.* u_drain.* u_packer.*} u_flit_queue.u_bank*.u_macro/*
report_checks -corner slow -path_delay max -from [get_ports req*] -format full_clock_expanded >> $reports/place_paths.txt
report_checks -corner slow -path_delay max -to [get_ports lnk*] -format full_clock_expanded >> $reports/place_paths.txt
