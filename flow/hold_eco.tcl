# the last hold stage of a level, on its routed database: the top's after its post-route
# stage, the ECO bank's after its incremental route
source flow/lib.tcl
# the retry on a pin without access point (DRT-1231) was written for the top and serves any level
source flow/btb_top/route_retry.tcl

set build [file dirname $::env(DATABASE_OUT)]
set stage [file rootname [file tail $::env(DATABASE_OUT)]]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]
read_spef [file rootname $::env(DATABASE)].spef
read_sdc constraints/$level.func.sdc
set before [slack_lines func]

set states {}
foreach inst [$block getInsts] {
  dict set states $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# at the top, routing the post-route repair moves clock and data arrivals by a few ps (run 15: two scan
# inputs 1.6 and 0.1 ps short at FF), so every endpoint of either mode still within 2 ps of a
# hold miss gets a buffer in front of its pin. A miss larger than one buffer's delay (run 25: a
# clock slew buffer of the post-route stage left a walker register 18.3 ps short) gets another in
# front of the pin in each round, until the timer, without wires on the new nets, shows the margin.
set mended 0
set endpoints {}
foreach state {0 1} {
  set_scan_state $state
  for {set round 0} {$round < 6} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 2.0]
    if {![llength $paths]} break
    foreach path $paths {
      set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $load] \
        -buffer_name holdfix_$mended -net_name net_holdfix_$mended
      puts [format "%s: hold %.1f ps with scan_en %d, buffer in front" $load [get_property $path slack] $state]
      dict set endpoints $load 1
      incr mended
    }
  }
}
set_scan_state 0
puts "hold buffers: $mended, at [dict size $endpoints] endpoints"

# only the new buffers move, and the nets of their pins are routed again
set locked {}
dict for {inst state} $states {
  if {[lindex $state 0] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# insert_buffer keeps the wire of the net that it cuts and makes the buffer's new net without
# one, so every signal net of a new cell counts, whether or not it has a wire to remove here
set changed_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $states $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set changed_nets $net 1
  }
}
set rerouted [dict size $changed_nets]
set unwired 0
foreach net [dict keys $changed_nets] {
  if {[$net getWire] eq "NULL"} {
    incr unwired
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: $rerouted ($unwired of them without a wire after the edits)"
global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt
if {$mended} {
  detailed_route -output_drc $build/${stage}_drc.rpt -verbose 1
}
check_antennas -report_file $build/${stage}_antennas.rpt

# the database is written before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$stage.spef
read_spef $build/$stage.spef
read_sdc constraints/$level.func.sdc
report_stage $stage [concat [list "before"] $before \
  [list "hold buffers: $mended, at [dict size $endpoints] endpoints, nets routed again: $rerouted"] [slack_lines func]]
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/${stage}_hold.rpt
