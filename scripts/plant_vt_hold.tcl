# A bad input for the top's SLVT stage (flow/vt_eco.tcl): on the stage's own input database, one
# short register-to-register path is given a path delay limit that it misses by 2 ps at SS and a
# minimum delay that leaves it 1 ps of hold at its worst corner. The stage must then make the
# path's cells SLVT, which shortens it below its minimum, and must stop on its hold guard.
# Writes the two constraints to SDC_OUT, to be appended to the top's functional constraints.
source flow/lib.tcl

set ::clock_tree_built 1
load_stage $::env(DATABASE) func
read_spef [file rootname $::env(DATABASE)].spef
# read again once the parasitics are in, as the stage does, since the input delays' reference
# register is chosen from the clock arrivals
read_sdc constraints/$level.func.sdc

proc lvt_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set iterm [sta::sta_to_db_pin [get_property $point pin]]
    if {$iterm eq "NULL" || ![$iterm isOutputSignal]} continue
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> stem]} continue
    if {[[ord::get_db] findMaster ${stem}_ASAP7_75t_SL] eq "NULL"} continue
    lappend cells [[$iterm getInst] getName]
  }
  return $cells
}

proc slack_between {from to kind} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1]
  if {![llength $paths]} { error "no $kind path from [get_full_name $from] to [get_full_name $to]" }
  return [get_property [lindex $paths 0] slack]
}

# among the 5,000 shortest paths at FF, the register-to-register one with the most LVT cells
set chosen {}
set most 1
set seen 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
  incr seen
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  # a register's path starts at its output pin
  if {![regexp {/QN?$} [get_full_name $start]] || ![string match */D [get_full_name $end]]} continue
  set count [llength [lvt_cells $path]]
  if {$count > $most} { set chosen $path; set most $count }
}
if {$chosen eq ""} { error "no register-to-register hold path with two LVT cells among $seen" }
set from [get_cells -of_objects [get_property $chosen startpoint]]
set to [get_property $chosen endpoint]
set from_name [get_full_name $from]
set to_name [get_full_name $to]
puts "planted on $from_name to $to_name"
puts "LVT cells of the shortest path: [lvt_cells $chosen]"
puts "LVT cells of the longest path: [lvt_cells [lindex [find_timing_paths -path_delay max -from $from -to $to] 0]]"

# slacks from get_property are in the constraints' unit, the ps
# the slack of each check with a zero limit, then the limit that gives -2 ps of setup and +1 ps of hold
set_max_delay 0 -from $from -to $to
set_min_delay 0 -from $from -to $to
set setup_zero [slack_between $from $to max]
set hold_zero 1e9
foreach corner {slow fast} {
  set paths [find_timing_paths -path_delay min -corner $corner -from $from -to $to -group_path_count 1]
  set hold_zero [expr {min($hold_zero, [get_property [lindex $paths 0] slack])}]
}
set max_delay [expr {-2.0 - $setup_zero}]
set min_delay [expr {$hold_zero - 1.0}]
set_max_delay $max_delay -from $from -to $to
set_min_delay $min_delay -from $from -to $to
puts [format "setup %.1f ps, hold %.1f ps at FF on the planted path" [slack_between $from $to max] \
  [get_property [lindex [find_timing_paths -path_delay min -corner fast -from $from -to $to] 0] slack]]

set file [open $::env(SDC_OUT) w]
puts $file "# planted by scripts/plant_vt_hold.tcl: a path that the SLVT stage must shorten below its hold limit"
puts $file [format "set_max_delay %.3f -from \[get_cells {%s}\] -to \[get_pins {%s}\]" $max_delay $from_name $to_name]
puts $file [format "set_min_delay %.3f -from \[get_cells {%s}\] -to \[get_pins {%s}\]" $min_delay $from_name $to_name]
close $file
