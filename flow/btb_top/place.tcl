source flow/lib.tcl
source flow/btb_top/repair.tcl

load_stage $build/5_global_place.odb func
estimate_parasitics -placement

# every port meets a buffer first: the lookup inputs' hold repair buffered only the capture
# branch of 57 ports and left their other loads on the port (run 14)
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
buffer_test_mode

# slew, capacitance, fanout and wire length, then legal rows
repair_design_top
detailed_placement
estimate_parasitics -placement

# setup at the slow corner
repair_setup
detailed_placement
estimate_parasitics -placement

# hold at the fast corner, shift paths included, with margin for flat timing across the
# hierarchy, and the lookup inputs with the routed spread of their captures' clock
repair_lookup_hold
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/6_place.odb
