# floorplan
set utilization 0.52
set aspect_ratio 2.0
set core_margin 2.16
set macro_halo 2.0
set channel_width 10.8

# banks as a 2 by 2 block, the north row mirrored so that every clock pin faces the middle
# channel, and the indirect table's macros at the east edge with their pins facing west
set macro_roles {
  bank0 {^u_bank0$} R0
  bank1 {^u_bank1$} R0
  bank2 {^u_bank2$} MX
  bank3 {^u_bank3$} MX
  I0 {u_ind0\.} R0
  I1 {u_ind1\.} R0
}

# clock: buffers on the trunk from the pin to the root of the register tree
set clock_trunk_buffers 4

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set supply_pin_layer M9
set top_supply_layer M9

# top scan chains by clock and scan port index, since chains 0 to 15 are the banks' own
set scan_chains {clk {16 17 18} cfg_clk {19}}
set asynchronous_inputs {rst_n cfg_rst_n}

# pins, first match wins
set pin_sides {
  {clk rst_n upd_* ctx_*} bottom
  lookup_* left
  pred_* right
  {cfg_* scan_* test_mode} top
}

# placement
# the lookup pipeline's edge-4 registers meet the banks' late responses in the merge and the
# indirect table's address, so they are held east of the bank block during global placement
set east_registers {u_lookup_in.slot_*}

# the floorplan's bands for the top's own logic, as placement regions: left free, the
# timing-driven placer drew the update input and the configuration registers towards the
# indirect table in the east column. The west column is left free, because holding the
# context table, walker control and lookup captures there crowded every eastward net into
# the mouth of the middle channel (run 12).
set placement_regions {
  south {u_update_in.*}
  north {u_cfg_port.* u_regs.*}
}

set placement_density 0.70
set hold_margin 6
