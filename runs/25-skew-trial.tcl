# trial of run 25, not in the flow: run by hand on the top's post-route database
# the post-route stage puts a slew buffer beside a register whose clock pin hangs on a long
# branch of the tree. Beside the register the buffer receives the branch's slow edge and adds its
# own delay to it (run 25: u_lookup_in.req_dead, 100 um from its net's driver, clocked 84.2 ps
# after the port registers' mean, against 58.8 ps). Such a buffer is moved beside the driver,
# so that it drives the long wire with a fast edge.
source flow/lib.tcl
source flow/scan_chains.tcl
source flow/btb_top/route_retry.tcl

set build [file dirname $::env(DATABASE_OUT)]
set stage [file rootname [file tail $::env(DATABASE_OUT)]]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]
read_spef [file rootname $::env(DATABASE)].spef
read_sdc constraints/btb_top.func.sdc
set before [slack_lines func]

proc register_clocks {net_names} {
  set lines {}
  foreach name $net_names {
    foreach pin [get_pins -of_objects [get_nets $name] -filter "direction == input"] {
      lappend lines [format "%s: clock arrival %.1f ps, slew %.1f ps at SS" [get_full_name $pin] \
        [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
    }
  }
  return $lines
}

# slew buffers of the post-route stage far from the driver of their input net
set far_distance 40.0
set moves {}
foreach inst [$block getInsts] {
  if {![string match clkslew_* [$inst getName]]} continue
  set input_net [[$inst findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [[$inst findITerm A] getAvgXY] found x y
  set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / 1000.0}]
  if {$distance <= $far_distance} continue
  lappend moves [list $inst $input_net $driver $distance]
}
set output_nets [lmap move $moves {[[[lindex $move 0] findITerm Y] getNet] getName}]
set clocks_before [register_clocks $output_nets]

set states {}
foreach inst [$block getInsts] {
  dict set states $inst [$inst getPlacementStatus]
}
global_route -start_incremental

foreach move $moves {
  lassign $move inst input_net driver distance
  set driver_inst [$driver getInst]
  lassign [$driver_inst getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "%s: %.1f um from %s, moved beside it" [$inst getName] $distance [$driver_inst getName]]
}

# only the moved buffers are legalised, and the nets of their pins are routed again
dict for {inst status} $states {
  if {$status eq "PLACED" && [lsearch -exact [lmap move $moves {lindex $move 0}] $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $states {
  if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set rerouted 0
foreach move $moves {
  foreach iterm [[lindex $move 0] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt
if {[llength $moves]} {
  detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $build/${stage}_antennas.rpt

# the database is written before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
read_sdc constraints/btb_top.func.sdc
report_stage $stage [concat [list "before"] $before $clocks_before \
  [list "slew buffers moved: [llength $moves], nets routed again: $rerouted"] \
  [register_clocks $output_nets] [slack_lines func]]
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/${stage}_paths.rpt
