source flow/lib.tcl

set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    string cat [$inst getName]/[[$iterm getMTerm] getName] @ [[$inst getMaster] getName] @ [$inst getLocation]
  }]
}

# wires of nets whose pins changed, moved or were resized since the base
set base_pins {}
set file [open $::env(BASE_NETS)]
while {[gets $file line] >= 0} {
  dict set base_pins [lindex $line 0] [lindex $line 1]
}
close $file

global_route -start_incremental
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $base_pins $name] && [dict get $base_pins $name] eq [net_pins $net]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }

  # the global router guides only nets made inside its incremental window, and the patch made or
  # changed these in earlier sessions, so each is rebuilt here under its own name
  set fresh [odb::dbNet_create $block ${name}_eco_route]
  $fresh setSigType [$net getSigType]
  if {[$net getNonDefaultRule] ne "NULL"} { $fresh setNonDefaultRule [$net getNonDefaultRule] }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  $fresh rename $name
  lappend rerouted $name
}
puts "nets routed again: [llength $rerouted]"
global_route -end_incremental -congestion_report_file $build/3_route_congestion.rpt
detailed_route -output_drc $build/3_route_drc.rpt -verbose 1

# rerouted nets can break antenna rules again, so repair and route until clean
for {set round 0} {$round < 3} {incr round} {
  set violations [check_antennas -report_file $build/3_route_antennas_$round.rpt]
  if {$violations == 0} break
  repair_antennas -iterations 5
  detailed_route -output_drc $build/3_route_drc_$round.rpt -verbose 1
}

set file [open $build/3_route_nets.txt w]
foreach name $rerouted { puts $file $name }
close $file

# the database is written before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/3_route.spef
read_spef $build/3_route.spef
report_stage 3_route [concat [list "nets routed again: [llength $rerouted]"] [slack_lines func]]
