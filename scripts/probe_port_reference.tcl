# Probe: which register the constraints' port reference (at_mean_arrival, from the sign-off's
# sdc.tcl) picks when a routed stage reads its SDC before its parasitics, against the one it picks
# when the SDC is read again after them, as sign-off does. Prints the mean clock arrival and the
# chosen register's arrival at SS and FF in each case.
# LEVEL, DATABASE (a clock-tree or later stage), PARA: spef (the database's own SPEF beside it)
# global_route (estimated from the global route's guides in the database) or placement.
source flow/lib.tcl
set ::clock_tree_built 1
load_stage $::env(DATABASE) func

proc chosen_pin {} {
  set keys [array names ::clock_arrival::chosen clk,*]
  if {[llength $keys] != 1} { error "expected one reference register for clk, found [llength $keys]" }
  return $::clock_arrival::chosen([lindex $keys 0])
}
proc arrival {pin} {
  # arrivals are kept only once timing is brought up to date
  sta::worst_slack_cmd max
  set d [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [format "SS %.1f ps, FF %.1f ps" [expr {[dict get $d clk slow] * 1e12}] [expr {[dict get $d clk fast] * 1e12}]]
}
proc means {} {
  return [format "SS %.1f ps, FF %.1f ps" [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]
}

set stale [chosen_pin]
puts "read before the parasitics: mean [means]; reference [sta::get_full_name $stale] at [arrival $stale]"
switch $::env(PARA) {
  spef { read_spef [file rootname $::env(DATABASE)].spef }
  global_route { estimate_parasitics -global_routing }
  placement { estimate_parasitics -placement }
  default { error "PARA is spef, global_route or placement" }
}
puts "parasitics in, same reference: mean [means]; reference [sta::get_full_name $stale] at [arrival $stale]"
array unset ::clock_arrival::chosen
read_sdc constraints/$level.func.sdc
set fresh [chosen_pin]
puts "read again after the parasitics: reference [sta::get_full_name $fresh] at [arrival $fresh]"
