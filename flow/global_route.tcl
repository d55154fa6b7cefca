source flow/lib.tcl

# reports go beside the output database
set build [file dirname $::env(DATABASE_OUT)]

set ::clock_tree_built 1
load_stage $::env(DATABASE) func

set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $build/8_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 8_global_route_before_repair [slack_lines func]

# repair on global-route parasitics, with each legalised cell routed again
repair_design_all
# setup with 20 ps of margin: the route moved the worst setup slack by up to 4 ps from global
# route (runs 06 and 07), and the tree of run 21 left the worst path, whose launch is clocked
# 35 ps after its capture, at +5.9 ps here, where run 10 had +66.5 ps
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch $clock_gates
repair_timing -setup -setup_margin 20 -repair_tns 100
unset_dont_touch $clock_gates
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
