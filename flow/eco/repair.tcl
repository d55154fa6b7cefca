source flow/lib.tcl

set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
set block [ord::get_db_block]

# the base bank's extracted parasitics; nets that the patch made have only their pins' load
# until they are routed
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE)_$corner.spef
}
set before [slack_lines func]

set statuses {}
set masters {}
foreach inst [$block getInsts] {
  dict set statuses $inst [$inst getPlacementStatus]
  dict set masters $inst [[$inst getMaster] getName]
}
set cells_before [llength [$block getInsts]]

# base buffers stay, so that no unchanged cell is removed; clock gates are held as in the base flow
repair_design_all
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# the patch's own nets have no wires in the base parasitics, which left the denied count's
# fanout to the macros' write data 104 ps short once routed, so setup is repaired again on
# placement estimates for every net, and hold on the base parasitics
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BASE)_$corner.spef
}
unset_dont_touch $clock_gates
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]

# new buffers and resized cells placed by moving only themselves
set resized 0
dict for {inst status} $statuses {
  if {[$inst getMaster] eq "NULL"} continue
  if {[[$inst getMaster] getName] ne [dict get $masters $inst]} {
    incr resized
  } elseif {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $statuses {
  if {$status eq "PLACED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

set after [slack_lines func]
report_stage 2_repair [concat [list "cells added by repair: [expr {[llength [$block getInsts]] - $cells_before}]" \
  "cells resized: $resized" \
  "before repair"] $before [list "after repair"] $after]

write_db $::env(DATABASE_OUT)
