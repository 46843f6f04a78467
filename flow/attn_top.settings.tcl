# Top settings

# Floorplan
set utilization 0.53
set max_aspect 1.3
set lane_channel 5.0
set pin_channel 10.0
set die_margin 2.16
set macro_pair_channel 20.0
# The tier channel and the leaf bands carry the spine's east-west wires
# on M2 and M4 past the SRAMs, which block those layers. At 20 um and
# 16 um the first repair round's route left 2,440 markers, 970 of them in
# the tier channel and 800 in the two bands, mostly shorts between long
# east-west nets along one track (density-trial-3), where the route before
# the repair was clean.
set tier_channel 28.0
set leaf_band 20.0
set staging_offset 20.0
set macro_halo 1.0
set lane_halo 1.0
set pin_layers {M4 M5}

# Routing and grid
set min_layer M2
set max_layer M7
set supply_pin_layer M9

# Route clock nets from M5. From M4, the west half of the lanes' root net
# took M2 and M4 through the channel between the SRAM tiers on a clean
# clone's route (107 ps against the east half's 65 ps). On M5 to M7 the
# lanes' clock pins came 27.5 ps apart instead of 52.1 ps, and the route
# was clean (clock-layer-trial-1).
set clock_min_layer M5

# Scan chains: clock port, count, first scan port, order
set scan_plan {
  {clk 7 56 west_east}
  {cfg_clk 1 63 west_east}
}
set asynchronous_ports {rst_n cfg_rst_n}

# Placement
# The value feeder's registers gather where the tier channel meets the
# pair channels, at the placer's target density. At 0.62 that spot held
# cells over 60% of its area after the tree, and the repair rounds' routes
# left hundreds of M2 shorts there (clean-1 to clean-3). The top's region
# is about a quarter full, so a lower target spreads that hub at little
# cost in wire.
set place_density 0.50
set tap_distance 25

# Clock tree and repair with it
set clock_buffers {BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# The tree gets no non-default rules. With them, global routing dropped the
# rules one clock net at a time and restarted its extra iterations for each.
set clock_tree_options {-sink_clustering_size 12 -sink_clustering_max_diameter 30 -apply_ndr none}
set hold_margin 8
set hold_buffer_percent 60
set sram_leaf_reach 40
set sram_clock_buffer BUFx8_ASAP7_75t_L

# Delay that an SRAM's clock buffer adds at SS, in ps, which the choice of
# its net makes up for. Buffered on its old leaf, the row stage's low SRAM
# came 9.3 ps later on the tree stage's estimate.
set sram_buffer_delay 10

# Estimated clock pin slew at SS over which a flop gets a local buffer, in
# ps. Each of the 22 flop clock pins over the 60 ps limit at TT after
# routing read 72 ps or more at SS on the tree stage's estimate
# (signoff-top-13 and its tree stage). The SRAM clock buffers mend 19 of
# them, and the limit then takes only the row stage registers that sit
# 100 um from their leaf buffer. At 50 ps the key feeder's branch registers
# got local buffers too, and the first repair round did not route
# (trial-11).
set clock_sink_slew 65
set lane_branch_buffer BUFx16f_ASAP7_75t_L
set lane_pin_buffer BUFx24_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L

# Radius of the groups of flops that share a leaf delay buffer, in um
set clock_delay_radius 8
set clock_leaf_rounds 6

# Flat skew that the balancing aims at, below the specification's 100 ps to
# leave room for the routed wires. Routed, the top's first leaves came 18 ps
# earlier than the placement estimate and the lanes' last registers later,
# which turned a goal of 80 ps into 133 ps flat (top-route-12).
set clock_skew_goal 50

# Global routing: the share of each layer's tracks held back. Hold repair
# on the global routes ran for over 25 minutes without a pass at the top, so
# the top repairs hold on its extracted wires after detailed routing.
set hold_after_routing 1
set routing_adjustment 0.25
set routing_adjustment_m2 0.30
set groute_repair_rounds 2
