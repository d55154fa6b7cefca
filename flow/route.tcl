source flow/lib.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func

detailed_route -output_drc $build/9_route_drc.rpt -output_maze $build/9_route_maze.log -verbose 1

check_antennas -report_file $build/9_route_antennas.rpt
write_db $::env(DATABASE_OUT)

# timing on extracted parasitics, after the database is written because extraction drops
# the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/9_route.spef
read_spef $build/9_route.spef
report_stage 9_route [slack_lines func]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/9_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/9_route_hold.rpt
