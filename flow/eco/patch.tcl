source flow/lib.tcl
source flow/scan_chains.tcl

set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set db [ord::get_db]
set block [ord::get_db_block]
remove_fillers

# each routed net with its pins as placed, so that the route step destroys only the wires of nets that change
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    set inst [$iterm getInst]
    string cat [$inst getName]/[[$iterm getMTerm] getName] @ [[$inst getMaster] getName] @ [$inst getLocation]
  }]
}
set file [open $build/base_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  puts $file [list [$net getName] [net_pins $net]]
}
close $file

# the patch names objects as the netlist writes them; odb escapes the brackets of bit-blasted names
proc find_object {kind name} {
  set block [ord::get_db_block]
  set found [$block find$kind $name]
  if {$found eq "NULL"} {
    set found [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  if {$found eq "NULL"} { error "no [string tolower $kind] $name" }
  return $found
}

proc make_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc add_flop {master name output} {
  set block [ord::get_db_block]
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster $master] [string map {[ \\[ ] \\]} $name]]
  [$flop findITerm QN] connect [find_object Net $output]
  [$flop findITerm SE] connect [[$block findBTerm scan_en] getNet]
  lappend ::new_flops $flop
}

proc add_cell {master name pins} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [find_object Net $net]
  }
  lappend ::new_cells $inst
}

proc move_pin {name pin net} {
  set inst [find_object Inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm [string map {[ \\[ ] \\]} $pin]]
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} { lappend ::loosened [$old getName] }
  $iterm disconnect
  $iterm connect [find_object Net $net]
}

# patch from the two netlists
set new_flops {}
set new_cells {}
set loosened {}
source $::env(PATCH)
puts "flops added: [llength $new_flops], gates added: [llength $new_cells]"

# gates that the patch left without loads, and those before them that only they read
set swept {}
set nets [lsort -unique $loosened]
while {[llength $nets]} {
  set next {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_flop $inst] || [string match ICG* [$master getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [[$iterm getNet] getName] }
      }
      lappend swept "[$inst getName] [$master getName]"
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
  set nets [lsort -unique $next]
}
puts "gates swept: [llength $swept]"

set statuses {}
foreach inst [$block getInsts] {
  if {[lsearch -exact [concat $new_flops $new_cells] $inst] < 0} {
    dict set statuses $inst [$inst getPlacementStatus]
  }
}

# new cells at the centre of the cells they connect to
proc connected_centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      lassign [$neighbour getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# cells placed in order so that cells fed only by other new cells find them placed
set pending [concat $new_flops $new_cells]
for {set round 0} {$round < 10 && [llength $pending]} {incr round} {
  set left {}
  foreach inst $pending {
    set centre [connected_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $pending]} break
  set pending $left
}

# cells among new cells alone, such as the count's flops and their adders, go to the centre of the placed ones
set placed [lmap inst [concat $new_flops $new_cells] {expr {[$inst isPlaced] ? $inst : [continue]}}]
foreach inst $pending {
  set sum_x 0
  set sum_y 0
  foreach other $placed {
    lassign [$other getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $inst setLocation [expr {$sum_x / [llength $placed]}] [expr {$sum_y / [llength $placed]}]
  $inst setPlacementStatus PLACED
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
place_new_cells $statuses

# each new flop on the nearest leaf of the ungated tree: a net of clock buffers that clocks flops
proc ungated {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq "clk"}] }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set flops [lmap iterm [$net getITerms] {
    expr {[[$iterm getMTerm] getName] eq "CLK" && [is_flop [$iterm getInst]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $flops] && [ungated $net]} {
    lappend leaves [list $net $flops]
  }
}

foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach entry $leaves {
    lassign $entry net flops
    foreach other $flops {
      lassign [$other getLocation] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
    }
  }
  lassign $best net distance
  [$flop findITerm CLK] connect $net
  puts [format "%s: clock from %s, nearest flop on it %.1f um away" [$flop getName] [$net getName] [expr {$distance / 1000.0}]]
}

# each new flop joins the chain after the nearest scan flop, behind any hold buffers of its shift path
proc scan_successor {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {($name eq "SI" && [is_flop $inst]) || [string match scan_out_buffer_* [$inst getName]]} { return $iterm }
        if {$name eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next_nets [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next_nets
  }
  return ""
}

set chained [lmap inst [$block getInsts] {expr {[is_flop $inst] && [lsearch -exact $new_flops $inst] < 0 ? $inst : [continue]}}]
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  set best ""
  foreach other $chained {
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
  }
  set previous [lindex $best 0]
  set next [scan_successor $previous]
  if {$next eq ""} { error "[$previous getName] has no scan successor" }
  [$flop findITerm SI] connect [$next getNet]
  $next disconnect
  $next connect [[$flop findITerm QN] getNet]
  puts "[$flop getName]: scan after [$previous getName]"
  lappend chained $flop
}

global_connect
check_placement -verbose

set file [open $build/1_patch.rpt w]
puts $file "flops added: [llength $new_flops]"
puts $file "gates added: [llength $new_cells]"
puts $file "gates swept: [llength $swept]"
foreach line $swept { puts $file "  swept $line" }
close $file

write_db $::env(DATABASE_OUT)
