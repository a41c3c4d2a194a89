# floorplan
set core_utilization 0.46
set core_aspect 1.3
set core_margin 2.16
set macro_halo 2.16
set tap_distance 25

# layers
set min_signal_layer M2
set max_signal_layer M7
set west_pin_layers {M4 M6}
set north_pin_layers {M5 M7}
set east_pin_layers {M6}
set south_pin_layers {M5 M7}
set pin_depth 0.3

# top-level tracks on M7
# one third of every period, between the supply strap pairs
# The period sets the distance between the supply stacks on each M1 rail. At 19.2 um an estimate
# on the clock-tree database dropped 7.2% where rails beside the macros were fed from one side.
set m7_period 9.6
set m7_reserved 3.2

# power grid
# one VDD and one VSS strap per period on M9, with the M7 reservation between the pairs
set strap_width 1.2
set strap_spacing 3.2
set stack_columns 4
set cut_pitch 0.114
# Every rail end must lie within the feed limit of a stack of its own net. A rail end fed from one
# side drops like the middle of a rail fed from both sides at twice the distance, and stacks of one
# net are one period apart, so the limit is about half the period.
set feed_limit 5.0
# An edge strap keeps the 1 um spacing that M9 wants beside a strap wider than 1 um (M9.S.8).
set edge_strap_gap 1.2
set m8_width 0.24
set m8_pitch 5.4

# scan
set core_chains 15
set fabric_chains 1

# placement
set place_density 0.62

# clock tree
# The 60 ps clock slew limit is met at the slow corner, where slews are largest.
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_slew_limit 60
set clock_buffer_distance 60
set macro_clock_lead 40
set macro_gate_cell ICGx5_ASAP7_75t_SL

# timing repair, after the tree and at global route
set setup_margin 60
set hold_margin 10
set hold_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}
set hold_buffer_percent 40

# margins at global route
# Sign-off on the first routed pass saw fast-corner hold 25 ps worse than global route's +1.5 ps,
# all of it on requester inputs, and slews up to 10% over the Liberty limit that global-route
# repair had met. A 25 ps hold margin put 18,743 endpoints under it and reached the buffer bound
# after an hour, so global route keeps 10 ps and the repair after routing, on extracted
# parasitics, takes the rest.
set route_hold_margin 10
set route_slew_margin 20
# Hold repair at global route stops when its buffers reach this share of the instances. A bound
# on its passes did not end it (2,880 iterations against a bound of 1,500 passes).
set route_hold_buffer_percent 5

# routing
set clock_min_layer M4
set routing_adjustment 0.25

# fill
# Filler cells only, since decap cells added after routing can break spacing to the wires. The
# filler needs each threshold flavour, because a gap takes the implant of its neighbours.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
