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
set m7_period 19.2
set m7_reserved 6.4

# power grid
# one VDD and one VSS strap per period on M9, with the M7 reservation between the pairs
set strap_width 1.2
set strap_spacing 3.2
set stack_columns 4
set m8_pitch 19.44
set m8_width 0.08

# scan
set core_chains 15
set fabric_chains 1

# placement
set place_density 0.62
