source flow/lib.tcl
set mode $::env(MODE)

load_stage $build/6_place.odb $mode
estimate_parasitics -placement


set block [ord::get_db_block]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}

report_stage 6_place_$mode [concat [slack_lines $mode] [list \
  "utilization [format %.2f [expr {100 * [core_utilization]}]] %" \
  "cells $cells, slvt [format %.1f [expr {100.0 * $slvt / $cells}]] %"] [channel_report]]

report_checks -path_delay max -group_path_count 20 -format end > $build/6_place_${mode}_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/6_place_${mode}_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/6_place_${mode}_hold.rpt
check_setup -verbose > $build/6_place_${mode}_check.rpt

if {$mode eq "func"} {
  # supply straps are hidden so that the cells show, and nothing else is on these layers yet
  foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -width 1600 $build/6_place.png
}
