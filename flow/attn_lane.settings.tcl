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
set supply_pin_layer M6

# Scan chains: clock port, count, first scan port, order
set scan_plan {
  {clk 7 0 south}
}
set asynchronous_ports {}

# Placement
set place_density 0.68
set tap_distance 25
