# floorplan
set utilization 0.54
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.0
set channel_width 20.0
set back_to_back_gap 4.32
set east_band 8.64

# macros by role, west to east, with the orientation that faces each pair's pins
set macro_roles {
  T0 {u_tag0\.} MY
  T1 {u_tag1\.} R0
  D0 {u_data0\.} MY
  D1 {u_data1\.} R0
}

# clock: buffers on the trunk from the pin to the root of the register tree
set clock_trunk_buffers 0

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4
set supply_pin_layer M6
set top_supply_layer M6

# scan chains by clock and scan port index
set scan_chains {clk {0 1 2 3}}
set asynchronous_inputs {}

# pins, first match wins
set pin_sides {
  clk top
  input left
  output right
}

# placement
# no register is held in place during global placement
set east_registers {}
set placement_density 0.70
set hold_margin 6
