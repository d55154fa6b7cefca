source flow/lib.tcl

# endpoints that one constraint file times for hold, and the worst slacks
read_db $::env(DATABASE)
read_corners
set_parasitics_model
read_sdc $::env(SDC)
estimate_parasitics -placement

set timed [llength [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]]
puts "endpoints with a hold check $timed"
report_worst_slack -min
report_worst_slack -max
