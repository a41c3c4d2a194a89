source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# functional mode: scan chains idle
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# the SRAM macros have only a typical Liberty view, so their own delays carry a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeram7_64x256}]

# requester ports on clk
set core [at_mean_arrival clk]
set request_inputs [get_ports {req?_valid req?_opcode* req?_addr* req?_data* req?_mask* req?_tag* req?_meta*}]
set_input_delay {*}$core -max 560 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 560 [get_ports req?_ready]
set_output_delay {*}$core -min 0 [get_ports req?_ready]

# link-layer port on clk
set_input_delay {*}$core -max 440 [get_ports {lnk_ready lnk_wr_credit}]
set_input_delay {*}$core -min 0 [get_ports {lnk_ready lnk_wr_credit}]
set_output_delay {*}$core -max 500 [get_ports {lnk_valid lnk_data* lnk_quarter*}]
set_output_delay {*}$core -min 0 [get_ports {lnk_valid lnk_data* lnk_quarter*}]

# scan ports, idle in this mode
# chain 15 holds the hclk flops, chains 0 to 14 the clk flops
set core_scan_in [get_ports scan_en]
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 560 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 560 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# AHB-Lite port on hclk
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# reset inputs
# rst_n and hresetn are asynchronous and enter only their reset synchronizers. The zero input
# delays only anchor the paths, and the bound keeps each pin's wire to its first stage within
# one core period.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# crossings between clk and hclk
# the clocks are asynchronous. Each crossing ends in a two-stage synchronizer or in a word held
# stable under a synchronized request, so setup is replaced by a bound of one core period, which
# keeps the held words ahead of the request, and hold is not checked.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
