# Probe: the twelve worst setup and hold endpoints at SS and FF of a global-route database, with
# the constraints read after the global-route estimate so that the ports count from the mean.
# LEVEL, DATABASE.
source flow/lib.tcl
set ::clock_tree_built 1
load_stage $::env(DATABASE) func
estimate_parasitics -global_routing
read_sdc constraints/$level.func.sdc
foreach corner {slow fast} kind {max min} {
  puts "== $corner $kind"
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%8.1f  %s -> %s" [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
