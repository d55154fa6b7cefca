# the last slew misses of a level, on its routed database: the placement stage repairs slew on
# estimated wires, and a long routed net can still exceed the Liberty limit (run 25: one net of
# the bank, 25 fF on an AND3x1, 328 ps against 320 ps), so the driver of each such net is made
# stronger in place
source flow/lib.tcl
source flow/btb_top/route_retry.tcl

set build [file dirname $::env(DATABASE_OUT)]
set stage [file rootname [file tail $::env(DATABASE_OUT)]]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]
read_spef [file rootname $::env(DATABASE)].spef
read_sdc constraints/$level.func.sdc
set before [slack_lines func]

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "slew report lists [llength $pins] pins, the timer counts [sta::max_slew_violation_count]"
  }
  return $pins
}

# stronger cells of the same function and threshold, weakest first
proc stronger_masters {master} {
  if {![regexp {^(.*x)([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$} $master -> stem drive suffix vt]} {
    error "no drive strength in $master"
  }
  set found {}
  foreach cell [get_lib_cells */${stem}*${vt}] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $stem](\[0-9\]+)f?${vt}\$" $name -> other] && $other > $drive} {
      lappend found [list $other $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

set states {}
foreach inst [$block getInsts] {
  dict set states $inst [list [$inst getPlacementStatus] [$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

set violators [slew_violators]
puts "pins over the slew limit: [llength $violators]"
set resized {}
foreach pin $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "$pin: no single driver on [get_name $net]" }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[dict exists $resized $inst]} continue
  set old [[$inst getMaster] getName]
  foreach name [stronger_masters $old] {
    $inst swapMaster [[ord::get_db] findMaster $name]
    if {[lsearch -exact [slew_violators] $pin] < 0} break
  }
  set new [[$inst getMaster] getName]
  if {$new eq $old} { error "$pin: no stronger cell than $old" }
  puts "$pin: driver [$inst getName] from $old to $new"
  dict set resized $inst $old
}
set left [slew_violators]
if {[llength $left]} { error "pins still over the slew limit: $left" }

# the resized cells are legalised with every other cell locked, and the nets of every cell
# that moved or changed are routed again
set locked {}
dict for {inst state} $states {
  if {[lindex $state 0] eq "PLACED" && ![dict exists $resized $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_nets {}
dict for {inst state} $states {
  if {[$inst getLocation] eq [lindex $state 1] && [[$inst getMaster] getName] eq [lindex $state 2]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set changed_nets $net 1
  }
}
foreach net [dict keys $changed_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "cells resized: [dict size $resized], nets routed again: [dict size $changed_nets]"
global_route -end_incremental -congestion_report_file $build/${stage}_congestion.rpt
if {[dict size $resized]} {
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
set after [slew_violators]
report_stage $stage [concat [list "before"] $before \
  [list "cells resized: [dict size $resized], pins over the slew limit after routing: [llength $after]"] \
  [slack_lines func]]
if {[llength $after]} { error "pins over the slew limit after routing: $after" }
