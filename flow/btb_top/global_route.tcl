source flow/lib.tcl
source flow/btb_top/repair.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $build/8_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_global_route_before_repair [slack_lines func]

# repair on global-route parasitics, with each legalised cell routed again; long nets are
# buffered by their routed length, which detours round the banks make longer than placement's
repair_design_top
repair_setup
# hold fell by 5 ps from global route to the extracted routed bank, so that much more margin
# is repaired here
repair_hold [expr {$hold_margin + 6}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/8_global_route_congestion_repair.rpt
estimate_parasitics -global_routing

# antennas, repaired with diodes on the global routes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $build/8_global_route_antennas.rpt
report_stage 8_global_route [concat [slack_lines func] \
  [list "utilization [format %.2f [expr {100 * [core_utilization]}]] %"]]
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $build/8_global_route_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/8_global_route_hold.rpt

write_guides $build/8_global_route.guide
write_db $::env(DATABASE_OUT)
