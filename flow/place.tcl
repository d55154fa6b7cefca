source flow/lib.tcl

load_stage $build/5_global_place.odb func
estimate_parasitics -placement

# an output port whose net also loads logic inside the level (rsp_hit in the bank) gets a buffer
# at the pin that drives the port alone. Without it the timing view drives the next level from
# the inside driver without the inside wire and loads, which made paths out of the bank 24 to
# 27 ps optimistic against flat timing (Design plan, Bank timing views).
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  set inside 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr inside }
  }
  if {$inside == 0} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  set name [$bterm getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins [get_ports $name] \
    -location [list $x $y] -buffer_name port_buf_$name -net_name ${name}_inside
  puts "$name: buffer at the pin, $inside loads inside"
  incr port_buffers
}
puts "output ports given a buffer of their own: $port_buffers"
buffer_test_mode
estimate_parasitics -placement

# slew, capacitance and fanout, then legal rows
repair_design_all
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_setup
detailed_placement
estimate_parasitics -placement

# hold at the fast corner, shift paths included, with margin for flat timing across the
# hierarchy
repair_hold $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_place.odb
