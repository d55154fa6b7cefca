# repairs of the top's own: long nets buffered by length, and hold at the lookup captures

# Nets of the top cross the die in the columns, bands and channels, up to 420 um from driver to
# load. Left to slew and capacitance alone, the resizer drove such a net from one buffer: the
# dead mask into u_bank0 and u_bank2 (run 13) ran 420 um from a BUFx3 and reached the pins with
# 1,392 ps of slew and 465 ps of wire delay. Limit derived for the top's channels, on the
# platform's signal wire (32.3 ohm/um, 0.173 fF/um, between M4's and M6's): a BUFx4 at the slow
# corner (about 1 kohm) into L um has an Elmore delay of 1.0 * 0.173 L + 0.5 * 0.0323 * 0.173 L^2
# ps, and a 10-90% slew of about 2.2 times that plus the cell's own 20 ps. At L = 120 um that is
# 58 ps and about 150 ps, half the 320 ps limit, which leaves the routed detours and coupling
# their share; at 150 um it is already 207 ps.
set max_wire_length 120

proc repair_design_top {} {
  global max_wire_length
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# The lookup inputs' hold counts from the mean clock arrival at their capture registers with a
# minimum input delay of 0 ps, so a capture register clocked later than that mean needs as much
# delay in front of it. With ideal clocks at placement the tree's spread is unseen, so the
# lookup inputs are repaired here once with the spread of the routed top's lookup captures as
# margin: 59.9 ps at the slow corner in run 09 (scripts/port_clock.tcl), taken as 60 ps.
set lookup_hold_margin 60
set lookup_ports {lookup_valid_* lookup_addr_*}

proc repair_lookup_hold {} {
  global lookup_hold_margin lookup_ports hold_margin
  set ports [get_ports $lookup_ports]
  set_input_delay -clock clk -min [expr {-$lookup_hold_margin}] $ports
  repair_hold $hold_margin
  set_input_delay -clock clk -min 0 $ports
}
