source flow/lib.tcl
source flow/scan_chains.tcl
source flow/btb_top/route_retry.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]

# the port delays count from the register at the mean clock arrival, which the constraints
# pick when they are read, so they are read again once the routed parasitics are in
read_spef [file rootname $::env(DATABASE)].spef
read_sdc constraints/btb_top.func.sdc

proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $pins
}

set states [cell_states]
set pins_before [net_pins]
global_route -start_incremental

# registers whose clock pin is over the 60 ps slew target on the routed parasitics get a
# BUFx8 leaf beside them, shared by the net's registers within 20 um. The slow corner's
# slew is read, which bounds the typical one that the target is set at.
set slew_limit 60.0
set group_distance 20000
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  dict set clock_pins [get_full_name $pin] $pin
}
set slow_sinks {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || ![is_flop $inst]} continue
  set name [string map {\\ ""} [$inst getName]]/CLK
  if {![dict exists $clock_pins $name]} continue
  set slew [get_property [dict get $clock_pins $name] slew_max]
  if {$slew <= $slew_limit} continue
  puts [format "%s: clock slew %.1f ps" $name $slew]
  dict lappend slow_sinks [$iterm getNet] $iterm
}

set slew_count 0
dict for {net slow} $slow_sinks {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} { lappend sinks $iterm }
  }
  while {[llength $slow]} {
    lassign [[lindex $slow 0] getAvgXY] found seed_x seed_y
    set group {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $group_distance} { lappend group $iterm }
    }
    set sinks [lmap iterm $sinks {if {$iterm in $group} continue; set iterm}]
    set slow [lmap iterm $slow {if {$iterm in $group} continue; set iterm}]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set center_x [expr {$sum_x / [llength $group] / 1000.0}]
    set center_y [expr {$sum_y / [llength $group] / 1000.0}]
    set pins [lmap iterm $group {string cat [[$iterm getInst] getName]/CLK}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $pins \
      -location [list $center_x $center_y] -buffer_name clkslew_$slew_count -net_name clknet_slew_$slew_count
    puts [format "%s: slew buffer for %d registers" [$net getName] [llength $group]]
    incr slew_count
  }
}
puts "clock pins over the slew target: [llength [concat {*}[dict values $slow_sinks]]], buffers: $slew_count"

# clock nets whose driver stands far from its registers, as at the tree stage
set far_distance 10.0
set far_count 0
foreach net [$block getNets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]]} {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 4} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $sinks] / 1000.0}]
  set center_y [expr {$sum_y / [llength $sinks] / 1000.0}]
  lassign [$driver getAvgXY] found x y
  set distance [expr {abs($x / 1000.0 - $center_x) + abs($y / 1000.0 - $center_y)}]
  if {$distance <= $far_distance} continue
  set pins [lmap iterm $sinks {string cat [[$iterm getInst] getName]/CLK}]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $pins \
    -location [list $center_x $center_y] -buffer_name clkeco_$far_count -net_name clknet_eco_$far_count
  puts [format "%s: buffer for %d registers %.1f um from the driver" [$net getName] [llength $sinks] $distance]
  incr far_count
}
puts "clock nets buffered at their registers: $far_count"

# setup, then hold, on the routed parasitics; new and changed nets are estimated
report_stage 9_clock_eco_before_repair [slack_lines func]
repair_setup
repair_hold [expr {$hold_margin + 4}]

# hold repair can leave a few endpoints short (run 15: one scan input 0.4 ps at FF in sign-off),
# so each endpoint still within 2 ps of a miss gets a buffer in front of its pin. Func and
# shift are timed by their own case analysis.
set mended 0
foreach state {0 1} {
  set_scan_state $state
  foreach path [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 2.0] {
    set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set load [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$iterm getNet] getName] -load_pins [list $load] \
      -buffer_name holdeco_$mended -net_name net_holdeco_$mended
    puts [format "%s: hold %.1f ps with scan_en %d, buffer in front" $load [get_property $path slack] $state]
    incr mended
  }
}
set_scan_state 0
puts "endpoints given a buffer after hold repair: $mended"

# only new and resized cells move, and every net of a moved cell or with new pins is routed again
set locked {}
dict for {inst state} $states {
  if {[lindex $state 0] eq "PLACED" && [[$inst getMaster] getName] eq [lindex $state 2]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set changed_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $states $inst]} {
    lassign [dict get $states $inst] status location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set changed_nets [$iterm getNet] 1 }
  }
}
dict for {net pins} [net_pins] {
  if {![dict exists $pins_before $net] || [dict get $pins_before $net] ne $pins} { dict set changed_nets $net 1 }
}
set rerouted 0
foreach net [dict keys $changed_nets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "cells new, moved or resized: $moved, nets routed again: $rerouted"
global_route -end_incremental -congestion_report_file $build/9_clock_eco_congestion.rpt
detailed_route -output_drc $build/9_clock_eco_drc.rpt -verbose 1
check_antennas -report_file $build/9_clock_eco_antennas.rpt

# the database is written before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_clock_eco.spef
read_spef $build/9_clock_eco.spef
read_sdc constraints/btb_top.func.sdc
report_stage 9_clock_eco [concat [list "clock nets buffered at their registers: $far_count" \
  "clock slew buffers: $slew_count" "endpoints given a buffer after hold repair: $mended" \
  "cells new, moved or resized: $moved, nets routed again: $rerouted"] [slack_lines func]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/9_clock_eco_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/9_clock_eco_hold.rpt
