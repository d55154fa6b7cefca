# port registers clocked far from the mean, moved onto a leaf of the tree on the routed database.
# Sign-off holds every register on a port path of clk within 5% of the period of the registers'
# mean clock arrival at every corner. A register that placement pulls away from every leaf (run
# 25: u_lookup_in.req_dead, the last register of a scan chain, beside its scan-out pin and 100 um
# from its net's driver) hangs on a long branch of the tree, which the post-route stage then
# gives a slew buffer: 84.2 ps after the mean at SS. Such a register is moved beside the register
# nearest to it on a leaf whose registers are clocked near the mean, and clocked from that leaf;
# a buffer that then drives nothing is removed, the drivers of the moved cell's nets are made
# strong enough for the longer wires, and the changed nets are routed again.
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

# the register is moved when it is further than the limit (5% of the period) from the mean; a
# leaf qualifies when its registers' mean is within half of the limit
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
set move_share 1.0
set leaf_share 0.5

# the latency of each register's clock pin at the slow corner, midway between early and late,
# as the SDC's port budgets measure it (Synopsys Design Constraints helper of sign-off)
proc latencies_at {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $pins]} { error "no propagated latency of clk" }
  set found {}
  dict for {pin corners} $pins {
    if {![dict exists $corners $corner]} continue
    dict set found [sta::sta_to_db_pin $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list $found [expr {[dict get $means $corner] * 1e12}]]
}

proc clk_path {path} {
  foreach end {startpoint_clock endpoint_clock} {
    set clock [get_property $path $end]
    if {$clock eq "" || [get_name $clock] ne "clk"} { return 0 }
  }
  return 1
}

# registers joined to a port of clk by a path without another register between
proc port_registers {} {
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set pins {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![clk_path $path]} continue
    lappend pins [get_property $path endpoint]
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    if {![clk_path $path]} continue
    lappend pins [get_property $path startpoint]
  }
  set registers {}
  foreach pin $pins {
    if {[get_property $pin is_port]} continue
    set inst [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $inst ref_name]]} continue
    dict set registers [sta::sta_to_db_inst $inst] 1
  }
  return [dict keys $registers]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return NULL
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

lassign [latencies_at slow] latency mean
set registers [port_registers]
set ranked {}
foreach inst $registers {
  set iterm [clock_iterm $inst]
  if {$iterm eq "NULL" || ![dict exists $latency $iterm]} continue
  lappend ranked [list [expr {[dict get $latency $iterm] - $mean}] $inst $iterm]
}
set ranked [lsort -real -decreasing -index 0 [lmap entry $ranked {lset entry 0 [expr {abs([lindex $entry 0])}]}]]
set lines [list [format "port registers of clk: %d, mean clock arrival at SS %.1f ps, limit %.1f ps" \
  [llength $ranked] $mean $limit]]
foreach entry [lrange $ranked 0 4] {
  lassign $entry off inst
  lappend lines [format "  %s: %.1f ps from the mean" [$inst getName] $off]
}

# the leaves of the tree: clock nets that drive registers only, with their registers' mean
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set sinks {}
  set total 0.0
  set plain 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    # a clock gate is a sink of a leaf too, but no register of the mean
    if {![$master isSequential] && ![string match ICG* [$master getName]]} { set plain 0; break }
    if {![dict exists $latency $iterm]} continue
    lappend sinks $iterm
    set total [expr {$total + [dict get $latency $iterm]}]
  }
  if {!$plain || [llength $sinks] < 2} continue
  dict set leaves $net [list [expr {$total / [llength $sinks]}] $sinks]
}

set moves {}
foreach entry $ranked {
  lassign $entry off inst iterm
  if {$off <= $move_share * $limit} break
  lassign [xy $iterm] x y
  set best {}
  dict for {net leaf} $leaves {
    lassign $leaf leaf_mean sinks
    if {abs($leaf_mean - $mean) > $leaf_share * $limit} continue
    foreach sink $sinks {
      if {[$sink getInst] eq $inst} continue
      lassign [xy $sink] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net $sink $leaf_mean] }
    }
  }
  if {$best eq ""} { error "[$inst getName]: no leaf clocked within [expr {$leaf_share * $limit}] ps of the mean" }
  lappend moves [list $inst $iterm {*}$best]
}

set states {}
foreach inst [$block getInsts] {
  dict set states $inst [$inst getPlacementStatus]
}
global_route -start_incremental

