source flow/lib.tcl
source flow/scan_chains.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]

# clock nets to registers whose driver stands far from them, where the tree builder's branch
# buffers drive a scattered gated group directly. Each gets a buffer at its registers' centre,
# because the wire alone gave up to 93 ps of clock slew at the typical corner.
set far_distance 10.0
set far_nets {}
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
  if {$distance > $far_distance} {
    lappend far_nets [list $net $sinks $center_x $center_y $distance]
  }
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins $net [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
  return $pins
}

proc place_new_cells {statuses} {
  dict for {inst status} $statuses {
    if {$status eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
  detailed_placement
  dict for {inst status} $statuses {
    if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
  }
}

proc reroute_changed {pins_before} {
  set rerouted 0
  dict for {net pins} [net_pins] {
    if {[dict exists $pins_before $net] && [dict get $pins_before $net] eq $pins} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "nets routed again: $rerouted"
}

proc cell_statuses {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
  }
  return $statuses
}

# the tree stage gives such nets a leaf buffer already, so this stage buffers only what
# routing leaves; with none left, the routed database passes on unchanged
if {[llength $far_nets]} {
  # buffers, placed by moving only themselves
  set statuses {}
  foreach inst [$block getInsts] {
    dict set statuses $inst [$inst getPlacementStatus]
  }
  set pins_before [net_pins]
  global_route -start_incremental
  set index 0
  foreach entry $far_nets {
    lassign $entry net sinks center_x center_y distance
    set pins [lmap iterm $sinks {string cat [[$iterm getInst] getName]/CLK}]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$net getName] -load_pins $pins \
      -location [list $center_x $center_y] -buffer_name clkeco_$index -net_name clknet_eco_$index
    puts [format "%s: buffer for %d registers %.1f um from the driver" [$net getName] [llength $sinks] $distance]
    incr index
  }
  place_new_cells $statuses

  # the buffered registers are clocked later, so hold into them is mended before routing. A
  # first trial with 12 ps of margin on placement parasitics left one endpoint at -2 ps once
  # routed, so the margin here is 22 ps.
  estimate_parasitics -placement
  set statuses [cell_statuses]
  repair_hold [expr {$hold_margin + 16}]
  place_new_cells $statuses
  reroute_changed $pins_before
  global_route -end_incremental -congestion_report_file $build/9_clock_eco_congestion.rpt
  detailed_route -output_drc $build/9_clock_eco_drc.rpt -verbose 1
}

# the database is written before extraction, which drops the router's patches
write_db $::env(DATABASE_OUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_clock_eco.spef
read_spef $build/9_clock_eco.spef
report_stage 9_clock_eco [concat [list "clock nets buffered at their registers: [llength $far_nets]"] \
  [slack_lines func]]
