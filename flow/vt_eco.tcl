# the top's last setup misses, mended on the routed database by moving the cells of each
# failing path from LVT to SLVT. The two flavours share their layout but for the threshold
# implant, so wires and pins stay where they are and nothing is routed again.
source flow/lib.tcl

set build [file dirname $::env(DATABASE_OUT)]
set stage [file rootname [file tail $::env(DATABASE_OUT)]]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]
read_spef [file rootname $::env(DATABASE)].spef
read_sdc constraints/$level.func.sdc
set before [slack_lines func]

# hold in both modes, since a faster register also reaches the next one's scan input sooner
proc worst_hold {} {
  set worst {}
  foreach state {0 1} {
    set_scan_state $state
    foreach corner {slow fast} {
      lappend worst [sta::worst_slack_scene $corner min]
    }
  }
  set_scan_state 0
  return [tcl::mathfunc::min {*}$worst]
}
set hold_before [worst_hold]

# 5 ps over zero, because sign-off's setup read 0.1 ps below this flow's on run 16d; the
# constraints' unit is the ps
set setup_margin 5
set swapped 0
for {set round 0} {$round < 20} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  if {![llength $paths]} break
  set round_swaps 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} continue
      set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_SL]
      if {$twin eq "NULL"} continue
      replace_cell [$inst getName] ${stem}_ASAP7_75t_SL
      incr round_swaps
    }
  }
  incr swapped $round_swaps
  puts [format "round %d: %d paths within %.0f ps, %d cells made SLVT, setup wns %.1f ps" $round \
    [llength $paths] $setup_margin $round_swaps \
    [expr {[sta::worst_slack_scene slow max] * 1e12}]]
  if {!$round_swaps} break
}

# the faster cells shorten hold paths too; a stage that leaves hold worse than its own margin fails
set hold_after [worst_hold]
puts [format "hold, both modes and corners: %.1f ps before, %.1f ps after" [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
if {$hold_after < 0 || ($hold_after < $hold_before && $hold_after < $hold_margin * 1e-12)} {
  error [format "hold went from %.1f to %.1f ps" [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
}

write_db $::env(DATABASE_OUT)
file copy -force [file rootname $::env(DATABASE)].spef $build/$stage.spef
report_stage $stage [concat [list "before"] $before \
  [list "cells made SLVT: $swapped"] [slack_lines func]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/${stage}_paths.rpt
