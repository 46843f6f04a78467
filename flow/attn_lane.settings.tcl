# Lane settings

# Floorplan
set utilization 0.58
set aspect 1.25
set core_margin 1.08
set pin_exclusions {-exclude left:* -exclude right:* -exclude top:*}
set pin_layers {M4 M5}

# Routing and grid
set min_layer M2
set max_layer M6
set clock_min_layer M4
set supply_pin_layer M6

# Scan chains: clock port, count, first scan port, order
set scan_plan {
  {clk 7 0 south}
}
set asynchronous_ports {}

# Placement
set place_density 0.68
set tap_distance 25

# Clock tree and repair with it
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_options {-balance_levels}
set hold_margin 8
set hold_buffer_percent 30

# Global routing: the share of each layer's tracks held back
set routing_adjustment 0.25
set routing_adjustment_m2 0.30