set changed_nets {}
set removed 0
foreach move $moves {
  lassign $move inst iterm distance net sink leaf_mean
  set old_net [$iterm getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  $iterm disconnect
  $iterm connect $net
  dict set changed_nets $net 1
  # a buffer left without a load goes, and the net that fed it is routed again
  if {![llength [lmap other [$old_net getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]]} {
    set master [[$old_driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      error "[$old_driver getName] ($master) is left without a load"
    }
    set feed [[$old_driver findITerm A] getNet]
    dict set changed_nets $feed 1
    # a destroyed cell's slot holds the table's free list, so nothing may write to it later
    dict unset states $old_driver
    odb::dbInst_destroy $old_driver
    odb::dbNet_destroy $old_net
    incr removed
  } else {
    dict set changed_nets $old_net 1
  }
  lassign [[$sink getInst] getLocation] sx sy
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  lappend lines [format "%s: moved %.1f um beside %s, clocked from %s (registers at %.1f ps)" \
    [$inst getName] $distance [[$sink getInst] getName] [$net getName] $leaf_mean]
}

# the moved registers' nets are longer now: on wires estimated from the placement, the driver of
# each such net is made stronger until its pins' slew is within 60% of the Liberty limit (320 ps),
# since routed wires come out longer than the estimate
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

proc net_slew {net} {
  set worst 0.0
  set sta_net [get_nets [$net getName]]
  if {[llength $sta_net] != 1} { error "no single timing net for [$net getName]" }
  foreach pin [get_pins -of_objects $sta_net] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} { set worst [expr {max($worst, $slew)}] }
  }
  return $worst
}

set moved [lmap move $moves {lindex $move 0}]
set slew_bound [expr {0.6 * 320.0}]
estimate_parasitics -placement
set resized {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    set old [[$driver_inst getMaster] getName]
    set candidates [stronger_masters $old]
    while {[net_slew $net] > $slew_bound} {
      if {![llength $candidates]} { error "[$net getName]: slew [format %.1f [net_slew $net]] ps with [[$driver_inst getMaster] getName]" }
      $driver_inst swapMaster [[ord::get_db] findMaster [lindex $candidates 0]]
      set candidates [lrange $candidates 1 end]
    }
    set new [[$driver_inst getMaster] getName]
    if {$new ne $old} {
      lappend lines [format "%s: driver %s from %s to %s, slew %.1f ps on estimated wires" \
        [$net getName] [$driver_inst getName] $old $new [net_slew $net]]
      dict set resized $driver_inst 1
    }
  }
}

# only the moved registers and the resized drivers are legalised, and the nets of their pins are
# routed again
set moved [lsort -unique [concat $moved [dict keys $resized]]]
foreach inst [dict keys $resized] { $inst setPlacementStatus PLACED }
dict for {inst status} $states {
  if {$status eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $states {
  if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set changed_nets $net 1
  }
}
foreach net [dict keys $changed_nets] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
lappend lines "registers moved: [llength $moves], drivers resized: [dict size $resized], buffers removed: $removed, nets routed again: [dict size $changed_nets]"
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
read_sdc constraints/$level.func.sdc

proc farthest {corner registers} {
  lassign [latencies_at $corner] latency mean
  set worst 0.0
  set worst_pin ""
  foreach inst $registers {
    set iterm [clock_iterm $inst]
    if {$iterm eq "NULL" || ![dict exists $latency $iterm]} continue
    set off [expr {abs([dict get $latency $iterm] - $mean)}]
    if {$off > $worst} { set worst $off; set worst_pin "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
  return [list $mean $worst $worst_pin]
}
set worst 0.0
foreach corner {slow fast} {
  lassign [farthest $corner $registers] corner_mean corner_worst worst_pin
  lappend lines [format "after routing, %s: mean %.1f ps, farthest port register %s at %.1f ps" \
    $corner $corner_mean $worst_pin $corner_worst]
  set worst [expr {max($worst, $corner_worst)}]
}
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
lappend lines "pins over the slew or capacitance limit after routing: $electrical"
report_stage $stage [concat [list "before"] $before $lines [slack_lines func]]
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/${stage}_hold.rpt
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/${stage}_paths.rpt
if {$electrical} { error "pins over the slew or capacitance limit after routing: $electrical" }
if {$worst > $move_share * $limit} { error "a port register is still [format %.1f $worst] ps from the mean" }
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene $corner $side] < 0} { error "negative $side slack at $corner after the move" }
  }
}
